# GATE EQUIVALENCE TRIAL
# Each gated SRAM wrapper against the ungated one as an equivalence, with
# the macro model as logic on both sides: the ungated wrapper as the
# reference, the gated one synthesized with its clock gate. The unknown
# read data of the ungated model is a don't care. Every job so far has
# ended with no answer (see README.rst), so the property checks of
# low_power/proofs.mk stand for this step and this target is a record.
GATE_EQUIVALENCE_DIR = $(shell mkdir -p $(LOW_POWER_BUILD) && realpath $(LOW_POWER_BUILD))/gate_equivalence
GATE_EQUIVALENCE_THREADS ?= 4
GATE_EQUIVALENCE_WRAPPERS := staging:sram_128x64:fakeram7_128x64 store:sram_256x128:fakeram_256x128 \
    scoreboard:regfile_128x64:fakeregfile_128x64
GATE_EQUIVALENCE_LIBERTY = $(filter-out $(KIT_LIBERTY)/fake%,$(filter-out %_SLVT_SS_nldm_%,$(SLOW_LIBERTY)))

define GATE_EQUIVALENCE_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/candidate.v', 'inputs/reference.v.boxes']
verilog_design1_top: NAME_reference
verilog_design2_top: NAME_candidate
liberty_files: [$(subst $(space),$(comma) ,$(strip $(GATE_EQUIVALENCE_LIBERTY)))]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: [clk]
constants: {test_enable: 0}
hints: ['inputs/stages']
budget_wall_s: 150
threads: $(GATE_EQUIVALENCE_THREADS)
report_json: report.json
endef
export GATE_EQUIVALENCE_JOB

.PHONY: low-power-gate-equivalence
low-power-gate-equivalence: $(LOW_POWER_SOURCE)/applied
	@status=0; \
	for wrapper in $(GATE_EQUIVALENCE_WRAPPERS); do \
	    name=$${wrapper%%:*}; module=$$(echo $$wrapper | cut -d: -f2); model=$${wrapper##*:}; \
	    work=$(GATE_EQUIVALENCE_DIR)/$$name; \
	    rm -rf $$work; mkdir -p $$work/inputs; \
	    gatesyn ref --top $${name}_reference -o $$work/inputs/reference.v --findings $$work/inputs/findings.txt \
	        low_power/proofs/equivalence/$${name}_reference.sv rtl/$$module.sv tb/models/$$model.sv \
	        > $$work/reference.log 2>&1 || status=1; \
	    SYNTH_OUTPUT=$$work/synthesis TOP=$${name}_candidate THREADS=$(GATE_EQUIVALENCE_THREADS) \
	        RTL_FILES="low_power/proofs/equivalence/$${name}_candidate.sv $(LOW_POWER_SOURCE)/rtl/$$module.sv \
	        $(LOW_POWER_SOURCE)/rtl/clock_gate.sv tb/models/$$model.sv" \
	        gatesyn tools/gate_model_synth.tcl > $$work/synthesis.log 2>&1 || status=1; \
	    cp $$work/synthesis/synth.v $$work/inputs/candidate.v; \
	    cp -r $$work/synthesis/stages $$work/inputs/stages; \
	    echo "$$GATE_EQUIVALENCE_JOB" | sed "s/NAME_/$${name}_/" > $$work/job.yaml; \
	    (cd $$work && eqcheck --config job.yaml > equivalence.log 2>&1) || status=1; \
	    echo "$$name: $$(grep -o 'Verdict: .*' $$work/equivalence.log | cut -c1-160)"; \
	done; \
	exit $$status
