# SETTINGS
SCAN_DIR ?= build/scan
CHECK_DIR ?= build/scan
SCAN_CHAIN_LIST ?= $(SCAN_DIR)/chains.tsv
SCAN_SYNCHRONIZERS ?= $(SCAN_DIR)/synchronizers.txt
CHECK_SYNTH_NETLIST ?= build/flow/results/synth.v
CHECK_PLACED_DATABASE ?= build/flow/results/place.odb
CHECK_ROUTED_DATABASE ?= build/flow/results/route.odb
CHECK_FINAL_NETLIST ?= $(CHECK_DIR)/placed.v
# The clock check reads these parasitics where given, and extracts its own
# otherwise.
CHECK_SPEF ?=
RTL_FILES ?= $(wildcard rtl/*.sv)
YOSYS ?= yosys
PYTHON ?= python3

kit_libraries = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
macro_models = $(wildcard tb/models/*.sv)

.PHONY: checks check-floorplan check-scan-chains check-scan-shift check-slvt check-clocks
.PHONY: checks-negative checks-negative-routed

checks: check-floorplan check-scan-chains check-scan-shift check-slvt

# SYNCHRONIZER LIST
# Instance paths of every bit and reset synchronizer, for the scan swap,
# which leaves their flops off the chains.
$(SCAN_SYNCHRONIZERS): $(RTL_FILES)
	@mkdir -p $(dir $@)
	$(YOSYS) -q \
	    -p 'read_liberty -lib $(kit_libraries)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib' \
	    -p 'read_liberty -lib $(kit_libraries)/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz' \
	    -p 'read_liberty -lib $(addprefix $(kit_libraries)/,fakeram7_128x64.lib fakeram_256x128.lib fakeregfile_128x64.lib fakeregfile_64x64.lib)' \
	    -p 'read_slang --keep-hierarchy --top $(TOP) $(RTL_FILES)' \
	    -p 'hierarchy -top $(TOP)' \
	    -p 'flatten -scopename' \
	    -p 'select -write $@.scopes t:$$scopeinfo a:module=bit_synchronizer$$* a:module=reset_synchronizer$$* %u %i'
	sed 's|^$(TOP)/||' $@.scopes > $@
	@echo "synchronizers: $$(wc -l < $@) instances"

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(CHECK_PLACED_DATABASE) $(CHECK_SYNTH_NETLIST)
	@mkdir -p $(CHECK_DIR)
	CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) CHECK_SETTINGS=$(FLOW_SETTINGS) \
	    $(LAYOUT) checks/floorplan.tcl > $(CHECK_DIR)/floorplan.log 2>&1 || (grep -E '^(ok|FAIL|info|   )' $(CHECK_DIR)/floorplan.log; exit 1)
	@grep -E '^(ok|FAIL|info|   )' $(CHECK_DIR)/floorplan.log

check-scan-chains: $(CHECK_PLACED_DATABASE) $(SCAN_CHAIN_LIST) $(SCAN_SYNCHRONIZERS)
	@mkdir -p $(CHECK_DIR)
	CHECK_DATABASE=$(CHECK_PLACED_DATABASE) SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) SCAN_SYNCHRONIZERS=$(SCAN_SYNCHRONIZERS) \
	    $(LAYOUT) checks/scan_chains.tcl > $(CHECK_DIR)/scan_chains.log 2>&1 || (grep -E '^(ok|FAIL|   )' $(CHECK_DIR)/scan_chains.log; exit 1)
	@grep -E '^(ok|FAIL|   )' $(CHECK_DIR)/scan_chains.log

# SCAN SHIFT
# Low and super-low Vt cells run on the kit's regular Vt models, through
# generated modules of their names.
$(CHECK_DIR)/cell_aliases.v: checks/cell_aliases.py
	@mkdir -p $(dir $@)
	$(PYTHON) checks/cell_aliases.py $(kit_models)/asap7sc7p5t_*.v > $@

$(CHECK_DIR)/placed.v: $(CHECK_PLACED_DATABASE)
	@mkdir -p $(dir $@)
	CHECK_DATABASE=$< CHECK_NETLIST=$@ $(LAYOUT) checks/netlist.tcl > $(CHECK_DIR)/placed_netlist.log 2>&1

$(CHECK_DIR)/lengths.txt: $(SCAN_CHAIN_LIST)
	awk -F'\t' 'NR > 1 { length_of[$$1] = $$2 } END { for (chain in length_of) print chain, length_of[chain] }' $< | sort -n > $@

shift_models = $(kit_models)/asap7sc7p5t_*.v $(kit_models)/empty.v $(CHECK_DIR)/cell_aliases.v $(macro_models)

# The testbench names the level's top.
$(CHECK_DIR)/scan_shift_tb.sv: checks/scan_shift_tb.sv FORCE
	@mkdir -p $(dir $@)
	sed 's/^    jarnsaxa_dma dut (/    $(TOP) dut (/' $< > $@

check-scan-shift: $(CHECK_FINAL_NETLIST) $(CHECK_DIR)/cell_aliases.v $(CHECK_DIR)/lengths.txt $(CHECK_DIR)/scan_shift_tb.sv
	$(call GATE_SIM,scan_shift_tb,$(shift_models) $(CHECK_FINAL_NETLIST) $(CHECK_DIR)/scan_shift_tb.sv,+lengths=$(CHECK_DIR)/lengths.txt) \
	    > $(CHECK_DIR)/scan_shift.log 2>&1 || (tail -25 $(CHECK_DIR)/scan_shift.log; exit 1)
	@tail -18 $(CHECK_DIR)/scan_shift.log

# CLOCK TREE
# Insertion and skew by clock, the SRAM clock pins against the registers,
# and the slew at every tree pin where the constraints limit it, in each
# mode at each corner.
mode_constraints = func:$(FUNC_SDC) shift:$(SHIFT_SDC)

check-clocks: $(CHECK_ROUTED_DATABASE)
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	for corner in slow fast; do \
	    for entry in $(mode_constraints); do \
	        mode=$${entry%%:*}; \
	        CHECK_DATABASE=$(CHECK_ROUTED_DATABASE) CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$${entry#*:} \
	            $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECK_SPEF)) \
	            $(if $(CHECK_CLOCK_REFERENCE),CHECK_CLOCK_REFERENCE=$(CHECK_CLOCK_REFERENCE)/clocks_$${mode}_$$corner.log) \
	            $(LAYOUT) checks/clocks.tcl > $(CHECK_DIR)/clocks_$${mode}_$$corner.log 2>&1 || status=1; \
	        grep -E '^(ok|FAIL|info|   )' $(CHECK_DIR)/clocks_$${mode}_$$corner.log; \
	    done; \
	done; \
	exit $$status

# SUPER-LOW VT SHARE
check-slvt: $(CHECK_FINAL_NETLIST)
	$(PYTHON) checks/slvt_share.py $(CHECK_FINAL_NETLIST)

# BAD INPUTS
# Each case in tests/cases edits a copy of the placed layout (or the
# settings), and its check must report a failure that the good input does
# not have.
$(CHECK_DIR)/cases/%.odb: tests/cases/%.tcl $(CHECK_PLACED_DATABASE) $(SCAN_CHAIN_LIST)
	@mkdir -p $(dir $@)
	CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_CASE=$< CASE_DATABASE=$@ CASE_NETLIST=$(@:.odb=.v) \
	    SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) $(LAYOUT) checks/mutate.tcl > $(@:.odb=.log) 2>&1

cases = $(CHECK_DIR)/cases
chain_check = SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) SCAN_SYNCHRONIZERS=$(SCAN_SYNCHRONIZERS) $(LAYOUT) checks/scan_chains.tcl
floorplan_check = CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) $(LAYOUT) checks/floorplan.tcl

checks-negative: $(addprefix $(cases)/,scan_crossed_chains.odb scan_mixed_clocks.odb scan_enable_from_logic.odb \
        floorplan_turned_macro.odb floorplan_pin_north.odb slvt_third.odb) \
        $(CHECK_DIR)/cell_aliases.v $(CHECK_DIR)/lengths.txt $(CHECK_DIR)/scan_shift_tb.sv $(CHECK_SYNTH_NETLIST) $(SCAN_SYNCHRONIZERS)
	-CHECK_DATABASE=$(CHECK_PLACED_DATABASE) $(chain_check) > $(cases)/good_chains.out 2>&1
	-CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_SETTINGS=$(FLOW_SETTINGS) $(floorplan_check) > $(cases)/good_floorplan.out 2>&1
	-CHECK_DATABASE=$(cases)/scan_crossed_chains.odb $(chain_check) > $(cases)/scan_crossed_chains.out 2>&1
	-CHECK_DATABASE=$(cases)/scan_mixed_clocks.odb $(chain_check) > $(cases)/scan_mixed_clocks.out 2>&1
	-CHECK_DATABASE=$(cases)/scan_enable_from_logic.odb $(chain_check) > $(cases)/scan_enable_from_logic.out 2>&1
	-$(call GATE_SIM,scan_shift_tb,$(shift_models) $(cases)/scan_crossed_chains.v $(CHECK_DIR)/scan_shift_tb.sv,+lengths=$(CHECK_DIR)/lengths.txt) \
	    > $(cases)/scan_crossed_chains_shift.out 2>&1
	-CHECK_DATABASE=$(cases)/floorplan_turned_macro.odb CHECK_SETTINGS=$(FLOW_SETTINGS) $(floorplan_check) \
	    > $(cases)/floorplan_turned_macro.out 2>&1
	-CHECK_DATABASE=$(cases)/floorplan_pin_north.odb CHECK_SETTINGS=$(FLOW_SETTINGS) $(floorplan_check) \
	    > $(cases)/floorplan_pin_north.out 2>&1
	-CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_SETTINGS=tests/cases/floorplan_m9_signals.tcl $(floorplan_check) \
	    > $(cases)/floorplan_m9_signals.out 2>&1
	-CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_SETTINGS=tests/cases/floorplan_macro_missing.tcl $(floorplan_check) \
	    > $(cases)/floorplan_macro_missing.out 2>&1
	-$(PYTHON) checks/slvt_share.py $(cases)/slvt_third.v > $(cases)/slvt_third.out 2>&1
	@status=0; \
	for case in scan_crossed_chains scan_mixed_clocks scan_enable_from_logic; do \
	    checks/new_failures.sh $(cases)/good_chains.out $(cases)/$$case.out || status=1; done; \
	for case in floorplan_turned_macro floorplan_pin_north floorplan_m9_signals floorplan_macro_missing; do \
	    checks/new_failures.sh $(cases)/good_floorplan.out $(cases)/$$case.out || status=1; done; \
	for case in scan_crossed_chains_shift slvt_third; do \
	    checks/new_failures.sh /dev/null $(cases)/$$case.out || status=1; done; \
	exit $$status

# Bad input for the spare and revision checks, on a level that has spares
.PHONY: checks-negative-spares
checks-negative-spares: $(cases)/floorplan_spare_untied.odb
	-CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_SETTINGS=$(FLOW_SETTINGS) $(floorplan_check) > $(cases)/good_spares.out 2>&1
	-CHECK_DATABASE=$(cases)/floorplan_spare_untied.odb CHECK_SETTINGS=$(FLOW_SETTINGS) $(floorplan_check) \
	    > $(cases)/floorplan_spare_untied.out 2>&1
	checks/new_failures.sh $(cases)/good_spares.out $(cases)/floorplan_spare_untied.out

# Bad input for the outline targets, on a level with targets of its own
.PHONY: checks-negative-outline
checks-negative-outline: $(CHECK_PLACED_DATABASE) $(CHECK_SYNTH_NETLIST)
	@mkdir -p $(cases)
	-CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_SETTINGS=$(FLOW_SETTINGS) $(floorplan_check) > $(cases)/good_outline.out 2>&1
	-CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_SETTINGS=tests/cases/floorplan_released_targets.tcl $(floorplan_check) \
	    > $(cases)/floorplan_released_targets.out 2>&1
	checks/new_failures.sh $(cases)/good_outline.out $(cases)/floorplan_released_targets.out

# Bad inputs for the clock check, on the routed layout
$(CHECK_DIR)/cases/%.routed.odb: tests/cases/%.tcl $(CHECK_ROUTED_DATABASE)
	@mkdir -p $(dir $@)
	CHECK_DATABASE=$(CHECK_ROUTED_DATABASE) CHECK_CASE=$< CASE_DATABASE=$@ CASE_NETLIST=$(@:.odb=.v) \
	    $(LAYOUT) checks/mutate.tcl > $(@:.odb=.log) 2>&1

clock_check = CHECK_CORNER=slow CHECK_MODE=func $(LAYOUT) checks/clocks.tcl

checks-negative-routed: $(cases)/clocks_sram_on_root.routed.odb
	-CHECK_DATABASE=$(CHECK_ROUTED_DATABASE) CHECK_SDC=$(FUNC_SDC) $(clock_check) > $(cases)/good_clocks.out 2>&1
	-CHECK_DATABASE=$(cases)/clocks_sram_on_root.routed.odb CHECK_SDC=$(FUNC_SDC) $(clock_check) \
	    > $(cases)/clocks_sram_on_root.out 2>&1
	-CHECK_DATABASE=$(CHECK_ROUTED_DATABASE) CHECK_SDC="$(FUNC_SDC) tests/cases/clocks_tight_slew.sdc" $(clock_check) \
	    > $(cases)/clocks_tight_slew.out 2>&1
	-CHECK_DATABASE=$(CHECK_ROUTED_DATABASE) CHECK_SDC=$(FUNC_SDC) \
	    CHECK_CLOCK_REFERENCE=tests/cases/clocks_start_tight.log $(clock_check) > $(cases)/clocks_start_tight.out 2>&1
	-CHECK_DATABASE=$(CHECK_ROUTED_DATABASE) CHECK_SDC=$(FUNC_SDC) \
	    CHECK_CLOCK_REFERENCE=tests/cases/clocks_start_core_tight.log $(clock_check) > $(cases)/clocks_start_core_tight.out 2>&1
	@status=0; \
	for case in clocks_sram_on_root clocks_tight_slew clocks_start_tight clocks_start_core_tight; do \
	    checks/new_failures.sh $(cases)/good_clocks.out $(cases)/$$case.out || status=1; done; \
	exit $$status

# NORTH EDGE
# A level on another outline keeps the frozen design's north pins: each at
# its x, layer, width, order and distance from the north edge.
NORTH_REFERENCE ?= views/jarnsaxa_dma/jarnsaxa_dma.lef
CHECK_NORTH_DATABASE ?= $(CHECK_PLACED_DATABASE)
north_edge_check = CHECK_REFERENCE_ABSTRACT=$(NORTH_REFERENCE) CHECK_REFERENCE_TOP=jarnsaxa_dma $(LAYOUT) checks/north_edge.tcl

.PHONY: check-north-edge checks-negative-north-edge
check-north-edge: $(CHECK_NORTH_DATABASE) $(NORTH_REFERENCE)
	@mkdir -p $(CHECK_DIR)
	CHECK_DATABASE=$(CHECK_NORTH_DATABASE) $(north_edge_check) > $(CHECK_DIR)/north_edge.log 2>&1 \
	    || (grep -E '^(ok|FAIL|info|   )' $(CHECK_DIR)/north_edge.log; exit 1)
	@grep -E '^(ok|FAIL|info|   )' $(CHECK_DIR)/north_edge.log

checks-negative-north-edge: $(cases)/north_pin_moved.odb
	-CHECK_DATABASE=$(CHECK_PLACED_DATABASE) $(north_edge_check) > $(cases)/good_north_edge.out 2>&1
	-CHECK_DATABASE=$(cases)/north_pin_moved.odb $(north_edge_check) > $(cases)/north_pin_moved.out 2>&1
	checks/new_failures.sh $(cases)/good_north_edge.out $(cases)/north_pin_moved.out

# METAL RULES
# The design rule manual's width rules of M4 to M7 and tip spacing rules of
# M1 to M3, which the flow's deck leaves out, over the whole die of the
# level's GDS (checks/metal_rules.drc).
CHECK_GDS ?= $(patsubst %/route.odb,%/final.gds,$(CHECK_ROUTED_DATABASE))
metal_macro_lefs = $(subst $(space),$(comma),$(foreach macro,fakeram7_128x64 fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef))
empty :=
space := $(empty) $(empty)
comma := ,
metal_rules = klayout -b -r checks/metal_rules.drc -rd threads=$(THREADS) -rd macros=$(metal_macro_lefs)

.PHONY: check-metal-rules checks-negative-metal-rules
check-metal-rules:
	@mkdir -p $(CHECK_DIR)
	@test -s $(CHECK_GDS) || (echo "FAIL metal rules: no GDS at $(CHECK_GDS)"; exit 1)
	$(metal_rules) -rd input=$(CHECK_GDS) -rd report=$(abspath $(CHECK_DIR))/metal_rules.lyrdb > $(CHECK_DIR)/metal_rules.log 2>&1; \
	grep -E '^(ok|FAIL|info|   )' $(CHECK_DIR)/metal_rules.log; \
	grep -qx 'metal rules: [0-9]* judged, 0 failed' $(CHECK_DIR)/metal_rules.log

# The good input passes every rule, and the bad one fails where the good
# one does not.
checks-negative-metal-rules: tests/cases/metal_rules_cases.py checks/metal_rules.drc
	@mkdir -p $(cases)
	$(PYTHON_EXE) tests/cases/metal_rules_cases.py $(cases)/metal_rules_good.gds $(cases)/metal_rules_bad.gds
	-$(metal_rules) -rd input=$(cases)/metal_rules_good.gds -rd report=$(abspath $(cases))/metal_rules_good.lyrdb \
	    > $(cases)/good_metal_rules.out 2>&1
	-$(metal_rules) -rd input=$(cases)/metal_rules_bad.gds -rd report=$(abspath $(cases))/metal_rules_bad.lyrdb \
	    > $(cases)/metal_rules_bad.out 2>&1
	@grep -qx 'metal rules: [0-9]* judged, 0 failed' $(cases)/good_metal_rules.out \
	    || (echo "metal rules: the good input fails"; grep -E '^FAIL' $(cases)/good_metal_rules.out; exit 1)
	@status=0; \
	checks/new_failures.sh $(cases)/good_metal_rules.out $(cases)/metal_rules_bad.out || status=1; \
	for rule in M7.W.3 M5.W.4 M2.S.2 M3.S.4; do \
	    grep -q "^FAIL $$rule:" $(cases)/metal_rules_bad.out && echo "    $$rule: caught" \
	        || { echo "    $$rule: MISSED"; status=1; }; \
	done; \
	exit $$status
