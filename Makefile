# Omuran-PRS make targets.
#
# Sections: settings, implementation flow (set-up, synthesis, floorplan,
# placement, partition views, CI views), CI (make check), models.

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
	@echo "  make runs-draft          pictures and report excerpts of both placed levels"
	@echo "  make check               CI: function checks, placement, floorplan check, early runs"
	@echo "  make cts-<level> route-<level> final-<level> gds-<level>   clock tree to GDS"
	@echo "  make signoff             both levels to GDS, both sign-off runs, the own checks"
	@echo "  make model               Rumur models of the release protocol"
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
SDC_SHIFT_omuran_prs ?= constraints/omuran_prs_shift.sdc
SDC_SHIFT_prs_engine ?= constraints/prs_engine_shift.sdc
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
	SDC=$(SDC_$(1)) SDC_SHIFT=$(SDC_SHIFT_$(1)) STRICT=$(STRICT) PART_VIEWS="$(PART_VIEWS_$(1))"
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

# Block files, whose cells the generator compares with the kit too
BLOCK_FILES ?= $(wildcard flow/prs_engine/*.tcl flow/omuran_prs/*.tcl)

$(BUILD)/setup/setup.stamp: FORCE
	@$(STAMP) $@ $(FLOW_LIB)/setup_gen.tcl $(BLOCK_FILES) --text "$(PLATFORM_DIR)"

$(SETUP): $(BUILD)/setup/setup.stamp
	tclsh $(FLOW_LIB)/setup_gen.tcl $(PLATFORM_DIR) $(BUILD)/setup $(BLOCK_FILES)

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
		$(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl $(FLOW_LIB)/floorplan.tcl $(FLOW_LIB)/floorplan_procs.tcl \
		$(FLOW_LIB)/scan.tcl $(FLOW_LIB)/image.py \
		$(wildcard flow/$*/setup.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl)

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
		$(FLOW_LIB)/scan.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl $(FLOW_LIB)/floorplan_procs.tcl \
		$(wildcard flow/$*/setup_place.tcl)

$(BUILD)/%/3_2_place_dp.odb: $(BUILD)/%/place.stamp
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/place.tcl > $(BUILD)/$*/place.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/place.log | head -30; exit 1; }
	cat $(BUILD)/$*/reports/place_dp_timing.txt | head -3

# Timing repair at placement, a stage of its own
$(BUILD)/%/place_repair.stamp: FORCE $(BUILD)/%/3_2_place_dp.odb
	@$(STAMP) $@ $(BUILD)/$*/3_2_place_dp.odb $(call sdc_files,$*) $(FLOW_LIB)/place_repair.tcl \
		$(FLOW_LIB)/scan.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl $(FLOW_LIB)/floorplan_procs.tcl \
		$(FLOW_LIB)/image.py $(wildcard flow/$*/setup_place.tcl)

$(BUILD)/%/3_place.odb: $(BUILD)/%/place_repair.stamp
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/place_repair.tcl > $(BUILD)/$*/place_repair.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/place_repair.log | head -30; exit 1; }
	$(KLAYOUT) -zz -r $(FLOW_LIB)/image.py -rd boxes=$(BUILD)/$*/3_place.boxes \
		-rd png=$(BUILD)/$*/reports/place.png > $(BUILD)/$*/image.log 2>&1
	head -4 $(BUILD)/$*/reports/place_timing.txt
	cat $(BUILD)/$*/reports/place_area.txt

# ============================================================================
# Implementation flow: clock tree (OpenROAD)
# ============================================================================

.PHONY: cts-prs_engine cts-omuran_prs
cts-prs_engine: $(BUILD)/prs_engine/4_cts.odb
cts-omuran_prs: $(BUILD)/omuran_prs/4_cts.odb

$(BUILD)/%/cts.stamp: FORCE $(BUILD)/%/3_place.odb
	@$(STAMP) $@ $(BUILD)/$*/3_place.odb $(call sdc_files,$*) $(FLOW_LIB)/cts.tcl \
		$(FLOW_LIB)/clock_procs.tcl $(FLOW_LIB)/clock_balance.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl \
		$(FLOW_LIB)/scan.tcl \
		$(FLOW_LIB)/floorplan_procs.tcl $(wildcard flow/$*/setup_cts.tcl flow/$*/clock_tree.tcl)

