# Clock trunk of our own: a buffered tree from the core's middle to taps over equal shares of the sinks (openroad, sourced)

# The builder's own trunk for clk wandered: the latest flip-flops sat twelve
# buffers down a path that crossed the die three times, the earliest ten
# down, 111 ps apart at SS. Here the sinks are cut in halves by count, first
# twice across x (the spine and its four drops) and then twice across y (the
# taps on each drop), so each of the sixteen taps drives about the same
# number of sinks. Each tap stands at the centre of its sinks and each trunk
# buffer halfway between its two children, so both branches of every buffer
# have the same length. The builder then makes only the leaf trees below the
# taps. A clock gate hangs on its tap's input net, beside the tap, because the
# tree below the gate takes the place of the tap's leaf tree.
proc trunk_centre { sinks } {
  set x 0
  set y 0
  foreach sink $sinks {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  set count [llength $sinks]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

proc trunk_buffer { name input_net } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
  if { $master == "NULL" } {
    utl::error FLW 90 "no buffer master $::env(CLOCK_TRUNK_BUFFER)"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return [list $inst $output_net]
}

# Far sinks
# A tap's share, cut by count, can reach into a channel between macros: on the
# third pass the tap over bank 0 had 185 flip-flops, nine in ten of them in a
# band 10 um tall above the macros and a few at the foot of the channel,
# and its tree came 100 ps after every other tap's, which the tap balance then
# added to all of them. The builder balances the branches of its tree, so a
# handful of far flip-flops (fewer than ten at 88 um from that tap) slow
# every register of the tap. Flip-flops further than CLOCK_TAP_RADIUS um
# (Manhattan) from the median of the tap's share get a tap of their own,
# however few they are, and the tap balance treats it as any tap.
# In a clock-stage trial on the third pass's placement (radius 40 um) the bank
# 0 tap came 35 ps before the latest instead of 100 ps after all others, but
# then the slowest gated branches, behind the repeaters that split the taps'
# input nets, arrived up to 100 ps after the taps (skew 133 ps at SS). Bringing
# the taps to them gave 74.5 ps at 459 ps of mean insertion, against 74.8 ps
# at 408 ps without far taps, so CLOCK_TAP_RADIUS is 0 (off) until the gated
# branches are faster.
proc split_far_sinks { sinks } {
  set radius [expr { $::env(CLOCK_TAP_RADIUS) * [[ord::get_db_block] getDbUnitsPerMicron] }]
  if { $radius <= 0 || [llength $sinks] < 16 } {
    return [list $sinks {}]
  }
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 0 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set middle_x [lindex $xs [expr { [llength $xs] / 2 }]]
  set middle_y [lindex $ys [expr { [llength $ys] / 2 }]]
  set near {}
  set far {}
  foreach sink $sinks {
    if { abs([lindex $sink 0] - $middle_x) + abs([lindex $sink 1] - $middle_y) > $radius } {
      lappend far $sink
    } else {
      lappend near $sink
    }
  }
  if { [llength $far] == 0 } {
    return [list $sinks {}]
  }
  return [list $near $far]
}

# Builds the node for a list of {x y iterm} sinks below input_net and returns
# its location. Tap nets are collected in ::clock_trunk_taps.
proc trunk_node { name input_net sinks axes } {
  lassign [trunk_buffer $name $input_net] inst output_net
  if { [llength $axes] == 0 } {
    set flops {}
    foreach sink $sinks {
      set iterm [lindex $sink 2]
      $iterm disconnect
      if { [string match ICG* [[[$iterm getInst] getMaster] getName]] } {
        $iterm connect $input_net
      } else {
        lappend flops $sink
      }
    }
    lassign [split_far_sinks $flops] near far
    foreach sink $near {
      [lindex $sink 2] connect $output_net
    }
    lassign [trunk_centre [expr { [llength $near] > 0 ? $near : $sinks }]] x y
    lappend ::clock_trunk_taps $inst
    if { [llength $far] > 0 } {
      lassign [trunk_buffer ${name}f $input_net] far_inst far_net
      foreach sink $far {
        [lindex $sink 2] connect $far_net
      }
      lassign [trunk_centre $far] far_x far_y
      $far_inst setLocation $far_x $far_y
      $far_inst setPlacementStatus PLACED
      lappend ::clock_trunk_taps $far_inst
      utl::info FLW 106 "tap $name: [llength $far] of [llength $flops] flip-flops lie over $::env(CLOCK_TAP_RADIUS) um from the middle of the rest and get a tap of their own"
    }
  } else {
    set index [expr { [lindex $axes 0] == "x" ? 0 : 1 }]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr { [llength $sorted] / 2 }]
    lassign [trunk_node ${name}0 $output_net [lrange $sorted 0 [expr { $half - 1 }]] [lrange $axes 1 end]] x0 y0
    lassign [trunk_node ${name}1 $output_net [lrange $sorted $half end] [lrange $axes 1 end]] x1 y1
    set x [expr { ($x0 + $x1) / 2 }]
    set y [expr { ($y0 + $y1) / 2 }]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

proc build_clock_trunk { clock_name axes } {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock_name] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  if { [llength $sinks] < (1 << [llength $axes]) } {
    utl::error FLW 91 "$clock_name has [llength $sinks] sinks, too few for [llength $axes] trunk levels"
  }
  set ::clock_trunk_taps {}
  trunk_node ${clock_name}_trunk_ $port_net $sinks $axes
  utl::info FLW 92 "$clock_name trunk: [llength $sinks] sinks on [llength $::clock_trunk_taps] taps"
  return $::clock_trunk_taps
}

# Tap balance
# The leaf trees below the taps differ by a level where their sinks spread
# differently, and a trunk buffer that legalizing moved off its midpoint
# makes one branch longer. Each tap whose flip-flops come more than 10 ps
# before the latest tap's gets buffer stages ahead of it, measured and
# corrected in up to three rounds against the first round's latest tap. A
# stage 12 um from the next one is taken as 32 ps until measured (25 ps
# side by side), and the first round takes only whole stages: with 25 ps
# and rounding, spaced stages overshot by up to 47 ps in a trial.
proc tap_flop_pins { tap } {
  set pins {}
  set pending [list [[$tap findITerm Y] getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      } elseif { [[$iterm getMTerm] getName] == "CLK" && ![$master isBlock] && ![string match ICG* [$master getName]] } {
        lappend pins [get_pins "[$inst getName]/CLK"]
      }
    }
  }
  return $pins
}

# Balance stages stand alternately at their cell and a step towards the core's
# middle, because stages side by side are joined by pin-access wiring on M2 to
# M4 alone: on the third pass the tap and gate chains put 384 um of clk's
# trunk there (88.1% on M5 to M7), while the cfg_clk chain, spaced so, had
# 92.6%.
proc balance_location { x y serial } {
  set core [[ord::get_db_block] getCoreArea]
  set step [expr { ($serial % 2) * $::env(CLOCK_BALANCE_STEP) }]
  set middle [ord::dbu_to_microns [expr { ([$core yMin] + [$core yMax]) / 2 }]]
  set y [ord::dbu_to_microns $y]
  if { $y > $middle } {
    set y [expr { $y - $step }]
  } else {
    set y [expr { $y + $step }]
  }
  return [list [ord::dbu_to_microns $x] $y]
}

proc balance_taps { taps clock_name } {
  set stage_delay 32.0
  set serial 0
  for { set round 0 } { $round < 3 } { incr round } {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set means {}
    foreach tap $taps {
      set mean [late_mean_ss [tap_flop_pins $tap] $clock_name]
      if { $mean != "" } {
        dict set means [$tap getName] $mean
      }
    }
    if { $round == 0 } {
      set latest [tcl::mathfunc::max {*}[dict values $means]]
    }
    set inserted {}
    foreach tap $taps {
      if { ![dict exists $means [$tap getName]] } {
        continue
      }
      set early [expr { $latest - [dict get $means [$tap getName]] }]
      utl::info FLW 93 [format "round %d: tap %s arrives %.1f ps, %.1f ps before the latest" \
        $round [$tap getName] [dict get $means [$tap getName]] $early]
      # The first round takes whole stages only, so that it falls short
      # rather than over; the later ones round to the measured stage.
      set stages [expr { $round == 0 ? int(floor($early / $stage_delay)) : int(round($early / $stage_delay)) }]
      if { $early <= 10.0 || $stages < 1 } {
        continue
      }
      lassign [$tap getLocation] x y
      for { set stage 0 } { $stage < $stages } { incr stage } {
        insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins "[$tap getName]/A"] \
          -location [balance_location $x $y $serial] \
          -buffer_name tap_balance_$serial -net_name tap_balance_$serial
        incr serial
      }
      lappend inserted [list $tap [dict get $means [$tap getName]] $stages]
    }
    if { [llength $inserted] == 0 } {
      break
    }
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set shifts {}
    foreach item $inserted {
      lassign $item tap before stages
      lappend shifts [expr { ([late_mean_ss [tap_flop_pins $tap] $clock_name] - $before) / $stages }]
    }
    set stage_delay [expr { max(5.0, [mean $shifts]) }]
    utl::info FLW 94 [format "round %d: %d taps delayed, %.1f ps a stage" $round [llength $inserted] $stage_delay]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Wide clock gates
# The builder gives each gated clock one tree from the gate, and the gate
# that drives the 496 match records over 98 um of the die gave a tree whose
# registers spread over 90 ps. Such a gate is cloned before the trees are
# built: its registers are cut in halves by count across the longer side of
# their box until each part spans at most max_span um (width plus height),
# and each part gets its own gate at its centre, on the same clock, enable
# and test enable as the original.
proc register_span { loads } {
  set xs [lsort -integer [lmap load $loads { lindex $load 0 }]]
  set ys [lsort -integer [lmap load $loads { lindex $load 1 }]]
  return [list [expr { [lindex $xs end] - [lindex $xs 0] }] [expr { [lindex $ys end] - [lindex $ys 0] }]]
}

proc cut_by_span { loads max_span } {
  lassign [register_span $loads] width height
  if { $width + $height <= $max_span || [llength $loads] < 16 } {
    return [list $loads]
  }
  set index [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $index $loads]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [cut_by_span [lrange $sorted 0 [expr { $half - 1 }]] $max_span] \
            [cut_by_span [lrange $sorted $half end] $max_span]]
}

proc clone_wide_gates { max_span } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clones 0
  set cloned_gates 0
  foreach gate [$block getInsts] {
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if { [llength $loads] == 0 } {
      continue
    }
    set parts [cut_by_span $loads [expr { round($max_span * $dbu) }]]
    set serial 0
    foreach part $parts {
      lassign [trunk_centre $part] x y
      if { $serial == 0 } {
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
      } else {
        set name "[$gate getName]_clone_$serial"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach pin {CLK ENA SE} {
          [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set clone_net [odb::dbNet_create $block "${name}_gclk"]
        $clone_net setSigType CLOCK
        [$clone findITerm GCLK] connect $clone_net
        foreach load $part {
          set iterm [lindex $load 2]
          $iterm disconnect
          $iterm connect $clone_net
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr clones
      }
      incr serial
    }
    if { [llength $parts] > 1 } {
      incr cloned_gates
      utl::info FLW 95 "[$gate getName]: [llength $loads] registers on [llength $parts] gates"
    }
  }
  utl::info FLW 96 "$clones clones of $cloned_gates clock gates"
}

# Leaf buffers
# The builder stands a leaf buffer at its branch point, which can be at one
# end of its cluster: below a slot word clock gate on the third pass a BUFx12
# drove 12 registers up to 24 um to one side, and their clock pins reached
# 60.8 ps at TT against 45 ps. Each buffer that drives only register clock
# pins moves to the middle of their box when it stands more than
# CLOCK_LEAF_OFFSET um from it.
proc centre_leaf_buffers {} {
  set block [ord::get_db_block]
  set limit [expr { $::env(CLOCK_LEAF_OFFSET) * [$block getDbUnitsPerMicron] }]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst findITerm Y]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    set leaf 1
    foreach iterm [[$output getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [[$iterm getMTerm] getName] != "CLK" || [[$load getMaster] isBlock] ||
           [string match ICG* [[$load getMaster] getName]] } {
        set leaf 0
        break
      }
      set box [$load getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { !$leaf || [llength $xs] < 2 } {
      continue
    }
    set box [$inst getBBox]
    set half_width [expr { ([$box xMax] - [$box xMin]) / 2 }]
    set half_height [expr { ([$box yMax] - [$box yMin]) / 2 }]
    set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
    set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
    set old_x [expr { [$box xMin] + $half_width }]
    set old_y [expr { [$box yMin] + $half_height }]
    if { abs($x - $old_x) + abs($y - $old_y) > $limit } {
      $inst setLocation [expr { $x - $half_width }] [expr { $y - $half_height }]
      incr moved
    }
  }
  utl::info FLW 105 "$moved leaf clock buffers moved to the middle of their registers"
}
