# Clock trees of clk, cfg_clk and mem_clk, the macros' early clock, then repair at SS and FF
set_thread_count $::env(BACKEND_THREADS)

read_db $::env(FLOW_DIR)/4_1_stitch.odb
source flow/corners.tcl
source flow/repair_design.tcl
source flow/clock_split.tcl
source flow/clock_trunk.tcl
source scripts/report_clocks.tcl

read_functional_sdc cts_sdc_ideal.log
estimate_parasitics -placement

set block [ord::get_db_block]

# Scan nets
# The chains were stitched after placement repair, and a few of their nets
# run far to the scan ports.
repair_design_every_mode

# Nets from a clock port down through buffers and inverters, not through
# clock gates
proc tree_nets { clock_name } {
  set nets {}
  set pending [list [[[ord::get_db_block] findBTerm $clock_name] getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inputs 0
      set outputs {}
      foreach other [[$iterm getInst] getITerms] {
        if { [$other isInputSignal] } {
          incr inputs
        } elseif { [$other isOutputSignal] } {
          lappend outputs $other
        }
      }
      if { $inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] != "NULL" } {
        lappend pending [[lindex $outputs 0] getNet]
      }
    }
  }
  return $nets
}

# Macro clock pins
# Left on the tree, the SRAMs get a macro tree of their own that arrives far
# from the flops. Their pins come off here and go back on the register tree
# once it is built.
set macro_clocks {}
foreach clock [all_clocks] {
  foreach net [tree_nets [get_name $clock]] {
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isBlock] } {
        lappend macro_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_name $clock]]
        $iterm disconnect
      }
    }
  }
}
utl::info FLW 70 "[llength $macro_clocks] macro clock pins taken off the clock nets"
if { [llength $macro_clocks] == 0 } {
  utl::error FLW 71 "no macro clock pin found on a clock net"
}

# Own trunks
# The builder then makes the leaf trees below each tap, the trees of the
# other clocks and the tree behind every clock gate, each of which must be
# named to it.
if { [llength $::env(CLOCK_TRUNK_CLOCKS)] > 0 } {
  clone_wide_gates $::env(CLOCK_GATE_SPAN)
}
set clock_nets {}
set trunk_taps {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { [lsearch -exact $::env(CLOCK_TRUNK_CLOCKS) $name] >= 0 } {
    dict set trunk_taps $name [build_clock_trunk $name $::env(CLOCK_TRUNK_AXES)]
    foreach tap [dict get $trunk_taps $name] {
      lappend clock_nets [[[$tap findITerm Y] getNet] getName]
    }
  } else {
    lappend clock_nets [[[$block findBTerm $name] getNet] getName]
  }
}
set tree_options {}
if { [dict size $trunk_taps] > 0 } {
  foreach inst [$block getInsts] {
    if { [string match ICG* [[$inst getMaster] getName]] } {
      lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  # The builder splits the names at spaces itself, and a Tcl list would brace
  # the escaped brackets in them.
  set tree_options [list -clk_nets [join $clock_nets " "]]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}

# Trees
# Left to itself the builder ran 100 um of M5 from one buffer (123 ps at the
# next one's input), so buffers now stand at most a set distance apart. No
# dummy loads, because the builder picks an RVT inverter for them that the
# kit's RVT LEF does not have (CTS-0118).
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_SINK_CLUSTER) \
  -sink_clustering_max_diameter $::env(CTS_SINK_DIAMETER) -repair_clock_nets \
  -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
  -dont_use_dummy_load {*}$::env(CTS_OPTIONS) {*}$tree_options
report_cts -out_file $::env(REPORT_DIR)/cts.rpt

# Clock port buffers
# The builder puts each root buffer at the middle of its sinks, so the port's
# weak driver ran the wire across the core (127 ps of slew at the clk port).
# A strong buffer now stands at each clock port.
foreach clock [all_clocks] {
  set port [$block findBTerm [get_name $clock]]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) }]
  insert_buffer -buffer_cell $::env(CLOCK_PORT_BUFFER) -net [[$port getNet] getName] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name [get_name $clock]_port_buffer -net_name [get_name $clock]_port
}
centre_leaf_buffers
detailed_placement

