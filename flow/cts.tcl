source flow/corners.tcl
source flow/branches.tcl

set results $::env(RESULTS_DIR)
read_physical
read_corners {ss ff}
read_db $results/6_dplace.odb

# SHIFT CONSTRAINTS
# The tree is built and measured with clk alone, as in shift, where it
# reaches every register through the open gates. The builder cannot time
# through a gate whose output carries a generated clock: with axi_clk
# defined it took the AXI branch as empty and put about 20 delay buffers
# ahead of its gate.
read_sdc constraints/shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL

# The platform's clock wire estimate of 51 ohm/um is far above the M5 that
# the tree is routed on.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of their registers. Their clock pins are taken off the clock
# nets here and hung on the register tree once it is built.
set clock_nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set macro_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net in $clock_nets} {
      lappend macro_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "CTS [llength $macro_pins] macro clock pins set aside"

# CLOCK TREE
# One tree from clk. The five clock gates (four bank groups and the AXI
# domain) are sinks of its macro branch, and the builder balances the
# insertion delay of their subtrees against the register branch.
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets
report_cts

# The leaf nets below a clock net: those that clock a register.
proc leaf_nets {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        incr registers
      }
    }
    if {$registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 50 "clock net [$net getName] has no driver"
}

# MACRO CLOCK BUFFERS
# The SRAM pins facing one channel (a pair of ways, or the two clocks of a
# shadow macro) get a leaf buffer of their own in that channel. It hangs on
# the net that feeds the register leaf nearest to them, so that the SRAMs
# see about the registers' insertion delay.
set clusters {}
foreach entry $macro_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found x y
  set joined 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [lindex $clusters $index] cluster_root cluster_x cluster_y pins
    if {$cluster_root eq $root && abs($cluster_x - $x) + abs($cluster_y - $y) < [ord::microns_to_dbu $::env(CTS_MACRO_RADIUS)]} {
      lset clusters $index [list $root $cluster_x $cluster_y [concat $pins $iterm]]
      set joined 1
      break
    }
  }
  if {!$joined} {
    lappend clusters [list $root $x $y [list $iterm]]
  }
}

# The timer's pins of the macros, by instance and pin name.
proc pin_key {iterm} {
  return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}
set sta_pins {}
foreach master $::env(MACRO_MASTERS) {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
    dict set sta_pins [pin_key [sta::sta_to_db_pin $pin]] $pin
  }
}

set count 0
foreach cluster $clusters {
  lassign $cluster root x y pins
  set best ""
  foreach leaf [leaf_nets $root] {
    lassign [[driver $leaf] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 51 "no register leaf below [$root getName]"
  }
  set leaf_driver [[driver $best] getInst]
  set parent $best
  if {[string match BUF* [[$leaf_driver getMaster] getName]]} {
    set parent [[$leaf_driver findITerm A] getNet]
  }
  set loads {}
  foreach iterm $pins {
    $iterm connect $parent
    lappend loads [dict get $sta_pins [pin_key $iterm]]
  }
  insert_buffer -buffer_cell $::env(CTS_MACRO_BUFFER) -load_pins $loads \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name clkbuf_macro_$count -net_name clknet_macro_$count
  puts [format "CTS macro leaf %d on %s: %s" $count [$parent getName] [lmap pin $loads {get_full_name $pin}]]
  incr count
}

# BRANCH BALANCE
# A gated branch whose sinks are clocked ahead of the free branch's mean at
# both corners gets a buffer in front of its gate. A buffer's delay grows
# about 1.7 times from FF to SS where a branch offset stays about equal, so
# each size is tried and the one that brings the larger of the two corner
# offsets closest to zero is kept. This repeats while it still helps.
read_timing constraints/shift.sdc placement
set times [report_branches "tree"]

proc offsets {times root} {
  lmap corner {ss ff} {
    expr {[mean [dict get $times [list $root $corner]]] - [mean [dict get $times [list free $corner]]]}
  }
}

proc worst_offset {times root} {
  return [tcl::mathfunc::max {*}[lmap offset [offsets $times $root] {expr {abs($offset)}}]]
}

set open {}
foreach key [dict keys $times] {
  set root [lindex $key 0]
  if {[$block findInst $root] ne "NULL" && [tcl::mathfunc::max {*}[offsets $times $root]] < 0} {
    dict set open $root 1
  }
}
set gate_clocks {}
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  dict set gate_clocks [[sta::sta_to_db_inst $gate] getName] [get_pins -of_objects $gate -filter "name == CLK"]
}

proc insert_balance {root cell name} {
  set clock_pin [dict get $::gate_clocks $root]
  lassign [[$::block findInst $root] getLocation] x y
  insert_buffer -buffer_cell $cell -load_pins $clock_pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name clknet_$name
  estimate_parasitics -placement
  return [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
}

set count 0
set added {}
while {[dict size $open]} {
  set best {}
  foreach cell $::env(CTS_BALANCE_BUFFERS) {
    set trial {}
    foreach root [dict keys $open] {
      dict set trial $root [insert_balance $root $cell clkbuf_trial_$count]
      incr count
    }
    set next [branch_arrivals]
    dict for {root buffer} $trial {
      set worst [worst_offset $next $root]
      if {![dict exists $best $root] || $worst < [lindex [dict get $best $root] 1]} {
        dict set best $root [list $cell $worst]
      }
      remove_buffers $buffer
    }
    estimate_parasitics -placement
  }
  foreach root [dict keys $open] {
    lassign [dict get $best $root] cell worst
    if {$worst < [worst_offset $times $root]} {
      dict lappend added $root [get_full_name [insert_balance $root $cell clkbuf_balance_$count]]
      incr count
    } else {
      dict unset open $root
    }
  }
  set times [branch_arrivals]
}
dict for {root buffers} $added {
  puts "CTS [llength $buffers] balance buffers ahead of $root"
}
report_branches "tree balanced"

write_db $results/7_cts_tree.odb
