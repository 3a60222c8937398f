# ============================================================================
# Makefile
# Build, check and hand-off targets of the zsc block
# ============================================================================

SHELL   := /bin/bash
VARIANT ?= base
SIGNOFF ?= signoff

# Both grades sign off the same layouts, which are built for the faster one.
# GRADE picks the sign-off configuration, whose modes set their own period.
GRADE   ?= 130
GRADES  := 130 120
CONFIG  := signoff/zsc$(if $(filter 130,$(GRADE)),_130)$(if $(filter strip,$(VARIANT)),_strip).toml
SIGNOFF_NAME = $(if $(filter 130,$(GRADE)),zsc_130,zsc)-$(VARIANT)

PIX_PERIOD_130 := 7.69
PIX_PERIOD_120 := 8.33
export PIX_PERIOD := $(PIX_PERIOD_130)

# Sign-off times cells with the flow platform's copy of the slow Liberty,
# an earlier release than the kit's that the flow reads.
SIGNOFF_CELL_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := help

include tools/synth.mk
include tools/equiv.mk
include tools/flow.mk
include tools/views.mk
include tools/scan.mk
include tools/sim.mk
include tools/xcheck.mk
include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Help
# ----------------------------------------------------------------------------

.PHONY: help

help:
	@echo "make synth | place | stitch | groute | cts | route | eco | finish   (VARIANT=base or strip)"
	@echo "make equiv | equiv-revisions | check-pins | check-pins-release | xcheck | check-clocks"
	@echo "make check-floorplan | check-sync-pairs | check-spares | spares-left | metal-eco PATCH=FILE"
	@echo "make metal-patch CHANGE=FILE PATCH=FILE | metal-picture PATCH=FILE"
	@echo "make release-netlist | release-1.2 | check-release-1.1"
	@echo "make review-cases | review-cases-1.1 | review-cases-1.2 | sim-gates"
	@echo "make sim | sim-packer | sim-probe | cases | model | power-sources | views"
	@echo "make check-views | views-tables   (CHECK_VIEWS_DIR, CHECK_VIEWS_FINAL for other views)"
	@echo "make ci        checks of every landing"
	@echo "make signoff   both revisions from a clean checkout, each signed off"

# ----------------------------------------------------------------------------
# Checks of a landing
# ----------------------------------------------------------------------------

.PHONY: ci check-function check-early check-floorplan check-sync-pairs

# Sign-off reads the 130 MHz grade's design description from the checkout,
# so it is committed, and written again whenever design.json changes.
design_130.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py design.json --period 7.69 -o $@

# Sign-off groups that need only the sources
check-function: design_130.json
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# The same groups on release 3.3's patched copy of the RTL
.PHONY: eco-check-function
eco-check-function: design_eco_130.json eco-rtl
	$(SIGNOFF) run signoff/zsc_eco_130.toml --only lock,design,bench,coverage,mutants \
	    --out build/signoff/eco_function

# Constraints and taps of the stitched layout
check-early: $(call layout_db,stitch)
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_BUILD)/stitch/zsc.def --out build/signoff/early

# Floorplan and scan targets of the stitched layout, and the check's own
# response to a layout with planted faults
FLOORPLAN_FAULTS := macro orientation,pins,scan flops

# Utilization counts the cells of the base revision's start of placement in
# both revisions, so that the strip's figure is the same logic over its
# smaller free area.
FLOORPLAN_START := build/zsc/pdn/zsc.def

check-floorplan: $(call layout_db,stitch)
	python3 scripts/check_floorplan.py --variant $(VARIANT) --chains stitched \
	    --start $(FLOORPLAN_START) $(LAYOUT_BUILD)/stitch/zsc.def
	python3 scripts/plant_floorplan_faults.py $(LAYOUT_BUILD)/pdn/zsc.def \
	    tests/cases/floorplan_faults.txt $(LAYOUT_BUILD)/checks/floorplan_bad.def
	python3 scripts/check_floorplan.py --variant $(VARIANT) \
	    --expect-fail "$(FLOORPLAN_FAULTS)" $(LAYOUT_BUILD)/checks/floorplan_bad.def

# Synchronizer stages of the stitched chains, and the check's response to a
# copy of the layout in which one synchronizer cannot be paired. The case
# file holds the fault and the message that the copy must fail with.
SYNC_DEF  ?= $(LAYOUT_BUILD)/stitch/zsc.def
SYNC_CASE ?= tests/cases/sync_pair_fault.txt
SYNC_OUT  := $(LAYOUT_BUILD)/checks

