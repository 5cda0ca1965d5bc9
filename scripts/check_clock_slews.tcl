# Slew on every clock-path pin against the SDC's clock limit, at one corner in one mode
#
# OpenSTA's slew check does not report the clock_path limit of
# set_max_transition at the pins of the clock tree, and neither does the
# sign-off command's electrical check. This check reads the routed database
# and its parasitics at one corner, with one mode's SDC, takes every pin
# that a clock reaches (OpenSTA's clock network: ports, tree buffers and
# inverters, clock gates, register and macro clock pins) and fails on any
# whose slew, rise or fall, is over the limit.
#
# Environment:
#   DESIGN_DB   routed database (.odb), or a DEF read with LEFS
#   LEFS        technology LEF first, then cell LEFs (DEF input only)
#   LIBS        Liberty files of the corner
#   SDC         the mode's constraints
#   PARASITICS  a SPEF file, or "placement" to estimate from placement
#               (small test cases only; the layer RC comes from RC_SCRIPT)
#   RC_SCRIPT   script that sets the layer RC, for "placement"
#   LIMIT_PS    the SDC's clock-path transition limit in ps
#   LABEL       mode/corner, for the report
#   REPORT      optional file for the list of pins over the limit

proc fail { message } {
  puts "FAIL: $message"
  exit 1
}

foreach name {DESIGN_DB LIBS SDC PARASITICS LIMIT_PS LABEL} {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
  }
}
set label $::env(LABEL)
set limit $::env(LIMIT_PS)
if { ![string is double -strict $limit] || $limit <= 0 } {
  fail "$label: limit '$limit' is not a positive number of ps"
}
foreach path [concat $::env(LIBS) [list $::env(DESIGN_DB) $::env(SDC)]] {
  if { ![file isfile $path] } {
    fail "$label: no such file $path"
  }
}

if { [file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl] } {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
if { [string match *.def $::env(DESIGN_DB)] } {
  if { ![info exists ::env(LEFS)] || [llength $::env(LEFS)] == 0 } {
    fail "$label: a DEF input needs LEFS"
  }
  foreach lef $::env(LEFS) {
    if { ![file isfile $lef] } {
      fail "$label: no such file $lef"
    }
    read_lef $lef
  }
  read_def $::env(DESIGN_DB)
} else {
  read_db $::env(DESIGN_DB)
}
if { [ord::get_db_block] == "NULL" } {
  fail "$label: no block in $::env(DESIGN_DB)"
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
if { [llength [all_clocks]] == 0 } {
  fail "$label: $::env(SDC) defines no clock"
}
set_propagated_clock [all_clocks]

if { $::env(PARASITICS) == "placement" } {
  if { ![info exists ::env(RC_SCRIPT)] || ![file isfile $::env(RC_SCRIPT)] } {
    fail "$label: placement parasitics need RC_SCRIPT"
  }
  source $::env(RC_SCRIPT)
  estimate_parasitics -placement
} else {
  if { ![file isfile $::env(PARASITICS)] } {
    fail "$label: no such file $::env(PARASITICS)"
  }
  if { [catch { read_spef $::env(PARASITICS) } message] } {
    fail "$label: $::env(PARASITICS) could not be read: $message"
  }
}

# Clock-path pins: every cell pin that a clock reaches (OpenSTA's clock
# network), nets' drivers and loads alike
sta::find_timing
set block [ord::get_db_block]
set pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] && ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    if { [llength [get_property $pin clocks]] > 0 } {
      lappend pins $pin
    }
  }
}
if { [llength $pins] == 0 } {
  fail "$label: no pin on a clock path"
}

# Slews come in the user time unit (the first Liberty's, ps for ASAP7).
set ps_per_unit [expr { [sta::time_ui_sta 1.0] / 1e-12 }]
set over {}
set worst_slew 0.0
set worst_pin ""
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if { $slew == "" || ![string is double -strict $slew] } {
    fail "$label: no slew at [get_full_name $pin]"
  }
  set slew_ps [expr { $slew * $ps_per_unit }]
  if { $slew_ps > $worst_slew } {
    set worst_slew $slew_ps
    set worst_pin [get_full_name $pin]
  }
  if { $slew_ps > $limit } {
    lappend over [list [get_full_name $pin] $slew_ps]
  }
}
set over [lsort -real -decreasing -index 1 $over]
if { [info exists ::env(REPORT)] && $::env(REPORT) != "" } {
  set channel [open $::env(REPORT) w]
  puts $channel "# clock-path pins over $limit ps at $label"
  foreach item $over {
    puts $channel [format "%s %.2f" {*}$item]
  }
  close $channel
}
puts [format "clock slews %s: %d pins on clock paths, worst %.2f ps at %s, limit %g ps" \
        $label [llength $pins] $worst_slew $worst_pin $limit]
if { [llength $over] > 0 } {
  foreach item [lrange $over 0 9] {
    puts [format "  over: %s %.2f ps" {*}$item]
  }
  fail [format "%s: %d clock-path pins over %g ps, worst %s %.2f ps" $label [llength $over] $limit \
          {*}[lindex $over 0]]
}
puts "PASS: $label: no clock-path pin over $limit ps"
