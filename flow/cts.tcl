source flow/libraries.tcl
suppress_message ODB 394
suppress_message STA 1111
suppress_message STA 1140
suppress_message STA 1212

set results $::env(RESULTS_DIR)

# CORNERS
# Setup is repaired at SS and hold at FF, so both corners are loaded, each
# with the macros' typical views.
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

read_db $results/6_dplace.odb
read_sdc constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL

# The platform's clock wire estimate of 51 ohm/um is far above the M5 that
# the tree is routed on.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Mean, earliest and latest register clock arrival of each branch of the
# tree (each clock gate and the free branch), at each corner.
proc report_branches {} {
  set branch {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    foreach leaf [leaf_nets [[$inst findITerm GCLK] getNet]] {
      foreach iterm [$leaf getITerms] {
        dict set branch [[$iterm getInst] getName] [$inst getName]
      }
    }
  }
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set db_name [[[sta::sta_to_db_pin $pin] getInst] getName]
      set root [expr {[dict exists $branch $db_name] ? [dict get $branch $db_name] : "free"}]
      dict for {corner time} $corners {
        dict lappend times [list $root $corner] [sta::time_sta_ui $time]
      }
    }
  }
  foreach master $::env(MACRO_MASTERS) {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || ![string match clknet_macro* [$net getName]]} continue
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          dict lappend times [list "macros on $clock" $corner] [sta::time_sta_ui $time]
        }
      }
    }
  }
  dict for {key values} [lsort -stride 2 -index 0 $times] {
    lassign $key root corner
    puts [format "CTS branch %-40s %s %5d registers, mean %.1f, from %.1f to %.1f ps" $root $corner \
      [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
}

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

# GENERATED CLOCK BRANCHES
# The builder's latency balancing cannot time through a gate whose output
# carries a generated clock (the AXI gate), takes that subtree as empty and
# puts a chain of about 20 delay buffers ahead of the gate. The chain, up
# to the branch point above it, is removed, and the branch then lands near
# the register branch.
set chains {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    set net [[[[sta::sta_to_db_pin $source] getInst] findITerm CLK] getNet]
    while {1} {
      set outputs [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      if {[llength $outputs] != 1} break
      set inst [[lindex $outputs 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      if {[string match delaybuf* [$inst getName]]} {
        lappend chains [$inst getName]
      }
      set net [[$inst findITerm A] getNet]
      if {[llength [$net getITerms]] != 2} break
    }
  }
}
if {[llength $chains]} {
  remove_buffers {*}$chains
}
puts "CTS [llength $chains] delay buffers removed ahead of generated clocks"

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

# PROPAGATED CONSTRAINTS
# Port budgets count from the mean arrival at the registers, which the SDC
# finds once the tree exists.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

puts "CTS TREE BEFORE REPAIR"
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_branches
report_corners "before repair"

# TIMING REPAIR
# Setup is repaired first, then hold with a margin at both corners. Setup
# repair takes only the worst share of the failing endpoints, so that a
# design still far from closing reaches routing in a bounded time. The
# hold delay cells are freed only for the hold pass.
repair_design
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN_PS) -repair_tns $::env(CTS_SETUP_TNS_PERCENT) \
  -skip_last_gasp -verbose
set_dont_use *_ASAP7_75t_SL
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN_PS) -verbose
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
report_cts
report_clock_skew -setup -scenes ss
report_clock_skew -hold -scenes ff
report_branches
report_design_area
report_corners "after repair"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/logs/7_cts_setup.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/logs/7_cts_hold.txt

write_db $results/7_cts_func.odb
