# Flow settings by stage

# Common to every stage
export FLOW_THREADS       ?= 8
export FLOW_VT            ?= L R SL
export FLOW_SDC           ?= constraints/wdb_func.sdc

# Keep signals, clocks included, within M2 to M7. Clock nets take the same
# layers as signals. Held to M5 to M7, the nets above the leaves that cross
# the macro columns detoured in the global router's overflow iterations (a
# line-store read-clock branch 446 um of guides for 126 um of pins, 126.5 ps
# of wire at SS, clk_ck insertion 505 ps on the global route of the first
# closure run's tree); on M2 to M7, with the lower M5 to M7 adjustments
# below, the same tree's worst branch wire was 40 ps and clk_ck 394 ps.
export FLOW_SIGNAL_LAYERS ?= M2-M7
export FLOW_CLOCK_LAYERS  ?= M2-M7

# Leave scan_en free in the flow, so that shift paths get hold repair too.
# Sign-off holds it by case analysis in each mode. test_mode stays at 0,
# because it selects clk_ck into the clk_h and clk_q trees.
export FLOW_FREE_PORTS    ?= scan_en

# Synthesis
export SYNTH_TOP          ?= wdb
export SYNTH_WAYS         ?= 8

# Floorplan
export FP_UTILIZATION     ?= 0.54
export FP_ASPECT          ?= 1.6
export FP_CORE_MARGIN     ?= 2.16
export FP_CHANNEL         ?= 15.0
export FP_MACRO_HALO      ?= 1.08
export FP_CHANNEL_DENSITY ?= 50
export FP_WEST_SHARE      ?= 0.40
export FP_MIDDLE_SHARE    ?= 0.20
export FP_SLICE_KEY       ?= slices
export FP_GROUP_KEY       ?= groups
export FP_MASK_KEY        ?= mask
export FP_BANK_KEY        ?= tags
export FP_PIN_LAYERS_H    ?= M4 M6
export FP_PIN_LAYERS_V    ?= M5 M7
export FP_TAP_DISTANCE    ?= 25
export FP_CLOCK_CELLS     ?= clocks.half_divider_reg clocks.quarter_divider_reg \
                             clocks.half_mux.and_or clocks.quarter_mux.and_or \
                             clocks.half_phase_reg clocks.quarter_phase_reg clocks.sync_load_reg

# Power grid
export PDN_MACRO_HALO     ?= 2.16
export PDN_TAG_HALO       ?= 0
export PDN_M5_PITCH       ?= 5.4
export PDN_M6_PITCH       ?= 5.4
export PDN_M7_PITCH       ?= 5.4
# Macro M5 pairs repeat the M7 pairs' 0.672 um of width and spacing
export PDN_M5_MACRO_WIDTH ?= 0.504
export PDN_M5_MACRO_SPACING ?= 0.168
export PDN_M6_MACRO_PITCH ?= 8.4
export PDN_M6_MACRO_OFFSET ?= 2.1

# Placement
export PLACE_DONT_USE     ?= *x1p*_ASAP7* *xp*_ASAP7*
export PLACE_DENSITY      ?= 0.60
export PLACE_TIMING_DRIVEN ?= 1
export PLACE_PAD          ?= 1
# Repair setup to 100 ps of margin on the placement estimate. The estimate
# misses the detours of the longest nets, and the margin leaves few endpoints
# for the repair at global route.
export PLACE_SETUP_MARGIN ?= 100
export PLACE_TNS_PERCENT  ?= 100
# Leave the repair on global-route parasitics to the routing stage. With the
# macro grid of M7 pairs at 5.4 um, the router's incremental update in that
# repair stopped twice with GRT-0228 (an edge usage wrapped at 65535), at
# layer adjustments of 0.25 and 0.2.
export PLACE_GLOBAL_ROUTE ?= 0
export PLACE_LAYER_ADJUSTMENT ?= 0.25
# Repair again on global-route parasitics to a smaller margin, because the
# wire loads are known by then
export PLACE_GLOBAL_ROUTE_MARGIN ?= 50

# Floorplan check
export CHECK_NONSCAN_FLOPS ?= clocks.half_divider_reg clocks.quarter_divider_reg \
                             clocks.half_phase_reg clocks.quarter_phase_reg clocks.sync_load_reg
