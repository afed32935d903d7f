TOP := spa
BUILD := build
STAMPS := $(BUILD)/stamps
export PDK_ROOT ?= /opt/pdk
MAKEFLAGS += --no-print-directory

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

# Paths shared by the stages
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
PLACED_DEF := $(BUILD)/pnr/place.def
PLACED_NETLIST := $(BUILD)/pnr/place.v

.DEFAULT_GOAL := all

# STAMPS
# A stage depends on the stamp of its inputs. The stamp holds a hash of their
# content and is rewritten only when that changes, so a fresh checkout or a
# touched file redoes nothing. A stage names its inputs in STAMP_FILES_name
# and any setting or tool version in STAMP_TEXT_name.
$(STAMPS)/%.sha: FORCE
	@python3 scripts/stamp.py $@ $(STAMP_FILES_$*) -- $(STAMP_TEXT_$*)

FORCE:

include tools/flow.mk
include tools/pnr.mk
include tools/sim.mk

# STAGES
synth: $(SYNTH_NETLIST)

place: $(PLACED_DEF) $(PLACED_NETLIST)

eqcheck: $(BUILD)/eqcheck/passed

early: signoff-early

model:
	python3 model/spa_model.py

signoff: signoff-full

all: synth place eqcheck early bench

# CI
# Sign-off of the sources stands alone. The layout steps form a chain, which
# stops at its first failure.
ci:
	scripts/timed_steps.sh \
	  "sign-off: lock, design, bench" "$(MAKE) signoff-function" -- \
	  "synthesis" "$(MAKE) synth" \
	  "placement" "$(MAKE) place" \
	  "placed checks" "$(MAKE) check-placed" \
	  "equivalence" "$(MAKE) eqcheck" \
	  "sign-off: early" "$(MAKE) early"

clean:
	rm -rf $(BUILD)/*

.PHONY: all synth place eqcheck early bench model signoff ci clean FORCE