$(BUILD)/%/4_cts.odb: $(BUILD)/%/cts.stamp
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/cts.tcl > $(BUILD)/$*/cts.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/cts.log | head -30; exit 1; }
	cat $(BUILD)/$*/reports/cts_timing.txt | head -8

# ============================================================================
# Implementation flow: routing, final reports, GDS (OpenROAD, KLayout)
# ============================================================================

.PHONY: route-prs_engine route-omuran_prs final-prs_engine final-omuran_prs \
	gds-prs_engine gds-omuran_prs
route-prs_engine: $(BUILD)/prs_engine/6_final.odb
route-omuran_prs: $(BUILD)/omuran_prs/6_final.odb
final-prs_engine: $(BUILD)/prs_engine/6_final.spef
final-omuran_prs: $(BUILD)/omuran_prs/6_final.spef
gds-prs_engine: $(BUILD)/prs_engine/6_final.gds
gds-omuran_prs: $(BUILD)/omuran_prs/6_final.gds

$(BUILD)/%/grt.stamp: FORCE $(BUILD)/%/4_cts.odb
	@$(STAMP) $@ $(BUILD)/$*/4_cts.odb $(call sdc_files,$*) $(FLOW_LIB)/route.tcl \
		$(FLOW_LIB)/clock_procs.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl \
		$(wildcard flow/$*/setup_cts.tcl flow/$*/setup_route.tcl)

$(BUILD)/%/5_1_grt.odb: $(BUILD)/%/grt.stamp
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/route.tcl > $(BUILD)/$*/grt.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/grt.log | head -30; exit 1; }
	head -8 $(BUILD)/$*/reports/grt_timing.txt

$(BUILD)/%/drt.stamp: FORCE $(BUILD)/%/5_1_grt.odb
	@$(STAMP) $@ $(BUILD)/$*/5_1_grt.odb $(FLOW_LIB)/droute.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl \
		$(BUILD)/setup/layout.tcl $(wildcard flow/$*/setup_route.tcl)

$(BUILD)/%/5_3_droute.odb: $(BUILD)/%/drt.stamp
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/droute.tcl > $(BUILD)/$*/drt.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/drt.log | head -30; exit 1; }
	cat $(BUILD)/$*/reports/drt_summary.txt

# Routed ECO: timing repair on the routed, extracted database, then the setup
# fix on its extraction (hold buffers that a setup miss at SS can spare), then
# the hold touch-up on the next extraction (slower flavours, no wire change);
# the output is the final database that the reports, views, GDS and sign-off read
$(BUILD)/%/eco.stamp: FORCE $(BUILD)/%/5_3_droute.odb
	@$(STAMP) $@ $(BUILD)/$*/5_3_droute.odb $(call sdc_files,$*) $(FLOW_LIB)/eco.tcl $(FLOW_LIB)/eco_fix.tcl $(FLOW_LIB)/eco_hold.tcl $(FLOW_LIB)/extract.tcl \
		$(FLOW_LIB)/clock_procs.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl $(BUILD)/setup/layout.tcl \
		$(wildcard flow/$*/setup_cts.tcl flow/$*/setup_route.tcl)

