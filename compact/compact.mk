# COMPACT OUTLINE
# The released function, both released changes included, laid out from
# synthesis by the same stage scripts on a shorter outline of the released
# width, in a make of its own with the level's top, settings and sources.
COMPACT_BUILD := build/compact
COMPACT_SOURCE := $(COMPACT_BUILD)/source
COMPACT_PATCHES := eco/rresp_failure.patch eco/ring_rate.patch compact/compact.patch
COMPACT_DESIGN := compact/design.json
COMPACT_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(COMPACT_DESIGN)"))["files"]))')
COMPACT_FLOW = $(MAKE) BUILD=$(COMPACT_BUILD) TOP=jarnsaxa_dma_compact FLOW_SETTINGS=compact/settings.tcl \
    RTL_FILES="$(COMPACT_RTL_FILES)"

.PHONY: compact compact-source compact-views
compact-source: $(COMPACT_SOURCE)/applied

# PATCHED SOURCES
# Both released changes, then the new name of the top, on a fresh copy of
# the frozen files.
$(KEYS)/compact_source.key: $(COMPACT_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) design.json

$(COMPACT_SOURCE)/applied: $(KEYS)/compact_source.key
	rm -rf $(COMPACT_SOURCE)
	mkdir -p $(COMPACT_SOURCE)
	cp -r rtl tb design.json $(COMPACT_SOURCE)/
	for patch in $(COMPACT_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(COMPACT_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# LAYOUT
COMPACT_STAGES := synth floorplan scan grid place cts route
.PHONY: $(addprefix compact-,$(COMPACT_STAGES))
$(addprefix compact-,$(COMPACT_STAGES)): $(COMPACT_SOURCE)/applied
	$(COMPACT_FLOW) $(@:compact-%=%)

compact: $(COMPACT_SOURCE)/applied
	$(COMPACT_FLOW) final

compact-views: compact
	$(COMPACT_FLOW) views

# SIGN-OFF FEED POINTS
# Written from the level's grid into its own sources file and committed.
.PHONY: compact-power-sources
compact-power-sources: compact-grid
	SOURCES=signoff/jarnsaxa_dma_compact.sources.toml RESULTS=$(COMPACT_BUILD)/results FLOW_SETTINGS=compact/settings.tcl \
	    $(LAYOUT) flow/scripts/power_sources.tcl > $(COMPACT_BUILD)/logs/power_sources.log 2>&1

# CONTINUOUS INTEGRATION
# Placement, the equivalence check of the placed netlist and the early
# sign-off, as for the frozen design.
.PHONY: compact-ci-flow
compact-ci-flow: $(COMPACT_SOURCE)/applied
	status=0; \
	$(COMPACT_FLOW) place || exit 1; \
	$(COMPACT_FLOW) equivalence || status=1; \
	signoff run signoff/jarnsaxa_dma_compact.toml --early $(COMPACT_BUILD)/results/place.def --out $(COMPACT_BUILD)/early || status=1; \
	exit $$status

# OWN CHECKS
COMPACT_CHECKS := CHECK_DIR=$(COMPACT_BUILD)/checks CHECK_FINAL_NETLIST=$(COMPACT_BUILD)/results/final.v \
    CHECK_ROUTED_DATABASE=$(COMPACT_BUILD)/results/route.odb CHECK_PLACED_DATABASE=$(COMPACT_BUILD)/results/place.odb \
    CHECK_SYNTH_NETLIST=$(COMPACT_BUILD)/results/synth.v CHECK_SPEF=$(COMPACT_BUILD)/results/final.spef
COMPACT_BENCH := BENCH_DESIGN=$(COMPACT_DESIGN) BENCH_BUILD=$(COMPACT_BUILD)/tb

.PHONY: compact-checks compact-placed-checks compact-xcheck compact-signoff
compact-checks: compact
	$(COMPACT_FLOW) $(COMPACT_CHECKS) CHECK_NORTH_DATABASE=$(COMPACT_BUILD)/results/route.odb \
	    checks check-clocks check-north-edge check-metal-rules

# Floorplan, scan and north-edge targets on the placed layout, for CI.
compact-placed-checks: $(COMPACT_SOURCE)/applied
	$(COMPACT_FLOW) $(COMPACT_CHECKS) CHECK_FINAL_NETLIST=$(COMPACT_BUILD)/checks/placed.v \
	    checks checks-negative-spares checks-negative-outline check-north-edge checks-negative-north-edge

compact-xcheck: $(COMPACT_SOURCE)/applied
	$(COMPACT_FLOW) $(COMPACT_BENCH) xcheck

# SIGN-OFF
# With the own checks, the read-back of the hand-off constraints and the
# placed netlist's proof against the RTL.
compact-signoff: compact-views
	status=0; \
	signoff run signoff/jarnsaxa_dma_compact.toml -j $(THREADS) || status=1; \
	$(MAKE) compact-own-checks || status=1; \
	exit $$status

.PHONY: compact-own-checks
compact-own-checks: compact-views
	status=0; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) compact-xcheck || status=1; \
	$(COMPACT_FLOW) check-views || status=1; \
	$(COMPACT_FLOW) equivalence || status=1; \
	exit $$status

# COMMITTED VIEWS AND PICTURE
.PHONY: copy-compact-views compact-picture
copy-compact-views: compact-views
	@mkdir -p views/jarnsaxa_dma_compact
	cp $(addprefix $(COMPACT_BUILD)/views/,$(VIEW_COMMITTED:jarnsaxa_dma%=jarnsaxa_dma_compact%)) views/jarnsaxa_dma_compact/

compact-picture: compact
	$(COMPACT_FLOW) picture PICTURE=doc/layout_compact.png

# PLACEMENT PICTURE AND CONGESTION MAP
# Of the placed layout, for the run record: the cells and spare groups, and
# the heat map of a global route of that placement.
.PHONY: compact-place-pictures
compact-place-pictures: compact-place
	$(call draw_picture,$(COMPACT_BUILD)/results/place.def,$(COMPACT_BUILD)/reports,$(COMPACT_BUILD)/logs,$(COMPACT_BUILD)/reports/place.png)
	FLOW_SETTINGS=compact/settings.tcl DEF=$(COMPACT_BUILD)/results/place.def IMAGE=$(COMPACT_BUILD)/reports/congestion_full.png \
	    IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen openroad -exit flow/scripts/congestion.tcl > $(COMPACT_BUILD)/logs/congestion.log 2>&1
	convert $(COMPACT_BUILD)/reports/congestion_full.png -colors 32 PNG8:$(COMPACT_BUILD)/reports/congestion.png
