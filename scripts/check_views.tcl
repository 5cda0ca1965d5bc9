# Read-back of the hand-off views: Liberty, abstract LEF, netlist, SDC and GDS

set failures {}
set passes 0

proc fail { message } {
  lappend ::failures $message
  puts "FAIL: $message"
}

proc expect { condition passed failed } {
  if { [uplevel 1 [list expr $condition]] } {
    incr ::passes
    puts "ok: $passed"
  } else {
    fail $failed
  }
}

proc view_file { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) == "" } {
    fail "$variable is not set"
    return ""
  }
  foreach path $::env($variable) {
    if { ![file isfile $path] } {
      fail "no such file $path"
      return ""
    }
  }
  return $::env($variable)
}

proc absent { names reference } {
  set missing {}
  foreach name $names {
    if { $name ni $reference } {
      lappend missing $name
    }
  }
  return $missing
}

# The reader's own message, which tee kept from the log
proc first_error { messages fallback } {
  set line [lindex [regexp -inline -line {^.*ERROR.*$} $messages] 0]
  return [expr { $line == "" ? $fallback : [string trim $line] }]
}

proc setting { name } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "$name is not set"
    return ""
  }
  return $::env($name)
}

# VIEW_PARTS names the views to check. The bad cases give one view only, and
# the real run checks all five.
set parts {lib lef netlist sdc gds}
if { [info exists ::env(VIEW_PARTS)] } {
  set parts $::env(VIEW_PARTS)
}
foreach part $parts {
  if { $part ni {lib lef netlist sdc gds} } {
    fail "unknown view part $part"
  }
}
set design dfa_engine
set macro_counts [dict create fakeram_256x128 5 fakeram7_256x32 2 fakeregfile_64x64 1]
set clocks {clk cfg_clk mem_clk}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# Views older than the database they were written from
if { [info exists ::env(VIEW_DATABASE)] } {
  set database [view_file VIEW_DATABASE]
  if { $database != "" } {
    set stale {}
    foreach variable {VIEW_LIBS VIEW_LEF VIEW_NETLIST VIEW_SDC VIEW_GDS} {
      if { [info exists ::env($variable)] } {
        foreach path $::env($variable) {
          if { [file isfile $path] && [file mtime $path] < [file mtime $database] } {
            lappend stale $path
          }
        }
      }
    }
    expect { [llength $stale] == 0 } "views newer than $database" "views older than $database: $stale"
  }
}

# Side of each signal pin, as flow/pins.tcl places them
proc expected_side { name } {
  if { $name in $::clocks || $name == "mem_rst_n" } {
    return north
  }
  if { [string match s_axis_* $name] || [string match m_axis_* $name] } {
    return west
  }
  if { [string match mem_* $name] } {
    return east
  }
  return north
}

proc nearest_side { box width height } {
  set distances [dict create \
    west [$box xMin] east [expr { $width - [$box xMax] }] \
    south [$box yMin] north [expr { $height - [$box yMax] }]]
  set side west
  dict for {name distance} $distances {
    if { $distance < [dict get $distances $side] } {
      set side $name
    }
  }
  return [list $side [dict get $distances $side]]
}