$(BUILD)/%/6_final.odb: $(BUILD)/%/eco.stamp
	$(call stage_env,$*) EXTRACT_DB=$(BUILD)/$*/5_3_droute.odb EXTRACT_SPEF=$(BUILD)/$*/5_3_droute.spef \
		$(OPENROAD) $(FLOW_LIB)/extract.tcl > $(BUILD)/$*/extract.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/extract.log | head -30; exit 1; }
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/eco.tcl > $(BUILD)/$*/eco.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/eco.log | head -30; exit 1; }
	cat $(BUILD)/$*/reports/eco_timing.txt $(BUILD)/$*/reports/eco_summary.txt
	$(call stage_env,$*) EXTRACT_DB=$(BUILD)/$*/6_final.odb EXTRACT_SPEF=$(BUILD)/$*/6_0_eco.spef \
		$(OPENROAD) $(FLOW_LIB)/extract.tcl > $(BUILD)/$*/extract_eco.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/extract_eco.log | head -30; exit 1; }
	$(call stage_env,$*) FIX_SPEF=$(BUILD)/$*/6_0_eco.spef $(OPENROAD) $(FLOW_LIB)/eco_fix.tcl > $(BUILD)/$*/eco_fix.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/eco_fix.log | head -30; exit 1; }
	tail -2 $(BUILD)/$*/reports/eco_fix.txt
	$(call stage_env,$*) EXTRACT_DB=$(BUILD)/$*/6_final.odb EXTRACT_SPEF=$(BUILD)/$*/6_1_fix.spef \
		$(OPENROAD) $(FLOW_LIB)/extract.tcl > $(BUILD)/$*/extract_fix.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/extract_fix.log | head -30; exit 1; }
	$(call stage_env,$*) FIX_SPEF=$(BUILD)/$*/6_1_fix.spef $(OPENROAD) $(FLOW_LIB)/eco_hold.tcl > $(BUILD)/$*/eco_hold.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/eco_hold.log | head -30; exit 1; }
	tail -1 $(BUILD)/$*/reports/eco_hold.txt
	sed -E 's/^cell \{?(clk|delaybuf)[^ ]* /cell (clock-tree) /' $(BUILD)/$*/6_final.boxes \
		> $(BUILD)/$*/6_final_picture.boxes
	$(KLAYOUT) -zz -r $(FLOW_LIB)/image.py -rd boxes=$(BUILD)/$*/6_final_picture.boxes \
		-rd png=$(BUILD)/$*/reports/final.png > $(BUILD)/$*/image.log 2>&1

$(BUILD)/%/final.stamp: FORCE $(BUILD)/%/6_final.odb
	@$(STAMP) $@ $(BUILD)/$*/6_final.odb $(call sdc_files,$*) $(FLOW_LIB)/final.tcl \
		$(FLOW_LIB)/clock_procs.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl $(BUILD)/setup/layout.tcl

$(BUILD)/%/6_final.spef: $(BUILD)/%/final.stamp
	$(call stage_env,$*) $(OPENROAD) $(FLOW_LIB)/final.tcl > $(BUILD)/$*/final.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/final.log | head -30; exit 1; }
	cat $(BUILD)/$*/reports/final_timing.txt

$(BUILD)/%/6_final.v: $(BUILD)/%/6_final.spef ;

# The top's GDS holds the partition's
PART_GDS_omuran_prs ?= $(BUILD)/prs_engine/6_final.gds
$(BUILD)/omuran_prs/gds.stamp: $(BUILD)/prs_engine/6_final.gds

$(BUILD)/%/gds.stamp: FORCE $(BUILD)/%/6_final.odb
	@$(STAMP) $@ $(BUILD)/$*/6_final.def $(FLOW_LIB)/gds.tcl $(BUILD)/setup/layout.tcl \
		$(PART_GDS_$*)

$(BUILD)/%/6_final.gds: $(BUILD)/%/gds.stamp
	$(call stage_env,$*) FLOW_HOME=$(FLOW_HOME) PART_GDS="$(PART_GDS_$*)" \
		tclsh $(FLOW_LIB)/gds.tcl || { tail -20 $(BUILD)/$*/gds.log; exit 1; }

# Supply source points of the bump array for the top's sign-off run (a
# committed file, made from the top's floorplan by scripts/bump_sources.tcl)
.PHONY: power-sources
power-sources: $(BUILD)/omuran_prs/2_floorplan.odb
	SETUP=$(SETUP) ODB=$< PART_LEF=$(BUILD)/prs_engine/views/prs_engine.lef \
		OUT=signoff/omuran_prs_power.toml $(OPENROAD) scripts/bump_sources.tcl

# ============================================================================
# Implementation flow: views of the routed partition for the top
# ============================================================================

.PHONY: views-prs_engine
views-prs_engine: $(BUILD)/prs_engine/views/prs_engine_SS.lib

$(BUILD)/prs_engine/views.stamp: FORCE $(BUILD)/prs_engine/6_final.spef
	@$(STAMP) $@ $(BUILD)/prs_engine/6_final.odb $(BUILD)/prs_engine/6_final.spef \
		$(call sdc_files,prs_engine) $(FLOW_LIB)/views.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl

