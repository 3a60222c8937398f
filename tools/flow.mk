# ============================================================================
# flow.mk
# Layout stages through global route, run by laypnr
# ============================================================================

LAYOUT_TOOL    ?= laypnr
LAYOUT_THREADS ?= 4
LAYOUT_BUILD   ?= $(if $(filter strip,$(VARIANT)),build/zsc/strip,build/zsc)
LAYOUT_NETLIST ?= $(SYNTH_DIR)/zsc.v
LAYOUT_SDC     ?= constraints/zsc_flow.sdc
LAYOUT_SDC_ALL := $(LAYOUT_SDC) constraints/zsc_common.sdc constraints/zsc_grade.sdc
PICTURE_TOOL   ?= openroad
FLOW_HOME      ?= /opt/orfs/flow

export FLOW_HOME

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage is rerun when the content of its inputs changes. Each stage keeps
# a list of their hashes, which is rewritten only when a hash differs, so
# that its date moves only then.
layout_db = $(LAYOUT_BUILD)/$(1)/zsc.odb

layout_inputs.floorplan := flow/floorplan.tcl flow/settings.tcl $(LAYOUT_NETLIST)
layout_inputs.scan      := flow/scan.tcl flow/settings.tcl $(call layout_db,floorplan)
layout_inputs.pins      := flow/pins.tcl flow/settings.tcl $(call layout_db,scan)
layout_inputs.pdn       := flow/pdn.tcl flow/settings.tcl $(call layout_db,pins)
layout_inputs.place     := flow/place.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,pdn)
layout_inputs.spares    := flow/spares.tcl flow/settings.tcl flow/spare_cells.txt scripts/spares.py \
                           scripts/check_floorplan.py $(call layout_db,place)
layout_inputs.stitch    := flow/stitch.tcl flow/sync_pairs.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,spares)
layout_inputs.groute    := flow/groute.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,stitch)

LAYOUT_STAGES := floorplan scan pins pdn place spares stitch groute

# The strip revision starts from the base revision's final layout: its
# outline and pins come from strip.tcl, and its placement from
# strip_place.tcl, which saves the stage that the clock tree reads.
ifeq ($(VARIANT),strip)
BASE_FINAL := build/zsc/base/final
layout_inputs.pins      := flow/strip.tcl flow/settings.tcl $(BASE_FINAL)/zsc.odb
layout_inputs.stitch    := flow/strip_place.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) flow/spare_cells.txt \
                           scripts/spares.py scripts/check_floorplan.py $(call layout_db,pdn)
layout_script.pins      := flow/strip.tcl
layout_script.stitch    := flow/strip_place.tcl
layout_env.pins         := BASE_FINAL=$(BASE_FINAL)
LAYOUT_STAGES := pins pdn stitch groute

$(BASE_FINAL)/zsc.odb:
	@echo "$@ missing: the base revision is built first (make finish VARIANT=base)" >&2
	@exit 1
endif

layout_inputs.cts       := flow/cts.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,stitch)
layout_inputs.route     := flow/route.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,cts) \
                           $(call layout_db,groute)
layout_inputs.eco       := flow/eco.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,route) $(FLOW_SETTINGS_HOOK)

LAYOUT_STAGES += cts route eco

# The second ECO round reads the sign-off command's own extraction of the
# first round's layout, one SPEF a corner.
ECO_SPEF_DIR := $(LAYOUT_BUILD)/eco_parasitics/parasitics
ECO_SPEF     := $(ECO_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_SPEF_DIR)/fast_1p32V_m40C.spef

