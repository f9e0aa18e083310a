# EQUIVALENCE
# The placed netlist, less the scan outputs, against the RTL. The checker
# refuses paths through links and inputs in its own folder, so it runs in
# the real path of the build folder with its inputs one folder below.
# Both clocks are listed, so glitches and crossings are left unchecked.
EQUIVALENCE_DIR = $(shell mkdir -p $(BUILD) && realpath $(BUILD))/equivalence
EQUIVALENCE_INPUTS = $(EQUIVALENCE_DIR)/inputs

# A unique or parallel case goes into the reference as x wherever two of
# its items match. Under golden_x free the proof then has to show those
# states unreachable, which it did not do within the budget for the
# scoreboard's case, so the RTL keeps to plain case statements.
comma := ,
space := $(subst ,, )
define EQUIVALENCE_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: $(TOP)
verilog_design2_top: $(TOP)
liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBERTY)))]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_core, clk_ring]
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_ring_n: 0}
reset_cycles: 4
hints: ['inputs/stages']
budget_wall_s: 480
threads: $(THREADS)
report_json: report.json
endef
export EQUIVALENCE_JOB

.PHONY: equivalence
equivalence: $(RESULTS)/place.odb
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_INPUTS)
	$(LAYOUT) flow/scripts/netlist.tcl > $(LOGS)/netlist.log 2>&1
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	    --findings $(EQUIVALENCE_INPUTS)/findings.txt -o $(EQUIVALENCE_INPUTS)/reference.v $(RTL_FILES) \
	    > $(LOGS)/reference.log 2>&1
	cp $(RESULTS)/place_functional.v $(EQUIVALENCE_INPUTS)/netlist.v
	cp -r $(RESULTS)/synthesis/stages $(EQUIVALENCE_INPUTS)/stages
	echo "$$EQUIVALENCE_JOB" > $(EQUIVALENCE_DIR)/job.yaml
	cd $(EQUIVALENCE_DIR) && eqcheck --config job.yaml > $(abspath $(LOGS))/equivalence.log 2>&1

# LATE CHANGE
# The changed synthesis against the patched RTL, and the ECO layout against
# that synthesis, both without the scan outputs. The second job compares two
# netlists, so it needs the macros' boxes of the first and no hints.
ECO_EQUIVALENCE_DIR = $(shell mkdir -p $(ECO_BUILD) && realpath $(ECO_BUILD))/equivalence

define ECO_EQUIVALENCE_JOB
input_paths:
  - ['inputs/golden.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: jarnsaxa_dma
verilog_design2_top: jarnsaxa_dma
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
export ECO_EQUIVALENCE_JOB

.PHONY: eco-equivalence eco-equivalence-synth eco-equivalence-final
eco-equivalence: eco-equivalence-synth eco-equivalence-final

eco-equivalence-synth: $(ECO_BUILD)/synth/synth.v
	rm -rf $(ECO_EQUIVALENCE_DIR)/synth
	mkdir -p $(ECO_EQUIVALENCE_DIR)/synth/inputs $(ECO_BUILD)/logs
	gatesyn ref --top jarnsaxa_dma $(addprefix --lib ,$(SLOW_LIBERTY)) --remove-port scan_out \
	    --findings $(ECO_EQUIVALENCE_DIR)/synth/inputs/findings.txt -o $(ECO_EQUIVALENCE_DIR)/synth/inputs/golden.v \
	    $(ECO_RTL_FILES) > $(ECO_BUILD)/logs/reference.log 2>&1
	mv $(ECO_EQUIVALENCE_DIR)/synth/inputs/golden.v.boxes $(ECO_EQUIVALENCE_DIR)/synth/inputs/reference.v.boxes
	NETLIST_SOURCE=$(ECO_BUILD)/synth/synth.v NETLIST_OUTPUT=$(ECO_EQUIVALENCE_DIR)/synth/inputs/candidate.v \
	    $(LAYOUT) eco/netlist.tcl > $(ECO_BUILD)/logs/synth_functional.log 2>&1
	cp -r $(ECO_BUILD)/synth/stages $(ECO_EQUIVALENCE_DIR)/synth/inputs/stages
	(echo "$$ECO_EQUIVALENCE_JOB"; echo "hints: ['inputs/stages']") > $(ECO_EQUIVALENCE_DIR)/synth/job.yaml
	cd $(ECO_EQUIVALENCE_DIR)/synth && eqcheck --config job.yaml > $(abspath $(ECO_BUILD))/logs/equivalence_synth.log 2>&1

eco-equivalence-final: $(ECO_RESULTS)/route.odb eco-equivalence-synth
	rm -rf $(ECO_EQUIVALENCE_DIR)/final
	mkdir -p $(ECO_EQUIVALENCE_DIR)/final/inputs
	cp $(ECO_EQUIVALENCE_DIR)/synth/inputs/candidate.v $(ECO_EQUIVALENCE_DIR)/final/inputs/golden.v
	cp $(ECO_EQUIVALENCE_DIR)/synth/inputs/reference.v.boxes $(ECO_EQUIVALENCE_DIR)/final/inputs/
	NETLIST_SOURCE=$(ECO_RESULTS)/route.odb NETLIST_OUTPUT=$(ECO_EQUIVALENCE_DIR)/final/inputs/candidate.v \
	    $(LAYOUT) eco/netlist.tcl > $(ECO_BUILD)/logs/final_functional.log 2>&1
	echo "$$ECO_EQUIVALENCE_JOB" > $(ECO_EQUIVALENCE_DIR)/final/job.yaml
	cd $(ECO_EQUIVALENCE_DIR)/final && eqcheck --config job.yaml > $(abspath $(ECO_BUILD))/logs/equivalence_final.log 2>&1
