# Liberty views against our own timing of the routed database, one corner a session, or the table of all corners

set design dfa_engine
set setup_port {s_axis_tdata[0]}
set output_port m_axis_tvalid
set clock_ports {clk cfg_clk mem_clk}

# Table of all corners
# With VIEWS_TABLE set, the rows that the corner sessions wrote are put into
# one reStructuredText page, and no design is read.
proc wrap { text { indent "" } } {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if { $line != "" && [string length "$indent$line $word"] > 76 } {
      lappend lines $line
      set line $word
    } else {
      set line [string trim "$line $word"]
    }
  }
  lappend lines $line
  return [join $lines "\n$indent"]
}

proc figure_text { kind value } {
  if { $value == "" } {
    return ""
  }
  return [format [expr { $kind == "capacitance" ? "%.3f" : "%.1f" }] $value]
}

proc table_line { widths cells } {
  return [string trimright [join [lmap width $widths text $cells { format %-*s $width $text }] " "]]
}

proc span { values } {
  set low [format %.1f [tcl::mathfunc::min {*}$values]]
  set high [format %.1f [tcl::mathfunc::max {*}$values]]
  return [expr { $low == $high ? $low : "$low to $high" }]
}

proc write_table { path corners source spot_dir } {
  set rows {}
  set notes {}
  foreach corner $corners {
    set file_name $spot_dir/spot_$corner.txt
    if { ![file isfile $file_name] } {
      error "no rows for corner $corner: $file_name is missing"
    }
    set channel [open $file_name]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    foreach line $lines {
      switch -- [lindex $line 0] {
        database { dict set notes database [lrange $line 1 end] }
        macro_paths { dict set notes $corner [lrange $line 1 end] }
        row { lappend rows [linsert [lrange $line 1 end] 0 $corner] }
      }
    }
  }
  if { [llength $rows] != 5 * [llength $corners] } {
    error "expected 5 rows per corner, found [llength $rows]"
  }
  lassign [dict get $notes database] database stamp

  # Differences by kind of figure
  set gaps [dict create setup {} output {} capacitance {} signed {}]
  set estimates 0
  foreach row $rows {
    lassign $row corner kind figure model modelled signed slack_model slack_own estimate
    dict lappend gaps $kind [expr { $modelled - $model }]
    if { $kind != "capacitance" } {
      dict lappend gaps signed [expr { $signed - $model }]
    }
    incr estimates $estimate
  }
  set crossings 0
  foreach corner $corners {
    lassign [dict get $notes $corner] into_macros out_of_macros
    incr crossings [expr { $into_macros + $out_of_macros }]
  }

  set widths {6 40 8 10 10 8 8}
  set rule [join [lmap width $widths { string repeat = $width }] " "]
  set table [list $rule \
    [table_line $widths {Corner Figure Model As As Slack, Slack,}] \
    [table_line $widths {{} {} {} modelled {signed off} model own}] \
    $rule]
  foreach row $rows {
    lassign $row corner kind figure model modelled signed slack_model slack_own estimate
    lappend table [table_line $widths [list [string toupper $corner] "$figure[expr { $estimate ? { (e)} : {} }]" \
      [figure_text $kind $model] [figure_text $kind $modelled] [figure_text $kind $signed] \
      [figure_text $kind $slack_model] [figure_text $kind $slack_own]]]
  }
  lappend table $rule

  if { $crossings == 0 } {
    set macro_text "No path runs from an input port to a macro or from a macro to an output
      port at any corner, so none of the figures below rests on the SRAM views."
  } else {
    set macro_text "Some paths run between a port and a macro. The SS and FF figures on them
      are marked (e) as estimates, $estimates in the table."
  }
  set setup_gap [tcl::mathfunc::max {*}[lmap gap [dict get $gaps setup] { expr { abs($gap) } }]]
  set capacitance_gap [tcl::mathfunc::max {*}[lmap gap [dict get $gaps capacitance] { expr { abs($gap) } }]]
  if { $setup_gap < 0.1 && $capacitance_gap < 0.01 } {
    set agreement "As modelled, our own setup figures and clock pin capacitances equal the
      model's to within 0.1 ps and 0.01 fF."
  } else {
    set agreement "As modelled, our own setup figures differ from the model's by up to
      [format %.1f $setup_gap] ps and the clock pin capacitances by up to [format %.2f $capacitance_gap] fF."
  }
  append agreement " Our own clock to output is [span [dict get $gaps output]] ps later than the
    model's. The model takes the load dependence of that arc from its driver cell's table, so the
    block's own wire from the driver to the pin drops out of the load."
  set derates "As signed off, our own figures are [span [dict get $gaps signed]] ps larger than the
    model's. The difference is the grade's derates, which ``write_timing_model`` sets aside, and to
    a lesser part the BUFx2 input drivers, which the views leave out because the chip times its own
    drivers. The chip's timing must therefore apply the grade's derates to the model's arcs, or the
    block will look up to [format %.1f [tcl::mathfunc::max {*}[dict get $gaps signed]]] ps faster
    at its ports than it is signed off."

  set channel [open $path w]
  puts $channel "Hand-off timing views against the routed database
=================================================

[wrap "The block is handed off with a Liberty timing model at each of SS, TT
  and FF. Each model is written by ``write_timing_model`` from the routed
  database and its SPEF, one corner a session. Here a few of their arcs are
  compared with our own STA of the same database, cell libraries and SPEF at
  the same corner."]

[wrap "The figures come from $source, that is ``build/dfa_engine/$database``
  of $stamp. This page is written by ``make views-table``, which runs
  ``scripts/liberty_spot_check.tcl`` once per corner and then once more for
  the table. The same command regenerates it whenever the database changes."]

Figures
-------

[wrap "Our own STA is given under two conditions. *As modelled* is the
  functional SDC without its input driving cells and without any timing
  derate, the conditions that the model is written under. *As signed off* is
  the full functional SDC with the grade's derates and the BUFx2 input
  drivers."]

* [wrap "The setup figure is the model's setup constraint from the port to the
  ``clk`` pin, that is the data path less the capture clock latency plus the
  register's setup time, the worse of rise and fall." "  "]
* [wrap "Clock to output is taken from the ``clk`` pin at the SDC's load, the
  worse of rise and fall." "  "]
* [wrap "A clock pin's capacitance is the load of its port net at the corner,
  pin and wire, in fF. All other figures are in ps." "  "]
* [wrap "Own slack is the slack at the port as signed off, against the port
  budgets of the dfa_engine specification, section Clocks. The model's slack
  is what a chip-level STA with the model would find against the same
  budget, which is the own slack moved by the difference of the figures." "  "]

[wrap "The fakeram Liberty files have one typical corner, which is read at
  every corner. An SS or FF figure on a path through a macro therefore rests
  on the typical SRAM view and is only an estimate. $macro_text"]

[join $table \n]

[wrap $agreement]

[wrap $derates]"
  close $channel
}

if { [info exists ::env(VIEWS_TABLE)] } {
  write_table $::env(VIEWS_TABLE) $::env(VIEW_CORNERS) $::env(VIEWS_SOURCE) $::env(SPOT_DIR)
  puts "liberty_spot_check: wrote $::env(VIEWS_TABLE)"
  exit 0
}

# One corner
set_thread_count $::env(BACKEND_THREADS)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

set corner $::env(VIEW_CORNER)
set cell_libs [dict get [dict create ss $::env(SYNTH_LIBS) tt $::env(TYPICAL_LIBS) ff $::env(FAST_LIBS)] $corner]
foreach lib [concat $cell_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
set database $::env(FLOW_DIR)/6_final.odb
set model_file $::env(FLOW_DIR)/views/${design}_$corner.lib
foreach file_name [list $database $::env(FLOW_DIR)/6_final.spef $model_file] {
  if { ![file isfile $file_name] } {
    error "no such file $file_name"
  }
}
read_db $database
read_spef $::env(FLOW_DIR)/6_final.spef

# Constraints, drivers and derates
# The SDC is read once, with its derates and without its driving cells, as
# the views were written. Both kinds of command are recorded, so that the
# derates can be removed for the modelled conditions and everything replayed
# for the signed-off ones.
set held {}
rename set_driving_cell sdc_set_driving_cell
rename set_timing_derate sdc_set_timing_derate
proc set_driving_cell { args } {
  lappend ::held [list set_driving_cell {*}$args]
}
proc set_timing_derate { args } {
  lappend ::held [list set_timing_derate {*}$args]
  sdc_set_timing_derate {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
rename set_driving_cell {}
rename set_timing_derate {}
rename sdc_set_driving_cell set_driving_cell
rename sdc_set_timing_derate set_timing_derate
if { ![string match "*set_timing_derate*" $held] || ![string match "*set_driving_cell*" $held] } {
  error "the SDC set no derate or no driving cell, so the two conditions would be the same"
}

# Model figures
# The model is read as text, because its cell has the same name as the
# design loaded here.
proc group_body { text at } {
  set open [string first "\{" $text $at]
  set depth 0
  set length [string length $text]
  for { set index $open } { $index < $length } { incr index } {
    set character [string index $text $index]
    if { $character == "\{" } {
      incr depth
    } elseif { $character == "\}" } {
      incr depth -1
      if { $depth == 0 } {
        return [string range $text [expr { $open + 1 }] [expr { $index - 1 }]]
      }
    }
  }
  error "unbalanced group at character $at"
}

proc model_pin { text pin } {
  set at [string first "pin(\"$pin\")" $text]
  if { $at < 0 } {
    error "the model has no pin $pin"
  }
  return [group_body $text $at]
}

proc model_timing { pin_body related type } {
  set at 0
  while { [set at [string first "timing()" $pin_body $at]] >= 0 } {
    set body [group_body $pin_body $at]
    if { [regexp "related_pin\\s*:\\s*\"$related\"" $body] && [regexp "timing_type\\s*:\\s*$type\\s*;" $body] } {
      return $body
    }
    incr at [string length $body]
  }
  error "the model has no $type arc from $related"
}

proc numbers { body key } {
  if { ![regexp "$key\\(\"(\[^\"\]*)\"\\)" $body -> text] } {
    error "no $key in the model table"
  }
  return [lmap value [split $text ,] { string trim $value }]
}

# A load between the table's first and last points is interpolated, and one
# outside them extrapolated from the nearest two, as STA does.
proc table_at { timing table load } {
  set body [group_body $timing [string first "$table\(" $timing]]
  set loads [numbers $body index_1]
  set delays [numbers $body values]
  set last [expr { [llength $loads] - 2 }]
  for { set index 0 } { $index < $last && $load > [lindex $loads [expr { $index + 1 }]] } { incr index } {}
  lassign [lrange $loads $index [expr { $index + 1 }]] load0 load1
  lassign [lrange $delays $index [expr { $index + 1 }]] delay0 delay1
  return [expr { $delay0 + ($delay1 - $delay0) * ($load - $load0) / ($load1 - $load0) }]
}

proc scalar { timing table } {
  return [lindex [numbers [group_body $timing [string first "$table\(" $timing]] values] 0]
}

set channel [open $model_file]
set model_text [read $channel]
close $channel
set output_load [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $output_port] max]]

set timing [model_timing [model_pin $model_text $setup_port] clk setup_rising]
set model_setup [expr { max([scalar $timing rise_constraint], [scalar $timing fall_constraint]) }]
set timing [model_timing [model_pin $model_text $output_port] clk rising_edge]
set model_output [expr { max([table_at $timing cell_rise $output_load], [table_at $timing cell_fall $output_load]) }]
set model_caps [dict create]
foreach clock $clock_ports {
  regexp {capacitance\s*:\s*([-0-9.eE+]+)} [model_pin $model_text $clock] -> cap
  dict set model_caps $clock $cap
}

# Own figures
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macro_masters [$master getName]
    }
  }
}

proc through_macro { path } {
  foreach pin [$path pins] {
    if { ![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $::macro_masters } {
      return 1
    }
  }
  return 0
}

proc ps { seconds } {
  return [sta::time_sta_ui $seconds]
}

# The setup constraint as the model defines it: data path from the port,
# less the capture clock latency, plus the check's margin, the worst over
# every endpoint and both edges.
proc own_setup { port } {
  set worst ""
  set slack ""
  set macro 0
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1] {
      if { ![$path_end is_check] } {
        continue
      }
      set path [$path_end path]
      set setup [ps [expr { [$path_end data_arrival_time] - [[$path start_path] arrival]
                            - [$path_end target_clk_delay] + [$path_end margin] }]]
      if { $worst == "" || $setup > $worst } {
        set worst $setup
      }
      if { $slack == "" || [ps [$path_end slack]] < $slack } {
        set slack [ps [$path_end slack]]
      }
      set macro [expr { $macro || [through_macro $path] }]
    }
  }
  if { $worst == "" } {
    error "no setup check from $port"
  }
  return [list $worst $slack $macro]
}

proc own_clock_to_output { port } {
  set worst ""
  set slack ""
  set macro 0
  foreach edge {rise fall} {
    foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay max \
                        -group_path_count 1 -endpoint_path_count 1] {
      set clock_edge [lindex [[$path_end target_clk] waveform] 0]
      set delay [ps [expr { [$path_end data_arrival_time] - $clock_edge }]]
      if { $worst == "" || $delay > $worst } {
        set worst $delay
      }
      if { $slack == "" || [ps [$path_end slack]] < $slack } {
        set slack [ps [$path_end slack]]
      }
      set macro [expr { $macro || [through_macro [$path_end path]] }]
    }
  }
  if { $worst == "" } {
    error "no path to $port"
  }
  return [list $worst $slack $macro]
}

proc own_capacitance { port } {
  set net [[[sta::find_pin $port] term] net]
  return [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]]
}

proc own_figures {} {
  set figures [dict create]
  dict set figures setup [own_setup $::setup_port]
  dict set figures output [own_clock_to_output $::output_port]
  foreach clock $::clock_ports {
    dict set figures $clock [list [own_capacitance $clock] "" 0]
  }
  return $figures
}

unset_timing_derate
set modelled [own_figures]
foreach command $held {
  {*}$command
}
set signed [own_figures]

# Paths between ports and macros
set macro_cells [get_cells -filter "ref_name =~ fake*"]
if { [llength $macro_cells] != 8 } {
  error "found [llength $macro_cells] macros, expected 8"
}
set macro_inputs [get_pins -of_objects $macro_cells -filter "direction == input"]
set macro_outputs [get_pins -of_objects $macro_cells -filter "direction == output"]
if { [llength [find_timing_paths -to $macro_inputs -path_delay max -group_path_count 1]] == 0
     || [llength [find_timing_paths -through $macro_outputs -path_delay max -group_path_count 1]] == 0 } {
  error "no timed path into or out of the macros, so the search between ports and macros means nothing"
}
set into_macros [llength [find_timing_paths -from [all_inputs] -to $macro_inputs -path_delay max \
                            -group_path_count 1 -endpoint_path_count 1]]
set out_of_macros [llength [find_timing_paths -through $macro_outputs -to [all_outputs] -path_delay max \
                              -group_path_count 1 -endpoint_path_count 1]]

# Rows
# An SS or FF figure on a path through a macro rests on the typical-only
# SRAM view and is marked as an estimate.
set rows [dict create \
  setup [list setup "$setup_port setup to clk" $model_setup] \
  output [list output "$output_port clock to output, [format %g $output_load] fF" $model_output]]
foreach clock $clock_ports {
  dict set rows $clock [list capacitance "$clock capacitance" [dict get $model_caps $clock]]
}
file mkdir $::env(SPOT_DIR)
set channel [open $::env(SPOT_DIR)/spot_$corner.txt w]
puts $channel [list database [file tail $database] [clock format [file mtime $database] -format "%Y-%m-%d %H:%M"]]
puts $channel [list macro_paths $into_macros $out_of_macros]
dict for {key row} $rows {
  lassign $row kind figure model
  lassign [dict get $modelled $key] own_modelled
  lassign [dict get $signed $key] own_signed slack_own macro
  set slack_model [expr { $slack_own == "" ? "" : $slack_own + $own_signed - $model }]
  set estimate [expr { $macro && $corner != "tt" }]
  puts $channel [list row $kind $figure $model $own_modelled $own_signed $slack_model $slack_own $estimate]
  puts [format "%-2s %-46s model %8.2f  as modelled %8.2f  as signed off %8.2f" $corner $figure $model $own_modelled $own_signed]
}
close $channel
puts "liberty_spot_check: $corner: $into_macros input-to-macro and $out_of_macros macro-to-output path groups"
