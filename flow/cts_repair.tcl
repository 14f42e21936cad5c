source flow/corners.tcl
source flow/branches.tcl

set results $::env(RESULTS_DIR)
read_physical
read_corners {ss ff}
read_db $results/7_cts_tree.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL
set_wire_rc -clock -layer M5

# CLOCK NETWORK
# Repair keeps the clock gates and clock buffers of the tree stage (see
# clock_cells in branches.tcl).
set clock_masters [clock_cells]
puts "CTS [dict size $clock_masters] clock gates and clock buffers kept from repair"

# FUNCTIONAL CONSTRAINTS
read_timing constraints/func.sdc placement

proc report_corners {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "CTS %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

puts "CTS TREE BEFORE REPAIR"
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_corners "before repair"

# TIMING REPAIR
# Setup is repaired first, then hold with a margin at both corners. Setup
# repair takes only the worst share of the failing endpoints, so that a
# design still far from closing reaches routing in a bounded time. The
# hold delay cells are freed only for the hold pass.
repair_design
restore_clock_cells $clock_masters "design repair" {estimate_parasitics -placement}
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns $::env(CTS_SETUP_TNS_PERCENT) \
  -skip_last_gasp -verbose
restore_clock_cells $clock_masters "setup repair" {estimate_parasitics -placement}
set_dont_use *_ASAP7_75t_SL
report_corners "before hold repair"
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -verbose
restore_clock_cells $clock_masters "hold repair" {estimate_parasitics -placement}
set_dont_use $::env(HOLD_CELLS)

# LEGALIZATION
# No mirroring here. Global route legalizes again and drops every flip,
# and flips of equal wire length came out differently in two builds of
# one placement, which moved the first global route.
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
puts "CTS TREE AFTER REPAIR"
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_design_area
report_corners "after repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/logs/7_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/logs/7_cts_hold.txt
file mkdir $results/reports
write_hold_endpoints $results/reports/hold_cts_func.txt ff 40

write_db $results/7_cts.odb
