# Hold ECO on the routed database: the hold misses that the ECO route leaves,
# judged on that route's extracted parasitics, mended with delay cells, and
# the endpoints that the route left under a small setup margin. The
# nets it changes get new guides, every other net keeps its guide, every wire
# goes, and the route stage's script routes the block again in a session of
# its own, as after the ECO stage.
#
# Why a stage of its own: the ECO stage repairs hold on the first route's
# SPEF, with its own model of the nets that the clock trim changes, and its
# route then lays every wire again, so the clock arrivals move: on the sixth
# pass the branches below tap clk_trunk_0100 came out of it 12 to 20 ps
# earlier than the ECO had them, and scan hops launched there missed hold by
# up to 4.6 ps at SS and FF. Here the parasitics are those of the route that
# the block keeps, apart from the cleared wires laid again along the same
# guides.
set_thread_count $::env(ECO_THREADS)

read_db $::env(FLOW_DIR)/5_3_eco.odb
source flow/corners.tcl
source flow/repair_design.tcl
source flow/routed_slews.tcl

set ::clock_tree_built 1
read_functional_sdc hold_eco_sdc.log

set block [ord::get_db_block]

# Extracted timing, as in the ECO stage: placement estimates first, so that
# the nets this stage adds have parasitics, then the routed SPEF for each
# corner over every net that it holds.
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ss $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner ff $::env(FLOW_DIR)/5_3_eco.spef
report_corner_timing hold_eco_before.rpt

# Endpoints under a slack margin at SS or FF, with their worst slack
proc slack_ends { side margin } {
  set ends [dict create]
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $ends $name] || [dict get $ends $name] > $slack } {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}
proc hold_misses { margin } {
  return [slack_ends min $margin]
}

# Snapshot of every net's pins and every cell's master and place, to find the
# nets that get new guides.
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

# Clock skew trim on the ECO route's parasitics
# The ECO stage trims the clk tree on the first route's SPEF, with its own
# model of the nets that the trim splits, and the ECO route then lays those
# nets along new guides: on the seventh pass the branches below tap
# clk_trunk_0100 came 12 to 20 ps earlier than that model had them, and the
# skew read 54.9 ps on the ECO's timing and 69.7 ps after the route. Here the
# same trim runs again on the ECO route's own SPEF, which this stage's route
# keeps: laid again along the same guides, the seventh pass's flip-flops
# moved by -3.4 to +2.4 ps from the ECO route to the final database. Only the
# nets that this trim changes are modelled, mended as in the ECO stage (see
# trim_changed_nets). HOLD_ECO_TRIM = 0 leaves the tree as the ECO route has
# it.
source scripts/report_clocks.tcl
source flow/clock_trim.tcl
# The trim's parasitics, as in clock_trim.tcl, in a SPEF of this stage's own
proc trim_reload_parasitics { spef } {
  set filtered $::env(FLOW_DIR)/5_4_hold_trim.spef
  set counts [trim_filter_spef $spef [trim_changed_nets] $filtered]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $filtered
  }
  utl::info FLW 139 [format "parasitics again: of the changed nets %d with a pin swapped, %d kept, %d estimated from placement" \
                       [dict get $counts swap] [dict get $counts keep] [dict get $counts drop]]
}
# Every round takes the nearest whole number of stages. The ECO stage's first
# round takes whole stages only (trim_pick), which suits the first route's
# spread; after the ECO route the earliest branches lie less than one stage
# short of the window (26.6 ps on the seventh pass's ECO route, for 30 ps a
# stage), so that round picked nothing and the rounds ended there. The room
# to the latest flip-flop still bounds every branch's stages.
rename trim_pick trim_pick_whole
proc trim_pick { node low latest stage_delay stage_delay_max first_round } {
  return [trim_pick_whole $node $low $latest $stage_delay $stage_delay_max 0]
}

