# SHIFT CLOCK
# The AXI clock gate is held open by scan_en, so clk alone clocks every
# register in shift.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# SCAN ENABLE
# scan_en is left free, so that its paths to the scan enables of the flops
# and the test enables of the clock gates are timed to the port budget.
# The functional paths are timed at the shift period as well.

source constraints/environment.tcl
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# EVERY PORT
set_input_delay {*}$core -max 3000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]

# RESETS
set resets [get_ports {rst_n axi_rst_n}]
# The resets stay asynchronous in shift and reach only the first stages of
# their synchronizers, so only the path to that stage is bounded, to one
# shift cycle.
set_max_delay 10000 -ignore_clock_latency -from $resets
# An asynchronous level has no hold relation to the clock.
set_false_path -hold -from $resets
