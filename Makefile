# Omuran-PRS make targets.
#
# Sections: settings, implementation flow (set-up, synthesis, floorplan,
# placement, partition views, CI). Other sections may follow below.

SHELL := /bin/bash
.DELETE_ON_ERROR:
# Stamps and stage outputs are kept, never removed as intermediate files
.SECONDARY:
.PHONY: FORCE help

help:
	@echo "Implementation flow:"
	@echo "  make synth-prs_engine    make place-prs_engine    make views-prs_engine"
	@echo "  make synth-omuran_prs    make place-omuran_prs"
	@echo "  make ci-place            partition through global placement, with checks"
	@echo "Settings: THREADS=$(THREADS) BUILD=$(BUILD) STRICT=$(STRICT)"

# ============================================================================
# Settings of the implementation flow
# ============================================================================

# Thread count of every tool run
THREADS ?= 8
# Output folder (build/<block>/..., build/setup/...)
BUILD ?= build
# 1: an SDC object that matches nothing, an unconstrained endpoint, an illegal
# macro or an unconnected supply fails the stage
STRICT ?= 1

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad -no_splash -exit
YOSYS ?= yosys
KLAYOUT ?= klayout

# Design file lists (key "files") and functional-mode constraints per block
DESIGN_JSON_omuran_prs ?= design.json
DESIGN_JSON_prs_engine ?= designs/prs_engine.json
SDC_omuran_prs ?= constraints/omuran_prs_func.sdc
SDC_prs_engine ?= constraints/prs_engine_func.sdc
# The top is synthesised with its partition as a black box
BLACKBOXES_omuran_prs ?= prs_engine
BLACKBOXES_prs_engine ?=
# Hardened partitions used by a level: master name and views folder
PART_VIEWS_omuran_prs ?= prs_engine $(BUILD)/prs_engine/views
PART_VIEWS_prs_engine ?=
# Clock period for synthesis (ps)
CLOCK_PERIOD ?= 1000

FLOW_LIB := flow/lib
SETUP := $(BUILD)/setup/setup.tcl
STAMP := python3 $(FLOW_LIB)/stamp.py
# Environment of one OpenROAD stage of a block
stage_env = SETUP=$(SETUP) BLOCK=$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	SDC=$(SDC_$(1)) STRICT=$(STRICT) PART_VIEWS="$(PART_VIEWS_$(1))"
# Constraint files of a block (the SDC sources its companions)
sdc_files = $(SDC_$(1)) $(wildcard constraints/$(1)_*.sdc)
# Partition views that a level reads
PART_VIEW_FILES := $(BUILD)/prs_engine/views/prs_engine.lef $(BUILD)/prs_engine/views/prs_engine_SS.lib
view_files = $(if $(PART_VIEWS_$(1)),$(PART_VIEW_FILES))

# ============================================================================
# Implementation flow: generated set-up
# ============================================================================

.PHONY: setup
setup: $(SETUP)

$(BUILD)/setup/setup.stamp: FORCE
	@$(STAMP) $@ $(FLOW_LIB)/setup_gen.tcl --text "$(PLATFORM_DIR)"

$(SETUP): $(BUILD)/setup/setup.stamp
	tclsh $(FLOW_LIB)/setup_gen.tcl $(PLATFORM_DIR) $(BUILD)/setup

# ============================================================================
# Implementation flow: synthesis (Yosys)
# ============================================================================

.PHONY: synth-prs_engine synth-omuran_prs
synth-prs_engine: $(BUILD)/prs_engine/1_synth.v
synth-omuran_prs: $(BUILD)/omuran_prs/1_synth.v

$(BUILD)/%/synth.stamp: FORCE $(SETUP)
	@$(STAMP) $@ $(SETUP) $(FLOW_LIB)/synth.tcl --json $(DESIGN_JSON_$*) \
		$(if $(BLACKBOXES_$*),--json $(DESIGN_JSON_prs_engine)) \
		--text "$(BLACKBOXES_$*) $(CLOCK_PERIOD)"

$(BUILD)/%/1_synth.v: $(BUILD)/%/synth.stamp
	mkdir -p $(BUILD)/$*/reports
	BLOCK=$* SETUP=$(SETUP) OUT_DIR=$(BUILD)/$* BLACKBOXES="$(BLACKBOXES_$*)" \
	CLOCK_PERIOD=$(CLOCK_PERIOD) FLOW_HOME=$(FLOW_HOME) TMPDIR=/tmp \
	FILES="$$(python3 $(FLOW_LIB)/design_files.py $(DESIGN_JSON_$*) \
		$(if $(BLACKBOXES_$*),$(DESIGN_JSON_prs_engine)))" \
	$(YOSYS) -c $(FLOW_LIB)/synth.tcl > $(BUILD)/$*/synth.log 2>&1 \
		|| { tail -20 $(BUILD)/$*/synth.log; exit 1; }
	ln -sf 1_synth.v $(BUILD)/$*/synth.v
	cat $(BUILD)/$*/reports/synth_cells.txt

