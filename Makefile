BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
KEYS := $(BUILD)/keys
SCAN_DIR ?= $(BUILD)/scan
THREADS ?= 8

# A level's top, settings and constraints. The speed grade and the
# derivative pass their own.
TOP ?= jarnsaxa_dma
FLOW_SETTINGS ?= flow/frozen.tcl
FUNC_SDC ?= flow/constraints/func.sdc
SHIFT_SDC ?= flow/constraints/shift.sdc
export THREADS RESULTS REPORTS TOP FLOW_SETTINGS FUNC_SDC SHIFT_SDC

# The sources in the order that design.json gives, for every include below.
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

-include eco/eco.mk
-include fast/fast.mk
-include five_slot/five_slot.mk
-include eco/five_slot_metal.mk
-include compact/compact.mk
-include low_power/low_power.mk
-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include checks/checks.mk
-include checks/handoff.mk

.PHONY: synth floorplan scan grid place cts route final views ci-flow picture signoff record power-sources clean-flow FORCE
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
scan: $(RESULTS)/scan.odb
grid: $(RESULTS)/grid.odb
place: $(RESULTS)/place.odb
cts: $(RESULTS)/cts.odb
route: $(RESULTS)/route.odb
final: $(RESULTS)/final.v $(RESULTS)/final.gds

# STAGE KEYS
# Each stage has a key made from the contents of its inputs and the key of
# the stage before it. A key file is rewritten only when that content
# changes, so a stage runs again after a real change and never after a
# checkout that only touched dates.
$(KEYS)/synth.key: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC)
$(KEYS)/floorplan.key: $(KEYS)/synth.key $(sort flow/settings.tcl $(FLOW_SETTINGS)) flow/scripts/platform.tcl \
    flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl flow/mesh_stop_ports.txt
$(KEYS)/scan.key: $(KEYS)/floorplan.key flow/scripts/scan.tcl flow/scripts/scan_swap.tcl $(SCAN_DIR)/synchronizers.txt
$(KEYS)/grid.key: $(KEYS)/scan.key flow/scripts/pdn.tcl
$(KEYS)/place.key: $(KEYS)/grid.key flow/scripts/place.tcl $(FUNC_SDC) \
    flow/scripts/spares.tcl flow/scripts/scan_stitch.tcl
$(KEYS)/cts.key: $(KEYS)/place.key flow/scripts/cts.tcl $(FUNC_SDC) $(SHIFT_SDC)
$(KEYS)/route.key: $(KEYS)/cts.key flow/scripts/route.tcl
$(KEYS)/final.key: $(KEYS)/route.key flow/scripts/final.tcl
$(KEYS)/gds.key: $(KEYS)/route.key flow/scripts/gds.py
$(KEYS)/views.key: $(KEYS)/final.key flow/scripts/views.tcl

$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@(echo '$(SYNTHESIZE) $(SYNTHESIS_VERSION) $(LAYOUT) $(LAYOUT_VERSION)'; cat $(filter-out FORCE,$^)) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(RESULTS)/synth.v: $(KEYS)/synth.key
	@mkdir -p $(RESULTS)/synthesis $(LOGS) $(REPORTS)
	SYNTH_OUTPUT=$(RESULTS)/synthesis RTL_FILES="$(RTL_FILES)" SDC_FILE=$(FUNC_SDC) \
	    $(SYNTHESIZE) > $(LOGS)/synth.log 2>&1
	cp $(RESULTS)/synthesis/results.rpt $(REPORTS)/synth_results.rpt
	cp $(RESULTS)/synthesis/paths.rpt $(REPORTS)/synth_paths.rpt
	cp $(RESULTS)/synthesis/synth.v $@

# LAYOUT
$(RESULTS)/floorplan.odb: $(KEYS)/floorplan.key $(RESULTS)/synth.v
	NETLIST=$(RESULTS)/synth.v $(LAYOUT) flow/scripts/floorplan.tcl > $(LOGS)/floorplan.log 2>&1

