# ============================================================================
# synth.mk
# Synthesis target, rebuilt when its inputs change
# ============================================================================

SYNTH_DIR ?= build/zsc/synth

SYNTH_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.sv)))

SYNTH_INPUTS := $(SYNTH_RTL) tools/synth.tcl constraints/zsc_flow.sdc constraints/zsc_common.sdc constraints/zsc_grade.sdc

.PHONY: synth synth-force
synth: $(SYNTH_DIR)/zsc.v

# The stamp holds the md5 sums of the inputs and the tool version, and is
# rewritten only when they differ. The netlist then follows the content of
# its inputs, not their dates.
$(SYNTH_DIR)/inputs.md5: synth-force
	@mkdir -p $(@D)
	@{ md5sum $(SYNTH_INPUTS); echo "PIX_PERIOD $(PIX_PERIOD)"; gatesyn --version | head -n 1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/zsc.v: $(SYNTH_DIR)/inputs.md5
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "^Note: \[FLOW-040\]" $(SYNTH_DIR)/synth.log

# ----------------------------------------------------------------------------
# Netlist of release 1.1
# ----------------------------------------------------------------------------

# From release 1.2 on, layouts are metal-only changes of release 1.1's, so
# the flow starts from that release's netlist. It is synthesized again from
# the sources, script and constraints of the release commit, taken from the
# repository's history, and must match the release's recorded sum.
RELEASE_COMMIT  := bab8335163e47faf0897ec379421c048165500ec
RELEASE_DIR     := build/zsc/release_1.1
RELEASE_NETLIST := $(RELEASE_DIR)/zsc.v
RELEASE_SUMS    := runs/release_1.1/SHA256SUMS

.PHONY: release-netlist
release-netlist: $(RELEASE_NETLIST)

$(RELEASE_DIR)/inputs.md5: synth-force
	@mkdir -p $(@D)
	@{ echo $(RELEASE_COMMIT); gatesyn --version | head -n 1; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_NETLIST): $(RELEASE_DIR)/inputs.md5 $(RELEASE_SUMS)
	@git cat-file -e $(RELEASE_COMMIT)^{commit} 2> /dev/null \
	    || { echo "release commit $(RELEASE_COMMIT) missing: a clone with its history is needed" >&2; exit 1; }
	rm -rf $(RELEASE_DIR)/source $(RELEASE_DIR)/synth $@
	mkdir -p $(RELEASE_DIR)/source
	git archive $(RELEASE_COMMIT) design.json rtl tools/synth.tcl constraints | tar -x -C $(RELEASE_DIR)/source
	cd $(RELEASE_DIR)/source && gatesyn tools/synth.tcl ../synth \
	    $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	    > ../synth.log 2>&1 || { tail -n 30 ../synth.log; exit 1; }
	grep " $@$$" $(RELEASE_SUMS) | sed 's| $@$$| $(RELEASE_DIR)/synth/zsc.v|' | sha256sum -c -
	cp $(RELEASE_DIR)/synth/zsc.v $@

# ----------------------------------------------------------------------------
# Layouts of release 1.2
# ----------------------------------------------------------------------------

# Release 1.2 is release 1.1's netlist laid out and patched by the flow of
# its own commit. The whole tree of that commit is taken from the
# repository's history into a folder with its own build/, where both
# revisions are finished and patched by its own Makefile, and the patched
# DEFs must match the sums of the release's clean build (run 011). The tree
# has no .git, so its steps read this repository's through GIT_DIR, which
# its release netlist needs.
RELEASE12_COMMIT := 6cc21e8099757e88289f26f729789c8c209386cb
RELEASE12_DIR    := build/release_1.2
RELEASE12_SOURCE := $(RELEASE12_DIR)/source
RELEASE12_SUMS   := runs/release_1.2/SHA256SUMS

.PHONY: release-1.2
release-1.2: $(RELEASE12_SUMS)
	@git cat-file -e $(RELEASE12_COMMIT)^{commit} 2> /dev/null \
	    || { echo "release commit $(RELEASE12_COMMIT) missing: a clone with its history is needed" >&2; exit 1; }
	rm -rf $(RELEASE12_SOURCE)
	mkdir -p $(RELEASE12_SOURCE)/build
	set -o pipefail; git archive $(RELEASE12_COMMIT) | tar -x -C $(RELEASE12_SOURCE)
	cd $(RELEASE12_SOURCE) && export GIT_DIR=$(abspath .git) \
	    && $(MAKE) finish VARIANT=base && $(MAKE) metal VARIANT=base \
	    && $(MAKE) finish VARIANT=strip && $(MAKE) metal VARIANT=strip
	cd $(RELEASE12_SOURCE) && sha256sum -c $(abspath $(RELEASE12_SUMS))

# ----------------------------------------------------------------------------
# Release 2.0
# ----------------------------------------------------------------------------

# Release 2.0, the 120 MHz part, stays buildable from its own commit: its
# whole tree is taken from the repository's history into a folder with its
# own build/, where its Makefile synthesizes and finishes both revisions,
# and the netlist and both final DEFs must match the sums of its clean
# build (run 012).
RELEASE20_COMMIT := d9f1a5658d80b0250e389a6bb343a285c62b925a
RELEASE20_DIR    := build/release_2.0
RELEASE20_SOURCE := $(RELEASE20_DIR)/source
RELEASE20_SUMS   := runs/release_2.0/SHA256SUMS

.PHONY: release-2.0
release-2.0: $(RELEASE20_SUMS)
	@git cat-file -e $(RELEASE20_COMMIT)^{commit} 2> /dev/null \
	    || { echo "release commit $(RELEASE20_COMMIT) missing: a clone with its history is needed" >&2; exit 1; }
	rm -rf $(RELEASE20_SOURCE)
	mkdir -p $(RELEASE20_SOURCE)/build
	set -o pipefail; git archive $(RELEASE20_COMMIT) | tar -x -C $(RELEASE20_SOURCE)
	cd $(RELEASE20_SOURCE) && export GIT_DIR=$(abspath .git) \
	    && $(MAKE) finish VARIANT=base && $(MAKE) finish VARIANT=strip
	cd $(RELEASE20_SOURCE) && sha256sum -c $(abspath $(RELEASE20_SUMS))