# One corner per session of views.tcl on database $(1), into folder $(2); the SS
# session also writes the abstract LEF
define views_recipe
	for corner in ss tt ff; do \
		$(call stage_env,prs_engine) CORNER=$$corner VIEW_DB=$(1) VIEW_DIR=$(2) VIEW_SPEF=$(3) \
		VIEW_TREE=$(if $(4),1,0) \
		WRITE_LEF=$$([ $$corner = ss ] && echo 1 || echo 0) \
		$(OPENROAD) $(FLOW_LIB)/views.tcl > $(2)_$$corner.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(2)_$$corner.log | head -30; exit 1; }; \
	done
	ls -l $(2)
endef

$(BUILD)/prs_engine/views/prs_engine_SS.lib: $(BUILD)/prs_engine/views.stamp
	$(call views_recipe,$(BUILD)/prs_engine/6_final.odb,$(BUILD)/prs_engine/views,$(BUILD)/prs_engine/6_final.spef,tree)

# Views of the globally routed partition (built tree, estimated parasitics), for
# a trial of the top that starts while the partition routes. The flow lays the
# top out on the routed partition's views: in run 7 these views' clock latency
# differed from the routed partition's, and the top's hold missed at sign-off.
.PHONY: views-grt-prs_engine
views-grt-prs_engine: $(BUILD)/prs_engine/views_grt/prs_engine_SS.lib

$(BUILD)/prs_engine/views_grt.stamp: FORCE $(BUILD)/prs_engine/5_1_grt.odb
	@$(STAMP) $@ $(BUILD)/prs_engine/5_1_grt.odb $(call sdc_files,prs_engine) \
		$(FLOW_LIB)/views.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl

$(BUILD)/prs_engine/views_grt/prs_engine_SS.lib: $(BUILD)/prs_engine/views_grt.stamp
	$(call views_recipe,$(BUILD)/prs_engine/5_1_grt.odb,$(BUILD)/prs_engine/views_grt,,tree)

$(BUILD)/prs_engine/views/prs_engine.lef: $(BUILD)/prs_engine/views/prs_engine_SS.lib

# ============================================================================
# Implementation flow: excerpts of both placed levels for the run records
# ============================================================================

# Pictures and short reports in $(RUNS_DRAFT), with the commit they came from
RUNS_DRAFT ?= $(BUILD)/runs_draft

.PHONY: runs-draft
runs-draft: $(BUILD)/prs_engine/3_place.odb $(BUILD)/omuran_prs/3_place.odb
	mkdir -p $(RUNS_DRAFT)
	{ echo "commit $$(git rev-parse HEAD)"; git status --short; } > $(RUNS_DRAFT)/commit.txt
	for block in prs_engine omuran_prs; do \
		reports=$(BUILD)/$$block/reports; \
		$(KLAYOUT) -zz -r $(FLOW_LIB)/image.py -rd boxes=$(BUILD)/$$block/3_place.boxes \
			-rd png=$(RUNS_DRAFT)/$${block}_place.png -rd width=1000 > /dev/null || exit 1; \
		{ echo "$$block, placed, commit $$(git rev-parse --short HEAD)"; echo; \
		  cat $$reports/floorplan.txt; echo; cat $$reports/place_area.txt; echo; \
		  sed '/^max slew/,$$d' $$reports/place_timing.txt; \
		  cat $$reports/place_cells.txt; } > $(RUNS_DRAFT)/$${block}_place.txt; \
		cp $$reports/place_paths.txt $(RUNS_DRAFT)/$${block}_paths.txt; \
	done
	ls -l $(RUNS_DRAFT)

# ============================================================================
# Implementation flow: CI check of the partition through global placement
# ============================================================================

.PHONY: ci-place ci-views
ci-place: $(BUILD)/prs_engine/3_1_gpl.odb
	cat $(BUILD)/prs_engine/reports/place_checks.txt