# Late macros
# A macro whose clock lead is under the specification's window (MACRO_CLOCK_LEAD
# less MACRO_CLOCK_WINDOW) has its clock buffer fed one level up the tree,
# from the input net of the buffer that now drives it, where that keeps the
# lead at most ECO_MACRO_LEAD_TOLERANCE over MACRO_CLOCK_LEAD, the bound over
# which the trim puts stages before a macro. Bank 1's macros came 27.2
# (way 1), 31.9 (way 0) and 41.4 ps (tag) ahead of the flip-flops' mean on
# the seventh pass, against 50 to 70 ps; their buffers hang one balance stage
# or leaf buffer (27 to 42 ps at SS) below such a net. The branch below the
# old driver gets the buffer's pin and wire on its input net, so a macro
# whose old driver's branch holds a flip-flop within MACRO_LATE_ROOM ps of
# the latest keeps its feed: a later branch there would set the skew (bank
# 1's tag, whose tap holds the latest flip-flop, on the seventh pass).
# This runs after the trim, whose rounds move the flip-flops' mean (by 4.5 ps
# in a trial), and the two nets of each moved buffer are estimated from
# placement: the trim's model keeps a net that only gained a pin without
# wire to that pin, and the buffer lies 1 to 7 um from the old wire. Run
# before the trim in that trial, the move put way 1 at 75.7 ps on that
# model, and the trim's macro step then put a stage back before it.
set ::hold_macro_nets {}
rename trim_changed_nets trim_changed_nets_mended
proc trim_changed_nets {} {
  set changed [trim_changed_nets_mended]
  foreach name $::hold_macro_nets {
    dict set changed [string map {\\ {}} $name] drop
  }
  return $changed
}
# A net that a moved feed leaves with no load marks its driver, so that the
# driver goes with the other emptied clock buffers before placement. On the
# tenth pass a trim stage before bank 1's way 1 was left so, driving a net
# with no load and no wire.
proc mark_if_emptied { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net == "NULL" || [llength [$net getITerms]] != 1 } {
    return
  }
  set driver [trim_driver $net]
  if { $driver != "" } {
    utl::info FLW 160 "clock buffer [[$driver getInst] getName] lost its last load to a moved macro feed"
    lappend ::trim_emptied [[$driver getInst] getName]
  }
}
proc advance_late_macros { clock_name port } {
  set block [ord::get_db_block]
  trim_tree $port
  trim_arrivals $clock_name
  set latest [tcl::mathfunc::max {*}[dict values $::trim_arrival]]
  set mean [expr { [tcl::mathop::+ {*}[dict values $::trim_arrival]] / double([dict size $::trim_arrival]) }]
  set low [expr { $::env(MACRO_CLOCK_LEAD) - $::env(MACRO_CLOCK_WINDOW) }]
  set high [expr { $::env(MACRO_CLOCK_LEAD) + $::env(ECO_MACRO_LEAD_TOLERANCE) }]
  set moved 0
  foreach buffer [$block getInsts] {
    if { ![string match macro_clock_buffer* [$buffer getName]] } {
      continue
    }
    set macro_pins {}
    foreach iterm [[trim_output_net $buffer] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set leads {}
    foreach name $macro_pins {
      set arrival [trim_pin_arrival $name $clock_name]
      if { $arrival != "" } {
        lappend leads [expr { $mean - $arrival }]
      }
    }
    if { [llength $leads] == 0 || [tcl::mathfunc::max {*}$leads] >= $low } {
      continue
    }
    set lead [tcl::mathfunc::max {*}$leads]
    set input_net [[$buffer findITerm A] getNet]
    set driver [trim_driver $input_net]
    if { $driver == "" } {
      continue
    }
    set driver_inst [$driver getInst]
    set driver_name [$driver_inst getName]
    if { ![regexp {^BUF} [[$driver_inst getMaster] getName]] || [[$driver_inst findITerm A] getNet] == "NULL" } {
      utl::warn FLW 153 [format "macro %s: lead %.1f ps, driver %s is no buffer, its feed stays" \
                           [join $macro_pins] $lead $driver_name]
      continue
    }
    set upper_net [[$driver_inst findITerm A] getNet]
    set gain [expr { [trim_pin_arrival "$driver_name/Y" $clock_name] - [trim_pin_arrival "$driver_name/A" $clock_name] }]
    lassign [trim_span $driver_name] branch_low branch_high
    if { $lead + $gain > $high } {
      utl::warn FLW 153 [format "macro %s: lead %.1f ps, %.1f ps from one level up would pass %.0f ps, its feed stays" \
                           [join $macro_pins] $lead $gain $high]
      continue
    }
    if { $branch_high > $latest - $::env(MACRO_LATE_ROOM) } {
      utl::warn FLW 153 [format "macro %s: lead %.1f ps, the branch below %s reaches %.1f ps against the latest %.1f ps, its feed stays" \
                           [join $macro_pins] $lead $driver_name $branch_high $latest]
      continue
    }
    disconnect_pin [get_nets [$input_net getName]] [get_pins "[$buffer getName]/A"]
    connect_pin [get_nets [$upper_net getName]] [get_pins "[$buffer getName]/A"]
    lappend ::hold_macro_nets [$input_net getName] [$upper_net getName]
    mark_if_emptied [$input_net getName]
    utl::info FLW 152 [format "macro %s: lead %.1f ps, buffer %s moved from %s to %s (%.1f ps earlier at SS before wire)" \
                         [join $macro_pins] $lead [$buffer getName] [$input_net getName] [$upper_net getName] $gain]
    incr moved
  }
  return $moved
}

# Macro half stages
# What the steps above leave outside the specification's window
# (MACRO_CLOCK_LEAD +/- MACRO_CLOCK_WINDOW at SS) lies less than a balance
# stage from it: on the eighth pass bank 1's way 1 came 30.6 ps ahead of the
# flip-flops' mean and its tag 44.7 ps, with one level up 40.5 and 25.0 ps
# earlier (71.1 and 69.7 ps), and bank 0's way 1 and tag 72.1 and 71.5 ps,
# against about 27 ps a balance stage. Such a macro gets one buffer of its
# own whose delay lies under a stage's:
# - ahead of the window: the buffer goes in front of its clock buffer,
#   beside it;
# - behind it: its clock buffer is fed one level up through the buffer,
#   which stands beside the old driver, so that the net one level up gains
#   only an input pin beside the old driver's and its branch keeps its
#   arrivals.
# The buffer's cell is the one of MACRO_HALF_STAGE_CELLS that brings the
# lead nearest MACRO_CLOCK_LEAD on the trim's model, inside the window and
# with the clock buffer's input under the clock transition limit less
# SLEW_MARGIN; a macro that no cell brings into the window keeps its feed.
proc macro_buffer_leads { clock_name } {
  set block [ord::get_db_block]
  set mean [expr { [tcl::mathop::+ {*}[dict values $::trim_arrival]] / double([dict size $::trim_arrival]) }]
  set leads [dict create]
  foreach buffer [$block getInsts] {
    if { ![string match macro_clock_buffer* [$buffer getName]] } {
      continue
    }
    set values {}
    set names {}
    foreach iterm [[trim_output_net $buffer] getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set arrival [trim_pin_arrival $name $clock_name]
        if { $arrival != "" } {
          lappend values [expr { $mean - $arrival }]
          lappend names $name
        }
      }
    }
    if { [llength $values] > 0 } {
      dict set leads [$buffer getName] [list [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] [join $names]]
    }
  }
  return $leads
}
proc macro_half_stages { clock_name port } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set low [expr { $::env(MACRO_CLOCK_LEAD) - $::env(MACRO_CLOCK_WINDOW) }]
  set high [expr { $::env(MACRO_CLOCK_LEAD) + $::env(MACRO_CLOCK_WINDOW) }]
  set slew_limit [expr { $::env(MAX_TRANSITION_CLOCK_PS) * (1.0 - $::env(SLEW_MARGIN) / 100.0) }]
  set cells $::env(MACRO_HALF_STAGE_CELLS)
  trim_tree $port
  trim_arrivals $clock_name
  set staged {}
  set serial 0
  dict for {buffer_name item} [macro_buffer_leads $clock_name] {
    lassign $item lead lead_min names
    set buffer [$block findInst $buffer_name]
    set load_pin [get_pins "$buffer_name/A"]
    if { $lead > $high && $lead_min > $low } {
      set old_name [[[$buffer findITerm A] getNet] getName]
      lassign [trim_location $buffer] x y
      set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 0.27 }]]
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $load_pin -location $location \
        -buffer_name macro_half_stage_$serial -net_name macro_half_stage_$serial
      # insert_buffer may append a number to the names given
      set half_name [[[trim_driver [[$buffer findITerm A] getNet]] getInst] getName]
      lappend staged [list $half_name $buffer_name $names $lead ahead $old_name]
      incr serial
    } elseif { $lead < $low } {
      set input_net [[$buffer findITerm A] getNet]
      set driver [trim_driver $input_net]
      if { $driver == "" } {
        continue
      }
      set driver_inst [$driver getInst]
      set driver_name [$driver_inst getName]
      if { ![regexp {^BUF} [[$driver_inst getMaster] getName]] || [[$driver_inst findITerm A] getNet] == "NULL" } {
        utl::warn FLW 156 [format "macro %s: lead %.1f ps, driver %s is no buffer, its feed stays" $names $lead $driver_name]
        continue
      }
      set upper_net [[$driver_inst findITerm A] getNet]
      set gain [expr { [trim_pin_arrival "$driver_name/Y" $clock_name] - [trim_pin_arrival "$driver_name/A" $clock_name] }]
      if { $lead + $gain < $low } {
        utl::warn FLW 156 [format "macro %s: lead %.1f ps, %.1f ps one level up stays under the window, its feed stays" $names $lead $gain]
        continue
      }
      lassign [trim_location $driver_inst] x y
      set location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu + 0.27 }]]
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins $load_pin -location $location \
        -buffer_name macro_half_stage_$serial -net_name macro_half_stage_$serial
      set half_name [[[trim_driver [[$buffer findITerm A] getNet]] getInst] getName]
      disconnect_pin [get_nets [$input_net getName]] [get_pins "$half_name/A"]
      connect_pin [get_nets [$upper_net getName]] [get_pins "$half_name/A"]
      # The old net lost its load and is estimated from placement; the net
      # one level up gains a pin beside its old load and keeps its record.
      lappend ::hold_macro_nets [$input_net getName]
      mark_if_emptied [$input_net getName]
      lappend staged [list $half_name $buffer_name $names $lead behind [$input_net getName]]
      incr serial
    }
  }
  if { [llength $staged] == 0 } {
    return 0
  }
  # Each cell in turn on every new buffer: a buffer's cell moves only its
  # own macro's lead.
  set tried [dict create]
  foreach cell $cells {
    foreach item $staged {
      set inst [$block findInst [lindex $item 0]]
      $inst swapMaster [[ord::get_db] findMaster $cell]
    }
    trim_reload_parasitics $::env(FLOW_DIR)/5_3_eco.spef
    trim_tree $port
    trim_arrivals $clock_name
    set leads [macro_buffer_leads $clock_name]
    foreach item $staged {
      lassign $item name buffer_name names
      lassign [dict get $leads $buffer_name] lead lead_min
      set slew [get_property [get_pins "$buffer_name/A"] slew_max]
      dict set tried $name $cell [list $lead $lead_min $slew]
      utl::info FLW 157 [format "macro %s with %s as %s: lead %.1f to %.1f ps, %.1f ps of slew at its clock buffer" \
                           $names $cell $name $lead_min $lead $slew]
    }
  }
  set kept 0
  foreach item $staged {
    lassign $item name buffer_name names first_lead side old_net
    set best ""
    set best_distance 1e9
    dict for {cell figures} [dict get $tried $name] {
      lassign $figures lead lead_min slew
      if { $lead > $high || $lead_min < $low || $slew > $slew_limit } {
        continue
      }
      set distance [expr { abs(($lead + $lead_min) / 2.0 - $::env(MACRO_CLOCK_LEAD)) }]
      if { $distance < $best_distance } {
        set best $cell
        set best_distance $distance
      }
    }
    set inst [$block findInst $name]
    if { $best == "" } {
      # No cell serves: the buffer goes and the clock buffer has its old feed.
      set out_net [[$inst findITerm Y] getNet]
      set in_net [[$inst findITerm A] getNet]
      disconnect_pin [get_nets [$out_net getName]] [get_pins "$buffer_name/A"]
      disconnect_pin [get_nets [$in_net getName]] [get_pins "$name/A"]
      connect_pin [get_nets $old_net] [get_pins "$buffer_name/A"]
      delete_instance [get_cells $name]
      delete_net [get_nets [$out_net getName]]
      utl::warn FLW 158 [format "macro %s: lead %.1f ps, no cell of MACRO_HALF_STAGE_CELLS brings it into %.0f to %.0f ps, its feed stays" \
                           $names $first_lead $low $high]
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    lassign [dict get $tried $name $best] lead lead_min slew
    utl::info FLW 155 [format "macro %s: lead %.1f ps, %s %s (%s), lead %.1f to %.1f ps on the model" \
                         $names $first_lead $name [expr { $side == "ahead" ? "in front of its clock buffer" : "feeds its clock buffer one level up" }] \
                         $best $lead_min $lead]
    incr kept
  }
  trim_reload_parasitics $::env(FLOW_DIR)/5_3_eco.spef
  return $kept
}

