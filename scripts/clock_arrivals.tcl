# Late arrival at SS of one clock at every register clock pin, with the clock
# path up to the port, one line a register (openroad, run by make
# clock-arrivals): arrival_ps x_um y_um register driver:master ... from the
# register's leaf driver up to the port. Used to find which branches set the
# skew and, on two databases of one netlist, how far the parasitics moved them.
foreach name {ARRIVALS_DB ARRIVALS_OUT} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "FAIL: $name is not set"
    exit 1
  }
}
if { ![file isfile $::env(ARRIVALS_DB)] } {
  puts "FAIL: no such file $::env(ARRIVALS_DB)"
  exit 1
}
set clock_name clk
if { [info exists ::env(ARRIVALS_CLOCK)] && $::env(ARRIVALS_CLOCK) != "" } {
  set clock_name $::env(ARRIVALS_CLOCK)
}
set_thread_count $::env(BACKEND_THREADS)
read_db $::env(ARRIVALS_DB)
source flow/corners.tcl
source scripts/report_clocks.tcl
set ::clock_tree_built 1
read_functional_sdc clock_arrivals_sdc.log
# Placement estimates first; a SPEF, where given, overrides them on every net
# that it holds, as in the ECO stages.
estimate_parasitics -placement
if { [info exists ::env(ARRIVALS_SPEF)] && $::env(ARRIVALS_SPEF) != "" } {
  if { ![file isfile $::env(ARRIVALS_SPEF)] } {
    puts "FAIL: no such file $::env(ARRIVALS_SPEF)"
    exit 1
  }
  foreach corner {ss ff} {
    read_spef -corner $corner $::env(ARRIVALS_SPEF)
  }
}
sta::worst_slack_cmd max

proc clock_path { inst } {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      break
    }
    set cell [$driver getInst]
    lappend path "[$cell getName]:[[$cell getMaster] getName]"
    set input ""
    foreach iterm [$cell getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] in {A CLK} } {
        set input $iterm
      }
    }
    if { $input == "" } {
      break
    }
    set net [$input getNet]
  }
  return $path
}

set out [open $::env(ARRIVALS_OUT) w]
set count 0
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if { [string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock] } {
    continue
  }
  set arrivals [clock_edge_arrivals $pin $clock_name]
  if { ![dict exists $arrivals ss max] } {
    continue
  }
  lassign [$inst getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts $out [format "%.1f %.2f %.2f %s %s" [dict get $arrivals ss max] [expr { double($x) / $dbu }] \
               [expr { double($y) / $dbu }] [$inst getName] [join [clock_path $inst] " "]]
  incr count
}
close $out
if { $count == 0 } {
  puts "FAIL: no register of $clock_name has an arrival at SS"
  exit 1
}
puts "clock arrivals: $count registers of $clock_name written to $::env(ARRIVALS_OUT)"
