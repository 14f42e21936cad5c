source flow/corners.tcl

set results $::env(RESULTS_DIR)

read_physical
read_db $results/9_drt.odb
set db [ord::get_db]
set block [ord::get_db_block]

proc routed_nets {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set routed [routed_nets]

# SWAPS
# A swap between threshold flavours keeps the footprint and the pins, so
# every wire stays as routed.
set swaps [open $results/9_eco_swaps.txt]
set count 0
foreach line [split [string trim [read $swaps]] "\n"] {
  if {$line eq ""} continue
  lassign $line name master
  set inst [$block findInst $name]
  set new [$db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    utl::error FLW 42 "cannot swap $name to $master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 43 "$master does not have the footprint of [$old getName]"
  }
  $inst swapMaster $new
  incr count
}
close $swaps

if {[routed_nets] != $routed} {
  utl::error FLW 44 "[expr {$routed - [routed_nets]}] nets lost their wires in the swaps"
}
puts "ECO $count cells swapped, $routed routed nets kept"

write_db $results/9_eco_swapped.odb
