# The shift mode's paths to one AXI read data port on the clock tree
# database, with the flop libraries as the kit ships them (SHIFT_LIBS=kit)
# or as every session of the flow reads them (SHIFT_LIBS=flow), without the
# ICG clock condition. With the kit's libraries, scan_en held at 1 reads as
# a gate that passes no edge, so the AXI registers have no clock in shift.
source flow/corners.tcl

if {$::env(SHIFT_LIBS) eq "kit"} {
  proc timing_library {lib folder} {
    return $lib
  }
} elseif {$::env(SHIFT_LIBS) ne "flow"} {
  utl::error FLW 48 "SHIFT_LIBS is kit or flow, not $::env(SHIFT_LIBS)"
}
read_physical
read_corners FF
read_db $::env(RESULTS_DIR)/7_cts_tree.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_timing constraints/shift.sdc placement
puts "SHIFT LIBS $::env(SHIFT_LIBS)"
report_checks -path_delay min -to [get_ports {axi_rdata[12]}] -digits 1
set paths [find_timing_paths -path_delay min -to [get_ports {axi_rdata[12]}]]
puts "SHIFT LIBS $::env(SHIFT_LIBS): [llength $paths] hold path(s) to axi_rdata\[12\]"
