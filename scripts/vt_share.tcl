set slvt_limit 28.0   ;# percent of standard cells

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "ERROR cannot read the database [expr {[info exists ::env(ODB)] ? $::env(ODB) : {(ODB is not set)}}]"
  exit 2
}
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "ERROR no block in $::env(ODB)"
  exit 2
}

# CELLS BY FLAVOR
# Taps, fill and decap hold no logic and are left out, as are the macros. Every other master
# must carry one of the kit's flavor suffixes, or the share cannot be trusted.
array set count {SLVT 0 LVT 0 RVT 0}
array set area {SLVT 0.0 LVT 0.0 RVT 0.0}
set unknown {}
set physical 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
      [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  switch -regexp $name {
    {_ASAP7_75t_SL$} { set flavor SLVT }
    {_ASAP7_75t_L$}  { set flavor LVT }
    {_ASAP7_75t_R$}  { set flavor RVT }
    default          { lappend unknown $name; continue }
  }
  incr count($flavor)
  set area($flavor) [expr {$area($flavor) + [$master getWidth] * [$master getHeight] / 1e6}]
}
if {[llength $unknown]} {
  puts "ERROR [llength $unknown] cells of no known flavor, such as [lindex [lsort -unique $unknown] 0]"
  exit 2
}

set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
set total_area [expr {$area(SLVT) + $area(LVT) + $area(RVT)}]
if {$cells == 0} {
  puts "ERROR no standard cells in $::env(ODB)"
  exit 2
}

puts [format "%-6s %8s %7s %11s %7s" Flavor Cells Share "Area um2" Share]
foreach flavor {SLVT LVT RVT} {
  puts [format "%-6s %8d %6.1f%% %11.1f %6.1f%%" $flavor $count($flavor) [expr {100.0 * $count($flavor) / $cells}] \
    $area($flavor) [expr {100.0 * $area($flavor) / $total_area}]]
}
puts [format "%-6s %8d %7s %11.1f" All $cells "" $total_area]
puts "INFO $physical tap, fill and decap cells left out"
puts ""

set share [expr {100.0 * $count(SLVT) / $cells}]
set detail [format "%.1f%% of %d cells are SLVT, limit %.0f%%" $share $cells $slvt_limit]
if {$share <= $slvt_limit} {
  puts "PASS slvt_share: $detail"
  puts "1 passed, 0 failed"
} else {
  puts "FAIL slvt_share: $detail"
  puts "0 passed, 1 failed"
  exit 1
}
