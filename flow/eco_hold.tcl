source flow/corners.tcl

set results $::env(RESULTS_DIR)
set mode $::env(ECO_HOLD_MODE)
set source_db $results/$::env(ECO_HOLD_FROM).odb
set source_spef $results/$::env(ECO_HOLD_FROM_SPEF).spef
set target $results/$::env(ECO_HOLD_TO)

# FAST CORNER
# Hold is judged at FF alone and one mode a session, as sign-off judges it.
# With one corner loaded, the functional mode keeps axi_clk.
set ::flow_axi_on_clk 0
read_physical
read_corners FF
read_db $source_db
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing constraints/$mode.sdc $source_spef

proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
puts [format "ECO hold %s before insertion: hold WNS %.1f ps" $mode [worst_hold]]

# Incremental global routing must be open before the first edit. It then
# routes again only the nets whose pins change, and gives them guides.
global_route -start_incremental

# SLEW BY SIZE
# The functional session first makes the driver changes that the slew
# session chose at SS (flow/eco_slew.tcl), so that hold is judged on them.
set resized {}
if {$mode eq "func"} {
  set file [open $results/9_eco_resizes.txt]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} continue
    lassign $line name master
    set cell [get_cells $name]
    replace_cell $cell $master
    lappend resized [[sta::sta_to_db_inst $cell] getName]
  }
  close $file
  puts "ECO hold func: [llength $resized] drivers resized for slew: $resized"
}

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
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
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
# Fill and decap cells around each new or resized cell make room for it.
# Every other cell is locked, so that legalization moves only those.
set block [ord::get_db_block]
set reach_x [ord::microns_to_dbu 2]
set reach_y [ord::microns_to_dbu 0.6]
set moved [concat $inserted $resized]
foreach name $moved {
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
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved [$inst getName]] < 0} {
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
# Only the nets that the new or resized cells changed are routed again
# (the resizer removes their wires while incremental global routing is
# open). Every other net keeps its wires, and the router works on the
# changed ones alone.
global_route -end_incremental
# The router has stopped an incremental run on DRT-1231 at pins that no
# edit touched (the run record "Shift hold by ECO, and release 1.0"). Each
# such pin's net then loses its wires too, and the route starts again, at
# most three times; any other error stops the stage.
proc route_changed_nets {violations} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -droute_end_iter $::env(DRT_END_ITERATION) \
                         -output_drc $violations -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {$message ne "DRT-1231" || ![llength $pins]} {
      error "detailed route stopped: $message"
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ {}} $pin]]
      }
      if {$iterm eq "NULL"} {
        utl::error FLW 48 "pin $pin of DRT-1231 not found"
      }
      set net [$iterm getNet]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      puts "ECO hold route attempt $attempt: DRT-1231 at $pin, wires of [$net getName] removed"
    }
  }
  utl::error FLW 49 "detailed route stopped on DRT-1231 in three attempts"
}
if {$count || [llength $resized]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  route_changed_nets $results/logs/9_eco_hold_${mode}_violations.rpt
  set markers 0
  set report [open $results/logs/9_eco_hold_${mode}_violations.rpt]
  foreach line [split [read $report] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $report
  puts "ECO hold $markers violations remain"
}
write_db $target.odb

# EXTRACTED CHECK
# Extraction drops the router's patches, so it comes after the database is
# written. Without a new cell, the wires are those of the source.
if {$count || [llength $resized]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $target.spef
} else {
  file copy -force $source_spef $target.spef
}
read_spef $target.spef
puts [format "ECO hold %s after routing: hold WNS %.1f ps" $mode [worst_hold]]
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/logs/9_eco_hold_$mode.txt
