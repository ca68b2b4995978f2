# Clock trees, routing and GDS

# Shift-mode constraints, for hold repair
export FLOW_SHIFT_SDC ?= constraints/wdb_shift.sdc

# Clock trees
export CTS_TRUNK_BUFFER        ?= BUFx12f_ASAP7_75t_SL
export CTS_ROOT_BUFFER         ?= BUFx12f_ASAP7_75t_SL
export CTS_BUFFERS             ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE        ?= 30
export CTS_CLUSTER_DIAMETER    ?= 30
# Buffer every tree wire longer than this, in um. Without it the builder
# drove up to 16 leaves over 116 um from one buffer on the line-store gate's
# tree, and the global router laid that net on M1 to M3 in 316 um of guides:
# 79 ps of wire in the second closing run, 40 ps on the same net in the
# first, where the placement estimate that the balancing uses saw neither.
# With 40 um, on the second closing run's placed database, the latest sink
# at global route fell from 453.3 to 403.0 ps at SS and the clk_ck skew from
# 98.2 to 55.0 ps.
export CTS_BUF_DISTANCE        ?= 40
export CTS_GATE_CELL           ?= ICGx4_ASAP7_75t_SL
# Place each clock gate this share of the way from its clock root to the
# middle of its registers. A quarter took 9 ps off clk_h's tree on the
# estimate against a half, and three quarters added 13 ps.
export CTS_GATE_POSITION       ?= 0.25
# Copy a clock gate whose registers spread further than this (um), one copy
# for each such length
export CTS_GATE_SPAN           ?= 150
# Hang each macro's gates beside it below the register tree (1), or leave
# them to the tree builder as other gates (0)
export CTS_MACRO_GATE_HANG     ?= 1
# Macro buffer and gates, sizes slowest first. The DC gates drive a macro
# clock pin in about 25 ps at ss, against 37 ps for ICGx5.
export CTS_MACRO_BUFFER        ?= BUFx8_ASAP7_75t_SL
export CTS_MACRO_BUFFER_SIZES  ?= BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL \
	BUFx12f_ASAP7_75t_SL
# Hang the macro buffer beside the nearest leaf (1) or beside its parent (2)
export CTS_MACRO_BUFFER_LEVEL  ?= 2
export CTS_MACRO_GATE_CELL     ?= ICGx5p33DC_ASAP7_75t_SL
export CTS_MACRO_GATE_SIZES    ?= ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL ICGx5p33DC_ASAP7_75t_SL \
	ICGx6p67DC_ASAP7_75t_SL ICGx8DC_ASAP7_75t_SL
