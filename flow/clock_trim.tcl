# Clock skew trim on extracted parasitics, sourced by the ECO stage
#
# The clock stage balances its taps and gated branches on placement
# estimates. Routing, and the repeaters that the global route stage puts on
# long clock nets, move those arrivals: on the fifth pass the flip-flops of
# clk arrived from 351.5 to 470.1 ps at SS (118.6 ps of skew), against 73.5 ps
# at the clock stage. 55 flip-flops arrived before 362 ps, under buffers of
# the tap clk_trunk_0100 that drive flip-flops a level above the leaves, and
# 6 after 454 ps, on two leaf nets of 2 and 4 flip-flops behind the global
# route's repeaters; the other 7,926 lay between 377 and 448 ps.
#
# The trim works on the routed SPEF, before the ECO's repairs:
# - a flip-flop that arrives after every leaf net of ECO_TRIM_LEAF_FLOPS or
#   more flip-flops, on a smaller leaf net without a clock gate above it,
#   moves to the nearest such large ungated leaf net that arrives inside the
#   window, and a leaf buffer left without loads goes; after the rounds
#   below, so does a flip-flop still more than ECO_TRIM_EARLY_LIMIT before
#   the latest;
# - one balance stage comes out of a chain (of the clock stage's tap and
#   gate balance stages) whose branch holds the latest flip-flop, where the
#   branch's earliest one stays inside the window, up to two passes;
# - a branch whose earliest flip-flop comes more than ECO_SKEW_WINDOW before
#   the latest gets balance stages at its input, the branch nearest the root
#   that can take them without passing the latest. Stages are measured after
#   each round, as at the clock stage;
# - a macro whose clock lead is more than ECO_MACRO_LEAD_TOLERANCE over
#   MACRO_CLOCK_LEAD gets balance stages in front of its clock buffer.
# The ECO's repairs then mend the setup and hold paths that the new arrivals
# change.

