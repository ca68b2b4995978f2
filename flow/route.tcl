# Global and detailed routing

source [file dirname [info script]]/common.tcl

# Read the SDC against the built tree
set ::clock_tree_built 1
set_dont_use $::env(PLACE_DONT_USE)

proc route_layers {} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
  foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Sum the overflow of the congested cells in a global route report
proc overflow_in {report} {
  set total 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach {match count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
      incr total $count
    }
    close $channel
  }
  return $total
}

# Write the die and macro outlines for the congestion map
proc write_outline {path} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $path w]
  set die [$block getDieArea]
  puts $channel [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $channel [format "macro %.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] \
        [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  close $channel
}

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage $build/5_cts.odb
  set_propagated_clock [all_clocks]
  route_layers
  pin_access

  # Route and keep a congestion map
  set congestion $reports/6_1_groute_congestion.rpt
  file delete $congestion
  global_route -allow_congestion -verbose \
    -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file $congestion
  write_outline $reports/6_1_groute_outline.txt
  set overflow [overflow_in $congestion]
  exec python3 [file dirname [info script]]/../scripts/congestion_map.py $reports/6_1_groute_outline.txt \
    $congestion $reports/6_1_groute_congestion.png >@ stdout
  puts "Global route: overflow $overflow"
  estimate_parasitics -global_routing
  report_stage 6_1_groute_before_repair

  # Repair with wire parasitics, then route the moved cells again
  if {$::env(ROUTE_REPAIR) && $overflow <= $::env(ROUTE_ALLOWED_OVERFLOW)} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
    unset_dont_use $::env(CTS_HOLD_CELLS)
    repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) \
      -max_buffer_percent $::env(CTS_HOLD_BUFFER_PERCENT)
    set_dont_use $::env(CTS_HOLD_CELLS)
    set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
    detailed_placement
    check_placement -verbose
    global_connect
    file delete $congestion
    global_route -end_incremental -verbose -congestion_report_file $congestion
    set overflow [overflow_in $congestion]
    puts "Global route after repair: overflow $overflow"
    estimate_parasitics -global_routing
  }

  check_supply_pins
  report_stage 6_1_groute
  write_stage 6_1_groute

  # Stop before detailed routing while the route overflows
  if {$overflow > $::env(ROUTE_ALLOWED_OVERFLOW)} {
    utl::error FLW 60 "global route overflow $overflow, see $congestion"
  }
  return
}

load_stage $build/6_1_groute.odb
set_propagated_clock [all_clocks]
route_layers

# Route in detail on the signal layers
lassign [split $::env(FLOW_SIGNAL_LAYERS) -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports/6_route_drc.rpt -output_maze $build/6_route_maze.log -verbose 1]
detailed_route {*}$route_args

# Repair antennas and route the repaired nets again
for {set round 0} {$round < $::env(ROUTE_ANTENNA_ROUNDS)} {incr round} {
  set violations [check_antennas -report_file $reports/6_route_antennas.rpt]
  puts "Antennas: $violations nets in violation"
  if {$violations == 0} {
    break
  }
  repair_antennas
  detailed_route {*}$route_args
}

if {![design_is_routed]} {
  utl::error FLW 61 "nets remain unrouted"
}
set markers 0
if {[file exists $reports/6_route_drc.rpt]} {
  set channel [open $reports/6_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
puts "Detailed route: $markers router violations"
report_stage 6_route
write_stage 6_route