$(BUILD)/%/3_1_gpl.odb: $(BUILD)/%/place.stamp
	$(call stage_env,$*) STRICT=1 STOP_AFTER=gpl $(OPENROAD) $(FLOW_LIB)/place.tcl \
		> $(BUILD)/$*/place_gpl.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$*/place_gpl.log | head -30; \
		     cat $(BUILD)/$*/reports/place_checks.txt 2>/dev/null | head -30; exit 1; }

# Views of the globally placed partition, for the top's early run in CI
ci-views: $(BUILD)/prs_engine/views_gpl/prs_engine_SS.lib

$(BUILD)/prs_engine/views_gpl.stamp: FORCE $(BUILD)/prs_engine/3_1_gpl.odb
	@$(STAMP) $@ $(BUILD)/prs_engine/3_1_gpl.odb $(call sdc_files,prs_engine) \
		$(FLOW_LIB)/views.tcl $(FLOW_LIB)/common.tcl $(FLOW_LIB)/layer_rc.tcl

$(BUILD)/prs_engine/views_gpl/prs_engine_SS.lib: $(BUILD)/prs_engine/views_gpl.stamp
	$(call views_recipe,$(BUILD)/prs_engine/3_1_gpl.odb,$(BUILD)/prs_engine/views_gpl)

# ============================================================================
# Sign-off of the routed levels (outside CI)
# ============================================================================

# The whole sign-off run of a level, with its figures recorded in runs/signoff.csv.
# The partition goes first: the top's run reads its views, GDS and verdict.
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-prs_engine signoff-omuran_prs
# Every level from the committed files to GDS, both sign-off runs, the
# project's own checks of the routed levels and the hand-off views; each failure is listed, none stops the rest
signoff:
	$(MAKE) -k signoff-prs_engine signoff-omuran_prs own-checks views

signoff-prs_engine: $(BUILD)/prs_engine/6_final.gds $(BUILD)/prs_engine/6_final.spef
	$(SIGNOFF) run signoff/prs_engine.toml -j $(SIGNOFF_JOBS) --record

signoff-omuran_prs: $(BUILD)/omuran_prs/6_final.gds $(BUILD)/omuran_prs/6_final.spef \
		$(BUILD)/prs_engine/views/prs_engine_SS.lib
	$(SIGNOFF) run signoff/omuran_prs.toml -j $(SIGNOFF_JOBS) --record

# ============================================================================
# The project's own checks of the routed levels (outside CI)
# ============================================================================

FINAL_NETLISTS := $(BUILD)/prs_engine/6_final.v $(BUILD)/omuran_prs/6_final.v
FINAL_SPEFS := $(BUILD)/prs_engine/6_final.spef $(BUILD)/omuran_prs/6_final.spef
OWN_DIR ?= $(BUILD)/own

.PHONY: own-checks scan-shift flat-timing rc-correlation check-targets stage-margins sram-clock-slew
own-checks: scan-shift flat-timing rc-correlation check-targets stage-margins sram-clock-slew

# Pre-route RC against OpenRCX, per level (the correlation table)
rc_correlation_run = SETUP=$(SETUP) BLOCK=$(1) ODB=$(BUILD)/$(1)/6_final.odb SDC=$(SDC_$(1)) \
	PART_VIEWS="$(PART_VIEWS_$(1))" THREADS=4 OUT_DIR=$(OWN_DIR)/rc \
	REPORT=$(OWN_DIR)/rc/rc_$(1).txt $(OPENROAD) scripts/rc_correlation.tcl \
	> $(OWN_DIR)/rc/rc_$(1).log 2>&1; tail -1 $(OWN_DIR)/rc/rc_$(1).log
rc-correlation: $(BUILD)/prs_engine/6_final.odb $(BUILD)/omuran_prs/6_final.odb
	mkdir -p $(OWN_DIR)/rc
	$(call rc_correlation_run,prs_engine)
	$(call rc_correlation_run,omuran_prs)
	test $$(grep -h "^RC_CORRELATION PASS" $(OWN_DIR)/rc/rc_prs_engine.log $(OWN_DIR)/rc/rc_omuran_prs.log | wc -l) -eq 2

