# RELEASE 2.2
# STATUS bit 18 DATA_LOST and revision 0x03 of spa4, made on the routed
# database of release 2.1 by metal alone. The RTL, model and bench change as
# one patch on a copy of the sources, so that the sources of 2.1 still build
# its database. The copy, its synthesis and its bench lie in the release
# folder, beside the layout and sign-off of the release.
ifneq ($(SPARES),)

R22_DIR := $(BUILD)/release_2_2
R22_SOURCE := $(R22_DIR)/src
R22_DESIGN := $(R22_DIR)/$(TOP).json
R22_PATCH := eco/release_2_2.patch
R22_SYNTH := $(R22_DIR)/synth
R22_STAMPS := $(R22_DIR)/stamps
R22_SIM := $(R22_DIR)/sim
R22_CONFIG := signoff/$(TOP)_2_2.toml

$(R22_STAMPS)/%.sha: FORCE
	@python3 scripts/stamp.py $@ $(R22_STAMP_FILES_$*) -- $(R22_STAMP_TEXT_$*)

# SOURCES
# patch refuses a path through the build link, so it is given the real one.
# A hunk that needs an offset or fuzz stops the copy.
R22_STAMP_FILES_source = $(DESIGN) rtl tb model tests/cases $(R22_PATCH) tools/release_2_2.mk
$(R22_DESIGN): $(R22_STAMPS)/source.sha
	rm -rf $(R22_SOURCE)
	mkdir -p $(R22_SOURCE)/tests
	cp -r rtl tb model $(R22_SOURCE)
	cp -r tests/cases $(R22_SOURCE)/tests
	patch -p1 -F0 --no-backup-if-mismatch -d $$(realpath $(R22_SOURCE)) \
	  -i $(abspath $(R22_PATCH)) > $(R22_DIR)/patch.log
	cat $(R22_DIR)/patch.log
	! grep -E 'offset|fuzz' $(R22_DIR)/patch.log
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  moved = lambda names: [sys.argv[2] + "/" + name for name in names]; \
	  design.update(files=moved(design["files"]), inc=moved(design["inc"]), model=moved([design["model"]])[0]); \
	  design["bench"].update({key: moved(design["bench"][key]) for key in ("files", "inc", "data")}); \
	  print(json.dumps(design, indent=2))' $(DESIGN) $(R22_SOURCE) > $@

R22_RTL = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(R22_DESIGN))

# SYNTHESIS
# The same script and settings as the flow's synthesis, on the patched RTL.
R22_STAMP_FILES_synth = $(R22_DESIGN) $(R22_SOURCE)/rtl constraints/func.sdc tools/synth.tcl
R22_STAMP_TEXT_synth = $(shell gatesyn --version) $(SLOW_LIBS) $(TOP) $(CORE)
$(R22_STAMPS)/synth.sha: $(R22_DESIGN)

$(R22_SYNTH)/$(TOP).v: $(R22_STAMPS)/synth.sha
	rm -rf $(R22_SYNTH)
	mkdir -p $(R22_SYNTH)/run
	EDA_NO_STAMP=1 SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TOP=$(TOP) SYNTH_CORE=$(if $(CORE),$(CORE)/) \
	  gatesyn tools/synth.tcl $(R22_SYNTH)/run constraints/func.sdc $(R22_RTL) \
	  > $(R22_SYNTH)/run/synth.log 2>&1 || { grep -E '^(ERROR|Warning)' $(R22_SYNTH)/run/synth.log; exit 1; }
	grep -E '^revision 0x' $(R22_SYNTH)/run/synth.log
	cp $(R22_SYNTH)/run/$(TOP).v $@

release-2.2-synth: $(R22_SYNTH)/$(TOP).v

# BENCH
# The copy's twelve runs and its saturation run in Verilator, built as the
# bench targets build theirs, with the patched bench and its include folder.
# Logs go to $(R22_SIM)/verilator and $(R22_SIM)/preload.
r22_files = -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) -I$(1)/tb $(SIM_MODELS) \
  $(addprefix $(1)/,$(RTL_FILES) $(BENCH_FILES))

