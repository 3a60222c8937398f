# ============================================================================
# sim.mk
# Testbench runs in Poppy
# ============================================================================

SIM_BUILD    ?= build/sim
SIM_THREADS  ?= 2
SIM_PERIOD   ?= $(PIX_PERIOD)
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

.PHONY: cases sim sim-poppy sim-packer sim-probe sim-gates review-cases review-cases-1.1 review-cases-1.2 review-cases-3.1 review-cases-3.2 review-gates sim-config-cdc sim-config-cdc-3.1 \
        sim-record-loss sim-record-loss-3.0 model-trace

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
# Record loss at the link budget
# ----------------------------------------------------------------------------

# The scattered-hit frames of seeds 0, 1 and 18 at the link budget, on the
# RTL in RECORD_LOSS_RTL, which is release 3.1's patched copy unless given.
# The run passes when Poppy exits with 0 and the log ends in BENCH PASS.
RECORD_LOSS_RTL     ?= $(ECO_RTL_DIR)
RECORD_LOSS_BUILD   ?= build/sim_record_loss
RECORD_LOSS_TIMEOUT ?= 300
RECORD_LOSS_TB      := tb/zsc_record_loss_tb.sv
RECORD_LOSS_CASE    := tests/cases/record_loss.txt
RECORD_LOSS_INPUTS  := $(RECORD_LOSS_TB) $(RECORD_LOSS_CASE) $(SIM_LIST)
RECORD_LOSS_FLAGS   := --top zsc_record_loss_tb --threads 1 --build-threads $(SIM_THREADS) \
                       --cache $(RECORD_LOSS_BUILD)/cache --seed 1

