# CLOCK BRANCHES
# Every sink below a clock gate belongs to that gate's branch, and every
# other sink to the free branch. Buffers are followed down to the sinks.
proc clock_branches {} {
  set branch {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]]} {
          set next [[$sink findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend nets $next
          }
        } else {
          dict set branch [$sink getName] [$inst getName]
        }
      }
    }
  }
  return $branch
}

# Clock arrivals of registers and SRAMs by branch and corner, from the
# clock that is defined when called: {{branch corner} {picoseconds ...}}.
# Clock gates are no registers here, as in the port reference. The SRAMs
# of the free branch are kept apart from its registers.
proc branch_arrivals {} {
  set branch [clock_branches]
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      set root [expr {[dict exists $branch $name] ? [dict get $branch $name] : "free"}]
      dict for {corner time} $corners {
        dict lappend times [list $root $corner] [sta::time_sta_ui $time]
      }
    }
  }
  foreach master $::env(MACRO_MASTERS) {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
      set name [[$iterm getInst] getName]
      set root [expr {[dict exists $branch $name] ? [dict get $branch $name] : "free SRAMs"}]
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
        dict for {corner time} $corners {
          dict lappend times [list $root $corner] [sta::time_sta_ui $time]
        }
      }
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean, earliest and latest arrival of each branch, and its mean against
# the free branch's at the same corner.
proc report_branches {label} {
  set times [branch_arrivals]
  dict for {key values} [lsort -stride 2 -index 0 $times] {
    lassign $key root corner
    set offset [expr {[mean $values] - [mean [dict get $times [list free $corner]]]}]
    puts [format "BRANCH %s %-40s %s %5d sinks, mean %6.1f, from %6.1f to %6.1f, against free %+6.1f ps" \
      $label $root $corner [llength $values] [mean $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $offset]
  }
  return $times
}

# HOLD ENDPOINTS
# Every endpoint within reach of the margins, with its hold slack at one
# scene and the branches of its launch and capture clocks. A port takes the
# branch of the register that its delays refer to, "port" here.
proc write_hold_endpoints {path scene limit_ps} {
  set branch [clock_branches]
  set arguments [list -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit_ps]
  if {$scene ne ""} {
    lappend arguments -scenes $scene
  }
  set file [open $path w]
  foreach found [find_timing_paths {*}$arguments] {
    set sides {}
    foreach pin [list [get_property $found startpoint] [get_property $found endpoint]] {
      if {[get_property $pin is_port]} {
        lappend sides port
      } else {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        lappend sides [expr {[dict exists $branch $name] ? [dict get $branch $name] : "free"}]
      }
    }
    puts $file [format "%s %.2f %s %s" [get_full_name [get_property $found endpoint]] \
      [get_property $found slack] {*}$sides]
  }
  close $file
}

# CLOCK CELLS
# Repair swaps a clock gate or clock buffer to a faster flavour where a path
# through it gains, and the branch behind it then arrives early: setup
# repair after the tree once swapped three bank-group gates to SLVT and
# undid their balance by 11 to 13 ps (run record "Release 1.1 flow, first
# run through"). A "do not touch" mark on them stops the repair of the
# nets that they load (RSZ-3006 on the scan enable), so each repair is
# followed by swapping them back. clock_cells gives {instance master} of
# every clock gate and every driver of a clock net.
proc clock_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_cell [string match ICG* [[$inst getMaster] getName]]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[$net getSigType] eq "CLOCK" || [string match clknet* [$net getName]]} {
        set clock_cell 1
      }
    }
    if {$clock_cell} {
      dict set found [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $found
}

# A swap made through the database leaves the timing of the nets around
# the cell as it was, so the caller's refresh (an estimate or the
# extraction again) runs after any swap back.
proc restore_clock_cells {masters label refresh} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set restored 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 49 "clock cell $name was removed by $label"
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr restored
    }
  }
  puts "CLOCK CELLS $restored restored after $label"
  if {$restored} {
    uplevel #0 $refresh
  }
}