$(R22_SIM)/files.f: $(R22_DESIGN)
	mkdir -p $(@D)
	printf '%s\n' $(call r22_files,$(R22_SOURCE)) > $@

$(R22_SIM)/verilator/spa_tb: $(R22_SIM)/files.f
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spa_tb \
	  -f $< -Mdir $(@D) -o spa_tb > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

$(R22_SIM)/preload/spa_tb: $(R22_SIM)/files.f
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spa_tb -DPRELOAD_BINS \
	  -f $< -Mdir $(@D) -o spa_tb > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }

# bench_run writes its log under SIM_DIR, which is the copy's here.
release-2.2-bench: SIM_DIR := $(R22_SIM)
release-2.2-bench: $(R22_SIM)/verilator/spa_tb $(R22_SIM)/preload/spa_tb
	@python3 -c 'import json; print("\n".join(json.load(open("$(R22_DESIGN)"))["bench"]["plusargs"] \
	  + ["+test=saturation"]))' | \
	{ failed=0; while read -r run; do \
	  case "$$run" in +test=saturation) build=preload;; *) build=verilator;; esac; \
	  line=$$($(call bench_run,$$build,$$run,$(R22_SIM)/$$build/spa_tb)); \
	  echo "$$line"; case "$$line" in FAIL*) failed=1;; esac; \
	done; exit $$failed; }

