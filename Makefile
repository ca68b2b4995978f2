# Write data buffer build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk

export FLOW_BUILD   ?= build/wdb
export FLOW_NETLIST ?= $(FLOW_BUILD)/1_synth.v

BUILD   := $(FLOW_BUILD)
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
YOSYS    := yosys

# Settings that each stage reads, so that a changed value restarts it
SYNTH_VARS     := $(sort $(filter SYNTH_%,$(.VARIABLES)) FLOW_VT)
FLOORPLAN_VARS := $(sort $(filter FP_%,$(.VARIABLES)) FLOW_VT FLOW_FREE_PORTS)
PDN_VARS       := $(sort $(filter PDN_%,$(.VARIABLES)) FLOW_VT)
PLACE_VARS     := $(sort $(filter PLACE_%,$(.VARIABLES)) FLOW_VT FLOW_FREE_PORTS)

SYNTH_FILES := design.json $(sort $(wildcard rtl/*.sv rtl/models/*.v flow/synth.tcl))

.PHONY: all ci synth floorplan pdn place ci-flow check-floorplan check-floorplan-fault picture model bench \
	reg-port-reset cfg-handshake views signoff clean-flow FORCE

all: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
place: $(BUILD)/4_place.odb

# Rewrite a stage's stamp only when the content of its inputs or settings
# changes. Dates then follow content: a stage whose inputs come out the same
# is not run again.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); $(foreach v,$(2),echo '$(v)=$($(v))';) } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Run one OpenROAD stage and log its run time
define openroad_stage
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "Running $(2)"
	@start=$$(date +%s); \
	  $(3) $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/runtimes.txt
endef

# Synthesis
$(STAMPS)/synth: FORCE
	$(call stamp,$(SYNTH_FILES),$(SYNTH_VARS))

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "Running 1_synth"
	@start=$$(date +%s); \
	  SYNTH_NETLIST=$@ $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(LOGS)/1_synth.log; \
	  echo "1_synth $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/runtimes.txt

# Floorplan
$(STAMPS)/floorplan: $(FLOW_NETLIST) FORCE
	$(call stamp,$(FLOW_NETLIST) $(FLOW_SDC) flow/common.tcl flow/floorplan.tcl,$(FLOORPLAN_VARS))

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call openroad_stage,floorplan,2_floorplan)

# Power grid
$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(call stamp,$< flow/common.tcl flow/pdn.tcl,$(PDN_VARS))

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call openroad_stage,pdn,3_pdn)

# Global placement, the checkpoint that CI stops at
$(STAMPS)/global_place: $(BUILD)/3_pdn.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/common.tcl flow/place.tcl flow/scan_stitch.tcl,$(PLACE_VARS))

$(BUILD)/4_1_global_place.odb: $(STAMPS)/global_place
	$(call openroad_stage,place,4_1_global_place,PLACE_STEP=global)

# Repair at both corners and detailed placement
$(STAMPS)/place: $(BUILD)/4_1_global_place.odb FORCE
	$(call stamp,$< $(FLOW_SDC) flow/common.tcl flow/place.tcl,$(PLACE_VARS))

$(BUILD)/4_place.odb: $(STAMPS)/place
	$(call openroad_stage,place,4_place,PLACE_STEP=repair)

# CI: the flow through global placement in a build of its own, then the
# floorplan check on it. CI places without timing-driven mode, which takes
# ten minutes at this size, because it judges constraints, macros and
# supplies, not slack.
CI_BUILD := build/ci/wdb

ci-flow: $(FLOW_NETLIST)
	$(MAKE) $(CI_BUILD)/4_1_global_place.odb FLOW_BUILD=$(CI_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) PLACE_TIMING_DRIVEN=0
	$(MAKE) check-floorplan FLOW_BUILD=$(CI_BUILD) CHECK_ODB=$(CI_BUILD)/4_1_global_place.odb

CHECK_ODB ?= $(BUILD)/4_place.odb

check-floorplan:
	@mkdir -p $(LOGS)
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Floorplan a copy of the flow with the deliberate pin fault, which the check
# must reject
FAULT := build/faults/check_floorplan

check-floorplan-fault: $(FLOW_NETLIST)
	rm -rf $(FAULT) && mkdir -p $(FAULT)/wdb
	cp -r flow $(FAULT)/
	patch -d $(FAULT) -p1 < tests/cases/faults/check_floorplan_pin_side.patch
	FLOW_BUILD=$(FAULT)/wdb $(OPENROAD) $(FAULT)/flow/floorplan.tcl > $(FAULT)/floorplan.log 2>&1
	@if CHECK_ODB=$(FAULT)/wdb/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FAULT)/check.log; then \
	  echo "check_floorplan passed a floorplan with the register port on the south edge" >&2; false; \
	else \
	  echo "check_floorplan failed on the deliberate fault, as it must"; \
	fi

# Layout picture: OpenROAD lists the shapes of the database, and KLayout's
# Python module draws them without a display
PICTURE_ODB ?= $(BUILD)/4_place.odb
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

picture:
	@mkdir -p $(REPORTS)
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_SHAPES=$(REPORTS)/layout_shapes.txt \
	  $(OPENROAD) scripts/layout_picture.tcl
	PICTURE_SHAPES=$(REPORTS)/layout_shapes.txt PICTURE_PNG=$(REPORTS)/layout.png PICTURE_WIDTH=600 \
	  $(PICTURE_PYTHON) scripts/layout_picture.py

# Protocol models and the testbench
model:
	$(MAKE) -C model

bench:
	signoff run signoff/wdb.toml --only design,bench --out build/signoff/bench

# Register port with rst_n falling in every phase of an access, with the split
# that a fall at a clk_cfg edge can leave deposited into the flops
REG_PORT_RESET_WORK ?= $(BUILD)/reg_port_reset

reg-port-reset:
	REG_PORT_RESET_WORK=$(REG_PORT_RESET_WORK) scripts/reg_port_reset.sh

# Register port handshake at the ports of wdb, with the request held after
# its acknowledge: the extra bench of the sign-off configuration, alone
CFG_HANDSHAKE_WORK ?= $(BUILD)/cfg_handshake

cfg-handshake:
	CFG_HANDSHAKE_WORK=$(CFG_HANDSHAKE_WORK) scripts/cfg_handshake.sh

# Proof that drain's inverted fill choice changes no port, outside CI: the
# entries step with a shadow state, then the premise that a judged return
# names a lone MERGE_WAIT entry, each with its deliberate fault. The premise
# is proved by 1-step induction in groups of invariants, each group checked
# in the second step with every group taken as given in the first. An
# undecided proof ends in a time-out and fails.
FILL_PROOF  := build/fill_choice
FILL_GROUPS := 0 1 2 3 4 5 6 7 8
FILL_READ    = read_slang -D STRENGTHEN -D SPLIT --top done_top --single-unit --ignore-timing --timescale 1ns/1ps
FILL_FILES   = wdb_entries.sv wdb_drain.sv done_top.sv
FILL_STEP    = -seq 2 -prove-asserts -set-assumes -set-at 1 hypothesis 1 -set-at 2 hypothesis 0 -timeout 2700

.PHONY: mutant-proof

mutant-proof:
	rm -rf $(FILL_PROOF)
	python3 tests/cases/fill_choice/shadow.py rtl $(FILL_PROOF)/step
	cp tests/cases/fill_choice/step.sby tests/cases/fill_choice/step_top.sv $(FILL_PROOF)/step/
	cd $(FILL_PROOF)/step && sby -f -d ../step_prove step.sby prove
	cd $(FILL_PROOF)/step && ! sby -f -d ../step_fault step.sby fault
	mkdir -p $(FILL_PROOF)/done
	cp rtl/wdb_entries.sv rtl/wdb_drain.sv tests/cases/fill_choice/done_top.sv \
	  tests/cases/fill_choice/done_invariants.svh tests/cases/fill_choice/done_model.ys $(FILL_PROOF)/done/
	cd $(FILL_PROOF)/done && yosys -q -l model.log -p "$(FILL_READ) $(FILL_FILES); script done_model.ys; write_rtlil done_model.il"
	cd $(FILL_PROOF)/done && yosys -q -l fault_model.log -p "$(FILL_READ) -D FAULT $(FILL_FILES); script done_model.ys; write_rtlil fault_model.il"
	@echo "mutant-proof: base case"
	cd $(FILL_PROOF)/done && yosys -q -l base.log \
	  -p "read_rtlil done_model.il; sat -verify -seq 1 -prove-asserts -set-assumes -set-at 1 hypothesis 0 done_top"
	@echo "mutant-proof: hypothesis reaches a judged return"
	cd $(FILL_PROOF)/done && yosys -q -l witness.log \
	  -p "read_rtlil done_model.il; setattr -unset init w:*; sat -seq 2 -set-assumes -set goal 0 \
	  -set-at 1 hypothesis 1 -set-at 2 hypothesis 0 -set-at 1 checking 1 -set-at 2 rst_ck_n 1 -set-at 2 done_seen 1 done_top"
	grep -q "SAT solving finished - model found" $(FILL_PROOF)/done/witness.log
	for group in $(FILL_GROUPS); do \
	  echo "mutant-proof: induction step of group $$group"; \
	  (cd $(FILL_PROOF)/done && yosys -q -l step_$$group.log \
	    -p "read_rtlil done_model.il; setattr -unset init w:*; sat -verify $(FILL_STEP) -set goal $$group done_top") || exit 1; \
	done
	@echo "mutant-proof: fault model"
	cd $(FILL_PROOF)/done && yosys -q -l fault_step.log \
	  -p "read_rtlil fault_model.il; setattr -unset init w:*; sat -falsify $(FILL_STEP) -set goal 0 done_top"

# Clock trees, routing and GDS
include flow/backend.mk

# Hand-off views of the final layout, each corner's timing model in a
# session of its own: with several corners loaded, the fast model gets the
# slow clock-to-output
VIEWS         ?= $(BUILD)/views
VIEWS_ODB     ?= $(BUILD)/6_final.odb
VIEWS_GDS     ?= $(BUILD)/6_final.gds
VIEWS_CHAINS  ?= $(BUILD)/scan_chains.txt
VIEWS_CORNERS ?= ss tt ff
VIEWS_MODES   ?= func:$(FLOW_SDC) shift:$(FLOW_SHIFT_SDC)
VIEWS_MODEL_SDC ?= $(FLOW_SDC)
VIEWS_THREADS ?= 4
VIEWS_OPENROAD = FLOW_THREADS=$(VIEWS_THREADS) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS) \
	openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS) scripts/views.tcl

views: $(VIEWS_ODB) $(VIEWS_GDS)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/logs
	cp $(VIEWS_GDS) $(VIEWS)/wdb.gds
	cp $(VIEWS_CHAINS) $(VIEWS)/scan_chains.txt
	VIEWS_STEP=layout $(VIEWS_OPENROAD) > $(VIEWS)/logs/layout.log 2>&1 || { tail -n 20 $(VIEWS)/logs/layout.log; false; }
	@grep "^views:" $(VIEWS)/logs/layout.log
	for corner in $(VIEWS_CORNERS); do \
	  VIEWS_STEP=model VIEWS_CORNER=$$corner VIEWS_SDC="$(VIEWS_MODEL_SDC)" $(VIEWS_OPENROAD) \
	    > $(VIEWS)/logs/model_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/logs/model_$$corner.log; exit 1; }; \
	  grep "^views:" $(VIEWS)/logs/model_$$corner.log; \
	done
	for entry in $(VIEWS_MODES); do \
	  for step in sdc flat; do \
	    VIEWS_STEP=$$step VIEWS_MODE=$${entry%%:*} VIEWS_SDC=$${entry#*:} $(VIEWS_OPENROAD) \
	      > $(VIEWS)/logs/$${step}_$${entry%%:*}.log 2>&1 || { tail -n 20 $(VIEWS)/logs/$${step}_$${entry%%:*}.log; exit 1; }; \
	    grep "^views:" $(VIEWS)/logs/$${step}_$${entry%%:*}.log; \
	  done; \
	done
	VIEWS_STEP=check $(VIEWS_OPENROAD) 2>&1 | tee $(VIEWS)/logs/check.log
	@ls -l $(VIEWS)

# Sign-off: the command on the whole design, then the own checks on the
# final results. Each check writes its report to $(SIGNOFF_REPORTS), and
# every check runs even when one before it fails. To judge another build,
# give its files, for example SIGNOFF_ODB=other/6_final.odb.
SIGNOFF_ODB       ?= $(BUILD)/6_final.odb
SIGNOFF_NETLIST   ?= $(BUILD)/6_final.v
SIGNOFF_FLOORPLAN ?= $(BUILD)/2_floorplan.odb
SIGNOFF_CHAINS    ?= $(BUILD)/scan_chains.txt
SIGNOFF_REPORTS   ?= $(REPORTS)
SIGNOFF_WORK      ?= $(BUILD)/signoff_scripts
SIGNOFF_THREADS   ?= 4
# Output of the sign-off command, which the macro power report reads
SIGNOFF_RUN       ?= build/signoff/wdb
# Options of the sign-off command, --record for the closing run
SIGNOFF_ARGS      ?=

# Time the clock-path slew in the modes of the sign-off configuration, each
# from its own SDC files and any given here after them
SIGNOFF_CONFIG    ?= signoff/wdb.toml
slew_modes = $(shell python3 -c 'import sys, tomllib; \
	modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; \
	print(" ".join(mode["name"] + " {" + " ".join(mode["sdc"] + sys.argv[2:]) + "}" for mode in modes))' \
	$(SIGNOFF_CONFIG) $(1))
CLOCK_SLEW_MODES  ?= $(call slew_modes)

SIGNOFF_SETTINGS := FLOW_THREADS=$(SIGNOFF_THREADS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" SIGNOFF_ODB=$(SIGNOFF_ODB) SIGNOFF_NETLIST=$(SIGNOFF_NETLIST) \
	SIGNOFF_FLOORPLAN=$(SIGNOFF_FLOORPLAN) SIGNOFF_CHAINS=$(SIGNOFF_CHAINS) SIGNOFF_REPORTS=$(SIGNOFF_REPORTS) \
	SIGNOFF_WORK=$(SIGNOFF_WORK) SIGNOFF_RUN=$(SIGNOFF_RUN) SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) CLOCK_SLEW_MODES="$(CLOCK_SLEW_MODES)"
SIGNOFF_OPENROAD := FLOW_THREADS=$(SIGNOFF_THREADS) openroad -no_init -no_splash -exit -threads $(SIGNOFF_THREADS)

.PHONY: signoff signoff-scripts clock-pairs clock-slew signoff-faults clock-report-margin-fault clock-report-branch-fault clock-pairs-fault clock-slew-fault clock-census-fault \
	macro-power-fault scan-shift-fault four-state-fault reg-port-reset-fault reg-port-reload-fault cfg-handshake-fault slvt-share-fault outline-fault check-floorplan-routed-fault \
	macro-power hold-trace \
	clock-subtree

signoff: $(BUILD)/6_final.gds
	$(SIGNOFF_SETTINGS) scripts/signoff.sh all

# The own checks alone, on results that exist
signoff-scripts:
	$(SIGNOFF_SETTINGS) scripts/signoff.sh scripts

# Macro power by pin, and with each port clocked only when enabled
macro-power:
	@mkdir -p $(SIGNOFF_REPORTS)
	python3 scripts/macro_power.py $(SIGNOFF_RUN) signoff/wdb.limits.toml 2>&1 | tee $(SIGNOFF_REPORTS)/macro_power.txt

# Hold cells by class and by the stage that added them, from each stage's
# database in flow order (a report, not a check: it fails only when a
# database or listing cannot be read)
HOLD_TRACE_STAGES := 4_place 5_cts 5_1_hold_ff 5_1_hold_ss 5_1_hold 5_2_shift_hold 6_1_groute 6_route \
	6_2_eco_shift 6_2_eco_hold_ff 6_2_eco_hold_ss 6_2_eco 6_3_eco_slew 6_final
HOLD_TRACE_WORK   ?= $(BUILD)/hold_trace
hold-trace:
	@mkdir -p $(HOLD_TRACE_WORK) $(REPORTS)
	set -e; for stage in $(HOLD_TRACE_STAGES); do \
	  rm -f $(HOLD_TRACE_WORK)/$$stage.txt; \
	  HOLD_BUFFERS_ODB=$(BUILD)/$$stage.odb HOLD_BUFFERS_LIST=$(HOLD_TRACE_WORK)/$$stage.txt \
	    openroad -no_init -no_splash -exit -threads 1 scripts/hold_buffers.tcl > $(HOLD_TRACE_WORK)/$$stage.log 2>&1 \
	    || { cat $(HOLD_TRACE_WORK)/$$stage.log; exit 1; }; \
	  grep -q '^hold_buffers: done' $(HOLD_TRACE_WORK)/$$stage.log || { cat $(HOLD_TRACE_WORK)/$$stage.log; exit 1; }; \
	done
	set -o pipefail; python3 scripts/hold_trace.py $(foreach stage,$(HOLD_TRACE_STAGES),$(stage)=$(HOLD_TRACE_WORK)/$(stage).txt) \
	  | tee $(REPORTS)/hold_trace.txt

# A clock subtree at the slow corner on the placement estimate (a report)
CLOCK_SUBTREE_ODB   ?= $(BUILD)/5_cts.odb
CLOCK_SUBTREE_DEPTH ?= 2
clock-subtree:
	CLOCK_SUBTREE_ODB=$(CLOCK_SUBTREE_ODB) CLOCK_SUBTREE_ROOTS="$(CLOCK_SUBTREE_ROOTS)" \
	  CLOCK_SUBTREE_DEPTH=$(CLOCK_SUBTREE_DEPTH) $(OPENROAD) scripts/clock_subtree.tcl

# Arrival spread of each pair of synchronous clocks at both corners
clock-pairs:
	@mkdir -p $(SIGNOFF_REPORTS)
	CLOCK_PAIRS_ODB=$(SIGNOFF_ODB) CLOCK_PAIRS_WORK=$(SIGNOFF_WORK)/clock_pairs \
	  $(SIGNOFF_OPENROAD) scripts/clock_pairs.tcl 2>&1 | tee $(SIGNOFF_REPORTS)/clock_pairs.txt

# Clock-path slew at each corner and mode
clock-slew:
	@mkdir -p $(SIGNOFF_REPORTS)
	CLOCK_SLEW_ODB=$(SIGNOFF_ODB) CLOCK_SLEW_WORK=$(SIGNOFF_WORK)/clock_slew CLOCK_SLEW_MODES="$(CLOCK_SLEW_MODES)" \
	  $(SIGNOFF_OPENROAD) scripts/clock_slew.tcl 2>&1 | tee $(SIGNOFF_REPORTS)/clock_slew.txt

# Plant each check's fault in a copy and pass only where the check fails.
# The clock report's fault target stands with the clock tree stages.
FAULTS := $(BUILD)/faults
SIGNOFF_FAULTS := clock-report-fault clock-report-margin-fault clock-report-branch-fault clock-pairs-fault clock-slew-fault clock-census-fault macro-power-fault scan-shift-fault four-state-fault slvt-share-fault \
	outline-fault check-floorplan-routed-fault reg-port-reset-fault reg-port-reload-fault cfg-handshake-fault

signoff-faults:
	@mkdir -p $(FAULTS)
	@failed=0; \
	for target in $(SIGNOFF_FAULTS); do \
	  start=$$(date +%s); \
	  echo "signoff-faults: $$target started, log $(FAULTS)/$$target.log"; \
	  if $(MAKE) --no-print-directory $$target FLOW_THREADS=$(SIGNOFF_THREADS) CLOCK_ODB=$(SIGNOFF_ODB) \
	      CLOCK_WORK=$(FAULTS)/clock_report > $(FAULTS)/$$target.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  echo "signoff-faults: $$target $$result in $$(( $$(date +%s) - start )) s, $$(grep -v "^make" $(FAULTS)/$$target.log | tail -n 1)"; \
	done; \
	echo "signoff-faults: $$failed of $(words $(SIGNOFF_FAULTS)) faults not caught"; \
	[ $$failed -eq 0 ]

# Run a check on a fault and pass only if it fails with the expected line
# in its report: check, command, report, line
define expect_failure
	@if $(2) 2>&1 | tee $(3); then \
	  echo "$(1) passed the deliberate fault" >&2; false; \
	elif ! grep -q "$(4)" $(3); then \
	  echo "$(1) failed, but not on the deliberate fault" >&2; false; \
	else \
	  echo "$(1) failed on the deliberate fault, as it must"; \
	fi
endef

# The buffers of the top three levels of the clk_q tree made delay cells,
# which puts every clk_q sink late. The check must fail on clk_ck/clk_q.
clock-pairs-fault:
	rm -rf $(FAULTS)/clock_pairs && mkdir -p $(FAULTS)/clock_pairs
	FAULT_ODB=$(SIGNOFF_ODB) FAULT_OUTPUT=$(FAULTS)/clock_pairs/slow_root.odb \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/clock_pairs_slow_root.tcl
	$(call expect_failure,clock_pairs,CLOCK_PAIRS_ODB=$(FAULTS)/clock_pairs/slow_root.odb \
	  CLOCK_PAIRS_WORK=$(FAULTS)/clock_pairs/work $(SIGNOFF_OPENROAD) scripts/clock_pairs.tcl,$(FAULTS)/clock_pairs/report.log,clk_ck/clk_q .*MISS)

# The trunk and the clk_ck branch buffers made regular-Vt, which keeps the
# insertion under 420 ps but leaves less than the margin. The clock report
# must fail on the margin left.
clock-report-margin-fault:
	rm -rf $(FAULTS)/clock_report_margin && mkdir -p $(FAULTS)/clock_report_margin
	FAULT_ODB=$(SIGNOFF_ODB) FAULT_OUTPUT=$(FAULTS)/clock_report_margin/slow_trunk.odb \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/clock_report_slow_trunk.tcl
	FAULT_ODB=$(FAULTS)/clock_report_margin/slow_trunk.odb FAULT_OUTPUT=$(FAULTS)/clock_report_margin/slow_trunk_branch.odb \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/clock_report_slow_branch.tcl
	$(call expect_failure,clock_report,CLOCK_ODB=$(FAULTS)/clock_report_margin/slow_trunk_branch.odb \
	  CLOCK_WORK=$(FAULTS)/clock_report_margin/work $(SIGNOFF_OPENROAD) scripts/clock_report.tcl,$(FAULTS)/clock_report_margin/report.log,margin left .*MISS)

# The clk_ck branch buffers made regular-Vt. The clock report must fail on
# the clk_ck branch and tree.
clock-report-branch-fault:
	rm -rf $(FAULTS)/clock_report_branch && mkdir -p $(FAULTS)/clock_report_branch
	FAULT_ODB=$(SIGNOFF_ODB) FAULT_OUTPUT=$(FAULTS)/clock_report_branch/slow_branch.odb \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/clock_report_slow_branch.tcl
	$(call expect_failure,clock_report,CLOCK_ODB=$(FAULTS)/clock_report_branch/slow_branch.odb \
	  CLOCK_WORK=$(FAULTS)/clock_report_branch/work $(SIGNOFF_OPENROAD) scripts/clock_report.tcl,$(FAULTS)/clock_report_branch/report.log,branch and tree, clk_ck .*MISS)

# A clock-path slew limit below what the tree gives, read after each
# mode's SDC files. The check must fail on slew, not on a missing limit.
clock-slew-fault:
	rm -rf $(FAULTS)/clock_slew && mkdir -p $(FAULTS)/clock_slew
	$(call expect_failure,clock_slew,CLOCK_SLEW_ODB=$(SIGNOFF_ODB) CLOCK_SLEW_WORK=$(FAULTS)/clock_slew/work \
	  CLOCK_SLEW_MODES="$(call slew_modes,tests/cases/faults/clock_slew_tight_limit.sdc)" \
	  $(SIGNOFF_OPENROAD) scripts/clock_slew.tcl,$(FAULTS)/clock_slew/report.log,pins over the limit)

# A repair buffer on a clock leaf net
clock-census-fault:
	rm -rf $(FAULTS)/clock_census && mkdir -p $(FAULTS)/clock_census
	FAULT_ODB=$(SIGNOFF_ODB) FAULT_OUTPUT=$(FAULTS)/clock_census/repair_buffer.odb \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/clock_census_repair_buffer.tcl
	$(call expect_failure,clock_census,CLOCK_CENSUS_ODB=$(FAULTS)/clock_census/repair_buffer.odb \
	  $(SIGNOFF_OPENROAD) scripts/clock_census.tcl,$(FAULTS)/clock_census/report.log,repair buffers on clock nets)

# One line macro left out of the power run's instance table
macro-power-fault:
	rm -rf $(FAULTS)/macro_power && mkdir -p $(FAULTS)/macro_power/run/power $(FAULTS)/macro_power/run/activity
	cp $(SIGNOFF_RUN)/report.json $(FAULTS)/macro_power/run
	cp $(SIGNOFF_RUN)/activity/activity.tcl $(FAULTS)/macro_power/run/activity
	grep -v "^line_store.groups\[1\].slices\[7\].data.memory	" $(SIGNOFF_RUN)/power/instances.tsv \
	  > $(FAULTS)/macro_power/run/power/instances.tsv
	$(call expect_failure,macro_power,python3 scripts/macro_power.py $(FAULTS)/macro_power/run signoff/wdb.limits.toml,$(FAULTS)/macro_power/report.log,more than 1% from the run)

# One flop of chain 3 left off its chain
scan-shift-fault:
	rm -rf $(FAULTS)/scan_shift && mkdir -p $(FAULTS)/scan_shift
	FAULT_ODB=$(SIGNOFF_ODB) FAULT_CHAINS=$(SIGNOFF_CHAINS) FAULT_NETLIST=$(FAULTS)/scan_shift/broken_chain.v \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/scan_shift_broken_chain.tcl
	$(call expect_failure,scan_shift,python3 scripts/scan_shift.py $(FAULTS)/scan_shift/broken_chain.v \
	  --chains $(SIGNOFF_CHAINS) --work $(FAULTS)/scan_shift/work,$(FAULTS)/scan_shift/report.log,chain 3: .*BROKEN)

# CTRL.ENABLE without its reset
four-state-fault:
	@mkdir -p $(FAULTS)/four_state
	$(call expect_failure,four_state,FOUR_STATE_WORK=$(FAULTS)/four_state/work \
	  scripts/four_state.sh tests/cases/faults/four_state_no_enable_reset.patch,$(FAULTS)/four_state/report.log,fe_ready unknown in)

# Completion decided from the asynchronously cleared core_ready again. The
# split at the finishing edge must perform the acknowledged CTRL write twice.
reg-port-reset-fault:
	@mkdir -p $(FAULTS)/reg_port_reset
	$(call expect_failure,reg_port_reset,REG_PORT_RESET_WORK=$(FAULTS)/reg_port_reset/work \
	  scripts/reg_port_reset.sh tests/cases/faults/reg_port_completion_split.patch,$(FAULTS)/reg_port_reset/report.log,CTRL.ENABLE set again after the release)

# Accesses started in clk_ck during the reset again. A read acknowledged
# after the fall must then return the reloaded reset value.
reg-port-reload-fault:
	@mkdir -p $(FAULTS)/reg_port_reload
	$(call expect_failure,reg_port_reset,REG_PORT_RESET_WORK=$(FAULTS)/reg_port_reload/work \
	  scripts/reg_port_reset.sh tests/cases/faults/reg_port_read_reload.patch,$(FAULTS)/reg_port_reload/report.log,read of TWTR acknowledged at clk_cfg edge [12] after the fall)

# cfg_ack dropped one edge after it rises, whatever cfg_req does
cfg-handshake-fault:
	@mkdir -p $(FAULTS)/cfg_handshake
	$(call expect_failure,cfg_handshake,CFG_HANDSHAKE_WORK=$(FAULTS)/cfg_handshake/work \
	  scripts/cfg_handshake.sh tests/cases/faults/reg_port_early_ack_fall.patch,$(FAULTS)/cfg_handshake/report.log,cfg_ack fell at an edge at which cfg_req is sampled high)

# A third of the logic cells moved to SLVT
slvt-share-fault:
	rm -rf $(FAULTS)/slvt_share && mkdir -p $(FAULTS)/slvt_share
	FAULT_ODB=$(SIGNOFF_ODB) FAULT_OUTPUT=$(FAULTS)/slvt_share/slvt_over.odb \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/slvt_share_over_limit.tcl
	$(call expect_failure,slvt_share,SLVT_INPUT=$(FAULTS)/slvt_share/slvt_over.odb \
	  $(SIGNOFF_OPENROAD) scripts/slvt_share.tcl,$(FAULTS)/slvt_share/report.log,SLVT share .* is over)

# A core an eighth short
outline-fault:
	rm -rf $(FAULTS)/outline && mkdir -p $(FAULTS)/outline
	FAULT_ODB=$(SIGNOFF_FLOORPLAN) FAULT_OUTPUT=$(FAULTS)/outline/small_core.odb \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/outline_small_core.tcl
	$(call expect_failure,outline,OUTLINE_ODB=$(FAULTS)/outline/small_core.odb \
	  $(SIGNOFF_OPENROAD) scripts/outline.tcl,$(FAULTS)/outline/report.log,outline: FAIL. utilization)

# The final layout with one line macro mirrored, its pins turned away from
# the channel
check-floorplan-routed-fault:
	rm -rf $(FAULTS)/check_floorplan && mkdir -p $(FAULTS)/check_floorplan
	FAULT_ODB=$(SIGNOFF_ODB) FAULT_OUTPUT=$(FAULTS)/check_floorplan/flipped_macro.odb \
	  $(SIGNOFF_OPENROAD) tests/cases/faults/check_floorplan_flipped_macro.tcl
	$(call expect_failure,check_floorplan,CHECK_ODB=$(FAULTS)/check_floorplan/flipped_macro.odb CHECK_CHAINS=$(SIGNOFF_CHAINS) \
	  $(SIGNOFF_OPENROAD) scripts/check_floorplan.tcl,$(FAULTS)/check_floorplan/report.log,away from the channel)

clean-flow:
	rm -rf $(STAMPS) $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(LOGS) $(REPORTS)

FORCE:

# Continuous integration, as .ci/run calls it
ci:
	scripts/ci.sh
