ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/rresp_failure.patch
ECO_RESULTS := $(ECO_BUILD)/results
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SCAN_DIR := $(ECO_BUILD)/scan
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
ECO_FROM ?= .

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
$(KEYS)/eco_source.key: $(ECO_PATCH) $(addprefix $(ECO_FROM)/,$(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) design.json)
$(KEYS)/eco_synth.key: $(ECO_RTL_FILES) tools/synth.tcl flow/constraints/func.sdc eco/design.json
$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;
$(KEYS)/eco_patch.key: $(KEYS)/eco_synth.key $(KEYS)/route.key eco/cones.py
$(KEYS)/eco_layout.key: $(KEYS)/eco_patch.key eco/layout.tcl
$(KEYS)/eco_final.key: $(KEYS)/eco_layout.key flow/scripts/final.tcl
$(KEYS)/eco_gds.key: $(KEYS)/eco_layout.key flow/scripts/gds.py

# PATCHED SOURCES
# The copy is made afresh each time, so a patch that no longer applies to
# the frozen files stops the target instead of leaving a half-patched tree.
$(ECO_SOURCE)/applied: $(KEYS)/eco_source.key
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(addprefix $(ECO_FROM)/,rtl tb design.json) $(ECO_SOURCE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)
	touch $@

# SYNTHESIS
$(ECO_BUILD)/synth/synth.v: $(KEYS)/eco_synth.key | $(ECO_SOURCE)/applied
	@mkdir -p $(@D) $(LOGS)
	SYNTH_OUTPUT=$(@D) RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=flow/constraints/func.sdc \
	    $(SYNTHESIZE) > $(ECO_BUILD)/synth.log 2>&1

# FUNCTIONAL PATCH
# The changed cones, found against the netlist of the routed layout.
$(ECO_BUILD)/patch/patch.tcl: $(KEYS)/eco_patch.key $(ECO_BUILD)/synth/synth.v $(RESULTS)/final.v
	@mkdir -p $(@D)
	$(PYTHON_EXE) eco/cones.py --layout $(RESULTS)/final.v --change $(ECO_BUILD)/synth/synth.v \
	    --liberty $(filter-out %fakeram7_128x64.lib %fakeram_256x128.lib %fakeregfile_128x64.lib,$(SLOW_LIBERTY)) \
	    --script $@ --report $(@D)/report.txt > $(@D)/cones.log 2>&1 || (tail $(@D)/cones.log; exit 1)
	@cat $(@D)/cones.log

# LAYOUT
# The signed-off database is read, patched and written under the ECO's own
# folder. The frozen build is never written.
$(ECO_RESULTS)/route.odb: $(KEYS)/eco_layout.key $(ECO_BUILD)/patch/patch.tcl $(RESULTS)/route.odb
	@mkdir -p $(@D) $(ECO_REPORTS) $(ECO_SCAN_DIR) $(ECO_BUILD)/logs
	ECO_START=$(RESULTS)/route.odb ECO_PATCH=$(ECO_BUILD)/patch/patch.tcl \
	    SCAN_CHAIN_LIST=$(SCAN_DIR)/chains.tsv ECO_CHAIN_LIST=$(ECO_SCAN_DIR)/chains.tsv \
	    RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) \
	    $(LAYOUT) eco/layout.tcl > $(ECO_BUILD)/logs/layout.log 2>&1 || (tail -30 $(ECO_BUILD)/logs/layout.log; exit 1)
	grep '^eco:' $(ECO_BUILD)/logs/layout.log | grep -v ' into chain \| clocked from ' || true

$(ECO_RESULTS)/final.v: $(KEYS)/eco_final.key $(ECO_RESULTS)/route.odb
	RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) $(LAYOUT) flow/scripts/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1

$(ECO_RESULTS)/final.gds: $(KEYS)/eco_gds.key $(ECO_RESULTS)/route.odb
	DEF=$(ECO_RESULTS)/final.def GDS=$@ $(PYTHON_EXE) flow/scripts/gds.py > $(ECO_BUILD)/logs/gds.log 2>&1

# OWN CHECKS ON THE ECO LAYOUT
# The same scripts as for the frozen design, on the ECO's database, netlist
# and chain list, and the four-state run on the patched sources.
ECO_CHECKS := CHECK_DIR=$(ECO_BUILD)/checks CHECK_FINAL_NETLIST=$(ECO_RESULTS)/final.v \
    CHECK_ROUTED_DATABASE=$(ECO_RESULTS)/route.odb CHECK_PLACED_DATABASE=$(ECO_RESULTS)/route.odb \
    CHECK_SYNTH_NETLIST=$(ECO_BUILD)/synth/synth.v SCAN_CHAIN_LIST=$(ECO_SCAN_DIR)/chains.tsv \
    CHECK_SPEF=$(ECO_RESULTS)/final.spef
ECO_BENCH := RTL_FILES="$(ECO_RTL_FILES)" BENCH_BUILD=$(ECO_BUILD)/tb BENCH_INCLUDES=$(ECO_SOURCE)/tb \
    BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["files"]))')"

.PHONY: eco-checks eco-xcheck
eco-checks: $(ECO_RESULTS)/final.v $(ECO_SCAN_DIR)/chains.tsv
	$(MAKE) $(ECO_CHECKS) checks check-clocks

eco-xcheck: | $(ECO_SOURCE)/applied
	$(MAKE) $(ECO_BENCH) xcheck

$(ECO_SCAN_DIR)/chains.tsv: $(ECO_RESULTS)/route.odb

# FROZEN TABLE
# The sign-off configuration's [frozen] table, with the removed cells as
# its exceptions. Committed, and proved equal to a fresh one by sign-off.
.PHONY: eco-frozen-table
eco-frozen-table: $(ECO_BUILD)/jarnsaxa_dma_eco.frozen.toml
	cp $< signoff/jarnsaxa_dma_eco.frozen.toml

$(ECO_BUILD)/jarnsaxa_dma_eco.frozen.toml: $(ECO_RESULTS)/route.odb eco/frozen_table.py
	python3 eco/frozen_table.py $(ECO_REPORTS)/eco_cells.rpt $@

# SIGN-OFF
# The sign-off command on the ECO database, then the project's own checks
# and both equivalence proofs. Each part runs, and the target fails if any
# did.
eco-signoff: eco eco-views $(ECO_BUILD)/jarnsaxa_dma_eco.frozen.toml
	status=0; \
	signoff run signoff/jarnsaxa_dma_eco.toml -j $(THREADS) --record || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-xcheck || status=1; \
	$(MAKE) eco-equivalence || status=1; \
	$(MAKE) check-eco-views compare-abstracts || status=1; \
	exit $$status
