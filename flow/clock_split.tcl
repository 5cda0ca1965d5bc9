# Clock nets whose loads see too much slew, split behind buffers (openroad, sourced)

# Every pin on a clock path is held to the SDC's clock limit
# (MAX_TRANSITION_CLOCK_PS at each corner), inputs of the tree's own buffers
# included; here, on placement or global-route estimates, with the design
# repair's margin (SLEW_MARGIN percent) under it. The builder's last wires,
# from an H-tree tip to its cluster buffers, ran up to 100 um on M5 and gave
# 134 ps at the far buffers, and a tap's root net driving 16 leaf buffers
# gave 67 ps at SS on the routed parasitics. The loads of a clock net that
# are over get a buffer of their own at their centre. Where every load is
# over, the loads are cut into groups by place, each behind a buffer of its
# own, so that every branch gains the same stage. The buffers of our own
# trunks (clk_trunk_0100 and the like, not the builder's buffers named after
# their nets) are never split off, because that would delay one branch of a
# balanced pair by a whole stage, but the clock gates that hang on a trunk
# net are. A trunk buffer whose input is too slow gets a repeater of its
# own, and the tap balance evens out the stage it adds.
proc clock_split_slew {} {
  return [expr { $::env(MAX_TRANSITION_CLOCK_PS) * (1.0 - $::env(SLEW_MARGIN) / 100.0) }]
}

proc own_trunk_buffer { name } {
  return [regexp {_trunk_[01]*f?$} $name]
}

# Loads cut in two at the median of the longer side of their box, again
# while a group holds more than max_group loads. Each item is a list whose
# first two elements are x and y.
proc group_by_place { items max_group } {
  if { [llength $items] <= $max_group } {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 0]
    lappend ys [lindex $item 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr { [lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1 }]
  set sorted [lsort -real -index $axis $items]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [group_by_place [lrange $sorted 0 [expr { $half - 1 }]] $max_group] \
            [group_by_place [lrange $sorted $half end] $max_group]]
}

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
  set limit [clock_split_slew]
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
        if { ![own_trunk_buffer $name] } {
          lappend movable $iterm
          continue
        }

        # A trunk buffer that sees too much slew gets a repeater halfway.
        set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
        if { [get_property $pin slew_max] > $limit } {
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
      foreach iterm $loads {
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if { [get_property $pin slew_max] > $limit } {
          lappend over $iterm
        }
      }
      if { [llength $over] == 0 } {
        continue
      }
      if { [llength $over] == [llength $loads] && [llength $loads] > 1 } {
        set items {}
        foreach iterm $loads {
          lassign [[$iterm getInst] getLocation] x y
          lappend items [list $x $y $iterm]
        }
        set max_group [expr { [llength $loads] > 8 ? ([llength $loads] + 3) / 4 : ([llength $loads] + 1) / 2 }]
        set groups [group_by_place $items $max_group]
      } else {
        set group {}
        foreach iterm $over {
          lassign [[$iterm getInst] getLocation] x y
          lappend group [list $x $y $iterm]
        }
        set groups [list $group]
      }
      foreach group $groups {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach item $group {
          lassign $item x y iterm
          set sum_x [expr { $sum_x + $x }]
          set sum_y [expr { $sum_y + $y }]
          lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
        # A single load gets its buffer halfway, so that neither wire is long.
        set count [llength $group]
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
      }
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
