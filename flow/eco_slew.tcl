source flow/corners.tcl

set results $::env(RESULTS_DIR)

# SLEW BY SIZE
# A net whose loads still see too slow an edge at SS after the threshold
# swaps gets a stronger driver of the same kind and flavour. This session
# only chooses; the hold session of the functional mode makes the change,
# legalizes the larger cell and routes its nets again. The first routed
# database of the release 1.1 flow had 44 loads of one buffered net (83
# loads) at up to 353 ps against the 320 ps limit, on a driver that was
# SLVT already, which no swap of the ECO could mend.
set ::flow_axi_on_clk 0
read_physical
read_corners SS
read_db $results/9_eco_swapped.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_timing constraints/func.sdc $results/9_drt.spef

# Strengths of each kind, weakest first, as the kit names them.
set ladders {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  INV {INVx1 INVx2 INVx3 INVx4 INVx5 INVx6 INVx8 INVx11 INVx13}
}

# Load pins over their limit, with the limit, from the resizer's report.
set report $results/logs/9_eco_slew_before.txt
report_check_types -max_slew -violators > $report
set limits {}
set file [open $report]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit]} {
    dict set limits $pin $limit
  }
}
close $file

proc worst_slew {net} {
  set worst 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

# Each driver takes the weakest stronger cell that brings every load of its
# net ECO_SLEW_MARGIN_PS under the lowest limit among them.
set drivers {}
dict for {pin limit} $limits {
  set net [get_nets -of_objects [get_pins $pin]]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {![dict exists $drivers $cell] || [dict get $drivers $cell] > $limit} {
      dict set drivers $cell $limit
    }
  }
}
set resizes [open $results/9_eco_resizes.txt w]
dict for {name limit} $drivers {
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {![regexp {^(BUF|INV)(x[0-9a-z]+)_ASAP7_75t_(L|R|SL)$} $master -> kind size flavour]} {
    utl::error FLW 50 "slew at the loads of $name ($master), which is no buffer or inverter"
  }
  set ladder [dict get $ladders $kind]
  set position [lsearch -exact $ladder $kind$size]
  set before [worst_slew $net]
  set chosen ""
  foreach stronger [lrange $ladder [expr {$position + 1}] end] {
    replace_cell $cell ${stronger}_ASAP7_75t_$flavour
    set after [worst_slew $net]
    puts [format "ECO slew %s: %s %.1f ps, %s %.1f ps, limit %.1f ps" $name $master $before \
      ${stronger}_ASAP7_75t_$flavour $after $limit]
    if {$after <= $limit - $::env(ECO_SLEW_MARGIN_PS)} {
      set chosen ${stronger}_ASAP7_75t_$flavour
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 51 "no stronger cell brings the loads of $name under [expr {$limit - $::env(ECO_SLEW_MARGIN_PS)}] ps"
  }
  puts $resizes "$name $chosen"
}
close $resizes
puts "ECO slew [dict size $drivers] drivers to resize"