# The smallest divider flop is the fastest here, because it drives only the
# mux beside it (about 48 ps to QN at ss, against 63 ps for DFFHQx4)
export CTS_DIVIDER_CELL        ?= DFFHQNx1_ASAP7_75t_SL
export CTS_DELAY_BUFFER        ?= BUFx4_ASAP7_75t_SL
# About the clock flop's clock to QN (27 ps at FF), on each mux bypass input.
# Three BUFx4, sized for the flop and inverter of release 1.1, put the clk_h
# and clk_q trees 14 ps late in shift mode and took 206 hold cells.
export CTS_BYPASS_DELAY        ?= BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_SL
export CTS_BALANCE_STEP        ?= 25
# Finer delay cells that fill the clk_ck branch past the root's whole steps,
# and the branch's limit on the placement estimate, in ps
export CTS_FINE_DELAY_CELLS    ?= BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export CTS_BRANCH_LIMIT        ?= 99
# Sizes that a delay buffer past the balance takes in turn, faster each,
# before it is taken out, and the overshoot allowed, in ps
export CTS_FIT_SIZES           ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_FIT_TOLERANCE       ?= 1
export CTS_BALANCE_PASSES      ?= 4
# Further passes while a tree ends more than half a step late, up to this
# count in all
export CTS_BALANCE_PASSES_MAX  ?= 8
# Farthest a register, gate or macro may lie from its clock driver after the
# repairs, in um
export CTS_LEAF_REACH          ?= 25
export CTS_LEAF_BUFFER         ?= BUFx4_ASAP7_75t_SL
# Clock-pin slew at ss on the placement estimate, in ps, and the sizes that
# each clock buffer and gate may grow to. A net still over CTS_SPLIT_SLEW at
# the largest size is split, each half of its loads on a CTS_SPLIT_BUFFER.
# The split adds a stage, so it waits for a higher slew than the sizing, but
# keeps the routed slew 5 ps under the 80 ps limit. On the release 1.0
# layout the extracted slew of a net above the leaves read up to 1.04 times
# its placement estimate, and of a leaf net, estimated with the signal
# wires' values, up to 1.25 times, so a net that drives registers or macros
# is split at a lower slew.
export CTS_SLEW_TARGET         ?= 55
export CTS_SPLIT_SLEW          ?= 72
export CTS_SPLIT_EARLY_SLEW    ?= 90
export CTS_SPLIT_LEAF_SLEW     ?= 60
export CTS_SPLIT_BUFFER        ?= BUFx8_ASAP7_75t_SL
# A clock buffer or gate alone in its half of a split net stays on the net
# when it lies within this reach of the driver, in um (Manhattan, centre to
# centre): the tree builder's own buffer distance, CTS_BUF_DISTANCE. A split
# buffer in front of it would only add a stage.
export CTS_SPLIT_REACH         ?= 40
export CTS_BUFFER_SIZES        ?= BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_GATE_SIZES          ?= ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL
export CTS_SETUP_MARGIN        ?= 0
export CTS_HOLD_MARGIN         ?= 10
export CTS_HOLD_BUFFER_PERCENT ?= 100
export CTS_SNAPSHOT            ?= 0
export CTS_PLACE_DISPLACEMENT  ?= 60 40
export CTS_HOLD_CELLS          ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# Shift-mode hold margin. At 20 ps the repair took 6,097 buffers for 242
# endpoints that missed at the fast corner.
export SHIFT_HOLD_MARGIN ?= 5

# Routing
# M5 to M7 keep less in reserve than the lower layers: M6 is the only
# east-west layer over the macro columns, and with 0.2 on M5 and M7 and 0.1
# on M6 the overflow iterations detoured clock branches round the columns.
# On the first closure run's tree these values gave 592 mm of global route
# against 649 mm, with M6 at 28% and M7 at 3% of their tracks.
export ROUTE_LAYER_ADJUSTMENTS     ?= M2 0.3 M3 0.25 M4 0.25 M5 0.1 M6 0 M7 0.05
export ROUTE_CONGESTION_ITERATIONS ?= 30
export ROUTE_ALLOWED_OVERFLOW      ?= 0
export ROUTE_REPAIR                ?= 1
export ROUTE_SETUP_MARGIN          ?= $(CTS_SETUP_MARGIN)
export ROUTE_HOLD_MARGIN           ?= $(CTS_HOLD_MARGIN)
export ROUTE_ANTENNA_ROUNDS        ?= 3
# Keep slew and load 10% under Liberty's limits at global route, because
# detailed routing lengthens some nets
export ROUTE_SLEW_MARGIN           ?= 10

# Repair on the routed layout. The setup margin covers the difference
# between this stage's timing and sign-off's: on the first closing run's
# route the stage read +1.5 ps where sign-off read -10.4 ps on the same DFI
# input path.
export ECO_SETUP_MARGIN ?= 15
export ECO_HOLD_MARGIN  ?= 5

# Fill and GDS
export FINISH_FILL_CELLS       ?= FILLERxp5 FILLER
export FINISH_GDS_ALLOW_EMPTY  ?= fakeregfile.*

