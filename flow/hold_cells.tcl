# Hold cells of one database by the endpoints that they serve. A hold cell
# is an instance whose name the resizer's hold repair gave (hold*) or the
# ECO's (eco_hold_*). Each is followed forward through further hold cells
# to the pins that it delays: a scan input (SI) is a scan stitch, a port is
# a port path, any other pin a functional path.
read_db $::env(HOLD_CELLS_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  return [regexp {^(hold[0-9]+|eco_hold_[0-9]+)$} [$inst getName]]
}

proc served {inst} {
  set kinds {}
  set queue [list $inst]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        dict set kinds port 1
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set other [$load getInst]
        if {[is_hold $other]} {
          lappend queue $other
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          dict set kinds stitch 1
        } else {
          dict set kinds functional 1
        }
      }
    }
  }
  return [lsort [dict keys $kinds]]
}

set counts {}
set area 0.0
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set kind [join [served $inst] "+"]
  if {$kind eq ""} {
    set kind "none"
  }
  dict incr counts $kind
}
puts [format "HOLD CELLS %s: %d cells, %.1f um2" [file tail $::env(HOLD_CELLS_DB)] $total $area]
dict for {kind count} $counts {
  puts [format "HOLD CELLS %s serving %s: %d" [file tail $::env(HOLD_CELLS_DB)] $kind $count]
}