set trimmed 0
if { $::env(HOLD_ECO_TRIM) } {
  foreach {clock_name port} $::env(ECO_TRIM_CLOCKS) {
    incr trimmed [trim_clock_skew $clock_name $port $::env(ECO_SKEW_WINDOW) $::env(FLOW_DIR)/5_3_eco.spef]
    set advanced [advance_late_macros $clock_name $port]
    if { $advanced > 0 } {
      trim_reload_parasitics $::env(FLOW_DIR)/5_3_eco.spef
      trim_tree $port
      trim_arrivals $clock_name
      trim_report_macro_leads $clock_name
      lassign [trim_flop_spread] low high
      utl::info FLW 154 [format "%s after %d macro feeds moved: flip-flops from %.1f to %.1f ps at SS (skew %.1f ps)" \
                           $clock_name $advanced $low $high [expr { $high - $low }]]
      incr trimmed $advanced
    }
    set half [macro_half_stages $clock_name $port]
    if { $half > 0 } {
      trim_tree $port
      trim_arrivals $clock_name
      trim_report_macro_leads $clock_name
      lassign [trim_flop_spread] low high
      utl::info FLW 159 [format "%s after %d macro half stages: flip-flops from %.1f to %.1f ps at SS (skew %.1f ps)" \
                           $clock_name $half $low $high [expr { $high - $low }]]
      incr trimmed $half
    }
  }
}
utl::info FLW 151 "$trimmed clock tree edits by the trim"
report_corner_timing hold_eco_trimmed.rpt

