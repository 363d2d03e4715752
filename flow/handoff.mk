# Hand-off views of both levels (make views)
#
# $(HANDOFF)/<block>/ holds, for prs_engine and omuran_prs: <block>.gds (the
# top's holds the partition's layout), the abstract <block>.lef, Liberty
# <block>_{SS,TT,FF}.lib, the final netlist <block>.v, OpenRCX parasitics
# <block>_{SS,TT,FF}.spef, and constraints/ with the SDC of both modes and the
# files they source. They come from the routed level in $(BUILD)/<block>/
# (6_final.odb, .spef, .v, .gds: make signoff builds them); the constraints
# must be the files that its final stage read (final.stamp).
#
# These rules name none of the flow's stage outputs as a prerequisite, so they
# never start a stage: stamps hash those files, and a missing one stops its
# stamp with its name. Stamps and logs are $(BUILD)/<block>/handoff_*. Each
# corner's Liberty is a session and a target of its own (make -j runs them
# side by side). make views ends with the read-back, scripts/check_views.tcl.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_BLOCKS := prs_engine omuran_prs
HANDOFF_CORNERS := SS TT FF
# The top's timing model and read-back use the partition's hand-off views
HANDOFF_PART_VIEWS_prs_engine :=
HANDOFF_PART_VIEWS_omuran_prs := prs_engine $(HANDOFF)/prs_engine
# Sign-off's SDC procedures, which every SDC of the project sources
SIGNOFF_SDC ?= /opt/signoff/sdc.tcl

handoff_lower = $(subst F,f,$(subst T,t,$(subst S,s,$(1))))
# Constraint files of a block (both modes and the port file), each once
handoff_sdc_files = $(sort $(call sdc_files,$(1)))
handoff_files = $(addprefix $(HANDOFF)/$(1)/,$(1).gds $(1).lef $(1).v \
	$(foreach c,$(HANDOFF_CORNERS),$(1)_$(c).lib $(1)_$(c).spef) \
	$(addprefix constraints/,$(notdir $(call handoff_sdc_files,$(1)) $(SIGNOFF_SDC))))
# Environment of a hand-off session of block $(1)
handoff_env = SETUP=$(SETUP) BLOCK=$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	SDC=$(SDC_$(1)) STRICT=$(STRICT) PART_VIEWS="$(HANDOFF_PART_VIEWS_$(1))" \
	VIEW_DB=$(BUILD)/$(1)/6_final.odb VIEW_DIR=$(HANDOFF)/$(1)

.PHONY: views views-files check-views-handoff $(addprefix check-views-handoff-,$(HANDOFF_BLOCKS))

views: views-files
	$(MAKE) --no-print-directory check-views-handoff

views-files: $(foreach b,$(HANDOFF_BLOCKS),$(call handoff_files,$(b)))

# Rules of block $(1)
define handoff_rules

# The constraints as signed off: each file must be the one that the final
# stage read (its stamp holds their SHA-256)
$(BUILD)/$(1)/handoff_sdc.stamp: FORCE
	@for file in $$(call handoff_sdc_files,$(1)); do \
		grep -qxF "$$$$(sha256sum $$$$file | cut -d' ' -f1)  $$$$file" $(BUILD)/$(1)/final.stamp || { \
			echo "views: $$$$file is not the file of $(1)'s final stage ($(BUILD)/$(1)/final.stamp)"; \
			exit 1; }; \
	done
	@$$(STAMP) $$@ $$(call handoff_sdc_files,$(1)) $(SIGNOFF_SDC)

# Liberty of one corner: flow/lib/views.tcl with that corner alone, on the
# routed database and its extracted parasitics, the clock port without its
# driving cell; the SS session also writes the abstract LEF
$(BUILD)/$(1)/handoff_views.stamp: FORCE $(BUILD)/$(1)/handoff_sdc.stamp
	@$$(STAMP) $$@ $$(SETUP) $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef \
		$$(call sdc_files,$(1)) $(FLOW_LIB)/views.tcl $(FLOW_LIB)/common.tcl \
		$(wildcard $(FLOW_LIB)/layer_rc.tcl)

