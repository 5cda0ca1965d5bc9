# Slew repair on routed parasitics, for the ECO stage and the hold rounds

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

# The SDC's clock_path limit is not checked at register clock pins here: the
# nineteenth pass's 54.6 ps at u_loader.parting_offset[0] never showed among
# the violators. So every load of a clock net is read against the limit.
proc clock_slew_violators {} {
  set pins {}
  foreach pin [get_pins -hierarchical {*/CLK */clk */wclk */rclk}] {
    set slew [get_property $pin slew_max]
    if { $slew != "" && $slew > $::env(MAX_TRANSITION_CLOCK_PS) } {
      set name [get_full_name $pin]
      lappend pins $name
      set ::slew_limit($name) $::env(MAX_TRANSITION_CLOCK_PS)
      set ::clock_slew_pin($name) 1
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

# Instance and net names that no stage has used yet
proc free_name { prefix } {
  set block [ord::get_db_block]
  set serial 0
  while { [$block findInst ${prefix}_$serial] != "NULL" || [$block findNet ${prefix}_$serial] != "NULL" ||
          [$block findNet ${prefix}_${serial}_net] != "NULL" } {
    incr serial
  }
  return ${prefix}_$serial
}

# A clock net whose misses lie on some of its loads only keeps its driver:
# those loads get a clock buffer of their own halfway to them. On the
# nineteenth pass one register of a gated leaf (u_loader.parting_offset[0])
# sat 25 um from its five neighbours and read 54.6 ps at SS behind a BUFx12,
# so sizing the driver could not reach it. The loads' arrival moves by a
# buffer less the wire, so this comes ahead of the stage's timing repair.
proc split_clock_loads { net drivers pins } {
  if { [llength $drivers] != 1 } {
    utl::warn FLW 111 "clock net $net has [llength $drivers] drivers, its slew miss is left"
    return
  }
  lassign [pin_location [get_full_name $drivers]] driver_x driver_y
  set xs 0
  set ys 0
  foreach pin $pins {
    lassign [pin_location $pin] x y
    incr xs $x
    incr ys $y
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [expr { ($driver_x + $xs / [llength $pins]) / 2.0 / $dbu }]
  set y [expr { ($driver_y + $ys / [llength $pins]) / 2.0 / $dbu }]
  set name [free_name clock_split_slew]
  insert_buffer -net [get_nets $net] -load_pins [get_pins $pins] -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net
  # insert_buffer may append a number to the names given, so the new net is
  # found from a load
  set new_net [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
  if { $new_net == "NULL" || [$new_net getName] == [[sta::sta_to_db_net [get_nets $net]] getName] } {
    utl::error FLW 114 "clock buffer $name for $net was not inserted"
  }
  $new_net setSigType CLOCK
  foreach iterm [$new_net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      set name [[$iterm getInst] getName]
    }
  }
  utl::info FLW 113 [format "clock buffer %s on %s for %s at (%.2f, %.2f) um" $name $net [join $pins { }] $x $y]
}

proc repair_routed_slews {} {
  set loads [dict create]
  foreach name [lsort -unique [concat [slew_violators] [clock_slew_violators]]] {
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
    if { [[sta::sta_to_db_net [get_nets $net]] getSigType] == "CLOCK" || [info exists ::clock_slew_pin([lindex $pins 0])] } {
      set loads_on_net [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
      if { [llength $pins] < [llength $loads_on_net] } {
        split_clock_loads $net $drivers $pins
      } else {
        upsize_clock_driver $net $drivers $::slew_limit([lindex $pins 0])
      }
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
    set name [free_name eco_slew]
    insert_buffer -net [get_nets $net] {*}$load_args -buffer_cell $::env(ECO_REPEATER_CELL) \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
      -buffer_name $name -net_name ${name}_net
    utl::info FLW 107 "repeater $name on $net for [join $pins { }] at ([expr { $x / $dbu }], [expr { $y / $dbu }]) um"
    incr count
  }
  utl::info FLW 110 "$count repeaters for slews that the repair left; [sta::max_slew_violation_count] slew misses remain"
}
