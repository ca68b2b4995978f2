# Placement and repair at both corners

source [file dirname [info script]]/common.tcl

if {$::env(PLACE_STEP) eq "global"} {
  load_stage $build/3_pdn.odb
  set_dont_use $::env(PLACE_DONT_USE)

  # Buffer the ports, so that each port sees one known load
  buffer_ports -inputs -outputs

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
set_placement_padding -global -left $::env(PLACE_PAD) -right $::env(PLACE_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

check_unconstrained
check_macros
check_supply_pins
report_stage 4_place
write_stage 4_place

# Route globally for a congestion map and wire parasitics, without keeping
# the routes in the database
if {$::env(PLACE_GLOBAL_ROUTE)} {
  set_routing_layers -signal $::env(FLOW_SIGNAL_LAYERS) -clock $::env(FLOW_CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(FLOW_SIGNAL_LAYERS) $::env(PLACE_LAYER_ADJUSTMENT)
  global_route -allow_congestion -congestion_iterations 30 -verbose \
    -congestion_report_file $reports/4_place_congestion.rpt
  estimate_parasitics -global_routing
  report_stage 4_place_global_route
}