# ============================================================================
# Implementation flow: floorplan (OpenROAD)
# ============================================================================

.PHONY: floorplan-prs_engine floorplan-omuran_prs
floorplan-prs_engine: $(BUILD)/prs_engine/2_floorplan.odb
floorplan-omuran_prs: $(BUILD)/omuran_prs/2_floorplan.odb

$(BUILD)/%/floorplan.stamp: FORCE $(BUILD)/%/1_synth.v
	@$(STAMP) $@ $(SETUP) $(BUILD)/$*/1_synth.v $(call sdc_files,$*) $(call view_files,$*) \
		$(FLOW_LIB)/common.tcl $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/floorplan_procs.tcl \
		$(FLOW_LIB)/scan.tcl $(FLOW_LIB)/image.py $(wildcard flow/$*/*.tcl)

# The top is planned around the placed partition's abstract
$(BUILD)/omuran_prs/floorplan.stamp: $(PART_VIEW_FILES)

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/floorplan.tcl > $(BUILD)/$*/floorplan.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/floorplan.log | head -30; exit 1; }
	$(KLAYOUT) -zz -r $(FLOW_LIB)/image.py -rd boxes=$(BUILD)/$*/2_floorplan.boxes \
		-rd png=$(BUILD)/$*/reports/floorplan.png > $(BUILD)/$*/image.log 2>&1
	cat $(BUILD)/$*/reports/floorplan.txt $(BUILD)/$*/reports/floorplan_checks.txt

# ============================================================================
# Implementation flow: placement (OpenROAD), picture (KLayout)
# ============================================================================

.PHONY: place-prs_engine place-omuran_prs
place-prs_engine: $(BUILD)/prs_engine/3_place.odb
place-omuran_prs: $(BUILD)/omuran_prs/3_place.odb

$(BUILD)/%/place.stamp: FORCE $(BUILD)/%/2_floorplan.odb
	@$(STAMP) $@ $(BUILD)/$*/2_floorplan.odb $(call sdc_files,$*) $(FLOW_LIB)/place.tcl \
		$(FLOW_LIB)/scan.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/floorplan_procs.tcl \
		$(FLOW_LIB)/image.py $(wildcard flow/$*/setup_place.tcl)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place.stamp
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/place.tcl > $(BUILD)/$*/place.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/place.log | head -30; exit 1; }
	$(KLAYOUT) -zz -r $(FLOW_LIB)/image.py -rd boxes=$(BUILD)/$*/3_place.boxes \
		-rd png=$(BUILD)/$*/reports/place.png > $(BUILD)/$*/image.log 2>&1
	cat $(BUILD)/$*/reports/place_timing.txt | head -8
	cat $(BUILD)/$*/reports/place_area.txt

# ============================================================================
# Implementation flow: views of the placed partition for the top
# ============================================================================

.PHONY: views-prs_engine
views-prs_engine: $(BUILD)/prs_engine/views/prs_engine_SS.lib

$(BUILD)/prs_engine/views.stamp: FORCE $(BUILD)/prs_engine/3_place.odb
	@$(STAMP) $@ $(BUILD)/prs_engine/3_place.odb $(call sdc_files,prs_engine) \
		$(FLOW_LIB)/views.tcl $(FLOW_LIB)/common.tcl

# One corner per session; the SS session also writes the abstract LEF
$(BUILD)/prs_engine/views/prs_engine_SS.lib: $(BUILD)/prs_engine/views.stamp
	for corner in ss tt ff; do \
		$(call stage_env,prs_engine) CORNER=$$corner VIEW_DIR=$(BUILD)/prs_engine/views \
		WRITE_LEF=$$([ $$corner = ss ] && echo 1 || echo 0) \
		$(OPENROAD) $(FLOW_LIB)/views.tcl > $(BUILD)/prs_engine/views_$$corner.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/prs_engine/views_$$corner.log | head -30; exit 1; }; \
	done
	ls -l $(BUILD)/prs_engine/views

$(BUILD)/prs_engine/views/prs_engine.lef: $(BUILD)/prs_engine/views/prs_engine_SS.lib

# ============================================================================
# Implementation flow: CI check of the partition through global placement
# ============================================================================

.PHONY: ci-place
ci-place: $(BUILD)/prs_engine/3_1_gpl.odb
	cat $(BUILD)/prs_engine/reports/place_checks.txt

$(BUILD)/%/3_1_gpl.odb: $(BUILD)/%/place.stamp
	$(call stage_env,$*) STRICT=1 STOP_AFTER=gpl $(OPENROAD) $(FLOW_LIB)/place.tcl \
		> $(BUILD)/$*/place_gpl.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/place_gpl.log | head -30; \
		     cat $(BUILD)/$*/reports/place_checks.txt 2>/dev/null | head -30; exit 1; }
