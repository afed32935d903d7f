# OWN CHECKS
# What the sign-off command does not measure. Each check writes its figure and
# one PASS or FAIL line to $(CHECK_DIR)/KEY.log, and fails on a miss, a
# time-out or an input that it cannot read. They judge the final layout, or
# the one named by CHECK_LAYOUT (make checks CHECK_LAYOUT=build/pnr/place).
FINAL_LAYOUT := $(PNR_DIR)/final
CHECK_LAYOUT ?= $(FINAL_LAYOUT)
CHECK_DIR ?= $(BUILD)/checks
CHECK_NETLIST ?= $(CHECK_LAYOUT).v
CHECK_DEF ?= $(CHECK_LAYOUT).def
CHECK_GDS ?= $(CHECK_LAYOUT).gds
CHECK_SYNTH ?= $(SYNTH_NETLIST)
CHECK_CLOCK_SDC ?= constraints/func.sdc
CHECK_RTL_FILES ?= $(RTL_FILES)
CHECK_BENCH_FILES ?= $(BENCH_FILES)
CHECK_BENCH_INCLUDE ?= tb
CHECK_KEYS := scan_flush reset_x clock_tree idle_power utilization topmetal2 placed $(if $(SPARES),spares)
CHECK_TARGETS := check-scan-flush check-reset-x check-clock-tree check-idle-power check-utilization check-topmetal2 \
  check-placed-layout $(if $(SPARES),check-spares)
RUN_CHECK := scripts/run_check.sh

# Only the final layout must be routed. A placed one is timed on estimated wires.
CHECK_ROUTED ?= $(if $(filter $(FINAL_LAYOUT),$(CHECK_LAYOUT)),1,0)

CHECK_ENV := $(PNR_ENV) \
  CHECK_DEF=$(CHECK_DEF) \
  CHECK_ROUTED=$(CHECK_ROUTED) \
  RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# NETLIST SIMULATION
# The kit's cell models with zero delay, and the kit's macro models.
CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog
NETLIST_MODELS := $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
NETLIST_SIM = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) -nospecify

# SCAN SHIFT
check-scan-flush:
	@mkdir -p $(CHECK_DIR)/scan_flush
	@printf '%s\n' -DFUNCTIONAL -DDUT=$(TOP) $(NETLIST_MODELS) $(CHECK_NETLIST) scripts/scan_flush_tb.sv > $(CHECK_DIR)/scan_flush/files.f
	@$(RUN_CHECK) scan_flush $(CHECK_DIR)/scan_flush.log python3 scripts/scan_flush.py \
	  --netlist $(CHECK_NETLIST) --log $(CHECK_DIR)/scan_flush/sim.log -- \
	  $(call NETLIST_SIM,$(CHECK_DIR)/scan_flush/files.f,scan_flush_tb)

# CONTROL OUTPUTS AFTER RESET
# The RTL runs with the bench's clock gate model, the netlist with the kit's.
check-reset-x:
	@mkdir -p $(CHECK_DIR)/reset_x
	@printf '%s\n' -DFUNCTIONAL -DDUT=$(TOP) $(SIM_MODELS) $(CHECK_RTL_FILES) scripts/reset_x_tb.sv > $(CHECK_DIR)/reset_x/rtl.f
	@printf '%s\n' -DFUNCTIONAL -DDUT=$(TOP) $(NETLIST_MODELS) $(CHECK_NETLIST) scripts/reset_x_tb.sv > $(CHECK_DIR)/reset_x/netlist.f
	@$(RUN_CHECK) reset_x $(CHECK_DIR)/reset_x.log python3 scripts/reset_x.py --logs $(CHECK_DIR)/reset_x \
	  --run rtl "poppy sim -f $(CHECK_DIR)/reset_x/rtl.f --top reset_x_tb --seed $(SIM_SEED)" \
	  --run netlist "$(call NETLIST_SIM,$(CHECK_DIR)/reset_x/netlist.f,reset_x_tb)"

