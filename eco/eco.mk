# STAGE SETTINGS
# The read-error change is built on the frozen design's routed database.
# A later change sets these to its own start, patches and names, and runs
# the same stage in a make of its own (see the ring change below).
ECO_NAME ?= eco
ECO_BUILD ?= build/eco
ECO_PATCHES ?= eco/rresp_failure.patch
ECO_DESIGN ?= eco/design.json
ECO_CONFIG ?= jarnsaxa_dma_eco
ECO_START_DATABASE ?= $(RESULTS)/route.odb
ECO_START_NETLIST ?= $(RESULTS)/final.v
ECO_START_CHAINS ?= $(SCAN_DIR)/chains.tsv
ECO_START_KEY ?= $(KEYS)/route.key
ECO_FROZEN_START ?= $(RESULTS)/final.def
ECO_VIEWS ?= eco-views
ECO_ABSTRACT_REFERENCE ?= views/jarnsaxa_dma/jarnsaxa_dma.lef
ECO_CLOCK_REFERENCE ?=
ECO_PLACEMENT_PASSES ?= 6
ECO_FROM ?= .

ECO_SOURCE := $(ECO_BUILD)/source
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SCAN_DIR := $(ECO_BUILD)/scan
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_KEYS := $(KEYS)/$(ECO_NAME)

.PHONY: eco-source eco-synth eco-patch eco-layout eco eco-signoff

eco-source: $(ECO_SOURCE)/applied
eco-synth: $(ECO_BUILD)/synth/synth.v
eco-patch: $(ECO_BUILD)/patch/patch.tcl
eco-layout: $(ECO_RESULTS)/route.odb
eco: $(ECO_RESULTS)/final.v $(ECO_RESULTS)/final.gds

# STAGE KEYS
# As for the frozen design: contents, not dates, decide what runs again.
# Synthesis follows the patched RTL alone, so a change to the testbench
# leaves the ECO layout as it is.
$(ECO_KEYS)_source.key: $(ECO_PATCHES) $(addprefix $(ECO_FROM)/,$(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) design.json)
$(ECO_KEYS)_synth.key: $(ECO_RTL_FILES) tools/synth.tcl flow/constraints/func.sdc
$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;
$(ECO_KEYS)_patch.key: $(ECO_KEYS)_synth.key $(ECO_START_KEY) eco/cones.py
$(ECO_KEYS)_layout.key: $(ECO_KEYS)_patch.key eco/layout.tcl eco/eco.mk
$(ECO_KEYS)_final.key: $(ECO_KEYS)_layout.key flow/scripts/final.tcl
$(ECO_KEYS)_gds.key: $(ECO_KEYS)_layout.key flow/scripts/gds.py

# PATCHED SOURCES
# The copy is made afresh each time, so a patch that no longer applies to
# the frozen files stops the target instead of leaving a half-patched tree.
$(ECO_SOURCE)/applied: $(ECO_KEYS)_source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(addprefix $(ECO_FROM)/,rtl tb design.json) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# SYNTHESIS
$(ECO_BUILD)/synth/synth.v: $(ECO_KEYS)_synth.key | $(ECO_SOURCE)/applied
	@mkdir -p $(@D) $(LOGS)
	SYNTH_OUTPUT=$(@D) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=flow/constraints/func.sdc \
	    $(SYNTHESIZE) > $(ECO_BUILD)/synth.log 2>&1

# FUNCTIONAL PATCH
# The changed cones, found against the netlist of the routed layout.
$(ECO_BUILD)/patch/patch.tcl: $(ECO_KEYS)_patch.key $(ECO_BUILD)/synth/synth.v $(ECO_START_NETLIST)
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/cones.py --layout $(ECO_START_NETLIST) --change $(ECO_BUILD)/synth/synth.v \
	    --liberty $(filter-out %fakeram7_128x64.lib %fakeram_256x128.lib %fakeregfile_128x64.lib %fakeregfile_64x64.lib,$(SLOW_LIBERTY)) \
	    --script $@ --report $(@D)/report.txt > $(@D)/cones.log 2>&1 || (tail $(@D)/cones.log; exit 1)
	@cat $(@D)/cones.log

# LAYOUT
# The start database is read, patched and written under the change's own
# folder. The start build is never written.
$(ECO_RESULTS)/route.odb: $(ECO_KEYS)_layout.key $(ECO_BUILD)/patch/patch.tcl $(ECO_START_DATABASE)
	@mkdir -p $(@D) $(ECO_REPORTS) $(ECO_SCAN_DIR) $(ECO_BUILD)/logs
	ECO_START=$(ECO_START_DATABASE) ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl ECO_PREFIX=$(ECO_NAME) \
	    ECO_PLACEMENT_PASSES=$(ECO_PLACEMENT_PASSES) \
	    SCAN_CHAIN_LIST=$(ECO_START_CHAINS) ECO_CHAIN_LIST=$(ECO_SCAN_DIR)/chains.tsv \
	    RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	    $(LAYOUT) eco/layout.tcl > $(ECO_BUILD)/logs/layout.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/layout.log; exit 1)
	grep '^eco:' $(ECO_BUILD)/logs/layout.log | grep -v ' into chain \| clocked from ' || true

$(ECO_RESULTS)/final.v: $(ECO_KEYS)_final.key $(ECO_RESULTS)/route.odb
	RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) $(LAYOUT) flow/scripts/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1