CTS_VARS    := $(sort $(filter CTS_%,$(.VARIABLES)) FLOW_VT FLOW_FREE_PORTS PLACE_DONT_USE PLACE_PAD)
SHIFT_VARS  := $(sort $(filter SHIFT_%,$(.VARIABLES)) $(CTS_VARS))
ROUTE_VARS  := $(sort $(filter ROUTE_%,$(.VARIABLES)) $(SHIFT_VARS) FLOW_SIGNAL_LAYERS FLOW_CLOCK_LAYERS)
ECO_VARS    := $(sort $(filter ECO_%,$(.VARIABLES)) $(ROUTE_VARS))
FINISH_VARS := $(sort $(filter FINISH_%,$(.VARIABLES)) FLOW_VT)

.PHONY: cts hold shift-hold global-route route eco eco-slew finish clock-report clock-report-fault clock-census

cts: $(BUILD)/5_cts.odb
hold: $(BUILD)/5_1_hold.odb
shift-hold: $(BUILD)/5_2_shift_hold.odb
global-route: $(BUILD)/6_1_groute.odb
route: $(BUILD)/6_route.odb
eco: $(BUILD)/6_2_eco.odb
eco-slew: $(BUILD)/6_3_eco_slew.odb
finish: $(BUILD)/6_final.gds

# Clock trees and repair at both corners
$(STAMPS)/cts: $(BUILD)/4_place.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/common.tcl flow/backend.tcl flow/clock_tree.tcl flow/cts.tcl flow/scan_reorder.tcl,$(CTS_VARS))

$(BUILD)/5_cts.odb: $(STAMPS)/cts
	$(call openroad_stage,cts,5_cts)

# One hold session (flow/hold.tcl): the database read, the one written, the
# class of paths, the mode, the margin, the corners loaded and, on a routed
# database, its extraction
hold_session = $(call openroad_stage,hold,$(2),HOLD_IN=$(1) HOLD_OUT=$(2) HOLD_CLASS=$(3) HOLD_MODE=$(4) \
  HOLD_MARGIN=$(5) FLOW_CORNERS="$(6)" HOLD_SPEF=$(7))

# Hold in the functional mode: register paths at each corner alone, then
# port paths at both corners (see repair_hold in flow/common.tcl)
$(STAMPS)/hold: $(BUILD)/5_cts.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/common.tcl flow/extracted.tcl flow/hold.tcl,$(CTS_VARS))

$(BUILD)/5_1_hold.odb: $(STAMPS)/hold
	$(call hold_session,5_cts,5_1_hold_ff,registers,func,$(CTS_HOLD_MARGIN),ff)
	$(call hold_session,5_1_hold_ff,5_1_hold_ss,registers,func,$(CTS_HOLD_MARGIN),ss)
	$(call hold_session,5_1_hold_ss,5_1_hold,ports,func,$(CTS_HOLD_MARGIN),ss ff)

# Hold in the shift mode, every path at both corners
$(STAMPS)/shift_hold: $(BUILD)/5_1_hold.odb FORCE
	$(call stamp,$< $(FLOW_SHIFT_SDC) flow/common.tcl flow/extracted.tcl flow/hold.tcl,$(SHIFT_VARS))

$(BUILD)/5_2_shift_hold.odb: $(STAMPS)/shift_hold
	$(call hold_session,5_1_hold,5_2_shift_hold,all,shift,$(SHIFT_HOLD_MARGIN),ss ff)

# Global route, judged before detailed routing, with a picture of its
# congestion
$(STAMPS)/global_route: $(BUILD)/5_2_shift_hold.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/common.tcl flow/backend.tcl flow/clock_tree.tcl flow/route.tcl scripts/congestion_map.py,$(ROUTE_VARS))

$(BUILD)/6_1_groute.odb: $(STAMPS)/global_route
	$(call openroad_stage,route,6_1_groute,ROUTE_STEP=global)

# Detailed route and antenna repair
$(STAMPS)/route: $(BUILD)/6_1_groute.odb FORCE
	$(call stamp,$< $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/common.tcl flow/backend.tcl flow/clock_tree.tcl flow/extracted.tcl flow/route.tcl \
	  scripts/timing_session.tcl,$(ROUTE_VARS))

