source flow/load.tcl

# NETLIST
read_verilog $results/synth.v
link_design $::env(DESIGN_NAME)
read_constraints constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[set found [$lib findSite $::env(SITE)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc microns {value} {
  expr {double($value) / $::dbu}
}

# Round a coordinate down to a grid that starts at an origin.
proc snap {value origin grid} {
  expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}
}

# CORE AND DIE
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "FLOORPLAN cells %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um" \
  $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] $die_width $die_height]

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

# BTB MACROS
# Groups are told apart by the instance path above each way macro, and
# sorted so that G0 and G1 take the north row, G2 and G3 the south row.
set ways {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  if {![regexp {^(.*)\.gen_way\\?\[(\d)\\?\]\.} [$inst getName] -> group_path way]} {
    utl::error FLW 3 "[$inst getName] is no way of a bank group"
  }
  dict set ways $group_path $way $inst
}
set group_paths [lsort -dictionary [dict keys $ways]]
if {[llength $group_paths] != 4} {
  utl::error FLW 4 "found [llength $group_paths] bank groups, expected 4"
}

# Each group is two pairs of macros, and each pair faces its own pin
# channel: the left macro is mirrored so that its pins face right. The
# south row is the north row mirrored in y, so that in both rows the
# read-data pins face the middle of the core.
set ram [[ord::get_db] findMaster fakeram_256x64]
set ram_width [microns [$ram getWidth]]
set ram_height [microns [$ram getHeight]]
set channel $::env(CHANNEL_WIDTH)
set pair_pitch [expr {2 * $ram_width + $channel}]
set row_width [expr {4 * $pair_pitch}]
if {$row_width > $core_width - 2 * $channel} {
  utl::error FLW 5 "the macro rows ($row_width um) leave too little of the core ($core_width um)"
}
set north_y [snap [expr {$core_top - $ram_height}] $core_bottom $row_height]
set south_y $core_bottom
set channels {}
foreach north {1 0} {
  set y [expr {$north ? $north_y : $south_y}]
  set x $core_left
  foreach group [expr {$north ? {0 1} : {2 3}}] {
    foreach way {0 1 2 3} {
      set inst [dict get $ways [lindex $group_paths $group] $way]
      set side [expr {$way % 2}]
      set x [snap [expr {$x + $site_width - 1e-3}] $core_left $site_width]
      set orientation [lindex {R180 MX MY R0} [expr {2 * $north + $side}]]
      place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
      set x [expr {$x + $ram_width}]
      if {$side == 0} {
        lappend channels [list $x $y [expr {$x + $channel}] [expr {$y + $ram_height}]]
        set x [expr {$x + $channel}]
      }
    }
  }
}

# SHADOW MACROS
# The two shadow macros stand one above the other, pins to the west, in
# front of the back-to-back pair of G1 and G3 where no channel opens, so
# that the crossbar lies west of them and the decoder east.
set shadows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    dict set shadows [$inst getName] $inst
  }
}
if {[dict size $shadows] != 2} {
  utl::error FLW 6 "found [dict size $shadows] shadow macros, expected 2"
}
set regfile [[ord::get_db] findMaster fakeregfile_128x64]
set regfile_width [microns [$regfile getWidth]]
set regfile_height [microns [$regfile getHeight]]
set halo $::env(MACRO_HALO)
set shadow_x [snap [expr {$core_left + 3 * $pair_pitch - $regfile_width / 2}] $core_left $site_width]
set middle [expr {($core_bottom + $core_top) / 2}]
set upper_y [snap [expr {$middle + $halo}] $core_bottom $row_height]
set lower_y [snap [expr {$middle - $halo - $regfile_height}] $core_bottom $row_height]
foreach name [lsort -dictionary [dict keys $shadows]] y [list $upper_y $lower_y] {
  place_macro -macro_name $name -location [list $shadow_x $y] -orientation R0
}

# MACRO STATUS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# KEEP-OUTS
# Channels get soft blockages: global placement leaves them to the macro
# pins, while repair and hold buffers may still go there. Rows are cut a
# halo away from every macro as the taps go in.
foreach box $channels {
  create_blockage -region $box -soft
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# MACRO CHECKS
# Every macro must lie inside the core and clear of every other macro.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 7 "[$inst getName] leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 8 "[$inst getName] overlaps [$other getName]"
    }
  }
}

write_db $results/2_floorplan.odb
