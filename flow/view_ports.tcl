# In-context timing of a few ports on the final database, in the session
# that writes a mode's timing view at one corner: one corner, the mode's
# constraints without port drivers from the hand-off folder, the AXI
# registers on clk through the open gate (as the functional views are
# written), the extracted wires and no source latency. An input gets a
# delay of 0 at the clk edge, so that its setup and hold slack give the
# figures that the view's arcs stand for.
source flow/corners.tcl

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set results $::env(RESULTS_DIR)
read_physical
read_corners $corner
read_db $results/10_final.odb
read_timing $results/handoff/${mode}_no_drivers_$corner.sdc $results/final.spef
set_clock_latency -source 0 [all_clocks]

set period [get_property [get_clocks clk] period]
set setup_uncertainty 33
set hold_uncertainty 8
foreach name $::env(VIEW_PORTS) {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    set_input_delay 0 -clock clk $port
    set setup [find_timing_paths -from $port -path_delay max]
    set hold [find_timing_paths -from $port -path_delay min]
    if {![llength $setup] || ![llength $hold]} {
      puts "INCONTEXT $name no path"
      continue
    }
    set setup_slack [get_property [lindex $setup 0] slack]
    set hold_slack [get_property [lindex $hold 0] slack]
    puts [format "INCONTEXT %s setup %.2f hold %.2f" $name \
      [expr {$period - $setup_slack - $setup_uncertainty}] [expr {-$hold_slack - $hold_uncertainty}]]
  } else {
    set late [find_timing_paths -to $port -path_delay max]
    set early [find_timing_paths -to $port -path_delay min]
    if {![llength $late] || ![llength $early]} {
      puts "INCONTEXT $name no path"
      continue
    }
    puts [format "INCONTEXT %s late %.2f early %.2f" $name \
      [get_property [lindex $late 0] arrival] \
      [get_property [lindex $early 0] arrival]]
  }
}
