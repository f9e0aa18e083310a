BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
KEYS := $(BUILD)/keys
SCAN_DIR ?= $(BUILD)/scan
THREADS ?= 8
export THREADS RESULTS REPORTS

-include tools/tools.mk
-include tb/tb.mk
-include model/model.mk
-include checks/checks.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv)

.PHONY: synth floorplan scan grid place ci-flow picture power-sources clean-flow FORCE
synth: $(RESULTS)/synth.v
floorplan: $(RESULTS)/floorplan.odb
scan: $(RESULTS)/scan.odb
grid: $(RESULTS)/grid.odb
place: $(RESULTS)/place.odb

# STAGE KEYS
# Each stage has a key made from the contents of its inputs and the key of
# the stage before it. A key file is rewritten only when that content
# changes, so a stage runs again after a real change and never after a
# checkout that only touched dates.
$(KEYS)/synth.key: $(RTL_FILES) tools/synth.tcl flow/constraints/func.sdc
$(KEYS)/floorplan.key: $(KEYS)/synth.key flow/settings.tcl flow/scripts/platform.tcl \
    flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl flow/mesh_stop_ports.txt
$(KEYS)/scan.key: $(KEYS)/floorplan.key flow/scripts/scan.tcl flow/scripts/scan_swap.tcl $(SCAN_DIR)/synchronizers.txt
$(KEYS)/grid.key: $(KEYS)/scan.key flow/scripts/pdn.tcl
$(KEYS)/place.key: $(KEYS)/grid.key flow/scripts/place.tcl flow/constraints/func.sdc \
    flow/scripts/scan_stitch.tcl

$(KEYS)/%.key: FORCE
	@mkdir -p $(@D)
	@(echo '$(SYNTHESIZE) $(SYNTHESIS_VERSION) $(LAYOUT) $(LAYOUT_VERSION)'; cat $(filter-out FORCE,$^)) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(RESULTS)/synth.v: $(KEYS)/synth.key
	@mkdir -p $(RESULTS)/synthesis $(LOGS) $(REPORTS)
	SYNTH_OUTPUT=$(RESULTS)/synthesis RTL_FILES="$(RTL_FILES)" SDC_FILE=flow/constraints/func.sdc \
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

# PICTURE
picture: $(REPORTS)/place.png
$(REPORTS)/place.png: $(RESULTS)/place.odb
	DEF=$(RESULTS)/place.def IMAGE=$@ IMAGE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/scripts/picture.tcl > $(LOGS)/picture.log 2>&1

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

clean-flow:
	rm -rf $(BUILD)
