# SYNTHESIS
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTHESIS_VERSION = $(shell gatesyn --version 2>&1 | head -1)

# LAYOUT
LAYOUT = laypnr -exit
LAYOUT_VERSION = $(shell laypnr -version 2>&1 | head -1)

# SIMULATION AND EQUIVALENCE
SIMULATE = poppy
EQUIVALENCE = eqcheck
