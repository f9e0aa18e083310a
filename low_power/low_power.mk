# LOW-POWER PART
# The released function, both released changes included, with a clock gate
# on every SRAM clock pin, laid out from synthesis by the same stage scripts
# on the released outline, pins and supply straps, in a make of its own with
# the level's top, settings and sources.
LOW_POWER_BUILD := build/low_power
LOW_POWER_SOURCE := $(LOW_POWER_BUILD)/source
LOW_POWER_PATCHES := eco/rresp_failure.patch eco/ring_rate.patch low_power/low_power.patch
LOW_POWER_DESIGN := low_power/design.json
LOW_POWER_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LOW_POWER_DESIGN)"))["files"]))')
LOW_POWER_FLOW = $(MAKE) BUILD=$(LOW_POWER_BUILD) TOP=jarnsaxa_dma_low_power FLOW_SETTINGS=low_power/settings.tcl \
    RTL_FILES="$(LOW_POWER_RTL_FILES)"

.PHONY: low-power low-power-source low-power-views
low-power-source: $(LOW_POWER_SOURCE)/applied

# PATCHED SOURCES
# Both released changes, then the clock gates, the revision field and the
# new name of the top, on a fresh copy of the frozen files.
$(KEYS)/low_power_source.key: $(LOW_POWER_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/*.svh tb/models/*.sv) design.json

$(LOW_POWER_SOURCE)/applied: $(KEYS)/low_power_source.key
	rm -rf $(LOW_POWER_SOURCE)
	mkdir -p $(LOW_POWER_SOURCE)
	cp -r rtl tb design.json $(LOW_POWER_SOURCE)/
	for patch in $(LOW_POWER_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(LOW_POWER_SOURCE) < $$patch || exit 1; \
	done
	touch $@

# LAYOUT
LOW_POWER_STAGES := synth floorplan scan grid place cts route
.PHONY: $(addprefix low-power-,$(LOW_POWER_STAGES))
$(addprefix low-power-,$(LOW_POWER_STAGES)): $(LOW_POWER_SOURCE)/applied
	$(LOW_POWER_FLOW) $(@:low-power-%=%)

low-power: $(LOW_POWER_SOURCE)/applied
	$(LOW_POWER_FLOW) final

low-power-views: low-power
	$(LOW_POWER_FLOW) views

# CONTINUOUS INTEGRATION
# Placement, the equivalence check of the placed netlist, the early
# sign-off and the floorplan check, as for the derivative.
.PHONY: low-power-ci-flow
low-power-ci-flow: $(LOW_POWER_SOURCE)/applied
	status=0; \
	$(LOW_POWER_FLOW) place || exit 1; \
	$(LOW_POWER_FLOW) equivalence || status=1; \
	signoff run signoff/jarnsaxa_dma_low_power.toml --early $(LOW_POWER_BUILD)/results/place.def --out $(LOW_POWER_BUILD)/early || status=1; \
	$(MAKE) low-power-placed-checks || status=1; \
	exit $$status

# OWN CHECKS
LOW_POWER_CHECKS := CHECK_DIR=$(LOW_POWER_BUILD)/checks CHECK_FINAL_NETLIST=$(LOW_POWER_BUILD)/results/final.v \
    CHECK_ROUTED_DATABASE=$(LOW_POWER_BUILD)/results/route.odb CHECK_PLACED_DATABASE=$(LOW_POWER_BUILD)/results/place.odb \
    CHECK_SYNTH_NETLIST=$(LOW_POWER_BUILD)/results/synth.v CHECK_SPEF=$(LOW_POWER_BUILD)/results/final.spef
LOW_POWER_BENCH := BENCH_DESIGN=$(LOW_POWER_DESIGN) BENCH_BUILD=$(LOW_POWER_BUILD)/tb

.PHONY: low-power-checks low-power-placed-checks low-power-xcheck low-power-signoff compare-low-power-abstract
low-power-checks: low-power
	$(LOW_POWER_FLOW) $(LOW_POWER_CHECKS) checks check-clocks check-metal-rules

# Floorplan and scan targets on the placed layout, for CI.
low-power-placed-checks: $(LOW_POWER_SOURCE)/applied
	$(LOW_POWER_FLOW) $(LOW_POWER_CHECKS) CHECK_FINAL_NETLIST=$(LOW_POWER_BUILD)/checks/placed.v checks checks-negative-spares

low-power-xcheck: $(LOW_POWER_SOURCE)/applied
	$(LOW_POWER_FLOW) $(LOW_POWER_BENCH) xcheck

# DROP-IN
# The part keeps the released outline, pins and supply straps.
compare-low-power-abstract: low-power-views
	tclsh flow/scripts/compare_abstracts.tcl views/jarnsaxa_dma/jarnsaxa_dma.lef $(LOW_POWER_BUILD)/views/jarnsaxa_dma_low_power.lef

# SIGN-OFF
# With the own checks, the read-back of the hand-off constraints, the
# placed netlist's proof against the patched RTL, the patched RTL's proof
# against the ring change's with the SRAM wrappers as black boxes, the
# wrappers' property proofs and the count of macro clock pulses.
low-power-signoff: low-power-views
	status=0; \
	signoff run signoff/jarnsaxa_dma_low_power.toml -j $(THREADS) || status=1; \
	$(MAKE) low-power-own-checks || status=1; \
	exit $$status

.PHONY: low-power-own-checks
low-power-own-checks: low-power-views
	status=0; \
	$(MAKE) low-power-checks || status=1; \
	$(MAKE) low-power-xcheck || status=1; \
	$(LOW_POWER_FLOW) check-views || status=1; \
	$(MAKE) compare-low-power-abstract || status=1; \
	$(LOW_POWER_FLOW) equivalence || status=1; \
	$(MAKE) low-power-rtl-equivalence || status=1; \
	$(MAKE) low-power-gate-proofs || status=1; \
	$(MAKE) low-power-pulses || status=1; \
	exit $$status

# COMMITTED VIEWS AND PICTURE
.PHONY: copy-low-power-views low-power-picture
copy-low-power-views: low-power-views
	@mkdir -p views/jarnsaxa_dma_low_power
	cp $(addprefix $(LOW_POWER_BUILD)/views/,$(VIEW_COMMITTED:jarnsaxa_dma%=jarnsaxa_dma_low_power%)) views/jarnsaxa_dma_low_power/

# The macro clock gates are outlined in green.
low-power-picture: low-power
	$(LOW_POWER_FLOW) picture PICTURE=doc/layout_low_power.png
	convert doc/layout_low_power.png -fill none -stroke '#20d020' -strokewidth 3 \
	    -draw "$$(cat $(LOW_POWER_BUILD)/reports/final.png.gates)" -colors 32 PNG8:doc/layout_low_power.png

-include low_power/proofs.mk
-include low_power/pulses.mk
