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

# LOW-POWER PART AGAINST THE RING CHANGE
# The patched RTL against the ring change's RTL with the SRAM wrappers as
# black boxes. The checker takes a netlist as its candidate, so a synthesis
# of the patched RTL that keeps the wrappers as boxes is proved equal to the
# patched RTL first, and the same netlist to the ring change's RTL second.
# For the second job the gates' new box pins (clock_enable, test_enable)
# come off a copy of the netlist, since the released wrappers lack them and
# the checker refuses a pin that is open in the golden: what drives them is
# the patched RTL's, as the first job shows, and the wrappers' property
# proofs and the pulse count cover what they do.
LOW_POWER_RTL_EQUIVALENCE_DIR = $(shell mkdir -p $(LOW_POWER_BUILD) && realpath $(LOW_POWER_BUILD))/rtl_equivalence
LOW_POWER_RING_SOURCE := $(LOW_POWER_BUILD)/ring_source
LOW_POWER_RING_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/ring_design.json"))["files"]))' \
    | sed 's|build/ring_eco/source/|$(LOW_POWER_RING_SOURCE)/|g')
LOW_POWER_BOXES := sram_128x64 sram_256x128 regfile_128x64
LOW_POWER_BOX_PINS := 39

define LOW_POWER_RTL_JOB
verilog_design2_top: jarnsaxa_dma_low_power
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
export LOW_POWER_RTL_JOB

.PHONY: low-power-rtl-equivalence
$(LOW_POWER_RING_SOURCE)/applied: $(KEYS)/low_power_source.key
	rm -rf $(LOW_POWER_RING_SOURCE)
	mkdir -p $(LOW_POWER_RING_SOURCE)
	cp -r rtl tb $(LOW_POWER_RING_SOURCE)/
	for patch in eco/rresp_failure.patch eco/ring_rate.patch; do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(LOW_POWER_RING_SOURCE) < $$patch || exit 1; \
	done
	touch $@

low-power-rtl-equivalence: $(LOW_POWER_SOURCE)/applied $(LOW_POWER_RING_SOURCE)/applied
	rm -rf $(LOW_POWER_RTL_EQUIVALENCE_DIR)
	mkdir -p $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/inputs $(LOW_POWER_RTL_EQUIVALENCE_DIR)/ring/inputs $(LOW_POWER_BUILD)/logs
	gatesyn --top jarnsaxa_dma_low_power $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --blackbox ,$(LOW_POWER_BOXES)) \
	    --threads $(THREADS) --same-polarity --stages $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/inputs/stages \
	    -o $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/inputs/netlist.v $(LOW_POWER_RTL_FILES) \
	    > $(LOW_POWER_BUILD)/logs/rtl_equivalence_synth.log 2>&1
	gatesyn ref --top jarnsaxa_dma_low_power $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --blackbox ,$(LOW_POWER_BOXES)) \
	    --findings $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/inputs/findings.txt \
	    -o $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/inputs/golden.v $(LOW_POWER_RTL_FILES) \
	    > $(LOW_POWER_BUILD)/logs/rtl_equivalence_patched.log 2>&1
	gatesyn ref --top jarnsaxa_dma $(addprefix --lib ,$(SLOW_LIBERTY)) $(addprefix --blackbox ,$(LOW_POWER_BOXES)) \
	    --findings $(LOW_POWER_RTL_EQUIVALENCE_DIR)/ring/inputs/findings.txt \
	    -o $(LOW_POWER_RTL_EQUIVALENCE_DIR)/ring/inputs/golden.v $(LOW_POWER_RING_FILES) \
	    > $(LOW_POWER_BUILD)/logs/rtl_equivalence_ring.log 2>&1
	sed -E '/^ +\.(clock_enable|test_enable)\(.*\),$$/d' $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/inputs/netlist.v \
	    > $(LOW_POWER_RTL_EQUIVALENCE_DIR)/ring/inputs/netlist.v
	removed=$$(( $$(wc -l < $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/inputs/netlist.v) \
	    - $$(wc -l < $(LOW_POWER_RTL_EQUIVALENCE_DIR)/ring/inputs/netlist.v) )); \
	echo "box pins taken off: $$removed"; [ $$removed -eq $(LOW_POWER_BOX_PINS) ]
	cp -r $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/inputs/stages $(LOW_POWER_RTL_EQUIVALENCE_DIR)/ring/inputs/stages
	(echo "input_paths:"; \
	 echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
	 echo "  - ['inputs/netlist.v', 'inputs/golden.v.boxes']"; \
	 echo "verilog_design1_top: jarnsaxa_dma_low_power"; \
	 echo "$$LOW_POWER_RTL_JOB") > $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched/job.yaml
	(echo "input_paths:"; \
	 echo "  - ['inputs/golden.v', 'inputs/golden.v.boxes']"; \
	 echo "  - ['inputs/netlist.v', 'inputs/golden.v.boxes']"; \
	 echo "verilog_design1_top: jarnsaxa_dma"; \
	 echo "$$LOW_POWER_RTL_JOB") > $(LOW_POWER_RTL_EQUIVALENCE_DIR)/ring/job.yaml
	cd $(LOW_POWER_RTL_EQUIVALENCE_DIR)/patched && eqcheck --config job.yaml > $(abspath $(LOW_POWER_BUILD))/logs/rtl_equivalence_patched_job.log 2>&1
	cd $(LOW_POWER_RTL_EQUIVALENCE_DIR)/ring && eqcheck --config job.yaml > $(abspath $(LOW_POWER_BUILD))/logs/rtl_equivalence_ring_job.log 2>&1
	@grep -h 'Verdict' $(LOW_POWER_BUILD)/logs/rtl_equivalence_patched_job.log $(LOW_POWER_BUILD)/logs/rtl_equivalence_ring_job.log
