# Shift-mode hold repair

source [file dirname [info script]]/common.tcl

# Time the tree in the shift mode, where the test muxes pass clk_ck to the
# clk_h and clk_q trees without the dividers. Paths from those trees into
# the clk_ck tree then launch about a divider delay earlier than in the
# functional mode. The SDCs are read in sessions of their own, because
# switching them in one session crashed the timer.
set ::clock_tree_built 1
set ::env(FLOW_SDC) $::env(FLOW_SHIFT_SDC)
set_dont_use $::env(PLACE_DONT_USE)
load_stage $build/5_1_hold.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_2_shift_hold_before

# Repair hold with the delay cells freed, to a margin that covers routing
repair_hold $::env(SHIFT_HOLD_MARGIN)

# Legalize the new buffers
legalize -retry
global_connect
check_supply_pins
estimate_parasitics -placement
report_stage 5_2_shift_hold
write_stage 5_2_shift_hold