# Utilization, channels and SLVT share of each routed level
check_targets_run = SETUP=$(SETUP) BLOCK=$(1) ODB=$(BUILD)/$(1)/6_final.odb PART_VIEWS="$(PART_VIEWS_$(1))" \
	$(OPENROAD) scripts/check_targets.tcl > $(OWN_DIR)/targets/$(1).log 2>&1; \
	tail -1 $(OWN_DIR)/targets/$(1).log
check-targets: $(BUILD)/prs_engine/6_final.odb $(BUILD)/omuran_prs/6_final.odb
	mkdir -p $(OWN_DIR)/targets
	$(call check_targets_run,prs_engine)
	$(call check_targets_run,omuran_prs)
	test $$(grep -h "^CHECK_TARGETS PASS" $(OWN_DIR)/targets/prs_engine.log $(OWN_DIR)/targets/omuran_prs.log | wc -l) -eq 2

# Stage margins: each repairing stage's WNS less its margin, and every
# endpoint, against the routed, extracted level (the margin table)
stage_margins_run = SETUP=$(SETUP) BLOCK=$(1) DB_DIR=$(BUILD)/$(1) SDC=$(SDC_$(1)) PART_VIEWS="$(PART_VIEWS_$(1))" \
	ROUTED_PART_VIEWS="$(2)" THREADS=4 OUT_DIR=$(OWN_DIR)/margins $(OPENROAD) scripts/stage_margins.tcl \
	> $(OWN_DIR)/margins/$(1).log 2>&1; tail -1 $(OWN_DIR)/margins/$(1).log
stage-margins: $(FINAL_SPEFS) $(BUILD)/prs_engine/views/prs_engine_SS.lib
	mkdir -p $(OWN_DIR)/margins
	$(call stage_margins_run,prs_engine,)
	$(call stage_margins_run,omuran_prs,prs_engine $(BUILD)/prs_engine/views)
	-cat $(OWN_DIR)/margins/prs_engine_margins.txt $(OWN_DIR)/margins/omuran_prs_margins.txt
	test $$(grep -h "^STAGE_MARGINS PASS" $(OWN_DIR)/margins/prs_engine.log $(OWN_DIR)/margins/omuran_prs.log | wc -l) -eq 2

# Slew at each SRAM clock pin of the partition at SS, TT and FF in both modes,
# on its extraction, against the range of the SRAM's Liberty model
sram-clock-slew: $(BUILD)/prs_engine/6_final.spef
	mkdir -p $(OWN_DIR)/sram_clock
	SETUP=$(SETUP) BLOCK=prs_engine ODB=$(BUILD)/prs_engine/6_final.odb SPEF=$(BUILD)/prs_engine/6_final.spef \
		SDC=$(SDC_prs_engine) SDC_SHIFT=$(SDC_SHIFT_prs_engine) REPORT=$(OWN_DIR)/sram_clock/prs_engine.txt \
		$(OPENROAD) scripts/sram_clock_slew.tcl > $(OWN_DIR)/sram_clock/prs_engine.log 2>&1; \
		tail -4 $(OWN_DIR)/sram_clock/prs_engine.log
	grep -q "^SRAM_CLOCK_SLEW PASS" $(OWN_DIR)/sram_clock/prs_engine.log

# Scan shift through all 4 partition chains and all 40 chains of the pool
scan-shift: $(FINAL_NETLISTS)
	BUILD=$(OWN_DIR)/scan_shift PART_NETLIST=$(BUILD)/prs_engine/6_final.v \
		TOP_NETLIST=$(BUILD)/omuran_prs/6_final.v LEVEL=both JOBS=4 tests/run_scan_shift.sh

# Flat timing of the pool: SS and FF, func and shift, insertion and skew
flat-timing: $(FINAL_NETLISTS) $(FINAL_SPEFS)
	SETUP=$(SETUP) TOP_NETLIST=$(BUILD)/omuran_prs/6_final.v PART_NETLIST=$(BUILD)/prs_engine/6_final.v \
		TOP_SPEF=$(BUILD)/omuran_prs/6_final.spef PART_SPEF=$(BUILD)/prs_engine/6_final.spef \
		OUT=$(OWN_DIR)/flat_timing scripts/run_flat_timing.sh

# ============================================================================
# CI: make check (run by .ci/run)
# ============================================================================

