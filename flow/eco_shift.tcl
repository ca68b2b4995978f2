# Shift-mode hold repair on the routed layout

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/extracted.tcl

# Time the extracted wires in the shift mode. The SDCs are read in sessions
# of their own, because switching them in one session crashed the timer.
# The new buffers are placed and routed by the functional ECO that follows.
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
set_dont_use $::env(PLACE_DONT_USE)
load_stage $build/6_route.odb
set_propagated_clock [all_clocks]
read_extracted $build/6_route.spef
report_stage 6_2_eco_shift_before

# Repair hold with the delay cells freed
set before [llength [[ord::get_db_block] getInsts]]
repair_hold $::env(ECO_HOLD_MARGIN)
set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
puts "ECO shift: $added hold buffers added"
write_stage 6_2_eco_shift
