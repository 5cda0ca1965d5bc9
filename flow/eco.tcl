# Last timing fixes on the routed database, judged with extracted parasitics
# This stage repairs and places; the route stage then routes its output afresh
# along the global route's guides, in a session of its own.
set_thread_count $::env(ECO_THREADS)

read_db $::env(FLOW_DIR)/5_2_route.odb
source flow/corners.tcl
source flow/repair_design.tcl
source scripts/report_clocks.tcl
source flow/clock_trim.tcl

set ::clock_tree_built 1
read_functional_sdc eco_sdc.log

set block [ord::get_db_block]

# Extracted timing
# The routed stage's SPEF is read for each corner. Extracting here would drop
# the router's patches from the database that this stage writes, and one
# extraction for both corners left the fast corner's hold 60 to 95 ps off.
# Placement estimates come first: the SPEF then overrides them on every net
# that it holds, and a net that the repair changes or adds is estimated again
# from placement. With the SPEF alone, new nets had no parasitics at all
# (EST-0027): on the fourth pass the slew repair split the context table's
# read enable with four BUFx2 judged without wire, and the endpoint came out
# of the route at -87.5 ps. Estimates from the stored global-route guides
# stop the repair (RSZ-0074), since detailed routing leaves some pins outside
# them (EST-0026).
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ss $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner ff $::env(FLOW_DIR)/5_2_route.spef
report_corner_timing eco_timing_before.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/eco_electrical_before.rpt

# Snapshot
# Every net's pins and every cell's master and place, to find the nets whose
# wires the clock trim and the repair make stale.
set before_pins {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set before_pins [$net getName] [lsort $pins]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Clock skew trim (see clock_trim.tcl)
set trimmed 0
foreach {clock_name port} $::env(ECO_TRIM_CLOCKS) {
  incr trimmed [trim_clock_skew $clock_name $port $::env(ECO_SKEW_WINDOW) $::env(FLOW_DIR)/5_2_route.spef]
}

set failing 0
foreach corner {ss ff} {
  foreach side {max min} {
    incr failing [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max 0]]
  }
}
set slews [sta::max_slew_violation_count]
utl::info FLW 84 "$failing failing endpoints and $slews slew misses before the ECO"

# Nothing to do, or more than an ECO should take on
if { $failing == 0 && $slews == 0 && $trimmed == 0 } {
  utl::info FLW 80 "no failing endpoint and no slew miss, the routed database goes on as it is"
  write_db $::env(FLOW_DIR)/5_3_eco_place.odb
  exit
}
if { $failing > $::env(ECO_MAX_ENDPOINTS) } {
  utl::error FLW 81 "$failing failing endpoints are over the ECO limit of $::env(ECO_MAX_ENDPOINTS)"
}

# Slews that repair_design leaves
# repair_design buffers a net by its Steiner estimate, so a net whose route
# runs far longer than that keeps its slew: slot_byte[73]'s D net, 42 um from
# driver to flop and 24.5 fF routed, stayed at 146 ps through the fourth
# pass's ECO, and the m_axis_tvalid port net at 110 ps. Each net that still
# misses gets a repeater halfway between its driver and the missing loads.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name limit] } {
      lappend pins $name
      set ::slew_limit($name) $limit
    }
  }
  return $pins
}

proc pin_location { pin } {
  set block [ord::get_db_block]
  if { [get_ports -quiet $pin] != "" } {
    set bbox [[$block findBTerm $pin] getBBox]
    return [list [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }] [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]]
  }
  return [lrange [[sta::sta_to_db_pin [get_pins $pin]] getAvgXY] 1 2]
}

# A clock net keeps its tree: its driver is sized up instead, step by step,
# until its loads are half the slew margin under the limit or the largest
# buffer is reached. The fourth pass's ECO round left
# clknet_0_clk_trunk_0100_out, a BUFx12 driving 16 trunk buffers (32 fF),
# at 71.7 ps on three of their inputs; its wire holds the slew up, so
# BUFx12f gave 69.8 ps on the routed SPEF, BUFx16f 65.3 and BUFx24 63.0.
set ::buffer_drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
proc worst_load_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

