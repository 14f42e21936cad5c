source flow/corners.tcl

set results $::env(RESULTS_DIR)
set handoff $results/handoff
file mkdir $handoff

# One mode and corner a session. With several corners loaded, every view
# would get the slow corner's clock-to-output and hide hold misses at the
# top.
lassign [split $::env(HANDOFF_VIEW) _] mode corner
set view $::env(DESIGN_NAME)_$::env(HANDOFF_VIEW)

# AXI VIEW CLOCK
# A view's arcs can only refer to a clock port, so the functional views
# are written from func.sdc without axi_clk (as the flow's sessions read
# it): clk reaches the AXI registers through the open gate, and each AXI
# port's arcs refer to clk. The AXI registers take every second edge of
# clk; the views' notes say how the chip applies that. The hand-off SDC is
# written in a session of its own, with axi_clk, as sign-off reads it.
set sdc_only [expr {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC)}]
set ::flow_axi_on_clk [expr {!$sdc_only}]
# The SDC session's files get names of their own, so that it can run
# beside the session of the view of the same mode and corner.
set tag [expr {$sdc_only ? "${corner}_sdc" : $corner}]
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
set copy [open $handoff/environment_no_drivers_${mode}_$tag.tcl w]
puts $copy [join $lines "\n"]
close $copy

set constraints [open constraints/$mode.sdc]
set text [string map [list constraints/environment.tcl $handoff/environment_no_drivers_${mode}_$tag.tcl] [read $constraints]]
close $constraints
set copy [open $handoff/${mode}_no_drivers_$tag.sdc w]
puts -nonewline $copy $text
close $copy

# The parasitics come before the constraints, so that the port delays refer
# to the register nearest the mean clock arrival on the extracted tree.
read_timing $handoff/${mode}_no_drivers_$tag.sdc $results/final.spef
if {$sdc_only} {
  write_sdc -no_timestamp $handoff/$::env(DESIGN_NAME)_$mode.sdc
  exit
}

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