# Propagated clocks from here on
set ::clock_tree_built 1
read_functional_sdc cts_sdc_propagated.log
estimate_parasitics -placement

# Long clock wires
split_long_clock_nets -placement clock_split 2

# Gated branches
# The builder makes the tree below each clock gate on its own and hangs the
# gate on the register tree as one sink, so in the first pass a gated branch
# came about 110 ps before the free tree. That cost the gates' enables some
# 250 ps and made scan shift hold repair stall. Each gate whose registers come
# more than 10 ps early gets buffer stages ahead of its clock pin. A stage is
# taken as 30 ps until measured (stages stand 12 um apart, see
# balance_location), so the first round falls short rather than over, and two
# more rounds top it up.
proc gated_flop_pins { gate } {
  set pins {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if { $output != "NULL" && [$output getNet] != "NULL" } {
        lappend pending [$output getNet]
      } elseif { [[$iterm getMTerm] getName] == "CLK" && ![[$inst getMaster] isBlock] } {
        lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

proc late_mean_ss { pins clock_name } {
  set values {}
  foreach pin $pins {
    set arrivals [clock_edge_arrivals $pin $clock_name]
    if { [dict exists $arrivals ss max] } {
      lappend values [dict get $arrivals ss max]
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  return [mean $values]
}

dict for {name taps} $trunk_taps {
  balance_taps $taps $name
}

set gates {}
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set pins [gated_flop_pins $inst]
    set gate_clock ""
    foreach clock [all_clocks] {
      if { [late_mean_ss [lrange $pins 0 3] [get_name $clock]] != "" } {
        set gate_clock [get_name $clock]
      }
    }
    lappend gates [list $inst $gate_clock $pins]
  }
}

set stage_delay 30.0
set gate_serial 0
for { set round 0 } { $round < 3 } { incr round } {
  sta::worst_slack_cmd max
  set free_means {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    array unset gated
    foreach gate $gates {
      if { [lindex $gate 1] == $name } {
        foreach pin [lindex $gate 2] {
          set gated([get_full_name $pin]) 1
        }
      }
    }
    set free {}
    foreach pin [all_registers -clock $name -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if { [string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
        continue
      }
      if { ![info exists gated([get_full_name $pin])] } {
        lappend free $pin
      }
    }
    dict set free_means $name [late_mean_ss $free $name]
  }

  set inserted {}
  foreach gate $gates {
    lassign $gate inst clock_name pins
    set gate_mean [late_mean_ss $pins $clock_name]
    if { $gate_mean == "" || [dict get $free_means $clock_name] == "" } {
      continue
    }
    set early [expr { [dict get $free_means $clock_name] - $gate_mean }]
    utl::info FLW 76 [format "round %d: gate %s (%d registers) arrives %.1f ps, %.1f ps before the free %s tree"       $round [$inst getName] [llength $pins] $gate_mean $early $clock_name]
    if { $early <= 10.0 } {
      continue
    }
    set stages [expr { max(1, int(floor($early / $stage_delay))) }]
    lassign [$inst getLocation] x y
    for { set stage 0 } { $stage < $stages } { incr stage } {
      insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -load_pins [get_pins "[$inst getName]/CLK"] \
        -location [balance_location $x $y $gate_serial] \
        -buffer_name gate_balance_$gate_serial -net_name gate_balance_$gate_serial
      incr gate_serial
    }
    lappend inserted [list $pins $clock_name $gate_mean $stages]
  }
  if { [llength $inserted] == 0 } {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set shifts {}
  foreach item $inserted {
    lassign $item pins clock_name before stages
    lappend shifts [expr { ([late_mean_ss $pins $clock_name] - $before) / $stages }]
  }
  set stage_delay [expr { max(5.0, [mean $shifts]) }]
  utl::info FLW 77 [format "round %d: %d gates delayed, %.1f ps a stage" $round [llength $inserted] $stage_delay]
}
detailed_placement
estimate_parasitics -placement

# Balanced clock pairs
# cfg_clk is timed with clk as one synchronous pair, but the builder makes
# each tree on its own, and the small cfg_clk tree arrives some 300 ps before
# the clk tree. A chain of buffers at its root brings its mean arrival to
# that of clk. A stage's delay depends on the chain's length, so the count is
# measured and corrected up to five times, and stages are taken off again
# where the chain overshoots. Stages stand alternately at the port and a step
# south of it, because stages side by side were joined by pin-access wiring
# on M2 to M4 alone (cfg_clk's trunk had 68% of its length on M5 to M7).
proc remove_balance_stage { port } {
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    if { [string match *_balance_* [[$iterm getInst] getName]] } {
      set stage [$iterm getInst]
    }
  }
  set stage_net [[$stage findITerm Y] getNet]
  [$stage findITerm A] disconnect
  [$stage findITerm Y] disconnect
  foreach iterm [$stage_net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $stage_net
}

set reference [lindex $::env(BALANCED_CLOCKS) 0]
set reference_mean [mean [dict get [flop_clock_arrivals $reference] ss]]
foreach clock_name [lrange $::env(BALANCED_CLOCKS) 1 end] {
  set port [$block findBTerm $clock_name]
  set box [$port getBBox]
  set location [list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { [[$block getCoreArea] yMax] - [$block getDbUnitsPerMicron] }]]]
  set start_mean [mean [dict get [flop_clock_arrivals $clock_name] ss]]
  set stages 0
  set serial 0
  set wanted [expr { $reference_mean - $start_mean > 10.0 ? 1 : 0 }]
  for { set step 0 } { $step < 5 && $wanted != $stages } { incr step } {
    while { $stages < $wanted } {
      lassign $location x y
      set y [expr { $y - ($serial % 2) * $::env(CLOCK_BALANCE_STEP) }]
      insert_buffer -buffer_cell $::env(CLOCK_BALANCE_BUFFER) -net [[$port getNet] getName] -location [list $x $y] \
        -buffer_name ${clock_name}_balance_$serial -net_name ${clock_name}_balance_$serial
      incr stages
      incr serial
    }
    while { $stages > $wanted } {
      remove_balance_stage $port
      incr stages -1
    }
    if { $stages == 0 } {
      break
    }
    estimate_parasitics -placement
    set now_mean [mean [dict get [flop_clock_arrivals $clock_name] ss]]
    set stage_delay [expr { ($now_mean - $start_mean) / $stages }]
    if { $stage_delay < 1.0 } {
      utl::error FLW 75 "a balance stage on $clock_name adds [format %.1f $stage_delay] ps"
    }
    set wanted [expr { int(round(($reference_mean - $start_mean) / $stage_delay)) }]
    utl::info FLW 74 [format "%s: %d balance stages of %.1f ps, mean arrival %.1f ps against %.1f ps for %s" \
      $clock_name $stages $stage_delay $now_mean $reference_mean $reference]
  }
}
detailed_placement
estimate_parasitics -placement

# Macros on the register tree
# Each macro clock pin gets its own buffer, fed from a tree net near the pin
# whose driver arrives about the lead plus one buffer ahead of the flops'
# mean. The buffer stands halfway between that driver and the pin, so that
# neither wire is long (beside the driver, a BUFx6f gave 200 ps of slew at
# the pin). All pins are picked, measured together and picked again where the
# lead is off by more than 15 ps, three rounds at most.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc late_arrival { pin_name } {
  sta::worst_slack_cmd max
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

set lead $::env(MACRO_CLOCK_LEAD)
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]

set flop_means {}
set candidates {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict set flop_means $name [mean [dict get [flop_clock_arrivals $name] ss]]
  foreach net [tree_nets $name] {
    set driver [driver_of $net]
    if { $driver != "" } {
      lassign [[$driver getInst] getLocation] x y
      dict lappend candidates $name [list $net [late_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] $x $y]
    }
  }
}

# The buffer and its wire are taken as 30 ps until measured.
set pending {}
set index 0
foreach entry $macro_clocks {
  lassign $entry inst_name pin_name clock_name
  set pin [[$block findInst $inst_name] findITerm $pin_name]
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  set buffer_net [odb::dbNet_create $block "macro_clock_$index"]
  [$buffer findITerm Y] connect $buffer_net
  $pin connect $buffer_net
  lappend pending [list $entry $pin $buffer 30.0]
  incr index
}

for { set round 0 } { $round < 3 && [llength $pending] > 0 } { incr round } {
  set picks {}
  foreach item $pending {
    lassign $item entry pin buffer buffer_delay
    lassign $entry inst_name pin_name clock_name
    set box [$pin getBBox]
    set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set target [expr { [dict get $flop_means $clock_name] - $lead - $buffer_delay }]
    set best ""
    set best_score 1e9
    foreach candidate [dict get $candidates $clock_name] {
      lassign $candidate net arrival x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu) }]
      set score [expr { abs($arrival - $target) + ($distance > 40.0 ? 1.0 : 0.2) * $distance }]
      if { $score < $best_score } {
        set best_score $score
        set best $candidate
      }
    }
    lassign $best net arrival x y
    if { [[$buffer findITerm A] getNet] != "NULL" } {
      [$buffer findITerm A] disconnect
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr { ($x + $pin_x) / 2 }] [expr { ($y + $pin_y) / 2 }]
    $buffer setPlacementStatus PLACED
    lappend picks [list $item $net $arrival]
  }
  estimate_parasitics -placement

  set pending {}
  foreach pick $picks {
    lassign $pick item net arrival
    lassign $item entry pin buffer
    lassign $entry inst_name pin_name clock_name
    set measured [late_arrival "$inst_name/$pin_name"]
    set achieved [expr { [dict get $flop_means $clock_name] - $measured }]
    utl::info FLW 72 [format "round %d: %s/%s from %s arrives %.1f ps, lead %.1f ps" $round $inst_name $pin_name \
      [$net getName] $measured $achieved]
    if { abs($achieved - $lead) > 15.0 } {
      lappend pending [list $entry $pin $buffer [expr { $measured - $arrival }] $achieved]
    }
  }
}

