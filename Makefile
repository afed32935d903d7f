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

# ECO 1.1
# The change after release 1.0 is a set of patches on a copy of the 1.0
# sources, so that the 1.0 sources still build the released layout. The copy,
# its design description and all that is built from it lie under build/eco1.
ECO_DIR := $(BUILD)/eco1
ECO_SOURCE := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES := $(wildcard eco/*.patch)

STAMP_FILES_eco_source = rtl tb model tests/cases design.json $(ECO_PATCHES) scripts/eco_source.py
$(ECO_DESIGN): $(STAMPS)/eco_source.sha
	python3 scripts/eco_source.py $(ECO_DIR) $(ECO_PATCHES)

eco-source: $(ECO_DESIGN)

# The ECO's layout, sign-off and own checks. The checks read the patched
# sources through their design description.
ECO_LAYOUT := $(ECO_DIR)/pnr/final
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
ECO_SIGNOFF_DIR := $(ECO_DIR)/signoff
eco_design_list = $(shell python3 -c 'import json; d = json.load(open("$(ECO_DESIGN)")); print(*$(1))')
ECO_CHECK_SETTINGS = CHECK_SYNTH=$(ECO_DIR)/synth/$(TOP).v \
  CHECK_DESIGN=$(ECO_DESIGN) \
  CHECK_PLACED_TARGET=check-routed-layout \
  POWER_SIGNOFF=$(ECO_SIGNOFF_DIR)/full

include tools/flow.mk
include tools/eco.mk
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
	  "ECO sources" "$(MAKE) eco-source" \
	  "sign-off of the sources, 1.0 and ECO" "$(MAKE) -j 2 signoff-function eco-signoff-function" -- \
	  "saturation bench, ECO bench on the 1.0 RTL" "$(MAKE) -j 2 bench-saturation eco-bench-fault" -- \
	  "butterfly unit test" "$(MAKE) unit unit-fault" -- \
	  "synthesis" "$(MAKE) synth" \
	  "placement" "$(MAKE) place" \
	  "placed checks" "$(MAKE) check-placed" \
	  "equivalence" "$(MAKE) equivalence" \
	  "equivalence, bad netlist" "$(MAKE) equivalence-fault" \
	  "sign-off: early" "$(MAKE) early"

# ECO TESTS ON THE 1.0 RTL
# The 1.1 testbench must fail on the 1.0 RTL: its new test expects SLVERR for
# an ignored READOUT write, and every test reads the new ID.
ECO_FAULT_DIR := $(ECO_DIR)/bench-fault
ECO_NEW_TEST := +test=readout_response

eco-bench-fault: $(ECO_DESIGN)
	mkdir -p $(ECO_FAULT_DIR)
	printf '%s\n' -DFUNCTIONAL -I$(ECO_SOURCE)/tb $(SIM_MODELS) $(RTL_FILES) \
	  $(call eco_design_list,d["bench"]["files"]) > $(ECO_FAULT_DIR)/files.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spa_tb \
	  -f $(ECO_FAULT_DIR)/files.f -Mdir $(ECO_FAULT_DIR)/obj -o spa_tb > $(ECO_FAULT_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_FAULT_DIR)/build.log; exit 1; }
	$(ECO_FAULT_DIR)/obj/spa_tb $(ECO_NEW_TEST) +period_ns=$(SIM_PERIOD) > $(ECO_FAULT_DIR)/run.log 2>&1 || true
	grep -q '^BENCH FAIL' $(ECO_FAULT_DIR)/run.log
	grep -m 3 '^FAIL' $(ECO_FAULT_DIR)/run.log

.PHONY: eco-bench-fault

# ECO SOURCES
# The ECO's own sign-off of its sources, as CI runs it. Its coverage is
# measured in the whole sign-off run of make signoff, which keeps CI shorter.
eco-signoff-function: $(ECO_DESIGN)
	signoff run -j 4 $(ECO_SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(ECO_SIGNOFF_DIR)/function

.PHONY: eco-signoff-function

# RELEASE
# Whole sign-off runs of release 1.0 and of the 1.1 ECO with the release
# bars, which leave nothing open, then the hand-off views of both from their
# extractions, with their checks. The views of 1.1 are compared with those of
# 1.0, so 1.0 comes first.
release:
	$(MAKE) signoff SIGNOFF_ARGS="--release"
	$(MAKE) handoff-1.0
	$(MAKE) handoff

clean:
	rm -rf $(BUILD)/*

.PHONY: all synth place equivalence early bench model signoff release ci clean eco-source FORCE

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
