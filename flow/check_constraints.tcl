foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ODB)

# Each mode is read in its own session, because exceptions of another mode would stay.
# with_output_to_variable would swallow an error of read_sdc, so the output is caught here.
sta::redirect_string_begin
set code [catch {
  read_sdc $::env(CONSTRAINTS)
  check_setup -verbose
} result]
set messages [sta::redirect_string_end]
puts $messages
if {$code} {
  utl::error FLW 932 "constraints of $::env(MODE) cannot be read: $result"
}

# NAMES AND ENDPOINTS
set unmatched [regexp -all -line {not found} $messages]
set unchecked [regexp -all -line {^Warning: } $messages]
if {$unmatched || $unchecked} {
  utl::error FLW 930 "constraints of $::env(MODE): $unmatched names match nothing, $unchecked check_setup warnings"
}
utl::info FLW 931 "constraints of $::env(MODE) match the design and constrain every endpoint"
