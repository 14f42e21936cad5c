# Every scan enable of a flop and every test enable of a clock gate must
# have a timed path from scan_en in the shift mode, at the corner given.
# After routing, setup and hold slack must be positive as well. Before the
# tree, scan_en is still one unbuffered net, so its slack means nothing.
source flow/corners.tcl

set ::env(SIGNOFF_MODE) shift
read_physical
read_corners $::env(SCAN_ENABLE_CORNER)
read_db $::env(SCAN_ENABLE_DB)
set wires $::env(SCAN_ENABLE_WIRES)
if {$wires eq "placement"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
read_timing constraints/shift.sdc $wires

# SCAN AND TEST ENABLES
set enables {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match SDF* $master] || [string match ICG* $master]} {
    lappend enables [get_pins -of_objects $inst -filter "lib_pin_name == SE"]
  }
}
set count [llength $enables]
if {$count == 0} {
  puts "SCAN ENABLE FAIL: no scan flop or clock gate found"
  exit 1
}

# PATHS FROM scan_en
set failed 0
foreach delay {max min} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $delay \
               -group_path_count [expr {$count + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set reached [dict create]
  set worst {}
  foreach path $paths {
    dict set reached [get_full_name [get_property $path endpoint]] 1
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  set missing 0
  foreach pin $enables {
    if {![dict exists $reached [get_full_name $pin]]} {
      if {$missing < 5} {
        puts "untimed ($delay): [get_full_name $pin]"
      }
      incr missing
    }
  }
  set check [expr {$delay eq "max" ? "setup" : "hold"}]
  set shown [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]
  if {!$::env(SCAN_ENABLE_SLACK)} {
    append shown " (not judged before routing)"
  }
  puts "scan_en $check $::env(SCAN_ENABLE_CORNER): [dict size $reached] of $count enables timed, worst slack $shown"
  if {$missing > 0 || $worst eq "" || ($::env(SCAN_ENABLE_SLACK) && $worst < 0)} {
    set failed 1
  }
}

if {$failed} {
  puts "SCAN ENABLE FAIL"
  exit 1
}
puts "SCAN ENABLE PASS"