# Slews
# Only the ECO stage repaired slews before the nineteenth pass, and its hold
# rounds ended with slot_byte[11]'s D at 82.2 ps and the clock pin of
# u_loader.parting_offset[0] at 54.6 ps at SS. Each round now repairs slews
# on its own route's parasitics ahead of its timing repair, and again once
# its delay cells are in.
repair_design_every_mode $::env(ECO_SLEW_MARGIN)
repair_routed_slews

# Setup
# Each route moves the endpoints by a few ps: the ECO repairs setup to 15 ps,
# its route left the worst endpoint at +1.6 ps at SS on the sixth pass, and
# this stage's route, with only hold cells added, took it to -0.7 ps. So the
# endpoints under ECO_LAST_SETUP_MARGIN are repaired here too, and the hold
# repair below keeps that margin.
set setup_ends [slack_ends max $::env(ECO_LAST_SETUP_MARGIN)]
utl::info FLW 147 "[dict size $setup_ends] endpoints under the setup margin of $::env(ECO_LAST_SETUP_MARGIN) ps on the routed parasitics"
dict for {name slack} $setup_ends {
  utl::info FLW 148 [format "setup slack %.1f ps at %s" $slack $name]
}
set setup_misses [dict size [dict filter $setup_ends value -*]]
if { $setup_misses > $::env(ECO_MAX_ENDPOINTS) } {
  utl::error FLW 149 "$setup_misses setup misses are over the ECO limit of $::env(ECO_MAX_ENDPOINTS)"
}
if { [dict size $setup_ends] > 0 } {
  # Buffer removal merges two routed nets, and incremental global routing then
  # stops on the merged net (GRT-0703). A buffer move builds its tree from the
  # net's global route, and on the eighteenth pass's last hold round one net's
  # route reached one of its two pins (RSZ-0074), which stopped the stage; the
  # repair then goes on with sizing, Vt and pin swaps, which need no tree.
  if { [catch { repair_timing -setup -setup_margin $::env(ECO_LAST_SETUP_MARGIN) -skip_buffer_removal -verbose } message] } {
    utl::warn FLW 161 "setup repair with buffering stopped ($message), repeated without buffering"
    repair_timing -setup -setup_margin $::env(ECO_LAST_SETUP_MARGIN) -skip_buffer_removal -skip_buffering \
      -skip_gate_cloning -verbose
  }
}

