source flow/corners.tcl

set results $::env(RESULTS_DIR)
read_physical
read_corners {ss ff}
read_db $results/9_eco.odb

# FILL
# The rows were filled before routing. Any gap left since then is filled
# with filler cells, which have no metal but the rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# FINAL VIEWS
# Fill, decap and tap cells have no function, so the netlist leaves them out.
write_db $results/10_final.odb
write_def $results/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $results/final.v

# EXTRACTED TIMING
# The database is written first, because extraction drops the router's
# patches. The AXI registers are timed through the open gate here, as in
# the repair sessions; one-corner sessions report them with axi_clk.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $results/final.spef
read_timing constraints/func.sdc $results/final.spef

foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  puts [format "FINAL func through the gates, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_clock_latency -scenes ss
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/logs/10_final_electrical.txt
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/logs/10_final_setup.txt
report_checks -path_delay min -scenes ff -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/logs/10_final_hold.txt
report_design_area

# SLVT SHARE
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} continue
  incr cells
  if {$flavour eq "SL"} {
    incr slvt
  }
}
puts [format "FINAL SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
