# TESTBENCH SIMULATION
# The two-state bench is the one sign-off builds. The four-state runs use
# the simulator of tools.mk, with memories and registers starting unknown.
VERILATOR = verilator

BENCH_COMMON = --timescale 1ns/1ps $(addprefix -I,$(BENCH_INCLUDES)) $(addprefix -v ,$(BENCH_CELL_MODELS))

# folder, top, files
verilate_bench = $(VERILATOR) --binary --timing --build-jobs $(THREADS) -Wno-fatal -Wno-lint -Wno-style \
    $(BENCH_COMMON) --top $(2) -Mdir $(1) -o bench $(3)

# top, files, plusargs, seed
four_state_run = $(SIMULATE) sim $(BENCH_COMMON) --top $(1) --seed $(4) $(2) $(3)

# top, files, plusargs, seed, module that starts from random two-state values
random_start_run = $(SIMULATE) sim $(BENCH_COMMON) --two-state=random:$(4) --two-state-module $(5) \
    --top $(1) --seed $(4) $(2) $(3)
