# Worst slack between each port group and its first or last register, in
# one mode at one corner, on the libraries, database and parasitics of a
# whole sign-off run. Its sessions are read back from that run's folder.
suppress_message STA 1212
suppress_message ODB 394

set run $::env(PORT_SLACK_RUN)
set mode $::env(PORT_SLACK_MODE)
set corner $::env(PORT_SLACK_CORNER)
set session [open $run/timing/$mode/$corner/sta.tcl]
set text [read $session]
close $session
foreach name {libs odb spef} {
  if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
    error "$run/timing/$mode/$corner/sta.tcl sets no $name"
  }
  set value [subst $value]
  set $name [expr {[string match {"*} $value] ? [lindex $value 0] : $value}]
}

foreach lib $libs {
  read_liberty $lib
}
read_db $odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# PORT GROUPS
set groups {
  fetch_inputs    {input  {fetch*}}
  fetch_outputs   {output {fetch_ready pred*}}
  line_in         {input  {line_in_*}}
  line_out        {output {line_out_*}}
  upd_inputs      {input  {upd_*}}
  upd_outputs     {output {upd_ready}}
  axi_inputs      {input  {axi_aw* axi_w* axi_b* axi_ar* axi_rready}}
  axi_outputs     {output {axi_*}}
  control_inputs  {input  {rst_n axi_rst_n axi_clk_phase scan_in*}}
  scan_enable     {input  {scan_en}}
  scan_outputs    {output {scan_out*}}
}

set side [expr {$corner eq "FF" ? "min" : "max"}]
set out [open $::env(PORT_SLACK_OUT) w]
dict for {group entry} $groups {
  lassign $entry direction patterns
  set ports [get_ports -filter "direction == $direction" $patterns]
  set through [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths -path_delay $side $through $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    puts $out [format "%s\t%s\t%s\t%s\t%.1f\t%s\t%s" $group $mode $corner $side \
      [expr {[sta::time_ui_sta [get_property $path slack]] * 1e12}] $start $end]
  } else {
    puts $out "$group\t$mode\t$corner\t$side\t-\t-\t-"
  }
}
close $out
