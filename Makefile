# LEVELS
# spa is the two-lane level and spa4 the four-lane one, each in an outline of
# its own. Both build from the same RTL and scripts, each into a folder of its
# own: make route LEVEL=spa4. In spa4 the core is the instance u_core.
LEVEL ?= spa
TOP := $(LEVEL)
DESIGN := $(if $(filter spa,$(LEVEL)),design.json,designs/$(LEVEL).json)
CORE := $(if $(filter spa,$(LEVEL)),,u_core)
BUILD := build/$(LEVEL)
STAMPS := $(BUILD)/stamps
export PDK_ROOT ?= /opt/pdk
MAKEFLAGS += --no-print-directory

ifeq ($(wildcard $(DESIGN)),)
$(error no design file $(DESIGN) for level $(LEVEL))
endif

RTL_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["files"])')

# Paths shared by the stages
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
PLACED_DEF := $(BUILD)/pnr/place.def
PLACED_NETLIST := $(BUILD)/pnr/place.v
RELEASE_DIR ?= build/releases
RELEASE_1_1_LEF := $(RELEASE_DIR)/1.1/build/eco1/handoff/spa.lef
RELEASE_2_0_LEF := $(RELEASE_DIR)/2.0/build/spa4/handoff/spa4.lef

# The low byte of ID in sources, which the live revision ties of a layout must give.
revision_of = $(shell sed -n "s/.*ID_VALUE = .*8'h\([0-9a-f]\{2\}\)};.*/\1/p" $(1))
REVISION := $(call revision_of,rtl/spa_regs.sv)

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
include tools/budget.mk
include tests/mutants/mutants.mk

# STAGES
synth: $(SYNTH_NETLIST)

place: $(PLACED_DEF) $(PLACED_NETLIST)

equivalence: $(EQ_DIR)/passed

early: signoff-early

model:
	python3 model/spa_model.py

all: synth place equivalence early bench

# RESET CROSSING
# No register, macro or clock gate that the early reset leaves alone may take
# its next state from a register of its clock that the early reset clears
# between edges (scripts/reset_crossing.py, on the RTL of the level).
# reset-crossing-fault shows the check failing on two spoiled copies of the
# RTL: the write ready on the early reset again, and the result stream's
# handshake taken from the port register.
RESET_CROSSING_DIR := $(BUILD)/reset_crossing
RESET_CROSSING_FAULTS := write_ready take
reset_crossing_expect_write_ready := u_regs.readout_toggle (aclk) takes its next state from u_regs.write_ready
reset_crossing_expect_take := u_readout.credit_count (clk) takes its next state from u_readout.res_valid

reset-crossing:
	python3 scripts/reset_crossing.py $(DESIGN) $(TOP) $(RESET_CROSSING_DIR)/rtl

