# METAL-ONLY CHANGE OF THE FIVE-SLOT DERIVATIVE
# The change is taken on the derivative's routed base in metal alone: the
# patched RTL is synthesized, its changed cones are mapped onto the base's
# spare cells and revision pairs, and only the new branches are routed.
METAL_BUILD := build/five_slot_metal_eco
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCHES := $(FIVE_SLOT_PATCHES) eco/five_slot_metal.patch
METAL_DESIGN := eco/five_slot_metal_design.json
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')

.PHONY: five-slot-metal-eco-source
five-slot-metal-eco-source: $(METAL_SOURCE)/applied

# PATCHED SOURCES
$(KEYS)/five_slot_metal_source.key: $(METAL_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) design.json

$(METAL_SOURCE)/applied: $(KEYS)/five_slot_metal_source.key
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -r rtl tb design.json $(METAL_SOURCE)/
	for patch in $(METAL_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(METAL_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# BASE
# The derivative's routed layout with its spares. Its make builds it where
# it is missing; the stage only reads it and writes under its own folder.
METAL_BASE := $(FIVE_SLOT_BUILD)/results
METAL_BASE_FILES := $(addprefix $(METAL_BASE)/,final.def final.v synth.v route.odb)
METAL_RESULTS := $(METAL_BUILD)/results
METAL_REPORTS := $(METAL_BUILD)/reports
METAL_LOGS := $(METAL_BUILD)/logs
METAL_KEYS := $(KEYS)/five_slot_metal
METAL_SETTINGS := TOP=jarnsaxa_dma_five_slot FLOW_SETTINGS=five_slot/settings.tcl \
    FUNC_SDC=five_slot/func.sdc SHIFT_SDC=five_slot/shift.sdc
METAL_LIBERTY = $(filter-out %fakeram7_128x64.lib %fakeram_256x128.lib %fakeregfile_128x64.lib %fakeregfile_64x64.lib,$(SLOW_LIBERTY))

ifneq ($(BUILD),$(FIVE_SLOT_BUILD))
$(METAL_BASE_FILES):
	$(MAKE) five-slot
endif

.PHONY: five-slot-metal-eco five-slot-metal-eco-synth five-slot-metal-eco-map five-slot-metal-eco-route
five-slot-metal-eco-synth: $(METAL_BUILD)/synth/synth.v
five-slot-metal-eco-map: $(METAL_BUILD)/map/edits.json
five-slot-metal-eco-route: $(METAL_RESULTS)/final.def
five-slot-metal-eco: $(METAL_RESULTS)/final.v $(METAL_RESULTS)/final.gds

# STAGE KEYS
# By content, as for the flow's stages, so that a new base or a changed
# script runs the stage again.
$(KEYS)/five_slot_metal_synth.key: $(METAL_RTL_FILES) tools/synth.tcl five_slot/func.sdc
$(METAL_RTL_FILES): $(METAL_SOURCE)/applied ;
$(KEYS)/five_slot_metal_map.key: $(KEYS)/five_slot_metal_synth.key $(METAL_BASE)/final.v $(METAL_BASE)/synth.v \
    $(METAL_BASE)/final.def five_slot/settings.tcl eco/cones.py eco/metal_cones.py eco/metal_map.py eco/metal_def.py eco/five_slot_metal.mk
$(KEYS)/five_slot_metal_route.key: $(KEYS)/five_slot_metal_map.key \
    eco/metal_def.py eco/metal_scratch.py eco/metal_route.tcl eco/metal_splice.py eco/metal_check.py
$(KEYS)/five_slot_metal_final.key: $(KEYS)/five_slot_metal_route.key eco/metal_database.tcl flow/scripts/final.tcl \
    five_slot/settings.tcl five_slot/func.sdc
$(KEYS)/five_slot_metal_gds.key: $(KEYS)/five_slot_metal_route.key flow/scripts/gds.py

# SYNTHESIS
$(METAL_BUILD)/synth/synth.v: $(KEYS)/five_slot_metal_synth.key | $(METAL_SOURCE)/applied
	@mkdir -p $(@D) $(METAL_LOGS)
	SYNTH_OUTPUT=$(@D) RTL_FILES="$(METAL_RTL_FILES)" SDC_FILE=five_slot/func.sdc $(METAL_SETTINGS) \
	    $(SYNTHESIZE) > $(METAL_LOGS)/synth.log 2>&1

# CHANGED CONES AND MAPPING
# The compare points that differ, then their new functions on the free
# spares and the revision pairs, each proved before any edit is written.
# The router finds no access point on input A2 of spare_1_ao0 in the base
# layout, between its neighbours and the tie net's wiring, so that cell is
# left out.
METAL_EXCLUDED_SPARES := spare_1_ao0
$(METAL_BUILD)/map/edits.json: $(KEYS)/five_slot_metal_map.key $(METAL_BUILD)/synth/synth.v $(METAL_BASE_FILES)
	@mkdir -p $(@D)
	python3 eco/metal_cones.py --base $(METAL_BASE)/final.v --change $(METAL_BUILD)/synth/synth.v \
	    --liberty $(METAL_LIBERTY) --output $(@D)/changed.json > $(@D)/cones.log 2>&1 || (tail $(@D)/cones.log; exit 1)
	@cat $(@D)/cones.log
	python3 eco/metal_map.py --base $(METAL_BASE)/final.v --change $(METAL_BUILD)/synth/synth.v \
	    --def $(METAL_BASE)/final.def --changed $(@D)/changed.json --settings five_slot/settings.tcl \
	    --liberty $(METAL_LIBERTY) --exclude $(METAL_EXCLUDED_SPARES) \
	    --output $@.new --report $(@D)/report.txt > $(@D)/map.log 2>&1 || (tail $(@D)/map.log; exit 1)
	mv $@.new $@
	@cat $(@D)/report.txt

# WIRING
# Every other net is held in a scratch DEF while the router draws the new
# branches on M2 to M4. They are spliced into the base's DEF, and the
# result is kept only if the comparison with the base passes.
$(METAL_RESULTS)/final.def: $(KEYS)/five_slot_metal_route.key $(METAL_BUILD)/map/edits.json $(METAL_BASE)/final.def
	@mkdir -p $(@D) $(METAL_BUILD)/route $(METAL_REPORTS) $(METAL_LOGS)
	python3 eco/metal_scratch.py --def $(METAL_BASE)/final.def --edits $(METAL_BUILD)/map/edits.json \
	    --scratch $(METAL_BUILD)/route/scratch.def --cuts $(METAL_BUILD)/route/cuts.json
	SCRATCH_DEF=$(METAL_BUILD)/route/scratch.def ROUTED_DEF=$(METAL_BUILD)/route/routed.def \
	    DRC_REPORT=$(METAL_REPORTS)/route_drc.rpt $(METAL_SETTINGS) \
	    $(LAYOUT) eco/metal_route.tcl > $(METAL_LOGS)/route.log 2>&1 || (tail -30 $(METAL_LOGS)/route.log; exit 1)
	python3 eco/metal_splice.py --def $(METAL_BASE)/final.def --edits $(METAL_BUILD)/map/edits.json \
	    --cuts $(METAL_BUILD)/route/cuts.json --routed $(METAL_BUILD)/route/routed.def --output $(METAL_BUILD)/route/spliced.def
	python3 eco/metal_check.py --base $(METAL_BASE)/final.def --final $(METAL_BUILD)/route/spliced.def \
	    --edits $(METAL_BUILD)/map/edits.json --cuts $(METAL_BUILD)/route/cuts.json \
	    --drc $(METAL_REPORTS)/route_drc.rpt --report $(METAL_REPORTS)/metal_wiring.rpt
	mv $(METAL_BUILD)/route/spliced.def $@

# FINAL
# The spliced DEF becomes the level's database, and the netlist, parasitics,
# abstract, reports and GDS come from it as for every level.
$(METAL_RESULTS)/route.odb: $(KEYS)/five_slot_metal_final.key $(METAL_RESULTS)/final.def
	FINAL_DEF=$(METAL_RESULTS)/final.def RESULTS=$(METAL_RESULTS) $(METAL_SETTINGS) \
	    $(LAYOUT) eco/metal_database.tcl > $(METAL_LOGS)/database.log 2>&1 || (tail $(METAL_LOGS)/database.log; exit 1)

$(METAL_RESULTS)/final.v: $(KEYS)/five_slot_metal_final.key $(METAL_RESULTS)/route.odb
	RESULTS=$(METAL_RESULTS) REPORTS=$(METAL_REPORTS) $(METAL_SETTINGS) \
	    $(LAYOUT) flow/scripts/final.tcl > $(METAL_LOGS)/final.log 2>&1 || (tail $(METAL_LOGS)/final.log; exit 1)
	@cat $(METAL_REPORTS)/final_slack.rpt

$(METAL_RESULTS)/final.gds: $(KEYS)/five_slot_metal_gds.key $(METAL_RESULTS)/final.def
	DEF=$(METAL_RESULTS)/final.def GDS=$@ $(PYTHON_EXE) flow/scripts/gds.py > $(METAL_LOGS)/gds.log 2>&1

# VIEWS
# Written as for the derivative, in a make with the derivative's top and
# constraints, from the metal-only results (see flow/views.mk).
.PHONY: five-slot-metal-eco-views copy-five-slot-metal-eco-views
five-slot-metal-eco-views: five-slot-metal-eco
	$(FIVE_SLOT_FLOW) metal-views

copy-five-slot-metal-eco-views: five-slot-metal-eco-views
	@mkdir -p views/jarnsaxa_dma_five_slot_metal_eco
	cp $(addprefix $(METAL_BUILD)/views/,$(VIEW_COMMITTED:jarnsaxa_dma%=jarnsaxa_dma_five_slot%)) views/jarnsaxa_dma_five_slot_metal_eco/

# OWN CHECKS
# The derivative's checks on the metal-only database, netlist and
# parasitics. The chains are the base's, since no flop moved.
METAL_CHECKS := CHECK_DIR=$(METAL_BUILD)/checks CHECK_FINAL_NETLIST=$(METAL_RESULTS)/final.v \
    CHECK_ROUTED_DATABASE=$(METAL_RESULTS)/route.odb CHECK_PLACED_DATABASE=$(METAL_RESULTS)/route.odb \
    CHECK_SYNTH_NETLIST=$(METAL_BUILD)/synth/synth.v CHECK_SPEF=$(METAL_RESULTS)/final.spef
METAL_BENCH := RTL_FILES="$(METAL_RTL_FILES)" BENCH_DESIGN=$(METAL_DESIGN) BENCH_BUILD=$(METAL_BUILD)/tb

.PHONY: five-slot-metal-eco-checks five-slot-metal-eco-xcheck compare-five-slot-metal-eco-abstract five-slot-metal-eco-signoff
five-slot-metal-eco-checks: five-slot-metal-eco
	$(FIVE_SLOT_FLOW) $(METAL_CHECKS) checks check-clocks check-metal-rules

five-slot-metal-eco-xcheck: $(METAL_SOURCE)/applied
	$(FIVE_SLOT_FLOW) $(METAL_BENCH) xcheck

# The change moves no pin and keeps the outline and supply pins of the base.
compare-five-slot-metal-eco-abstract: five-slot-metal-eco-views
	tclsh flow/scripts/compare_abstracts.tcl views/jarnsaxa_dma_five_slot/jarnsaxa_dma_five_slot.lef \
	    $(METAL_BUILD)/views/jarnsaxa_dma_five_slot.lef

# PICTURE
.PHONY: five-slot-metal-eco-picture
five-slot-metal-eco-picture: doc/layout_five_slot_metal_eco.png
doc/layout_five_slot_metal_eco.png: $(METAL_RESULTS)/final.gds flow/scripts/picture.tcl
	$(call draw_picture,$(METAL_RESULTS)/final.def,$(METAL_REPORTS),$(METAL_LOGS),$@)

# SIGN-OFF
# The sign-off command, with the frozen table against the base, then the
# own checks, both equivalence proofs and the views. Each part runs, and the
# target fails if any did.
five-slot-metal-eco-signoff: five-slot-metal-eco-views
	status=0; \
	signoff run signoff/jarnsaxa_dma_five_slot_metal_eco.toml -j $(THREADS) || status=1; \
	$(MAKE) five-slot-metal-eco-checks || status=1; \
	$(MAKE) five-slot-metal-eco-xcheck || status=1; \
	$(MAKE) five-slot-metal-eco-equivalence || status=1; \
	$(FIVE_SLOT_FLOW) check-metal-views || status=1; \
	$(MAKE) compare-five-slot-metal-eco-abstract || status=1; \
	exit $$status

# The equivalence targets name the checker, so they stand with the tools.
-include tools/metal_eco.mk