# Trim
# Where no tree net gives the lead, the buffer's size moves the edge by 10
# to 20 ps: a smaller one for a pin that comes too early, a stronger one for
# a pin that comes too late.
if { [llength $pending] > 0 } {
  foreach item $pending {
    lassign $item entry pin buffer - achieved
    set size [expr { $achieved > $lead ? "BUFx6f_ASAP7_75t_L" : "BUFx16f_ASAP7_75t_L" }]
    $buffer swapMaster [[ord::get_db] findMaster $size]
  }
  estimate_parasitics -placement
  foreach item $pending {
    lassign $item entry pin buffer
    lassign $entry inst_name pin_name clock_name
    set measured [late_arrival "$inst_name/$pin_name"]
    utl::info FLW 73 [format "trim: %s/%s with %s arrives %.1f ps, lead %.1f ps" $inst_name $pin_name \
      [[$buffer getMaster] getName] $measured [expr { [dict get $flop_means $clock_name] - $measured }]]
  }
}
detailed_placement
estimate_parasitics -placement

# Trim
# The tap and gate balances above move a branch by whole stages, judged on
# its mean, and the split puts a level under some of a tap's leaf buffers
# and not under others. On the twenty-first pass's clock stage the taps'
# means then lay from 373.5 to 411.1 ps at SS, the registers behind the
# gates under clk_trunk_000 from 354.7 to 423.4 ps, and the registers from
# 354.7 to 443.1 ps (88.4 ps of skew). The routed stages' trim
# (clock_trim.tcl) therefore runs here too, on placement estimates, with the
# ECO's window and rounds: it brings each branch's earliest register to
# within ECO_SKEW_WINDOW of the latest and the macros to their lead.
source flow/clock_trim.tcl
proc trim_reload_parasitics { spef } {
  estimate_parasitics -placement
}
foreach {clock_name port} $::env(ECO_TRIM_CLOCKS) {
  trim_clock_skew $clock_name $port $::env(ECO_SKEW_WINDOW) ""
}
trim_remove_emptied
detailed_placement
estimate_parasitics -placement
report_clock_tree cts_clocks_before_repair.rpt

# Repair at SS and FF
repair_setup_and_hold -placement
detailed_placement
write_db $::env(FLOW_DIR)/4_2_cts.odb

# Reports
check_placement -verbose -report_file_name $::env(REPORT_DIR)/cts_placement.rpt
estimate_parasitics -placement
report_corner_timing cts_timing.rpt
report_clock_tree cts_clocks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/cts_electrical.rpt
report_design_area
