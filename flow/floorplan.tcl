# Floorplan: outline, macro row, channels, pins and taps
set_thread_count $::env(THREADS)

read_db $::env(FLOW_DIR)/2_1_scan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

# Outline from the netlist area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

# Core corners sit on a 2.16 um grid, a common multiple of the row height
# (0.27 um) and the M4 and M5 pitch (0.048 um), so rows start on the core edge
# and macros placed flush with it have their M4 pins on track.
set grid 2.16
set core_area [expr { ($cell_area + $macro_area) / $::env(CORE_UTILIZATION) }]
# Each side is the grid step nearest the target (not the next one up), so the
# starting utilization lies within about half a grid step of CORE_UTILIZATION.
set core_width [expr { round(sqrt($core_area * $::env(CORE_ASPECT)) / $grid) * $grid }]
set core_height [expr { round($core_width / $::env(CORE_ASPECT) / $grid) * $grid }]
set margin $::env(CORE_MARGIN)
set core_lx $margin
set core_ly $margin
set core_ux [expr { $margin + $core_width }]
set core_uy [expr { $margin + $core_height }]
set die_ux [expr { $core_ux + $margin }]
set die_uy [expr { $core_uy + $margin }]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS_TCL)

utl::info FLW 20 [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2" \
  $core_width $core_height $cell_area $macro_area]

# Macros by master and instance name
proc compare_names { a b } {
  return [string compare [$a getName] [$b getName]]
}
proc find_macros { master_name name_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name && [string match $name_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}
proc expect_macros { role macros count } {
  if { [llength $macros] != $count } {
    utl::error FLW 21 "expected $count macro(s) $role, found [llength $macros]"
  }
}

set byte_buffer [find_macros fakeram_256x128 *u_byte_buffer*]
set context_table [find_macros fakeregfile_64x64 *u_context_table*]
expect_macros "for the byte buffer" $byte_buffer 1
expect_macros "for the context table" $context_table 1
foreach bank {0 1} {
  set tag($bank) [find_macros fakeram7_256x32 *u_bank${bank}*]
  set data($bank) [find_macros fakeram_256x128 *u_bank${bank}*]
  expect_macros "for the bank $bank tags" $tag($bank) 1
  expect_macros "for the bank $bank lines" $data($bank) 2
}
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
expect_macros "in total" $macros 8

# Macro row along the south edge
# Every fakeram has its pins on the left edge, so MY turns them east. Each pair
# faces across a channel: byte buffer and context table across the west
# channel, each bank's way 0 and way 1 across the bank channel. Pairs whose
# backs meet are abutted. The tag macro stands on way 0 with its pins on the
# channel's west wall. The tag macro stands a small gap above way 0, because
# its lowest M4 pin has no room to the data macro's edge when the two abut.
set pitch 0.048
proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}
proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
proc width_of { inst } {
  return [um [[$inst getMaster] getWidth]]
}
proc height_of { inst } {
  return [um [[$inst getMaster] getHeight]]
}

set x $core_lx
set y $core_ly
set byte_buffer [lindex $byte_buffer 0]
set context_table [lindex $context_table 0]
place_at $byte_buffer $x $y MY
set west_channel_lx [expr { $x + [width_of $byte_buffer] }]
set x [snap_up [expr { $west_channel_lx + $::env(WEST_CHANNEL) }] $pitch]
set west_channel_ux $x
place_at $context_table $x $y R0
set x [snap_up [expr { $x + [width_of $context_table] }] $pitch]
set channels [list [list $west_channel_lx $west_channel_ux [expr { $y + [height_of $context_table] }]]]

foreach bank {0 1} {
  lassign $data($bank) way0 way1
  place_at $way0 $x $y MY
  set tag_x [expr { $x + [width_of $way0] - [width_of $tag($bank)] }]
  place_at $tag($bank) $tag_x [snap_up [expr { $y + [height_of $way0] + $::env(TAG_GAP) }] $pitch] MY
  set channel_lx [expr { $x + [width_of $way0] }]
  set x [snap_up [expr { $channel_lx + $::env(BANK_CHANNEL) }] $pitch]
  lappend channels [list $channel_lx $x [expr { $y + [height_of $way1] }]]
  place_at $way1 $x $y R0
  set x [snap_up [expr { $x + [width_of $way1] }] $pitch]
}

# Halos and channel mouths
# The soft blockage keeps global placement out of the last few microns of each
# channel, where the address and result buses enter. Repair buffers may still go there.
set halo $::env(MACRO_HALO)
set halo_dbu [expr { round($halo * $dbu) }]
foreach inst $macros {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
foreach channel $channels {
  lassign $channel lx ux top
  set mouth [odb::dbBlockage_create $block \
    [expr { round($lx * $dbu) }] [expr { round(($top - $::env(MOUTH_DEPTH)) * $dbu) }] \
    [expr { round($ux * $dbu) }] [expr { round(($top + $halo) * $dbu) }]]
  $mouth setSoft
}

# Macro legality
set core [$block getCoreArea]
set tech [$db getTech]
set grid_dbu 1
if { [$tech hasManufacturingGrid] } {
  set grid_dbu [$tech getManufacturingGrid]
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    utl::error FLW 22 "macro $name lies outside the core"
  }
  if { [$box xMin] % $grid_dbu != 0 || [$box yMin] % $grid_dbu != 0 } {
    utl::error FLW 23 "macro $name is off the manufacturing grid"
  }
  foreach edge_gap [list [expr { [$box xMin] - [$core xMin] }] [expr { [$box yMin] - [$core yMin] }] \
                         [expr { [$core xMax] - [$box xMax] }] [expr { [$core yMax] - [$box yMax] }]] {
    if { $edge_gap > 0 && $edge_gap < round(14.0 * $dbu) } {
      utl::error FLW 24 "macro $name leaves a [um $edge_gap] um strip to the core edge"
    }
  }
  foreach other $macros {
    if { $other == $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      utl::error FLW 25 "macro $name overlaps [$other getName]"
    }
  }
}

# Pins
source flow/pins.tcl

# Taps
set ::env(TAP_CELL_NAME) $::env(TAP_CELL)
set ::env(MACRO_ROWS_HALO_X) $halo
set ::env(MACRO_ROWS_HALO_Y) $halo
source $::env(TAPCELL_TCL)

# Report
set placed_area [expr { $cell_area + $macro_area }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_WELLTAP" } {
    set placed_area [expr { $placed_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]] }]
  }
}
set report [open $::env(REPORT_DIR)/floorplan.txt w]
puts $report [format "die_um %.3f %.3f" $die_ux $die_uy]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "core_area_um2 %.1f" [expr { $core_width * $core_height }]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "utilization_pct %.1f" [expr { 100.0 * $placed_area / ($core_width * $core_height) }]]
foreach inst $macros {
  set box [$inst getBBox]
  puts $report [format "macro %s %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $::env(FLOW_DIR)/2_2_floorplan.odb
