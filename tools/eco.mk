# ============================================================================
# eco.mk
# Synthesis of release 3.2, and its ECO stage on release 3.1
# ============================================================================

# The patched RTL is synthesized with the choices of release 3.1's
# synthesis, so that unchanged operators keep their form and the logic
# patch stays small.

ECO_SYNTH_RTL  = $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco.json"))["files"]))')
ECO_LIKE      := $(RELEASED_SYNTH_DIR)/choices.txt

$(ECO_SYNTH_DIR)/inputs.md5: eco-force $(ECO_RTL_DIR)/patched.sha256 $(ECO_LIKE)
	@mkdir -p $(@D)
	@{ md5sum $(ECO_RTL_DIR)/*.sv tools/synth.tcl constraints/zsc_flow.sdc constraints/zsc_common.sdc \
	    constraints/zsc_grade.sdc $(ECO_LIKE); echo "PIX_PERIOD $(PIX_PERIOD)"; \
	    gatesyn --version | head -n 1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_DIR)/zsc.v: $(ECO_SYNTH_DIR)/inputs.md5 $(ECO_LIKE) design_eco.json
	SYNTH_LIKE=$(abspath $(ECO_LIKE)) gatesyn tools/synth.tcl $(ECO_SYNTH_DIR) $(ECO_SYNTH_RTL) \
	    > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-063" $(ECO_SYNTH_DIR)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/zsc.v

# ----------------------------------------------------------------------------
# Layout stage
# ----------------------------------------------------------------------------

# The stage starts from the revision's release 3.1 layout, rebuilt by make
# release-3.1, and writes the changed layout into ECO_FINAL. Release 3.2 is
# a new layout of the patched RTL instead (make release-finish), because
# this change did not close (integration notes, section 10.5). The stage
# stays for a later change of release 3.1's layouts. The chain clocks
# come from release 3.1's stitch report.
ECO_FINAL       := build/zsc/$(VARIANT)/eco_3.2
ECO_STAGE       := $(LAYOUT_BUILD)/eco32
ECO_SCAN_REPORT := $(RELEASE31_BUILD)/zsc/reports/scan.txt
ECO_SETTINGS    ?= tools/eco_settings.tcl

$(ECO_STAGE)/inputs.sha256: flow/eco_logic.tcl flow/sync_pairs.tcl flow/settings.tcl tools/eco_repair.tcl $(ECO_SETTINGS) \
                            $(LAYOUT_SDC_ALL) $(ECO_START)/zsc.odb $(ECO_PATCH) $(ECO_SCAN_REPORT) layout-force
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out layout-force,$^); echo "PIX_PERIOD $(PIX_PERIOD) VARIANT $(VARIANT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAGE)/eco32_logic/zsc.odb: $(ECO_STAGE)/inputs.sha256
	BUILD_DIR=$(ECO_STAGE) START_DIR=$(ECO_START) PATCH=$(ECO_PATCH) SDC_FILE=$(LAYOUT_SDC) \
	    VARIANT=$(VARIANT) SCAN_REPORT=$(ECO_SCAN_REPORT) ECO_NAME=eco32 ECO_REPAIR_HOOK=tools/eco_repair.tcl \
	    ECO_SETTINGS_HOOK=$(ECO_SETTINGS) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(ECO_STAGE)/eco32_logic.log flow/eco_logic.tcl > /dev/null \
	    || { rm -f $@; tail -n 20 $(ECO_STAGE)/eco32_logic.log; exit 1; }
	@cat $(ECO_STAGE)/reports/eco32_logic.txt

.PHONY: eco-layout
eco-layout: $(ECO_STAGE)/eco32_logic/zsc.odb

# ----------------------------------------------------------------------------
# Timing rounds on sign-off's extraction
# ----------------------------------------------------------------------------

# After the change, the flow's second ECO round (flow/eco.tcl) runs twice
# and its third once, each on sign-off's own extraction of the stage before,
# one SPEF a corner. The second repairs setup, hold, slew and load, the third
# slew and load alone. The second round's repeat takes the last few paths
# that the first left over by some tens of picoseconds.
eco_spef_dir = $(ECO_STAGE)/$(1)_parasitics/parasitics
eco_spef     = $(call eco_spef_dir,$(1))/slow_1p08V_125C.spef $(call eco_spef_dir,$(1))/fast_1p32V_m40C.spef

define eco_spef_rule
$(call eco_spef,$(1)) &: $(ECO_STAGE)/$(1)/zsc.odb
	$(SIGNOFF) run $$(ECO_CONFIG) --only parasitics -D layout=$(ECO_STAGE)/$(1) \
	    --out $(ECO_STAGE)/$(1)_parasitics > $(ECO_STAGE)/$(1)_parasitics.log 2>&1 \
	    || { tail -n 20 $(ECO_STAGE)/$(1)_parasitics.log; exit 1; }
	@touch $(call eco_spef,$(1))
endef

$(foreach stage,eco32_logic eco32_signoff eco32_repeat,$(eval $(call eco_spef_rule,$(stage))))

eco_round.eco32_signoff := 2 eco32_logic
eco_round.eco32_repeat  := 2 eco32_signoff
eco_round.eco32_final   := 3 eco32_repeat

define eco_round_stage
$(ECO_STAGE)/$(1)/inputs.sha256: flow/eco.tcl flow/settings.tcl $(ECO_SETTINGS) $(LAYOUT_SDC_ALL) \
        $(ECO_STAGE)/$(word 2,$(eco_round.$(1)))/zsc.odb $(call eco_spef,$(word 2,$(eco_round.$(1)))) layout-force
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out layout-force,$$^); echo "PIX_PERIOD $(PIX_PERIOD) VARIANT $(VARIANT)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(ECO_STAGE)/$(1)/zsc.odb: $(ECO_STAGE)/$(1)/inputs.sha256
	BUILD_DIR=$(ECO_STAGE) SDC_FILE=$(LAYOUT_SDC) ECO_ROUND=$(word 1,$(eco_round.$(1))) \
	    ECO_START_NAME=$(word 2,$(eco_round.$(1))) ECO_STAGE_NAME=$(1) ECO_SETTINGS_HOOK=$(ECO_SETTINGS) \
	    SIGNOFF_SPEF_DIR=$(call eco_spef_dir,$(word 2,$(eco_round.$(1)))) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(ECO_STAGE)/$(1).log flow/eco.tcl > /dev/null \
	    || { rm -f $$@; tail -n 20 $(ECO_STAGE)/$(1).log; exit 1; }
	@cat $(ECO_STAGE)/reports/$(1).txt
endef

$(foreach stage,eco32_signoff eco32_repeat eco32_final,$(eval $(call eco_round_stage,$(stage))))

# ----------------------------------------------------------------------------
# Release 3.2 layout and GDS
# ----------------------------------------------------------------------------

.PHONY: eco-finish

$(ECO_FINAL)/zsc.odb: $(ECO_STAGE)/eco32_final/zsc.odb
	@mkdir -p $(@D)
	cp $(ECO_STAGE)/eco32_final/zsc.odb $(ECO_STAGE)/eco32_final/zsc.def $(ECO_STAGE)/eco32_final/zsc.v $(@D)/

$(ECO_FINAL)/zsc.gds: flow/merge_gds.py $(ECO_FINAL)/zsc.odb
	$(GDS_TOOL) -zz -r flow/merge_gds.py -rd def_file=$(ECO_FINAL)/zsc.def -rd gds_file=$@ \
	    > $(ECO_STAGE)/merge_gds.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_STAGE)/merge_gds.log; exit 1; }

eco-finish: $(ECO_FINAL)/zsc.gds
