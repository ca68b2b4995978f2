# Placement and repair at both corners

source [file dirname [info script]]/common.tcl

if {$::env(PLACE_STEP) eq "global"} {
  load_stage $build/3_pdn.odb
  set_dont_use $::env(PLACE_DONT_USE)

  # Buffer the ports, so that each port sees one known load
  buffer_ports -inputs -outputs

  # Give every tie load a tie cell of its own, placed beside it. One TIELO
  # drove nine port buffers along the north edge with 0.35 ns of slew.
  foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$cell/$port
  }

  set modes -routability_driven
  if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend modes -timing_driven
  }
  global_placement {*}$modes \
    -density $::env(PLACE_DENSITY) \
    -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
  global_connect
  estimate_parasitics -placement

  # Stitch the scan chains by location
  source [file dirname [info script]]/scan_stitch.tcl

  check_unconstrained
  check_macros
  check_supply_pins
  report_stage 4_1_global_place
  write_stage 4_1_global_place
  exit
}

load_stage $build/4_1_global_place.odb
set_dont_use $::env(PLACE_DONT_USE)
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup, at both corners
repair_design -verbose
repair_timing -setup -verbose \
  -setup_margin $::env(PLACE_SETUP_MARGIN) \
  -repair_tns $::env(PLACE_TNS_PERCENT)

# Legalize
legalize -mirror

# Route globally and return the overflow from the router's last congestion table
proc route_globally {args} {
  utl::teeStringBegin
  global_route {*}$args
  set log [utl::teeStringEnd]
  set rows [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $log]
  if {[llength $rows] == 0} {
    utl::error FLW 22 "global_route printed no congestion table"
  }
  set overflow [lindex $rows end]
  puts "Global route: overflow $overflow"
  return $overflow
}

# Repair again on global-route parasitics. Long nets that cross the macro
# columns detour through the channels and over M6, so they come out
# longer than any placement estimate.
if {$::env(PLACE_GLOBAL_ROUTE)} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(PLACE_LAYER_ADJUSTMENT)
  set overflow [route_globally -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/4_place_congestion.rpt]
  estimate_parasitics -global_routing
  report_stage 4_place_global_route_before_repair [list "Global route overflow: $overflow"]

  # Repair setup at both corners and leave hold to the clock tree stage
  repair_design -verbose
  repair_timing -setup -verbose \
    -setup_margin $::env(PLACE_GLOBAL_ROUTE_MARGIN) \
    -repair_tns $::env(PLACE_TNS_PERCENT)

  # Legalize and route the moved nets again
  global_route -start_incremental
  legalize -mirror
  set overflow [route_globally -end_incremental -verbose -congestion_report_file $reports/4_place_congestion.rpt]
  estimate_parasitics -global_routing
  report_stage 4_place_global_route [list "Global route overflow: $overflow"]
}

# Keep the routes out of the checkpoint, since the clock tree changes the nets
foreach net [[ord::get_db_block] getNets] {
  $net clearGuides
}

global_connect
estimate_parasitics -placement
check_unconstrained
check_macros
check_supply_pins
report_stage 4_place
write_stage 4_place
