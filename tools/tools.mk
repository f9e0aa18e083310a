# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version 2>&1 | head -1)

# LAYOUT
LAYOUT = laypnr -exit
LAYOUT_VERSION = $(shell laypnr -version 2>&1 | head -1)

# SIMULATION AND EQUIVALENCE
# GATE_SIM runs a netlist without timing from its cell models: top, files, plusargs.
SIMULATE = poppy
GATE_SIM = $(SIMULATE) sim -nospecify --seed 1 --top $(1) $(2) $(3)
EQUIVALENCE = eqcheck

# LIBERTY
# Slow corner, low and regular threshold cells and the SRAM macros, as the
# synthesis script reads them.
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT RVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeregfile_128x64,$(KIT_LIBERTY)/$(macro).lib)

# EQUIVALENCE
# The placed netlist, less the scan outputs, against the RTL. The checker
# refuses paths through links and inputs in its own folder, so it runs in
# the real path of the build folder with its inputs one folder below.
# Both clocks are listed, so glitches and crossings are left unchecked.
comma := ,
space := $(subst ,, )
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
.PHONY: equivalence
equivalence: $(RESULTS)/place.odb
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	$(LAYOUT) flow/scripts/netlist.tcl > $(LOGS)/netlist.log 2>&1
	gatesyn ref --top jarnsaxa_dma $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) \
	    > $(LOGS)/reference.log 2>&1
	cp $(RESULTS)/place_functional.v $(EQUIVALENCE_DIR)/inputs/netlist.v
	cp -r $(RESULTS)/synthesis/stages $(EQUIVALENCE_DIR)/inputs/stages
	( echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: jarnsaxa_dma"; \
	  echo "verilog_design2_top: jarnsaxa_dma"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_ring]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_ring_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "budget_wall_s: 480"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json" ) > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > $(abspath $(LOGS))/equivalence.log 2>&1
