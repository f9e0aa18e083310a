# A level's bench comes from its own design.json, for example
# make bench BENCH_DESIGN=five_slot/design.json BENCH_BUILD=build/five_slot/tb
BENCH_DESIGN ?= design.json
BENCH_BUILD ?= build/tb
BENCH_TOP := jarnsaxa_dma_tb
comma := ,
bench_entry = $(shell python3 -c 'import json; bench = json.load(open("$(BENCH_DESIGN)"))["bench"]; $(1)')
BENCH_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_DESIGN)"))["files"]))')
BENCH_FILES := $(call bench_entry,print(" ".join(bench["files"])))
BENCH_INCLUDES := $(call bench_entry,print(" ".join(bench["inc"])))
BENCH_DEFINES := $(call bench_entry,print(" ".join("+define+%s=%s" % item for item in (bench.get("defines") or {}).items())))
BENCH_DUT := $(call bench_entry,print((bench.get("defines") or {}).get("DUT_MODULE"$(comma) "jarnsaxa_dma")))
BENCH_SLOTS := $(call bench_entry,print(" ".join(word for word in bench["plusargs"][0].split() if word.startswith("+slots="))))
BENCH_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
    $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("$(BENCH_DESIGN)"))["clocks"][0]["period_ns"])')
BENCH_SEEDS := 1 2 3

-include tools/sim.mk

.PHONY: bench bench-four-state bench-random-start xcheck xcheck-negative

# BENCH RUNS
# One run for each plusargs entry of design.json, as sign-off runs them.
$(BENCH_BUILD)/verilator/bench: $(BENCH_RTL_FILES) $(BENCH_FILES) $(wildcard $(addsuffix /*.svh,$(BENCH_INCLUDES))) $(BENCH_DESIGN)
	@mkdir -p $(@D)
	$(call verilate_bench,$(@D),$(BENCH_TOP),$(BENCH_DEFINES) $(BENCH_RTL_FILES) $(BENCH_FILES)) > $(BENCH_BUILD)/verilate.log 2>&1

$(BENCH_BUILD)/runs.txt: $(BENCH_DESIGN)
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("$(BENCH_DESIGN)"))["bench"]["plusargs"]))' > $@

bench: $(BENCH_BUILD)/verilator/bench $(BENCH_BUILD)/runs.txt
	@failed=0; \
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | sed 's/+//g; s/ /,/g'); \
	    $< $$arguments +period_ns=$(BENCH_PERIOD) > $(BENCH_BUILD)/$$name.log 2>&1; \
	    if grep -q '^BENCH PASS$$' $(BENCH_BUILD)/$$name.log && ! grep -q 'BENCH FAIL' $(BENCH_BUILD)/$$name.log; then \
	        echo "pass $$name"; \
	    else \
	        echo "FAIL $$name ($(BENCH_BUILD)/$$name.log)"; failed=1; \
	    fi; \
	    grep '^FIGURE' $(BENCH_BUILD)/$$name.log || true; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed

# FOUR-STATE RUNS
bench-four-state: $(BENCH_BUILD)/runs.txt
	@failed=0; \
	while read -r arguments; do \
	    name=$$(echo "$$arguments" | sed 's/+//g; s/ /,/g'); \
	    if $(call four_state_run,$(BENCH_TOP),$(BENCH_DEFINES) $(RTL_FILES) $(BENCH_FILES),$$arguments,1) \
	        > $(BENCH_BUILD)/four_state_$$name.log 2>&1; then \
	        echo "pass $$name"; \
	    else \
	        echo "FAIL $$name ($(BENCH_BUILD)/four_state_$$name.log)"; failed=1; \
	    fi; \
	done < $(BENCH_BUILD)/runs.txt; \
	exit $$failed

# Both resets from random start states of the whole block
bench-random-start:
	@mkdir -p $(BENCH_BUILD)
	@failed=0; \
	for seed in $(BENCH_SEEDS); do \
	    if $(call random_start_run,$(BENCH_TOP),$(BENCH_DEFINES) $(RTL_FILES) $(BENCH_FILES),+test=both_resets +seed=$$seed $(BENCH_SLOTS),$$seed,$(BENCH_DUT)) \
	        > $(BENCH_BUILD)/random_start_$$seed.log 2>&1; then \
	        echo "pass both_resets from random start $$seed"; \
	    else \
	        echo "FAIL both_resets from random start $$seed ($(BENCH_BUILD)/random_start_$$seed.log)"; failed=1; \
	    fi; \
	done; \
	exit $$failed

# No control output is unknown after reset, with every memory starting unknown
xcheck:
	@mkdir -p $(BENCH_BUILD)
	$(call four_state_run,$(BENCH_TOP),$(BENCH_DEFINES) $(RTL_FILES) $(BENCH_FILES),+test=xcheck $(BENCH_SLOTS),1) > $(BENCH_BUILD)/xcheck.log 2>&1
	@grep -q '^BENCH PASS$$' $(BENCH_BUILD)/xcheck.log
	@echo "xcheck passed"

# The same run on a stand-in whose remap_valid is unknown after reset must fail.
# The stand-in has no macros, but the staging model's file stays for the
# package of stored faults that the tests call.
xcheck-negative:
	@mkdir -p $(BENCH_BUILD)
	@if $(call four_state_run,$(BENCH_TOP),tests/cases/xcheck_unknown_valid.sv $(BENCH_FILES),+test=xcheck,1) \
	    > $(BENCH_BUILD)/xcheck_negative.log 2>&1; then \
	    echo "xcheck passed a block with an unknown valid"; exit 1; \
	fi
	@grep -q 'control output unknown after reset' $(BENCH_BUILD)/xcheck_negative.log
	@echo "xcheck failed on the bad input, as it must"
