KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2

# LIBERTY
# Every stage times with the libraries that the sign-off reads: the flow
# platform's standard cells and the kit's macros. The platform's copy of the
# accumulator macro's view differs from the kit's only in how one
# capacitance limit is written.
# sign_off_libs,STANDARD CELL CORNER,MACRO CORNER
sign_off_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(2).lib
SLOW_LIBS := $(call sign_off_libs,slow_1p08V_125C,slow_1p08V_125C)
TYPICAL_LIBS := $(call sign_off_libs,typ_1p20V_25C,typ_1p20V_25C)
FAST_LIBS := $(call sign_off_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# SYNTHESIS
# The run writes into a folder of its own. The netlist is copied out only when
# its content differs, so stages after it see a new date only with new content.
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC ?= constraints/func.sdc
STAMP_FILES_synth = $(DESIGN) $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl
STAMP_TEXT_synth = $(shell gatesyn --version) $(SLOW_LIBS) $(TOP) $(CORE)

$(SYNTH_DIR)/done: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR)/run
	mkdir -p $(SYNTH_DIR)/run
	EDA_NO_STAMP=1 SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TOP=$(TOP) SYNTH_CORE=$(if $(CORE),$(CORE)/) \
	  gatesyn tools/synth.tcl $(SYNTH_DIR)/run $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/run/synth.log 2>&1 || { grep -E '^(ERROR|Warning)' $(SYNTH_DIR)/run/synth.log; exit 1; }
	grep -E '^(Warning|Note: \[FLOW-040\])' $(SYNTH_DIR)/run/synth.log || true
	cat $(SYNTH_DIR)/run/unit_counts.txt
	cmp -s $(SYNTH_DIR)/run/$(TOP).v $(SYNTH_NETLIST) || cp $(SYNTH_DIR)/run/$(TOP).v $(SYNTH_NETLIST)
	cd $(SYNTH_DIR)/run && for name in $(TOP)_stages $(TOP)_hints; do rm -rf ../$$name && cp -r $$name ../$$name; done
	cd $(SYNTH_DIR)/run && cp synth.log registers.tsv cell_usage.txt estimate.txt timing.txt unit_counts.txt ..
	touch $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/done ;

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. The reference
# names the bits of unpacked arrays as synthesis does under read_rtl -arrays
# bits. With element names on one side only, eqcheck pairs none of those
# registers and ends without an answer.
EQ_DIR := $(BUILD)/eqcheck
REF_OPTIONS := --names slang
STAMP_FILES_eqcheck = $(PLACED_NETLIST) $(SYNTH_DIR)/$(TOP)_hints $(DESIGN) $(RTL_FILES) tools/eqcheck.yaml
STAMP_TEXT_eqcheck = $(shell eqcheck --version) $(shell gatesyn --version) $(REF_OPTIONS)

$(STAMPS)/eqcheck.sha: $(PLACED_NETLIST) $(SYNTH_DIR)/done

$(EQ_DIR)/passed: $(STAMPS)/eqcheck.sha
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	gatesyn ref --top $(TOP) $(REF_OPTIONS) $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQ_DIR)/inputs/ref.v \
	  --findings $(EQ_DIR)/inputs/ref.findings $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	cp $(PLACED_NETLIST) $(EQ_DIR)/inputs/net.v
	cp -r $(SYNTH_DIR)/$(TOP)_hints $(EQ_DIR)/inputs/hints
	sed 's|@KIT@|$(KIT)|g; s|@TOP@|$(TOP)|g' tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
	touch $@

# BAD NETLIST
# The first two-input AND of a copy of the placed netlist becomes an OR. Only
# a difference (exit 1) passes here, and no answer (exit 2) fails.
EQ_FAULT_DIR := $(BUILD)/eqcheck-fault

equivalence-fault: $(EQ_DIR)/passed
	rm -rf $(EQ_FAULT_DIR)
	mkdir -p $(EQ_FAULT_DIR)/inputs
	cp -r $(EQ_DIR)/inputs/ref.v $(EQ_DIR)/inputs/ref.v.boxes $(EQ_DIR)/inputs/hints $(EQ_FAULT_DIR)/inputs
	sed '0,/sg13g2_and2_1 /s//sg13g2_or2_1 /' $(PLACED_NETLIST) > $(EQ_FAULT_DIR)/inputs/net.v
	! cmp -s $(PLACED_NETLIST) $(EQ_FAULT_DIR)/inputs/net.v
	cp $(EQ_DIR)/job.yaml $(EQ_FAULT_DIR)/job.yaml
	cd "$$(realpath $(EQ_FAULT_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h -E 'suspect|Verdict' eqcheck.out; test $$status -eq 1

.PHONY: equivalence-fault

# UNRESET ISSUE GAP
# The sign-off's mutant draw takes the reset off issue_gap in the pass
# sequencer. Both readings of that change (held while the reset is low, and
# loaded at every edge) are proved equal to the sequencer at its ports from
# reset, at both lane counts. The mutated copy enters as its netlist, which
# the synthesis self-check ties to its source. The fault target takes the
# reset off active instead, where only a difference (exit 1) passes.
RESET_PROOF_DIR := $(BUILD)/reset_proof
RESET_PROOF_LIB := $(firstword $(SLOW_LIBS))
RESET_PROOF_LANES := 2 4