layout_inputs.eco_signoff := flow/eco.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,eco) $(ECO_SPEF) $(FLOW_SETTINGS_HOOK)
layout_script.eco_signoff := flow/eco.tcl
# A build may give the rounds a settings hook (FLOW_SETTINGS_HOOK), as
# release 3.2's strip revision does.
eco_hook := $(if $(FLOW_SETTINGS_HOOK),ECO_SETTINGS_HOOK=$(FLOW_SETTINGS_HOOK))
layout_env.eco            := ECO_ROUND=1 $(eco_hook)
layout_env.eco_signoff    := ECO_ROUND=2 SIGNOFF_SPEF_DIR=$(ECO_SPEF_DIR) $(eco_hook)

LAYOUT_STAGES += eco_signoff

# The third round repairs slew and load alone, on the sign-off command's
# extraction of the second round's layout, where the wires of buffers that
# the second round added are seen for the first time.
ECO_FINAL_SPEF_DIR := $(LAYOUT_BUILD)/eco_final_parasitics/parasitics
ECO_FINAL_SPEF     := $(ECO_FINAL_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_FINAL_SPEF_DIR)/fast_1p32V_m40C.spef

layout_inputs.eco_final := flow/eco.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,eco_signoff) $(FLOW_SETTINGS_HOOK) \
                           $(ECO_FINAL_SPEF)
layout_script.eco_final := flow/eco.tcl
layout_env.eco_final    := ECO_ROUND=3 SIGNOFF_SPEF_DIR=$(ECO_FINAL_SPEF_DIR) $(eco_hook)

LAYOUT_STAGES += eco_final

# The last repair runs on the sign-off command's extraction of the third
# round's layout.
ECO_PORTS_SPEF_DIR := $(LAYOUT_BUILD)/eco_ports_parasitics/parasitics
ECO_PORTS_SPEF     := $(ECO_PORTS_SPEF_DIR)/slow_1p08V_125C.spef $(ECO_PORTS_SPEF_DIR)/fast_1p32V_m40C.spef

layout_inputs.eco_ports := flow/eco_ports.tcl flow/settings.tcl $(LAYOUT_SDC_ALL) $(call layout_db,eco_final) \
                           $(ECO_PORTS_SPEF) $(FLOW_SETTINGS_HOOK)
layout_env.eco_ports    := SIGNOFF_SPEF_DIR=$(ECO_PORTS_SPEF_DIR) $(eco_hook)

LAYOUT_STAGES += eco_ports

$(ECO_PORTS_SPEF) &: $(call layout_db,eco_final)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D layout=$(LAYOUT_BUILD)/eco_final \
	    --out $(LAYOUT_BUILD)/eco_ports_parasitics > $(LAYOUT_BUILD)/eco_final/parasitics.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_BUILD)/eco_final/parasitics.log; exit 1; }
	@touch $(ECO_PORTS_SPEF)

$(ECO_FINAL_SPEF) &: $(call layout_db,eco_signoff)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D layout=$(LAYOUT_BUILD)/eco_signoff \
	    --out $(LAYOUT_BUILD)/eco_final_parasitics > $(LAYOUT_BUILD)/eco_signoff/parasitics.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_BUILD)/eco_signoff/parasitics.log; exit 1; }
	@touch $(ECO_FINAL_SPEF)

$(ECO_SPEF) &: $(call layout_db,eco)
	$(SIGNOFF) run $(CONFIG) --only parasitics -D layout=$(LAYOUT_BUILD)/eco \
	    --out $(LAYOUT_BUILD)/eco_parasitics > $(LAYOUT_BUILD)/eco/parasitics.log 2>&1 \
	    || { tail -n 20 $(LAYOUT_BUILD)/eco/parasitics.log; exit 1; }
	@touch $(ECO_SPEF)

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

layout_script = $(or $(layout_script.$(1)),flow/$(1).tcl)

