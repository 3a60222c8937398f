# ============================================================================
# Makefile
# Build, check and hand-off targets of the zsc block
# ============================================================================

SHELL   := /bin/bash
VARIANT ?= base
SIGNOFF ?= signoff
CONFIG  := signoff/zsc.toml

export PDK_ROOT ?= /opt/pdk

.DEFAULT_GOAL := help

include tools/synth.mk
include tools/equiv.mk
include tools/flow.mk
include tools/sim.mk
include model/murphi/model.mk

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: help ci check-function check-early check-floorplan signoff

help:
	@echo "make synth | floorplan | place | groute | layout-pictures | equiv"
	@echo "make sim | sim-packer | cases | model"
	@echo "make ci        checks of every landing"
	@echo "make signoff   every level from a clean checkout, then sign-off"

# Sign-off groups that need only the sources
check-function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# Constraints and taps of the placed design
check-early: $(call layout_db,place)
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_BUILD)/place/zsc.def --out build/signoff/early

# Floorplan and scan targets of the placed design, and the check's own
# response to a layout with planted faults
FLOORPLAN_FAULTS := macro orientation,pins,scan flops

check-floorplan: $(call layout_db,place)
	python3 scripts/check_floorplan.py --variant $(VARIANT) \
	    --start $(LAYOUT_BUILD)/pdn/zsc.def $(LAYOUT_BUILD)/place/zsc.def
	python3 scripts/plant_floorplan_faults.py $(LAYOUT_BUILD)/pdn/zsc.def \
	    tests/cases/floorplan_faults.txt $(LAYOUT_BUILD)/checks/floorplan_bad.def
	python3 scripts/check_floorplan.py --variant $(VARIANT) \
	    --expect-fail "$(FLOORPLAN_FAULTS)" $(LAYOUT_BUILD)/checks/floorplan_bad.def

ci:
	bash scripts/ci_checks.sh

signoff:
	$(SIGNOFF) run $(CONFIG)