proc upsize_clock_driver { net drivers limit } {
  if { [llength $drivers] != 1 } {
    utl::warn FLW 111 "clock net $net has [llength $drivers] drivers, its slew miss is left"
    return
  }
  set inst [get_cells -of_objects $drivers]
  set master [get_property $inst ref_name]
  if { ![regexp {^(BUFx[0-9]+f?)_(ASAP7_.*)$} $master -> drive flavour] || [lsearch $::buffer_drives $drive] < 0 } {
    utl::warn FLW 111 "clock net $net is driven by $master, which is no buffer to size; its slew miss is left"
    return
  }
  set target [expr { $limit - $::env(ECO_SLEW_MARGIN) / 2.0 }]
  foreach bigger [lrange $::buffer_drives [expr { [lsearch $::buffer_drives $drive] + 1 }] end] {
    if { [get_lib_cells -quiet */${bigger}_$flavour] == "" } {
      continue
    }
    replace_cell $inst [lindex [get_lib_cells */${bigger}_$flavour] 0]
    set worst [worst_load_slew $net]
    utl::info FLW 112 [format "clock net %s: driver %s sized from %s to %s, worst load slew %.1f ps" \
                         $net [get_full_name $inst] $master ${bigger}_$flavour $worst]
    if { $worst <= $target } {
      return
    }
  }
}

proc repair_routed_slews {} {
  set loads [dict create]
  foreach name [slew_violators] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    } else {
      if { [get_property $pin direction] != "input" } {
        utl::warn FLW 108 "slew miss on the driver $name is left to the next repair"
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
    }
    if { $net == "" } {
      utl::warn FLW 108 "slew miss on $name has no net and is left"
      continue
    }
    dict lappend loads [get_full_name $net] $name
  }
  set count 0
  dict for {net pins} $loads {
    set drivers [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
    if { [[sta::sta_to_db_net [get_nets $net]] getSigType] == "CLOCK" } {
      upsize_clock_driver $net $drivers $::slew_limit([lindex $pins 0])
      continue
    }
    if { [llength $drivers] != 1 } {
      utl::warn FLW 109 "net $net has [llength $drivers] cell drivers, its slew miss is left"
      continue
    }
    set driver [lindex [pin_location [get_full_name $drivers]] 0]
    set driver_y [lindex [pin_location [get_full_name $drivers]] 1]
    set xs 0
    set ys 0
    foreach pin $pins {
      lassign [pin_location $pin] x y
      incr xs $x
      incr ys $y
    }
    set x [expr { ($driver + $xs / [llength $pins]) / 2 }]
    set y [expr { ($driver_y + $ys / [llength $pins]) / 2 }]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set load_args {}
    if { [llength $pins] != [llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]] + \
                              [llength [get_ports -quiet -of_objects [get_nets $net]]] } {
      set load_args [list -load_pins [get_pins -quiet $pins]]
    }
    insert_buffer -net [get_nets $net] {*}$load_args -buffer_cell $::env(ECO_REPEATER_CELL) \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name eco_slew_$count -net_name eco_slew_net_$count
    utl::info FLW 107 "repeater eco_slew_$count on $net for [join $pins { }] at ([expr { $x / $dbu }], [expr { $y / $dbu }]) um"
    incr count
  }
  utl::info FLW 110 "$count repeaters for slews that the repair left; [sta::max_slew_violation_count] slew misses remain"
}

# Repair
# Design repair first, because routing stretched nets past the slew limit,
# then setup and hold. The margins are small here, because every touched net
# is routed again. repair_timing -hold can leave a few endpoints in a round
# (RSZ-0064), so those get delay cells of their own.
repair_design_every_mode $::env(ECO_SLEW_MARGIN)
repair_routed_slews
# Buffer removal merges two routed nets, and incremental global routing then
# stops on the merged net (GRT-0703).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
allow_hold_cells 1
time_reset_port_hold 1
if { [catch { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose } message] } {
  utl::warn FLW 51 "hold repair stopped: $message"
}
repair_scan_hold "" *
time_reset_port_hold 0
allow_hold_cells 0

trim_remove_emptied

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before_cells [$inst getName]] &&
       [lindex [dict get $before_cells [$inst getName]] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Guides for the changed nets
# Nets whose pins changed or moved get new guides; every other net keeps the
# guides of the global route stage.
set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if { ![dict exists $before_cells [$inst getName]] ||
         [dict get $before_cells [$inst getName]] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
      set moved 1
    }
  }
  set name [$net getName]
  if { $moved || ![dict exists $before_pins $name] || [dict get $before_pins $name] != [lsort $pins] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 82 "$touched nets changed"
global_route -end_incremental

# Every wire goes
# Routing only the changed nets again stopped three times on the third pass
# with DRT-1231, each time on a scan pin of a flop beside a changed cell, on a
# net that the repair had not touched, and each round took as long as a full
# route. So every signal and clock wire is removed here, the guides stay, and
# the route stage routes the whole block again as it did the first time.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 85 "wires of $cleared nets removed, guides kept"

write_db $::env(FLOW_DIR)/5_3_eco_place.odb
