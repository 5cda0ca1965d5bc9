# SLVT share, starting utilization and placed cell count

set slvt_max_pct 28.0
set utilization_target_pct 56.0

# The floorplan rounds the core to whole rows and sites, so the figure may
# stand up to 2 points off the target.
set utilization_tolerance_pct 2.0
set planned_cells 50000

# The planned size is an estimate, so only a miss by more than a fifth fails.
# That means the plan's flip-flop count or cells per flip-flop are wrong, and
# the core, which was sized from them, must be planned again.
set cells_min 40000
set cells_max 60000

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
if { abs($utilization_pct - $utilization_target_pct) > $utilization_tolerance_pct } {
  lappend errors [format "utilization at floorplan %.1f%% is more than %.0f points from %.0f%%" \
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
