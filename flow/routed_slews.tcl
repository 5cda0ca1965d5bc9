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

# Every pin on a clock path is held to the SDC's clock limit
# (MAX_TRANSITION_CLOCK_PS), which OpenSTA's slew check does not report for
# them: the nineteenth pass's 54.6 ps at u_loader.parting_offset[0] never
# showed among the violators, and the twentieth pass left 205 tree pins at
# SS over 45 ps, the worst 66.7 ps at the leaf buffers below tap
# clk_trunk_0100, which a check of register clock pins alone did not see.
# So the clock network is walked from each clock's port through buffers,
# inverters and clock gates (CLK to GCLK), every pin on it is read, and a pin
# over the limit less half the ECO's slew margin counts as a miss, so that
# the next route has room.
source flow/clock_split.tcl

proc clock_network_pins {} {
  set block [ord::get_db_block]
  set pins {}
  set seen [dict create]
  set pending {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if { $bterm != "NULL" && [$bterm getNet] != "NULL" } {
        lappend pending [$bterm getNet]
      }
    }
  }
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if { [$iterm isOutputSignal] } {
        lappend pins $name
        continue
      }
      if { ![$iterm isInputSignal] } {
        continue
      }
      lappend pins $name
      if { [[$inst getMaster] isBlock] } {
        continue
      }
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        if { [$other isInputSignal] } {
          incr inputs
        } elseif { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          lappend outputs $other
        }
      }
      if { [llength $outputs] == 1 && ($inputs == 1 ||
           ([string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] == "CLK")) } {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $pins
}

proc clock_slew_trigger {} {
  return [expr { $::env(MAX_TRANSITION_CLOCK_PS) * (1.0 - $::env(ECO_SLEW_MARGIN) / 200.0) }]
}

