source flow/corners.tcl
source flow/branches.tcl

set results $::env(RESULTS_DIR)
read_physical
read_corners {ss ff}
read_db $results/9_drt.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
read_timing constraints/func.sdc $results/9_drt.spef
set clock_masters [clock_cells]

proc report_corners {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  set report $::results/logs/9_eco_electrical.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set violations [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "ECO $label: $violations slew, capacitance and fanout violations"
}

report_corners "before repair"

# SLEW
# A driver whose loads see too slow an edge is swapped to its SLVT twin,
# which has the same footprint and pins. This session only chooses the
# swaps. Incremental global routing must be open for the resizer, or its
# swaps crash the router, but it also removes the wires of every net that a
# swapped cell touches, so the swaps are made again on the routed database
# in a session of their own.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> cell]} {
    return ""
  }
  return ${cell}_ASAP7_75t_SL
}

proc slow_pins {} {
  set report [open $::results/logs/9_eco_electrical.txt]
  set section ""
  set pins {}
  foreach line [split [read $report] "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> section]} continue
    if {$section eq "slew" && [regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      lappend pins $name
    }
  }
  close $report
  return $pins
}

proc driver_cells {net} {
  lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] {get_cells -of_objects $pin}
}

# A driver that is SLVT already gets a sharper input edge instead, from the
# drivers of its inputs.
set swapped 0
for {set round 1} {$round <= 3} {incr round} {
  set chosen {}
  foreach name [slow_pins] {
    foreach cell [driver_cells [get_nets -of_objects [get_pins $name]]] {
      if {[slvt_twin [get_property $cell ref_name]] ne ""} {
        dict set chosen [get_full_name $cell] 1
        continue
      }
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        foreach upstream [driver_cells [get_nets -of_objects $input]] {
          if {[slvt_twin [get_property $upstream ref_name]] ne ""} {
            dict set chosen [get_full_name $upstream] 1
          }
        }
      }
    }
  }
  if {![dict size $chosen]} break
  foreach name [dict keys $chosen] {
    set cell [get_cells $name]
    replace_cell $cell [slvt_twin [get_property $cell ref_name]]
  }
  incr swapped [dict size $chosen]
  foreach corner {ss ff} {
    read_spef -corner $corner $results/9_drt.spef
  }
  report_corners "after slew round $round"
}
puts "ECO $swapped drivers swapped to SLVT for slew"

# SETUP
# Only threshold swaps are allowed, so that every cell keeps its place and
# every net its route. The parasitics of a net whose driver changed are
# read again from the extraction afterwards.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN_PS) -sequence vt_swap -verbose
restore_clock_cells $clock_masters "setup repair" {
  foreach corner {ss ff} {
    read_spef -corner $corner $results/9_drt.spef
  }
}
foreach corner {ss ff} {
  read_spef -corner $corner $results/9_drt.spef
}
report_corners "after setup repair"

# HOLD
report_corners "before hold repair"

# An endpoint short of the hold margin at FF gets slower flavours on the
# gates of its data path (SLVT to LVT, LVT to RVT) wherever the gate keeps
# twice the setup margin at SS. A flavour swap keeps every pin and wire.
# Flops are left alone, since a slower flop also needs more setup at its
# own input, which the slack at its output does not show.
proc slower_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> cell flavour]} {
    return ""
  }
  return ${cell}_ASAP7_75t_[expr {$flavour eq "SL" ? "L" : "R"}]
}

set hold_swaps 0
for {set pass 1} {$pass <= 4} {incr pass} {
  # The paths are read out before any other timing query, which would free
  # them.
  set outputs {}
  foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 2000 -endpoint_path_count 1 \
                  -slack_max $::env(ECO_HOLD_MARGIN_PS)] {
    # The pins run from the endpoint back to the startpoint, a flop's
    # output, and then on through the launching clock tree, which must keep
    # its flavours.
    set start [get_full_name [get_property $path startpoint]]
    foreach pin [[$path path] pins] {
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        dict set outputs [get_full_name $pin] 1
      }
      if {[get_full_name $pin] eq $start} break
    }
  }
  set candidates {}
  foreach name [dict keys $outputs] {
    set pin [get_pins $name]
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set twin [slower_twin $master]
    if {$twin eq "" || [regexp {^(SDF|DFF|ICG|fake)} $master]} continue
    if {[get_property $pin slack_max] < 2 * $::env(ECO_SETUP_MARGIN_PS)} continue
    dict set candidates [get_full_name $cell] $twin
  }
  if {![dict size $candidates]} break
  dict for {name twin} $candidates {
    replace_cell [get_cells $name] $twin
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $results/9_drt.spef
  }
  incr hold_swaps [dict size $candidates]
  report_corners "after hold pass $pass, [dict size $candidates] swaps"
}
puts "ECO $hold_swaps cells swapped to slower flavours for hold"

# SWAP LIST
set swaps [open $results/9_eco_swaps.txt w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 40 "the ECO added $name, but only swaps are allowed"
  }
  if {[dict get $masters $name] ne $master} {
    puts $swaps "$name $master"
    incr count
  }
}
close $swaps
puts "ECO $count swaps chosen"
