source flow/corners.tcl

set results $::env(RESULTS_DIR)
set handoff $results/handoff
file mkdir $handoff

# One mode and corner a session. With several corners loaded, every view
# would get the slow corner's clock-to-output and hide hold misses at the
# top.
lassign [split $::env(HANDOFF_VIEW) _] mode corner
set view $::env(DESIGN_NAME)_$::env(HANDOFF_VIEW)
read_physical
read_corners $corner
read_db $results/10_final.odb

# CONSTRAINTS
# write_timing_model counts the clock port's driving cell into every arc,
# so the views are written from a copy of the mode's SDC without port
# drivers, in the hand-off folder. The hand-off SDC is written from it too,
# and the chip gives the drivers.
set environment [open constraints/environment.tcl]
set lines [lsearch -all -inline -not -regexp [split [read $environment] "\n"] {^\s*set_driving_cell\s}]
close $environment
set copy [open $handoff/environment_no_drivers_$::env(HANDOFF_VIEW).tcl w]
puts $copy [join $lines "\n"]
close $copy

set constraints [open constraints/$mode.sdc]
set text [string map [list constraints/environment.tcl $handoff/environment_no_drivers_$::env(HANDOFF_VIEW).tcl] [read $constraints]]
close $constraints
set copy [open $handoff/${mode}_no_drivers_$corner.sdc w]
puts -nonewline $copy $text
close $copy

# The parasitics come before the constraints, so that the port delays refer
# to the register nearest the mean clock arrival on the extracted tree.
read_timing $handoff/${mode}_no_drivers_$corner.sdc $results/final.spef
if {$corner eq "SS"} {
  write_sdc -no_timestamp $handoff/$::env(DESIGN_NAME)_$mode.sdc
}

# AXI VIEW CLOCK
# A view's arcs can only refer to a clock port, so the functional views
# time the AXI registers from clk through the open gate. An AXI port's arcs
# then hold at the clk edge that axi_clk passes, and the chip times them
# with its own divided clock or a two-cycle setup relation.
drop_generated_clocks

# The model adds the source latency of its clocks to every arc.
set_clock_latency -source 0 [all_clocks]

# TIMING VIEW
write_timing_model -library_name $view -cell_name $::env(DESIGN_NAME) $handoff/$view.lib

# ABSTRACT, NETLIST, LAYOUT AND PARASITICS
# These do not depend on the mode or corner and are written once, with the
# first view.
if {$::env(HANDOFF_VIEW) eq [lindex $::env(HANDOFF_VIEWS) 0]} {
  write_abstract_lef -bloat_occupied_layers $handoff/$::env(DESIGN_NAME).lef
  file copy -force $results/final.v $handoff/$::env(DESIGN_NAME).v
  file copy -force $results/final.spef $handoff/$::env(DESIGN_NAME).spef
  file copy -force $results/final.gds $handoff/$::env(DESIGN_NAME).gds
}
