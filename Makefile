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
include tools/handoff.mk
include tools/sim.mk
include tools/checks.mk

# STAGES
synth: $(SYNTH_NETLIST)

place: $(PLACED_DEF) $(PLACED_NETLIST)

equivalence: $(EQ_DIR)/passed

early: signoff-early

model:
	python3 model/spa_model.py

all: synth place equivalence early bench

# CI
# Sign-off of the sources stands alone. The layout steps form a chain, which
# stops at its first failure.
ci:
	scripts/timed_steps.sh \
	  "sign-off of the sources" "$(MAKE) signoff-function" -- \
	  "saturation bench" "$(MAKE) bench-saturation" -- \
	  "butterfly unit test" "$(MAKE) unit unit-fault" -- \
	  "synthesis" "$(MAKE) synth" \
	  "placement" "$(MAKE) place" \
	  "placed checks" "$(MAKE) check-placed" \
	  "equivalence" "$(MAKE) equivalence" \
	  "equivalence, bad netlist" "$(MAKE) equivalence-fault" \
	  "sign-off: early" "$(MAKE) early"

# RELEASE
# The whole sign-off with the release bars, which leave nothing open, then
# the hand-off views from its extraction, with their checks.
release:
	$(MAKE) signoff SIGNOFF_ARGS="--release"
	$(MAKE) handoff

clean:
	rm -rf $(BUILD)/*

.PHONY: all synth place equivalence early bench model signoff release ci clean FORCE

# UNIT TEST
# The window keeps frames from the sample port away from the butterfly's
# saturation points, so the butterfly is also tested alone on the model's
# vectors. unit-fault shows the test failing on a vector with a wrong result.
UNIT_DIR := $(BUILD)/unit
UNIT_FILES := rtl/spa_pkg.sv rtl/spa_twiddle_rom.sv rtl/spa_cmul.sv rtl/spa_butterfly.sv tests/unit/butterfly_tb.sv

$(UNIT_DIR)/butterfly_tb: $(UNIT_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module butterfly_tb \
	  $(UNIT_FILES) -Mdir $(@D) -o butterfly_tb > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit: $(UNIT_DIR)/butterfly_tb
	$(UNIT_DIR)/butterfly_tb | grep -q '^UNIT PASS'

unit-fault: $(UNIT_DIR)/butterfly_tb
	sed '3s/^\(\([^ ]* \)\{5\}\)2710/\12711/' tests/cases/butterfly.vec > $(UNIT_DIR)/bad.vec
	! cmp -s tests/cases/butterfly.vec $(UNIT_DIR)/bad.vec
	! $(UNIT_DIR)/butterfly_tb +vectors=$(UNIT_DIR)/bad.vec > $(UNIT_DIR)/fault.log 2>&1
	grep -q 'UNIT FAIL' $(UNIT_DIR)/fault.log

.PHONY: unit unit-fault