# $(call reset_proof,patch,lanes) leaves the checker's exit status in status.
# The folder is named by its real path, since patch and the checker both
# refuse a path through the build link.
define reset_proof
dir=$$(realpath -m $(RESET_PROOF_DIR))/$$(basename $(1) .patch)/lanes$(2); \
rm -rf $$dir && mkdir -p $$dir/inputs && \
patch -s -o $$dir/spa_pass_seq.sv rtl/spa_pass_seq.sv $(1) && \
gatesyn ref --top spa_pass_seq -GLANES=$(2) $(REF_OPTIONS) -o $$dir/inputs/ref.v \
  rtl/spa_pkg.sv rtl/spa_pass_seq.sv > $$dir/ref.log 2>&1 && \
gatesyn --top spa_pass_seq -GLANES=$(2) --lib $(RESET_PROOF_LIB) --threads 4 --same-polarity \
  --stages $$dir/inputs/stages -o $$dir/inputs/net.v rtl/spa_pkg.sv $$dir/spa_pass_seq.sv > $$dir/synth.log 2>&1 && \
grep -q 'self-check: proved' $$dir/synth.log && \
sed 's|@LIB@|$(RESET_PROOF_LIB)|' tools/eqcheck_reset.yaml > $$dir/job.yaml || exit 1; \
(cd $$dir && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
echo "$$(basename $(1)) at $(2) lanes: $$(grep -h -o 'Verdict: [A-Z-]*' $$dir/eqcheck.out)"
endef

equivalence-issue-gap:
	@for patch in tests/cases/issue_gap_held.patch tests/cases/issue_gap_free.patch; do \
	  for lanes in $(RESET_PROOF_LANES); do \
	    $(call reset_proof,$$patch,$$lanes); test $$status -eq 0 || exit 1; \
	  done; \
	done

equivalence-issue-gap-fault:
	@for lanes in $(RESET_PROOF_LANES); do \
	  $(call reset_proof,tests/cases/active_unreset.patch,$$lanes); test $$status -eq 1 || exit 1; \
	done

.PHONY: equivalence-issue-gap equivalence-issue-gap-fault

# READOUT BUSY
# Mutant 91 of the two-lane level's draw drops the term credit_count != 0 from
# the readout's busy. Every word read counts one credit until taken, and it is
# in the read pipeline, which runs only while the readout is active, in the
# FIFO or on the port, which word_valid copies. So the term adds nothing, and
# the mutated readout is proved equal to spa_readout at its ports from reset
# (both resets low for one tick, free afterwards). The fault target drops the
# term active instead, where only a difference (exit 1) passes.
READOUT_PROOF_DIR := $(BUILD)/readout_proof

# $(call readout_proof,patch) leaves the checker's exit status in status.
define readout_proof
dir=$$(realpath -m $(READOUT_PROOF_DIR))/$$(basename $(1) .patch); \
rm -rf $$dir && mkdir -p $$dir/inputs && \
patch -s -o $$dir/spa_readout.sv rtl/spa_readout.sv $(1) && \
gatesyn ref --top spa_readout $(REF_OPTIONS) -o $$dir/inputs/ref.v rtl/spa_readout.sv > $$dir/ref.log 2>&1 && \
gatesyn --top spa_readout --lib $(RESET_PROOF_LIB) --threads 4 --same-polarity \
  --stages $$dir/inputs/stages -o $$dir/inputs/net.v $$dir/spa_readout.sv > $$dir/synth.log 2>&1 && \
grep -q 'self-check: proved' $$dir/synth.log && \
sed 's|@LIB@|$(RESET_PROOF_LIB)|' tools/eqcheck_readout.yaml > $$dir/job.yaml || exit 1; \
(cd $$dir && eqcheck --config job.yaml > eqcheck.out 2>&1); status=$$?; \
echo "$$(basename $(1)): $$(grep -h -o 'Verdict: [A-Z-]*' $$dir/eqcheck.out)"
endef

equivalence-readout-busy:
	@$(call readout_proof,tests/mutants/readout_busy_credit.patch); test $$status -eq 0

equivalence-readout-busy-fault:
	@$(call readout_proof,tests/cases/readout_busy_active.patch); test $$status -eq 1

.PHONY: equivalence-readout-busy equivalence-readout-busy-fault

# SIGN-OFF
# Each partial run has a folder of its own.
SIGNOFF_CONFIG := signoff/$(TOP).toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

signoff-function:
	signoff run -j 4 $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/function

signoff-early: $(PLACED_DEF)
	signoff run -j 4 $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

signoff-full:
	signoff run -j 4 $(SIGNOFF_CONFIG) --out $(BUILD)/signoff/full

.PHONY: signoff-function signoff-early signoff-full
