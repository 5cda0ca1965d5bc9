# Scan chains stitched by location: each within one clock domain, in a serpentine over the placed flops
set_thread_count $::env(BACKEND_THREADS)

read_db $::env(FLOW_DIR)/3_2_place_detail.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

# Clock domains
# A scan flop belongs to the clock port that reaches its CLK through clock
# gates and cells of one input and one output (buffers, inverters, delays).
set domain [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set port [$block findBTerm $clock]
  if { $port == "NULL" } {
    utl::error FLW 60 "no clock port $clock"
  }
  set pending [list [$port getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { [string match SDF* $master] && $pin == "CLK" } {
        if { [dict exists $domain [$inst getName]] } {
          utl::error FLW 61 "[$inst getName] is reached by two clocks"
        }
        dict set domain [$inst getName] $clock
      } elseif { [string match ICG* $master] && $pin == "CLK" } {
        lappend pending [[$inst findITerm GCLK] getNet]
      } else {
        set inputs 0
        set outputs {}
        foreach other [$inst getITerms] {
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
  }
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    if { ![dict exists $domain [$inst getName]] } {
      utl::error FLW 62 "scan flop [$inst getName] is reached by none of $chain_clocks"
    }
    lappend flops $inst
  }
}

# Serpentine order
# Strips run west to east and back, from the north edge where the scan ports
# are, so that neighbours in a chain are neighbours on the die.
set strip [expr { round($::env(SCAN_STRIP_HEIGHT) * $dbu) }]
set top [[$block getCoreArea] yMax]
foreach inst $flops {
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set row [expr { ($top - $y) / $strip }]
  set key [expr { $row % 2 == 0 ? $x : -$x }]
  dict lappend ordered [dict get $domain [$inst getName]] [list $row $key $x $y $inst]
}

# Chains of a domain
# A domain's flops are cut into runs whose lengths differ by one at most.
proc pin_center { bterm } {
  set box [$bterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Chain ends
# scan_out follows the last flop of its chain, so each chain ends on a flop
# with a synchronous reset (Yosys names them $_SDFF_ or, with an enable that
# the reset overrides, $_SDFFE_) whose clear comes from a reset
# synchronizer, or scan_out is unknown
# after reset in functional mode. Some chains hold no such flop, so each
# chain's last flop is taken from its domain, the one nearest its scan_out
# port, before the domain is cut. Neither a synchronizer's first stage nor a
# flop that feeds one ends a chain, because the crossing check would find a
# second load on the crossing.
proc feeds_synchronizer { inst } {
  set pending [list [[$inst findITerm QN] getNet] 2]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net depth]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match *stage_one* [$load getName]] } {
        return 1
      }
      set output [$load findITerm Y]
      if { $depth > 0 && $output != "NULL" && [$output getNet] != "NULL" } {
        lappend pending [$output getNet] [expr { $depth - 1 }]
      }
    }
  }
  return 0
}

# Reset nets: the outputs of the reset synchronizers' last stages (stage_two,
# or lead.stage_five where the core's reset is delayed), through
# the test-mode bypass and every buffer and inverter after it. A chain may end
# only on a flop whose D comes from a gate, one or two cells back, that reads
# one of these nets; a flop that Yosys maps with a synchronous clear taken from
# data (u_stream_in.held on the third pass) stays unknown after reset.
proc single_input { inst } {
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      incr inputs
    }
  }
  return [expr { $inputs == 1 }]
}

set reset_nets [dict create]
set pending {}
set delayed {}
foreach inst [$block getInsts] {
  if { [regexp {^(.*_reset)\.lead\.stage_five} [$inst getName] - prefix] } {
    lappend delayed $prefix
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [regexp {^(.*_reset)\.stage_two} $name - prefix] && [lsearch -exact $delayed $prefix] < 0 ||
       [string match *_reset.lead.stage_five* $name] } {
    set q [$inst findITerm QN]
    if { $q != "NULL" && [$q getNet] != "NULL" } {
      lappend pending [$q getNet] 2
    }
  }
}
while { [llength $pending] > 0 } {
  set pending [lassign $pending net depth]
  if { [dict exists $reset_nets [$net getName]] } {
    continue
  }
  dict set reset_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [string match SDF* [[$load getMaster] getName]] || [string match ICG* [[$load getMaster] getName]] } {
      continue
    }
    set output [$load findITerm Y]
    if { $output == "NULL" || [$output getNet] == "NULL" } {
      continue
    }
    # The bypass mux and any inverter before it are seeds too, then only
    # single-input cells carry the reset on.
    if { [single_input $load] } {
      lappend pending [$output getNet] $depth
    } elseif { $depth > 0 } {
      lappend pending [$output getNet] [expr { $depth - 1 }]
    }
  }
}
utl::info FLW 100 "[dict size $reset_nets] reset nets after the synchronizers"
if { [dict size $reset_nets] == 0 } {
  utl::error FLW 101 "no reset synchronizer output found"
}

