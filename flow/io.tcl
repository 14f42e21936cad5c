source flow/load.tcl
load_stage 2_floorplan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# Ports of some buses in the order given, each bus from bit 0 up.
proc bus_bits {args} {
  set names {}
  foreach bus $args {
    set bits {}
    foreach term [$::block getBTerms] {
      if {[regexp "^[string map {* .*} $bus](\\\[\\d+\\\])?\$" [$term getName]]} {
        lappend bits [$term getName]
      }
    }
    if {![llength $bits]} {
      utl::error FLW 10 "no port matches $bus"
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

set tracks {}

# The first track of a layer at or after a coordinate (dbu), across the edge.
proc next_track {layer position} {
  if {![dict exists $::tracks $layer]} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set horizontal [expr {[[$::tech findLayer $layer] getDirection] eq "HORIZONTAL"}]
    dict set ::tracks $layer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  }
  foreach track [dict get $::tracks $layer] {
    if {$track >= $position} {
      return $track
    }
  }
  utl::error FLW 11 "no $layer track after $position"
}

# Pins go along an edge from a start (dbu) in one direction, two to a slot
# of the given pitch: one on each of the edge's two layers, each on its own
# track. The 0.192 um slot is a whole number of tracks of M4 to M7.
proc place_edge_pins {names edge start direction pitch} {
  set vertical [expr {$edge in {left right}}]
  set layers [expr {$vertical ? $::env(PIN_LAYERS_HORIZONTAL) : $::env(PIN_LAYERS_VERTICAL)}]
  set die $::die
  set slot [expr {round($pitch * $::dbu)}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    set offset [expr {(($index / 2) * $slot + ($index % 2) * $slot / 2) * $direction}]
    set track [next_track $layer [expr {$start + $offset}]]
    set width [expr {double([[$::tech findLayer $layer] getWidth]) / $::dbu}]
    set along [expr {double($track) / $::dbu}]
    switch $edge {
      left   { set location [list [expr {double([$die xMin]) / $::dbu + 0.2}] $along] }
      right  { set location [list [expr {double([$die xMax]) / $::dbu - 0.2}] $along] }
      bottom { set location [list $along [expr {double([$die yMin]) / $::dbu + 0.2}]] }
      top    { set location [list $along [expr {double([$die yMax]) / $::dbu - 0.2}]] }
    }
    set size [expr {$vertical ? [list 0.4 $width] : [list $width 0.4]}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# WEST: LOOKUPS, CLOCK AND PREDICTIONS
# clk is at mid-height with both lookups above it and both predictions
# below. The lookups are listed from the top but placed upwards from the
# clock, so their list is reversed.
place_pin -pin_name clk -layer M4 -location [list [expr {double([$die xMin]) / $dbu + 0.2}] [expr {[next_track M4 $middle] / double($dbu)}]] \
  -pin_size {0.4 0.024} -force_to_die_boundary
set gap [expr {round(1.0 * $dbu)}]
place_edge_pins [lreverse [bus_bits fetch0_valid fetch0_addr fetch1_valid fetch1_addr fetch_ready]] left [expr {$middle + $gap}] 1 0.192
place_edge_pins [bus_bits pred0_* pred1_*] left [expr {$middle - $gap}] -1 0.192

# NORTH AND SOUTH: LINE BUS
# Both buses take the same x positions in the same bit order, centered
# between the shadow macros and the east edge of the core, over the decoder.
set shadow_east [$die xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set shadow_east [expr {max($shadow_east, [[$inst getBBox] xMax])}]
  }
}
set line_in [bus_bits line_in_valid line_in_addr line_in_entry line_in_exit line_in_data]
set line_out [bus_bits line_out_valid line_out_addr line_out_entry line_out_exit line_out_data]
set line_width [expr {[llength $line_in] / 2 * round(0.192 * $dbu)}]
set line_start [expr {([[$block getCoreArea] xMax] + $shadow_east - $line_width) / 2}]
place_edge_pins $line_in top $line_start 1 0.192
place_edge_pins $line_out bottom $line_start 1 0.192

# EAST: UPDATES, AXI4-LITE, CONTROL AND SCAN
# One list from the top, centered on mid-height.
set axi [bus_bits axi_aw* axi_w* axi_b* axi_ar* axi_r*]
set axi [lsearch -all -inline -not -exact $axi axi_rst_n]
set east [concat [bus_bits upd_*] $axi [bus_bits axi_clk_phase rst_n axi_rst_n scan_en scan_in scan_out]]
set slot [expr {round(0.384 * $dbu)}]
place_edge_pins $east right [expr {$middle + [llength $east] / 4 * $slot}] -1 0.384

# PIN CHECKS
foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 12 "port [$term getName] has no pin"
  }
}

write_db $results/2_pins.odb
