# In-context timing of a few ports on the final database, in the session
# that writes a mode's timing view at one corner: one corner, the mode's
# constraints without port drivers from the hand-off folder, the AXI
# registers on clk through the open gate (as the functional views are
# written), the extracted wires and no source latency. An input gets a
# delay of 0 at the clk edge, so that its setup and hold slack give the
# figures that the view's arcs stand for, and an output a delay of 0, so
# that its latest and earliest arrival stand beside the view's delay.
source flow/corners.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
read_physical
read_corners $corner
read_db $results/10_final.odb
read_timing $results/handoff/${mode}_no_drivers_$corner.sdc $results/final.spef
set_clock_latency -source 0 [all_clocks]
# VIEW_DERATE=0 sets the mode's early and late derates to 1, to see how
# much of a difference from the view the derates make.
if {[info exists ::env(VIEW_DERATE)] && !$::env(VIEW_DERATE)} {
  unset_timing_derate
  puts "INCONTEXT-NOTE derates reset to 1"
}

proc first_path_property {paths property} {
  if {![llength $paths]} {
    return ""
  }
  set path [lindex $paths 0]
  if {$property eq "arrival"} {
    # A path end has no arrival of its own: its last point has.
    return [get_property [lindex [get_property $path points] end] arrival]
  }
  return [get_property $path $property]
}

set period [get_property [get_clocks clk] period]
set setup_uncertainty 33
set hold_uncertainty 8
foreach name $::env(VIEW_PORTS) {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock clk $port
    # Each figure is read before the next query, which frees the paths of
    # the one before.
    set setup_slack [first_path_property [find_timing_paths -from $port -path_delay max] slack]
    set hold_slack [first_path_property [find_timing_paths -from $port -path_delay min] slack]
    if {$setup_slack eq "" || $hold_slack eq ""} {
      puts "INCONTEXT $name no path"
      continue
    }
    puts [format "INCONTEXT %s setup %.2f hold %.2f" $name \
      [expr {$period - $setup_slack - $setup_uncertainty}] [expr {-$hold_slack - $hold_uncertainty}]]
  } else {
    # An output gets a delay of 0 at the clk edge (the functional SDC gives
    # the AXI outputs only hold delays), so that it has a late path too.
    set_output_delay 0 -clock clk $port
    set late [first_path_property [find_timing_paths -to $port -path_delay max] arrival]
    set early [first_path_property [find_timing_paths -to $port -path_delay min] arrival]
    if {$late eq "" || $early eq ""} {
      puts "INCONTEXT $name no path"
      continue
    }
    puts [format "INCONTEXT %s late %.2f early %.2f" $name $late $early]
  }
}