define layout_stage
$(LAYOUT_BUILD)/$(1)/inputs.sha256: $(layout_inputs.$(1)) layout-force
	@mkdir -p $$(@D)
	@{ sha256sum $(layout_inputs.$(1)); echo "PIX_PERIOD $(PIX_PERIOD)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call layout_db,$(1)): $(LAYOUT_BUILD)/$(1)/inputs.sha256
	BUILD_DIR=$(LAYOUT_BUILD) NETLIST=$(LAYOUT_NETLIST) SDC_FILE=$(LAYOUT_SDC) $(layout_env.$(1)) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_BUILD)/$(1)/$(1).log $(call layout_script,$(1)) > /dev/null \
	    || { rm -f $$@; tail -n 20 $(LAYOUT_BUILD)/$(1)/$(1).log; exit 1; }
	@touch $$@

.PHONY: $(1)
$(1): $(call layout_db,$(1))
endef

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage))))

$(LAYOUT_SDC):
	@echo "constraints $@ missing" >&2
	@exit 1

# ----------------------------------------------------------------------------
# Final views and GDS
# ----------------------------------------------------------------------------

LAYOUT_FINAL ?= build/zsc/$(VARIANT)/final
GDS_TOOL     ?= klayout

layout_inputs.finish := flow/finish.tcl flow/settings.tcl $(call layout_db,eco_ports)

$(LAYOUT_BUILD)/finish/inputs.sha256: $(layout_inputs.finish) layout-force
	@mkdir -p $(@D)
	@{ sha256sum $(layout_inputs.finish); echo "PIX_PERIOD $(PIX_PERIOD)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LAYOUT_FINAL)/zsc.odb: $(LAYOUT_BUILD)/finish/inputs.sha256
	@mkdir -p $(@D)
	BUILD_DIR=$(LAYOUT_BUILD) FINAL_DIR=$(LAYOUT_FINAL) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_BUILD)/finish/finish.log flow/finish.tcl > /dev/null \
	    || { rm -f $@; tail -n 20 $(LAYOUT_BUILD)/finish/finish.log; exit 1; }
	@touch $@

$(LAYOUT_FINAL)/zsc.gds: flow/merge_gds.py $(LAYOUT_FINAL)/zsc.odb
	$(GDS_TOOL) -zz -r flow/merge_gds.py -rd def_file=$(LAYOUT_FINAL)/zsc.def -rd gds_file=$@ \
	    > $(LAYOUT_BUILD)/finish/merge_gds.log 2>&1 \
	    || { rm -f $@; tail -n 20 $(LAYOUT_BUILD)/finish/merge_gds.log; exit 1; }

$(LAYOUT_BUILD)/reports/zsc_routed.png: flow/routed_picture.tcl flow/settings.tcl $(LAYOUT_FINAL)/zsc.odb
	BUILD_DIR=$(LAYOUT_BUILD) FINAL_DIR=$(LAYOUT_FINAL) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_BUILD)/reports/routed_picture.log flow/routed_picture.tcl > /dev/null

.PHONY: finish
finish: $(LAYOUT_FINAL)/zsc.gds $(LAYOUT_BUILD)/reports/zsc_routed.png

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

METAL_START ?= build/zsc/$(VARIANT)/final
METAL_DIR   ?= build/zsc/$(VARIANT)/metal

# The outputs of an earlier change are removed first, so that a refused
# patch leaves no layout behind to be signed off.
.PHONY: metal-eco
metal-eco:
	@test -n "$(PATCH)" || { echo "PATCH is required: make metal-eco PATCH=FILE" >&2; exit 1; }
	@test "$(abspath $(METAL_START))" != "$(abspath $(METAL_DIR))" \
	    || { echo "METAL_START and METAL_DIR are one folder" >&2; exit 1; }
	rm -f $(METAL_DIR)/zsc.* $(METAL_DIR)/eco/reports/metal_eco*
	@mkdir -p $(METAL_DIR)/eco
	BUILD_DIR=$(METAL_DIR)/eco START_DIR=$(METAL_START) FINAL_DIR=$(METAL_DIR) PATCH=$(PATCH) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(METAL_DIR)/eco/metal_eco.log flow/metal_eco.tcl > /dev/null \
	    || { rm -f $(METAL_DIR)/zsc.*; tail -n 20 $(METAL_DIR)/eco/metal_eco.log; exit 1; }
	$(GDS_TOOL) -zz -r flow/merge_gds.py -rd def_file=$(METAL_DIR)/zsc.def -rd gds_file=$(METAL_DIR)/zsc.gds \
	    > $(METAL_DIR)/eco/merge_gds.log 2>&1 \
	    || { rm -f $(METAL_DIR)/zsc.gds; tail -n 20 $(METAL_DIR)/eco/merge_gds.log; exit 1; }
	@cat $(METAL_DIR)/eco/reports/metal_eco.txt