proc clock_slew_violators {} {
  set pins {}
  set trigger [clock_slew_trigger]
  set worst 0.0
  foreach name [clock_network_pins] {
    set slew [get_property [get_pins $name] slew_max]
    if { $slew == "" } {
      continue
    }
    set worst [expr { max($worst, $slew) }]
    if { $slew > $trigger } {
      lappend pins $name
      set ::slew_limit($name) $::env(MAX_TRANSITION_CLOCK_PS)
      set ::clock_slew_pin($name) 1
    }
  }
  utl::info FLW 115 [format "clock network: %d pins over %.1f ps, worst %.1f ps" [llength $pins] $trigger $worst]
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

# A clock net whose loads all miss is first sized up at its driver, step by
# step, until its loads are under the trigger or the largest buffer is
# reached. The fourth pass's ECO round left
# clknet_0_clk_trunk_0100_out, a BUFx12 driving 16 trunk buffers (32 fF),
# at 71.7 ps on three of their inputs; its wire holds the slew up, so
# BUFx12f gave 69.8 ps on the routed SPEF, BUFx16f 65.3 and BUFx24 63.0.
# Clock gates are sized the same way: on the twenty-first pass's tree the ICGx1
# of bank 0's tag drove its branch's first buffer at 52.8 ps (clock stage,
# placement estimate).
set ::buffer_drives {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::gate_drives {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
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
  if { [regexp {^(BUFx[0-9]+f?)_(ASAP7_.*)$} $master -> drive flavour] && [lsearch $::buffer_drives $drive] >= 0 } {
    set drives $::buffer_drives
  } elseif { [regexp {^(ICGx[0-9]+)_(ASAP7_.*)$} $master -> drive flavour] && [lsearch $::gate_drives $drive] >= 0 } {
    set drives $::gate_drives
  } else {
    utl::warn FLW 111 "clock net $net is driven by $master, which is no buffer or clock gate to size; its slew miss is left"
    return
  }
  set target [clock_slew_trigger]
  foreach bigger [lrange $drives [expr { [lsearch $drives $drive] + 1 }] end] {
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

# A clock net whose loads still miss behind its largest driver, or whose
# missing loads include buffers or clock gates, has its loads cut into groups
# by place (group_by_place in flow/clock_split.tcl), each behind a clock
# buffer at its centre, so that every branch below the net gains the same
# stage and the tree stays balanced. A single load gets its buffer halfway
# from the driver: at the clock stage one cloned clock gate, already at
# its largest size, drove its subtree's first buffer at 50.4 ps.
proc split_clock_groups { net drivers } {
  if { [llength $drivers] != 1 } {
    utl::warn FLW 111 "clock net $net has [llength $drivers] drivers, its slew miss is left"
    return
  }
  set items {}
  foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"] {
    lassign [pin_location [get_full_name $pin]] x y
    lappend items [list $x $y [get_full_name $pin]]
  }
  if { [llength $items] == 0 } {
    utl::warn FLW 116 "clock net $net has no loads, its slew miss is left"
    return
  }
  lassign [pin_location [get_full_name $drivers]] driver_x driver_y
  set max_group [expr { [llength $items] > 8 ? ([llength $items] + 3) / 4 : ([llength $items] + 1) / 2 }]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach group [group_by_place $items $max_group] {
    set xs 0
    set ys 0
    set pins {}
    foreach item $group {
      lassign $item x y pin
      incr xs $x
      incr ys $y
      lappend pins $pin
    }
    set x [expr { double($xs) / [llength $group] }]
    set y [expr { double($ys) / [llength $group] }]
    if { [llength $group] == 1 } {
      set x [expr { ($x + $driver_x) / 2.0 }]
      set y [expr { ($y + $driver_y) / 2.0 }]
    }
    set name [free_name clock_group_slew]
    insert_buffer -net [get_nets $net] -load_pins [get_pins $pins] -buffer_cell $::env(CLOCK_SPLIT_BUFFER) \
      -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] -buffer_name $name -net_name ${name}_net
    set new_net [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getNet]
    if { $new_net == "NULL" || [$new_net getName] == [[sta::sta_to_db_net [get_nets $net]] getName] } {
      utl::error FLW 114 "clock buffer $name for $net was not inserted"
    }
    $new_net setSigType CLOCK
    utl::info FLW 117 [format "clock group buffer on %s for %d loads at (%.2f, %.2f) um" $net [llength $pins] \
                         [expr { $x / $dbu }] [expr { $y / $dbu }]]
  }
}

proc register_clock_pin { name } {
  set pin [get_pins -quiet $name]
  if { $pin == "" } {
    return 0
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [[$inst getMaster] isBlock] } {
    return 1
  }
  return [expr { ![string match ICG* [[$inst getMaster] getName]] && [$inst findITerm Y] == "NULL" &&
                 [$inst findITerm GCLK] == "NULL" }]
}

proc repair_routed_slews {} {
  set loads [dict create]
  foreach name [lsort -unique [concat [slew_violators] [clock_slew_violators]]] {
    set pin [get_pins -quiet $name]
    if { $pin == "" } {
      set pin [get_ports -quiet $name]
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
      if { [get_property $pin direction] != "input" } {
        if { [info exists ::clock_slew_pin($name)] && $net != "" } {
          # A clock driver over the limit: every load of its net counts.
          foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set ::clock_slew_pin([get_full_name $load]) 1
            set ::slew_limit([get_full_name $load]) $::slew_limit($name)
            dict lappend loads [get_full_name $net] [get_full_name $load]
          }
          continue
        }
        utl::warn FLW 108 "slew miss on the driver $name is left to the next repair"
        continue
      }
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
      set pins [lsort -unique $pins]
      set loads_on_net [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]
      set sinks_only 1
      foreach pin $pins {
        if { ![register_clock_pin $pin] } {
          set sinks_only 0
        }
      }
      if { [llength $pins] < [llength $loads_on_net] && $sinks_only } {
        split_clock_loads $net $drivers $pins
      } else {
        if { [llength $pins] == [llength $loads_on_net] } {
          upsize_clock_driver $net $drivers $::slew_limit([lindex $pins 0])
        }
        # A single load, a macro clock pin say, takes a stage only over the
        # limit itself, since the stage moves its arrival.
        set worst [worst_load_slew $net]
        if { $worst > [clock_slew_trigger] && ([llength $loads_on_net] > 1 || $worst > $::env(MAX_TRANSITION_CLOCK_PS)) } {
          split_clock_groups $net $drivers
        }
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