# BENCH FAULTS
# Each spoiled copy of the patch must make its run of the bench fail with
# the message of the check that the fault is aimed at and, for a fault of
# the flag, that of the scoreboard's comparison of every STATUS read. Only
# added lines are edited, so each copy applies as the patch does. The copies
# are compiled without optimization, which builds each in about a minute.
R22_FAULT_DIR := $(R22_DIR)/bench_fault
R22_FAULTS := clear revision clear_cycle pair_drop enable reset_value reset_lost saturated sweep
R22_FLAG := /^+ *flag_data_lost <= (/
R22_RESET := /^+ *flag_data_lost <= 1'b0;/
R22_COMPARED := DATA_LOST expected

# The flag keeps its value through CLEAR.
R22_FAULT_EDIT_clear := $(R22_FLAG)s/(flag_data_lost \&\& !clear)/flag_data_lost/
R22_FAULT_RUN_clear := +test=axi
R22_FAULT_SEEN_clear := after CLEAR: STATUS [0-9a-f]*, expected DATA_LOST 0

# ID keeps the revision of 2.1.
R22_FAULT_EDIT_revision := /^+.*ID_VALUE/s/8'h03/8'h02/
R22_FAULT_RUN_revision := +test=axi
R22_FAULT_SEEN_revision := ID (0x00) reads 53504202, expected 53504203

# A clear wins over a drop in its cycle.
R22_FAULT_EDIT_clear_cycle := $(R22_FLAG)s/(flag_data_lost \&\& !clear) || frame_drop || pair_drop/(flag_data_lost || frame_drop || pair_drop) \&\& !clear/
R22_FAULT_RUN_clear_cycle := +test=axi
R22_FAULT_SEEN_clear_cycle := with FRAME_DROPS 1 after a drop [0-9]* cycles behind a CLEAR: STATUS [0-9a-f]*, expected DATA_LOST 1

# A pair drop does not set the flag.
R22_FAULT_EDIT_pair_drop := $(R22_FLAG)s/ || pair_drop;/;/
R22_FAULT_RUN_pair_drop := +test=errors
R22_FAULT_SEEN_pair_drop := after an up frame freed by the next up frame: STATUS [0-9a-f]*, expected DATA_LOST 1

# Drops counted while ENABLE is 0 do not set the flag.
R22_FAULT_EDIT_enable := $(R22_FLAG)s/|| frame_drop || pair_drop;/|| ((frame_drop || pair_drop) \&\& enable);/
R22_FAULT_RUN_enable := +test=errors
R22_FAULT_SEEN_enable := after a refused frame start freed the waiting up frame: STATUS [0-9a-f]*, expected DATA_LOST 1

# The flag is set by reset.
R22_FAULT_EDIT_reset_value := $(R22_RESET)s/1'b0/1'b1/
R22_FAULT_RUN_reset_value := +test=idle
R22_FAULT_SEEN_reset_value := STATUS.DATA_LOST is set at the first read after reset

# The flag keeps its value through the compute reset.
R22_FAULT_EDIT_reset_lost := $(R22_RESET)s/1'b0/flag_data_lost/
R22_FAULT_RUN_reset_lost := +test=resets
R22_FAULT_SEEN_reset_lost := after rst_n in mid-traffic: STATUS [0-9a-f]*, expected DATA_LOST 0

# A drop that finds its counter at 0xFFFF does not set the flag.
R22_FAULT_EDIT_saturated := $(R22_FLAG)s/frame_drop || pair_drop;/(frame_drop \&\& frame_drops != 16'hFFFF) || (pair_drop \&\& pair_drops != 16'hFFFF);/
R22_FAULT_RUN_saturated := +test=saturation
R22_FAULT_SEEN_saturated := after a pair drop with PAIR_DROPS at full scale: STATUS [0-9a-f]*, expected DATA_LOST 1

# The sweep of drops beside a CLEAR starts too late to reach the cycle
# before the clear.
R22_FAULT_EDIT_sweep := /^+ *for (int delay = 0; delay < 12/s/delay = 0/delay = 3/
R22_FAULT_RUN_sweep := +test=axi
R22_FAULT_SEEN_sweep := no drop fell before the clear's cycle and one in it

$(R22_FAULT_DIR)/%/fault.log: $(R22_PATCH) tools/release_2_2.mk
	rm -rf $(@D)
	mkdir -p $(@D)/src/tests
	sed "$(R22_FAULT_EDIT_$*)" $(R22_PATCH) > $(@D)/release_2_2.patch
	! cmp -s $(R22_PATCH) $(@D)/release_2_2.patch
	cp -r rtl tb model $(@D)/src
	cp -r tests/cases $(@D)/src/tests
	patch -p1 -F0 --no-backup-if-mismatch -d $$(realpath $(@D)/src) \
	  -i $$(realpath $(@D)/release_2_2.patch) > $(@D)/patch.log
	! grep -E 'offset|fuzz' $(@D)/patch.log
	printf '%s\n' $(call r22_files,$(@D)/src) > $(@D)/files.f
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spa_tb \
	  $(if $(filter +test=saturation,$(R22_FAULT_RUN_$*)),-DPRELOAD_BINS) \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -f $(@D)/files.f -Mdir $(@D)/obj -o spa_tb > $(@D)/build.log 2>&1 || { tail -20 $(@D)/build.log; exit 1; }
	$(@D)/obj/spa_tb $(R22_FAULT_RUN_$*) +period_ns=$(SIM_PERIOD) > $(@D)/run.log 2>&1 || true
	grep -v '^- ' $(@D)/run.log | tail -n 1 | grep '^BENCH FAIL'
	grep -m 1 "FAIL .*$(R22_FAULT_SEEN_$*)" $(@D)/run.log
	$(if $(filter clear clear_cycle pair_drop enable reset_value reset_lost saturated,$*), \
	  grep -m 1 "FAIL .*$(R22_COMPARED)" $(@D)/run.log)
	printf '%-12s %s: %s\n' $* "$(R22_FAULT_RUN_$*)" "$$(grep -v '^- ' $(@D)/run.log | tail -n 1)" > $@

release-2.2-bench-fault: $(foreach fault,$(R22_FAULTS),$(R22_FAULT_DIR)/$(fault)/fault.log)
	@cat $^

# SIGN-OFF OF THE SOURCES
# Design, bench, coverage and mutants of the copy, under the release's own
# configuration.
release-2.2-function: $(R22_DESIGN)
	@start=$$(date +%s); \
	signoff run -j 4 $(R22_CONFIG) --only design,bench,coverage,mutants --out $(R22_DIR)/function \
	  > $(R22_DIR)/function.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|SIGNOFF)' $(R22_DIR)/function.log; \
	echo "sign-off of the sources: $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: release-2.2-synth release-2.2-bench release-2.2-bench-fault release-2.2-function

endif
