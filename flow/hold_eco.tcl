# Hold ECO on the routed database: the hold misses that the ECO route leaves,
# judged on that route's extracted parasitics, mended with delay cells. Only
# the changed nets and their neighbours' nets lose their wires; the route
# stage's script then routes them in a session of its own, and every other
# wire stays as the ECO route laid it.
#
# Why a stage of its own: the ECO stage repairs hold on the routed SPEF of the
# first route, mended where the clock trim moved pins, with estimates for the
# nets it adds. Its route then lays every wire again, so the clock arrivals
# move: on the sixth pass the slot word registers under the word gates' clones
# came out of it 16 ps earlier than the ECO had them, and scan hops launched
# there missed hold by up to 4.6 ps at SS and FF. Here the parasitics are the
# ones that sign-off extracts from, and the route after this stage touches only
# the new cells' nets.
set_thread_count $::env(ECO_THREADS)

read_db $::env(FLOW_DIR)/5_3_eco.odb
source flow/corners.tcl
source flow/repair_design.tcl

set ::clock_tree_built 1
read_functional_sdc hold_eco_sdc.log

set block [ord::get_db_block]

# Extracted timing, as in the ECO stage: placement estimates first, so that
# the nets this stage adds have parasitics, then the routed SPEF for each
# corner over every net that it holds.
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ss $::env(FLOW_DIR)/5_3_eco.spef
read_spef -corner ff $::env(FLOW_DIR)/5_3_eco.spef
report_corner_timing hold_eco_before.rpt

# Hold is repaired with the reset ports timed as scan shift times them (see
# time_reset_port_hold), like every other hold repair of the flow.
proc hold_misses { margin } {
  set ends [dict create]
  foreach corner {ss ff} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      set name [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if { ![dict exists $ends $name] || [dict get $ends $name] > $slack } {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

allow_hold_cells 1
time_reset_port_hold 1
# Endpoints under the ECO's hold margin at SS or FF are repaired, misses or
# not, since TT is not loaded here and sign-off times it too.
set misses [hold_misses $::env(ECO_HOLD_MARGIN)]
utl::info FLW 141 "[dict size $misses] endpoints under the hold margin of $::env(ECO_HOLD_MARGIN) ps on the routed parasitics"
dict for {name slack} $misses {
  utl::info FLW 142 [format "hold slack %.1f ps at %s" $slack $name]
}

# Snapshot of every net's pins and every cell's master and place, to find the
# nets whose wires go.
set before_pins {}
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set before_pins [$net getName] [lsort $pins]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

if { [dict size $misses] > $::env(ECO_MAX_ENDPOINTS) } {
  utl::error FLW 143 "[dict size $misses] endpoints under the hold margin are over the ECO limit of $::env(ECO_MAX_ENDPOINTS)"
}

if { [dict size $misses] > 0 } {
  # repair_timing keeps setup: it inserts no delay where the setup slack
  # would fall under its margin.
  if { [catch { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose } message] } {
    utl::warn FLW 51 "hold repair stopped: $message"
  }
  # What repair_timing leaves (RSZ-0064): scan inputs get delay cells of their
  # own, as in every stage.
  repair_scan_hold "" */SI
}
set left [hold_misses 0.0]
dict for {name slack} $left {
  utl::warn FLW 144 [format "hold miss %.1f ps at %s is left" $slack $name]
}
time_reset_port_hold 0
allow_hold_cells 0
report_corner_timing hold_eco_after.rpt

# Only new and resized cells may move.
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" && [dict exists $before_cells [$inst getName]] &&
       [lindex [dict get $before_cells [$inst getName]] 0] == [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Changed cells: new, resized or moved
set changed {}
foreach inst [$block getInsts] {
  if { ![dict exists $before_cells [$inst getName]] ||
       [dict get $before_cells [$inst getName]] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend changed $inst
  }
}

# Wires that go
# A net whose pins changed or whose cells moved loses its wire. So does every
# net of a cell beside a changed one: an ECO route on the third pass stopped
# with DRT-1231 on scan pins of flops beside changed cells, on nets that the
# repair had not touched, whose old wires blocked the pins' new access.
# ECO_NEIGHBOUR_DISTANCE um around each changed cell counts as beside it.
set reach [ord::microns_to_dbu $::env(ECO_NEIGHBOUR_DISTANCE)]
set neighbours [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    # The search is over every cell for each changed one, which is quick at a
    # few dozen changed cells.
    set other_box [$other getBBox]
    if { [$other_box xMax] + $reach >= [$box xMin] && [$other_box xMin] - $reach <= [$box xMax] &&
         [$other_box yMax] + $reach >= [$box yMin] && [$other_box yMin] - $reach <= [$box yMax] } {
      dict set neighbours [$other getName] 1
    }
  }
}

set cleared 0
set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set pins {}
  set near 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if { [dict exists $neighbours [$inst getName]] } {
      set near 1
    }
  }
  set name [$net getName]
  set stale [expr { ![dict exists $before_pins $name] || [dict get $before_pins $name] != [lsort $pins] }]
  if { $stale || $near } {
    if { $stale } {
      incr touched
    }
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
utl::info FLW 145 "[llength $changed] cells new or changed, $touched nets changed, wires of $cleared nets removed (changed nets and the nets of [dict size $neighbours] cells within $::env(ECO_NEIGHBOUR_DISTANCE) um)"
global_route -end_incremental

write_db $::env(FLOW_DIR)/5_4_hold_place.odb
