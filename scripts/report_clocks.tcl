# Clock skew, insertion delay and macro clock lead of every clock, sourced into a timing session

# Early and late arrival of a clock's rising edge at a pin, in ps, by corner.
# Arrivals must be up to date, as after flop_clock_arrivals.
proc clock_edge_arrivals { pin clock_name } {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while { [$paths has_next] } {
      set path [$paths next]
      if { [regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock} [$path tag] -> corner clock] && $clock == $clock_name } {
        dict set found $corner $side [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
  }
  return $found
}

# Clock pins of the macros, as STA pins
proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      if { [get_property $pin is_clock] } {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Mean late arrival at a clock's flip-flops, in ps, by corner
proc flop_clock_arrivals { clock_name } {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock] } {
      continue
    }
    dict for {corner sides} [clock_edge_arrivals $pin $clock_name] {
      if { [dict exists $sides max] } {
        dict lappend arrivals $corner [dict get $sides max]
      }
    }
  }
  return $arrivals
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# The report
# Skew here is the spread of late arrivals at the flip-flops, without the
# common path credit that report_clock_skew gives, so it is the larger figure.
proc report_clock_tree { file_name } {
  set report [open $::env(REPORT_DIR)/$file_name w]
  set macro_pins [macro_clock_pins]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals [flop_clock_arrivals $name]
    dict for {corner values} $arrivals {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set average [mean $values]
      puts $report [format "clock %-7s corner %s flops %5d insertion_ps min %.1f mean %.1f max %.1f skew_ps %.1f" \
        $name $corner [llength $values] $low $average $high [expr { $high - $low }]]
      foreach pin $macro_pins {
        set macro [clock_edge_arrivals $pin $name]
        if { [dict exists $macro $corner max] } {
          set arrival [dict get $macro $corner max]
          puts $report [format "  macro %-40s corner %s arrival_ps %.1f lead_ps %.1f" [get_full_name $pin] $corner \
            $arrival [expr { $average - $arrival }]]
        }
      }
    }
  }
  puts $report ""
  close $report
  tee -append -file $::env(REPORT_DIR)/$file_name -quiet { report_clock_skew -setup -digits 1 }
  puts [exec cat $::env(REPORT_DIR)/$file_name]
}
