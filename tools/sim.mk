# ============================================================================
# sim.mk
# Testbench runs in Verilator and Poppy
# ============================================================================

SIM_BUILD    ?= build/sim
SIM_THREADS  ?= 2
SIM_PERIOD   ?= 8.33
SIM_RTL      ?= $(wildcard rtl/*.sv)
SIM_LIST     := tb/zsc_tb.f
SIM_SOURCES  := $(SIM_RTL) tb/zsc_tb.sv

# test name and seed of every run, as the sign-off bench entry lists them
SIM_RUNS := directed:1 framing:2 lanes_random:3 ahb:4 stalls:5 budget:6 limit:7 \
            pixel_reset:8 fabric_reset:9 occupancy:10 workload:11

sim_name = $(word 1,$(subst :, ,$1))
sim_seed = $(word 2,$(subst :, ,$1))
sim_args = +test=$(call sim_name,$1) +seed=$(call sim_seed,$1) +period_ns=$(SIM_PERIOD)

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --top-module zsc_tb

POPPY_FLAGS := --top zsc_tb --threads 1 --build-threads $(SIM_THREADS) --cache $(SIM_BUILD)/poppy/cache

PACKER_DEPTHS := 8 16 24

.PHONY: cases sim sim-verilator sim-poppy sim-packer

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

cases:
	python3 model/make_cases.py

# ----------------------------------------------------------------------------
# Top-level runs
# ----------------------------------------------------------------------------

sim: sim-verilator sim-poppy

$(SIM_BUILD)/verilator/Vzsc_tb: $(SIM_SOURCES) $(SIM_LIST)
	mkdir -p $(SIM_BUILD)/verilator
	verilator $(VERILATOR_FLAGS) -f $(SIM_LIST) $(SIM_RTL) -Mdir $(SIM_BUILD)/verilator/obj \
	  > $(SIM_BUILD)/verilator/build.log 2>&1 || (tail -20 $(SIM_BUILD)/verilator/build.log; exit 1)
	cp $(SIM_BUILD)/verilator/obj/Vzsc_tb $@

sim-verilator: $(SIM_BUILD)/verilator/Vzsc_tb
	@failed=0; start=$$(date +%s.%N); \
	for run in $(SIM_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(SIM_BUILD)/verilator/$$name.log; \
	  $(SIM_BUILD)/verilator/Vzsc_tb +test=$$name +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-14s %s\n' $$name "$$result"; \
	  [ "$$result" = "BENCH PASS" ] || failed=1; \
	done; \
	end=$$(date +%s.%N); \
	echo "verilator runs took $$(echo "$$end - $$start" | bc) s"; \
	exit $$failed

sim-poppy: $(SIM_SOURCES) $(SIM_LIST)
	@mkdir -p $(SIM_BUILD)/poppy
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  name=$${run%%:*}; seed=$${run##*:}; log=$(SIM_BUILD)/poppy/$$name.log; \
	  poppy sim $(POPPY_FLAGS) --seed $$seed -f $(SIM_LIST) $(SIM_RTL) \
	    +test=$$name +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  status=$$?; \
	  result=$$(grep -v '^- ' $$log | tail -1); \
	  printf '%-14s %s (exit %s)\n' $$name "$$result" $$status; \
	  [ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ] || failed=1; \
	done; \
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
