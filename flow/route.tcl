# Global and detailed routing

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/backend.tcl
source [file dirname [info script]]/extracted.tcl
source [file dirname [info script]]/../scripts/timing_session.tcl

# Read the SDC against the built tree
set ::clock_tree_built 1
set_dont_use $::env(PLACE_DONT_USE)

# Route globally and return the overflow from the router's last congestion
# table. The report file is no measure: the incremental route writes none.
proc route_globally {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  set rows [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log]
  if {[llength $rows] == 0} {
    utl::error FLW 65 "global_route printed no congestion table"
  }
  return [lindex $rows end]
}

# Write the die, the macros, the routing layers and the route guides for
# the congestion map
proc write_layout {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  set die [$block getDieArea]
  puts $channel [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  puts $channel "dbu $dbu"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $channel [format "macro %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  foreach {name adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set layer [[ord::get_db_tech] findLayer $name]
    puts $channel "layer $name [$layer getDirection] [$layer getPitch] $adjustment"
  }
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      puts $channel "guide [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $channel
}

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage $build/5_2_shift_hold.odb
  set_propagated_clock [all_clocks]
  route_layers

  # Buffer the clock pins that the repairs before left far from their clock
  # driver, and route the new nets with the rest
  set added [repair_clock_leaves $::env(CTS_LEAF_REACH) $::env(CTS_LEAF_BUFFER)]
  puts "Clock leaves: $added buffers added"
  if {$added > 0} {
    legalize
    global_connect
  }
  pin_access

  # Route and keep a congestion map
  set congestion $reports/6_1_groute_congestion.rpt
  file delete $congestion
  set overflow [route_globally -allow_congestion -verbose \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $congestion]
  puts "Global route: overflow $overflow"
  estimate_parasitics -global_routing
  report_stage 6_1_groute_before_repair

  # Repair with wire parasitics, then route the moved cells again
  if {$::env(ROUTE_REPAIR) && $overflow <= $::env(ROUTE_ALLOWED_OVERFLOW)} {
    global_route -start_incremental
    keep_clock_nets 1
    repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
    keep_clock_nets 0
    # Port paths only: register paths need one corner a session, and the
    # ECO repairs those on the extracted wires
    repair_hold $::env(ROUTE_HOLD_MARGIN) ports
    legalize -retry
    global_connect
    file delete $congestion
    set overflow [route_globally -end_incremental -allow_congestion -verbose \
      -congestion_report_file $congestion]
    puts "Global route after repair: overflow $overflow"

    # Route every net again where the incremental route leaves overflow,
    # since it reroutes only the nets that the repair touched
    if {$overflow > $::env(ROUTE_ALLOWED_OVERFLOW)} {
      file delete $congestion
      set overflow [route_globally -allow_congestion -verbose \
        -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
        -congestion_report_file $congestion]
      puts "Global route of every net after repair: overflow $overflow"
    }
    estimate_parasitics -global_routing
  }

  check_supply_pins
  report_stage 6_1_groute
  write_stage 6_1_groute
  write_layout $reports/6_1_groute_layout.txt
  exec python3 [file dirname [info script]]/../scripts/congestion_map.py $reports/6_1_groute_layout.txt \
    $congestion $reports/6_1_groute_congestion.png >@ stdout

  # Stop before detailed routing while the route overflows
  if {$overflow > $::env(ROUTE_ALLOWED_OVERFLOW)} {
    utl::error FLW 60 "global route overflow $overflow, see $congestion"
  }
  exit
}

load_stage $build/6_1_groute.odb
set_propagated_clock [all_clocks]
route_layers

# Route in detail on the signal layers set above, then repair antennas
route_in_detail 6_route

if {![design_is_routed]} {
  utl::error FLW 61 "nets remain unrouted"
}
puts "Detailed route: [drc_markers $reports/6_route_drc.rpt] router violations"
write_stage 6_route

# Report timing on extracted wires, in each mode as sign-off times it, then
# as the repairs see it
time_extracted $build/6_route.spef
set lines [mode_slack_lines $build/6_route.odb $build/6_route.spef]
lappend lines "" "Worst slack with scan_en free and both corners in one session, as the repairs see it"
report_stage 6_route $lines
