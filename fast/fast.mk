# SPEED GRADE
# The 1.25 GHz level is laid out from synthesis by the same stage scripts,
# in a make of its own with the level's settings, constraints and sources.
FAST_BUILD := build/fast
FAST_SOURCE := $(FAST_BUILD)/source
FAST_PATCHES := eco/rresp_failure.patch eco/ring_rate.patch $(wildcard fast/timing.patch)
FAST_DESIGN := fast/design.json
FAST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')
FAST_FLOW = $(MAKE) BUILD=$(FAST_BUILD) FLOW_SETTINGS=fast/settings.tcl FUNC_SDC=fast/func.sdc SHIFT_SDC=fast/shift.sdc \
    RTL_FILES="$(FAST_RTL_FILES)"

.PHONY: fast fast-source fast-views
fast-source: $(FAST_SOURCE)/applied

# PATCHED SOURCES
# Both released changes, then the speed grade's own, on a fresh copy of
# the frozen files.
$(KEYS)/fast_source.key: $(FAST_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) design.json

$(FAST_SOURCE)/applied: $(KEYS)/fast_source.key
	rm -rf $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)
	cp -r rtl tb design.json $(FAST_SOURCE)/
	for patch in $(FAST_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# LAYOUT
FAST_STAGES := synth floorplan scan grid place cts route
.PHONY: $(addprefix fast-,$(FAST_STAGES))
$(addprefix fast-,$(FAST_STAGES)): $(FAST_SOURCE)/applied
	$(FAST_FLOW) $(@:fast-%=%)

fast: $(FAST_SOURCE)/applied
	$(FAST_FLOW) final

fast-views: fast
	$(FAST_FLOW) views

# CONTINUOUS INTEGRATION
# Placement, the equivalence check of the placed netlist and the early
# sign-off, as for the frozen design.
.PHONY: fast-ci-flow
fast-ci-flow: $(FAST_SOURCE)/applied
	status=0; \
	$(FAST_FLOW) place || exit 1; \
	$(FAST_FLOW) equivalence || status=1; \
	signoff run signoff/jarnsaxa_dma_fast.toml --early $(FAST_BUILD)/results/place.def --out $(FAST_BUILD)/early || status=1; \
	exit $$status

# OWN CHECKS
FAST_CHECKS := CHECK_DIR=$(FAST_BUILD)/checks CHECK_FINAL_NETLIST=$(FAST_BUILD)/results/final.v \
    CHECK_ROUTED_DATABASE=$(FAST_BUILD)/results/route.odb CHECK_PLACED_DATABASE=$(FAST_BUILD)/results/place.odb \
    CHECK_SYNTH_NETLIST=$(FAST_BUILD)/results/synth.v CHECK_SPEF=$(FAST_BUILD)/results/final.spef
FAST_BENCH := BENCH_BUILD=$(FAST_BUILD)/tb BENCH_INCLUDES=$(FAST_SOURCE)/tb \
    BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["bench"]["files"]))')"

.PHONY: fast-checks fast-xcheck fast-signoff compare-fast-abstract
fast-checks: fast
	$(FAST_FLOW) $(FAST_CHECKS) checks check-clocks check-metal-rules

fast-xcheck: $(FAST_SOURCE)/applied
	$(FAST_FLOW) $(FAST_BENCH) xcheck

# DROP-IN
# The speed grade keeps the released outline, pins and supply straps.
compare-fast-abstract: fast-views
	tclsh flow/scripts/compare_abstracts.tcl views/jarnsaxa_dma/jarnsaxa_dma.lef $(FAST_BUILD)/views/jarnsaxa_dma.lef

# SIGN-OFF
fast-signoff: fast-views
	status=0; \
	signoff run signoff/jarnsaxa_dma_fast.toml -j $(THREADS) || status=1; \
	$(MAKE) fast-own-checks || status=1; \
	exit $$status

.PHONY: fast-own-checks
fast-own-checks: fast-views
	status=0; \
	$(MAKE) fast-checks || status=1; \
	$(MAKE) fast-xcheck || status=1; \
	$(FAST_FLOW) check-views || status=1; \
	$(MAKE) compare-fast-abstract || status=1; \
	exit $$status

# COMMITTED VIEWS AND PICTURE
.PHONY: copy-fast-views fast-picture
copy-fast-views: fast-views
	@mkdir -p views/jarnsaxa_dma_fast
	cp $(addprefix $(FAST_BUILD)/views/,$(VIEW_COMMITTED)) views/jarnsaxa_dma_fast/

fast-picture: fast
	$(FAST_FLOW) picture PICTURE=doc/layout_fast.png
