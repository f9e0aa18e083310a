# MACRO CLOCK PULSES
# The locked bench's sustained workload on a netlist of the low-power part,
# four-state, with a monitor beside it that counts each macro clock pin's
# pulses against the clk_core edges that its enable allows.
PULSE_NETLIST ?= build/low_power/results/final.v
PULSE_DIR := build/low_power/pulses
PULSE_DESIGN := low_power/design.json
PULSE_THREADS ?= 4

pulse_bench = $(shell python3 -c 'import json; bench = json.load(open("$(PULSE_DESIGN)"))["bench"]; $(1)')
PULSE_BENCH_TOP = $(call pulse_bench,print(bench["top"]))
PULSE_BENCH_FILES = $(call pulse_bench,print(" ".join(bench["files"])))
PULSE_BENCH_INCLUDES = $(call pulse_bench,print(" ".join(bench["inc"])))
PULSE_BENCH_DEFINES = $(call pulse_bench,print(" ".join("+define+%s=%s" % item for item in (bench.get("defines") or {}).items())))
PULSE_WORKLOAD = $(call pulse_bench,print(bench["plusargs"][0]))

# Low and super-low Vt cells run on the kit's regular Vt models.
pulse_cells = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
pulse_models = $(PULSE_DIR)/cell_aliases.v $(wildcard $(pulse_cells)/asap7sc7p5t_*.v) $(pulse_cells)/empty.v

$(PULSE_DIR)/cell_aliases.v: checks/cell_aliases.py
	@mkdir -p $(@D)
	python3 checks/cell_aliases.py $(pulse_cells)/asap7sc7p5t_*.v > $@

# folder, netlist
pulse_run = python3 low_power/pulse_count.py probe --netlist $(2) --design $(PULSE_DESIGN) --output $(1) && \
    { $(call GATE_BENCH_SIM,$(PULSE_BENCH_TOP),pulse_probe,$(PULSE_BENCH_INCLUDES),$(PULSE_BENCH_DEFINES) \
        $(PULSE_BENCH_FILES) low_power/pulse_monitor.sv $(1)/pulse_probe.sv $(2) $(pulse_models),$(PULSE_WORKLOAD),$(PULSE_THREADS)) \
        > $(1)/workload.log 2>&1; echo $$? > $(1)/workload.status; }

# folder, expectation
pulse_judge = python3 low_power/pulse_count.py judge --pins $(1)/pins.tsv --log $(1)/workload.log \
    --status $(1)/workload.status $(2) > $(1)/pulses.txt

.PHONY: low-power-pulses low-power-pulses-negative

low-power-pulses: build/low_power/source/applied $(PULSE_NETLIST) $(PULSE_DIR)/cell_aliases.v
	@mkdir -p $(PULSE_DIR)
	$(call pulse_run,$(PULSE_DIR),$(PULSE_NETLIST))
	@$(call pulse_judge,$(PULSE_DIR)); status=$$?; cat $(PULSE_DIR)/pulses.txt; exit $$status

# BAD INPUTS
# The store's gate held open must fail on the store's pin alone, for its
# excess, and a scoreboard write gate tied unknown on its own pin alone, for
# the unknown clock.
pulse_negative = $(PULSE_DIR)/negative
PULSE_HELD_PIN := fakeram_256x128/clk
PULSE_UNKNOWN_PIN := u_batch_engine.u_scoreboard.g_bank[1].u_bank.u_regfile.u_macro/wclk

low-power-pulses-negative: build/low_power/source/applied $(PULSE_NETLIST) $(PULSE_DIR)/cell_aliases.v
	@mkdir -p $(pulse_negative)/held_open $(pulse_negative)/unknown
	python3 low_power/pulse_count.py tie-gate --netlist $(PULSE_NETLIST) --design $(PULSE_DESIGN) \
	    --pin '$(PULSE_HELD_PIN)' --value 1 --output $(pulse_negative)/held_open/netlist.v
	$(call pulse_run,$(pulse_negative)/held_open,$(pulse_negative)/held_open/netlist.v)
	python3 low_power/pulse_count.py tie-gate --netlist $(PULSE_NETLIST) --design $(PULSE_DESIGN) \
	    --pin '$(PULSE_UNKNOWN_PIN)' --value x --output $(pulse_negative)/unknown/netlist.v
	$(call pulse_run,$(pulse_negative)/unknown,$(pulse_negative)/unknown/netlist.v)
	@status=0; \
	$(call pulse_judge,$(pulse_negative)/held_open,--expect-excess '$(PULSE_HELD_PIN)') || status=1; \
	grep -v '^ok ' $(pulse_negative)/held_open/pulses.txt; \
	$(call pulse_judge,$(pulse_negative)/unknown,--expect-unknown '$(PULSE_UNKNOWN_PIN)') || status=1; \
	grep -v '^ok ' $(pulse_negative)/unknown/pulses.txt; \
	exit $$status
