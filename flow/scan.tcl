# Scan swap: every plain flip-flop becomes its scan twin before floorplanning
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLOW_DIR)/1_synth.v
link_design $::env(DESIGN)

set db [ord::get_db]
set block [ord::get_db_block]

# Cell count at synthesis
set cells 0
set buffers 0
set slvt 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    incr macros
    continue
  }
  incr cells
  set name [$master getName]
  if { [string match BUF* $name] } {
    incr buffers
  }
  if { [string match *_SL $name] } {
    incr slvt
  }
}
set slvt_pct [expr { 100.0 * $slvt / $cells }]
set report [open $::env(REPORT_DIR)/synth_cells.txt w]
puts $report "cells $cells"
puts $report "cells_without_buffers [expr { $cells - $buffers }]"
puts $report "buffers $buffers"
puts $report "macros $macros"
puts $report [format "slvt_cells %d (%.1f%%)" $slvt $slvt_pct]
close $report
if { $slvt_pct > $::env(SLVT_MAX_PCT) } {
  utl::error FLW 10 [format "SLVT share %.1f%% is over %s%%" $slvt_pct $::env(SLVT_MAX_PCT)]
}

# Scan enable net
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 11 "no net on port scan_en"
}

# Swap DFFHQN for SDFH and DFFLQN for SDFL
# dbInst swapMaster needs identical pins, so each flop is rebuilt under its own
# name with the same D, CLK and QN nets. SI is tied to the flop's own QN until
# the chains are stitched after placement, so no SI pin is left floating or
# unconstrained. DFFASRHQN (reset synchronizers) has no scan twin and stays.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> edge size vt] } {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 12 "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if { $net == "NULL" } {
      utl::error FLW 13 "$name has no net on $pin"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# Scan enable tree
# The swap leaves scan_en with over 9,000 loads, and the resizer's Steiner
# trees on a net that size stall timing-driven placement. The loads are split
# in instance-name order, which keeps the bits of one register together, into
# groups of 32 per buffer, level by level. Repair resizes the tree once the
# cells are placed.
regexp {_75t_([A-Z]+)$} [lindex $::env(BUFFER_CELL) 0] -> buffer_vt
set buffer_master [$db findMaster BUFx4_ASAP7_75t_$buffer_vt]
set fanout 32
set loads {}
foreach iterm [$scan_enable getITerms] {
  lappend loads [list [[$iterm getInst] getName] $iterm]
}
set loads [lsort -dictionary -index 0 $loads]
set level 0
while { [llength $loads] > $fanout } {
  incr level
  set next_loads {}
  for { set first 0 } { $first < [llength $loads] } { incr first $fanout } {
    set name scan_enable_${level}_[expr { $first / $fanout }]
    set net [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    foreach load [lrange $loads $first [expr { $first + $fanout - 1 }]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    lappend next_loads [list [$buffer getName] [$buffer findITerm A]]
  }
  set loads $next_loads
}
utl::info FLW 16 "scan_en drives [llength [$scan_enable getITerms]] loads through $level buffer levels"

# No plain flip-flop left
set plain 0
foreach inst [$block getInsts] {
  if { [regexp {^DFF[HL]Q} [[$inst getMaster] getName]] } {
    incr plain
  }
}
utl::info FLW 14 "swapped $swapped flip-flops for scan flip-flops, $plain plain flip-flops left"
if { $plain > 0 } {
  utl::error FLW 15 "$plain plain flip-flops left after the scan swap"
}

write_db $::env(FLOW_DIR)/2_1_scan.odb