proc cleared_by_reset { inst } {
  set pending [list [[$inst findITerm D] getNet] 2]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net depth]
    if { $net == "NULL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set cell [$driver getInst]
    foreach iterm [$cell getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      if { [dict exists $::reset_nets [[$iterm getNet] getName]] } {
        return 1
      }
      if { $depth > 0 && ![string match SDF* [[$cell getMaster] getName]] } {
        lappend pending [$iterm getNet] [expr { $depth - 1 }]
      }
    }
  }
  return 0
}

proc distance_to { member x y } {
  lassign $member - - member_x member_y
  return [expr { abs($member_x - $x) + abs($member_y - $y) }]
}

set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set members [lsort -integer -index 0 [lsort -integer -index 1 [dict get $ordered $clock]]]
  set indices [lsearch -all -exact $chain_clocks $clock]
  set ends [dict create]
  foreach k $indices {
    lassign [pin_center [$block findBTerm "scan_out\[$k\]"]] port_x port_y
    set best -1
    for { set j 0 } { $j < [llength $members] } { incr j } {
      set name [[lindex $members $j 4] getName]
      if { ![regexp {\$_SDFFE?_} $name] || [string match *stage_one* $name] ||
           [feeds_synchronizer [lindex $members $j 4]] || ![cleared_by_reset [lindex $members $j 4]] } {
        continue
      }
      if { $best < 0 || [distance_to [lindex $members $j] $port_x $port_y] <
                        [distance_to [lindex $members $best] $port_x $port_y] } {
        set best $j
      }
    }
    if { $best < 0 } {
      utl::error FLW 63 "no flop with a reset is left to end chain $k"
    }
    dict set ends $k [lindex $members $best 4]
    utl::info FLW 102 "chain $k ends on [[lindex $members $best 4] getName]"
    set members [lreplace $members $best $best]
  }

  set count [llength $indices]
  set total [llength $members]
  set start 0
  set position 0
  foreach k $indices {
    set length [expr { $total / $count + ($position < $total % $count ? 1 : 0) }]
    set chain [lrange $members $start [expr { $start + $length - 1 }]]
    incr start $length
    incr position

    # The end nearer scan_in[k] starts the chain.
    lassign [pin_center [$block findBTerm "scan_in\[$k\]"]] port_x port_y
    lassign [lindex $chain 0] - - first_x first_y
    lassign [lindex $chain end] - - last_x last_y
    if { abs($last_x - $port_x) + abs($last_y - $port_y) < abs($first_x - $port_x) + abs($first_y - $port_y) } {
      set chain [lreverse $chain]
    }

    set insts {}
    foreach member $chain {
      lappend insts [lindex $member 4]
    }
    lappend insts [dict get $ends $k]
    dict set chains $k $insts
  }
}

# Port buffers
proc place_near { inst x y } {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if { $buffer_master == "NULL" } {
  utl::error FLW 64 "no buffer master $::env(SCAN_PORT_BUFFER)"
}

set gate_master [$db findMaster $::env(SCAN_OUT_GATE)]
if { $gate_master == "NULL" } {
  utl::error FLW 103 "no gate master $::env(SCAN_OUT_GATE)"
}
set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" || [$scan_enable_port getNet] == "NULL" } {
  utl::error FLW 104 "no scan_en port"
}
set scan_enable_net [$scan_enable_port getNet]