# A layout named by SYNC_DEF is checked as it stands, and only the default
# one is built first.
check-sync-pairs: $(if $(filter $(LAYOUT_BUILD)/stitch/zsc.def,$(SYNC_DEF)),$(call layout_db,stitch),$(SYNC_DEF))
	@mkdir -p $(SYNC_OUT)
	DEF_FILE=$(SYNC_DEF) BUILD_DIR=$(LAYOUT_BUILD) \
	    openroad -threads $(LAYOUT_THREADS) -no_splash -exit scripts/check_sync_pairs.tcl \
	    > $(SYNC_OUT)/sync_pairs.log 2>&1 || { tail -n 5 $(SYNC_OUT)/sync_pairs.log; exit 1; }
	@sed -n '/^first stage/,$$p' $(SYNC_OUT)/sync_pairs.log
	DEF_FILE=$(SYNC_DEF) CASE_FILE=$(SYNC_CASE) OUT_FILE=$(SYNC_OUT)/sync_pairs_bad.def BUILD_DIR=$(LAYOUT_BUILD) \
	    openroad -threads $(LAYOUT_THREADS) -no_splash -exit scripts/plant_sync_fault.tcl \
	    > $(SYNC_OUT)/sync_pairs_plant.log 2>&1 || { tail -n 5 $(SYNC_OUT)/sync_pairs_plant.log; exit 1; }
	@expected=$$(sed -n 's/^expect  *//p' $(SYNC_CASE)); \
	    test -n "$$expected" || { echo "$(SYNC_CASE) has no expect line"; exit 1; }; \
	    DEF_FILE=$(SYNC_OUT)/sync_pairs_bad.def BUILD_DIR=$(LAYOUT_BUILD) \
	    openroad -threads $(LAYOUT_THREADS) -no_splash -exit scripts/check_sync_pairs.tcl \
	    > $(SYNC_OUT)/sync_pairs_bad.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "pairing check passed a synchronizer it cannot pair"; exit 1; fi; \
	    grep -qF "FAIL $$expected" $(SYNC_OUT)/sync_pairs_bad.log \
	    || { echo "pairing check failed on the planted fault for another reason"; \
	         tail -n 5 $(SYNC_OUT)/sync_pairs_bad.log; exit 1; }; \
	    grep "^FAIL" $(SYNC_OUT)/sync_pairs_bad.log
	@echo "pairing check rejects the planted fault"

ci:
	bash scripts/ci_checks.sh

# ----------------------------------------------------------------------------
# Release 3.3: patched copy of the frozen RTL
# ----------------------------------------------------------------------------

# Release 3.0's RTL stays as it is. The functional changes of releases 3.1
# to 3.3 are patches in eco/, applied in order to a copy of rtl/ in
# ECO_RTL_DIR, from which the change's synthesis, testbenches and sign-off
# read. RELEASE31_RTL_DIR and RELEASE32_RTL_DIR hold the copies of releases
# 3.1 and 3.2, on which the tests of the faults that the next release mends
# must fail.
RELEASE31_PATCHES := eco/record_queue.patch
RELEASE32_PATCHES := $(RELEASE31_PATCHES) eco/frame_admission.patch eco/lost_frame_pulse.patch \
                     eco/acknowledge_reset.patch
