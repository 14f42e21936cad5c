source flow/libraries.tcl
suppress_message ODB 394
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

set results $::env(RESULTS_DIR)

# CORNERS
define_corners ss ff
read_lef $::env(LEF_DIR)/asap7_tech_1x_201209.lef
foreach lef [concat [cell_lefs $::env(PLACE_VTS)] [macro_lefs]] {
  read_lef $lef
}
foreach corner {ss ff} {
  foreach lib [concat [cell_libraries $::env(PLACE_VTS) [string toupper $corner]] [macro_libraries]] {
    read_liberty -corner $corner $lib
  }
}

# SHIFT CONSTRAINTS
# The functional session cannot hold the shift mode as a second mode, since
# OpenSTA crashed on reference-pin port delays in two modes. Shift has no
# generated clock, so its hold is repaired here with both corners loaded.
read_db $results/7_cts_func.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc report_corners {label} {
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    puts [format "CTS shift %s, %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
report_corners "before repair"

# HOLD REPAIR
# The new delay cells land on paths that only shift binds, the AXI outputs
# above all, which keep a wide setup budget in the functional mode.
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_SHIFT_HOLD_MARGIN_PS) -verbose
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
report_checks -path_delay min -group_path_count 5 -digits 1 > $results/logs/7_cts_shift_hold.txt

write_db $results/7_cts.odb
