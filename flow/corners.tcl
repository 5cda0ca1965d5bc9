# Slow and fast corners, functional constraints and parasitics settings, sourced after read_db
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

define_corners ss ff
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ss $lib
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -corner ff $lib
}

# Functional constraints
# OpenSTA only warns about a name that matches nothing, so any warning while
# the SDC is read stops the stage. The SDC may be read twice in one session at
# most: once before the tree and once after it.
proc read_functional_sdc { log_name } {
  set log_file $::env(REPORT_DIR)/$log_name
  tee -file $log_file -quiet [list read_sdc $::env(FUNC_SDC)]
  set channel [open $log_file]
  set messages [read $channel]
  close $channel
  set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-[0-9]+.*$} $messages]
  foreach warning $warnings {
    puts $warning
  }
  if { [llength $warnings] > 0 } {
    utl::error FLW 50 "[llength $warnings] warnings while reading $::env(FUNC_SDC)"
  }
}

# Setup and hold repair
# The scan inputs' hold checks stay on with scan_en held at 0, because the
# SDFH views do not make them depend on SE, so the shift paths between
# neighbouring flops get their hold buffers here too. Some hundred of them
# took buffers in every pass without improving, so the hold buffers are
# capped. The cap ends the repair with RSZ-0060, which is passed over here,
# and what is left shows in the stage's timing report.
proc repair_setup_and_hold { {estimate ""} } {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -verbose
  allow_hold_cells 1
  if { $estimate != "" } {
    repair_scan_hold $estimate
  }
  time_reset_port_hold 1
  if { $estimate != "" } {
    repair_scan_hold $estimate *_reset.stage_one*/D
  }
  if { [catch { repair_timing -hold -hold_margin $::env(HOLD_MARGIN) \
                  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose } message] } {
    utl::warn FLW 51 "hold repair stopped: $message"
  }
  time_reset_port_hold 0
  allow_hold_cells 0
}

# Reset port hold
# func.sdc drops hold from the reset ports, which have no phase relation to
# their clocks there. Scan shift times them like every other port, from the
# mean register arrival with a minimum delay of 0, and their first
# reset_sync stage missed hold by 43 ps at SS when only the functional
# constraints were repaired. While hold is repaired, the reset ports are
# timed as shift mode times them; afterwards func.sdc's checks are restored.
# repair_timing -hold left cfg_rst_n's first stage at -48 ps at SS on the
# third pass, so those D pins get delay cells first, like the SI pins.
set ::reset_port_clocks [dict create rst_n clk cfg_rst_n cfg_clk mem_rst_n mem_clk]
proc time_reset_port_hold { on } {
  set ports [get_ports [dict keys $::reset_port_clocks]]
  if { $on } {
    unset_path_exceptions -hold -from $ports
    dict for {port clock} $::reset_port_clocks {
      set_input_delay {*}[at_mean_arrival $clock] -min 0 [get_ports $port]
    }
  } else {
    dict for {port clock} $::reset_port_clocks {
      set_input_delay -clock $clock -min 0 [get_ports $port]
    }
    set_false_path -hold -from $ports
  }
}

# Scan input hold
# A scan hop from a flop on an early branch to one on a late branch can need
# 30 to 50 ps. At global route repair_timing -hold kept inserting buffers for
# one such SI pin without improving it (1,990 buffers, WNS unchanged), which
# also kept it from every other endpoint. So each SI pin that misses hold
# first gets delay cells of its own, as many as the estimated cell delay says,
# in up to three rounds. SI paths have most of a period of setup slack.
proc repair_scan_hold { estimate { pattern */SI } } {
  # HB3xp67 measured about 62 ps at SS on routed nets; 25 ps taken here gave
  # cfg_rst_n's first stage three cells and missed its maximum delay by
  # 2.2 ps in an ECO trial. Falling short is safe, since the rounds repeat.
  set cell_delay [dict create ss 55.0 ff 30.0]
  set block [ord::get_db_block]
  set serial 0
  for { set round 0 } { $round < 3 } { incr round } {
    set cells [dict create]
    set pins [dict create]
    foreach corner {ss ff} {
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max 0] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        if { ![string match $pattern $name] } {
          continue
        }
        set count [expr { int(ceil((-[get_property $path slack] + 2.0) / [dict get $cell_delay $corner])) }]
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
        # Names stay unique across calls and stages.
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
    utl::info FLW 52 "hold round $round: $total delay cells on [dict size $cells] pins matching $pattern"
    detailed_placement
    if { $estimate != "" } {
      estimate_parasitics $estimate
    }
  }
}

# Parasitics estimate
# Clock wires are estimated on M5, where the trunks are routed, in place of
# the platform's blanket clock figure. The clock layer range binds only the
# nets above the leaf level, which is the trunk.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer [lindex $::env(CLOCK_TRUNK_LAYERS) 0]
set_routing_layers -signal $::env(SIGNAL_MIN_LAYER)-$::env(SIGNAL_MAX_LAYER) \
  -clock [lindex $::env(CLOCK_TRUNK_LAYERS) 0]-[lindex $::env(CLOCK_TRUNK_LAYERS) end]
set_dont_use $::env(PLACE_DONT_USE)

# Hold cells
# The placement list bars every *xp* cell, the LVT delay cells too. Hold
# repair gets them back, because each scan path between neighbours on
# different clock branches needs some 50 ps at FF, which takes five or six
# plain buffers. Only hold repair gets them: left free, repair_design took
# HB1xp67 as its wire buffer (188 of them on the third pass's routed
# database, and in an ECO trial a chain of three before an SRAM pin with
# 167 ps of slew and -222 ps of setup).
proc allow_hold_cells { on } {
  if { $on } {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  } else {
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
}

# Timing summary
# Worst and total slack of each corner, and the failing endpoints, for the
# stage's report and the run table.
proc report_corner_timing { file_name } {
  set report [open $::env(REPORT_DIR)/$file_name w]
  foreach corner {ss ff} {
    foreach side {max min} {
      # Each find_timing_paths frees the path ends of the one before, so
      # every figure is taken before the next call.
      set wns 0.0
      foreach path_end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
        set wns [expr { min($wns, [$path_end slack]) }]
      }
      set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path_end $ends {
        set tns [expr { $tns + [$path_end slack] }]
      }
      set check [expr { $side == "max" ? "setup" : "hold" }]
      puts $report [format "%s %s wns_ps %.1f tns_ps %.1f failing_endpoints %d" $check $corner \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $ends]]
    }
  }
  close $report
  puts [exec cat $::env(REPORT_DIR)/$file_name]
}
