# ============================================================================
# views.mk
# Hand-off views and pin comparison of both revisions
# ============================================================================

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEWS_SOURCE ?= $(LAYOUT_FINAL)
LAYOUT_VIEWS ?= $(dir $(VIEWS_SOURCE))views
VIEW_CORNERS := slow typ fast
VIEW_SDC     := constraints/zsc_view.sdc
VIEW_MODES   := constraints/zsc_func.sdc constraints/zsc_shift.sdc constraints/zsc_common.sdc \
                constraints/zsc_grade.sdc
VIEW_GRADES  := 130:7.69 120:8.33
VIEW_GRADED  := $(foreach grade,$(VIEW_GRADES),$(foreach mode,func shift,zsc_$(mode)_$(word 1,$(subst :, ,$(grade))).sdc))
VIEW_INPUTS  := $(addprefix $(VIEWS_SOURCE)/zsc.,odb def v gds)
VIEW_FILES   := zsc.gds zsc.def zsc.v zsc.lef zsc_pins.csv zsc_spares.csv $(notdir $(VIEW_MODES)) \
                $(VIEW_GRADED) $(foreach corner,$(VIEW_CORNERS),zsc_$(corner).lib zsc_$(corner).spef)

.PHONY: views views-inputs

# The views are taken from the finished layout as it stands, which make
# finish builds. They never start the flow, so that they can be written from
# a copy of a layout elsewhere.
views-inputs:
	@for file in $(VIEW_INPUTS); do \
	    [ -f $$file ] || { echo "$$file missing, make finish builds it" >&2; exit 1; }; \
	done

# Each corner's timing model is written by a session of its own.
views: views-inputs
	@mkdir -p $(LAYOUT_VIEWS)/logs
	rm -f $(addprefix $(LAYOUT_VIEWS)/,$(VIEW_FILES))
	for corner in $(VIEW_CORNERS); do \
	    BUILD_DIR=$(LAYOUT_BUILD) FINAL_DIR=$(VIEWS_SOURCE) VIEWS_DIR=$(LAYOUT_VIEWS) \
	    VIEW_CORNER=$$corner VIEW_SDC=$(VIEW_SDC) \
	    $(LAYOUT_TOOL) -threads $(LAYOUT_THREADS) -no_splash -exit \
	    -log $(LAYOUT_VIEWS)/logs/views_$$corner.log flow/views.tcl > /dev/null \
	    || { tail -n 20 $(LAYOUT_VIEWS)/logs/views_$$corner.log; exit 1; }; \
	done
	cp $(VIEWS_SOURCE)/zsc.gds $(VIEWS_SOURCE)/zsc.def $(VIEWS_SOURCE)/zsc.v $(LAYOUT_VIEWS)/
	cp $(VIEW_MODES) $(LAYOUT_VIEWS)/
	for grade in $(VIEW_GRADES); do \
	    name=$${grade%%:*}; period=$${grade##*:}; \
	    for mode in func shift; do \
	        printf '%s\n' "# zsc_$${mode}_$${name}.sdc, written by make views" \
	            "# $$mode mode at the $$name MHz grade" \
	            "set ::env(PIX_PERIOD) $$period" \
	            "source [file join [file dirname [info script]] zsc_$$mode.sdc]" \
	            > $(LAYOUT_VIEWS)/zsc_$${mode}_$$name.sdc; \
	    done; \
	done
	python3 scripts/pin_map.py $(VIEWS_SOURCE)/zsc.def -o $(LAYOUT_VIEWS)/zsc_pins.csv
	python3 scripts/spares.py map $(VIEWS_SOURCE)/zsc.def --report-only -o $(LAYOUT_VIEWS)/zsc_spares.csv
	@cd $(LAYOUT_VIEWS) && ls -l $(VIEW_FILES)

# ----------------------------------------------------------------------------
# Pins of the two revisions
# ----------------------------------------------------------------------------

PINS_BASE_DEF  ?= build/zsc/base/final/zsc.def
PINS_STRIP_DEF ?= build/zsc/strip/final/zsc.def
PINS_REPORT    ?= runs/pins_base_strip.txt
PINS_CHECKS    ?= $(LAYOUT_BUILD)/checks

# A west pin moved by one row, two lane pins swapped and a south pin moved
# into the eastern band, planted in a copy of the base layout
PINS_CASE   := tests/cases/pins_moved.txt
PINS_FAULTS := px_data[37],ln_data[17],ln_data[18],trim_in[95]

# Pin maps of release 1.0, against which each revision's pins are held
PINS_RELEASE := runs/release_1.0
PINS_STAGE   ?= final

.PHONY: check-pins check-pins-faults check-pins-release

check-pins:
	python3 scripts/compare_pins.py $(PINS_BASE_DEF) $(PINS_STRIP_DEF) -o $(PINS_REPORT)

check-pins-faults:
	python3 scripts/pin_map.py $(PINS_BASE_DEF) --plant $(PINS_CASE) -o $(PINS_CHECKS)/pins_moved.def
	python3 scripts/compare_pins.py $(PINS_BASE_DEF) $(PINS_CHECKS)/pins_moved.def \
	    -o $(PINS_CHECKS)/pins_moved.txt --expect-fail "$(PINS_FAULTS)"
	python3 scripts/pin_map.py $(PINS_CHECKS)/pins_moved.def -o $(PINS_CHECKS)/pins_moved.csv > /dev/null
	if cmp -s $(PINS_CHECKS)/pins_moved.csv $(PINS_RELEASE)/zsc_pins_base.csv; then \
	    echo "release pin comparison passed moved pins"; exit 1; fi
	@echo "release pin comparison rejects moved pins"
	rm -f $(PINS_CHECKS)/pins_moved.def

check-pins-release:
	@mkdir -p $(PINS_CHECKS)
	status=0; \
	for variant in base strip; do \
	    python3 scripts/pin_map.py build/zsc/$$variant/$(PINS_STAGE)/zsc.def \
	        -o $(PINS_CHECKS)/zsc_pins_$$variant.csv > /dev/null || status=1; \
	    if cmp -s $(PINS_CHECKS)/zsc_pins_$$variant.csv $(PINS_RELEASE)/zsc_pins_$$variant.csv; then \
	        echo "$$variant: every pin as in release 1.0"; \
	    else \
	        echo "$$variant: pins differ from release 1.0"; \
	        diff $(PINS_RELEASE)/zsc_pins_$$variant.csv $(PINS_CHECKS)/zsc_pins_$$variant.csv | head -n 10; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