# One run on the RTL in folder $1, logged to file $2, of case file $3
# (record_loss.txt if not given). It sets status to Poppy's exit code and
# result to the log's last line.
record_loss_run = \
  mkdir -p $(RECORD_LOSS_BUILD) && sed '/zsc_tb\.sv/d' $(SIM_LIST) > $(RECORD_LOSS_BUILD)/models.f || exit 1; \
  sources=$$(ls $1/*.sv 2>/dev/null); \
  [ -n "$$sources" ] || { echo "no RTL sources in $1"; exit 1; }; \
  start=$$SECONDS; rm -f $2; \
  timeout $(RECORD_LOSS_TIMEOUT) poppy sim $(RECORD_LOSS_FLAGS) -f $(RECORD_LOSS_BUILD)/models.f $$sources \
    $(RECORD_LOSS_TB) +case=$(if $3,$3,$(RECORD_LOSS_CASE)) +period_ns=$(SIM_PERIOD) +cycle_limit=$(if $3,1000000,100000) \
    > $2 2>&1; \
  status=$$?; \
  result=$$(grep -v '^- ' $2 | tail -1); \
  grep -E 'records expected|^  lost record' $2; \
  echo "$1 at $(SIM_PERIOD) ns: $$result (exit $$status, $$((SECONDS - start)) s, log $2)"

# ECO_RTL_DIR is set only after this file is read, so the patched copy is
# made by a second make from the recipe rather than as a prerequisite.
sim-record-loss: $(RECORD_LOSS_INPUTS)
	@if [ "$(RECORD_LOSS_RTL)" = "$(ECO_RTL_DIR)" ]; then $(MAKE) --no-print-directory eco-rtl || exit 1; fi
	@$(call record_loss_run,$(RECORD_LOSS_RTL),$(RECORD_LOSS_BUILD)/$(subst /,_,$(RECORD_LOSS_RTL))_$(SIM_PERIOD).log); \
	[ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ]

# The record-rate model's 20 clustered, 20 scattered and 20 blob frames at
# the link budget (seeds 0 to 19), and 20 further seeds of each kind (20 to
# 39), on the patched copy. Both pass only with no record dropped.
ENVELOPE_CASES := tests/cases/record_envelope.txt.gz tests/cases/record_envelope_further.txt.gz

sim-record-envelope sim-record-envelope-further: $(RECORD_LOSS_TB) $(SIM_LIST) $(ENVELOPE_CASES)
	@$(MAKE) --no-print-directory eco-rtl
	@name=$(subst -,_,$(patsubst sim-%,%,$@)); \
	mkdir -p $(RECORD_LOSS_BUILD) && gunzip -c tests/cases/$$name.txt.gz > $(RECORD_LOSS_BUILD)/$$name.txt || exit 1; \
	$(call record_loss_run,$(ECO_RTL_DIR),$(RECORD_LOSS_BUILD)/$${name}_$(SIM_PERIOD).log,$(RECORD_LOSS_BUILD)/$$name.txt); \
	[ "$$result" = "BENCH PASS" ] && [ $$status -eq 0 ]

# Release 3.0's record queue of 8 items drops one record in each of these
# frames. The target passes only when the run on rtl/ fails with a non-zero
# exit and a last line that names the records dropped.
sim-record-loss-3.0: $(RECORD_LOSS_INPUTS)
	@$(call record_loss_run,rtl,$(RECORD_LOSS_BUILD)/release_3.0_$(SIM_PERIOD).log); \
	case "$$result" in \
	  "BENCH FAIL records dropped: "*) [ $$status -ne 0 ] || { echo "UNEXPECTED: exit 0 on a failing run"; exit 1; } ;; \
	  *) echo "UNEXPECTED: release 3.0 must fail with its dropped records named"; exit 1 ;; \
	esac

# ----------------------------------------------------------------------------
# Configuration crossing
# ----------------------------------------------------------------------------

# The crossing alone, with the fabric reset reaching the two acknowledge bits
# on either side of a pixel edge, on the RTL in folder $1, logged to file $2.
# It sets status to Poppy's exit code and result to the last PASS or FAIL
# line of the log.
CONFIG_CDC_BUILD   ?= build/sim_config_cdc
CONFIG_CDC_TIMEOUT ?= 120
CONFIG_CDC_TB      := tb/zsc_config_cdc_tb.sv
CONFIG_CDC_UNITS   := zsc_config_cdc.sv zsc_sync.sv zsc_clock_gate.sv
CONFIG_CDC_FLAGS   := --top zsc_config_cdc_tb --threads 1 --build-threads $(SIM_THREADS) \
                      --cache $(CONFIG_CDC_BUILD)/cache --seed 1

config_cdc_run = \
  mkdir -p $(CONFIG_CDC_BUILD) && sed '/zsc_tb\.sv/d' $(SIM_LIST) > $(CONFIG_CDC_BUILD)/models.f || exit 1; \
  for unit in $(CONFIG_CDC_UNITS); do [ -f $1/$$unit ] || { echo "no $$unit in $1"; exit 1; }; done; \
  rm -f $2; \
  timeout $(CONFIG_CDC_TIMEOUT) poppy sim $(CONFIG_CDC_FLAGS) -f $(CONFIG_CDC_BUILD)/models.f \
    $(addprefix $1/,$(CONFIG_CDC_UNITS)) $(CONFIG_CDC_TB) > $2 2>&1; \
  status=$$?; \
  result=$$(grep -E '^(PASS|FAIL)' $2 | tail -1); \
  grep '^FAIL' $2 | grep -v '^FAIL summary'; \
  echo "$1: $${result:-no verdict} (exit $$status, log $2)"

# On the patched copy, the run passes with exit 0 and a PASS line.
sim-config-cdc: $(CONFIG_CDC_TB) $(SIM_LIST)
	@$(MAKE) --no-print-directory eco-rtl || exit 1
	@$(call config_cdc_run,$(ECO_RTL_DIR),$(CONFIG_CDC_BUILD)/patched.log); \
	case "$$result" in PASS*) [ $$status -eq 0 ] ;; *) exit 1 ;; esac

# Release 3.1 completes a waiting request on the half-cleared acknowledge.
# The target passes only when the run on its copy fails with a non-zero
# exit and a FAIL line that names such a load, and no setup failed.
sim-config-cdc-3.1: $(CONFIG_CDC_TB) $(SIM_LIST)
	@$(MAKE) --no-print-directory eco31-rtl || exit 1
	@$(call config_cdc_run,$(RELEASE31_RTL_DIR),$(CONFIG_CDC_BUILD)/release_3.1.log); \
	log=$(CONFIG_CDC_BUILD)/release_3.1.log; \
	case "$$result" in \
	  FAIL*) [ $$status -ne 0 ] || { echo "UNEXPECTED: exit 0 on a failing run"; exit 1; } ;; \
	  *) echo "UNEXPECTED: release 3.1 must fail with a FAIL line"; exit 1 ;; \
	esac; \
	grep -q '^FAIL.*that no serve of it copied' $$log || { echo "UNEXPECTED: no load without its serve"; exit 1; }; \
	! grep -q '^FAIL.*setup:' $$log || { echo "UNEXPECTED: a case did not reach its setup"; exit 1; }

# ----------------------------------------------------------------------------
# Model trace
# ----------------------------------------------------------------------------

# Each frame runs in the trace testbench on the patched copy and in the
# record-rate model with release 3.3's queue, and the TRACE lines of the two
# must match line for line. A frame FIRST-LAST has every pixel of those rows
# hit, and any other frame reads its hit map from scripts/trace_maps.py.
MODEL_TRACE_BUILD   ?= build/model_trace
MODEL_TRACE_TIMEOUT ?= 120
MODEL_TRACE_TB      := tb/zsc_trace_tb.sv
MODEL_TRACE_MODEL   := model/record_rate.py
MODEL_TRACE_MAPS    := $(MODEL_TRACE_BUILD)/maps
MODEL_TRACE_FRAMES  := 91-98 188-191 scattered_0 scattered_1 scattered_2 scattered_18 scattered_20 band_160
MODEL_TRACE_FLAGS   := --top zsc_trace_tb --threads 1 --build-threads $(SIM_THREADS) \
                       --cache $(MODEL_TRACE_BUILD)/cache --seed 1

# Release 3.1 drops two records of scattered seed 20 at row 48, word 7,
# which releases 3.2 and 3.3 keep. Its other frames trace as release 3.3's
# do, so they would not show a bad input.
MODEL_TRACE_BAD     ?= scattered_20

$(MODEL_TRACE_MAPS)/%.hex: scripts/trace_maps.py $(MODEL_TRACE_MODEL)
	python3 scripts/trace_maps.py $(MODEL_TRACE_MAPS) $* > /dev/null

# One frame, named by the shell variable frame, on the RTL in folder $1 with
# the testbench's defines $2, into folder $3. It sets result to AGREE,
# DIFFER or ERROR and detail to the cycle count, the first differing lines
# or the reason.
model_trace_run = \
  case $$frame in \
    *-*) stimulus="+first=$${frame%-*} +last=$${frame\#*-}"; input=$$frame ;; \
    *)   stimulus="+map=$(MODEL_TRACE_MAPS)/$$frame.hex"; input=$(MODEL_TRACE_MAPS)/$$frame.hex ;; \
  esac; \
  base=$3/$$frame; rm -f $$base.*; \
  sources=$$(ls $1/*.sv 2>/dev/null); \
  timeout $(MODEL_TRACE_TIMEOUT) poppy sim $(MODEL_TRACE_FLAGS) -f $(MODEL_TRACE_BUILD)/models.f \
    +incdir+$(REVIEW_DIR) $2 $$sources $(MODEL_TRACE_TB) $$stimulus > $$base.log 2>&1; \
  status=$$?; \
  python3 -B $(MODEL_TRACE_MODEL) --trace $$input --release 3.3 > $$base.model 2>&1; \
  model_status=$$?; \
  grep '^TRACE' $$base.log > $$base.rtl; \
  grep '^TRACE' $$base.model > $$base.expected; \
  cycles=$$(wc -l < $$base.rtl); \
  seen=$$(sed -n 's/^DONE records seen //p' $$base.log); \
  counts=$$(tail -1 $$base.model | sed 's/.*: //; s/records pushed,/records pushed and/'); \
  if [ -z "$$sources" ]; then \
    result=ERROR; detail="no RTL sources in $1"; \
  elif [ $$status -ne 0 ] || [ -z "$$seen" ] || [ $$cycles -eq 0 ]; then \
    first=$$(grep -m 1 -i 'error\|fail' $$base.log); \
    result=ERROR; detail="simulator exit $$status, $$cycles TRACE lines$${first:+, $$first}, see $$base.log"; \
  elif [ $$model_status -ne 0 ] || [ ! -s $$base.expected ]; then \
    result=ERROR; detail="model exit $$model_status, $$(grep -c '^TRACE' $$base.model) TRACE lines, see $$base.model"; \
  elif cmp -s $$base.rtl $$base.expected; then \
    result=AGREE; detail="in $$cycles cycles, $$counts, $$seen seen at the lanes"; \
  else \
    line=$$(LC_ALL=C cmp $$base.rtl $$base.expected 2>&1 | sed -n 's/.* line \([0-9]*\).*/\1/p'); \
    result=DIFFER; \
    detail=$$(printf 'from cycle %s, of %s in the RTL and %s in the model\n    RTL    %s\n    model  %s' \
      "$$line" $$cycles $$(wc -l < $$base.expected) \
      "$$(sed -n "$${line}p" $$base.rtl)" "$$(sed -n "$${line}p" $$base.expected)"); \
  fi

# Hit maps of the frames that are not row ranges
MODEL_TRACE_HEX := $(foreach frame,$(sort $(MODEL_TRACE_FRAMES) $(MODEL_TRACE_BAD)), \
                     $(if $(findstring -,$(frame)),,$(MODEL_TRACE_MAPS)/$(frame).hex))

model-trace: $(MODEL_TRACE_TB) $(MODEL_TRACE_MODEL) $(SIM_LIST) $(MODEL_TRACE_HEX)
	@$(MAKE) --no-print-directory eco-rtl || exit 1
	@$(MAKE) --no-print-directory eco31-rtl || exit 1
	@mkdir -p $(MODEL_TRACE_BUILD)/release_3.3 $(MODEL_TRACE_BUILD)/release_3.1 && \
	sed '/zsc_tb\.sv/d' $(SIM_LIST) > $(MODEL_TRACE_BUILD)/models.f || exit 1; \
	agreed=0; failed=0; start=$$SECONDS; \
	for frame in $(MODEL_TRACE_FRAMES); do \
	  $(call model_trace_run,$(ECO_RTL_DIR),,$(MODEL_TRACE_BUILD)/release_3.3); \
	  printf '%-18s %-6s %s\n' $$frame $$result "$$detail"; \
	  [ $$result = AGREE ] && agreed=$$((agreed + 1)) || failed=$$((failed + 1)); \
	done; \
	frame=$(MODEL_TRACE_BAD); \
	$(call model_trace_run,$(RELEASE31_RTL_DIR),+define+COUNT_BEHIND_HEAD,$(MODEL_TRACE_BUILD)/release_3.1); \
	printf '%-18s %-6s %s\n' "$$frame (3.1)" $$result "$$detail"; \
	[ $$result = DIFFER ] || { echo "UNEXPECTED: release 3.1 must differ from the model's release 3.3 trace"; failed=$$((failed + 1)); }; \
	echo "model trace: $$agreed of $(words $(MODEL_TRACE_FRAMES)) frames agree, $$failed unexpected, $$((SECONDS - start)) s"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Gate-level runs
# ----------------------------------------------------------------------------

# Every bench run on a finished netlist, with the kit's cell and memory
# models and no timing. The scan chains stay in shift-off mode, as the
# bench holds scan_en low.
SIM_NETLIST ?= build/zsc/base/final/zsc.v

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

# ----------------------------------------------------------------------------
# Review cases
# ----------------------------------------------------------------------------

# Each fault testbench runs on the RTL in RTL_DIR. A testbench passes with
# exit 0 and a PASS line, and fails with exit 1 and a FAIL line or a failed
# assertion of the design. Any other ending, such as a build error, a crash
# or a timeout, counts as unexpected.
# The testbenches named in misses.txt must fail and all others must pass.
RTL_DIR        ?= rtl
REVIEW_DIR     := tests/cases/review
REVIEW_BUILD   ?= build/sim_review
REVIEW_TIMEOUT ?= 300
REVIEW_TESTS   := $(sort $(wildcard $(REVIEW_DIR)/fault_*.sv))
REVIEW_MISSES  := $(REVIEW_DIR)/misses.txt
REVIEW_INPUTS  := $(REVIEW_TESTS) $(REVIEW_DIR)/review_harness.svh $(SIM_LIST)
REVIEW_RELEASE := $(RELEASE_DIR)/source/rtl
REVIEW_RTL12   := $(REVIEW_BUILD)/release_1.2/rtl
REVIEW_FIXED12 := fault_2_clamp_crossed_limits

REVIEW_FLAGS := --top tb --threads 1 --build-threads $(SIM_THREADS) --cache $(REVIEW_BUILD)/cache

# One testbench, named by the shell variable test, on the RTL in folder $1
# with its log in folder $2. It sets result to PASS, FAIL or ERROR and
# detail to the first FAIL line or the reason.
review_run = \
  name=$$(basename $$test .sv); log=$2/$$name.log; rm -f $$log; \
  timeout $(REVIEW_TIMEOUT) poppy sim $(REVIEW_FLAGS) --seed 1 -f $(REVIEW_BUILD)/models.f \
    +incdir+$(REVIEW_DIR) $(wildcard $1/*.sv) $$test > $$log 2>&1; \
  status=$$?; \
  if [ ! -s $$log ]; then \
    result=ERROR; detail="no log (exit $$status)"; \
  elif [ $$status -eq 124 ]; then \
    result=ERROR; detail="timed out after $(REVIEW_TIMEOUT) s, see $$log"; \
  elif [ $$status -eq 1 ] && grep -q '^FAIL' $$log; then \
    result=FAIL; detail=$$(grep -m 1 '^FAIL' $$log); \
  elif [ $$status -eq 1 ] && grep -q '^ERROR: .*: zsc_[a-z_]*: ' $$log; then \
    result=FAIL; detail=$$(grep -m 1 '^ERROR: .*: zsc_[a-z_]*: ' $$log); \
  elif [ $$status -eq 0 ] && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then \
    result=PASS; detail=""; \
  else \
    first=$$(grep -m 1 -i 'error' $$log); \
    result=ERROR; detail="no verdict (exit $$status)$${first:+, $$first}, see $$log"; \
  fi

# One result line: name and result, then the fields that are not empty
review_line = \
  { printf '%-36s %-5s' $1; \
    for field in "$2" "$3" "$4"; do [ -n "$$field" ] && printf '  %s' "$$field"; done; \
    echo; } | sed 's/ *$$//'

# Kit models from the bench's file list, and the inputs present
review_models = \
  mkdir -p $1 && sed '/zsc_tb\.sv/d' $(SIM_LIST) > $(REVIEW_BUILD)/models.f && \
  { [ -n "$(REVIEW_TESTS)" ] || { echo "no fault testbenches in $(REVIEW_DIR)"; exit 1; }; } && \
  { [ -n "$(wildcard $2/*.sv)" ] || { echo "no RTL sources in $2"; exit 1; }; }

review-cases: $(REVIEW_INPUTS) $(REVIEW_MISSES)
	@$(call review_models,$(REVIEW_BUILD)/cases,$(RTL_DIR))
	@listed=$$(grep -v '^#' $(REVIEW_MISSES) | awk 'NF { print $$1 }'); \
	passed=0; misses=0; unexpected=0; \
	for name in $$listed; do \
	  [ -f $(REVIEW_DIR)/$$name.sv ] && continue; \
	  printf '%-36s listed in misses.txt without a testbench\n' $$name; \
	  unexpected=$$((unexpected + 1)); \
	done; \
	for test in $(REVIEW_TESTS); do \
	  $(call review_run,$(RTL_DIR),$(REVIEW_BUILD)/cases); \
	  miss=""; \
	  echo "$$listed" | grep -qx $$name && miss="listed miss"; \
	  case "$$result,$$miss" in \
	    PASS,)              passed=$$((passed + 1)); note="" ;; \
	    FAIL,"listed miss") misses=$$((misses + 1)); note="" ;; \
	    PASS,"listed miss") unexpected=$$((unexpected + 1)); note="UNEXPECTED: passes but is listed as a miss" ;; \
	    FAIL,)              unexpected=$$((unexpected + 1)); note="UNEXPECTED: fails and is not listed" ;; \
	    *)                  unexpected=$$((unexpected + 1)); note="UNEXPECTED: $$detail"; detail="" ;; \
	  esac; \
	  $(call review_line,$$name $$result,$$miss,$$note,$$detail); \
	done; \
	echo "review cases: $$passed passed, $$misses listed misses, $$unexpected unexpected"; \
	[ $$unexpected -eq 0 ]

# Release 1.1 predates the clamp fix, so every fault testbench must fail
# there with a FAIL line.
review-cases-1.1: $(REVIEW_INPUTS) $(RELEASE_NETLIST)
	@$(call review_models,$(REVIEW_BUILD)/release_1.1,$(REVIEW_RELEASE))
	@failed=0; unexpected=0; \
	for test in $(REVIEW_TESTS); do \
	  $(call review_run,$(REVIEW_RELEASE),$(REVIEW_BUILD)/release_1.1); \
	  case $$result in \
	    FAIL) failed=$$((failed + 1)); note="" ;; \
	    PASS) unexpected=$$((unexpected + 1)); note="UNEXPECTED: passes on release 1.1" ;; \
	    *)    unexpected=$$((unexpected + 1)); note="UNEXPECTED: $$detail"; detail="" ;; \
	  esac; \
	  $(call review_line,$$name $$result,,$$note,$$detail); \
	done; \
	echo "review cases on release 1.1: $$failed failed, $$unexpected unexpected"; \
	[ $$unexpected -eq 0 ]

# Release 1.2 fixes the clamp with crossed limits in metal only, so the
# testbenches in REVIEW_FIXED12 must pass on its RTL, taken from the release
# commit, and every other must fail there with a FAIL line.
$(REVIEW_RTL12):
	rm -rf $@ $@.new
	mkdir -p $@.new
	set -o pipefail; git archive $(RELEASE12_COMMIT):rtl | tar -x -C $@.new
	mv $@.new $@

review-cases-1.2: $(REVIEW_INPUTS) $(REVIEW_RTL12)
	@$(call review_models,$(REVIEW_BUILD)/release_1.2,$(REVIEW_RTL12))
	@passed=0; failed=0; unexpected=0; \
	for name in $(REVIEW_FIXED12); do \
	  [ -f $(REVIEW_DIR)/$$name.sv ] && continue; \
	  printf '%-36s fixed in release 1.2 without a testbench\n' $$name; \
	  unexpected=$$((unexpected + 1)); \
	done; \
	for test in $(REVIEW_TESTS); do \
	  $(call review_run,$(REVIEW_RTL12),$(REVIEW_BUILD)/release_1.2); \
	  fixed=""; \
	  case " $(REVIEW_FIXED12) " in *" $$name "*) fixed="fixed in 1.2" ;; esac; \
	  case "$$result,$$fixed" in \
	    PASS,"fixed in 1.2") passed=$$((passed + 1)); note="" ;; \
	    FAIL,)               failed=$$((failed + 1)); note="" ;; \
	    PASS,)               unexpected=$$((unexpected + 1)); note="UNEXPECTED: passes on release 1.2" ;; \
	    FAIL,"fixed in 1.2") unexpected=$$((unexpected + 1)); note="UNEXPECTED: fails on release 1.2" ;; \
	    *)                   unexpected=$$((unexpected + 1)); note="UNEXPECTED: $$detail"; detail="" ;; \
	  esac; \
	  $(call review_line,$$name $$result,$$fixed,$$note,$$detail); \
	done; \
	echo "review cases on release 1.2: $$passed passed, $$failed failed, $$unexpected unexpected"; \
	[ $$unexpected -eq 0 ]

# Release 3.2 mends the faults whose testbenches fixed_3.2.txt lists. Each
# of them must fail on release 3.1's copy of the RTL with a FAIL line, and
# every other must pass there, except the testbenches of release 3.3's
# faults, which are judged on release 3.2's copy.
REVIEW_FIXED32 := $(REVIEW_DIR)/fixed_3.2.txt
REVIEW_FIXED33 := $(REVIEW_DIR)/fixed_3.3.txt

# RELEASE31_RTL_DIR is set only after this file is read and its copy is
# made by a second make, so the run itself is a third make, which sees the
# copy's files.
review-cases-3.1: $(REVIEW_INPUTS) $(REVIEW_FIXED32) $(REVIEW_FIXED33)
	@$(MAKE) --no-print-directory eco31-rtl || exit 1
	@$(MAKE) --no-print-directory review-cases-3.1-run

.PHONY: review-cases-3.1-run
review-cases-3.1-run:
	@$(call review_models,$(REVIEW_BUILD)/release_3.1,$(RELEASE31_RTL_DIR))
	@fixed=$$(grep -v '^#' $(REVIEW_FIXED32) | awk 'NF { print $$1 }'); \
	later=$$(grep -v '^#' $(REVIEW_FIXED33) | awk 'NF { print $$1 }'); \
	[ -n "$$fixed" ] || { echo "$(REVIEW_FIXED32) lists no testbench"; exit 1; }; \
	passed=0; failed=0; unexpected=0; \
	for name in $$fixed; do \
	  [ -f $(REVIEW_DIR)/$$name.sv ] && continue; \
	  printf '%-36s fixed in release 3.2 without a testbench\n' $$name; \
	  unexpected=$$((unexpected + 1)); \
	done; \
	for test in $(REVIEW_TESTS); do \
	  echo "$$later" | grep -qx $$(basename $$test .sv) && continue; \
	  $(call review_run,$(RELEASE31_RTL_DIR),$(REVIEW_BUILD)/release_3.1); \
	  mended=""; \
	  echo "$$fixed" | grep -qx $$name && mended="fixed in 3.2"; \
	  case "$$result,$$mended" in \
	    FAIL,"fixed in 3.2") failed=$$((failed + 1)); note="" ;; \
	    PASS,)               passed=$$((passed + 1)); note="" ;; \
	    PASS,"fixed in 3.2") unexpected=$$((unexpected + 1)); note="UNEXPECTED: passes on release 3.1" ;; \
	    FAIL,)               unexpected=$$((unexpected + 1)); note="UNEXPECTED: fails on release 3.1" ;; \
	    *)                   unexpected=$$((unexpected + 1)); note="UNEXPECTED: $$detail"; detail="" ;; \
	  esac; \
	  $(call review_line,$$name $$result,$$mended,$$note,$$detail); \
	done; \
	echo "review cases on release 3.1: $$passed passed, $$failed failed, $$unexpected unexpected"; \
	[ $$unexpected -eq 0 ]

# Release 3.3 mends the faults whose testbenches fixed_3.3.txt lists. Each
# of them must fail on release 3.2's copy of the RTL, and every other must
# pass there.
review-cases-3.2: $(REVIEW_INPUTS) $(REVIEW_FIXED33)
	@$(MAKE) --no-print-directory eco32-rtl || exit 1
	@$(MAKE) --no-print-directory review-cases-3.2-run

.PHONY: review-cases-3.2-run
review-cases-3.2-run:
	@$(call review_models,$(REVIEW_BUILD)/release_3.2,$(RELEASE32_RTL_DIR))
	@fixed=$$(grep -v '^#' $(REVIEW_FIXED33) | awk 'NF { print $$1 }'); \
	[ -n "$$fixed" ] || { echo "$(REVIEW_FIXED33) lists no testbench"; exit 1; }; \
	passed=0; failed=0; unexpected=0; \
	for name in $$fixed; do \
	  [ -f $(REVIEW_DIR)/$$name.sv ] && continue; \
	  printf '%-36s fixed in release 3.3 without a testbench\n' $$name; \
	  unexpected=$$((unexpected + 1)); \
	done; \
	for test in $(REVIEW_TESTS); do \
	  $(call review_run,$(RELEASE32_RTL_DIR),$(REVIEW_BUILD)/release_3.2); \
	  mended=""; \
	  echo "$$fixed" | grep -qx $$name && mended="fixed in 3.3"; \
	  case "$$result,$$mended" in \
	    FAIL,"fixed in 3.3") failed=$$((failed + 1)); note="" ;; \
	    PASS,)               passed=$$((passed + 1)); note="" ;; \
	    PASS,"fixed in 3.3") unexpected=$$((unexpected + 1)); note="UNEXPECTED: passes on release 3.2" ;; \
	    FAIL,)               unexpected=$$((unexpected + 1)); note="UNEXPECTED: fails on release 3.2" ;; \
	    *)                   unexpected=$$((unexpected + 1)); note="UNEXPECTED: $$detail"; detail="" ;; \
	  esac; \
	  $(call review_line,$$name $$result,$$mended,$$note,$$detail); \
	done; \
	echo "review cases on release 3.2: $$passed passed, $$failed failed, $$unexpected unexpected"; \
	[ $$unexpected -eq 0 ]

# The fault testbenches that must pass, on a finished netlist at gate level.
# The 640 cases of the flush burst sweep take about 620 s there on one
# thread (run 015), so the gate-level limit is larger than the RTL's.
REVIEW_GATES_TIMEOUT ?= 1800

review-gates: $(REVIEW_INPUTS) $(REVIEW_MISSES) $(SIM_NETLIST)
	@mkdir -p $(REVIEW_BUILD)/gates
	@sed '/zsc_tb\.sv/d' $(SIM_LIST) > $(REVIEW_BUILD)/models.f
	@listed=$$(grep -v '^#' $(REVIEW_MISSES) | awk 'NF { print $$1 }'); \
	passed=0; failed=0; \
	for test in $(REVIEW_TESTS); do \
	  name=$$(basename $$test .sv); \
	  echo "$$listed" | grep -qx $$name && continue; \
	  log=$(REVIEW_BUILD)/gates/$$name.log; \
	  timeout $(REVIEW_GATES_TIMEOUT) poppy sim $(REVIEW_FLAGS:$(REVIEW_BUILD)/cache=$(REVIEW_BUILD)/gates/cache) \
	    -nospecify --seed 1 -f $(REVIEW_BUILD)/models.f +incdir+$(REVIEW_DIR) $(SIM_NETLIST) $$test > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^PASS' $$log && ! grep -q '^FAIL' $$log; then \
	    passed=$$((passed + 1)); printf '%-36s PASS\n' $$name; \
	  elif [ $$status -eq 124 ]; then \
	    failed=$$((failed + 1)); printf '%-36s FAIL (timed out after %s s)\n' $$name $(REVIEW_GATES_TIMEOUT); \
	  else \
	    failed=$$((failed + 1)); printf '%-36s FAIL (exit %s)  %s\n' $$name $$status "$$(grep -m 1 -i 'fail\|error' $$log)"; \
	  fi; \
	done; \
	echo "review cases on $(SIM_NETLIST): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]
