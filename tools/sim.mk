# TESTBENCH
# bench runs every plusargs entry of the level's design file in Verilator,
# bench-four-state does the same in Poppy, and bench-one RUN='+test=errors' runs one entry.
# A run passes when its last line (Verilator's closing report aside) is
# BENCH PASS. Logs go to build/sim/<simulator>/<run>.log. POPPY_INIT sets
# the start state of Poppy's registers, for example -initreg random:3.

SIM_DIR := $(BUILD)/sim
SIM_SEED ?= 1
SIM_PERIOD := 7.52
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	tb/models/sg13g2_slgcp_1.v
BENCH_FILES := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"]["files"])')
BENCH_DEFINES := $(shell python3 -c 'import json; print(*json.load(open("$(DESIGN)"))["bench"].get("defines", []))')
BENCH_INCLUDES := $(wildcard tb/*.svh)
RUN ?= +test=workload
POPPY_INIT ?=

# The kit's clock gate model takes its clock through a timing-check delayed
# net, which Verilator schedules after the flops it clocks, so the bench
# uses the small model in tb/models for both simulators.
$(SIM_DIR)/files.f: $(DESIGN) tools/sim.mk
	mkdir -p $(@D)
	printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) -Itb $(SIM_MODELS) $(RTL_FILES) $(BENCH_FILES) > $@

$(SIM_DIR)/verilator/spa_tb: $(SIM_DIR)/files.f $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES) tb/models/sg13g2_slgcp_1.v
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spa_tb \
	  -f $< -Mdir $(@D) -o spa_tb > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -20 $(SIM_DIR)/verilator/build.log; exit 1; }

# One run: $(call bench_run,simulator,plusargs,command)
define bench_run
name=$$(echo "$(2)" | sed 's/^+//; s/ +/,/g'); \
log=$(SIM_DIR)/$(1)/$$name.log; \
start=$$(date +%s%N); \
$(3) $(2) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
last=$$(grep -v '^- ' $$log | tail -1); \
if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; fi; \
printf '%-5s %-28s %6.1f s  %s\n' $$verdict "$$name" $$seconds "$$last"
endef

bench: $(SIM_DIR)/verilator/spa_tb
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' | \
	{ failed=0; while read -r run; do \
	  line=$$($(call bench_run,verilator,$$run,$(SIM_DIR)/verilator/spa_tb)); \
	  echo "$$line"; case "$$line" in FAIL*) failed=1;; esac; \
	done; exit $$failed; }

bench-four-state: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	@python3 -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' | \
	{ failed=0; while read -r run; do \
	  line=$$($(call bench_run,poppy,$$run,poppy sim -f $(SIM_DIR)/files.f --top spa_tb --seed $(SIM_SEED) $(POPPY_INIT))); \
	  echo "$$line"; case "$$line" in FAIL*) failed=1;; esac; \
	done; exit $$failed; }

bench-one: $(SIM_DIR)/verilator/spa_tb
	@$(call bench_run,verilator,$(RUN),$(SIM_DIR)/verilator/spa_tb)

# SATURATION
# The saturation run preloads bins inside the block's macro models, which a
# netlist does not have, so it stays out of design.json and builds apart.
$(SIM_DIR)/preload/spa_tb: $(SIM_DIR)/files.f $(RTL_FILES) $(BENCH_FILES) $(BENCH_INCLUDES) tb/models/sg13g2_slgcp_1.v
	mkdir -p $(@D)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module spa_tb -DPRELOAD_BINS \
	  -f $< -Mdir $(@D) -o spa_tb > $(@D)/build.log 2>&1 \
	  || { tail -20 $(@D)/build.log; exit 1; }

bench-saturation: $(SIM_DIR)/preload/spa_tb $(SIM_DIR)/files.f
	@mkdir -p $(SIM_DIR)/poppy
	@{ failed=0; \
	  line=$$($(call bench_run,preload,+test=saturation,$(SIM_DIR)/preload/spa_tb)); \
	  echo "$$line"; case "$$line" in FAIL*) failed=1;; esac; \
	  line=$$($(call bench_run,poppy,+test=saturation,poppy sim -f $(SIM_DIR)/files.f -DPRELOAD_BINS --top spa_tb --seed $(SIM_SEED))); \
	  echo "$$line"; case "$$line" in FAIL*) failed=1;; esac; \
	  exit $$failed; }

# CUT WRITE ON A NETLIST
# +test=cut_write leaves the valids unknown while aresetn falls, at the edge
# that raises the write ready and at the edge that accepts a READOUT write.
# Only a netlist turns them into unknown registers: the RTL's if statement
# takes an unknown enable as false. So bench-cut-write runs it in Poppy on the
# synthesized netlist with the kit's cell models. bench-cut-write-fault
# synthesizes a copy of the RTL whose accepting edge takes the live valids
# (tests/faults/cut_write_live_valids.patch), and passes only where that run
# fails on unknown ports.
CUT_DIR := $(BUILD)/cut_write
CUT_SIM = poppy sim -f $(1) --top spa_tb --seed $(SIM_SEED) -nospecify +test=cut_write +period_ns=$(SIM_PERIOD)

bench-cut-write: $(SYNTH_NETLIST)
	@mkdir -p $(CUT_DIR)
	@printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) -Itb $(NETLIST_MODELS) $(SYNTH_NETLIST) $(BENCH_FILES) \
	  > $(CUT_DIR)/netlist.f
	@$(call CUT_SIM,$(CUT_DIR)/netlist.f) > $(CUT_DIR)/netlist.log 2>&1; \
	last=$$(tail -1 $(CUT_DIR)/netlist.log); \
	echo "bench-cut-write: $(TOP) synthesized netlist: $$last"; \
	[ "$$last" = "BENCH PASS" ] || { grep '^FAIL' $(CUT_DIR)/netlist.log | head -5; exit 1; }

bench-cut-write-fault:
	@rm -rf $(CUT_DIR)/fault && mkdir -p $(CUT_DIR)/fault/synth && cp -r rtl $(CUT_DIR)/fault/
	@patch -s -d $(CUT_DIR)/fault -p0 < tests/faults/cut_write_live_valids.patch
	@EDA_NO_STAMP=1 SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TOP=$(TOP) SYNTH_CORE=$(if $(CORE),$(CORE)/) \
	  gatesyn tools/synth.tcl $(CUT_DIR)/fault/synth $(SYNTH_SDC) $(addprefix $(CUT_DIR)/fault/,$(RTL_FILES)) \
	  > $(CUT_DIR)/fault/synth.log 2>&1 || { grep -E '^(ERROR|Warning)' $(CUT_DIR)/fault/synth.log; exit 1; }
	@printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) -Itb $(NETLIST_MODELS) $(CUT_DIR)/fault/synth/$(TOP).v \
	  $(BENCH_FILES) > $(CUT_DIR)/fault/netlist.f
	@$(call CUT_SIM,$(CUT_DIR)/fault/netlist.f) > $(CUT_DIR)/fault/netlist.log 2>&1; \
	last=$$(tail -1 $(CUT_DIR)/fault/netlist.log); \
	echo "bench-cut-write-fault: netlist whose accepting edge takes the live valids: $$last"; \
	case "$$last" in "BENCH FAIL"*) ;; *) exit 1;; esac; \
	grep -q '^FAIL .*unknown at the ports after the cut write' $(CUT_DIR)/fault/netlist.log \
	  || { echo "bench-cut-write-fault: no unknown at the ports"; exit 1; }

.PHONY: bench bench-four-state bench-one bench-saturation bench-cut-write bench-cut-write-fault
