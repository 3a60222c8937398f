# ============================================================================
# synth.mk
# Synthesis target, rebuilt when its inputs change
# ============================================================================

SYNTH_DIR ?= build/zsc/synth

SYNTH_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS := $(SYNTH_RTL) tools/synth.tcl constraints/zsc_flow.sdc constraints/zsc_common.sdc

.PHONY: synth synth-force
synth: $(SYNTH_DIR)/zsc.v

# The stamp holds the md5 sums of the inputs and the tool version, and is
# rewritten only when they differ. The netlist then follows the content of
# its inputs, not their dates.
$(SYNTH_DIR)/inputs.md5: synth-force
	@mkdir -p $(@D)
	@{ md5sum $(SYNTH_INPUTS); gatesyn --version | head -n 1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/zsc.v: $(SYNTH_DIR)/inputs.md5
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(SYNTH_DIR)/synth.log