$(RESULTS)/scan.odb: $(KEYS)/scan.key $(RESULTS)/floorplan.odb
	SCAN_SYNCHRONIZERS=$(SCAN_DIR)/synchronizers.txt $(LAYOUT) flow/scripts/scan.tcl > $(LOGS)/scan.log 2>&1

$(RESULTS)/grid.odb: $(KEYS)/grid.key $(RESULTS)/scan.odb
	$(LAYOUT) flow/scripts/pdn.tcl > $(LOGS)/grid.log 2>&1

$(RESULTS)/place.odb: $(KEYS)/place.key $(RESULTS)/grid.odb
	@mkdir -p $(SCAN_DIR)
	SCAN_CHAIN_LIST=$(SCAN_DIR)/chains.tsv $(LAYOUT) flow/scripts/place.tcl > $(LOGS)/place.log 2>&1

$(RESULTS)/cts.odb: $(KEYS)/cts.key $(RESULTS)/place.odb
	$(LAYOUT) flow/scripts/cts.tcl > $(LOGS)/cts.log 2>&1

$(RESULTS)/route.odb: $(KEYS)/route.key $(RESULTS)/cts.odb
	$(LAYOUT) flow/scripts/route.tcl > $(LOGS)/route.log 2>&1

# FINAL
# The netlist, parasitics, abstract and reports come from the routed
# database, and the GDS from its DEF merged with the kit's cell layouts.
$(RESULTS)/final.v: $(KEYS)/final.key $(RESULTS)/route.odb
	$(LAYOUT) flow/scripts/final.tcl > $(LOGS)/final.log 2>&1

$(RESULTS)/final.gds: $(KEYS)/gds.key $(RESULTS)/route.odb
	DEF=$(RESULTS)/final.def GDS=$@ $(PYTHON_EXE) flow/scripts/gds.py > $(LOGS)/gds.log 2>&1

include flow/views.mk

# PICTURE
# Written into the documents and committed, in 32 colours to keep it small.
# Spare groups and revision pairs, where a level has them, are outlined in
# red, and the spare cells that a change has taken in blue.
PICTURE ?= doc/layout.png
define draw_picture
	DEF=$(1) IMAGE=$(2)/final.png IMAGE_WIDTH=1000 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/scripts/picture.tcl > $(3)/picture.log 2>&1
	if [ -s $(2)/final.png.used ]; then \
	    convert $(2)/final.png -fill none -stroke '#ff2020' -strokewidth 2 -draw "$$(cat $(2)/final.png.draw)" \
	        -stroke '#00e0ff' -strokewidth 3 -draw "$$(cat $(2)/final.png.used)" -colors 32 PNG8:$(4); \
	elif [ -s $(2)/final.png.draw ]; then \
	    convert $(2)/final.png -fill none -stroke '#ff2020' -strokewidth 2 -draw "$$(cat $(2)/final.png.draw)" \
	        -colors 32 PNG8:$(4); \
	else \
	    convert $(2)/final.png -colors 32 PNG8:$(4); \
	fi
endef

picture: $(PICTURE)
$(PICTURE): $(RESULTS)/final.gds flow/scripts/picture.tcl
	$(call draw_picture,$(RESULTS)/final.def,$(REPORTS),$(LOGS),$@)

# SIGN-OFF FEED POINTS
# Written into the sign-off configuration's folder and committed, once the
# outline is frozen.
power-sources: $(RESULTS)/grid.odb
	SOURCES=signoff/jarnsaxa_dma.sources.toml $(LAYOUT) flow/scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1

# CONTINUOUS INTEGRATION
# Both checks run on every placement, and the target fails if either does.
ci-flow: $(RESULTS)/place.odb
	status=0; \
	$(MAKE) equivalence || status=1; \
	signoff run signoff/jarnsaxa_dma.toml --early $(RESULTS)/place.def || status=1; \
	exit $$status

