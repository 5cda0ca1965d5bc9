# Long-life grade for dfa_engine: derates, transition limits and trunk layers (tclsh)
# Usage: tclsh flow/grade.tcl OUT_DIR [LIMITS_FILE]

set out_dir [lindex $argv 0]
set limits_file [expr {[llength $argv] > 1 ? [lindex $argv 1] : "signoff/dfa_engine.limits.toml"}]
if {$out_dir eq ""} {
  puts stderr "usage: tclsh flow/grade.tcl OUT_DIR \[LIMITS_FILE\]"
  exit 2
}

proc fail {message} {
  puts stderr "grade: $message"
  exit 1
}

# Grade figures
set aging_data 1.04
set aging_gated_clock 1.06
set aging_sram_access 1.08
set max_transition_data 70
set max_transition_clock 45
set trunk_layers {M5 M6 M7}

# Locked limits
# The limits file is plain TOML with one value a key, so a line scan is enough.
proc lock_value {file table key} {
  set current ""
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    set line [string trim [regsub {\s+#.*$} $line ""]]
    if {[regexp {^\[\[?([^\]]+)\]\]?$} $line -> name]} {
      set current $name
    } elseif {$current eq $table && [regexp {^([\w.]+)\s*=\s*(.+)$} $line -> name value] && $name eq $key} {
      return [string trim $value {"}]
    }
  }
  return ""
}

if {![file readable $limits_file]} {
  fail "cannot read $limits_file"
}

# Keys that the lock leaves out stand at sign-off's floor.
set floors {}
proc floor_value {key} {
  global floors
  if {$floors eq ""} {
    if {[catch {exec signoff help limits} floors]} {
      fail "signoff help limits failed: $floors"
    }
  }
  if {![regexp -line "^$key = (\[0-9.\]+)" $floors -> value]} {
    fail "signoff help limits gives no floor for $key"
  }
  return $value
}

proc limit {table key} {
  global limits_file
  set value [lock_value $limits_file $table $key]
  if {$value eq ""} {
    set value [floor_value $key]
    puts "grade: $key not in $limits_file, sign-off floor $value"
  }
  if {![string is double -strict $value]} {
    fail "$table.$key in $limits_file is not a number: $value"
  }
  return $value
}

set ocv_percent [limit limits derate_percent]
# The SRAM figure builds on sign-off's own typical-view derate. The lock's
# figure already carries the aging, so it serves only as the bar.
set typical_view_percent [floor_value typical_view_derate_percent]
set locked_typical_view_percent [limit limits typical_view_derate_percent]
set locked_slew_ps [expr {[limit timing max_slew_ns] * 1000.0}]
set locked_clock_slew_ps [limit limits clock_slew_ps]
set top_layer [lock_value $limits_file routing top_layer]
if {$top_layer eq ""} {
  fail "routing.top_layer is missing from $limits_file"
}

# Kit Liberty
if {![info exists env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc read_liberty_text {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

# Smallest max_transition in a Liberty file, in ps
proc transition_limit_ps {path} {
  set text [read_liberty_text $path]
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    fail "$path has no time_unit of 1ps or 1ns"
  }
  set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
  set values [regexp -all -inline {max_transition\s*:\s*([0-9.]+)} $text]
  if {![llength $values]} {
    fail "$path gives no max_transition"
  }
  set least Inf
  foreach {match value} $values {
    set least [expr {min($least, $value * $scale)}]
  }
  return $least
}

set cell_libs [glob -nocomplain $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_{SS,TT,FF}_nldm_*.lib*]
if {[llength $cell_libs] < 45} {
  fail "found [llength $cell_libs] cell libraries in $lib_dir, expected the 5 groups x 3 Vt x 3 corners"
}
set kit_cell_limit_ps Inf
foreach path $cell_libs {
  set kit_cell_limit_ps [expr {min($kit_cell_limit_ps, [transition_limit_ps $path])}]
}

set macros {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64}
set kit_macro_limit_ps Inf
foreach macro $macros {
  set path $lib_dir/$macro.lib
  if {![file readable $path]} {
    fail "no Liberty view for $macro in $lib_dir"
  }
  set kit_macro_limit_ps [expr {min($kit_macro_limit_ps, [transition_limit_ps $path])}]
  set text [read_liberty_text $path]
  set access 0
  foreach {match table} [regexp -all -inline {cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^\}]*?values\s*\(([^)]*)\)} $text] {
    foreach value [regexp -all -inline {[0-9.]+} $table] {
      set access [expr {max($access, $value)}]
    }
  }
  if {$access == 0} {
    fail "$path gives no read access time"
  }
  dict set access_ps $macro [expr {round($access * 1000)}]
}

# Derived values
set ocv [expr {$ocv_percent / 100.0}]
set typical_view [expr {$typical_view_percent / 100.0}]
set derate_early [format %.3f [expr {1 - $ocv}]]
set derate_net_late [format %.3f [expr {1 + $ocv}]]
set derate_data_late [format %.3f [expr {(1 + $ocv) * $aging_data}]]
set derate_gated_clock_late [format %.3f [expr {(1 + $ocv) * $aging_gated_clock}]]
set derate_sram_late [format %.3f [expr {(1 + $typical_view) * $aging_sram_access}]]
set derate_sram_early [format %.3f [expr {2 - $derate_sram_late}]]

# Nothing may loosen the lock or the kit
set epsilon 1e-9
set problems {}
foreach {name value} [list data $derate_data_late gated_clock $derate_gated_clock_late net $derate_net_late] {
  if {$value < 1 + $ocv - $epsilon} {
    lappend problems "late $name derate $value is under the lock's derate_percent $ocv_percent"
  }
}
if {$derate_early > 1 - $ocv + $epsilon} {
  lappend problems "early derate $derate_early is above 1 - derate_percent $ocv_percent"
}
if {$derate_gated_clock_late < $derate_data_late - $epsilon} {
  lappend problems "gated clock derate $derate_gated_clock_late is under the data derate $derate_data_late"
}
set sram_margin [expr {100.0 * ($derate_sram_late - 1)}]
if {$sram_margin < $locked_typical_view_percent - $epsilon || 100.0 * (1 - $derate_sram_early) < $locked_typical_view_percent - $epsilon} {
  lappend problems "SRAM derates $derate_sram_late and $derate_sram_early are under the lock's typical_view_derate_percent $locked_typical_view_percent"
}
foreach {name value bound source} [list \
    data $max_transition_data $locked_slew_ps "the lock's max_slew_ns" \
    data $max_transition_data $kit_cell_limit_ps "the kit's cell Liberty" \
    data $max_transition_data $kit_macro_limit_ps "the kit's SRAM Liberty" \
    clock $max_transition_clock $locked_clock_slew_ps "the lock's clock_slew_ps" \
    clock $max_transition_clock $max_transition_data "the data limit" \
    clock $max_transition_clock $kit_cell_limit_ps "the kit's cell Liberty"] {
  if {$value > $bound + $epsilon} {
    lappend problems "$name max transition $value ps is above [format %g $bound] ps from $source"
  }
}
set top_index [string range $top_layer 1 end]
foreach layer $trunk_layers {
  if {![regexp {^M(\d+)$} $layer -> index] || $index > $top_index} {
    lappend problems "trunk layer $layer is above the lock's routing.top_layer $top_layer"
  }
}
if {[llength $problems]} {
  foreach problem $problems {
    puts stderr "grade: $problem"
  }
  fail "nothing written, the grade would loosen [llength $problems] limits"
}

# Grade SDC
file mkdir $out_dir
set sdc_path $out_dir/grade.sdc
set channel [open $sdc_path.tmp w]
puts $channel "# Generated by flow/grade.tcl from the ASAP7 kit and $limits_file; do not edit."
puts $channel "# Kit limits: cells [format %g $kit_cell_limit_ps] ps, SRAM views [format %g $kit_macro_limit_ps] ps."
foreach macro $macros {
  set access [dict get $access_ps $macro]
  puts $channel "# $macro access $access ps typical, [format %.0f [expr {$access * $derate_sram_late}]] ps derated."
}
puts $channel "
# Every cell and net
set_timing_derate -early $derate_early
set_timing_derate -late -net_delay $derate_net_late

# Cells, data and ungated clock
# The clock cells above the gates toggle every cycle and age at least as a data
# path does, so they take the data figure. Only a parked branch gets more.
set_timing_derate -late -cell_delay $derate_data_late

# SRAM macros, typical-only views"
foreach macro $macros {
  puts $channel "set_timing_derate -cell_delay -late $derate_sram_late \[get_lib_cells */$macro\]"
  puts $channel "set_timing_derate -cell_delay -early $derate_sram_early \[get_lib_cells */$macro\]"
}
puts $channel {
# Clock cells below clock gates
# The gates and every buffer or inverter under them are found afresh at each
# reading, because the clock tree adds cells after synthesis. The gate itself is
# included for its own CLK to GCLK arc.
proc grade_gated_clock_cells {} {
  set found {}
  set pending {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"] {
    dict set found [get_full_name $cell] $cell
    lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
  while {[llength $pending]} {
    set pending [lassign $pending driver]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if {[dict exists $found $name]} continue
      set lib_cell [get_lib_cells -quiet -of_objects $cell]
      if {$lib_cell eq ""} continue
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        dict set found $name $cell
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  return [dict values $found]
}
set grade_gated_cells [grade_gated_clock_cells]
puts "grade: [llength $grade_gated_cells] clock gates and clock cells below them"}
puts $channel "if {\[llength \$grade_gated_cells\]} {
  set_timing_derate -late -cell_delay -clock $derate_gated_clock_late \$grade_gated_cells
}

# Transition limits, every corner
set_max_transition $max_transition_data \[current_design\]
set_max_transition $max_transition_clock -clock_path \[all_clocks\]"
close $channel
file rename -force $sdc_path.tmp $sdc_path

# Flow settings
set mk_path $out_dir/grade.mk
set channel [open $mk_path.tmp w]
puts $channel "# Generated by flow/grade.tcl from the ASAP7 kit and $limits_file; do not edit.
CLOCK_TRUNK_LAYERS = $trunk_layers
MAX_TRANSITION_DATA_PS = $max_transition_data
MAX_TRANSITION_CLOCK_PS = $max_transition_clock
DERATE_DATA_LATE = $derate_data_late
DERATE_GATED_CLOCK_LATE = $derate_gated_clock_late
DERATE_SRAM_LATE = $derate_sram_late"
close $channel
file rename -force $mk_path.tmp $mk_path

puts "grade: data $derate_data_late, gated clock $derate_gated_clock_late, early $derate_early, nets $derate_net_late, SRAM $derate_sram_late/$derate_sram_early"
puts "grade: max transition $max_transition_data ps data, $max_transition_clock ps clock (kit [format %g $kit_cell_limit_ps] ps, SRAM [format %g $kit_macro_limit_ps] ps)"
puts "grade: wrote $sdc_path and $mk_path"