$(HANDOFF)/$(1)/$(1)_%.lib: $(BUILD)/$(1)/handoff_views.stamp \
		$(if $(HANDOFF_PART_VIEWS_$(1)),$(HANDOFF)/prs_engine/prs_engine_%.lib $(HANDOFF)/prs_engine/prs_engine.lef)
	mkdir -p $(HANDOFF)/$(1)
	$$(call handoff_env,$(1)) CORNER=$$(call handoff_lower,$$*) VIEW_SPEF=$(BUILD)/$(1)/6_final.spef \
		VIEW_TREE=1 WRITE_LEF=$$(if $$(filter SS,$$*),1,0) \
		$$(OPENROAD) $(FLOW_LIB)/views.tcl > $(BUILD)/$(1)/handoff_$$*.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$(1)/handoff_$$*.log | head -30; exit 1; }

$(HANDOFF)/$(1)/$(1).lef: $(HANDOFF)/$(1)/$(1)_SS.lib
	@test -f $$@ || { echo "views: no $$@; remove $$< and run make views again"; exit 1; }

# Parasitics: one OpenRCX extraction (the kit has one rules file), written
# under each corner's name; no partition LEF is read, the database holds the
# partitions' masters
$(BUILD)/$(1)/handoff_spef.stamp: FORCE
	@$$(STAMP) $$@ $$(SETUP) $(BUILD)/setup/layout.tcl $(BUILD)/$(1)/6_final.odb \
		$(FLOW_LIB)/handoff_spef.tcl $(FLOW_LIB)/common.tcl

$(foreach c,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(c).spef) &: $(BUILD)/$(1)/handoff_spef.stamp
	mkdir -p $(HANDOFF)/$(1)
	$$(call handoff_env,$(1)) PART_VIEWS="" $$(OPENROAD) $(FLOW_LIB)/handoff_spef.tcl \
		> $(BUILD)/$(1)/handoff_spef.log 2>&1 \
		|| { grep -A4 -E "Error|ERROR" $(BUILD)/$(1)/handoff_spef.log | head -30; exit 1; }

# Layout (the top's holds the partitions' cells) and netlist, copied
$(BUILD)/$(1)/handoff_gds.stamp: FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/6_final.gds

$(HANDOFF)/$(1)/$(1).gds: $(BUILD)/$(1)/handoff_gds.stamp
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/6_final.gds $$@

$(BUILD)/$(1)/handoff_netlist.stamp: FORCE
	@$$(STAMP) $$@ $(BUILD)/$(1)/6_final.v

$(HANDOFF)/$(1)/$(1).v: $(BUILD)/$(1)/handoff_netlist.stamp
	mkdir -p $(HANDOFF)/$(1)
	cp $(BUILD)/$(1)/6_final.v $$@

# Constraints, copied; the SDC sources its port file by the path
# constraints/..., so the hand-off keeps that folder
$(HANDOFF)/$(1)/constraints/%.sdc: constraints/%.sdc $(BUILD)/$(1)/handoff_sdc.stamp
	mkdir -p $(HANDOFF)/$(1)/constraints
	cp $$< $$@

$(HANDOFF)/$(1)/constraints/$(notdir $(SIGNOFF_SDC)): $(SIGNOFF_SDC) $(BUILD)/$(1)/handoff_sdc.stamp
	mkdir -p $(HANDOFF)/$(1)/constraints
	cp $$< $$@

endef

$(foreach b,$(HANDOFF_BLOCKS),$(eval $(call handoff_rules,$(b))))

# Read-back of each level's views (scripts/check_views.tcl); its log is
# $(BUILD)/<block>/handoff_check.log, whose last line is its verdict
check-views-handoff: $(addprefix check-views-handoff-,$(HANDOFF_BLOCKS))
	@failed=0; for block in $(HANDOFF_BLOCKS); do \
		verdict=$$(tail -1 $(BUILD)/$$block/handoff_check.log 2>/dev/null); \
		echo "$$block: $${verdict:-no verdict}"; \
		[ "$$verdict" = "VIEWS PASS" ] || failed=1; \
	done; exit $$failed

$(addprefix check-views-handoff-,$(HANDOFF_BLOCKS)): check-views-handoff-%:
	SETUP=$(SETUP) BLOCK=$* HANDOFF=$(HANDOFF) PART_VIEWS="$(HANDOFF_PART_VIEWS_$*)" \
		THREADS=$(THREADS) $(OPENROAD) scripts/check_views.tcl > $(BUILD)/$*/handoff_check.log 2>&1; \
		grep -E "^(PASS|FAIL|INFO) " $(BUILD)/$*/handoff_check.log; tail -1 $(BUILD)/$*/handoff_check.log
