ECO_BUILD := build/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCH := eco/rresp_failure.patch
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

.PHONY: eco-source eco-synth

# PATCHED SOURCES
# The copy is made afresh each time, so a patch that no longer applies to
# the frozen files stops the target instead of leaving a half-patched tree.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SOURCE) < $(ECO_PATCH)

# SYNTHESIS
eco-synth: eco-source
	@mkdir -p $(ECO_BUILD)/synth
	SYNTH_OUTPUT=$(ECO_BUILD)/synth RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=flow/constraints/func.sdc \
	    $(SYNTHESIZE) > $(ECO_BUILD)/synth.log 2>&1
