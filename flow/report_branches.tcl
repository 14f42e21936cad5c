# Clock branches of one database at one corner: the register arrivals by
# branch under the shift constraints, where clk reaches every register
# through the open gates, and in the functional mode the gates' enable
# checks and the worst paths between the free branch and each gated one.
source flow/corners.tcl
source flow/branches.tcl

set mode $::env(BRANCH_MODE)
set corner $::env(BRANCH_CORNER)
set label "$::env(BRANCH_STAGE) $mode"
read_physical
read_corners $corner
read_db $::env(BRANCH_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
read_timing constraints/$mode.sdc $::env(BRANCH_WIRES)

proc slack_text {paths} {
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%+.1f ps" [sta::time_sta_ui [get_property [lindex $paths 0] slack]]]
}

# Endpoints near the hold margins, at FF only.
proc write_hold_reach {mode} {
  if {$::corner eq "FF"} {
    file mkdir $::env(RESULTS_DIR)/reports
    write_hold_endpoints $::env(RESULTS_DIR)/reports/hold_$::env(BRANCH_STAGE)_$mode.txt "" 40
  }
}

if {$mode eq "shift"} {
  report_branches $label
  write_hold_reach shift
  puts [format "TIMING %s %s: hold WNS %.1f ps" $label $corner [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  exit
}

write_hold_reach func

puts [format "TIMING %s %s: setup WNS %.1f, hold WNS %.1f ps" $label $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# CLOCK GATE ENABLES
set gates [get_cells -filter "ref_name =~ ICG*" *]
foreach gate $gates {
  set name [get_full_name $gate]
  set clock_pin [get_pins -of_objects $gate -filter "name == CLK"]
  set enable_pin [get_pins -of_objects $gate -filter "name == ENA"]
  set clock [lindex [dict values [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]] 0]
  set clock_ps [sta::time_sta_ui [lindex [dict values $clock] 0]]
  set setup [find_timing_paths -path_delay max -to $enable_pin]
  set hold [find_timing_paths -path_delay min -to $enable_pin]
  set launch ""
  if {[llength $setup]} {
    set start [get_property [lindex $setup 0] startpoint]
    set arrivals [::clock_arrival::at_vertex [lindex [$start vertices] 0] rise]
    if {[dict size $arrivals]} {
      set launch [format ", enable launched at %.1f ps by %s" \
        [sta::time_sta_ui [lindex [dict values [lindex [dict values $arrivals] 0]] 0]] [get_full_name $start]]
    }
  }
  puts [format "GATE %s %s %s: clock pin at %.1f ps%s, enable setup %s, hold %s" $label $corner $name \
    $clock_ps $launch [slack_text $setup] [slack_text $hold]]
}

# PATHS BETWEEN BRANCHES
set branch [clock_branches]
set members {}
dict for {sink root} $branch {
  dict lappend members $root $sink
}
set free {}
foreach register [get_cells -filter "is_sequential == 1" *] {
  set name [get_full_name $register]
  if {![string match ICG* [get_property $register ref_name]] && ![dict exists $branch $name]} {
    lappend free $register
  }
}
dict for {root sinks} $members {
  set gated [get_cells $sinks]
  foreach {from to direction} [list $free $gated "free to $root" $gated $free "$root to free"] {
    set setup [find_timing_paths -path_delay max -from $from -to $to]
    set hold [find_timing_paths -path_delay min -from $from -to $to]
    puts [format "CROSSING %s %s %-48s setup %s, hold %s" $label $corner $direction [slack_text $setup] [slack_text $hold]]
  }
}
