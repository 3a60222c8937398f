# ============================================================================
# eco.mk
# Synthesis and layout stage of the release 3.2 ECO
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
# release-3.1, and writes release 3.2's into ECO_FINAL. The chain clocks
# come from release 3.1's stitch report.
ECO_FINAL       := build/zsc/$(VARIANT)/release_3.2
ECO_STAGE       := $(LAYOUT_BUILD)/eco32
ECO_SCAN_REPORT := $(RELEASE31_BUILD)/zsc/reports/scan.txt

$(ECO_STAGE)/inputs.sha256: flow/eco_logic.tcl flow/sync_pairs.tcl flow/settings.tcl tools/eco_repair.tcl \
                            $(LAYOUT_SDC_ALL) $(ECO_START)/zsc.odb $(ECO_PATCH) $(ECO_SCAN_REPORT) layout-force
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out layout-force,$^); echo "PIX_PERIOD $(PIX_PERIOD) VARIANT $(VARIANT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_STAGE)/eco32_logic/zsc.odb: $(ECO_STAGE)/inputs.sha256
	BUILD_DIR=$(ECO_STAGE) START_DIR=$(ECO_START) PATCH=$(ECO_PATCH) SDC_FILE=$(LAYOUT_SDC) \
	    VARIANT=$(VARIANT) SCAN_REPORT=$(ECO_SCAN_REPORT) ECO_NAME=eco32 ECO_REPAIR_HOOK=tools/eco_repair.tcl \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(ECO_STAGE)/eco32_logic.log flow/eco_logic.tcl > /dev/null \
	    || { rm -f $@; tail -n 20 $(ECO_STAGE)/eco32_logic.log; exit 1; }
	@cat $(ECO_STAGE)/reports/eco32_logic.txt

.PHONY: eco-layout
eco-layout: $(ECO_STAGE)/eco32_logic/zsc.odb

# ----------------------------------------------------------------------------
# Release 3.2 layout and GDS
# ----------------------------------------------------------------------------

$(ECO_FINAL)/zsc.odb: $(ECO_STAGE)/eco32_logic/zsc.odb
	@mkdir -p $(@D)
	cp $(ECO_STAGE)/eco32_logic/zsc.odb $(ECO_STAGE)/eco32_logic/zsc.def $(ECO_STAGE)/eco32_logic/zsc.v $(@D)/

$(ECO_FINAL)/zsc.gds: flow/merge_gds.py $(ECO_FINAL)/zsc.odb
	$(GDS_TOOL) -zz -r flow/merge_gds.py -rd def_file=$(ECO_FINAL)/zsc.def -rd gds_file=$@ \
	    > $(ECO_STAGE)/merge_gds.log 2>&1 || { rm -f $@; tail -n 20 $(ECO_STAGE)/merge_gds.log; exit 1; }

.PHONY: eco-finish
eco-finish: $(ECO_FINAL)/zsc.gds