# SIGN-OFF
# Every level from the sources to GDS, each with the sign-off command and
# the project's own checks: the frozen design, the read-error change on its
# routed database and the ring change on that one, then the 1.25 GHz speed
# grade, the five-slot derivative with its metal-only change on its routed
# base, and the compact outline and the low-power part, each of these from
# its own synthesis.
# Sign-off compares the figures with the committed record and fails on a
# drift past its bars. The three chains run side by side, each at its own
# pinned thread count, and the target fails if any part did.
SIGNOFF_CHECKS := CHECK_DIR=$(BUILD)/checks CHECK_FINAL_NETLIST=$(RESULTS)/final.v \
    CHECK_ROUTED_DATABASE=$(RESULTS)/route.odb CHECK_SPEF=$(RESULTS)/final.spef
CHAIN_THREADS ?= 5

.PHONY: frozen-signoff frozen-own-checks signoff-released signoff-derived signoff-later
frozen-signoff: final views
	status=0; \
	signoff run signoff/jarnsaxa_dma.toml -j $(THREADS) || status=1; \
	$(MAKE) frozen-own-checks || status=1; \
	exit $$status

# The project's own checks of a level, which its sign-off target runs after
# the sign-off command, each on its own.
frozen-own-checks: final views
	status=0; \
	$(MAKE) $(SIGNOFF_CHECKS) checks check-clocks check-metal-rules || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) check-views || status=1; \
	exit $$status

signoff-released:
	status=0; \
	$(MAKE) frozen-signoff || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) ring-eco-signoff || status=1; \
	exit $$status

signoff-derived:
	status=0; \
	$(MAKE) fast-signoff || status=1; \
	$(MAKE) five-slot-signoff || status=1; \
	$(MAKE) five-slot-metal-eco-signoff || status=1; \
	exit $$status

# The two later levels share the chain that ended first.
signoff-later:
	status=0; \
	$(MAKE) compact-signoff || status=1; \
	$(MAKE) low-power-signoff || status=1; \
	exit $$status

signoff:
	@mkdir -p build
	$(MAKE) THREADS=$(CHAIN_THREADS) signoff-released > build/signoff_released.log 2>&1 & released=$$!; \
	$(MAKE) THREADS=$(CHAIN_THREADS) signoff-derived > build/signoff_derived.log 2>&1 & derived=$$!; \
	$(MAKE) THREADS=$(CHAIN_THREADS) signoff-later > build/signoff_later.log 2>&1 & later=$$!; \
	wait $$released; released_status=$$?; \
	wait $$derived; derived_status=$$?; \
	wait $$later; later_status=$$?; \
	grep -h -E '^SIGNOFF |: (caught|MISSED)|^FAIL' build/signoff_released.log build/signoff_derived.log build/signoff_later.log; \
	echo "chains exit: released $$released_status, derived $$derived_status, later $$later_status"; \
	[ $$released_status -eq 0 ] && [ $$derived_status -eq 0 ] && [ $$later_status -eq 0 ]

# RECORD
# Rewrites the recorded figures of every level, after a change that moves
# them. The file is then committed with that change.
SIGNOFF_CONFIGS := jarnsaxa_dma jarnsaxa_dma_eco jarnsaxa_dma_ring_eco jarnsaxa_dma_fast jarnsaxa_dma_five_slot \
    jarnsaxa_dma_five_slot_metal_eco jarnsaxa_dma_compact jarnsaxa_dma_low_power
record: final views eco eco-views ring-eco ring-eco-views fast-views five-slot-views five-slot-metal-eco-views compact-views \
    low-power-views
	$(MAKE) build/eco/jarnsaxa_dma_eco.frozen.toml
	$(MAKE) $(RING_ECO) build/ring_eco/jarnsaxa_dma_ring_eco.frozen.toml
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$config.toml -j $(THREADS) --record || status=1; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)