# Scan inputs under the margin after repair_timing, as repair_scan_hold in
# corners.tcl does for misses (same cell and cell delays), up to a margin.
proc repair_scan_hold_margin { margin } {
  set cell_delay [dict create ss 55.0 ff 30.0]
  set block [ord::get_db_block]
  set serial 0
  for { set round 0 } { $round < 3 } { incr round } {
    set cells [dict create]
    set pins [dict create]
    foreach corner {ss ff} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if { ![string match */SI $name] } {
          continue
        }
        set count [expr { int(ceil(($margin - [get_property $path slack] + 2.0) / [dict get $cell_delay $corner])) }]
        if { ![dict exists $cells $name] || [dict get $cells $name] < $count } {
          dict set cells $name $count
          dict set pins $name $pin
        }
      }
    }
    if { [dict size $cells] == 0 } {
      break
    }
    set total 0
    dict for {name count} $cells {
      set pin [dict get $pins $name]
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
      for { set k 0 } { $k < $count } { incr k } {
        while { [$block findInst scan_hold_$serial] != "NULL" || [$block findNet scan_hold_$serial] != "NULL" } {
          incr serial
        }
        insert_buffer -buffer_cell $::env(SCAN_HOLD_CELL) -load_pins $pin \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name scan_hold_$serial -net_name scan_hold_$serial
        incr serial
        incr total
      }
    }
    # The new nets take the placement estimate, as after repair_timing.
    utl::info FLW 52 "hold round $round: $total delay cells on [dict size $cells] scan inputs under $margin ps"
  }
}

