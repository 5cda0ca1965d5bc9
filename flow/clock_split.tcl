# Clock nets whose far loads see too much slew, split off behind a buffer (openroad, sourced)

# The builder's last wires, from an H-tree tip to its cluster buffers, ran up
# to 100 um on M5 and gave 134 ps at the far buffers. The loads of a clock net
# that see more slew than the split limit get a buffer of their own at their
# centre. Where every load is over, the half farthest from the driver is
# split off. The buffers of our own trunks are never split off, because
# that would delay one branch of a balanced pair by a whole stage, but the
# clock gates that hang on a trunk net are. A trunk buffer whose input is
# too slow gets a repeater of its own, and the tap balance evens out the
# stage it adds.
proc clock_net_loads { net } {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return [list $driver $loads]
}

proc split_long_clock_nets { estimate prefix rounds } {
  set block [ord::get_db_block]
  set split_serial 0
  for { set round 0 } { $round < $rounds } { incr round } {
    set splits 0
    foreach net [$block getNets] {
      if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
        continue
      }
      lassign [clock_net_loads $net] driver loads
      if { $driver == "" || [llength $loads] < 2 } {
        continue
      }
      set driver_pin [get_pins -quiet "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
      if { $driver_pin == "" || [llength [get_property $driver_pin clocks]] == 0 } {
        continue
      }
      set movable {}
      foreach iterm $loads {
        set name [[$iterm getInst] getName]
        if { ![string match *_trunk_* $name] } {
          lappend movable $iterm
          continue
        }

        # A trunk buffer that sees too much slew gets a repeater halfway.
        set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
        if { [get_property $pin slew_max] > $::env(CLOCK_SPLIT_SLEW) } {
          lassign [[$driver getInst] getLocation] driver_x driver_y
          lassign [[$iterm getInst] getLocation] x y
          insert_buffer -buffer_cell $::env(CLOCK_SPLIT_BUFFER) -load_pins $pin \
            -location [list [ord::dbu_to_microns [expr { ($x + $driver_x) / 2 }]] [ord::dbu_to_microns [expr { ($y + $driver_y) / 2 }]]] \
            -buffer_name ${prefix}_$split_serial -net_name ${prefix}_$split_serial
          incr split_serial
          incr splits
        }
      }
      set loads $movable
      if { [llength $loads] == 0 } {
        continue
      }
      set over {}
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if { [get_property $pin slew_max] > $::env(CLOCK_SPLIT_SLEW) } {
          lappend over $iterm
        }
      }
      if { [llength $over] == 0 } {
        continue
      }
      if { [llength $over] == [llength $loads] && [llength $loads] > 1 } {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set by_distance {}
        foreach iterm $loads {
          lassign [[$iterm getInst] getLocation] x y
          lappend by_distance [list [expr { abs($x - $driver_x) + abs($y - $driver_y) }] $iterm]
        }
        set by_distance [lsort -real -decreasing -index 0 $by_distance]
        set over {}
        foreach item [lrange $by_distance 0 [expr { [llength $by_distance] / 2 - 1 }]] {
          lappend over [lindex $item 1]
        }
      }
      set pins {}
      foreach iterm $over {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      # A single load gets its buffer halfway, so that neither wire is long.
      set count [llength $over]
      set x [expr { $sum_x / $count }]
      set y [expr { $sum_y / $count }]
      if { $count == 1 } {
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set x [expr { ($x + $driver_x) / 2 }]
        set y [expr { ($y + $driver_y) / 2 }]
      }
      insert_buffer -buffer_cell $::env(CLOCK_SPLIT_BUFFER) -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${prefix}_$split_serial -net_name ${prefix}_$split_serial
      incr split_serial
      incr splits
    }
    utl::info FLW 78 "$prefix round $round: $splits clock nets split"
    if { $splits == 0 } {
      break
    }
    detailed_placement
    estimate_parasitics $estimate
  }
}
