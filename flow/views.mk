# HAND-OFF VIEWS
# Each layout's set: GDS, abstract, netlist, parasitics, a timing view for
# each corner and a self-contained constraint file for each mode and
# corner, each written in a session of its own. The arguments are the
# target, the layout's results, the views folder, the logs folder and what
# else the constraints and timing views depend on.
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_SDC_NAMES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = $(SHIFT_SDC)

define hand_off_views
.PHONY: $(1) check-$(1)
$(1): $(addprefix $(3)/$(TOP),.gds .lef .v .spef) \
    $(foreach name,$(VIEW_SDC_NAMES),$(3)/$(TOP)_$(name).sdc) \
    $(foreach corner,$(VIEW_CORNERS),$(3)/$(TOP)_$(corner).lib)

$(3)/$(TOP).gds: $(2)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(TOP).v: $(2)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# The parasitics and the abstract are written beside the netlist.
$(3)/$(TOP).spef: $(2)/final.v
	@mkdir -p $$(@D)
	cp $(2)/final.spef $$@

# The writer's stamp gives way to the target that makes the file.
$(3)/$(TOP).lef: $(2)/final.v
	@mkdir -p $$(@D)
	(echo '# Made by make $(1)'; sed '1{/^#/d}' $(2)/$(TOP).lef) > $$@

# CONSTRAINTS
# The flow's constraints as they resolve on these views, with no file
# sourced, for each mode and corner. The session also times the flow's
# constraints for the read-back below.
$(3)/$(TOP)_%.sdc: $(3)/$(TOP).v $(3)/$(TOP).spef $(5)
	@mkdir -p $$(@D)/readback
	MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) NETLIST=$(3)/$(TOP).v \
	    SPEF=$(3)/$(TOP).spef SDC=$$(MODE_SDC_$$(word 1,$$(subst _, ,$$*))) \
	    REPORT=$(3)/readback/$$*_flow.tsv HANDOFF_SDC=$$@ VIEWS_TARGET=$(1) \
	    sta -no_splash -no_init -exit flow/scripts/handoff_timing.tcl > $(3)/readback/$$*_flow.log 2>&1

$(3)/readback/%_flow.tsv: $(3)/$(TOP)_%.sdc ;

$(3)/undriven_%.sdc: $(3)/$(TOP)_func_%.sdc
	grep -v '^set_driving_cell' $$< > $$@

# TIMING VIEWS
$(3)/$(TOP)_%.lib: $(2)/route.odb $(2)/final.v $(3)/undriven_%.sdc $(5)
	@mkdir -p $(4)
	RESULTS=$(2) CORNER=$$* VIEW_SDC=$(3)/undriven_$$*.sdc VIEW_LIB=$$@.written \
	    $$(LAYOUT) flow/scripts/views.tcl > $(4)/views_$$*.log 2>&1
	(echo '/* Made by make $(1) */'; sed '1{/^\/\*/d}' $$@.written) > $$@
	rm $$@.written

# READ-BACK
# Each constraint file, timed in a bare timer session on the views. The
# target fails where a file loads anything, loses a clock, or gives worst
# slack other than the flow's constraints gave.
$(3)/readback/%_handoff.tsv: $(3)/$(TOP)_%.sdc $(3)/$(TOP).v $(3)/$(TOP).spef flow/scripts/handoff_timing.tcl
	@mkdir -p $$(@D)
	MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) NETLIST=$(3)/$(TOP).v \
	    SPEF=$(3)/$(TOP).spef SDC=$$< REPORT=$$@ \
	    sta -no_splash -no_init -exit flow/scripts/handoff_timing.tcl > $(3)/readback/$$*_handoff.log 2>&1

check-$(1): $(foreach name,$(VIEW_SDC_NAMES),$(3)/readback/$(name)_handoff.tsv $(3)/readback/$(name)_flow.tsv)
	tclsh flow/scripts/handoff_compare.tcl $(3)/readback $(VIEW_SDC_NAMES)
endef

$(KEYS)/views.key: flow/scripts/handoff_timing.tcl $(FUNC_SDC) $(SHIFT_SDC)

$(eval $(call hand_off_views,views,$(RESULTS),$(BUILD)/views,$(LOGS),$(KEYS)/views.key))
$(eval $(call hand_off_views,eco-views,build/eco/results,build/eco/views,build/eco/logs,\
    flow/scripts/views.tcl flow/scripts/handoff_timing.tcl flow/constraints/func.sdc flow/constraints/shift.sdc))
$(eval $(call hand_off_views,ring-eco-views,build/ring_eco/results,build/ring_eco/views,build/ring_eco/logs,\
    flow/scripts/views.tcl flow/scripts/handoff_timing.tcl flow/constraints/func.sdc flow/constraints/shift.sdc))
ifeq ($(TOP),jarnsaxa_dma_five_slot)
$(eval $(call hand_off_views,metal-views,$(METAL_RESULTS),$(METAL_BUILD)/views,$(METAL_LOGS),\
    flow/scripts/views.tcl flow/scripts/handoff_timing.tcl five_slot/func.sdc five_slot/shift.sdc))
endif

# COMMITTED VIEWS
# The abstract and timing views that integration reads first are
# committed, and sign-off proves them equal to the ones just built.
VIEW_COMMITTED := $(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib)
.PHONY: copy-views copy-eco-views copy-ring-eco-views compare-abstracts compare-abstracts-negative
copy-views: views
	@mkdir -p views/jarnsaxa_dma
	cp $(addprefix $(BUILD)/views/,$(VIEW_COMMITTED)) views/jarnsaxa_dma/

copy-eco-views: eco-views
	@mkdir -p views/jarnsaxa_dma_eco
	cp $(addprefix build/eco/views/,$(VIEW_COMMITTED)) views/jarnsaxa_dma_eco/

copy-ring-eco-views: ring-eco-views
	@mkdir -p views/jarnsaxa_dma_ring_eco
	cp $(addprefix build/ring_eco/views/,$(VIEW_COMMITTED)) views/jarnsaxa_dma_ring_eco/

# ABSTRACTS
# A late change moves no pin and leaves the outline as it was, against
# the layout that it starts from.
compare-abstracts: $(ECO_BUILD)/views/jarnsaxa_dma.lef
	tclsh flow/scripts/compare_abstracts.tcl $(ECO_ABSTRACT_REFERENCE) $<

compare-abstracts-negative:
	@mkdir -p $(BUILD)/views/cases
	tclsh tests/cases/abstract_pin_moved.tcl views/jarnsaxa_dma/jarnsaxa_dma.lef $(BUILD)/views/cases/abstract_pin_moved.lef
	! tclsh flow/scripts/compare_abstracts.tcl views/jarnsaxa_dma/jarnsaxa_dma.lef $(BUILD)/views/cases/abstract_pin_moved.lef
