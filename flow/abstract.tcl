read_db $::env(ODB)

# Each occupied layer becomes one obstruction over the whole block.
set bloated $::env(LEF).bloated
write_abstract_lef -bloat_occupied_layers $bloated

# SIGNAL AND MESH LAYERS
# Obstructions stay on M1 to M8 only. M9 carries nothing but the supply pins, where the chip grid
# lands, and the implant layers mean nothing to a router.
set kept {M1 M2 M3 M4 M5 M6 M7 M8}
set input [open $bloated]
set output [open $::env(LEF) w]
set in_obstruction 0
set skip 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer ni $kept}] }
  if {!$in_obstruction} { set skip 0 }
  if {!$skip} { puts $output $line }
}
close $input
close $output
file delete $bloated
