# MUTANT TESTS
# A survivor of the sign-off's mutant draw gets a testbench of its own and
# its mutation as a patch of one RTL file. Every test must pass on the RTL
# and fail on a copy of that file with the patch applied. mutant-tests
# prints one line for each survivor and fails if a test passes on its
# mutant or fails on the RTL. mutant-tests-fault shows both outcomes being
# reported, with the builds of each test swapped.
PDK_ROOT ?= /opt/pdk
MUTANT_DIR := build/mutants
MUTANT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MUTANT_VERILATOR := verilator --binary --timing --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style
MUTANTS := bist_ren_high framer_written_last

# SURVIVORS
# For each: its number in the draw of the two-lane level, the change, the
# RTL file that the patch changes, the testbench and the other sources.
# readout_busy_credit.patch, mutant 91 of the draw before the reset mend,
# stays as the input of make equivalence-readout-busy (tools/flow.mk): since
# the mend the term that it drops adds nothing, and the draw no longer holds
# it.
mutant_number_bist_ren_high := 11
mutant_change_bist_ren_high := u_bist.ren stuck at 1
mutant_rtl_bist_ren_high := rtl/spa_bist.sv
mutant_bench_bist_ren_high := bist_bus_tb
mutant_sources_bist_ren_high := -DFUNCTIONAL \
  $(MUTANT_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(MUTANT_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(MUTANT_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(MUTANT_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  rtl/spa_wm_ram.sv rtl/spa_acc_ram.sv

mutant_number_framer_written_last := 103
mutant_change_framer_written_last := u_framer.frame_written set by every FIFO pop
mutant_rtl_framer_written_last := rtl/spa_framer.sv
mutant_bench_framer_written_last := framer_written_tb
mutant_sources_framer_written_last := rtl/spa_hann_rom.sv

# BUILDS
# Each test is built twice, on the RTL and on the patched copy. patch
# refuses an output path through the build link, so it gets the real path.
define mutant_builds
$(MUTANT_DIR)/$(1)/rtl/tb: $(mutant_rtl_$(1)) tests/mutants/$(mutant_bench_$(1)).sv $(filter-out -D%,$(mutant_sources_$(1)))
	rm -rf $$(@D) && mkdir -p $$(@D)
	$(MUTANT_VERILATOR) --top-module $(mutant_bench_$(1)) $(mutant_sources_$(1)) $(mutant_rtl_$(1)) \
	  tests/mutants/$(mutant_bench_$(1)).sv -Mdir $$(@D) -o tb > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }

$(MUTANT_DIR)/$(1)/mutant/tb: $(mutant_rtl_$(1)) tests/mutants/$(1).patch tests/mutants/$(mutant_bench_$(1)).sv $(filter-out -D%,$(mutant_sources_$(1)))
	rm -rf $$(@D) && mkdir -p $$(@D)
	patch -s -o $$$$(realpath -m $$(@D))/$(notdir $(mutant_rtl_$(1))) $(mutant_rtl_$(1)) tests/mutants/$(1).patch
	! cmp -s $(mutant_rtl_$(1)) $$(@D)/$(notdir $(mutant_rtl_$(1)))
	$(MUTANT_VERILATOR) --top-module $(mutant_bench_$(1)) $(mutant_sources_$(1)) $$(@D)/$(notdir $(mutant_rtl_$(1))) \
	  tests/mutants/$(mutant_bench_$(1)).sv -Mdir $$(@D) -o tb > $$(@D)/build.log 2>&1 || { tail -20 $$(@D)/build.log; exit 1; }
endef

$(foreach name,$(MUTANTS),$(eval $(call mutant_builds,$(name))))

MUTANT_BUILDS := $(foreach name,$(MUTANTS),$(MUTANT_DIR)/$(name)/rtl/tb $(MUTANT_DIR)/$(name)/mutant/tb)

# VERDICT
# $(call mutant_verdict,name,build on the RTL,build on the mutant,log folder)
# runs both and prints the survivor's line. A test passes only when it ends
# with UNIT PASS and exit 0, and catches its mutant only when it stops with
# UNIT FAIL. The first failing line names the failing condition.
define mutant_verdict
mkdir -p $(4); \
label="mutant $(mutant_number_$(1)) ($(mutant_change_$(1))), $(mutant_bench_$(1))"; \
$(2) > $(4)/rtl.log 2>&1; rtl_status=$$?; \
$(3) > $(4)/mutant.log 2>&1; mutant_status=$$?; \
if [ $$rtl_status -ne 0 ] || ! grep -q '^UNIT PASS' $(4)/rtl.log; then \
  echo "FAIL $$label: fails on the RTL: $$(grep -m1 'UNIT FAIL' $(4)/rtl.log || tail -1 $(4)/rtl.log)"; status=1; \
elif [ $$mutant_status -eq 0 ] || ! grep -q 'UNIT FAIL' $(4)/mutant.log; then \
  echo "FAIL $$label: passes on the mutant, which survives: $$(grep -m1 "^UNIT PASS" $(4)/mutant.log || tail -1 $(4)/mutant.log)"; status=1; \
else \
  echo "PASS $$label: passes on the RTL, fails on the mutant: $$(grep -m1 '^cycle' $(4)/mutant.log) ($$(grep -m1 'UNIT FAIL' $(4)/mutant.log | sed 's/^UNIT FAIL: //'))"; \
fi;
endef

mutant-tests: $(MUTANT_BUILDS)
	@status=0; \
	$(foreach name,$(MUTANTS),$(call mutant_verdict,$(name),$(MUTANT_DIR)/$(name)/rtl/tb,$(MUTANT_DIR)/$(name)/mutant/tb,$(MUTANT_DIR)/$(name)/run)) \
	exit $$status

# Each test run on the RTL in place of its mutant must be reported as a
# survivor, and run on its mutant in place of the RTL as failing there, with
# the target's status 1 in both cases.
mutant-tests-fault: $(MUTANT_BUILDS)
	@{ status=0; \
	  $(foreach name,$(MUTANTS),$(call mutant_verdict,$(name),$(MUTANT_DIR)/$(name)/rtl/tb,$(MUTANT_DIR)/$(name)/rtl/tb,$(MUTANT_DIR)/$(name)/fault_survivor)) \
	  echo "status $$status"; } > $(MUTANT_DIR)/fault_survivor.txt
	@{ status=0; \
	  $(foreach name,$(MUTANTS),$(call mutant_verdict,$(name),$(MUTANT_DIR)/$(name)/mutant/tb,$(MUTANT_DIR)/$(name)/mutant/tb,$(MUTANT_DIR)/$(name)/fault_rtl)) \
	  echo "status $$status"; } > $(MUTANT_DIR)/fault_rtl.txt
	@cat $(MUTANT_DIR)/fault_survivor.txt $(MUTANT_DIR)/fault_rtl.txt
	@test $$(grep -c '^FAIL .*: passes on the mutant' $(MUTANT_DIR)/fault_survivor.txt) -eq $(words $(MUTANTS))
	@test $$(grep -c '^FAIL .*: fails on the RTL' $(MUTANT_DIR)/fault_rtl.txt) -eq $(words $(MUTANTS))
	@grep -q '^status 1$$' $(MUTANT_DIR)/fault_survivor.txt
	@grep -q '^status 1$$' $(MUTANT_DIR)/fault_rtl.txt

.PHONY: mutant-tests mutant-tests-fault
