# CLOCK LATENCY FOR THE HAND-OFF
# Latency and skew of both clocks on a routed database with its extracted
# parasitics, one corner in each session: database, parasitics, folder.
HANDOFF_DIR ?= build/handoff
CLOCK_DATABASE ?= build/flow/results/route.odb
CLOCK_SPEF ?= build/flow/results/final.spef
ECO_RESULTS ?= build/eco/results
CLOCK_CORNERS := slow typical fast

define clock_latency
@mkdir -p $(3)
@status=0; \
for corner in $(CLOCK_CORNERS); do \
    CLOCK_CORNER=$$corner CLOCK_DATABASE=$(1) CLOCK_SPEF=$(2) \
        $(LAYOUT) checks/clock_latency.tcl > $(3)/clock_latency_$$corner.log 2>&1 || status=1; \
    grep -E '^(clock|FAIL|      )' $(3)/clock_latency_$$corner.log || status=1; \
done; \
exit $$status
endef

.PHONY: clock-latency eco-clock-latency

clock-latency: $(CLOCK_DATABASE) $(CLOCK_SPEF)
	$(call clock_latency,$(CLOCK_DATABASE),$(CLOCK_SPEF),$(HANDOFF_DIR))

eco-clock-latency: $(ECO_RESULTS)/route.odb $(ECO_RESULTS)/final.spef
	$(call clock_latency,$(ECO_RESULTS)/route.odb,$(ECO_RESULTS)/final.spef,$(HANDOFF_DIR)/eco)