# CLOCK TREE
# Insertion is taken in functional mode. Every other SDC of constraints/ is a
# mode in which a clock-path slew limit is measured too.
CHECK_OTHER_MODES := $(foreach sdc,$(filter-out constraints/func.sdc,$(wildcard constraints/*.sdc)), \
  --mode $(basename $(notdir $(sdc))) $(sdc))

check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock_tree
	@$(RUN_CHECK) clock_tree $(CHECK_DIR)/clock_tree.log env $(CHECK_ENV) python3 scripts/clock_tree.py \
	  --mode func $(CHECK_CLOCK_SDC) $(CHECK_OTHER_MODES) \
	  --corner slow "$(SLOW_LIBS)" --corner typical "$(TYPICAL_LIBS)" --corner fast "$(FAST_LIBS)" \
	  --insertion-corner slow --insertion-ns 2.7 \
	  --command "$(LAYPNR) scripts/clock_tree.tcl" --work $(CHECK_DIR)/clock_tree

# IDLE POWER
# The bench's idle and workload runs on the netlist give the activity, and
# their windows come from the figures that they print. Power is taken at the
# typical corner with the flow platform's cell library, as the sign-off takes
# it. After a whole sign-off run of the same layout its typical extraction is
# read in, so both power figures rest on the same parasitics.
POWER_SIM = $(call NETLIST_SIM,$(CHECK_DIR)/idle_power/files.f,spa_tb) --top power_dump +period_ns=$(SIM_PERIOD)
POWER_SIGNOFF ?= $(if $(filter $(SIGNOFF_DIR)/checks,$(CHECK_DIR)),$(SIGNOFF_DIR)/full)
POWER_SIGNOFF_ARGS = --spef $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef \
  --signoff-report $(POWER_SIGNOFF)/report.json --layout-def $(CHECK_DEF)

# Release 1.2 bounds the full-load power of the standard cells and of the
# clock network of spa at 90 % and 80 % of release 1.1's.
POWER_MAX_CELLS_MW := $(if $(filter spa,$(LEVEL)),36.3)
POWER_MAX_CLOCK_MW := $(if $(filter spa,$(LEVEL)),12.6)

check-idle-power:
	@mkdir -p $(CHECK_DIR)/idle_power
	@printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) -I$(CHECK_BENCH_INCLUDE) $(NETLIST_MODELS) $(CHECK_NETLIST) \
	  $(CHECK_BENCH_FILES) scripts/power_dump.sv > $(CHECK_DIR)/idle_power/files.f
	@$(RUN_CHECK) idle_power $(CHECK_DIR)/idle_power.log env $(CHECK_ENV) \
	  CHECK_SDC=constraints/func.sdc CHECK_LIBS="$(TYPICAL_LIBS)" CHECK_WORK=$(CHECK_DIR)/idle_power \
	  python3 scripts/idle_power.py --work $(CHECK_DIR)/idle_power --corner typical --limit-pct 15 \
	  $(if $(POWER_MAX_CELLS_MW),--max-cells-mw $(POWER_MAX_CELLS_MW) --max-clock-mw $(POWER_MAX_CLOCK_MW)) \
	  --power "$(LAYPNR) scripts/power.tcl" $(if $(POWER_SIGNOFF),$(POWER_SIGNOFF_ARGS)) \
	  --run idle idle_from_ns idle_to_ns "$(POWER_SIM) +test=idle" \
	  --run full load_from_ns load_to_ns "$(POWER_SIM) +test=workload"

# UTILIZATION
check-utilization:
	@$(RUN_CHECK) utilization $(CHECK_DIR)/utilization.log env $(CHECK_ENV) CHECK_SYNTH=$(CHECK_SYNTH) \
	  $(LAYPNR) scripts/utilization.tcl

# SPARE CELLS
# Counts, ties, clocks and chains of the spare cells, their distance from the registers of the control
# units, and the revision byte's pairs of ties.
# SPARES_USED names the change list of an ECO on the layout, whose spares are in use, and
# SPARES_REVISION the revision of the sources that the layout was made from.
SPARES_USED ?=
SPARES_REVISION ?= $(REVISION)

check-spares:
	@$(RUN_CHECK) spares $(CHECK_DIR)/spares.log env $(CHECK_ENV) CHECK_REVISION=$(SPARES_REVISION) \
	  CHECK_SPARES_USED=$(SPARES_USED) $(LAYPNR) scripts/check_spares.tcl

# TOPMETAL2
check-topmetal2:
	@$(RUN_CHECK) topmetal2 $(CHECK_DIR)/topmetal2.log python3 scripts/topmetal2.py \
	  --gds $(CHECK_GDS) --layer-map $(PLATFORM_DIR)/sg13g2.map

# PLACED LAYOUT
# The floorplan, macro, supply, pin and scan checks of the placed database,
# with each of their faults caught.
check-placed-layout:
	@$(RUN_CHECK) placed $(CHECK_DIR)/placed.log scripts/placed_check.sh $(MAKE) --no-print-directory check-placed

checks:
	@$(MAKE) -k $(CHECK_TARGETS)

# BREAKDOWN
# The cells that each stage added, by the limit that called for them, the clock network power on
# the workload at typical by tree level, gate, cell and net, and the standard-cell power by unit on
# the workload and at idle. BREAKDOWN_SPEF names an extraction to read in, and BREAKDOWN_CHECK_LOG
# an own power check to compare with. Both default to a whole sign-off run of this same layout
# (BREAKDOWN_SIGNOFF) and its own checks, where the run's report holds the hash of the DEF.
BREAKDOWN_DIR ?= $(BUILD)/breakdown
BREAKDOWN_SIGNOFF ?= $(SIGNOFF_DIR)/full
breakdown_same_layout = $(shell hash=$$(sha256sum $(CHECK_DEF) 2>/dev/null | cut -d ' ' -f 1); \
  [ -n "$$hash" ] && grep -qs "\"$$hash\"" $(BREAKDOWN_SIGNOFF)/report.json && echo same)
BREAKDOWN_SPEF ?= $(if $(breakdown_same_layout),$(BREAKDOWN_SIGNOFF)/parasitics/typ_1p20V_25C.spef)
BREAKDOWN_CHECK_LOG ?= $(if $(breakdown_same_layout),$(SIGNOFF_DIR)/checks/idle_power.log)
BREAKDOWN_SIM = $(call NETLIST_SIM,$(BREAKDOWN_DIR)/files.f,spa_tb) --top power_dump +period_ns=$(SIM_PERIOD)

$(BREAKDOWN_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL $(addprefix -D,$(BENCH_DEFINES)) -Itb $(NETLIST_MODELS) $(CHECK_NETLIST) $(BENCH_FILES) scripts/power_dump.sv \
	  > $@

breakdown: $(PNR_DIR)/final.odb $(BREAKDOWN_DIR)/files.f
	@mkdir -p $(BREAKDOWN_DIR)
	LAYPNR="$(LAYPNR)" ADDED_SYNTH=$(SYNTH_NETLIST) ADDED_LAYOUT=$(PNR_DIR) ADDED_WORK=$(BREAKDOWN_DIR)/added_cells \
	  ADDED_CORE=$(CORE) ADDED_CAPTURE_FLOP=$(CAPTURE_FLOP) ADDED_RESET_TIE_GROUP=$(RESET_TIE_GROUP) ADDED_SPARES=$(SPARES) \
	  ADDED_OUT=$(BREAKDOWN_DIR)/added_cells.txt python3 tools/added_cells.py
	$(BREAKDOWN_SIM) +test=workload +dump=$(BREAKDOWN_DIR)/workload.vcd > $(BREAKDOWN_DIR)/workload.sim.log 2>&1
	env $(CHECK_ENV) CHECK_SDC=constraints/func.sdc CLOCK_COMMAND="$(LAYPNR)" \
	  CLOCK_VCD=$(BREAKDOWN_DIR)/workload.vcd CLOCK_SIM_LOG=$(BREAKDOWN_DIR)/workload.sim.log \
	  CLOCK_SPEF=$(BREAKDOWN_SPEF) CLOCK_CHECK_LOG=$(BREAKDOWN_CHECK_LOG) \
	  CLOCK_TYPICAL_LIBS="$(TYPICAL_LIBS)" CLOCK_SLOW_LIBS="$(SLOW_LIBS)" \
	  CLOCK_WORK=$(BREAKDOWN_DIR)/clock_power CLOCK_OUT=$(BREAKDOWN_DIR)/clock_power.txt python3 scripts/clock_power.py
	@rm -f $(BREAKDOWN_DIR)/workload.vcd
	@$(MAKE) breakdown-unit-power

# UNITS OF THE SYNTHESIZED CELLS
# The netlist is written flat, and the names that gatesyn makes up carry no module. Synthesis runs
# once more from the same sources into a folder of its own and writes the netlist a second time
# with the path of its kept module in each made-up name. That run must give the synthesized
# netlist byte for byte, or the names would belong to another netlist.
BREAKDOWN_PATHS := $(BREAKDOWN_DIR)/units/$(TOP)_paths.v

$(BREAKDOWN_PATHS): $(SYNTH_NETLIST) tools/synth.tcl
	rm -rf $(@D)
	mkdir -p $(@D)
	EDA_NO_STAMP=1 SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TOP=$(TOP) SYNTH_CORE=$(if $(CORE),$(CORE)/) \
	  gatesyn -e "set argv [list $(@D) constraints/func.sdc $(RTL_FILES)]" "source tools/synth.tcl" \
	  "write_netlist -flat -paths $(@D)/paths.v" $(if $(CORE),"tie_revision $(@D)/paths.v") \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cmp $(@D)/$(TOP).v $(SYNTH_NETLIST)
	mv $(@D)/paths.v $@

# STANDARD-CELL POWER BY UNIT
# Measured as the own idle power check measures it, on the same runs of the bench, and held to
# that check's figures.
breakdown-unit-power: $(BREAKDOWN_PATHS) $(BREAKDOWN_DIR)/files.f
	env $(CHECK_ENV) CHECK_SDC=constraints/func.sdc CHECK_LIBS="$(TYPICAL_LIBS)" CHECK_WORK=$(BREAKDOWN_DIR)/unit_power \
	  python3 scripts/unit_power.py --work $(BREAKDOWN_DIR)/unit_power --out $(BREAKDOWN_DIR)/unit_power.txt \
	  --synthesized $(SYNTH_NETLIST) --with-paths $(BREAKDOWN_PATHS) --core "$(CORE)" --top $(TOP) \
	  --spef "$(BREAKDOWN_SPEF)" --signoff-report $(BREAKDOWN_SIGNOFF)/report.json --layout-def $(CHECK_DEF) \
	  --check-log "$(BREAKDOWN_CHECK_LOG)" --power "$(LAYPNR) scripts/unit_power.tcl" \
	  --run idle idle_from_ns idle_to_ns "$(BREAKDOWN_SIM) +test=idle" \
	  --run full load_from_ns load_to_ns "$(BREAKDOWN_SIM) +test=workload"

# The comparison must fail on a copy of the own check's log whose full-load figure is 1 % higher.
BREAKDOWN_FAULT_DIR := $(BREAKDOWN_DIR)/faults

breakdown-faults:
	@mkdir -p $(BREAKDOWN_FAULT_DIR)
	@python3 tests/faults/unit_power.py "$(BREAKDOWN_CHECK_LOG)" $(BREAKDOWN_FAULT_DIR)/idle_power.log
	@$(MAKE) breakdown-unit-power BREAKDOWN_DIR=$(BREAKDOWN_FAULT_DIR) BREAKDOWN_SPEF="$(BREAKDOWN_SPEF)" \
	  BREAKDOWN_CHECK_LOG=$(BREAKDOWN_FAULT_DIR)/idle_power.log > $(BREAKDOWN_FAULT_DIR)/unit_power.make.log 2>&1; \
	verdict=$$(grep -E '^(PASS|FAIL) unit_power:' $(BREAKDOWN_FAULT_DIR)/unit_power.make.log | tail -1); \
	case "$$verdict" in \
	  "FAIL unit_power: cannot run"*|PASS*|"") echo "fault unit_power missed: $${verdict:-no verdict}"; exit 1;; \
	  *) echo "fault unit_power caught: $$verdict";; \
	esac

.PHONY: breakdown-unit-power breakdown-faults

# FAULTS
# Each check must fail on its bad input in tests/faults with a figure, not
# because it could not run. Every fault is tried, and the target fails at the
# end if one was missed. The clock power fault applies to spa alone, which
# has that limit.
FAULT_DIR := $(CHECK_DIR)/faults

# expect_failure,KEY,TARGET AND SETTINGS[,FAULT NAME]
define expect_failure
	@$(MAKE) $(2) CHECK_DIR=$(FAULT_DIR)/$(or $(3),$(1)) > $(FAULT_DIR)/$(or $(3),$(1)).make.log 2>&1; \
	verdict=$$(grep -E '^(PASS|FAIL) $(1):' $(FAULT_DIR)/$(or $(3),$(1))/$(1).log | tail -1); \
	case "$$verdict" in \
	  "FAIL $(1): cannot run"*|PASS*|"") echo "fault $(or $(3),$(1)) missed: $${verdict:-no verdict}" | tee -a $(FAULT_DIR)/missed;; \
	  *) echo "fault $(or $(3),$(1)) caught: $$verdict";; \
	esac
endef

checks-faults:
	@mkdir -p $(FAULT_DIR)
	@rm -f $(FAULT_DIR)/missed
	@python3 tests/faults/scan_flush.py $(CHECK_NETLIST) $(FAULT_DIR)/scan_flush.v
	$(call expect_failure,scan_flush,check-scan-flush CHECK_NETLIST=$(FAULT_DIR)/scan_flush.v)
	@python3 tests/faults/reset_x.py $(CHECK_NETLIST) $(FAULT_DIR)/reset_x.v
	$(call expect_failure,reset_x,check-reset-x CHECK_NETLIST=$(FAULT_DIR)/reset_x.v)
	$(call expect_failure,clock_tree,check-clock-tree CHECK_CLOCK_SDC=tests/faults/clock_tree.sdc)
	@python3 tests/faults/idle_power.py $(CHECK_NETLIST) $(FAULT_DIR)/idle_power.v
	$(call expect_failure,idle_power,check-idle-power CHECK_NETLIST=$(FAULT_DIR)/idle_power.v)
ifneq ($(POWER_MAX_CLOCK_MW),)
	@python3 tests/faults/clock_power.py $(CHECK_DEF) $(FAULT_DIR)/clock_power.def
	$(call expect_failure,idle_power,check-idle-power CHECK_DEF=$(FAULT_DIR)/clock_power.def CHECK_ROUTED=0,clock_power)
endif
	@python3 tests/faults/utilization.py $(CHECK_DEF) $(FAULT_DIR)/utilization.def
	$(call expect_failure,utilization,check-utilization CHECK_DEF=$(FAULT_DIR)/utilization.def)
	@python3 tests/faults/topmetal2.py $(FAULT_DIR)/topmetal2.gds
	$(call expect_failure,topmetal2,check-topmetal2 CHECK_GDS=$(FAULT_DIR)/topmetal2.gds)
ifneq ($(SPARES),)
	@python3 tests/faults/spares.py $(CHECK_DEF) $(FAULT_DIR)/spares.def
	$(call expect_failure,spares,check-spares CHECK_DEF=$(FAULT_DIR)/spares.def)
	$(call expect_failure,spares,check-spares SPARES_REVISION=$(shell printf '%02x' $$((0x$(SPARES_REVISION) ^ 1))),spares_revision)
endif
	@test ! -s $(FAULT_DIR)/missed

# SIGN-OFF
# The layout is rebuilt from the sources as far as they changed, then judged by
# the sign-off command and the own checks. Every failure becomes a row of
# signoff/pending with its figure, and the summary says whether the level is
# signed off.
SIGNOFF_DIR := $(BUILD)/signoff
SIGNOFF_ARGS ?=

# signoff_level,NAME,CONFIGURATION,LAYOUT,FOLDER,BUILD TARGETS,CHECK SETTINGS
define signoff_level
	@mkdir -p $(4)
	-@{ $(MAKE) $(5) && echo "BUILD PASS"; } > $(4)/build.log 2>&1; tail -5 $(4)/build.log
	-signoff run -j 4 $(2) -D layout=$(3) $(SIGNOFF_ARGS) --out $(4)/full \
	  > $(4)/full.log 2>&1; grep -E '^(FAIL|SIGNOFF)' $(4)/full.log
	-@$(MAKE) checks CHECK_LAYOUT=$(3) CHECK_DIR=$(4)/checks $(6)
	@python3 scripts/signoff_summary.py --name $(1) --build-log $(4)/build.log \
	  --report $(4)/full/report.json --checks $(4)/checks --keys $(CHECK_KEYS) \
	  --pending signoff/pending --summary $(4)/summary.txt
endef

# Both levels are judged side by side, each by itself with make signoff-level
# LEVEL=NAME. The layout against which a level's freeze is judged, release
# 1.1 for spa and 2.2 for spa4, is rebuilt from its release commit first.
signoff:
	@$(MAKE) -j 2 signoff-spa signoff-spa4

signoff-spa:
	@$(MAKE) LEVEL=spa signoff-level

signoff-spa4:
	@$(MAKE) LEVEL=spa4 signoff-level

signoff-level:
	$(call signoff_level,$(TOP),$(SIGNOFF_CONFIG),$(FINAL_LAYOUT),$(SIGNOFF_DIR),\
	  $(if $(filter spa,$(LEVEL)),$(RELEASE_1_1_LEF)) $(if $(filter spa4,$(LEVEL)),$(RELEASE_2_2_DEF)) synth $(FINAL_LAYOUT).def $(FINAL_LAYOUT).v $(FINAL_LAYOUT).gds,)

.PHONY: checks checks-faults signoff signoff-spa signoff-spa4 signoff-level breakdown check-spares $(CHECK_TARGETS)
