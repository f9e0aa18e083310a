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
# GATE_BENCH_SIM runs a netlist under a level's bench, with a second top
# beside it: top, second top, include folders, files, plusargs, threads.
GATE_BENCH_SIM = $(SIMULATE) sim -nospecify --timescale 1ns/1ps --seed 1 --threads $(6) $(addprefix -I,$(3)) \
    --top $(1) --top $(2) $(4) $(5)
EQUIVALENCE = eqcheck

# LIBERTY
# Slow corner, every threshold flavour and the SRAM macros. Synthesis reads
# the low and regular ones alone, and repair may add super-low ones.
KIT_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
    $(foreach macro,fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(KIT_LIBERTY)/$(macro).lib)

include tools/equivalence.mk
include tools/gate_equivalence.mk