proc trim_input_pin { inst } {
  set master [[$inst getMaster] getName]
  if { [string match ICG* $master] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

proc trim_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The clock tree below a port as nodes (buffers, inverters and gates, by
# instance name) with their child nodes and the flip-flop clock pins on their
# output nets. The port net is the node "".
proc trim_tree { port } {
  set block [ord::get_db_block]
  set ::trim_children [dict create]
  set ::trim_flops [dict create]
  set ::trim_gated [dict create]
  set ::trim_parent [dict create]
  set pending [list [list "" [[$block findBTerm $port] getNet] 0]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending item]
    lassign $item node net gated
    dict set ::trim_children $node {}
    dict set ::trim_flops $node {}
    dict set ::trim_gated $node $gated
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set output [trim_output_net $inst]
      if { [$master isBlock] } {
        continue
      }
      if { $output != "NULL" && [regexp {^(BUF|INV|HB[0-9])} $master_name] } {
        dict lappend ::trim_children $node [$inst getName]
        dict set ::trim_parent [$inst getName] $node
        lappend pending [list [$inst getName] $output $gated]
      } elseif { $output != "NULL" && [string match ICG* $master_name] && [[$iterm getMTerm] getName] == "CLK" } {
        dict lappend ::trim_children $node [$inst getName]
        dict set ::trim_parent [$inst getName] $node
        lappend pending [list [$inst getName] $output 1]
      } elseif { [[$iterm getMTerm] getName] == "CLK" } {
        dict lappend ::trim_flops $node "[$inst getName]/CLK"
      }
    }
  }
}

# Late SS arrival of every flip-flop clock pin in the tree
proc trim_arrivals { clock_name } {
  sta::worst_slack_cmd max
  set ::trim_arrival [dict create]
  dict for {node pins} $::trim_flops {
    foreach name $pins {
      set arrivals [clock_edge_arrivals [get_pins $name] $clock_name]
      if { [dict exists $arrivals ss max] } {
        dict set ::trim_arrival $name [dict get $arrivals ss max]
      }
    }
  }
}

# Earliest and latest arrival below a node
proc trim_span { node } {
  set low 1e9
  set high -1e9
  foreach name [dict get $::trim_flops $node] {
    if { [dict exists $::trim_arrival $name] } {
      set value [dict get $::trim_arrival $name]
      set low [expr { min($low, $value) }]
      set high [expr { max($high, $value) }]
    }
  }
  foreach child [dict get $::trim_children $node] {
    lassign [trim_span $child] child_low child_high
    set low [expr { min($low, $child_low) }]
    set high [expr { max($high, $child_high) }]
  }
  return [list $low $high]
}

# Latest arrival on the large leaf nets
proc trim_latest {} {
  set latest -1e9
  dict for {node pins} $::trim_flops {
    if { [llength $pins] < $::env(ECO_TRIM_LEAF_FLOPS) } {
      continue
    }
    foreach name $pins {
      if { [dict exists $::trim_arrival $name] } {
        set latest [expr { max($latest, [dict get $::trim_arrival $name]) }]
      }
    }
  }
  return $latest
}

proc trim_flop_spread {} {
  set values [dict values $::trim_arrival]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc trim_location { inst } {
  set bbox [$inst getBBox]
  return [list [expr { ([$bbox xMin] + [$bbox xMax]) / 2 }] [expr { ([$bbox yMin] + [$bbox yMax]) / 2 }]]
}

# Late flip-flops on small ungated leaf nets move to a large one
proc trim_late_leaves { latest window } {
  set block [ord::get_db_block]
  set targets {}
  dict for {node pins} $::trim_flops {
    if { $node == "" || [dict get $::trim_gated $node] || [llength $pins] < $::env(ECO_TRIM_LEAF_FLOPS) ||
         [llength $pins] >= $::env(ECO_TRIM_MAX_LEAF_FLOPS) } {
      continue
    }
    lassign [trim_span_flops $pins] low high
    if { $low >= $latest - $window && $high <= $latest } {
      lappend targets $node
    }
  }
  set moved 0
  set emptied {}
  dict for {node pins} $::trim_flops {
    if { $node == "" || [dict get $::trim_gated $node] || [llength $pins] >= $::env(ECO_TRIM_LEAF_FLOPS) } {
      continue
    }
    foreach name $pins {
      if { ![dict exists $::trim_arrival $name] || [dict get $::trim_arrival $name] <= $latest } {
        continue
      }
      set flop [$block findInst [file dirname $name]]
      lassign [trim_location $flop] x y
      set best ""
      set best_distance 1e12
      foreach target $targets {
        lassign [trim_location [$block findInst $target]] tx ty
        set distance [expr { abs($tx - $x) + abs($ty - $y) }]
        if { $distance < $best_distance } {
          set best $target
          set best_distance $distance
        }
      }
      set limit [expr { $::env(ECO_TRIM_MOVE_DISTANCE) * [$block getDbUnitsPerMicron] }]
      if { $best == "" || $best_distance > $limit } {
        utl::warn FLW 123 [format "late flip-flop %s (%.1f ps) has no large leaf net within %s um" \
                             $name [dict get $::trim_arrival $name] $::env(ECO_TRIM_MOVE_DISTANCE)]
        continue
      }
      # The timing network's own edits, so that the parasitics of both nets
      # are estimated again
      set old_net [[$flop findITerm CLK] getNet]
      set old_name [$old_net getName]
      set new_name [[trim_output_net [$block findInst $best]] getName]
      disconnect_pin [get_nets $old_name] [get_pins $name]
      connect_pin [get_nets $new_name] [get_pins $name]
      utl::info FLW 120 [format "late flip-flop %s (%.1f ps) moved from %s to %s, %.1f um from its driver" \
                           $name [dict get $::trim_arrival $name] $old_name $new_name \
                           [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
      incr moved
      if { [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
        lappend emptied $node
      }
    }
  }
  lappend ::trim_emptied {*}$emptied
  return $moved
}

# Early flip-flops that no stage can reach
# A flip-flop more than ECO_TRIM_EARLY_LIMIT before the latest after the
# rounds, on a branch that cannot take a stage without passing the latest
# (slot_node[274] at 388.6 ps in a trial, 59.7 ps before the latest, against
# 394 ps for the next), moves to the nearest large ungated leaf net inside the
# window, as a late one does, and no leaf net takes more than
# ECO_TRIM_MAX_LEAF_FLOPS. The limit lies between the window and the
# specification's skew, so that the flip-flops that the rounds leave short of
# the window by less than half a stage stay where they are (in a trial
# without the limit and the load cap, 93 moved, 27 of them onto one net).
proc trim_early_flops { latest window limit } {
  set block [ord::get_db_block]
  set low [expr { $latest - $window }]
  set targets {}
  set loads [dict create]
  dict for {node pins} $::trim_flops {
    if { $node == "" || [dict get $::trim_gated $node] || [llength $pins] < $::env(ECO_TRIM_LEAF_FLOPS) ||
         [llength $pins] >= $::env(ECO_TRIM_MAX_LEAF_FLOPS) } {
      continue
    }
    lassign [trim_span_flops $pins] net_low net_high
    if { $net_low >= $low && $net_high <= $latest } {
      lappend targets $node
      dict set loads $node [llength $pins]
    }
  }
  set moved 0
  dict for {node pins} $::trim_flops {
    if { $node == "" || [dict get $::trim_gated $node] } {
      continue
    }
    foreach name $pins {
      if { ![dict exists $::trim_arrival $name] || [dict get $::trim_arrival $name] >= $latest - $limit } {
        continue
      }
      set flop [$block findInst [file dirname $name]]
      lassign [trim_location $flop] x y
      set best ""
      set best_distance 1e12
      foreach target $targets {
        if { $target == $node || [dict get $loads $target] >= $::env(ECO_TRIM_MAX_LEAF_FLOPS) } {
          continue
        }
        lassign [trim_location [$block findInst $target]] tx ty
        set distance [expr { abs($tx - $x) + abs($ty - $y) }]
        if { $distance < $best_distance } {
          set best $target
          set best_distance $distance
        }
      }
      if { $best == "" || $best_distance > $::env(ECO_TRIM_MOVE_DISTANCE) * [$block getDbUnitsPerMicron] } {
        utl::warn FLW 134 [format "early flip-flop %s (%.1f ps) has no large leaf net within %s um" \
                             $name [dict get $::trim_arrival $name] $::env(ECO_TRIM_MOVE_DISTANCE)]
        continue
      }
      set old_net [[$flop findITerm CLK] getNet]
      set old_name [$old_net getName]
      set new_name [[trim_output_net [$block findInst $best]] getName]
      disconnect_pin [get_nets $old_name] [get_pins $name]
      connect_pin [get_nets $new_name] [get_pins $name]
      dict incr loads $best
      utl::info FLW 135 [format "early flip-flop %s (%.1f ps) moved from %s to %s, %.1f um from its driver" \
                           $name [dict get $::trim_arrival $name] $old_name $new_name \
                           [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
      incr moved
      if { [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0 } {
        lappend ::trim_emptied $node
      }
    }
  }
  return $moved
}

# A leaf buffer left without loads goes with its net, and so does each buffer
# above it that fed nothing else. This comes after the ECO's repairs, just
# before placement: a buffer inserted after such a deletion stopped the
# session (EST-0104, inconsistent parasitics state).
set ::trim_emptied {}
proc trim_remove_emptied {} {
  set block [ord::get_db_block]
  set pending $::trim_emptied
  while { [llength $pending] > 0 } {
    set pending [lassign $pending node]
    set inst [$block findInst $node]
    if { $inst == "NULL" } {
      continue
    }
    set input_net [[trim_input_pin $inst] getNet]
    set output_net [trim_output_net $inst]
    if { $output_net != "NULL" && [llength [$output_net getITerms]] > 1 } {
      utl::warn FLW 122 "clock buffer $node has loads again and stays"
      continue
    }
    utl::info FLW 121 "clock buffer $node has no load left and is removed"
    if { $output_net != "NULL" } {
      set output_name [$output_net getName]
      disconnect_pin [get_nets $output_name] [get_pins "$node/Y"]
      delete_net [get_nets $output_name]
    }
    if { $input_net != "NULL" } {
      set input_name [$input_net getName]
      disconnect_pin [get_nets $input_name] [get_pins "$node/A"]
      # A buffer that fed only this one, such as a global-route repeater, goes
      # too.
      set driver [trim_driver $input_net]
      if { $driver != "" && [llength [$input_net getITerms]] == 1 &&
           [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
        lappend pending [[$driver getInst] getName]
      }
    }
    delete_instance [get_cells $node]
  }
}

proc trim_span_flops { pins } {
  set values {}
  foreach name $pins {
    if { [dict exists $::trim_arrival $name] } {
      lappend values [dict get $::trim_arrival $name]
    }
  }
  if { [llength $values] == 0 } {
    return [list 1e9 -1e9]
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Balance stages that make the latest branches late
# The clock stage put chains of balance stages before taps and gates. Where
# the route made such a branch the latest, one stage of its chain comes out:
# its loads go to the stage's input net, and the stage, left without loads,
# is removed with the others after the repairs. A stage comes out only if
# the branch holds the latest flip-flop and its earliest one stays inside the
# window; the rounds below then balance the rest.
proc trim_is_above { upper lower } {
  set node $lower
  while { $node != "" && [dict exists $::trim_parent $node] } {
    set node [dict get $::trim_parent $node]
    if { $node == $upper } {
      return 1
    }
  }
  return 0
}

proc trim_unstage { clock_name window } {
  set block [ord::get_db_block]
  set latest [trim_latest]
  set removed 0
  set pass_removed {}
  dict for {node children} $::trim_children {
    if { ![regexp {^(tap_balance|gate_balance|clock_trim)_} $node] || [lsearch $::trim_emptied $node] >= 0 } {
      continue
    }
    set inst [$block findInst $node]
    set input_net [[trim_input_pin $inst] getNet]
    set output_net [trim_output_net $inst]
    if { $input_net == "NULL" || $output_net == "NULL" || [llength [$input_net getITerms]] != 2 } {
      continue
    }
    lassign [trim_span $node] low high
    if { $high < $latest - 3.0 } {
      continue
    }
    set driver [trim_driver $input_net]
    set out_arrival [trim_pin_arrival "$node/Y" $clock_name]
    set in_arrival [trim_pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" $clock_name]
    if { $out_arrival == "" || $in_arrival == "" } {
      continue
    }
    set stage_delay [expr { $out_arrival - $in_arrival }]
    if { $low - $stage_delay < $latest - $window } {
      continue
    }
    # One stage a branch in a pass: none above or below this one may have
    # come out.
    set taken 0
    foreach other $pass_removed {
      if { [trim_is_above $other $node] || [trim_is_above $node $other] } {
        set taken 1
      }
    }
    if { $taken } {
      continue
    }
    lappend pass_removed $node
    set input_name [$input_net getName]
    set output_name [$output_net getName]
    foreach iterm [$output_net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      disconnect_pin [get_nets $output_name] [get_pins $pin_name]
      connect_pin [get_nets $input_name] [get_pins $pin_name]
    }
    lappend ::trim_emptied $node
    utl::info FLW 132 [format "balance stage %s taken out of a branch from %.1f to %.1f ps (%.1f ps a stage)" \
                         $node $low $high $stage_delay]
    incr removed
  }
  return $removed
}
# Branches to delay, nearest the root first
proc trim_pick { node low latest stage_delay stage_delay_max first_round } {
  lassign [trim_span $node] node_low node_high
  if { $node_low >= $low } {
    return {}
  }
  set need [expr { $low - $node_low }]
  set room [expr { $latest - $node_high }]
  if { $node != "" } {
    set stages [expr { $first_round ? int(floor($need / $stage_delay)) : int(round($need / $stage_delay)) }]
    # The room takes the slowest stage measured, so that no branch passes
    # the latest: with the mean, the third round of a trial did by 6 ps.
    set stages [expr { min($stages, int(floor($room / $stage_delay_max))) }]
    if { $stages >= 1 } {
      return [list [list $node $stages $node_low $node_high]]
    }
    # The smallest step would pass the latest: the children are tried.
  }
  set picks {}
  foreach child [dict get $::trim_children $node] {
    lappend picks {*}[trim_pick $child $low $latest $stage_delay $stage_delay_max $first_round]
  }
  return $picks
}

# Parasitics after the trim's edits
# Pins moved by the timing network's own edits leave the estimator in a state
# in which the next inserted buffer stops the session (EST-0104), so after the
# edits every net is estimated from placement again and the routed SPEF laid
# over it, as at the start of the ECO. But the SPEF names the old pins of the
# nets that the trim changed. Laid over a net that a trim stage split, it left
# the stage's input without wire (STA-1651, pin not connected to net), so a
# branch behind trim stages read early: on the sixth pass's first run a scan
# hop behind three stages met hold in the ECO at +5 ps and missed it by
# 14.0 ps at FF after the route. Nor does a placement estimate serve for such
# a net: with the split trunk nets estimated, a stage moved its branch by 5 to
# 14 ps against 22 to 30 on the SPEF, because the estimate has less wire and
# via than the route that the ECO keeps as its guide. So the SPEF is copied
# with each changed net's record mended: where a net lost one pin and gained
# one (a stage beside the branch input that it now drives), the new pin takes
# the old one's place in the wire; a net that only lost or only gained pins
# (a moved flip-flop) keeps its record, the gained pin without wire; any
# other changed net is left out and estimated from placement.
proc trim_pin_set { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Swapped pins
# The trim puts each stage beside the branch input that it takes over, so a
# net that lost as many pins as it gained had each lost pin taken by a stage
# next to it. Each lost pin is paired with the nearest gained pin, and the
# net keeps its routed record with the pins renamed, where every pair lies
# within TRIM_SWAP_DISTANCE um; otherwise the net is estimated from
# placement ("drop"). On the twenty-first pass the ECO trim dropped the nets
# where it put two to four stages (8 nets), and the placement estimate read
# the SS slew at the loads of clk_trunk_110's 78 um net as 9.8 ps against
# 23.3 ps on the ECO route, which left the branches below them up to 33 ps
# later after the route than the trim's model had them.
set ::TRIM_SWAP_DISTANCE 5.0
proc trim_pair_swaps { lost gained } {
  set block [ord::get_db_block]
  set limit [expr { $::TRIM_SWAP_DISTANCE * [$block getDbUnitsPerMicron] }]
  set free $gained
  set swaps {}
  foreach pin $lost {
    set old_inst [$block findInst [file dirname $pin]]
    if { $old_inst == "NULL" } {
      return drop
    }
    lassign [$old_inst getLocation] x y
    set best ""
    set best_distance 0
    foreach candidate $free {
      set inst [$block findInst [file dirname $candidate]]
      lassign [$inst getLocation] cx cy
      set distance [expr { abs($cx - $x) + abs($cy - $y) }]
      if { $best == "" || $distance < $best_distance } {
        set best $candidate
        set best_distance $distance
      }
    }
    if { $best_distance > $limit } {
      return drop
    }
    set free [lsearch -all -inline -not -exact $free $best]
    set inst [$block findInst [file dirname $best]]
    lappend swaps [list $pin $best [[$inst getMaster] getName]]
  }
  return $swaps
}

# Changed nets, by name without escapes: a list of {old_pin new_pin master}
# swaps, "keep" or "drop"
proc trim_changed_nets {} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if { ![dict exists $::before_pins $name] } {
      continue
    }
    set old [dict get $::before_pins $name]
    set new [trim_pin_set $net]
    if { $new == $old } {
      continue
    }
    set lost {}
    foreach pin $old {
      if { $pin ni $new } {
        lappend lost $pin
      }
    }
    set gained {}
    foreach pin $new {
      if { $pin ni $old } {
        lappend gained $pin
      }
    }
    set key [string map {\\ {}} $name]
    if { [llength $lost] == 0 || [llength $gained] == 0 } {
      dict set changed $key keep
    } elseif { [llength $lost] == [llength $gained] } {
      dict set changed $key [trim_pair_swaps $lost $gained]
    } else {
      dict set changed $key drop
    }
  }
  return $changed
}

# SPEF reference of a pin "instance/PIN": the name map's index where it has one
proc trim_spef_pin { pin names } {
  set inst [string map {\\ {}} [file dirname $pin]]
  set term [file tail $pin]
  if { [dict exists $names $inst] } {
    return "[dict get $names $inst]:$term"
  }
  return "[string map {[ \\[ ] \\]} $inst]:$term"
}

proc trim_filter_spef { spef changed out } {
  set in [open $spef r]
  set fo [open $out w]
  set names [dict create]
  set nets [dict create]
  set mode copy
  set counts [dict create swap 0 keep 0 drop 0]
  while { [gets $in line] >= 0 } {
    if { $mode == "drop" } {
      if { [string trim $line] == "*END" } {
        set mode copy
      }
      continue
    }
    if { $mode == "swap" } {
      if { [string trim $line] == "*END" } {
        dict for {from seen} $swapped {
          if { $seen == 0 } {
            utl::error FLW 140 "the SPEF record of [dict get $nets $key] has no pin $from"
          }
        }
        set mode copy
      } else {
        set words [split $line " "]
        foreach {from target} $swap_map {
          set index [lsearch -exact $words $from]
          if { $index >= 0 } {
            lassign $target to master
            set words [lreplace $words $index $index $to]
            if { [lindex $words 0] == "*I" && [lindex $words 3] == "*D" } {
              set words [lreplace $words 4 4 $master]
            }
            dict incr swapped $from
          }
        }
        set line [join $words " "]
      }
    } elseif { [string match {\*D_NET *} $line] } {
      set key [lindex [split $line] 1]
      set name [expr { [dict exists $nets $key] ? [dict get $nets $key] : [string map {\\ {}} $key] }]
      if { [dict exists $changed $name] } {
        set action [dict get $changed $name]
        dict set changed $name done
        if { $action == "drop" } {
          set mode drop
          dict incr counts drop
          continue
        } elseif { $action == "keep" } {
          dict incr counts keep
        } else {
          set swap_map {}
          set swapped [dict create]
          foreach item $action {
            lassign $item old_pin new_pin master
            set from [trim_spef_pin $old_pin $names]
            lappend swap_map $from [list [trim_spef_pin $new_pin $names] $master]
            dict set swapped $from 0
          }
          set mode swap
          dict incr counts swap
        }
      }
    } elseif { [regexp {^(\*[0-9]+) (\S+)$} $line -> key name] } {
      set name [string map {\\ {}} $name]
      dict set names $name $key
      if { [dict exists $changed $name] } {
        dict set nets $key $name
      }
    }
    puts $fo $line
  }
  close $in
  close $fo
  set missing 0
  dict for {name action} $changed {
    if { $action != "done" } {
      incr missing
    }
  }
  if { $missing > 0 } {
    utl::warn FLW 138 "$missing of [dict size $changed] changed nets have no record in $spef"
  }
  return $counts
}

proc trim_reload_parasitics { spef } {
  set filtered $::env(FLOW_DIR)/5_3_eco_trim.spef
  set counts [trim_filter_spef $spef [trim_changed_nets] $filtered]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $filtered
  }
  utl::info FLW 139 [format "parasitics again: of the changed nets %d with a pin swapped, %d kept, %d estimated from placement" \
                       [dict get $counts swap] [dict get $counts keep] [dict get $counts drop]]
}

# Macro clock lead
# Each macro clock pin has a buffer of its own, fed at the clock stage from a
# tree net whose arrival gave the lead on placement estimates. After the route
# and the trim those leads lay from 32 to 100 ps at SS (trim trial on the
# fifth pass's route), against 50 to 70. A macro that comes too early gets
# balance stages in front of its buffer, which disturbs no other branch. One
# that comes too late is left: feeding its buffer from an earlier tree net
# loaded that net's branch (a gated branch's balance chain came 20 ps later
# and set the latest arrival in a trial), and speeding it needs the clock
# stage.
proc trim_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc trim_pin_arrival { pin_name clock_name } {
  set arrivals [clock_edge_arrivals [get_pins $pin_name] $clock_name]
  if { [dict exists $arrivals ss max] } {
    return [dict get $arrivals ss max]
  }
  return ""
}

proc trim_macro_stages { clock_name lead tolerance stage_delay first_serial } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flop_mean [expr { [tcl::mathop::+ {*}[dict values $::trim_arrival]] / double([dict size $::trim_arrival]) }]
  set serial $first_serial
  foreach buffer [$block getInsts] {
    if { ![string match macro_clock_buffer* [$buffer getName]] } {
      continue
    }
    foreach iterm [[trim_output_net $buffer] getITerms] {
      if { ![[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set arrival [trim_pin_arrival $name $clock_name]
      if { $arrival == "" } {
        continue
      }
      set achieved [expr { $flop_mean - $arrival }]
      set stages [expr { int(round(($achieved - $lead) / $stage_delay)) }]
      if { $achieved <= $lead + $tolerance || $stages < 1 } {
        continue
      }
      lassign [trim_location $buffer] x y
      for { set stage 0 } { $stage < $stages } { incr stage } {
        insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins "[$buffer getName]/A"] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 0.27 * ($stage + 1) }]] \
          -buffer_name clock_trim_$serial -net_name clock_trim_$serial
        incr serial
      }
      utl::info FLW 131 [format "%s: lead %.1f ps, %d stages before its buffer %s" $name $achieved $stages [$buffer getName]]
    }
  }
  return [expr { $serial - $first_serial }]
}

proc trim_report_macro_leads { clock_name } {
  set block [ord::get_db_block]
  set flop_mean [expr { [tcl::mathop::+ {*}[dict values $::trim_arrival]] / double([dict size $::trim_arrival]) }]
  foreach buffer [$block getInsts] {
    if { ![string match macro_clock_buffer* [$buffer getName]] } {
      continue
    }
    foreach iterm [[trim_output_net $buffer] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [trim_pin_arrival $name $clock_name]
        if { $arrival != "" } {
          utl::info FLW 130 [format "%s: lead %.1f ps at SS" $name [expr { $flop_mean - $arrival }]]
        }
      }
    }
  }
}

proc trim_clock_skew { clock_name port window spef } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set stage_delay 30.0
  set stage_delay_max 30.0
  set serial 0
  set moved 0
  trim_tree $port
  trim_arrivals $clock_name
  lassign [trim_flop_spread] first_low first_high
  utl::info FLW 124 [format "%s before the trim: flip-flops from %.1f to %.1f ps at SS (skew %.1f ps)" \
                       $clock_name $first_low $first_high [expr { $first_high - $first_low }]]
  set latest [trim_latest]
  set moved [trim_late_leaves $latest $window]
  if { $moved > 0 } {
    trim_reload_parasitics $spef
  }
  set unstaged 0
  for { set pass 0 } { $pass < 2 } { incr pass } {
    trim_tree $port
    trim_arrivals $clock_name
    set count [trim_unstage $clock_name $window]
    if { $count == 0 } {
      break
    }
    incr unstaged $count
    trim_reload_parasitics $spef
  }
  for { set round 0 } { $round < $::env(ECO_TRIM_ROUNDS) } { incr round } {
    trim_tree $port
    trim_arrivals $clock_name
    set latest [trim_latest]
    set low [expr { $latest - $window }]
    set picks [trim_pick "" $low $latest $stage_delay $stage_delay_max [expr { $round == 0 }]]
    if { [llength $picks] == 0 } {
      break
    }
    set before {}
    foreach pick $picks {
      lassign $pick node stages node_low node_high
      set inst [$block findInst $node]
      lassign [trim_location $inst] x y
      for { set stage 0 } { $stage < $stages } { incr stage } {
        # Each stage goes in front of the last, beside the branch's buffer.
        insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) \
          -load_pins [get_pins "$node/[[[trim_input_pin $inst] getMTerm] getName]"] \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 0.27 * ($stage + 1) }]] \
          -buffer_name clock_trim_$serial -net_name clock_trim_$serial
        incr serial
      }
      utl::info FLW 125 [format "round %d: %d stages before %s (%.1f to %.1f ps, window from %.1f ps)" \
                           $round $stages $node $node_low $node_high $low]
      lappend before [list $node $stages $node_low]
    }
    # Stage delay as measured on the branches' earliest flip-flops
    trim_reload_parasitics $spef
    trim_tree $port
    trim_arrivals $clock_name
    set shifts {}
    foreach item $before {
      lassign $item node stages node_low
      lassign [trim_span $node] new_low
      lappend shifts [expr { ($new_low - $node_low) / $stages }]
    }
    set stage_delay [expr { max(5.0, [tcl::mathop::+ {*}$shifts] / double([llength $shifts])) }]
    set stage_delay_max [expr { max($stage_delay_max, [tcl::mathfunc::max {*}$shifts]) }]
    utl::info FLW 126 [format "round %d: %d branches delayed, %.1f ps a stage" $round [llength $picks] $stage_delay]
  }
  trim_tree $port
  trim_arrivals $clock_name
  set early [trim_early_flops [trim_latest] $window $::env(ECO_TRIM_EARLY_LIMIT)]
  if { $early > 0 } {
    trim_reload_parasitics $spef
    incr moved $early
  }
  trim_tree $port
  trim_arrivals $clock_name
  # The macro step counts its stages by the largest stage delay measured. The
  # last round's mean can fall to the 5 ps floor on a few branches (5.0 ps on
  # the fifteenth and eighteenth passes), and the step then put 4 to 8
  # stages before one macro, where a balance stage is about 27 ps at SS.
  set macro_stages [trim_macro_stages $clock_name $::env(MACRO_CLOCK_LEAD) $::env(ECO_MACRO_LEAD_TOLERANCE) \
                      $stage_delay_max $serial]
  incr serial $macro_stages
  if { $serial > 0 || $moved > 0 || $unstaged > 0 } {
    trim_reload_parasitics $spef
  }
  trim_tree $port
  trim_arrivals $clock_name
  trim_report_macro_leads $clock_name
  lassign [trim_flop_spread] last_low last_high
  utl::info FLW 127 [format "%s after the trim: flip-flops from %.1f to %.1f ps at SS (skew %.1f ps), %d stages in (%d of them before macros), %d out, %d flip-flops moved" \
                       $clock_name $last_low $last_high [expr { $last_high - $last_low }] $serial $macro_stages $unstaged $moved]
  foreach {name arrival} [lrange [lsort -real -stride 2 -index 1 $::trim_arrival] 0 5] {
    utl::info FLW 133 [format "early: %s %.1f ps" $name $arrival]
  }
  foreach {name arrival} [lrange [lsort -real -decreasing -stride 2 -index 1 $::trim_arrival] 0 5] {
    utl::info FLW 133 [format "late: %s %.1f ps" $name $arrival]
  }
  return [expr { $serial + $moved + $unstaged }]
}
