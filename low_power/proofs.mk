# GATE PROOFS
# Each gated SRAM wrapper of the low-power part against the ungated one,
# with the macro models and the kit's clock gate model as logic, and the
# busy levels of the staging banks in copy control, by property checks.
# tools/README.rst gives the reason the property checker runs this step.
LOW_POWER_PROOFS := $(LOW_POWER_BUILD)/proofs
PROOF_INPUTS := $(LOW_POWER_PROOFS)/inputs
PROOF_JOBS ?= 4
SBY ?= sby
KIT_SEQUENTIAL_MODEL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Proof name and the patched file that it reads
GATE_PROOFS := staging_gate:sram_128x64 store_gate:sram_256x128 scoreboard_gate:regfile_128x64 bank_busy:copy_control

.PHONY: low-power-gate-proofs low-power-gate-proofs-negative

# PROOF INPUTS
# The clock gate cell without its timing checks, and each ungated wrapper
# under a name of its own beside the gated one.
$(PROOF_INPUTS)/gate_cell.sv: low_power/proofs/gate_cell.py
	@mkdir -p $(@D)
	python3 low_power/proofs/gate_cell.py $(KIT_SEQUENTIAL_MODEL) ICGx1_ASAP7_75t_R $@

$(PROOF_INPUTS)/reference_%.sv: rtl/%.sv
	@mkdir -p $(@D)
	sed 's/^module $*\b/module reference_$*/' $< > $@
	grep -q '^module reference_$* ' $@

proof_inputs = $(PROOF_INPUTS)/gate_cell.sv $(addprefix $(PROOF_INPUTS)/reference_,sram_128x64.sv sram_256x128.sv regfile_128x64.sv)

# run_proof: proof name, file under proof, work folder prefix, tasks
run_proof = PROOF_DESIGN=$(2) LOW_POWER_RTL=$(LOW_POWER_SOURCE)/rtl PROOF_INPUTS=$(abspath $(PROOF_INPUTS)) \
    $(SBY) -f -j $(PROOF_JOBS) --prefix $(3) low_power/proofs/$(1).sby $(4) > $(3).log 2>&1

# Each task's line from the proof's log: work folder and result
proof_results = sed -n "s|.*\[$(1)_\([a-z]*\)\] DONE (\([A-Z]*\).*|    \1 \2|p" $(1).log

# PROOFS
# Every task of every proof must pass. A failed, undecided or timed-out
# task, or one that did not run, fails the target.
low-power-gate-proofs: $(LOW_POWER_SOURCE)/applied $(proof_inputs)
	@mkdir -p $(LOW_POWER_PROOFS)
	@status=0; \
	for proof in $(GATE_PROOFS); do \
	    name=$${proof%%:*}; \
	    start=$$(date +%s); \
	    if $(call run_proof,$$name,$(LOW_POWER_SOURCE)/rtl/$${proof##*:}.sv,$(LOW_POWER_PROOFS)/$${name}); then \
	        result=pass; \
	    else \
	        result=FAIL; status=1; \
	    fi; \
	    echo "$$name: $$result ($$(( $$(date +%s) - start )) s)"; \
	    $(call proof_results,$(LOW_POWER_PROOFS)/$${name}); \
	done; \
	exit $$status

# BAD INPUTS
# Each case must fail the named task with a counterexample. A pass, an
# undecided proof or a run that stops with an error fails the target.
GATE_PROOF_CASES := store_gate:pulses:store_gate_open store_gate:data:store_gate_on_write \
    staging_gate:pulses:staging_gate_on_write staging_gate:data:staging_gate_on_write \
    scoreboard_gate:pulses:scoreboard_gates_swapped scoreboard_gate:data:scoreboard_gates_swapped \
    bank_busy:prove:bank_busy_full_only

$(LOW_POWER_PROOFS)/cases/bank_busy_full_only.sv: tests/cases/bank_busy_full_only.patch $(LOW_POWER_SOURCE)/applied
	@mkdir -p $(@D)
	patch --batch --quiet --fuzz=0 -o - $(LOW_POWER_SOURCE)/rtl/copy_control.sv $< > $@

low-power-gate-proofs-negative: $(LOW_POWER_SOURCE)/applied $(proof_inputs) $(LOW_POWER_PROOFS)/cases/bank_busy_full_only.sv
	@status=0; \
	for case in $(GATE_PROOF_CASES); do \
	    name=$${case%%:*}; task=$$(echo $$case | cut -d: -f2); input=$${case##*:}; \
	    design=tests/cases/$$input.sv; \
	    [ -f $$design ] || design=$(LOW_POWER_PROOFS)/cases/$$input.sv; \
	    work=$(LOW_POWER_PROOFS)/cases/$${input}_$$task; \
	    $(call run_proof,$$name,$$design,$$work,$$task); \
	    code=$$?; \
	    failed=$$(grep -o 'Assert failed in [^ ]* [^ ]*' $$work.log | head -1); \
	    if [ $$code -eq 2 ] && [ -n "$$failed" ]; then \
	        echo "ok    $$input fails $$name $$task: $$failed"; \
	    else \
	        echo "FAIL  $$input on $$name $$task ended with status $$code, not with a counterexample"; status=1; \
	    fi; \
	done; \
	exit $$status