# Parts, side by side: sign-off's function checks of each level (lock, design,
# bench, coverage, mutants); the partition through global placement, with the
# floorplan and scan check on that database; sign-off's early runs (lock,
# constraints, taps) on it, and on the top's synthesised netlist with views of
# that placement (the top is not placed in CI, so no taps are judged there).
# A part's log, time and verdict are in $(CHECK_DIR); any failure fails check.
SIGNOFF ?= signoff
CHECK_DIR ?= $(BUILD)/check
# Two lanes: the top's function checks (the longest part) on 8 cores, and the
# other parts one after another, sign-off runs on 4 cores
CHECK_LANES ?= 2
FUNCTION_JOBS_omuran_prs ?= 8
FUNCTION_JOBS_prs_engine ?= 4
EARLY_JOBS ?= 4
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CHECK_PARTS := check-function-omuran_prs check-setup check-place check-floorplan \
	check-early-prs_engine check-synth-omuran_prs check-views check-early-omuran_prs \
	check-function-prs_engine check-fourstate check-model-selftest

.PHONY: check $(CHECK_PARTS)

check:
	@rm -rf $(CHECK_DIR) && mkdir -p $(CHECK_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CHECK_LANES) $(CHECK_PARTS); rc=$$?; \
	passed=$$(cat $(CHECK_DIR)/*.result 2>/dev/null | grep -c '^pass'); \
	echo "check: $$(( $$(date +%s) - start )) s"; \
	echo "check: $$passed passed, $$(( $(words $(CHECK_PARTS)) - passed )) failed"; \
	exit $$rc

# One part: command $(2), logged as $(CHECK_DIR)/$(1).log, verdict and seconds in $(1).result
define check_part
	@mkdir -p $(CHECK_DIR); start=$$(date +%s); \
	if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then result=pass; else result=fail; fi; \
	echo "$$result $$(( $$(date +%s) - start )) s" > $(CHECK_DIR)/$(1).result; \
	echo "check $(1): $$(cat $(CHECK_DIR)/$(1).result)"; \
	if [ $$result = fail ]; then tail -25 $(CHECK_DIR)/$(1).log; exit 1; fi
endef

check-function-prs_engine check-function-omuran_prs: check-function-%:
	$(call check_part,function-$*,$(SIGNOFF) run signoff/$*.toml -j $(FUNCTION_JOBS_$*) \
		--only $(FUNCTION_CHECKS) --out $(CHECK_DIR)/function-$*)

check-setup:
	$(call check_part,setup,$(MAKE) --no-print-directory setup)

check-fourstate:
	$(call check_part,fourstate,tests/run_fourstate.sh)

check-model-selftest:
	$(call check_part,model-selftest,tests/run_model_selftest.sh)

check-place: check-setup
	$(call check_part,place,$(MAKE) --no-print-directory ci-place)

check-floorplan: check-place
	$(call check_part,floorplan,SETUP=$(SETUP) BLOCK=prs_engine ODB=$(BUILD)/prs_engine/3_1_gpl.odb \
		$(OPENROAD) scripts/check_floorplan.tcl)

check-early-prs_engine: check-place
	$(call check_part,early-prs_engine,$(SIGNOFF) run signoff/prs_engine.toml -j $(EARLY_JOBS) \
		--early $(BUILD)/prs_engine/3_1_gpl.odb --out $(CHECK_DIR)/early-prs_engine)

check-synth-omuran_prs: check-setup
	$(call check_part,synth-omuran_prs,$(MAKE) --no-print-directory synth-omuran_prs)

check-views: check-place
	$(call check_part,views,$(MAKE) --no-print-directory ci-views)

check-early-omuran_prs: check-synth-omuran_prs check-views
	$(call check_part,early-omuran_prs,$(SIGNOFF) run signoff/omuran_prs.toml -j $(EARLY_JOBS) \
		--early $(BUILD)/omuran_prs/1_synth.v -D part_views=$(BUILD)/prs_engine/views_gpl \
		-D part_lef_views=$(BUILD)/prs_engine/views_gpl \
		--out $(CHECK_DIR)/early-omuran_prs)

# ============================================================================
# Models of the release protocol (outside CI)
# ============================================================================

include model/murphi/model.mk
include flow/handoff.mk
