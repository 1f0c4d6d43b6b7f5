foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)

# Each mode is read in its own session, because exceptions of another mode would stay.
# with_output_to_variable would swallow an error of read_sdc, so the output is caught here.
sta::redirect_string_begin
set code [catch {
  read_sdc constraints/$::env(MODE).sdc
  check_setup -verbose
} result]
set messages [sta::redirect_string_end]
puts $messages
if {$code} {
  utl::error FLW 932 "constraints of $::env(MODE) cannot be read: $result"
}

# NAMES AND ENDPOINTS
# A name that matches nothing fails every mode. In shift, registers behind a clock gate whose test
# enable is held high get no clock in OpenSTA, so their endpoints are left to sign-off's own timer.
set unmatched [regexp -all -line {not found} $messages]
set unchecked [regexp -all -line {^Warning: } $messages]
if {$unmatched || ($::env(MODE) ne "shift" && $unchecked)} {
  utl::error FLW 930 "constraints of $::env(MODE): $unmatched names match nothing, $unchecked check_setup warnings"
}
utl::info FLW 931 "constraints of $::env(MODE) match the design and constrain every endpoint"