# Abstract LEF
# Read into a database of its own, because the netlist below links a
# module of the same name.
set lef_pins {}
set lef_size {}
if { "lef" in $parts } {
  set tech_lef [view_file TECH_LEF]
  set abstract [view_file VIEW_LEF]
  set horizontal [setting PIN_LAYERS_HORIZONTAL]
  set vertical [setting PIN_LAYERS_VERTICAL]
  set master NULL
  if { $tech_lef != "" && $abstract != "" } {
    set lef_db [odb::dbDatabase_create]
    odb::read_lef $lef_db $tech_lef
    if { [catch { odb::read_lef $lef_db $abstract } message] } {
      fail "cannot read $abstract: $message"
    } else {
      set master [$lef_db findMaster $design]
    }
    if { $master == "NULL" } {
      fail "$abstract has no macro $design"
    }
  }
  if { $master != "NULL" } {
    set dbu [[$lef_db getTech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    set lef_size [list [expr { double($width) / $dbu }] [expr { double($height) / $dbu }]]
    puts "LEF $abstract: $design [join $lef_size { x }] um, [llength [$master getMTerms]] pins"
    expect { [$master getType] == "BLOCK" } "class BLOCK" "$design is of class [$master getType], expected BLOCK"

    # Signal pins: side, edge and layer
    set misplaced 0
    set power_layers [dict create POWER {} GROUND {}]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set type [$mterm getSigType]
      set boxes {}
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
      if { [llength $boxes] == 0 } {
        fail "pin $name has no shape"
        continue
      }
      if { $type == "POWER" || $type == "GROUND" } {
        foreach box $boxes {
          dict lappend power_layers $type [[$box getTechLayer] getName]
        }
        continue
      }
      lappend lef_pins $name
      set want [expected_side $name]
      set layers [expr { $want == "north" ? $vertical : $horizontal }]
      foreach box $boxes {
        lassign [nearest_side $box $width $height] side distance
        set layer [[$box getTechLayer] getName]
        if { $side != $want } {
          fail "pin $name is on the $side side, expected $want"
          incr misplaced
        } elseif { $distance != 0 } {
          fail "pin $name stops [expr { double($distance) / $dbu }] um short of the $side edge"
          incr misplaced
        }
        if { $layer ni $layers } {
          fail "pin $name is on $layer, expected one of $layers on the $want side"
          incr misplaced
        }
      }
      if { $name == "clk" } {
        set box [lindex $boxes 0]
        set offset [expr { abs(([$box xMin] + [$box xMax]) / 2.0 - $width / 2.0) }]
        expect { $offset <= 0.05 * $width } "clk at the north centre" \
          "clk is [format %.1f [expr { $offset / $dbu }]] um from the north centre"
      }
    }
    expect { $misplaced == 0 } "[llength $lef_pins] signal pins on their sides and layers" \
      "$misplaced signal pin shapes off their side, edge or layers"

    # Power pins
    foreach {type net} {POWER VDD GROUND VSS} {
      set layers [lsort -unique [dict get $power_layers $type]]
      if { [llength $layers] == 0 } {
        fail "no $net pin"
        continue
      }
      expect { "M9" in $layers && [llength [absent $layers {M8 M9}]] == 0 } "$net pin on [join $layers {, }]" \
        "$net pin is on [join $layers {, }], expected M9 and at most M8 besides"
      if { "M8" ni $layers } {
        puts "note: $net has no M8 pin shape"
      }
    }

    # Obstructions
    # Each signal layer must be blocked over at least 95% of the block's width
    # and height, because the chip router sees nothing else inside it.
    set spans [dict create]
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if { [dict exists $spans $layer] } {
        lassign [dict get $spans $layer] x0 y0 x1 y1
        dict set spans $layer [list [expr { min($x0, [$box xMin]) }] [expr { min($y0, [$box yMin]) }] \
          [expr { max($x1, [$box xMax]) }] [expr { max($y1, [$box yMax]) }]]
      } else {
        dict set spans $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if { ![dict exists $spans $layer] } {
        fail "no obstruction on $layer"
        continue
      }
      lassign [dict get $spans $layer] x0 y0 x1 y1
      set covered [expr { min(double($x1 - $x0) / $width, double($y1 - $y0) / $height) }]
      expect { $covered >= 0.95 } "obstruction on $layer" \
        [format "obstruction on %s spans only %.0f%% of the block" $layer [expr { 100 * $covered }]]
    }
    puts "note: obstructions also on [join [lsort [lsearch -all -inline -not [dict keys $spans] {M[1-7]}]] {, }]"
  }
}

# Netlist against the kit and macro LEFs, at the slow corner
set netlist_ports {}
set linked 0
if { "netlist" in $parts || "sdc" in $parts } {
  set netlist [view_file VIEW_NETLIST]
  set kit_lefs [concat [view_file TECH_LEF] [view_file CELL_LEFS] [view_file MACRO_LEFS]]
  set kit_libs [concat [view_file SYNTH_LIBS] [view_file MACRO_LIBS]]
  if { $netlist != "" && [llength $kit_lefs] >= 3 && [llength $kit_libs] >= 2 } {
    foreach lef $kit_lefs {
      read_lef $lef
    }
    foreach lib $kit_libs {
      read_liberty $lib
    }
    if { [catch { read_verilog $netlist; link_design $design } message] } {
      fail "cannot link $design from $netlist: $message"
    } else {
      set linked 1
    }
  }
  if { $linked } {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
      if { [$bterm getSigType] ni {POWER GROUND} } {
        lappend netlist_ports [$bterm getName]
      }
    }
    set found [dict create]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] isBlock] } {
        dict incr found [[$inst getMaster] getName]
      }
    }
    puts "netlist $netlist: [llength [$block getInsts]] instances, [llength $netlist_ports] ports"
    set found [lsort -stride 2 $found]
    expect { $found == [lsort -stride 2 $macro_counts] } "netlist macros $found" \
      "netlist macros $found, expected [lsort -stride 2 $macro_counts]"
    if { [llength $lef_pins] > 0 } {
      set missing [absent $netlist_ports $lef_pins]
      set extra [absent $lef_pins $netlist_ports]
      expect { [llength $missing] == 0 && [llength $extra] == 0 } "LEF pins match the netlist ports" \
        "LEF and netlist ports differ: [lrange $missing 0 4] missing from the LEF, [lrange $extra 0 4] not in the netlist"
    }
  }
}