# The stage on an empty patch, which must leave the layout's cells and nets
# as they were, and on two patches that it must refuse
METAL_CHECKS := $(LAYOUT_BUILD)/checks/metal_eco

.PHONY: check-metal-eco
check-metal-eco:
	$(MAKE) metal-eco PATCH=tests/cases/metal_eco_empty.patch METAL_DIR=$(METAL_CHECKS)/empty
	grep -q "^nets changed  *0$$" $(METAL_CHECKS)/empty/eco/reports/metal_eco.txt \
	    || { echo "the empty patch changed the layout"; exit 1; }
	for patch in unknown two_drivers; do \
	    if $(MAKE) metal-eco PATCH=tests/cases/metal_eco_$$patch.patch METAL_DIR=$(METAL_CHECKS)/$$patch \
	        > $(METAL_CHECKS)/$$patch.log 2>&1; then \
	        echo "the stage took the $$patch patch"; exit 1; fi; \
	    grep -q "metal_eco_$$patch.patch:[0-9]*:" $(METAL_CHECKS)/$$patch.log \
	        || { echo "the $$patch patch failed for another reason"; exit 1; }; \
	    grep -m 1 "metal_eco_$$patch.patch:" $(METAL_CHECKS)/$$patch.log; \
	done
	@echo "the stage keeps the layout on an empty patch and refuses both bad patches"
	rm -rf $(METAL_CHECKS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

LAYOUT_PICTURES := $(LAYOUT_BUILD)/reports/zsc_placed.png $(LAYOUT_BUILD)/reports/zsc_congestion.png

$(LAYOUT_PICTURES) &: flow/pictures.tcl flow/settings.tcl $(call layout_db,groute)
	BUILD_DIR=$(LAYOUT_BUILD) QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_BUILD)/reports/pictures.log flow/pictures.tcl > /dev/null

.PHONY: layout-pictures layout-force
layout-pictures: $(LAYOUT_PICTURES)
layout-force:

# ----------------------------------------------------------------------------
# Placement checks
# ----------------------------------------------------------------------------

# The checks run first on constraints that they must reject, then on the
# design's own.
.PHONY: check-place
check-place: $(call layout_db,place)
	@mkdir -p $(LAYOUT_BUILD)/checks
	BUILD_DIR=$(LAYOUT_BUILD) SDC_FILE=tests/cases/place_check_bad.sdc \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_BUILD)/checks/check_place_bad.log flow/check_place.tcl > /dev/null; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "placement check passed bad constraints"; exit 1; fi; \
	    grep -q "matches nothing" $(LAYOUT_BUILD)/checks/check_place_bad.log \
	    && grep -q "unconstrained endpoints" $(LAYOUT_BUILD)/checks/check_place_bad.log \
	    || { echo "placement check failed on bad constraints for another reason"; exit 1; }
	@echo "placement check rejects bad constraints"
	BUILD_DIR=$(LAYOUT_BUILD) SDC_FILE=$(LAYOUT_SDC) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_BUILD)/checks/check_place.log flow/check_place.tcl > /dev/null \
	    || { grep "^FAIL" $(LAYOUT_BUILD)/checks/check_place.log; exit 1; }
	@cat $(LAYOUT_BUILD)/reports/check_place.txt
