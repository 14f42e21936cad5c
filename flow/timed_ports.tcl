# Ports with a timed path in one mode at one corner, as the mode's own
# timing session of the final database sees them.
source flow/corners.tcl
# One corner, with axi_clk, as sign-off reads the functional mode.
set ::flow_axi_on_clk 0

set mode $::env(VIEW_MODE)
set ::env(SIGNOFF_MODE) $mode
read_physical
read_corners $::env(VIEW_CORNER)
# The final database and its extraction unless VIEW_DB and VIEW_WIRES name
# others (a wire estimate: placement or global_routing). Whether a port has
# a timed path does not depend on the wires.
set db [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "$::env(RESULTS_DIR)/10_final.odb"}]
set wires [expr {[info exists ::env(VIEW_WIRES)] ? $::env(VIEW_WIRES) : "$::env(RESULTS_DIR)/final.spef"}]
read_db $db
if {$wires ne "placement"} {
  read_timing constraints/$mode.sdc $wires
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_timing constraints/$mode.sdc placement
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $clock_ports $name]} continue
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $side $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
  puts [format "%s %s" [expr {[llength $paths] ? "TIMED" : "UNTIMED"}] $name]
}
