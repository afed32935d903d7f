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
RELEASE_DIR ?= $(BUILD)/releases
RELEASE_1_1_LEF := $(RELEASE_DIR)/1.1/build/eco1/handoff/$(TOP).lef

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
# Sign-off of the sources stands alone and runs beside the saturation bench.
# The layout steps form a chain, which stops at its first failure.
ci:
	scripts/timed_steps.sh \
	  "sign-off of the sources, saturation bench" "$(MAKE) -j 2 signoff-function bench-saturation" -- \
	  "butterfly unit test" "$(MAKE) unit unit-fault" -- \
	  "synthesis" "$(MAKE) synth" \
	  "placement" "$(MAKE) place" \
	  "placed checks" "$(MAKE) check-placed" \
	  "equivalence" "$(MAKE) equivalence" \
	  "equivalence, bad netlist" "$(MAKE) equivalence-fault" \
	  "sign-off: early" "$(MAKE) early"

# RELEASE
# The whole sign-off with the release bars, which leave nothing open, then
# the hand-off views from its extraction, with their checks. The views are
# built whatever the verdict, and the target fails if either step did.
release:
	@status=0; \
	$(MAKE) signoff SIGNOFF_ARGS="--release" || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# EARLIER RELEASES
# Releases 1.0 and 1.1 are rebuilt from their own commits, each in a folder
# of its own, and their routed DEFs must keep the released SHA-256. The 1.1
# ECO reads the sign-off's extraction of the 1.0 layout, which the
# parasitics check alone writes.
release-1.0:
	scripts/build_release.sh af3ceb8dd647badfcb06c2b1e97f35559a0498f3 $(RELEASE_DIR)/1.0 build/pnr/final.def \
	  9089355c3971cb43888f1b7c759c1f7fe132d7bf18150ded5e6df3e839cc3601 \
	  route gds

release-1.1:
	scripts/build_release.sh 05a3fdebbd7eb35d637dfcd3040c24e730f49316 $(RELEASE_DIR)/1.1 build/eco1/pnr/final.def \
	  a3e87e094bff1921c374492089988422d2144edc7a3515b167f5a2c484c9631c \
	  route "signoff run -j 4 signoff/spa.toml --only parasitics --out build/signoff/full" \
	  eco-layout build/eco1/handoff/$(TOP).lef

$(RELEASE_1_1_LEF):
	$(MAKE) release-1.1

# PINS
# The floorplan places every pin from a table written from the routed DEF of
# release 1.1.
pins: $(RELEASE_1_1_LEF)
	python3 scripts/pin_table.py $(RELEASE_DIR)/1.1/build/eco1/pnr/final.def flow/pins.tcl

clean:
	rm -rf $(BUILD)/*

.PHONY: all synth place equivalence early bench model signoff release ci clean release-1.0 release-1.1 pins FORCE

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
