# PROJECT CHECKS
# Layout runs go through $(PNR) SCRIPT and netlist simulations through
# $(call GATE_SIM,TOP,FILES,PLUSARGS), both from tools/tools.mk.

SCAN_DIR ?= build/scan
SCAN_CHAIN_LIST ?= $(SCAN_DIR)/chains.tsv
SCAN_SYNCHRONIZERS ?= $(SCAN_DIR)/synchronizers.txt
CHECK_SYNTH_NETLIST ?= build/flow/results/synth.v
CHECK_PLACED_DATABASE ?= build/flow/results/place.odb
CHECK_FINAL_NETLIST ?= $(SCAN_DIR)/placed.v
RTL_FILES ?= $(wildcard rtl/*.sv)
YOSYS ?= yosys
PYTHON ?= python3

kit_libraries = $(FLOW_HOME)/platforms/asap7/lib/NLDM
kit_models = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
macro_models = $(wildcard tb/models/*.sv)

.PHONY: checks check-floorplan check-scan-chains check-scan-shift check-slvt
.PHONY: checks-negative

checks: check-floorplan check-scan-chains check-scan-shift check-slvt

# SYNCHRONIZER LIST
# Instance paths of every bit and reset synchronizer, for the scan swap,
# which leaves their flops off the chains.
$(SCAN_SYNCHRONIZERS): $(RTL_FILES)
	@mkdir -p $(dir $@)
	$(YOSYS) -q \
	    -p 'read_liberty -lib $(kit_libraries)/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib' \
	    -p 'read_liberty -lib $(addprefix $(kit_libraries)/,fakeram7_128x64.lib fakeram_256x128.lib fakeregfile_128x64.lib)' \
	    -p 'read_slang --keep-hierarchy --top jarnsaxa_dma $(RTL_FILES)' \
	    -p 'hierarchy -top jarnsaxa_dma' \
	    -p 'flatten -scopename' \
	    -p 'select -write $@.scopes t:$$scopeinfo a:module=bit_synchronizer$$* a:module=reset_synchronizer$$* %u %i'
	sed 's|^jarnsaxa_dma/||' $@.scopes > $@
	@echo "synchronizers: $$(wc -l < $@) instances"

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(CHECK_PLACED_DATABASE) $(CHECK_SYNTH_NETLIST)
	@mkdir -p $(SCAN_DIR)
	CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) CHECK_SETTINGS=flow/settings.tcl \
	    $(PNR) checks/floorplan.tcl > $(SCAN_DIR)/floorplan.log 2>&1 || (grep -E '^(ok|FAIL|info|   )' $(SCAN_DIR)/floorplan.log; exit 1)
	@grep -E '^(ok|FAIL|info|   )' $(SCAN_DIR)/floorplan.log

check-scan-chains: $(CHECK_PLACED_DATABASE) $(SCAN_CHAIN_LIST) $(SCAN_SYNCHRONIZERS)
	@mkdir -p $(SCAN_DIR)
	CHECK_DATABASE=$(CHECK_PLACED_DATABASE) SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) SCAN_SYNCHRONIZERS=$(SCAN_SYNCHRONIZERS) \
	    $(PNR) checks/scan_chains.tcl > $(SCAN_DIR)/scan_chains.log 2>&1 || (grep -E '^(ok|FAIL|   )' $(SCAN_DIR)/scan_chains.log; exit 1)
	@grep -E '^(ok|FAIL|   )' $(SCAN_DIR)/scan_chains.log

# SCAN SHIFT
# Low and super-low Vt cells run on the kit's regular Vt models, through
# generated modules of their names.
$(SCAN_DIR)/cell_aliases.v: checks/cell_aliases.py
	@mkdir -p $(dir $@)
	$(PYTHON) checks/cell_aliases.py $(kit_models)/asap7sc7p5t_*.v > $@

$(SCAN_DIR)/placed.v: $(CHECK_PLACED_DATABASE)
	@mkdir -p $(dir $@)
	CHECK_DATABASE=$< CHECK_NETLIST=$@ $(PNR) checks/netlist.tcl > $(SCAN_DIR)/placed_netlist.log 2>&1

$(SCAN_DIR)/lengths.txt: $(SCAN_CHAIN_LIST)
	awk -F'\t' 'NR > 1 { length_of[$$1] = $$2 } END { for (chain in length_of) print chain, length_of[chain] }' $< | sort -n > $@

shift_models = $(kit_models)/asap7sc7p5t_*.v $(kit_models)/empty.v $(SCAN_DIR)/cell_aliases.v $(macro_models)

check-scan-shift: $(CHECK_FINAL_NETLIST) $(SCAN_DIR)/cell_aliases.v $(SCAN_DIR)/lengths.txt
	$(call GATE_SIM,scan_shift_tb,$(shift_models) $(CHECK_FINAL_NETLIST) checks/scan_shift_tb.sv,+lengths=$(SCAN_DIR)/lengths.txt) \
	    > $(SCAN_DIR)/scan_shift.log 2>&1 || (tail -25 $(SCAN_DIR)/scan_shift.log; exit 1)
	@tail -18 $(SCAN_DIR)/scan_shift.log

# SUPER-LOW VT SHARE
check-slvt: $(CHECK_FINAL_NETLIST)
	$(PYTHON) checks/slvt_share.py $(CHECK_FINAL_NETLIST)

# BAD INPUTS
# Each case in tests/cases edits a copy of the placed layout (or the
# settings) and must make its check fail.
$(SCAN_DIR)/cases/%.odb: tests/cases/%.tcl $(CHECK_PLACED_DATABASE) $(SCAN_CHAIN_LIST)
	@mkdir -p $(dir $@)
	CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_CASE=$< CASE_DATABASE=$@ CASE_NETLIST=$(@:.odb=.v) \
	    SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) $(PNR) checks/mutate.tcl > $(@:.odb=.log) 2>&1

checks-negative: $(addprefix $(SCAN_DIR)/cases/,scan_crossed_chains.odb scan_mixed_clocks.odb \
        floorplan_turned_macro.odb floorplan_pin_north.odb slvt_third.odb) \
        $(SCAN_DIR)/cell_aliases.v $(SCAN_DIR)/lengths.txt $(CHECK_SYNTH_NETLIST) $(SCAN_SYNCHRONIZERS)
	@cd $(SCAN_DIR)/cases && rm -f *.check
	for case in scan_crossed_chains scan_mixed_clocks; do \
	    ! CHECK_DATABASE=$(SCAN_DIR)/cases/$$case.odb SCAN_CHAIN_LIST=$(SCAN_CHAIN_LIST) \
	        SCAN_SYNCHRONIZERS=$(SCAN_SYNCHRONIZERS) $(PNR) checks/scan_chains.tcl > $(SCAN_DIR)/cases/$$case.check 2>&1 || exit 1; \
	done
	! $(call GATE_SIM,scan_shift_tb,$(shift_models) $(SCAN_DIR)/cases/scan_crossed_chains.v checks/scan_shift_tb.sv,+lengths=$(SCAN_DIR)/lengths.txt) \
	    > $(SCAN_DIR)/cases/scan_crossed_chains_shift.check 2>&1
	for case in floorplan_turned_macro floorplan_pin_north; do \
	    ! CHECK_DATABASE=$(SCAN_DIR)/cases/$$case.odb CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) CHECK_SETTINGS=flow/settings.tcl \
	        $(PNR) checks/floorplan.tcl > $(SCAN_DIR)/cases/$$case.check 2>&1 || exit 1; \
	done
	! CHECK_DATABASE=$(CHECK_PLACED_DATABASE) CHECK_NETLIST=$(CHECK_SYNTH_NETLIST) CHECK_SETTINGS=tests/cases/floorplan_m9_signals.tcl \
	    $(PNR) checks/floorplan.tcl > $(SCAN_DIR)/cases/floorplan_m9_signals.check 2>&1
	! $(PYTHON) checks/slvt_share.py $(SCAN_DIR)/cases/slvt_third.v > $(SCAN_DIR)/cases/slvt_third.check 2>&1
	@cd $(SCAN_DIR)/cases && for log in *.check; do \
	    echo "$${log%.check}: failed as it must"; grep -E '^(FAIL|ERROR)' $$log | sed 's/^/    /' | head -4; done