reset-crossing-fault:
	@for fault in $(RESET_CROSSING_FAULTS); do \
	  dir=$(RESET_CROSSING_DIR)/fault_$$fault; \
	  rm -rf $$dir && mkdir -p $$dir/rtl && cp rtl/*.sv $$dir/rtl/ || exit 1; \
	  patch -s -d $$(realpath $$dir) -p0 < tests/faults/reset_crossing_$$fault.patch || exit 1; \
	  if python3 scripts/reset_crossing.py $(DESIGN) $(TOP) $$dir/work $$dir/rtl > $$dir/check.log 2>&1; then \
	    echo "reset-crossing-fault: the check passed on the copy patched with $$fault"; exit 1; fi; \
	  grep -q '^FAIL reset_crossing: [0-9]* registers' $$dir/check.log || { tail -3 $$dir/check.log; exit 1; }; \
	  case $$fault in \
	    write_ready) expect='$(reset_crossing_expect_write_ready)';; \
	    take) expect='$(reset_crossing_expect_take)';; \
	  esac; \
	  grep -qF "$$expect" $$dir/check.log || { echo "reset-crossing-fault: $$fault: no line '$$expect'"; exit 1; }; \
	  echo "reset-crossing-fault: $$fault: $$(grep '^FAIL' $$dir/check.log)"; \
	done

# CI
# Independent steps run side by side, each at four threads: the sources of
# both levels with coverage and mutants on spa4, the saturation benches, the
# unit tests and the tests of the surviving mutants, the proofs and the reset
# crossing check, and the layout of each level through synthesis, with the
# cut write on the synthesized netlist, and placement, with equivalence and
# the placed checks of spa4.
ci:
	scripts/timed_steps.sh \
	  "spa4: sign-off of the sources" "$(MAKE) LEVEL=spa4 signoff-function" -- \
	  "spa: sign-off of the sources" "$(MAKE) LEVEL=spa FUNCTION_CHECKS=lock,design,bench signoff-function" \
	  "spa: saturation bench" "$(MAKE) LEVEL=spa bench-saturation" -- \
	  "spa4: saturation bench" "$(MAKE) LEVEL=spa4 bench-saturation" \
	  "butterfly unit tests" "$(MAKE) unit unit-fault" \
	  "tests of the surviving mutants" "$(MAKE) mutant-tests mutant-tests-fault" \
	  "saturation bound" "$(MAKE) saturation-bound saturation-bound-fault" \
	  "issue_gap reset proof" "$(MAKE) LEVEL=spa4 equivalence-issue-gap equivalence-issue-gap-fault" \
	  "readout busy proof" "$(MAKE) equivalence-readout-busy equivalence-readout-busy-fault" \
	  "reset crossing" "$(MAKE) LEVEL=spa reset-crossing reset-crossing-fault && $(MAKE) LEVEL=spa4 reset-crossing" -- \
	  "spa4: synthesis" "$(MAKE) LEVEL=spa4 synth" \
	  "spa4: cut write, netlist" "$(MAKE) LEVEL=spa4 bench-cut-write" \
	  "spa4: placement" "$(MAKE) LEVEL=spa4 place" \
	  "spa4: placed checks" "$(MAKE) LEVEL=spa4 check-placed" \
	  "spa4: equivalence" "$(MAKE) LEVEL=spa4 equivalence" \
	  "spa4: equivalence, bad netlist" "$(MAKE) LEVEL=spa4 equivalence-fault" \
	  "spa4: sign-off, early" "$(MAKE) LEVEL=spa4 early" -- \
	  "spa: synthesis" "$(MAKE) LEVEL=spa synth" \
	  "spa: cut write, netlist" "$(MAKE) LEVEL=spa bench-cut-write bench-cut-write-fault" \
	  "spa: placement" "$(MAKE) LEVEL=spa place" \
	  "spa: equivalence" "$(MAKE) LEVEL=spa equivalence" \
	  "spa: sign-off, early" "$(MAKE) LEVEL=spa early"

# RELEASES
# The head builds no released layout. Every release is rebuilt from its own
# commit, exported into a folder of its own under build/releases
# (scripts/build_release.sh), and judged by its routed DEF's SHA-256. Its
# sign-off verdicts stay those of its release record.
releases: release-2.2 release-2.0 release-1.2 release-1.1 release-1.0

# Release 2.2 is the metal-only ECO on the routed database of 2.1, so its run
# lays out 2.1 first and checks that DEF on the way.
RELEASE_2_2_COMMIT := 2428fbbc5a11bd3d9956529442099a3629547dd6
RELEASE_2_2_DEF := $(RELEASE_DIR)/2.2/build/spa4/release_2_2/pnr/final.def
RELEASE_2_1_SHA := 71c1cc35707b09c9889d800afa7c66fb63ddb0b291615578b06997283e9d3bc4

release-2.2:
	scripts/build_release.sh $(RELEASE_2_2_COMMIT) $(RELEASE_DIR)/2.2 build/spa4/release_2_2/pnr/final.def \
	  d72a557efca7d225996cd8fb4939876f9f57ab2da4b09a07d4bc12cba76299a7 \
	  "make LEVEL=spa4 route" \
	  "$(abspath scripts/release_def.sh) build/spa4/pnr/final.def $(RELEASE_2_1_SHA)" \
	  "make LEVEL=spa4 release-2.2-layout"

release-2.1: release-2.2

$(RELEASE_2_2_DEF):
	$(MAKE) release-2.2

# The release check must refuse a DEF that differs from the release by one line.
release-def-fault: $(RELEASE_2_2_DEF)
	sed '1s/^/# spoiled copy\n/' $(RELEASE_DIR)/2.2/build/spa4/pnr/final.def > $(RELEASE_DIR)/2.1-spoiled.def
	! scripts/release_def.sh $(RELEASE_DIR)/2.1-spoiled.def $(RELEASE_2_1_SHA) > $(RELEASE_DIR)/2.1-spoiled.log
	grep '^FAIL release_def: .* the release has $(RELEASE_2_1_SHA)' $(RELEASE_DIR)/2.1-spoiled.log

# The head's RTL and bench against those of release 2.2, which stand in the
# patched copy that the 2.2 export makes.
RELEASE_2_2_SOURCE := $(RELEASE_DIR)/2.2/build/spa4/release_2_2/src

diff-2.2: $(RELEASE_2_2_DEF)
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(RELEASE_DIR)/2.2 LEVEL=spa4 build/spa4/release_2_2/spa4.json > /dev/null
	for folder in rtl tb; do \
	  diff -ru $(RELEASE_2_2_SOURCE)/$$folder $$folder > build/diff_2_2_$$folder.txt; \
	  test $$? -le 1 || exit 1; \
	  echo "$$folder: $$(grep -c '^[-+][^-+]' build/diff_2_2_$$folder.txt) lines changed, build/diff_2_2_$$folder.txt"; \
	done

# Release 1.2 is the two-lane level spa as laid out at its release commit.
release-1.2:
	scripts/build_release.sh 3425979017ed1982b763bab3ba33bcd57b4df806 $(RELEASE_DIR)/1.2 build/pnr/final.def \
	  1616600f046761db4507576a725bbe3b00cddc96c3291f7ea1e61315b0261b90 \
	  route

# EARLIER RELEASES
# Releases 1.0 and 1.1 are rebuilt from their own commits, each in a folder
# of its own, and their routed DEFs must keep the released SHA-256. The 1.1
# ECO reads the sign-off's extraction of the 1.0 layout, which the
# parasitics check alone writes.
release-1.0:
	scripts/build_release.sh af3ceb8dd647badfcb06c2b1e97f35559a0498f3 $(RELEASE_DIR)/1.0 build/pnr/final.def \
	  9089355c3971cb43888f1b7c759c1f7fe132d7bf18150ded5e6df3e839cc3601 \
	  route gds

#
# The 1.1 ECO starts from the list of registers whose next state or reset its
# patch changes. The release commit finds them by one search of the
# equivalence checker, which gives the list only when it decides every point,
# and that search can leave points undecided (runs/release_1_1_rebuild.rst).
# The rebuild therefore takes the list as a committed input,
# eco/release_1_1_endpoints.txt, in place of that search (make's -o keeps the
# commit's rule for it from running); the routed DEF's SHA-256 shows the list
# right. make release-1.1-endpoints is its generator: the same search in an
# export of its own, which rewrites the file only when every point is decided.
RELEASE_1_1_COMMIT := 05a3fdebbd7eb35d637dfcd3040c24e730f49316
RELEASE_1_1_ENDPOINTS := eco/release_1_1_endpoints.txt
RELEASE_1_1_KEEP := -o build/eco1/endpoints/endpoints.txt

release-1.1:
	scripts/build_release.sh $(RELEASE_1_1_COMMIT) $(RELEASE_DIR)/1.1 build/eco1/pnr/final.def \
	  a3e87e094bff1921c374492089988422d2144edc7a3515b167f5a2c484c9631c \
	  route "signoff run -j 4 signoff/spa.toml --only parasitics --out build/signoff/full" \
	  "mkdir -p build/eco1/endpoints && grep -v '^#' $(abspath $(RELEASE_1_1_ENDPOINTS)) > build/eco1/endpoints/endpoints.txt" \
	  "make $(RELEASE_1_1_KEEP) eco-layout" "make $(RELEASE_1_1_KEEP) build/eco1/handoff/spa.lef"

release-1.1-endpoints:
	rm -rf $(RELEASE_DIR)/1.1-endpoints
	mkdir -p $(RELEASE_DIR)/1.1-endpoints
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_DIR)/1.1-endpoints
	env -u MAKEFLAGS -u MFLAGS $(MAKE) -C $(RELEASE_DIR)/1.1-endpoints eco-endpoints
	python3 scripts/endpoint_list.py $(RELEASE_1_1_COMMIT) $(RELEASE_DIR)/1.1-endpoints/build/eco1/endpoints \
	  $(RELEASE_1_1_ENDPOINTS)

# The generator must refuse a search that left points undecided: a copy of its
# report with the figures of a search cut short by load (14,420 undecided).
release-1.1-endpoints-fault:
	rm -rf $(RELEASE_DIR)/1.1-endpoints-fault
	cp -r $(RELEASE_DIR)/1.1-endpoints/build/eco1/endpoints $(RELEASE_DIR)/1.1-endpoints-fault
	python3 -c 'import json, sys; p = sys.argv[1]; r = json.load(open(p)); r["diagnosis"]["undecided"] = 14420; \
	  json.dump(r, open(p, "w"))' $(RELEASE_DIR)/1.1-endpoints-fault/report.json
	! python3 scripts/endpoint_list.py $(RELEASE_1_1_COMMIT) $(RELEASE_DIR)/1.1-endpoints-fault \
	  $(RELEASE_DIR)/1.1-endpoints-fault/list.txt > $(RELEASE_DIR)/1.1-endpoints-fault/fault.log 2>&1
	grep '14420 points undecided' $(RELEASE_DIR)/1.1-endpoints-fault/fault.log
	test ! -e $(RELEASE_DIR)/1.1-endpoints-fault/list.txt

$(RELEASE_1_1_LEF):
	$(MAKE) release-1.1

# Release 2.0 is spa4 as laid out at b5cbd03. Releases 2.1 and 2.2 keep its
# ports, pins and outline, and its LEF.
release-2.0:
	scripts/build_release.sh b5cbd03278fc10e73a0ae28c3d30523360b9d563 $(RELEASE_DIR)/2.0 build/spa4/pnr/final.def \
	  5980a06ee13718d98de9856df76c55fe33c214d2ff537d6b6c0dd40139a12495 \
	  "make LEVEL=spa4 route gds" "make LEVEL=spa4 build/spa4/handoff/spa4.lef"

$(RELEASE_2_0_LEF):
	$(MAKE) release-2.0

# PINS
# The floorplan places every pin from a table written from the routed DEF of
# release 1.1. spa4 takes that table moved to its die.
pins: $(RELEASE_1_1_LEF)
	python3 scripts/pin_table.py $(RELEASE_DIR)/1.1/build/eco1/pnr/final.def flow/pins.tcl
	python3 scripts/pin_table.py --shift flow/pins.tcl 2044.80 1580.04 2083.68 1610.28 flow/pins_spa4.tcl

clean:
	rm -rf $(BUILD)/*

.PHONY: all synth place equivalence early bench model signoff releases release-2.2 release-2.1 release-def-fault diff-2.2 release-1.2 ci clean release-1.0 release-1.1 release-1.1-endpoints release-1.1-endpoints-fault release-2.0 pins FORCE

# UNIT TEST
# The window keeps frames from the sample port away from the butterfly's
# saturation points, so the butterfly is also tested alone on the model's
# vectors, once for each lane count. unit-fault shows the test failing on a
# vector with a wrong result.
UNIT_DIR := $(BUILD)/unit
UNIT_LANES := 2 4
UNIT_FILES := rtl/spa_pkg.sv rtl/spa_twiddle_rom.sv rtl/spa_cmul.sv rtl/spa_butterfly.sv tests/unit/butterfly_tb.sv

$(UNIT_DIR)/lanes%/butterfly_tb: $(UNIT_FILES)
	mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module butterfly_tb -GLANES=$* \
	  $(UNIT_FILES) -Mdir $(@D) -o butterfly_tb > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

unit: $(foreach lanes,$(UNIT_LANES),$(UNIT_DIR)/lanes$(lanes)/butterfly_tb)
	for lanes in $(UNIT_LANES); do \
	  $(UNIT_DIR)/lanes$$lanes/butterfly_tb | grep -q '^UNIT PASS' || exit 1; \
	done

unit-fault: $(foreach lanes,$(UNIT_LANES),$(UNIT_DIR)/lanes$(lanes)/butterfly_tb)
	sed '3s/^\(\([^ ]* \)\{5\}\)2710/\12711/' tests/cases/butterfly.vec > $(UNIT_DIR)/bad.vec
	! cmp -s tests/cases/butterfly.vec $(UNIT_DIR)/bad.vec
	for lanes in $(UNIT_LANES); do \
	  ! $(UNIT_DIR)/lanes$$lanes/butterfly_tb +vectors=$(UNIT_DIR)/bad.vec > $(UNIT_DIR)/fault$$lanes.log 2>&1 || exit 1; \
	  grep -q 'UNIT FAIL' $(UNIT_DIR)/fault$$lanes.log || exit 1; \
	done

.PHONY: unit unit-fault

# SATURATION BOUND
# The largest value that any frame from the sample port can reach at the
# butterfly's 16-bit points, from the model's tables and arithmetic. The
# fault target shows the check failing on a lowered limit and on a twiddle
# table that the model does not use.
SATURATION_DIR := $(BUILD)/saturation

saturation-bound:
	mkdir -p $(SATURATION_DIR)
	python3 model/saturation_bound.py > $(SATURATION_DIR)/bound.log 2>&1 || { cat $(SATURATION_DIR)/bound.log; exit 1; }
	grep '^PASS saturation_bound' $(SATURATION_DIR)/bound.log

saturation-bound-fault:
	mkdir -p $(SATURATION_DIR)
	! python3 model/saturation_bound.py --limit 20000 > $(SATURATION_DIR)/fault_limit.log 2>&1
	grep '^FAIL saturation_bound: .* past 20000' $(SATURATION_DIR)/fault_limit.log
	! python3 model/saturation_bound.py --twiddle-shift 1 > $(SATURATION_DIR)/fault_twiddle.log 2>&1
	grep '^FAIL saturation_bound: .* the model gives' $(SATURATION_DIR)/fault_twiddle.log

.PHONY: saturation-bound saturation-bound-fault