# SDC against the netlist
# OpenSTA only warns about a name that matches nothing, so any warning fails.
if { "sdc" in $parts } {
  set sdc [view_file VIEW_SDC]
  if { $sdc != "" && $linked } {
    set messages ""
    if { [catch { tee -quiet -variable messages [list read_sdc $sdc] } message] } {
      fail "cannot read $sdc: [first_error $messages $message]"
    } else {
      set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
      foreach warning [lrange $warnings 0 9] {
        puts $warning
      }
      expect { [llength $warnings] == 0 } "SDC read without warnings" \
        "[llength $warnings] warnings while reading $sdc"
      set defined [lsort [lmap clock [all_clocks] { get_name $clock }]]
      expect { $defined == [lsort $clocks] } "SDC clocks $defined" "SDC clocks are $defined, expected [lsort $clocks]"
    }
  } elseif { $sdc != "" } {
    fail "the SDC cannot be read without the netlist"
  }
}

# Liberty models
# Every corner's cell must carry the netlist's ports, clock pins, setup and
# hold checks and clock-to-output arcs.
if { "lib" in $parts } {
  foreach lib [view_file VIEW_LIBS] {
    set library [file rootname [file tail $lib]]
    set messages ""
    if { [catch { tee -quiet -variable messages [list read_liberty $lib] } message] } {
      fail "cannot read $lib: [first_error $messages $message]"
      continue
    }
    set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR|Warning|Error).*$} $messages]
    expect { [llength $warnings] == 0 } "$library read without warnings" \
      "[llength $warnings] warnings while reading $lib: [lindex $warnings 0]"
    set cell [get_lib_cells -quiet $library/$design]
    if { $cell == "" } {
      fail "$lib has no cell $design in library $library"
      continue
    }
    set bits {}
    foreach pin [get_lib_pins $library/$design/*] {
      if { ![$pin is_bus] } {
        lappend bits [get_name $pin]
      }
    }
    set roles [dict create]
    foreach arc_set [$cell timing_arc_sets] {
      dict incr roles [$arc_set role]
    }
    puts "$library: [llength $bits] pins, arcs [join [lmap {role count} $roles { list $role $count }] {, }]"
    expect { [llength $bits] > 0 } "$library has pins" "$library/$design has no pins"
    foreach role {setup hold {Reg Clk to Q}} {
      expect { [dict exists $roles $role] } "$library has $role arcs" "$library/$design has no $role arc"
    }
    foreach clock $clocks {
      set pin [get_lib_pins -quiet $library/$design/$clock]
      expect { $pin != "" && [get_property $pin is_clock] } "$library $clock is a clock pin" \
        "$library/$design/$clock is missing or not a clock pin"
    }
    if { [llength $netlist_ports] > 0 } {
      # write_timing_model gives the supply ports as plain inputs without
      # arcs, not as pg_pin groups, so they are allowed beside the netlist's.
      set missing [absent $netlist_ports $bits]
      set extra [absent $bits [concat $netlist_ports VDD VSS]]
      expect { [llength $missing] == 0 && [llength $extra] == 0 } "$library pins match the netlist ports" \
        "$library pins differ from the netlist ports: [lrange $missing 0 4] missing, [lrange $extra 0 4] not in the netlist"
    }
  }
}

# GDS
# KLayout reads the stream in PYTHON_EXE. The macros are empty
# abstract cells, so they are counted as instances of the top cell.
if { "gds" in $parts } {
  set gds [view_file VIEW_GDS]
  set python [setting PYTHON_EXE]
  set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
print("tops", " ".join(cell.name for cell in layout.top_cells()))
top = layout.cell(sys.argv[2])
if top is not None:
    box = top.bbox()
    print("size", box.left * layout.dbu, box.bottom * layout.dbu, box.right * layout.dbu, box.top * layout.dbu)
    counts = {}
    for inst in top.each_inst():
        counts[inst.cell.name] = counts.get(inst.cell.name, 0) + inst.size()
    for name, count in sorted(counts.items()):
        print("instances", name, count)
  }
  if { $gds != "" && $python != "" } {
    if { [catch { exec $python - $gds $design << $reader 2>@1 } output] } {
      fail "cannot read $gds: [lindex [split [string trim $output] \n] end]"
    } else {
      set tops {}
      set instances [dict create]
      set gds_box {}
      foreach line [split $output \n] {
        switch -- [lindex $line 0] {
          tops { set tops [lrange $line 1 end] }
          size { set gds_box [lrange $line 1 end] }
          instances { dict set instances [lindex $line 1] [lindex $line 2] }
        }
      }
      puts "GDS $gds: top cells $tops, [dict size $instances] masters under $design"
      if { $design ni $tops } {
        fail "$gds has no top cell $design (top cells: $tops)"
      } else {
        set macros 0
        dict for {name count} $instances {
          if { [regexp {^fake(ram|regfile)} $name] } {
            incr macros $count
            if { ![dict exists $macro_counts $name] } {
              fail "$gds places $count of an unexpected macro $name"
            }
          }
        }
        dict for {name want} $macro_counts {
          set count [expr { [dict exists $instances $name] ? [dict get $instances $name] : 0 }]
          expect { $count == $want } "$count $name" "$name: $count instances, expected $want"
        }
        expect { $macros == 8 } "8 macro instances in the GDS" "$macros macro instances in the GDS, expected 8"
        if { [llength $lef_size] == 2 } {
          lassign $gds_box x0 y0 x1 y1
          lassign $lef_size lef_width lef_height
          expect { abs($x0) < 0.001 && abs($y0) < 0.001 && abs($x1 - $lef_width) < 0.001 && abs($y1 - $lef_height) < 0.001 } \
            "GDS outline matches the LEF size" "GDS outline $gds_box differs from the LEF size $lef_size"
        }
      }
    }
  }
}

puts "check_views: [join $parts {, }]: $passes passed, [llength $failures] failed"
exit [expr { [llength $failures] > 0 }]
