source flow/corners.tcl
source flow/branches.tcl

set results $::env(RESULTS_DIR)
read_physical
read_corners {ss ff}
read_db $results/7_cts.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL
set clock_masters [clock_cells]

proc report_corners {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "GRT %s %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $::mode $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# ROUTING LAYERS
# M1 holds the cells' pins and rails, so signals start on M2. The clock
# stays on M4 and above, where its wire estimate came from. M8 and M9 carry
# only the supply.
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# GLOBAL ROUTE
global_route -congestion_iterations 100 -congestion_report_file $results/logs/8_grt_congestion.rpt -verbose
set mode func
read_timing constraints/func.sdc global_routing
report_corners "after routing"

# ELECTRICAL AND TIMING REPAIR
# Each repair moves cells, so the moved nets are routed again around the
# legalization.
repair_design -slew_margin $::env(GRT_SLEW_MARGIN_PCT)
restore_clock_cells $clock_masters "design repair" {estimate_parasitics -global_routing}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/logs/8_grt_congestion_design.rpt

estimate_parasitics -global_routing
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns $::env(GRT_SETUP_TNS_PERCENT) \
  -skip_last_gasp -verbose
restore_clock_cells $clock_masters "setup repair" {estimate_parasitics -global_routing}
set_dont_use *_ASAP7_75t_SL
report_corners "before hold repair"
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN_PS) -verbose
restore_clock_cells $clock_masters "functional hold repair" {estimate_parasitics -global_routing}
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/logs/8_grt_congestion_timing.rpt
check_placement -verbose

# FUNCTIONAL REPORTS
estimate_parasitics -global_routing
report_corners "after repair"
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/logs/8_grt_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/logs/8_grt_hold.txt
file mkdir $results/reports
write_hold_endpoints $results/reports/hold_grt_func.txt ff 40

# SHIFT HOLD
# The shift mode replaces the functional one in this session. Both define
# clk alone (the flow reads func.sdc without axi_clk), so every port delay
# is replaced on the same clock and edge; a trial on the tree database read
# the same worst hold at FF after the switch as a session of its own.
# Delay cells land on
# paths that only shift binds, the scan stitches between branches and the
# ports above all, which keep a wide setup budget in the functional mode.
set mode shift
read_timing constraints/shift.sdc global_routing
report_corners "before repair"
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(GRT_SHIFT_HOLD_MARGIN_PS) -verbose
restore_clock_cells $clock_masters "shift hold repair" {estimate_parasitics -global_routing}
set_dont_use $::env(HOLD_CELLS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $results/logs/8_grt_congestion_shift.rpt
check_placement -verbose

# ANTENNAS
# The ASAP7 LEF states no antenna rules, so the check is expected to be
# clean. A violation is repaired with jumpers, since the kit has no diode.
if {[check_antennas -report_file $results/logs/8_grt_antennas.txt]} {
  repair_antennas -jumper_only -iterations 3
  check_antennas -report_file $results/logs/8_grt_antennas.txt
}

# REPORTS
estimate_parasitics -global_routing
report_corners "after repair"
report_design_area
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/logs/8_grt_shift_hold.txt
write_hold_endpoints $results/reports/hold_grt_shift.txt ff 40

write_db $results/8_grt.odb