ECO_PATCHES := $(RELEASE32_PATCHES) eco/record_room.patch eco/judged_frames.patch
ECO_BUILD   := build/eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_RTL     := $(addprefix $(ECO_RTL_DIR)/,$(notdir $(wildcard rtl/*.sv)))
RELEASE31_RTL_DIR := build/eco31/rtl
RELEASE32_RTL_DIR := build/eco32/rtl

.PHONY: eco-rtl eco31-rtl eco32-rtl eco-force
eco-rtl: $(ECO_RTL_DIR)/patched.sha256
eco31-rtl: $(RELEASE31_RTL_DIR)/patched.sha256
eco32-rtl: $(RELEASE32_RTL_DIR)/patched.sha256
eco-force:

# Patches of the copy in build/NAME
copy_patches = $(or $(if $(filter eco31,$1),$(RELEASE31_PATCHES)),$(if $(filter eco32,$1),$(RELEASE32_PATCHES)),$(ECO_PATCHES))

# The sources and patches of a copy, whose sums change only with them
build/%/rtl.sha256: eco-force
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv $(call copy_patches,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A patch that does not apply cleanly stops the build.
build/%/rtl/patched.sha256: build/%/rtl.sha256
	rm -rf build/$*/source build/$*/rtl
	mkdir -p build/$*/source
	cp -r rtl build/$*/source/
	for patch in $(call copy_patches,$*); do \
	    patch -p1 --forward --batch -d build/$*/source < $$patch || exit 1; done
	mv build/$*/source/rtl build/$*/rtl
	rm -rf build/$*/source
	cd build/$*/rtl && sha256sum *.sv > patched.sha256

$(ECO_RTL): $(ECO_RTL_DIR)/patched.sha256

# The sums stay, so that a copy is made again only when they change.
.PRECIOUS: build/%/rtl.sha256

# ----------------------------------------------------------------------------
# Release 3.1, rebuilt from its own commit
# ----------------------------------------------------------------------------

# Release 3.3's synthesis follows the choices of release 3.1's, and the
# synchronizer pair check must fail on release 3.1's layouts, which release
# 3.1's flow built with its own stitch stage. The whole tree of release
# 3.1's commit is taken from the repository's history into a folder with
# its own build/, where its Makefile finishes both revisions of release 3.0
# and changes them into release 3.1's. Their netlists and final DEFs must match the
# sums of releases 3.0 (run 013) and 3.1 (run 014). The tree is taken again
# only for another commit, so that its stages rebuild only what changed.
RELEASE31_COMMIT := e643c37975c2ee30838b4d5eb92f8f406fc66366
RELEASE31_DIR    := build/release_3.1
RELEASE31_SOURCE := $(RELEASE31_DIR)/source
RELEASE31_BUILD  := $(RELEASE31_SOURCE)/build
RELEASE31_SUMS   := runs/release_3.0/SHA256SUMS runs/release_3.1/SHA256SUMS

.PHONY: release-3.1
release-3.1: $(RELEASE31_SUMS)
	@git cat-file -e $(RELEASE31_COMMIT)^{commit} 2> /dev/null \
	    || { echo "release commit $(RELEASE31_COMMIT) missing: a clone with its history is needed" >&2; exit 1; }
	if [ "$$(cat $(RELEASE31_DIR)/commit 2> /dev/null)" != "$(RELEASE31_COMMIT)" ]; then \
	    rm -rf $(RELEASE31_SOURCE) $(RELEASE31_DIR)/commit && mkdir -p $(RELEASE31_SOURCE)/build \
	    && set -o pipefail && git archive $(RELEASE31_COMMIT) | tar -x -C $(RELEASE31_SOURCE) \
	    && echo $(RELEASE31_COMMIT) > $(RELEASE31_DIR)/commit || exit 1; \
	fi
	cd $(RELEASE31_SOURCE) && export GIT_DIR=$(abspath .git) \
	    && $(MAKE) finish VARIANT=base && $(MAKE) eco-finish VARIANT=base \
	    && $(MAKE) finish VARIANT=strip && $(MAKE) eco-finish VARIANT=strip
	cd $(RELEASE31_SOURCE) && for sums in $(RELEASE31_SUMS); do sha256sum -c $(abspath .)/$$sums || exit 1; done

$(RELEASE31_BUILD)/%:
	@echo "$@ missing: release 3.1 is rebuilt first (make release-3.1)" >&2
	@exit 1

# Design descriptions of the patched copy, one a grade
design_eco.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py design.json --period 8.33 --rtl-dir $(ECO_RTL_DIR) -o $@

design_eco_130.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py design.json --period 7.69 --rtl-dir $(ECO_RTL_DIR) -o $@

# The logic patch of each revision: the gates that turn release 3.1's
# synthesized netlist into the synthesis of the patched RTL, reusing only
# the released gates that the revision's release 3.1 layout still holds
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_PATCH   := $(ECO_BUILD)/logic_$(VARIANT).patch
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
RELEASED_SYNTH_DIR := $(RELEASE31_BUILD)/eco/synth
ECO_START   := $(RELEASE31_BUILD)/zsc/$(VARIANT)/release_3.1

# A released net is reused for a new one of the same function unless it lies
# more than ECO_DEPTH_SLACK gates deeper, so that the released layout's
# repaired logic serves the change where it is not far behind.
ECO_DEPTH_SLACK ?= 4

# Names of the new gates, apart from those of release 3.1's change, which
# the layout already holds
ECO_PREFIX := eco32_

$(ECO_PATCH): scripts/eco_logic.py $(RELEASED_SYNTH_DIR)/zsc.v $(ECO_SYNTH_DIR)/zsc.v $(ECO_START)/zsc.odb
	set -o pipefail; python3 scripts/eco_logic.py $(RELEASED_SYNTH_DIR)/zsc.v $(ECO_SYNTH_DIR)/zsc.v \
	    --liberty $(ECO_LIBERTY) --layout $(ECO_START)/zsc.v --depth-slack $(ECO_DEPTH_SLACK) \
	    --prefix $(ECO_PREFIX) -o $@ \
	    | tee $(ECO_BUILD)/logic_$(VARIANT).txt

.PHONY: eco-patch
eco-patch: $(ECO_PATCH)

include tools/eco.mk

# ----------------------------------------------------------------------------
# Release 3.3 layouts
# ----------------------------------------------------------------------------

# Release 3.3 is a new layout of the patched RTL's synthesis, made by this
# tree's flow: the base revision by every stage from the floorplan on, in
# build/zsc/base33, and the strip revision by the strip stages from the
# base revision's release 3.3 layout, in build/zsc/strip33, as releases
# 3.0 and 3.2 were made. Their extractions for the ECO rounds are
# sign-off's under the revision's release 3.3 configuration. The ECO of
# release 3.1's layouts (tools/eco.mk) did not close and is no part of the
# build.
RELEASE_FINAL = build/zsc/$(VARIANT)/release_3.3
RELEASE_BUILD = build/zsc/$(VARIANT)33

.PHONY: release-finish
release-finish:
ifeq ($(VARIANT),strip)
	@test -f build/zsc/base/release_3.3/zsc.odb \
	    || { echo "the base revision is made first (make release-finish VARIANT=base)" >&2; exit 1; }
	$(MAKE) finish VARIANT=strip BASE_FINAL=build/zsc/base/release_3.3 LAYOUT_BUILD=$(RELEASE_BUILD) \
	    LAYOUT_FINAL=$(RELEASE_FINAL) CONFIG=signoff/zsc_eco_130_strip.toml FLOW_SETTINGS_HOOK=tools/eco_settings.tcl
else
	$(MAKE) eco-synth
	$(MAKE) finish VARIANT=base LAYOUT_NETLIST=$(ECO_SYNTH_DIR)/zsc.v LAYOUT_BUILD=$(RELEASE_BUILD) \
	    LAYOUT_FINAL=$(RELEASE_FINAL) CONFIG=signoff/zsc_eco_130.toml
endif

# The frozen table that a change of release 3.1's base layout would be held
# to names the released cells that the change removed or moved. It is committed, and
# make check-eco-except holds it to the layout just built.
ECO_EXCEPT := signoff/eco_except_$(VARIANT).toml

# Picture of a revision's ECO layout of release 3.1 with the change's cells marked
.PHONY: eco-picture
eco-picture: $(ECO_FINAL)/zsc.odb
	@mkdir -p $(ECO_STAGE)/reports
	python3 scripts/eco_picture.py $(ECO_FINAL)/zsc.def $(ECO_START)/zsc.def \
	    -o $(ECO_STAGE)/reports/zsc_eco.png

.PHONY: eco-except check-eco-except
eco-except: $(ECO_FINAL)/zsc.odb
	python3 scripts/eco_except.py $(ECO_START)/zsc.def $(ECO_FINAL)/zsc.def \
	    --start-name $(ECO_START)/zsc.def -o $(ECO_EXCEPT)

check-eco-except: $(ECO_FINAL)/zsc.odb
	@mkdir -p $(ECO_STAGE)
	python3 scripts/eco_except.py $(ECO_START)/zsc.def $(ECO_FINAL)/zsc.def \
	    --start-name $(ECO_START)/zsc.def -o $(ECO_STAGE)/eco_except.toml
	diff -q $(ECO_EXCEPT) $(ECO_STAGE)/eco_except.toml \
	    || { echo "$(ECO_EXCEPT) does not match the layout: make eco-except VARIANT=$(VARIANT)"; exit 1; }

# ----------------------------------------------------------------------------
# Checks of the finished layout
# ----------------------------------------------------------------------------

.PHONY: check-clocks power-sources check-release-1.1

# Layout that the checks of a finished layout read
CHECK_FINAL ?= $(LAYOUT_FINAL)

# Release 1.1's netlist and final layouts, as rebuilt by make release-1.2
# from release 1.2's commit, against the sums recorded at release 1.1
check-release-1.1:
	cd $(RELEASE12_SOURCE) && sha256sum -c $(abspath $(RELEASE_SUMS))

check-clocks: $(CHECK_FINAL)/zsc.odb
	@mkdir -p $(LAYOUT_BUILD)/checks $(LAYOUT_BUILD)/reports
	BUILD_DIR=$(LAYOUT_BUILD) DEF_FILE=$(CHECK_FINAL)/zsc.def SDC_FILE=constraints/zsc_func.sdc \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_BUILD)/checks/check_clocks.log scripts/check_clocks.tcl \
	    > $(LAYOUT_BUILD)/reports/clocks.txt \
	    || { grep "^FAIL" $(LAYOUT_BUILD)/reports/clocks.txt; exit 1; }
	@cat $(LAYOUT_BUILD)/reports/clocks.txt

# Spare map, coverage and picture of the finished layout, then the check's
# response to a copy of it with the cluster removed that leaves the widest
# hole
SPARE_MAP := $(LAYOUT_BUILD)/reports/spare_map.csv

.PHONY: check-spares spares-left spare-mix

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# A change is written as spare gates in a change file (CHANGE). Its logic is
# mapped onto the revision's free spares nearest the cells that it connects,
# and the patch (PATCH) is committed with the change, so that a release
# rebuilds it as it was signed off. make metal-eco PATCH=FILE applies it.
.PHONY: metal-patch metal-picture

metal-patch: $(LAYOUT_FINAL)/zsc.odb
	@test -n "$(CHANGE)" -a -n "$(PATCH)" || { echo "CHANGE and PATCH are required" >&2; exit 1; }
	python3 scripts/metal_patch.py $(CHANGE) $(LAYOUT_FINAL)/zsc.def -o $(PATCH)

# Picture of the nets that a patch changed
metal-picture:
	@test -n "$(PATCH)" || { echo "PATCH is required" >&2; exit 1; }
	@mkdir -p $(LAYOUT_BUILD)/reports
	python3 scripts/metal_picture.py $(METAL_DIR)/zsc.def $(PATCH) \
	    -o $(LAYOUT_BUILD)/reports/zsc_metal.png

# Gates that feed the packer's, run builder's and register bank's registers,
# from which the spare cells are chosen
spare-mix: $(call layout_db,floorplan)
	@mkdir -p $(LAYOUT_BUILD)/reports
	python3 scripts/spares.py mix $(LAYOUT_BUILD)/floorplan/zsc.v -o $(LAYOUT_BUILD)/reports/spare_mix.txt

check-spares: $(LAYOUT_FINAL)/zsc.odb
	@mkdir -p $(LAYOUT_BUILD)/checks $(LAYOUT_BUILD)/reports
	set -o pipefail; python3 scripts/spares.py map $(LAYOUT_FINAL)/zsc.def -o $(SPARE_MAP) \
	    | tee $(LAYOUT_BUILD)/reports/spares_final.txt
	python3 scripts/spare_picture.py $(LAYOUT_FINAL)/zsc.def -o $(LAYOUT_BUILD)/reports/zsc_spares.png
	python3 scripts/spares.py plant $(LAYOUT_FINAL)/zsc.def -o $(LAYOUT_BUILD)/checks/spares_hole.def
	if python3 scripts/spares.py map $(LAYOUT_BUILD)/checks/spares_hole.def \
	    -o $(LAYOUT_BUILD)/checks/spares_hole.csv > $(LAYOUT_BUILD)/checks/spares_hole.txt; then \
	    echo "spare check passed a layout with a cluster removed"; exit 1; fi
	grep -q "^spare coverage FAIL" $(LAYOUT_BUILD)/checks/spares_hole.txt \
	    || { echo "spare check failed on the planted hole for another reason"; exit 1; }
	@grep "FAIL" $(LAYOUT_BUILD)/checks/spares_hole.txt | head -n 3
	@echo "spare check rejects a layout with a cluster removed"
	rm -f $(LAYOUT_BUILD)/checks/spares_hole.def

# Spares that a metal-only change left free, and how far each register now
# lies from the nearest free one of each type. The reach is a figure of the
# field as placed, which check-spares judges, so here it is reported only.
spares-left: $(CHECK_FINAL)/zsc.odb
	@mkdir -p $(LAYOUT_BUILD)/reports
	set -o pipefail; python3 scripts/spares.py map $(CHECK_FINAL)/zsc.def --report-only \
	    -o $(LAYOUT_BUILD)/reports/spares_left.csv | tee $(LAYOUT_BUILD)/reports/spares_left.txt

# Regenerates the committed feed points from the finished layout
POWER_SOURCES := signoff/power_sources$(if $(filter strip,$(VARIANT)),_strip).toml

power-sources: $(LAYOUT_FINAL)/zsc.odb
	python3 scripts/ir_sources.py $(LAYOUT_FINAL)/zsc.def -o $(POWER_SOURCES)

# ----------------------------------------------------------------------------
# Hand-off views at chip level
# ----------------------------------------------------------------------------

.PHONY: check-views check-views-abstract check-views-timing check-views-arc views-reports views-tables

# Views and the finished layout that they were written from
CHECK_VIEWS_DIR   ?= build/zsc/$(VARIANT)/views
CHECK_VIEWS_FINAL ?= build/zsc/$(VARIANT)/final
CHECK_VIEWS_OUT   ?= build/views_check/$(VARIANT)

VIEWS_STA     ?= openroad
VIEWS_JOBS    ?= 3
VIEWS_TIMING  ?= $(CHECK_VIEWS_OUT)/timing
VIEWS_MODELS  ?= $(CHECK_VIEWS_DIR)
VIEWS_CORNERS := slow typ fast
VIEWS_GRADES  := 130 120

grade_period.130 := 7.69
grade_period.120 := 8.33
grade_limits.130 := signoff/zsc_130.limits.toml
grade_limits.120 := signoff/zsc.limits.toml

# One report for each side, corner and grade, named SIDE_CORNER_GRADE.txt
views_runs = $(foreach corner,$(VIEWS_CORNERS),$(foreach grade,$(VIEWS_GRADES),$(1)_$(corner)_$(grade).txt))
views_corner = $(word 1,$(subst _, ,$(1)))
views_grade  = $(word 2,$(subst _, ,$(1)))

# Each session runs on one thread, so that VIEWS_JOBS sessions side by side
# stay within the machine's share.
$(VIEWS_TIMING)/flat_%.txt:
	@mkdir -p $(@D)
	@echo "flat timing, $(call views_corner,$*) corner, $(call views_grade,$*) MHz: $@"
	@BUILD_DIR=$(@D) PIX_PERIOD=$(grade_period.$(call views_grade,$*)) VIEW_SIDE=flat \
	    VIEW_CORNER=$(call views_corner,$*) VIEWS_DIR=$(CHECK_VIEWS_DIR) FINAL_DIR=$(CHECK_VIEWS_FINAL) \
	    VIEW_SDC=constraints/zsc_view.sdc VIEW_REPORT=$@.part \
	    $(VIEWS_STA) -threads 1 -no_splash -exit -log $(@D)/flat_$*.log scripts/view_timing.tcl > /dev/null \
	    && test -f $@.part || { grep -m 5 "ERROR\|Error" $(@D)/flat_$*.log; exit 1; }
	@mv $@.part $@

$(VIEWS_TIMING)/chip_%.txt:
	@mkdir -p $(@D)
	@echo "stand-in timing, $(call views_corner,$*) corner, $(call views_grade,$*) MHz: $@"
	@PIX_PERIOD=$(grade_period.$(call views_grade,$*)) python3 scripts/view_model.py stand-in \
	    $(VIEWS_MODELS)/zsc_$(call views_corner,$*).lib $(grade_limits.$(call views_grade,$*)) \
	    --netlist $(@D)/chip_$*.v --sdc $(@D)/chip_$*.sdc > /dev/null
	@BUILD_DIR=$(@D) PIX_PERIOD=$(grade_period.$(call views_grade,$*)) VIEW_SIDE=chip \
	    VIEW_CORNER=$(call views_corner,$*) VIEWS_DIR=$(CHECK_VIEWS_DIR) \
	    VIEW_MODEL=$(VIEWS_MODELS)/zsc_$(call views_corner,$*).lib \
	    CHIP_NETLIST=$(@D)/chip_$*.v CHIP_SDC=$(@D)/chip_$*.sdc VIEW_REPORT=$@.part \
	    $(VIEWS_STA) -threads 1 -no_splash -exit -log $(@D)/chip_$*.log scripts/view_timing.tcl > /dev/null \
	    && test -f $@.part || { grep -m 5 "ERROR\|Error" $(@D)/chip_$*.log; exit 1; }
	@mv $@.part $@

views-reports: $(addprefix $(VIEWS_TIMING)/,$(call views_runs,chip) $(call views_runs,flat))

# Pins, obstructions and supply of the abstract, then the check's response
# to a copy with an obstruction layer left out and a pin moved
ABSTRACT_CASE   := tests/cases/abstract_faults.txt
ABSTRACT_FAULTS := cover:Metal3,pin:px_data[37]

check-views-abstract:
	@mkdir -p $(CHECK_VIEWS_OUT)
	status=0; \
	python3 scripts/check_abstract.py $(CHECK_VIEWS_DIR)/zsc.lef $(CHECK_VIEWS_DIR)/zsc_pins.csv \
	    -o $(CHECK_VIEWS_OUT)/abstract.txt || status=1; \
	python3 scripts/check_abstract.py $(CHECK_VIEWS_DIR)/zsc.lef $(CHECK_VIEWS_DIR)/zsc_pins.csv \
	    -o $(CHECK_VIEWS_OUT)/abstract_planted.txt --plant $(ABSTRACT_CASE) \
	    --expect-fail "$(ABSTRACT_FAULTS)" --baseline $(CHECK_VIEWS_OUT)/abstract.txt || status=1; \
	exit $$status

# Each model in a chip stand-in against the flat block, at both grades.
# The reports are made afresh, since the views they read are no make target.
check-views-timing:
	rm -rf $(VIEWS_TIMING)
	$(MAKE) -j $(VIEWS_JOBS) views-reports
	python3 scripts/compare_view_timing.py $(VIEWS_TIMING) --pins $(CHECK_VIEWS_DIR)/zsc_pins.csv \
	    -o $(CHECK_VIEWS_OUT)/timing.txt

# One arc of one model raised, in a copy, against the flat reports above
VIEW_ARC_CASE   := tests/cases/view_arc_changed.txt
VIEW_ARC_FAULTS := ln_ready[2]:setup:slow
VIEW_ARC_DIR    := $(CHECK_VIEWS_OUT)/planted

check-views-arc: $(addprefix $(VIEWS_TIMING)/,$(call views_runs,flat))
	rm -rf $(VIEW_ARC_DIR)
	python3 scripts/view_model.py plant $(CHECK_VIEWS_DIR) $(VIEW_ARC_CASE) -o $(VIEW_ARC_DIR)/views
	$(MAKE) -j $(VIEWS_JOBS) $(addprefix $(VIEW_ARC_DIR)/timing/,$(call views_runs,chip)) \
	    VIEWS_TIMING=$(VIEW_ARC_DIR)/timing VIEWS_MODELS=$(VIEW_ARC_DIR)/views
	python3 scripts/compare_view_timing.py $(VIEWS_TIMING) --chip-dir $(VIEW_ARC_DIR)/timing \
	    --pins $(CHECK_VIEWS_DIR)/zsc_pins.csv -o $(VIEW_ARC_DIR)/timing.txt \
	    --expect-fail "$(VIEW_ARC_FAULTS)" --baseline $(CHECK_VIEWS_OUT)/timing.txt

# Every part runs even when an earlier one fails, and the target fails if
# any did.
check-views:
	status=0; \
	$(MAKE) check-views-abstract || status=1; \
	$(MAKE) check-views-timing || status=1; \
	$(MAKE) check-views-arc || status=1; \
	exit $$status

# Tables of the integration notes, sections 9.5 and 9.6, from the reports
# of both revisions
VIEWS_TABLE_REPORTS ?= build/views_check/base/timing.txt build/views_check/strip/timing.txt

views-tables:
	@python3 scripts/compare_view_timing.py --table $(VIEWS_TABLE_REPORTS)
	@for grade in $(VIEWS_GRADES); do \
	    echo; \
	    python3 scripts/compare_view_timing.py --grade $$grade --table $(VIEWS_TABLE_REPORTS) || exit 1; \
	done

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: signoff signoff-revision signoff-grade signoff-own path-classes

# Release 3.1 is rebuilt from its commit, whose synthesis choices release
# 3.3's synthesis follows, both revisions of release 3.3 are laid out and
# signed off at both grades, each with its own checks and
# its views checked at chip level, and the checks between the two revisions
# follow. Each step runs even when an earlier one fails, and the target
# fails if any did. SIGNOFF_ARGS passes options such as --record.
SIGNOFF_ARGS ?=

signoff:
	status=0; \
	$(MAKE) release-3.1 || status=1; \
	$(MAKE) eco-signoff-revision VARIANT=base || status=1; \
	$(MAKE) eco-signoff-revision VARIANT=strip || status=1; \
	$(MAKE) eco-checks || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Sign-off of release 3.3
# ----------------------------------------------------------------------------

.PHONY: eco-signoff-revision eco-signoff-grade eco-own eco-checks

ECO_CONFIG       = signoff/zsc_eco$(if $(filter 130,$(GRADE)),_130)$(if $(filter strip,$(VARIANT)),_strip).toml
ECO_SIGNOFF_NAME = $(if $(filter 130,$(GRADE)),zsc_eco_130,zsc_eco)$(if $(filter strip,$(VARIANT)),_strip,-base)
ECO_VIEWS        = build/zsc/$(VARIANT)/views_3.3

# Each revision's layout is made, signed off at both grades, checked by the
# project's own scripts, and its views are written and checked at chip
# level.
eco-signoff-revision:
	status=0; \
	$(MAKE) release-finish VARIANT=$(VARIANT) || status=1; \
	for grade in $(GRADES); do \
	    $(MAKE) eco-signoff-grade VARIANT=$(VARIANT) GRADE=$$grade || status=1; \
	done; \
	$(MAKE) eco-own VARIANT=$(VARIANT) || status=1; \
	$(MAKE) views VARIANT=$(VARIANT) VIEWS_SOURCE=$(RELEASE_FINAL) LAYOUT_VIEWS=$(ECO_VIEWS) \
	    && $(MAKE) check-views VARIANT=$(VARIANT) CHECK_VIEWS_DIR=$(ECO_VIEWS) CHECK_VIEWS_FINAL=$(RELEASE_FINAL) \
	       CHECK_VIEWS_OUT=build/views_check_3.3/$(VARIANT) || status=1; \
	exit $$status

eco-signoff-grade:
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(ECO_SIGNOFF_NAME)

# The scan chains are followed in the final netlist, by the chain table of
# the base revision's stitch stage, since the strip keeps its chains.
eco-own:
	status=0; \
	$(MAKE) scan-sim SCAN_NETLIST=$(RELEASE_FINAL)/zsc.v SCAN_REPORT=build/zsc/base33/reports/scan.txt \
	    SCAN_BUILD=build/scan_3.3/$(VARIANT) || status=1; \
	$(MAKE) check-sync-pairs VARIANT=$(VARIANT) SYNC_DEF=$(RELEASE_FINAL)/zsc.def || status=1; \
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(RELEASE_FINAL)/zsc.v XCHECK_BUILD=build/xcheck_3.3/$(VARIANT) || status=1; \
	$(MAKE) check-clocks CHECK_FINAL=$(RELEASE_FINAL) || status=1; \
	$(MAKE) sim-gates SIM_NETLIST=$(RELEASE_FINAL)/zsc.v SIM_BUILD=build/sim_3.3_$(VARIANT) || status=1; \
	$(MAKE) review-gates SIM_NETLIST=$(RELEASE_FINAL)/zsc.v REVIEW_BUILD=build/sim_review_3.3_$(VARIANT) || status=1; \
	exit $$status

# Checks of the patched RTL and between the two changed revisions
eco-checks:
	status=0; \
	$(MAKE) sim-record-loss sim-record-loss-3.0 sim-record-envelope sim-record-envelope-further || status=1; \
	$(MAKE) sim-config-cdc sim-config-cdc-3.1 || status=1; \
	$(MAKE) review-cases RTL_DIR=$(ECO_RTL_DIR) REVIEW_BUILD=build/sim_review_3.3 || status=1; \
	$(MAKE) review-cases-3.1 review-cases-3.2 || status=1; \
	$(MAKE) xcheck-rtl xcheck-fault XCHECK_RTL="$(ECO_RTL)" XCHECK_BUILD=build/xcheck_3.3/rtl || status=1; \
	$(MAKE) equiv-revisions EQ_REV_GOLDEN=build/zsc/base/release_3.3/zsc.v \
	    EQ_REV_NETLIST=build/zsc/strip/release_3.3/zsc.v EQ_REV_DIR=build/zsc/equiv_revisions_3.3 || status=1; \
	$(MAKE) check-pins PINS_BASE_DEF=build/zsc/base/release_3.3/zsc.def \
	    PINS_STRIP_DEF=build/zsc/strip/release_3.3/zsc.def PINS_REPORT=build/zsc/checks/pins_3.3.txt || status=1; \
	$(MAKE) check-pins-release PINS_STAGE=release_3.3 || status=1; \
	exit $$status

signoff-revision:
	status=0; \
	for grade in $(GRADES); do \
	    $(MAKE) signoff-grade VARIANT=$(VARIANT) GRADE=$$grade || status=1; \
	done; \
	$(MAKE) signoff-own VARIANT=$(VARIANT) || status=1; \
	exit $$status

signoff-grade:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) --out build/signoff/$(SIGNOFF_NAME)

# Endpoints within a nanosecond of their limit at the grade, sorted into
# the path classes of the specification's budget, on sign-off's extraction
# of the finished layout
CLASS_DIR  := $(LAYOUT_BUILD)/reports
CLASS_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics/slow_1p08V_125C.spef

path-classes: $(LAYOUT_FINAL)/zsc.def
	@test -f $(CLASS_SPEF) || { echo "$(CLASS_SPEF) missing, make signoff-grade extracts it" >&2; exit 1; }
	@mkdir -p $(CLASS_DIR)
	DEF_FILE=$(LAYOUT_FINAL)/zsc.def SPEF_FILE=$(CLASS_SPEF) SDC_FILE=constraints/zsc_func.sdc \
	    OUT_FILE=$(CLASS_DIR)/paths_$(GRADE).tsv BUILD_DIR=$(LAYOUT_BUILD) PIX_PERIOD=$(PIX_PERIOD_$(GRADE)) \
	    CELL_LIBERTY=$(SIGNOFF_CELL_LIBERTY) \
	    openroad -threads $(LAYOUT_THREADS) -no_splash -exit scripts/path_classes.tcl \
	    > $(CLASS_DIR)/paths_$(GRADE).log 2>&1 || { tail -n 20 $(CLASS_DIR)/paths_$(GRADE).log; exit 1; }
	set -o pipefail; python3 scripts/path_classes.py $(CLASS_DIR)/paths_$(GRADE).tsv --check setup | tee $(CLASS_DIR)/classes_$(GRADE).txt
	set -o pipefail; python3 scripts/path_classes.py $(CLASS_DIR)/paths_$(GRADE).tsv --check hold | tee -a $(CLASS_DIR)/classes_$(GRADE).txt

# The broken chain is planted in the base revision's stitched netlist,
# where each chain is a plain path from its scan input, and both revisions
# share those chains.
signoff-own:
	status=0; \
	$(MAKE) scan-sim SCAN_NETLIST=$(LAYOUT_FINAL)/zsc.v || status=1; \
	$(MAKE) scan-sim-broken SCAN_NETLIST=build/zsc/stitch/zsc.v || status=1; \
	$(MAKE) xcheck XCHECK_NETLIST=$(LAYOUT_FINAL)/zsc.v || status=1; \
	$(MAKE) check-clocks || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-spares || status=1; \
	$(MAKE) sim-gates SIM_NETLIST=$(LAYOUT_FINAL)/zsc.v SIM_BUILD=build/sim_$(VARIANT) || status=1; \
	$(MAKE) review-gates SIM_NETLIST=$(LAYOUT_FINAL)/zsc.v REVIEW_BUILD=build/sim_review_$(VARIANT) || status=1; \
	$(MAKE) sim-packer || status=1; \
	exit $$status
