# Pin sides: streams west, memory port east, configuration, clocks, resets and test north
set block [ord::get_db_block]
set clocks {clk cfg_clk mem_clk}
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
    continue
  }
  if { [lsearch -exact $clocks $name] >= 0 || $name == "mem_rst_n" } {
    lappend north $name
  } elseif { [string match s_axis_* $name] || [string match m_axis_* $name] } {
    lappend west $name
  } elseif { [string match mem_* $name] } {
    lappend east $name
  } else {
    lappend north $name
  }
}

# The byte buffer stands flush with the west core edge, so west pins start
# above it. A pin beside it was reached over a 50 um detour along the die edge.
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set west_start [$core yMin]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] && [$box xMin] == [$core xMin] && [$box yMax] > $west_start } {
    set west_start [$box yMax]
  }
}
set west_start [expr { $west_start / double($dbu) + $::env(MACRO_HALO) }]
set_io_pin_constraint -pin_names $west -region left:$west_start-[expr { [$die yMax] / double($dbu) }]
set_io_pin_constraint -pin_names $east -region right:*
set_io_pin_constraint -pin_names $north -region top:*

# clk at the north centre, on an M5 track
set clock_x [expr { 0.012 + 0.048 * round(([$die xMax] / 2.0 / $dbu - 0.012) / 0.048) }]
place_pin -pin_name clk -layer M5 -location [list $clock_x [expr { [$die yMax] / double($dbu) }]] \
  -pin_size {0.024 0.4} -force_to_die_boundary

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks
