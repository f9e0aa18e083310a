# FIVE-SLOT DERIVATIVE
# Laid out from synthesis by the same stage scripts, in a make of its own
# with the derivative's top, settings, constraints and sources, on the
# released outline, pins and supply straps.
FIVE_SLOT_BUILD := build/five_slot
FIVE_SLOT_SOURCE := $(FIVE_SLOT_BUILD)/source
FIVE_SLOT_PATCHES := eco/rresp_failure.patch eco/ring_rate.patch five_slot/five_slot.patch
FIVE_SLOT_DESIGN := five_slot/design.json
FIVE_SLOT_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIVE_SLOT_DESIGN)"))["files"]))')
FIVE_SLOT_FLOW = $(MAKE) BUILD=$(FIVE_SLOT_BUILD) TOP=jarnsaxa_dma_five_slot FLOW_SETTINGS=five_slot/settings.tcl \
    FUNC_SDC=five_slot/func.sdc SHIFT_SDC=five_slot/shift.sdc RTL_FILES="$(FIVE_SLOT_RTL_FILES)"

.PHONY: five-slot five-slot-source five-slot-views
five-slot-source: $(FIVE_SLOT_SOURCE)/applied

# PATCHED SOURCES
# Both released changes, then the derivative's own, on a fresh copy of the
# frozen files. The derivative's patch replaces the top file.
$(KEYS)/five_slot_source.key: $(FIVE_SLOT_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) design.json

$(FIVE_SLOT_SOURCE)/applied: $(KEYS)/five_slot_source.key
	rm -rf $(FIVE_SLOT_SOURCE)
	mkdir -p $(FIVE_SLOT_SOURCE)
	cp -r rtl tb design.json $(FIVE_SLOT_SOURCE)/
	for patch in $(FIVE_SLOT_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FIVE_SLOT_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# LAYOUT
FIVE_SLOT_STAGES := synth floorplan scan grid place cts route
.PHONY: $(addprefix five-slot-,$(FIVE_SLOT_STAGES))
$(addprefix five-slot-,$(FIVE_SLOT_STAGES)): $(FIVE_SLOT_SOURCE)/applied
	$(FIVE_SLOT_FLOW) $(@:five-slot-%=%)

five-slot: $(FIVE_SLOT_SOURCE)/applied
	$(FIVE_SLOT_FLOW) final

five-slot-views: five-slot
	$(FIVE_SLOT_FLOW) views

# CONTINUOUS INTEGRATION
# Placement, the equivalence check of the placed netlist and the early
# sign-off, as for the frozen design.
.PHONY: five-slot-ci-flow
five-slot-ci-flow: $(FIVE_SLOT_SOURCE)/applied
	status=0; \
	$(FIVE_SLOT_FLOW) place || exit 1; \
	$(FIVE_SLOT_FLOW) equivalence || status=1; \
	signoff run signoff/jarnsaxa_dma_five_slot.toml --early $(FIVE_SLOT_BUILD)/results/place.def --out $(FIVE_SLOT_BUILD)/early || status=1; \
	exit $$status

# OWN CHECKS
FIVE_SLOT_CHECKS := CHECK_DIR=$(FIVE_SLOT_BUILD)/checks CHECK_FINAL_NETLIST=$(FIVE_SLOT_BUILD)/results/final.v \
    CHECK_ROUTED_DATABASE=$(FIVE_SLOT_BUILD)/results/route.odb CHECK_PLACED_DATABASE=$(FIVE_SLOT_BUILD)/results/place.odb \
    CHECK_SYNTH_NETLIST=$(FIVE_SLOT_BUILD)/results/synth.v CHECK_SPEF=$(FIVE_SLOT_BUILD)/results/final.spef
FIVE_SLOT_BENCH := BENCH_DESIGN=$(FIVE_SLOT_DESIGN) BENCH_BUILD=$(FIVE_SLOT_BUILD)/tb

.PHONY: five-slot-checks five-slot-placed-checks five-slot-xcheck five-slot-signoff compare-five-slot-abstract
five-slot-checks: five-slot
	$(FIVE_SLOT_FLOW) $(FIVE_SLOT_CHECKS) checks check-clocks check-metal-rules

# Floorplan and scan targets on the placed layout, for CI.
five-slot-placed-checks: $(FIVE_SLOT_SOURCE)/applied
	$(FIVE_SLOT_FLOW) $(FIVE_SLOT_CHECKS) CHECK_FINAL_NETLIST=$(FIVE_SLOT_BUILD)/checks/placed.v checks checks-negative-spares

five-slot-xcheck: $(FIVE_SLOT_SOURCE)/applied
	$(FIVE_SLOT_FLOW) $(FIVE_SLOT_BENCH) xcheck

# DROP-IN
# The derivative keeps the released outline, pins and supply straps.
compare-five-slot-abstract: five-slot-views
	tclsh flow/scripts/compare_abstracts.tcl views/jarnsaxa_dma/jarnsaxa_dma.lef $(FIVE_SLOT_BUILD)/views/jarnsaxa_dma_five_slot.lef

# SIGN-OFF
five-slot-signoff: five-slot-views
	status=0; \
	signoff run signoff/jarnsaxa_dma_five_slot.toml -j $(THREADS) || status=1; \
	$(MAKE) five-slot-own-checks || status=1; \
	exit $$status

.PHONY: five-slot-own-checks
five-slot-own-checks: five-slot-views
	status=0; \
	$(MAKE) five-slot-checks || status=1; \
	$(MAKE) five-slot-xcheck || status=1; \
	$(FIVE_SLOT_FLOW) check-views || status=1; \
	$(MAKE) compare-five-slot-abstract || status=1; \
	exit $$status

# COMMITTED VIEWS AND PICTURE
.PHONY: copy-five-slot-views five-slot-picture
copy-five-slot-views: five-slot-views
	@mkdir -p views/jarnsaxa_dma_five_slot
	cp $(addprefix $(FIVE_SLOT_BUILD)/views/,$(VIEW_COMMITTED:jarnsaxa_dma%=jarnsaxa_dma_five_slot%)) views/jarnsaxa_dma_five_slot/

five-slot-picture: five-slot
	$(FIVE_SLOT_FLOW) picture PICTURE=doc/layout_five_slot.png