# Stitching
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
set order [open $::env(FLOW_DIR)/4_1_scan_chains.txt w]
puts $order "# generated by flow/scan_stitch.tcl: chain, clock, scan-in port, scan-out port, then the flops from scan_in to scan_out"
foreach k [lsort -integer [dict keys $chains]] {
  set insts [dict get $chains $k]
  set clock [lindex $chain_clocks $k]

  # Head: scan_in[k] through an input buffer
  set port [$block findBTerm "scan_in\[$k\]"]
  set port_net [$port getNet]
  set loads [$port_net getITerms]
  if { [llength $loads] == 0 } {
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$k"]
    lassign [pin_center $port] x y
    place_near $buffer $x $y
    set head [odb::dbNet_create $block "scan_chain_${k}_in"]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $head
  } elseif { [llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]] } {
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if { [$iterm isOutputSignal] } {
        set head [$iterm getNet]
      }
    }
  } else {
    utl::error FLW 65 "scan_in\[$k\] already has [llength $loads] loads"
  }

  # Body: each SI takes the previous QN
  set previous $head
  set wire 0
  set previous_inst ""
  foreach inst $insts {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous_inst != "" } {
      set a [$previous_inst getLocation]
      set b [$inst getLocation]
      incr wire [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
    }
    set previous_inst $inst
  }

  # Tail: the RTL drives scan_out[k] with a constant through an output buffer
  set port [$block findBTerm "scan_out\[$k\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "" } {
    utl::error FLW 66 "scan_out\[$k\] has no driver"
  }
  if { [string match BUF* [[$driver getMaster] getName]] } {
    set output_buffer $driver
    set constant_net [[$output_buffer findITerm A] getNet]
    [$output_buffer findITerm A] disconnect
  } elseif { [string match TIE* [[$driver getMaster] getName]] } {
    set output_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$k"]
    lassign [pin_center $port] x y
    place_near $output_buffer $x $y
    set constant_net $port_net
    foreach iterm [$driver getITerms] {
      if { [$iterm isOutputSignal] } {
        $iterm disconnect
      }
    }
    [$output_buffer findITerm Y] connect $port_net
  } else {
    utl::error FLW 67 "scan_out\[$k\] is driven by [[$driver getMaster] getName], expected a buffer or a tie cell"
  }
  # The chain's last output reaches the buffer through an AND with scan_en, so
  # that scan_out is 0 in functional mode as in the RTL. A reset alone did not
  # make it known: after the release the last flop loads data that the gate
  # netlist does not know (third pass, four-state check on the final netlist).
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$k"]
  lassign [$output_buffer getLocation] x y
  place_near $gate $x $y
  set gated [odb::dbNet_create $block "scan_chain_${k}_out"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $gated
  [$output_buffer findITerm A] connect $gated

  # The constant and its tie cell go once nothing else reads them.
  if { $constant_net != "NULL" && $constant_net != $port_net } {
    set readers 0
    set ties {}
    foreach iterm [$constant_net getITerms] {
      if { [$iterm isInputSignal] } {
        incr readers
      } elseif { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      }
    }
    if { $readers == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $constant_net
    }
  }

  set first [lindex $insts 0]
  set last [lindex $insts end]
  puts $report [format "chain %d clock %-7s flops %5d hops_um %8.1f first %s last %s" $k $clock [llength $insts] \
    [expr { $wire / double($dbu) }] [$first getName] [$last getName]]
  puts $order "chain $k $clock scan_in\[$k\] scan_out\[$k\] [llength $insts]"
  foreach inst $insts {
    puts $order [$inst getName]
  }
}
close $order

# Every scan flop is on a chain
set stitched 0
dict for {k insts} $chains {
  incr stitched [llength $insts]
}
puts $report "stitched $stitched of [llength $flops] scan flops"
close $report
puts [exec cat $::env(REPORT_DIR)/scan_chains.rpt]
if { $stitched != [llength $flops] } {
  utl::error FLW 68 "stitched $stitched of [llength $flops] scan flops"
}
foreach inst $flops {
  set net [[$inst findITerm SI] getNet]
  if { $net == [[$inst findITerm QN] getNet] } {
    utl::error FLW 69 "[$inst getName] still shifts from its own output"
  }
}

# Legalize the port buffers
global_connect
detailed_placement
check_placement -verbose -report_file_name $::env(REPORT_DIR)/stitch_placement.rpt

write_db $::env(FLOW_DIR)/4_1_stitch.odb
