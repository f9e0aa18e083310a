# METAL-ONLY CHANGE: EQUIVALENCE
# The patched RTL against its synthesis and against the netlist of the
# metal-only layout, and that netlist against the synthesis. Scan outputs
# are left out and scan_en is held low, as for the other levels. The
# checker runs in the real path with its inputs one folder below.
METAL_EQUIVALENCE_DIR = $(shell mkdir -p $(METAL_BUILD) && realpath $(METAL_BUILD))/equivalence
METAL_REFERENCE = gatesyn ref --top jarnsaxa_dma_five_slot $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out

define METAL_EQUIVALENCE_JOB
input_paths:
  - ['inputs/golden.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: jarnsaxa_dma_five_slot
verilog_design2_top: jarnsaxa_dma_five_slot
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_ring]
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_ring_n: 0}
reset_cycles: 4
budget_wall_s: 480
threads: $(THREADS)
report_json: report.json
endef
export METAL_EQUIVALENCE_JOB

# Folder, golden, candidate and hints of one job.
define metal_equivalence
	rm -rf $(METAL_EQUIVALENCE_DIR)/$(1)
	mkdir -p $(METAL_EQUIVALENCE_DIR)/$(1)/inputs $(METAL_LOGS)
	cp $(2) $(METAL_EQUIVALENCE_DIR)/$(1)/inputs/golden.v
	cp $(METAL_EQUIVALENCE_DIR)/reference/reference.v.boxes $(METAL_EQUIVALENCE_DIR)/$(1)/inputs/
	cp $(3) $(METAL_EQUIVALENCE_DIR)/$(1)/inputs/candidate.v
	$(if $(4),cp -r $(4) $(METAL_EQUIVALENCE_DIR)/$(1)/inputs/stages)
	(echo "$$METAL_EQUIVALENCE_JOB"; $(if $(4),echo "hints: ['inputs/stages']",true)) > $(METAL_EQUIVALENCE_DIR)/$(1)/job.yaml
	cd $(METAL_EQUIVALENCE_DIR)/$(1) && eqcheck --config job.yaml > $(abspath $(METAL_LOGS))/equivalence_$(1).log 2>&1
endef

.PHONY: five-slot-metal-eco-equivalence five-slot-metal-eco-equivalence-synth \
    five-slot-metal-eco-equivalence-final five-slot-metal-eco-equivalence-netlists five-slot-metal-eco-reference
five-slot-metal-eco-equivalence: five-slot-metal-eco-equivalence-synth five-slot-metal-eco-equivalence-final \
    five-slot-metal-eco-equivalence-netlists

five-slot-metal-eco-reference: $(METAL_BUILD)/synth/synth.v $(METAL_RESULTS)/route.odb
	rm -rf $(METAL_EQUIVALENCE_DIR)/reference
	mkdir -p $(METAL_EQUIVALENCE_DIR)/reference $(METAL_LOGS)
	$(METAL_REFERENCE) --findings $(METAL_EQUIVALENCE_DIR)/reference/findings.txt \
	    -o $(METAL_EQUIVALENCE_DIR)/reference/reference.v $(METAL_RTL_FILES) > $(METAL_LOGS)/reference.log 2>&1
	NETLIST_SOURCE=$(METAL_BUILD)/synth/synth.v NETLIST_OUTPUT=$(METAL_EQUIVALENCE_DIR)/reference/synth_functional.v \
	    $(METAL_SETTINGS) $(LAYOUT) eco/metal_netlist.tcl > $(METAL_LOGS)/synth_functional.log 2>&1
	NETLIST_SOURCE=$(METAL_RESULTS)/route.odb NETLIST_OUTPUT=$(METAL_EQUIVALENCE_DIR)/reference/final_functional.v \
	    $(METAL_SETTINGS) $(LAYOUT) eco/metal_netlist.tcl > $(METAL_LOGS)/final_functional.log 2>&1

five-slot-metal-eco-equivalence-synth: five-slot-metal-eco-reference
	$(call metal_equivalence,synth,$(METAL_EQUIVALENCE_DIR)/reference/reference.v,$(METAL_EQUIVALENCE_DIR)/reference/synth_functional.v,$(METAL_BUILD)/synth/stages)

five-slot-metal-eco-equivalence-final: five-slot-metal-eco-reference
	$(call metal_equivalence,final,$(METAL_EQUIVALENCE_DIR)/reference/reference.v,$(METAL_EQUIVALENCE_DIR)/reference/final_functional.v,$(METAL_BUILD)/synth/stages)

five-slot-metal-eco-equivalence-netlists: five-slot-metal-eco-reference
	$(call metal_equivalence,netlists,$(METAL_EQUIVALENCE_DIR)/reference/synth_functional.v,$(METAL_EQUIVALENCE_DIR)/reference/final_functional.v,)
