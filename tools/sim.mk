# ============================================================================
# sim.mk
# Testbench runs in Poppy
# ============================================================================

SIM_BUILD    ?= build/sim
SIM_THREADS  ?= 2
SIM_PERIOD   ?= 8.33
SIM_RTL      ?= $(wildcard rtl/*.sv)
SIM_LIST     := tb/zsc_tb.f
SIM_SOURCES  := $(SIM_RTL) tb/zsc_tb.sv

# test name and seed of every run, as the sign-off bench entry lists them
SIM_RUNS := directed:1 framing:2 lanes_random:3 ahb:4 stalls:5 budget:6 limit:7 \
            pixel_reset:8 fabric_reset:9 occupancy:10 workload:11 frame_end:12

sim_name = $(word 1,$(subst :, ,$1))
sim_seed = $(word 2,$(subst :, ,$1))
sim_args = +test=$(call sim_name,$1) +seed=$(call sim_seed,$1) +period_ns=$(SIM_PERIOD)

POPPY_FLAGS := --top zsc_tb --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache

PACKER_DEPTHS := 8 16 24

.PHONY: cases sim sim-poppy sim-packer sim-probe sim-gates

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py

# ----------------------------------------------------------------------------
# Top-level runs
# ----------------------------------------------------------------------------

sim: sim-poppy

sim-poppy: $(SIM_SOURCES) $(SIM_LIST)
	@mkdir -p $(SIM_BUILD)/poppy
	@failed=0; start=$$SECONDS; \
	for run in $(SIM_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(SIM_BUILD)/poppy/$$name.log; \
	  poppy sim $(POPPY_FLAGS) --seed $$seed -f $(SIM_LIST) $(SIM_RTL) \
	    +test=$$name +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-14s %s (exit %s)\n' $$name "$$result" $$status; \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	echo "poppy runs took $$((SECONDS - start)) s"; \
	exit $$failed

# ----------------------------------------------------------------------------
# Packer unit test
# ----------------------------------------------------------------------------

# Verilator takes no defparam below the top, which this bench needs, so the
# depths run in Poppy only.
sim-packer:
	@mkdir -p $(SIM_BUILD)/packer
	@failed=0; \
	for depth in $(PACKER_DEPTHS); do \
	  log=$(SIM_BUILD)/packer/depth$$depth.log; \
	  poppy sim $(POPPY_FLAGS:zsc_tb=zsc_packer_tb) -G LANE_FIFO_DEPTH=$$depth \
	    -f tb/zsc_packer_tb.f $(SIM_RTL) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  printf 'depth %-3s %s (exit %s)\n' $$depth "$$result" $$status; \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Frame-end probe
# ----------------------------------------------------------------------------

# The frame_end run with a probe bound into the packer, which prints each
# read slot that port A's write of the same line holds off. The run fails
# unless the probe saw such a slot on an idle lane's partial line.
sim-probe:
	@mkdir -p $(SIM_BUILD)/probe
	poppy sim $(POPPY_FLAGS) --seed 12 -f $(SIM_LIST) $(SIM_RTL) tb/zsc_clash_probe.sv \
	  +test=frame_end +seed=12 +period_ns=$(SIM_PERIOD) > $(SIM_BUILD)/probe/frame_end.log 2>&1
	@grep -v '^- ' $(SIM_BUILD)/probe/frame_end.log | tail -1 | grep -q "BENCH PASS"
	@grep "clash probe" $(SIM_BUILD)/probe/frame_end.log | tail -1
	@grep "clash probe" $(SIM_BUILD)/probe/frame_end.log | tail -1 | grep -qv " 0 partial at an idle lane's frame end"

# ----------------------------------------------------------------------------
# Gate-level runs
# ----------------------------------------------------------------------------

# Every bench run on a finished netlist, with the kit's cell and memory
# models and no timing. The scan chains stay in shift-off mode, as the
# bench holds scan_en low.
SIM_NETLIST ?= build/zsc/base/metal/zsc.v

sim-gates: $(SIM_NETLIST) tb/zsc_tb.sv $(SIM_LIST)
	@mkdir -p $(SIM_BUILD)/gates
	@failed=0; start=$$SECONDS; \
	for run in $(SIM_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(SIM_BUILD)/gates/$$name.log; \
	  poppy sim $(POPPY_FLAGS:$(SIM_BUILD)/poppy/cache=$(SIM_BUILD)/gates/cache) -nospecify --seed $$seed \
	    -f $(SIM_LIST) $(SIM_NETLIST) +test=$$name +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-14s %s (exit %s)\n' $$name "$$result" $$status; \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
	echo "gate-level runs of $(SIM_NETLIST) took $$((SECONDS - start)) s"; \
	exit $$failed
