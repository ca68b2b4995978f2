# Functional hold repair

source [file dirname [info script]]/common.tcl

# Repair hold in a session of its own. The resizer keeps the hold buffers
# that it found in the session's first repair, so after the setup repair of
# the tree stage it used only BUFx2 and never the freed delay cells.
set ::clock_tree_built 1
set_dont_use $::env(PLACE_DONT_USE)
load_stage $build/5_cts.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 5_1_hold_before

# Repair hold to a margin that covers routing
repair_hold $::env(CTS_HOLD_MARGIN)

# Legalize, searching further where the hold buffers crowd the edges
legalize -retry
global_connect
check_supply_pins
estimate_parasitics -placement
report_stage 5_1_hold
write_stage 5_1_hold
