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

SYNTH_FILES := design.json $(sort $(wildcard rtl/*.sv rtl/models/*.v flow/synth*.tcl constraints/*.sdc))

.PHONY: all ci synth floorplan pdn place ci-flow check-floorplan check-floorplan-fault picture model bench \
	views signoff clean-flow FORCE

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
	patch -d $(FAULT) -p1 < tests/faults/check_floorplan_pin_side.patch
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

# Clock trees, routing and GDS
include flow/backend.mk

# Later stages
views signoff:
	@echo "make $@: not part of the flow yet" >&2
	@false

clean-flow:
	rm -rf $(STAMPS) $(BUILD)/2_* $(BUILD)/3_* $(BUILD)/4_* $(LOGS) $(REPORTS)

FORCE:

# Continuous integration, as .ci/run calls it
ci:
	scripts/ci.sh