$(ECO_RESULTS)/final.gds: $(ECO_KEYS)_gds.key $(ECO_RESULTS)/route.odb
	DEF=$(ECO_RESULTS)/final.def GDS=$@ $(PYTHON_EXE) flow/scripts/gds.py > $(ECO_BUILD)/logs/gds.log 2>&1

# OWN CHECKS ON THE ECO LAYOUT
# The same scripts as for the frozen design, on the ECO's database, netlist
# and chain list, and the four-state run on the patched sources.
ECO_CHECKS := CHECK_DIR=$(ECO_BUILD)/checks CHECK_FINAL_NETLIST=$(ECO_RESULTS)/final.v \
    CHECK_ROUTED_DATABASE=$(ECO_RESULTS)/route.odb CHECK_PLACED_DATABASE=$(ECO_RESULTS)/route.odb \
    CHECK_SYNTH_NETLIST=$(ECO_BUILD)/synth/synth.v SCAN_CHAIN_LIST=$(ECO_SCAN_DIR)/chains.tsv \
    CHECK_SPEF=$(ECO_RESULTS)/final.spef $(if $(ECO_CLOCK_REFERENCE),CHECK_CLOCK_REFERENCE=$(ECO_CLOCK_REFERENCE))
ECO_BENCH := RTL_FILES="$(ECO_RTL_FILES)" BENCH_BUILD=$(ECO_BUILD)/tb BENCH_INCLUDES=$(ECO_SOURCE)/tb \
    BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')"

.PHONY: eco-checks eco-xcheck
eco-checks: $(ECO_RESULTS)/final.v $(ECO_SCAN_DIR)/chains.tsv
	$(MAKE) $(ECO_CHECKS) checks check-clocks check-metal-rules

eco-xcheck: | $(ECO_SOURCE)/applied
	$(MAKE) $(ECO_BENCH) xcheck

$(ECO_SCAN_DIR)/chains.tsv: $(ECO_RESULTS)/route.odb

# FROZEN TABLE
# The sign-off configuration's [frozen] table, with the removed cells as
# its exceptions. Committed, and proved equal to a fresh one by sign-off.
.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_BUILD)/$(ECO_CONFIG).frozen.toml
	cp $< signoff/$(ECO_CONFIG).frozen.toml

$(ECO_BUILD)/$(ECO_CONFIG).frozen.toml: $(ECO_RESULTS)/route.odb eco/frozen_table.py
	python3 eco/frozen_table.py $(ECO_REPORTS)/eco_cells.rpt $@ $(ECO_FROZEN_START) $(ECO_NAME)

# SIGN-OFF
# The sign-off command on the change's database, then the project's own
# checks and both equivalence proofs. Each part runs, and the target fails
# if any did. The recorded figures are compared, never rewritten here.
eco-signoff: eco $(ECO_VIEWS) $(ECO_BUILD)/$(ECO_CONFIG).frozen.toml
	status=0; \
	signoff run signoff/$(ECO_CONFIG).toml -j $(THREADS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) check-$(ECO_VIEWS) compare-abstracts || status=1; \
	exit $$status

# RING CHANGE
# The ring node's two-entry buffer, built by the same stage on the routed
# database of the read-error change, in a make of its own. That make has no
# recipe for the read-error level's keys, so the start layout's netlist
# stands for it in the patch key.
RING_ECO := ECO_NAME=ring_eco ECO_BUILD=build/ring_eco \
    ECO_PATCHES="eco/rresp_failure.patch eco/ring_rate.patch" ECO_DESIGN=eco/ring_design.json \
    ECO_CONFIG=jarnsaxa_dma_ring_eco ECO_START_DATABASE=build/eco/results/route.odb \
    ECO_START_NETLIST=build/eco/results/final.v ECO_START_CHAINS=build/eco/scan/chains.tsv \
    ECO_START_KEY=build/eco/results/final.v ECO_FROZEN_START=build/eco/results/final.def \
    ECO_VIEWS=ring-eco-views ECO_ABSTRACT_REFERENCE=views/jarnsaxa_dma_eco/jarnsaxa_dma.lef \
    ECO_CLOCK_REFERENCE=build/eco/checks ECO_PLACEMENT_PASSES=40

.PHONY: ring-eco ring-eco-source ring-eco-synth ring-eco-patch ring-eco-layout ring-eco-checks \
    ring-eco-xcheck ring-eco-equivalence ring-eco-frozen-table ring-eco-signoff
ring-eco-source ring-eco-synth ring-eco-xcheck: ring-eco-%:
	$(MAKE) $(RING_ECO) eco-$*

ring-eco-patch ring-eco-layout ring-eco-equivalence ring-eco-frozen-table: ring-eco-%: eco
	$(MAKE) $(RING_ECO) eco-$*

# The clock check compares the ring layout's trees with the read-error
# layout's, so those figures are taken first.
ring-eco-checks ring-eco-signoff: ring-eco-%: eco
	$(MAKE) $(ECO_CHECKS) check-clocks
	$(MAKE) $(RING_ECO) eco-$*

ring-eco: eco
	$(MAKE) $(RING_ECO) eco

ifneq ($(ECO_NAME),ring_eco)
build/ring_eco/results/route.odb build/ring_eco/results/final.v build/ring_eco/results/final.gds: eco FORCE
	$(MAKE) $(RING_ECO) eco
endif
