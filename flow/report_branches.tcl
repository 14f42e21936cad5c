# Clock branches of one database at one corner: the register arrivals by
# branch under the shift constraints, where clk reaches every register
# through the open gates, and in the functional mode the gates' enable
# checks and the worst paths between the free branch and each gated one.
source flow/corners.tcl
# One corner, with axi_clk, as sign-off reads the functional mode.
set ::flow_axi_on_clk 0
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

# The worst slack of a path search, read out at once: a later timing query
# frees the paths of the one before, and reading them then crashes.
proc slack_text {args} {
  set paths [find_timing_paths {*}$args]
  if {![llength $paths]} {
    return "no path"
  }
  return [format "%+.1f ps" [get_property [lindex $paths 0] slack]]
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
  set launch ""
  set setup [find_timing_paths -path_delay max -to $enable_pin]
  if {[llength $setup]} {
    set start [get_property [lindex $setup 0] startpoint]
    set start_name [get_full_name $start]
    set arrivals [::clock_arrival::at_vertex [lindex [$start vertices] 0] rise]
    if {[dict size $arrivals]} {
      set launch [format ", enable launched at %.1f ps by %s" \
        [sta::time_sta_ui [lindex [dict values [lindex [dict values $arrivals] 0]] 0]] $start_name]
    }
  }
  set setup_text [slack_text -path_delay max -to $enable_pin]
  set hold_text [slack_text -path_delay min -to $enable_pin]
  puts [format "GATE %s %s %s: clock pin at %.1f ps%s, enable setup %s, hold %s" $label $corner $name \
    $clock_ps $launch $setup_text $hold_text]
}

# PATHS BETWEEN BRANCHES
# Registers and SRAMs by branch, as timing objects: the branch map holds
# database names, which name lookups read differently where a module
# name has brackets.
set branch [clock_branches]
set members {}
set free {}
foreach cell [concat [all_registers -cells] [get_cells -filter "ref_name =~ fake*" *]] {
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set name [[sta::sta_to_db_inst $cell] getName]
  if {[dict exists $branch $name]} {
    dict lappend members [dict get $branch $name] $cell
  } else {
    lappend free $cell
  }
}
dict for {root gated} $members {
  foreach {from to direction} [list $free $gated "free to $root" $gated $free "$root to free"] {
    set setup_text [slack_text -path_delay max -from $from -to $to]
    set hold_text [slack_text -path_delay min -from $from -to $to]
    puts [format "CROSSING %s %s %-48s %4d cells, setup %s, hold %s" $label $corner $direction [llength $gated] $setup_text $hold_text]
  }
}
