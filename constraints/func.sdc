# CORE CLOCK
create_clock -name clk -period 1111 [get_ports clk]

# AXI CLOCK
# The AXI clock gate passes every second edge of clk, so its output is
# clk divided by two.
#
# The flow's own sessions set ::flow_axi_on_clk to 1 and define no
# generated clock: clk then reaches the AXI registers through the open
# gate. With SS and FF loaded together, OpenSTA gives a generated clock
# the source latency of the other corner, and the flow repairs hold with
# both corners loaded, so that setup at SS guards each hold cell. Every
# hold check keeps its edges: the check between the core and the AXI
# registers, and inside the AXI registers, is at the common edge under
# either clock. A setup check between the core and the AXI registers also
# keeps its 1111 ps, and one inside the AXI registers gets 1111 ps where
# axi_clk gives it 2222, which errs on the safe side. Sign-off and the
# flow's one-corner reports read this file with axi_clk.
set axi_on_clk [expr {[info exists ::flow_axi_on_clk] && $::flow_axi_on_clk}]
if {!$axi_on_clk} {
  set axi_gate [get_cells -filter "ref_name =~ ICG*" axi_clock_gate.*]
  create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_pins -of_objects $axi_gate -filter "direction == output"]
}

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en low in the functional mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # The flow leaves scan_en free so that shift paths get hold repair too.
  # Its setup to the scan and test enables is timed in the shift mode.
  set_false_path -setup -from [get_ports scan_en]
}

source constraints/environment.tcl
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
if {$axi_on_clk} {
  set axi $core
} else {
  set axi [at_mean_arrival axi_clk]
}

# WEST: LOOKUPS AND PREDICTIONS
set fetch_inputs [get_ports -filter "direction == input" fetch*]
set_input_delay {*}$core -max 390 $fetch_inputs
set_input_delay {*}$core -min 0 $fetch_inputs
set_output_delay {*}$core -max 445 [get_ports {fetch_ready pred*}]
set_output_delay {*}$core -min 0 [get_ports {fetch_ready pred*}]

# NORTH AND SOUTH: LINE BUS
set_input_delay {*}$core -max 445 [get_ports line_in_*]
set_input_delay {*}$core -min 0 [get_ports line_in_*]
set_output_delay {*}$core -max 445 [get_ports line_out_*]
set_output_delay {*}$core -min 0 [get_ports line_out_*]

# EAST: RETIREMENT UPDATES
set update_inputs [get_ports -filter "direction == input" upd_*]
set_input_delay {*}$core -max 610 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 610 [get_ports upd_ready]
set_output_delay {*}$core -min 0 [get_ports upd_ready]

# EAST: AXI4-LITE
set axi_inputs [get_ports -filter "direction == input" {axi_aw* axi_w* axi_b* axi_ar* axi_rready}]
set axi_outputs [get_ports -filter "direction == output" {axi_aw* axi_w* axi_b* axi_ar* axi_r*}]
# Under clk alone, the flow's sessions time only hold at these ports:
# their 1000 ps of a 2222 ps cycle would read as 1000 ps of 1111.
if {!$axi_on_clk} {
  set_input_delay {*}$axi -max 1000 $axi_inputs
  set_output_delay {*}$axi -max 1000 $axi_outputs
}
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -min 0 $axi_outputs

# EAST: CLOCK PHASE AND SCAN
set_input_delay {*}$core -max 555 [get_ports {axi_clk_phase scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {axi_clk_phase scan_en scan_in*}]
set_output_delay {*}$core -max 555 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# EAST: RESETS
set resets [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$core -max 555 $resets
set_input_delay {*}$core -min 0 $resets
# The resets are asynchronous and reach only the first stages of their
# synchronizers. The bound leaves the wire to that stage the half cycle
# after the pin budget.
set_max_delay 1111 -ignore_clock_latency -from $resets
# An asynchronous level has no hold relation to either clock.
set_false_path -hold -from $resets
