# ============================================================================
# equiv.mk
# Equivalence of the last netlist against the RTL
# ============================================================================

SYNTH_DIR  ?= build/zsc/synth
EQ_NETLIST ?= $(SYNTH_DIR)/zsc.v
EQ_HINTS   ?= $(SYNTH_DIR)/stages
EQ_DIR     ?= build/zsc/equiv
EQ_RTL     ?= $(SYNTH_RTL)
EQ_WALL_S  ?= 3600

# Outputs that only the netlist drives, such as scan_out once the chains
# are stitched, are taken off both sides.
EQ_DROP    ?=

EQ_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_LIBS := $(EQ_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
           $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
           $(EQ_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

comma := ,
empty :=
space := $(empty) $(empty)

.PHONY: equiv

# Where the reference holds x (an index past the end of an array, say), any
# value of the netlist is accepted there, as in synthesis.
#
# The checker refuses a path through a symbolic link and inputs in its own
# working folder, so it runs in the real folder with its inputs in in/.
equiv: $(EQ_NETLIST)
	rm -rf $(EQ_DIR)/in
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top zsc $(addprefix --lib ,$(EQ_LIBS)) $(addprefix --remove-port ,$(EQ_DROP)) \
	    --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 \
	    || { cat $(EQ_DIR)/ref.log; exit 1; }
	$(if $(EQ_DROP),python3 tools/drop_ports.py zsc $(EQ_NETLIST) $(EQ_DIR)/in/net.v $(EQ_DROP),cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v)
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/hints
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/findings.txt; then golden_x=dont_care; fi; \
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: 'zsc'" \
	    "verilog_design2_top: 'zsc'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: $$golden_x" \
	    "coarse_cells: true" \
	    "clock: ['clk_pix', 'clk_ahb']" \
	    "reset: {rst_pix_n: 0, rst_ahb_n: 0}" \
	    "reset_cycles: 2" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: ['in/hints']" \
	    "threads: 4" \
	    "budget_wall_s: $(EQ_WALL_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" \
	    > $(EQ_DIR)/job.yaml
	cd "$$(readlink -f $(EQ_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; exit $$status; }

# ----------------------------------------------------------------------------
# Strip revision against the base revision
# ----------------------------------------------------------------------------

EQ_REV_GOLDEN  ?= build/zsc/base/final/zsc.v
EQ_REV_NETLIST ?= build/zsc/strip/final/zsc.v
EQ_REV_DIR     ?= build/zsc/equiv_revisions
EQ_REV_WALL_S  ?= 1800

.PHONY: equiv-revisions

# Both netlists carry the same stitched chains, so the scan ports are compared
# as ordinary ports and no input is held. Registers are paired by name, as the
# strip revision may resize, buffer and move cells but keeps every register.
# The macros and antenna diodes are compared at their pins.
equiv-revisions: $(EQ_REV_GOLDEN) $(EQ_REV_NETLIST)
	rm -rf $(EQ_REV_DIR)/in
	mkdir -p $(EQ_REV_DIR)/in
	cp $(EQ_REV_GOLDEN) $(EQ_REV_DIR)/in/base.v
	cp $(EQ_REV_NETLIST) $(EQ_REV_DIR)/in/strip.v
	printf '%s\n' \
	    "input_paths: ['in/base.v', 'in/strip.v']" \
	    "verilog_design1_top: 'zsc'" \
	    "verilog_design2_top: 'zsc'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	    "mode: strict" \
	    "clock: ['clk_pix', 'clk_ahb']" \
	    "control_rule: off" \
	    "threads: 4" \
	    "budget_wall_s: $(EQ_REV_WALL_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" \
	    > $(EQ_REV_DIR)/job.yaml
	cd "$$(readlink -f $(EQ_REV_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; exit $$status; }

# ----------------------------------------------------------------------------
# Metal-only change against the changed RTL's netlist
# ----------------------------------------------------------------------------

EQ_METAL_GOLDEN  ?= $(SYNTH_DIR)/zsc.v
EQ_METAL_NETLIST ?= build/zsc/$(VARIANT)/metal/zsc.v
EQ_METAL_DIR     ?= build/zsc/$(VARIANT)/equiv_metal
EQ_METAL_WALL_S  ?= 1800

.PHONY: equiv-metal

# The synthesized netlist has no chains, so the patched layout is compared
# in functional mode, with scan_en held low and scan_out taken off both.
equiv-metal: $(EQ_METAL_GOLDEN) $(EQ_METAL_NETLIST)
	rm -rf $(EQ_METAL_DIR)/in
	mkdir -p $(EQ_METAL_DIR)/in
	python3 tools/drop_ports.py zsc $(EQ_METAL_GOLDEN) $(EQ_METAL_DIR)/in/synth.v scan_out
	python3 tools/drop_ports.py zsc $(EQ_METAL_NETLIST) $(EQ_METAL_DIR)/in/metal.v scan_out
	printf '%s\n' \
	    "input_paths: ['in/synth.v', 'in/metal.v']" \
	    "verilog_design1_top: 'zsc'" \
	    "verilog_design2_top: 'zsc'" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(lib)'))]" \
	    "mode: strict" \
	    "clock: ['clk_pix', 'clk_ahb']" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "threads: 4" \
	    "budget_wall_s: $(EQ_METAL_WALL_S)" \
	    "report_json: 'report.json'" \
	    "log_file: 'equiv.log'" \
	    > $(EQ_METAL_DIR)/job.yaml
	cd "$$(readlink -f $(EQ_METAL_DIR))" && { eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; grep -h "Verdict" run.log; exit $$status; }