# Hold is repaired with the reset ports timed as scan shift times them (see
# time_reset_port_hold), like every other hold repair of the flow.
allow_hold_cells 1
time_reset_port_hold 1
# Endpoints under the ECO's hold margin at SS or FF are repaired, misses or
# not, since TT is not loaded here and sign-off times it too.
set misses [hold_misses $::env(HOLD_ECO_MARGIN)]
utl::info FLW 141 "[dict size $misses] endpoints under the hold margin of $::env(HOLD_ECO_MARGIN) ps on the routed parasitics"
dict for {name slack} $misses {
  utl::info FLW 142 [format "hold slack %.1f ps at %s" $slack $name]
}

if { [dict size $misses] > $::env(HOLD_ECO_MAX_ENDPOINTS) } {
  utl::error FLW 143 "[dict size $misses] endpoints under the hold margin are over the hold ECO's limit of $::env(HOLD_ECO_MAX_ENDPOINTS)"
}

if { [dict size $misses] > 0 } {
  # repair_timing keeps setup: it inserts no delay where the setup slack
  # would fall under its margin.
  if { [catch { repair_timing -hold -hold_margin $::env(HOLD_ECO_MARGIN) \
                  -setup_margin $::env(ECO_LAST_SETUP_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose } message] } {
    utl::warn FLW 51 "hold repair stopped: $message"
  }
  # What repair_timing leaves (RSZ-0064): scan inputs get delay cells of their
  # own, as in every stage, here up to the stage's margin.
  repair_scan_hold_margin $::env(HOLD_ECO_MARGIN)
}
set left [hold_misses 0.0]
dict for {name slack} $left {
  utl::warn FLW 144 [format "hold miss %.1f ps at %s is left" $slack $name]
}
time_reset_port_hold 0
allow_hold_cells 0
repair_design_every_mode $::env(ECO_SLEW_MARGIN)
repair_routed_slews
# Clock buffers that the trim left without loads go before placement, as in
# the ECO stage.
trim_remove_emptied
# Setup is read with the reset ports timed as func.sdc times them again.
dict for {name slack} [slack_ends max 0.0] {
  utl::warn FLW 150 [format "setup miss %.1f ps at %s is left" $slack $name]
}
report_corner_timing hold_eco_after.rpt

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
# Nets whose pins changed or whose cells moved get new guides; every other
# net keeps the guide that the ECO route followed.
set changed_cells 0
foreach inst [$block getInsts] {
  if { ![dict exists $before_cells [$inst getName]] ||
       [dict get $before_cells [$inst getName]] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    incr changed_cells
  }
}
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
utl::info FLW 145 "$changed_cells cells new or changed, $touched nets changed"
global_route -end_incremental

# Every wire goes
# Routing only the changed nets stopped on the sixth pass's ECO route, as on
# the third pass's: with the wires of the 48 changed nets and of every net of
# the 314 cells within 0.5 um of a changed one cleared, detailed_route ran an
# hour and stopped in its third iteration with DRT-1231 on the scan enable
# pins of two flip-flops (u_bank1.resolve_use_absolute and a fill FIFO word
# of u_mem_port), still with 974 violations, most of them M1 and M2 spacing.
# Laid again along the same guides, the block routed clean after the ECO
# stage on every pass.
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
utl::info FLW 146 "wires of $cleared nets removed, guides kept"

write_db $::env(FLOW_DIR)/5_4_hold_place.odb
