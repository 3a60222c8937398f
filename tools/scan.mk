# ============================================================================
# scan.mk
# Scan shift simulation of the stitched netlist in Poppy
# ============================================================================

SCAN_BUILD   ?= build/scan
SCAN_NETLIST ?= $(LAYOUT_BUILD)/stitch/zsc.v
# The chains are stitched in the base revision and kept by the strip
# revision, so both read the base revision's chain report.
SCAN_REPORT  ?= build/zsc/reports/scan.txt
SCAN_CASE    ?= tests/cases/scan_broken_chain.txt
SCAN_THREADS ?= 4

SCAN_KIT   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_CELLS := $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
              $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
              $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# The cells run without their specify blocks, so every edge is zero delay.
SCAN_SIM := poppy sim --top zsc_scan_tb --seed 1 --threads 1 --build-threads $(SCAN_THREADS) \
            --timescale 1ns/10ps -nospecify --cache $(SCAN_BUILD)/poppy/cache $(SCAN_CELLS)

.PHONY: scan-sim scan-sim-broken scan-check

scan-check: scan-sim scan-sim-broken

$(SCAN_BUILD)/zsc_scan_tb.sv: scripts/scan_bench.py $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(@D)
	python3 scripts/scan_bench.py $(SCAN_NETLIST) $(SCAN_REPORT) $@

scan-sim: $(SCAN_BUILD)/zsc_scan_tb.sv
	$(SCAN_SIM) $(SCAN_NETLIST) $< > $(SCAN_BUILD)/scan_sim.log 2>&1 \
	    || { tail -n 20 $(SCAN_BUILD)/scan_sim.log; exit 1; }
	@grep -A 10 "^chain  *clock" $(SCAN_BUILD)/scan_sim.log
	@grep -q "^SCAN PASS" $(SCAN_BUILD)/scan_sim.log

# The copy with one chain broken must fail, and on that chain alone.
scan-sim-broken: $(SCAN_BUILD)/zsc_scan_tb.sv scripts/break_scan_chain.py $(SCAN_CASE)
	python3 scripts/break_scan_chain.py $(SCAN_NETLIST) $(SCAN_CASE) $(SCAN_BUILD)/zsc_broken.v
	$(SCAN_SIM) $(SCAN_BUILD)/zsc_broken.v $< > $(SCAN_BUILD)/scan_sim_broken.log 2>&1; \
	    status=$$?; \
	    grep -A 10 "^chain  *clock" $(SCAN_BUILD)/scan_sim_broken.log; \
	    if [ $$status -eq 0 ]; then echo "scan shift passed a broken chain"; exit 1; fi
	@chain=$$(awk '$$1 == "chain" { print $$2 }' $(SCAN_CASE)); \
	    failing=$$(awk '/^chain  *clock/ { table = 1; next } table && $$1 ~ /^[0-9]+$$/ && $$5 != 0 { print $$1 }' \
	        $(SCAN_BUILD)/scan_sim_broken.log | tr '\n' ' '); \
	    if [ "$$failing" != "$$chain " ]; then \
	        echo "broken chain $$chain, failing chains: $$failing"; exit 1; fi
	@echo "scan shift rejects the broken chain"
