# Last timing fixes on the routed database, judged with extracted parasitics
# This stage repairs and places; the route stage then routes its output afresh
# along the global route's guides, in a session of its own.
set_thread_count $::env(ECO_THREADS)

read_db $::env(FLOW_DIR)/5_2_route.odb
source flow/corners.tcl
source flow/repair_design.tcl
source flow/routed_slews.tcl
source scripts/report_clocks.tcl
source flow/clock_trim.tcl

set ::clock_tree_built 1
read_functional_sdc eco_sdc.log

set block [ord::get_db_block]

# Extracted timing
# The routed stage's SPEF is read for each corner. Extracting here would drop
# the router's patches from the database that this stage writes, and one
# extraction for both corners left the fast corner's hold 60 to 95 ps off.
# Placement estimates come first: the SPEF then overrides them on every net
# that it holds, and a net that the repair changes or adds is estimated again
# from placement. With the SPEF alone, new nets had no parasitics at all
# (EST-0027): on the fourth pass the slew repair split the context table's
# read enable with four BUFx2 judged without wire, and the endpoint came out
# of the route at -87.5 ps. Estimates from the stored global-route guides
# stop the repair (RSZ-0074), since detailed routing leaves some pins outside
# them (EST-0026).
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner ss $::env(FLOW_DIR)/5_2_route.spef
read_spef -corner ff $::env(FLOW_DIR)/5_2_route.spef
report_corner_timing eco_timing_before.rpt

report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/eco_electrical_before.rpt

# Snapshot
# Every net's pins and every cell's master and place, to find the nets whose
# wires the clock trim and the repair make stale.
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

# Clock skew trim (see clock_trim.tcl)
set trimmed 0
foreach {clock_name port} $::env(ECO_TRIM_CLOCKS) {
  incr trimmed [trim_clock_skew $clock_name $port $::env(ECO_SKEW_WINDOW) $::env(FLOW_DIR)/5_2_route.spef]
}

set failing 0
foreach corner {ss ff} {
  foreach side {max min} {
    incr failing [llength [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
                             -endpoint_path_count 1 -slack_max 0]]
  }
}
set slews [sta::max_slew_violation_count]
utl::info FLW 84 "$failing failing endpoints and $slews slew misses before the ECO"

# Nothing to do, or more than an ECO should take on
if { $failing == 0 && $slews == 0 && $trimmed == 0 } {
  utl::info FLW 80 "no failing endpoint and no slew miss, the routed database goes on as it is"
  write_db $::env(FLOW_DIR)/5_3_eco_place.odb
  exit
}
if { $failing > $::env(ECO_MAX_ENDPOINTS) } {
  utl::error FLW 81 "$failing failing endpoints are over the ECO limit of $::env(ECO_MAX_ENDPOINTS)"
}

# Repair
# Design repair first, because routing stretched nets past the slew limit,
# then setup and hold. The margins are small here, because every touched net
# is routed again. repair_timing -hold can leave a few endpoints in a round
# (RSZ-0064), so those get delay cells of their own.
repair_design_every_mode $::env(ECO_SLEW_MARGIN)
repair_routed_slews
# Buffer removal merges two routed nets, and incremental global routing then
# stops on the merged net (GRT-0703).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
allow_hold_cells 1
time_reset_port_hold 1
if { [catch { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose } message] } {
  utl::warn FLW 51 "hold repair stopped: $message"
}
repair_scan_hold "" *
time_reset_port_hold 0
allow_hold_cells 0

trim_remove_emptied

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

# Guides for the changed nets
# Nets whose pins changed or moved get new guides; every other net keeps the
# guides of the global route stage.
set touched 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  set pins {}
  set moved 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    if { ![dict exists $before_cells [$inst getName]] ||
         [dict get $before_cells [$inst getName]] != [list [[$inst getMaster] getName] [$inst getLocation]] } {
      set moved 1
    }
  }
  set name [$net getName]
  if { $moved || ![dict exists $before_pins $name] || [dict get $before_pins $name] != [lsort $pins] } {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
utl::info FLW 82 "$touched nets changed"
global_route -end_incremental

# Every wire goes
# Routing only the changed nets again stopped three times on the third pass
# with DRT-1231, each time on a scan pin of a flop beside a changed cell, on a
# net that the repair had not touched, and each round took as long as a full
# route. So every signal and clock wire is removed here, the guides stay, and
# the route stage routes the whole block again as it did the first time.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
    continue
  }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 85 "wires of $cleared nets removed, guides kept"

write_db $::env(FLOW_DIR)/5_3_eco_place.odb
