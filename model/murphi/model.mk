# ============================================================================
# model.mk
# Murphi model checks of the lane packer
# ============================================================================

MODEL_SRC     ?= model/murphi
MODEL_BUILD   ?= build/murphi
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc -O2 -mcx16

# The pipeline model always has an idle cycle to take, so it checks stalls
# with its own counter instead of the stuck-state search.
MODEL_RUNS    := lane_messages:stuck lane_pipeline:off

.PHONY: model

model:
	@command -v $(RUMUR) >/dev/null || { echo "model: FAIL, rumur is not installed"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failed=0; \
	for run in $(MODEL_RUNS); do \
	  name=$${run%%:*}; \
	  deadlock=$${run##*:}; \
	  log=$(MODEL_BUILD)/$$name.log; \
	  if ! $(RUMUR) --quiet --threads $(MODEL_THREADS) --pack-state off \
	         --deadlock-detection $$deadlock \
	         --output $(MODEL_BUILD)/$$name.c $(MODEL_SRC)/$$name.m > $$log 2>&1 \
	     || ! $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread >> $$log 2>&1; then \
	    echo "$$name: FAIL, does not build, see $$log"; failed=1; continue; \
	  fi; \
	  status=0; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1 || status=$$?; \
	  result=$$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $$log); \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: FAIL, timed out after $(MODEL_TIMEOUT) s"; failed=1; \
	  elif [ $$status -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: FAIL, see $$log"; failed=1; \
	  else \
	    echo "$$name: PASS, $$result"; \
	  fi; \
	done; \
	exit $$failed
