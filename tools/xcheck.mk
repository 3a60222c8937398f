# ============================================================================
# xcheck.mk
# Four-state reset check of the control outputs in Poppy
# ============================================================================

XCHECK_BUILD   ?= build/xcheck
XCHECK_THREADS ?= 2
XCHECK_RTL     ?= $(wildcard rtl/*.sv)
XCHECK_NETLIST ?= build/zsc/synth/zsc.v
XCHECK_FAULT   ?= tests/cases/xcheck_lane_count_reset.patch
XCHECK_TB      := tb/zsc_xcheck_tb.sv

XCHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
XCHECK_MODELS := $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                 $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                 $(XCHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                 $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(XCHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

XCHECK_FLAGS := sim --top zsc_xcheck_tb --seed 1 --threads 1 --build-threads $(XCHECK_THREADS) \
                +define+FUNCTIONAL

# A run passes only on exit 0 with XCHECK PASS as its last line.
# $(1) name, $(2) design files, $(3) extra options
define xcheck_run
	@mkdir -p $(XCHECK_BUILD)/$(1)
	@poppy $(XCHECK_FLAGS) --cache $(XCHECK_BUILD)/$(1)/cache $(3) \
	    $(XCHECK_MODELS) $(2) $(XCHECK_TB) > $(XCHECK_BUILD)/$(1)/run.log 2>&1; \
	status=$$?; \
	result=$$(tail -1 $(XCHECK_BUILD)/$(1)/run.log); \
	grep -h "^checked" $(XCHECK_BUILD)/$(1)/run.log; \
	printf 'xcheck %-8s %s (exit %s)\n' $(1) "$$result" $$status; \
	[ $$status -eq 0 ] && [ "$$result" = "XCHECK PASS" ]
endef

.PHONY: xcheck xcheck-rtl xcheck-netlist xcheck-fault

xcheck: xcheck-rtl xcheck-netlist xcheck-fault

xcheck-rtl:
	$(call xcheck_run,rtl,$(XCHECK_RTL))

xcheck-netlist: $(XCHECK_NETLIST)
	$(call xcheck_run,netlist,$(XCHECK_NETLIST),-nospecify)

# The same run on a copy of the RTL with one control register's reset taken
# out. It must fail on an unknown output, and not on a build error.
xcheck-fault:
	@rm -rf $(XCHECK_BUILD)/fault
	@mkdir -p $(XCHECK_BUILD)/fault
	cp -r rtl $(XCHECK_BUILD)/fault/rtl
	patch -s -p1 -d $(XCHECK_BUILD)/fault < $(XCHECK_FAULT)
	@poppy $(XCHECK_FLAGS) --cache $(XCHECK_BUILD)/fault/cache \
	    $(XCHECK_MODELS) $(XCHECK_BUILD)/fault/rtl/*.sv $(XCHECK_TB) > $(XCHECK_BUILD)/fault/run.log 2>&1; \
	status=$$?; \
	grep -h "^checked" $(XCHECK_BUILD)/fault/run.log; \
	if [ $$status -ne 0 ] && grep -q "is unknown" $(XCHECK_BUILD)/fault/run.log; then \
	  echo "xcheck fault    failed as required (exit $$status)"; \
	else \
	  echo "xcheck fault    not caught (exit $$status)"; tail -5 $(XCHECK_BUILD)/fault/run.log; exit 1; \
	fi
