# Clock-trunk layer share on the routed database

set trunk_layers {M5 M6 M7}
set min_share_pct 95.0

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

proc load_block { path lefs } {
  if { ![file isfile $path] } {
    fail "no such file $path"
  }
  set db [odb::dbDatabase_create]
  if { [string match *.def $path] } {
    if { [llength $lefs] == 0 } {
      fail "a DEF input needs LEFS"
    }
    foreach lef $lefs {
      if { ![file isfile $lef] } {
        fail "no such file $lef"
      }
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    fail "no block in $path"
  }
  return [$chip getBlock]
}

if { ![info exists ::env(ROUTED_DB)] } {
  fail "ROUTED_DB is not set"
}
# LEFS is read only for a DEF input, technology LEF first
set lefs {}
if { [info exists ::env(LEFS)] } {
  set lefs $::env(LEFS)
}
set clock_ports {clk cfg_clk mem_clk}
if { [info exists ::env(CLOCK_PORTS)] } {
  set clock_ports $::env(CLOCK_PORTS)
}
set block [load_block $::env(ROUTED_DB) $lefs]
set dbu [$block getDbUnitsPerMicron]
puts "database $::env(ROUTED_DB)"

# Clock network walk
# Each clock is traced from its port through buffers, inverters and clock
# gates (CLK to GCLK), and cell kinds are told by master name. A load is a
# sink when it is a macro pin or a pin that the cell library marks as a clock
# pin (flip-flops and latches). A leaf net drives sinks only, and every other
# clock net is trunk, gate outputs and gated buffer levels included. A net
# that drives both sinks and buffers or gates counts as trunk. Any other load,
# a clock cell without an output net, a net without loads and a net reached
# from two ports fail the check, because the trunk cannot then be told.
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc walk_clock { port port_net owner_name } {
  upvar 1 $owner_name owner
  set trunk {}
  set leaf {}
  set gated_trunk {}
  set mixed 0
  set gates 0
  set problems {}
  set queue [list [list $port_net 0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] net below_gate
    set queue [lrange $queue 1 end]
    set name [$net getName]
    if { [dict exists $owner $name] } {
      if { [dict get $owner $name] != $port } {
        lappend problems "net $name is reached from [dict get $owner $name] and $port"
      }
      continue
    }
    dict set owner $name $port

    set sinks 0
    set stages 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      if { [$master isBlock] } {
        incr sinks
        continue
      } elseif { [regexp {^(BUF|INV|HB[0-9])} $master_name] } {
        set next_below $below_gate
      } elseif { [regexp {^ICG} $master_name] && $pin == "CLK" } {
        incr gates
        set next_below 1
      } elseif { [[$iterm getMTerm] getSigType] == "CLOCK" } {
        incr sinks
        continue
      } else {
        lappend problems "net $name drives [$inst getName]/$pin ($master_name), neither a clock cell nor a clock pin"
        continue
      }
      incr stages
      set next [output_net $inst]
      if { $next == "NULL" } {
        lappend problems "clock cell [$inst getName] ($master_name) on net $name has no output net"
      } else {
        lappend queue [list $next $next_below]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] != "INPUT" } {
        lappend problems "net $name leaves the block at port [$bterm getName]"
      }
    }

    if { $stages > 0 } {
      lappend trunk $net
      if { $below_gate } {
        lappend gated_trunk $net
      }
      if { $sinks > 0 } {
        incr mixed
      }
    } elseif { $sinks > 0 } {
      lappend leaf $net
    } else {
      lappend problems "net $name drives no clock cell and no clock pin"
    }
  }
  return [list $trunk $leaf $gated_trunk $mixed $gates $problems]
}

