# SLVT share, starting utilization and placed cell count

set slvt_max_pct 28.0
set utilization_target_pct 56.0

# The floorplan puts each core side on the 2.16 um grid step nearest the
# target, so the figure may miss it by one step of the shorter side.
set grid_um 2.16

# The planned size is the corrected estimate of the sizing record (about
# 59,000 cells after placement at MISS_DEPTH 8), and only a miss by more than
# a fifth fails. That means the plan's cells per flip-flop or its buffer
# share are wrong, and the core, which was sized from them, must be planned
# again.
set planned_cells 59000
set cells_min 47200
set cells_max 70800

# Cells by origin, told by instance name: the repair and tree commands name
# what they insert, and everything else comes from synthesis.
set origins {
  hold {^(hold[0-9]|scan_hold_)}
  clock_tree {^(clkbuf_|clkload|delaybuf_|clock_split|gate_balance_|tap_balance_|macro_clock_buffer_|[a-z_]+_trunk_|[a-z_]+_balance_[0-9]|[a-z_]+_port_buffer)|_clone_[0-9]+$}
  repair_buffers {^(place[0-9]|wire[0-9]|eco_slew_|load_slew|rebuffer|split[0-9]|max_length|input[0-9]|output[0-9]|clone|fanout|scan_in_buffer|scan_out_buffer)}
  tie {^TIE}
}

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

proc load_block { path lefs } {
  if { ![file isfile $path] } {
    fail "no such file $path"
  }
  set db [odb::dbDatabase_create]
  if { [string match *.def $path] } {
    if { [llength $lefs] == 0 } {
      fail "a DEF input needs LEFS"
    }
    foreach lef $lefs {
      if { ![file isfile $lef] } {
        fail "no such file $lef"
      }
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    fail "no block in $path"
  }
  return [$chip getBlock]
}

# Fill, decap and tap cells are left out of every count
proc is_physical_only { master } {
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP} } {
    return 1
  }
  return [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]
}

foreach name {PLACED_DB FLOORPLAN_DB} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set lefs {}
if { [info exists ::env(LEFS)] } {
  set lefs $::env(LEFS)
}
set errors {}

# Placed cells and SLVT share
set block [load_block $::env(PLACED_DB) $lefs]
puts "placed database $::env(PLACED_DB)"
set cells 0
set by_origin [dict create synthesis 0 repair_buffers 0 clock_tree 0 hold 0 tie 0]
set slvt 0
set unplaced 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  if { [is_physical_only $master] } {
    continue
  }
  if { ![$inst isPlaced] } {
    incr unplaced
    continue
  }
  incr cells
  set origin synthesis
  foreach {name pattern} $origins {
    if { [regexp $pattern [$inst getName]] || ($name == "tie" && [regexp $pattern [$master getName]]) } {
      set origin $name
      break
    }
  }
  dict incr by_origin $origin
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  }
}
if { $unplaced > 0 } {
  lappend errors "$unplaced standard cells are not placed"
}

if { $cells == 0 } {
  lappend errors "no placed standard cell in $::env(PLACED_DB)"
} else {
  set slvt_pct [expr { 100.0 * $slvt / $cells }]
  puts [format "slvt: %d of %d cells, %.1f%% (at most %.0f%%)" $slvt $cells $slvt_pct $slvt_max_pct]
  if { $slvt_pct > $slvt_max_pct } {
    lappend errors [format "SLVT share %.1f%% is over %.0f%%" $slvt_pct $slvt_max_pct]
  }

  set difference_pct [expr { 100.0 * ($cells - $planned_cells) / $planned_cells }]
  puts [format "cells: %d placed, %+.1f%% against %d planned (%d macros)" $cells $difference_pct \
    $planned_cells $macros]
  dict for {origin count} $by_origin {
    puts [format "cells: %-15s %6d" $origin $count]
  }
  if { $cells < $cells_min || $cells > $cells_max } {
    lappend errors "$cells placed cells are outside $cells_min to $cells_max"
  }
}

# Utilization at floorplan
set block [load_block $::env(FLOORPLAN_DB) $lefs]
puts "floorplan database $::env(FLOORPLAN_DB)"
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
if { $core_area <= 0.0 } {
  fail "no core area in $::env(FLOORPLAN_DB)"
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { ![is_physical_only $master] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set utilization_pct [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
puts [format "utilization: (%.1f cells + %.1f macros) / %.1f core um2 = %.1f%% (target %.0f%%)" \
  $cell_area $macro_area $core_area $utilization_pct $utilization_target_pct]
set utilization_tolerance_pct [expr { $utilization_target_pct * $grid_um * $dbu / min([$core dx], [$core dy]) }]
if { abs($utilization_pct - $utilization_target_pct) > $utilization_tolerance_pct } {
  lappend errors [format "utilization at floorplan %.1f%% is more than %.2f points (one grid step) from %.0f%%" \
    $utilization_pct $utilization_tolerance_pct $utilization_target_pct]
}

foreach error $errors {
  puts "FAIL: $error"
}
if { [llength $errors] > 0 } {
  exit 1
}
puts "PASS: SLVT share, starting utilization and cell count"
exit 0
