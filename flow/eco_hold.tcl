source flow/libraries.tcl
suppress_message ODB 394
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

set results $::env(RESULTS_DIR)

# FAST CORNER
# Hold is judged at FF alone, as sign-off judges it, so that no slow-corner
# latency leaks into the reference register of the port delays.
read_lef $::env(LEF_DIR)/asap7_tech_1x_201209.lef
foreach lef [concat [cell_lefs $::env(PLACE_VTS)] [macro_lefs]] {
  read_lef $lef
}

source flow/icg_libraries.tcl
read_cell_libraries $::env(PLACE_VTS) FF $results/lib_icg/eco
read_db $results/9_eco_swapped.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The port delays refer to the register nearest the mean clock arrival,
# which is chosen when the constraints are read. The parasitics come first,
# so that the choice is made on the extracted tree, as in sign-off.
read_spef $results/9_drt.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(ECO_HOLD_MODE).sdc

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
puts [format "ECO hold %s before insertion: hold WNS %.1f ps" $::env(ECO_HOLD_MODE) [worst_hold]]

# Incremental global routing must be open before the first edit. It then
# routes again only the nets whose pins change, and gives them guides.
global_route -start_incremental

# DELAY CELLS
# A hold cell goes in front of the endpoint, or in front of the output
# buffer where the endpoint is a port, so that the port keeps its driver.
# It is placed beside that load. New nets carry no parasitics here, which
# reads their delay low, so the count of cells errs on the safe side.
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] 1
}
set count 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set loads {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN_PS)] {
    set name [get_full_name [get_property $path endpoint]]
    set port [[ord::get_db_block] findBTerm $name]
    if {$port ne "NULL"} {
      set inputs {}
      foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal]} {
            lappend inputs [[$iterm getInst] getName]/[[$input getMTerm] getName]
          }
        }
      }
      if {[llength $inputs] != 1} {
        utl::error FLW 45 "the driver of port $name is no buffer"
      }
      set name [lindex $inputs 0]
    }
    lappend loads $name
  }
  if {![llength $loads]} break
  foreach name $loads {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [get_pins $name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_hold_$count -net_name eco_hold_net_$count
    incr count
  }
  puts [format "ECO hold pass %d: %d cells, hold WNS %.1f ps" $pass [llength $loads] [worst_hold]]
}

# The buffer names get a suffix, so the new cells are found by name.
set inserted {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend inserted [$inst getName]
  }
}
if {[llength $inserted] != $count} {
  utl::error FLW 47 "[llength $inserted] new cells found for $count insertions"
}
puts "ECO hold $count delay cells inserted: [lsort -dictionary $inserted]"

# PLACEMENT
# Fill and decap cells around each new cell make room for it. Every other
# cell is locked, so that legalization moves only the new ones.
set block [ord::get_db_block]
set reach_x [ord::microns_to_dbu 2]
set reach_y [ord::microns_to_dbu 0.6]
foreach name $inserted {
  lassign [[$block findInst $name] getLocation] x y
  foreach inst [$block getInsts] {
    if {![regexp {^(DECAP|FILLER)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x
        && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
      odb::dbInst_destroy $inst
    }
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $inserted [$inst getName]] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Routed incrementally, with the wires of every other net kept, the
# detailed router stopped three times on a flop pin without an access point
# (DRT-1231), each time on a scan net of the valid table that no edit had
# touched, the first 149 um from the nearest new cell. The block is
# therefore routed again from its guides. Incremental global routing gives
# the changed nets new guides, and every other net keeps those of the
# global-route stage.
set block [ord::get_db_block]
global_route -end_incremental

set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "ECO hold $cleared nets to route again"

set_routing_layers -signal M2-M7 -clock M4-M7
detailed_route -droute_end_iter $::env(DRT_END_ITERATION) \
  -output_drc $results/logs/9_eco_hold_violations.rpt -verbose 1

set markers 0
set report [open $results/logs/9_eco_hold_violations.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $report
puts "ECO hold $markers violations remain"
write_db $results/9_eco.odb

# EXTRACTED CHECK
# Extraction drops the router's patches, so it comes after the database is
# written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/9_eco.spef
read_spef $results/9_eco.spef
puts [format "ECO hold %s after routing: hold WNS %.1f ps" $::env(ECO_HOLD_MODE) [worst_hold]]
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/logs/9_eco_hold.txt