# Routed segments
# Each segment is {layer x0 y0 x1 y1}, between the centre-line points of a
# path, so vias and end extensions add nothing.
proc wire_segments { net } {
  set segments {}
  set wire [$net getWire]
  if { $wire == "NULL" } {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION
         || $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE } {
      set previous {}
    } elseif { $opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $previous] == 2 } {
        lappend segments [list [[$decoder getLayer] getName] {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $segments
}

proc segment_length { segment } {
  lassign $segment layer x0 y0 x1 y1
  return [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
}

# Routed length per layer
proc wire_lengths { net } {
  set lengths [dict create]
  foreach segment [wire_segments $net] {
    dict incr lengths [lindex $segment 0] [segment_length $segment]
  }
  return $lengths
}

# Length off the trunk layers near pins
# A trunk net leaves a cell pin on M1 and climbs to M5 through M2 to M4, and
# the router jogs on each of those layers to line up its vias. This counts the
# off-layer length whose ends lie within pin_reach um of one of the net's
# pins, to tell pin access from trunk wire that runs low. It is reported only;
# the share above is what passes or fails.
set pin_reach 2.0
proc near_pin_length { net trunk_layers reach } {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set near 0
  foreach segment [wire_segments $net] {
    lassign $segment layer sx0 sy0 sx1 sy1
    if { $layer in $trunk_layers } {
      continue
    }
    set closest 1e18
    foreach {x y} [list $sx0 $sy0 $sx1 $sy1] {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set dx [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
        set dy [expr { $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0) }]
        set closest [expr { min($closest, $dx + $dy) }]
      }
    }
    if { $closest <= $reach } {
      incr near [segment_length $segment]
    }
  }
  return [list $near [llength $boxes]]
}

# Share per clock
set errors {}
set owner [dict create]
set all_on_trunk 0
set all_length 0
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    lappend errors "$port: no clock port or no net on it"
    continue
  }
  lassign [walk_clock $port [$bterm getNet] owner] trunk leaf gated_trunk mixed gates problems
  puts [format "%s: %d trunk nets (%d below clock gates, %d also driving sinks), %d leaf nets, %d clock gates" \
          $port [llength $trunk] [llength $gated_trunk] $mixed [llength $leaf] $gates]
  foreach problem $problems {
    lappend errors "$port: $problem"
  }
  if { [llength $trunk] == 0 } {
    lappend errors "$port: no trunk net, the port net drives registers directly (no clock tree)"
    continue
  }

  set per_layer [dict create]
  set gated_length 0
  set gated_on_trunk 0
  foreach net $trunk {
    set lengths [wire_lengths $net]
    if { [dict size $lengths] == 0 } {
      lappend errors "$port: trunk net [$net getName] has no routed wire"
      continue
    }
    set gated [expr { $net in $gated_trunk }]
    dict for {layer length} $lengths {
      dict incr per_layer $layer $length
      if { $gated } {
        incr gated_length $length
        if { $layer in $trunk_layers } {
          incr gated_on_trunk $length
        }
      }
    }
  }

  set on_trunk 0
  set length 0
  foreach layer [lsort [dict keys $per_layer]] {
    set layer_length [dict get $per_layer $layer]
    incr length $layer_length
    if { $layer in $trunk_layers } {
      incr on_trunk $layer_length
    }
    puts [format "  %-3s %10.1f um" $layer [expr { double($layer_length) / $dbu }]]
  }
  if { $length == 0 } {
    lappend errors "$port: no routed trunk wire"
    continue
  }
  set near 0
  set pins 0
  foreach net $trunk {
    lassign [near_pin_length $net $trunk_layers [expr { round($pin_reach * $dbu) }]] net_near net_pins
    incr near $net_near
    incr pins $net_pins
  }
  puts [format "%s: %d pins on trunk nets; %.1f of %.1f um off M5 to M7 lie within %.1f um of a pin (%.2f um a pin)" \
          $port $pins [expr { double($near) / $dbu }] [expr { double($length - $on_trunk) / $dbu }] $pin_reach \
          [expr { $pins > 0 ? double($near) / $dbu / $pins : 0.0 }]]
  if { $gated_length > 0 } {
    puts [format "%s: %.1f um of trunk below clock gates, %.1f%% on M5 to M7" \
            $port [expr { double($gated_length) / $dbu }] [expr { 100.0 * $gated_on_trunk / $gated_length }]]
  }
  # Shares are cut, not rounded, to a tenth, so that 94.96% never prints as 95.0%
  set share [expr { floor(1000.0 * $on_trunk / $length) / 10.0 }]
  puts [format "%s: trunk %.1f um, %.1f%% on M5 to M7" $port [expr { double($length) / $dbu }] $share]
  if { $share < $min_share_pct } {
    lappend errors [format "%s: trunk share %.1f%% on M5 to M7 is below %.0f%%" $port $share $min_share_pct]
  }
  incr all_on_trunk $on_trunk
  incr all_length $length
}

if { $all_length == 0 } {
  lappend errors "no routed trunk wire on any clock"
} else {
  set total_share [expr { floor(1000.0 * $all_on_trunk / $all_length) / 10.0 }]
  puts [format "total: trunk %.1f um, %.1f%% on M5 to M7" [expr { double($all_length) / $dbu }] $total_share]
  if { $total_share < $min_share_pct } {
    lappend errors [format "total trunk share %.1f%% on M5 to M7 is below %.0f%%" $total_share $min_share_pct]
  }
}

foreach error $errors {
  puts "FAIL: $error"
}
if { [llength $errors] > 0 } {
  exit 1
}
puts "PASS: clock trunks at least $min_share_pct% on M5 to M7"
exit 0