$(BUILD)/6_route.odb: $(STAMPS)/route
	$(call openroad_stage,route,6_route,ROUTE_STEP=detail)

# Repair on extracted wires and route the repaired nets
$(STAMPS)/eco: $(BUILD)/6_route.odb FORCE
	$(call stamp,$< $(BUILD)/6_route.spef $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/common.tcl flow/backend.tcl flow/clock_tree.tcl \
	  flow/extracted.tcl flow/hold.tcl flow/eco.tcl scripts/timing_session.tcl,$(ECO_VARS))

# Hold on the extracted wires first: the shift mode, then the functional
# register paths at each corner alone. The ECO session places and routes
# their buffers, and repairs slew, setup and the port paths' hold.
$(BUILD)/6_2_eco.odb: $(STAMPS)/eco
	$(call hold_session,6_route,6_2_eco_shift,all,shift,$(ECO_HOLD_MARGIN),ss ff,6_route.spef)
	$(call hold_session,6_2_eco_shift,6_2_eco_hold_ff,registers,func,$(ECO_HOLD_MARGIN),ff,6_route.spef)
	$(call hold_session,6_2_eco_hold_ff,6_2_eco_hold_ss,registers,func,$(ECO_HOLD_MARGIN),ss,6_route.spef)
	$(call openroad_stage,eco,6_2_eco)

# Slew on the extracted wires, repaired by threshold-voltage swaps that keep
# every route
ECO_SLEW_VARS := FLOW_VT FLOW_FREE_PORTS ROUTE_SLEW_MARGIN

$(STAMPS)/eco_slew: $(BUILD)/6_2_eco.odb FORCE
	$(call stamp,$< $(BUILD)/6_2_eco.spef $(FLOW_SDC) $(FLOW_SHIFT_SDC) flow/common.tcl flow/extracted.tcl flow/eco_slew.tcl \
	  scripts/timing_session.tcl,$(ECO_SLEW_VARS))

$(BUILD)/6_3_eco_slew.odb: $(STAMPS)/eco_slew
	$(call openroad_stage,eco_slew,6_3_eco_slew)

# Fill, database, DEF, netlist and GDS
$(STAMPS)/finish: $(BUILD)/6_3_eco_slew.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/common.tcl flow/finish.tcl,$(FINISH_VARS))

$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.gds &: $(STAMPS)/finish
	$(call openroad_stage,finish,6_final)

# Insertion delay, skew and spread of the trees, each corner in a session of
# its own
CLOCK_ODB ?= $(BUILD)/5_cts.odb

clock-report: $(CLOCK_ODB)
	@mkdir -p $(LOGS)
	CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report.log

# Clock cells by role: roots, gates, tree levels, leaves, splits, macro
# buffers and balancing delay
clock-census: $(CLOCK_ODB)
	@mkdir -p $(LOGS)
	CLOCK_CENSUS_ODB=$(CLOCK_ODB) $(OPENROAD) scripts/clock_census.tcl 2>&1 | tee $(LOGS)/clock_census.log

# Show the report failing on a tree with one macro clocked late
FAULT_CLOCK := $(BUILD)/fault_clock

clock-report-fault: $(CLOCK_ODB)
	rm -rf $(FAULT_CLOCK) && mkdir -p $(FAULT_CLOCK)/scripts $(FAULT_CLOCK)/flow
	cp scripts/clock_report.tcl scripts/timing_session.tcl $(FAULT_CLOCK)/scripts/
	cp flow/common.tcl flow/clock_tree.tcl $(FAULT_CLOCK)/flow/
	patch -d $(FAULT_CLOCK) -p1 < tests/cases/faults/clock_report_late_macro.patch
	@if CLOCK_ODB=$(CLOCK_ODB) $(OPENROAD) $(FAULT_CLOCK)/scripts/clock_report.tcl 2>&1 | tee $(FAULT_CLOCK)/report.log; then \
	  echo "clock_report passed a tree with a macro clocked late" >&2; false; \
	else \
	  echo "clock_report failed on the deliberate fault, as it must"; \
	fi
