# BUDGET RUN AT 150 MHZ
# The RTL of the level, synthesized and placed by the release flow for a
# 150 MHz speed grade in a build folder of its own, and its setup slack at
# the slow corner sorted by class beside a placement of the same RTL at 7.52 ns.
BUDGET_BUILD := build/$(LEVEL)_150
BUDGET_SDC ?= $(BUDGET_BUILD)/func_150.sdc
BUDGET_SDC_SOURCE ?= constraints/func.sdc
BUDGET_REPORTS := $(BUDGET_BUILD)/budget
BUDGET_BASE := $(BUDGET_BUILD)/base_7.52

# aclk must stay exactly twice clk, or the timer no longer lines up their
# edges. The reset pins keep their bound of one cycle of clk.
BUDGET_CLK := 6.666
BUDGET_ACLK := 13.332

# Each edited line must occur once in the source and the old periods nowhere
# after the edit, so that a changed source stops the rule.
$(BUDGET_SDC): $(BUDGET_SDC_SOURCE) tools/budget.mk
	@mkdir -p $(@D)
	test "$$(grep -c '^create_clock -name clk -period 7\.52 \[get_ports clk\]$$' $<)" -eq 1
	test "$$(grep -c '^create_clock -name aclk -period 15\.04 -waveform {0 7\.52} \[get_ports aclk\]$$' $<)" -eq 1
	test "$$(grep -c '^set_max_delay 7\.52 -ignore_clock_latency -from \$$reset_inputs$$' $<)" -eq 1
	sed -e 's/^\(create_clock -name clk -period\) 7\.52 /\1 $(BUDGET_CLK) /' \
	  -e 's/^\(create_clock -name aclk -period\) 15\.04 -waveform {0 7\.52} /\1 $(BUDGET_ACLK) -waveform {0 $(BUDGET_CLK)} /' \
	  -e 's/^\(set_max_delay\) 7\.52 /\1 $(BUDGET_CLK) /' $< > $@.new
	! grep -n '7\.52\|15\.04' $@.new
	mv $@.new $@

BUDGET_PLACE := $(BUDGET_BUILD)/pnr/place.odb

# TIMING BY CLASS
# Each database is timed as the placement stage reports it: slow corner,
# placement wires, ideal clocks. Every endpoint's worst path is listed, the
# classifier sorts them by start and end, and the worst path of each class
# is reported in full.
BUDGET_TIMING_ENV = SLOW_LIBS="$(SLOW_LIBS)" RC_FILE=$(PLATFORM_DIR)/setRC.tcl FLOW_MAX_SLEW=$(FLOW_MAX_SLEW)

# budget_timing,DATABASE,SDC,REPORT FOLDER,SPEF
define budget_timing
	@mkdir -p $(3)
	$(BUDGET_TIMING_ENV) BUDGET_ODB=$(1) PNR_SDC=$(2) BUDGET_OUT=$(3) BUDGET_SPEF=$(4) \
	  $(LAYPNR) scripts/budget_timing.tcl > $(3)/timing.log 2>&1 || { tail -20 $(3)/timing.log; exit 1; }
	python3 scripts/budget_classes.py $(3)/endpoints.rpt --worst $(3)/worst.tsv --failing $(3)/failing.tsv \
	  --summary $(3)/classes.tsv > $(3)/classes.txt || { cat $(3)/classes.txt; exit 1; }
	$(BUDGET_TIMING_ENV) BUDGET_ODB=$(1) PNR_SDC=$(2) BUDGET_OUT=$(3) BUDGET_SPEF=$(4) \
	  $(LAYPNR) scripts/budget_paths.tcl > $(3)/paths.log 2>&1 || { tail -20 $(3)/paths.log; exit 1; }
	python3 scripts/budget_macro.py $(3)/paths.rpt --lib-dir $(KIT)/sg13g2_sram/lib > $(3)/macro.txt
	@echo "$(3):"
	@cat $(3)/classes.txt $(3)/macro.txt
endef

define budget_tables
	$(call budget_timing,$(BUDGET_PLACE),$(BUDGET_SDC),$(BUDGET_REPORTS)/placed_6.666)
	$(call budget_timing,$(BUDGET_BASE)/pnr/place.odb,$(BUDGET_SDC_SOURCE),$(BUDGET_REPORTS)/placed_7.52)
	python3 scripts/budget_compare.py $(BUDGET_REPORTS)/placed_6.666 $(BUDGET_REPORTS)/placed_7.52
endef

budget-150: $(BUDGET_SDC)
	$(MAKE) -f Makefile LEVEL=$(LEVEL) BUILD=$(BUDGET_BUILD) SYNTH_SDC=$(BUDGET_SDC) PNR_SDC=$(BUDGET_SDC) place
	$(MAKE) -f Makefile LEVEL=$(LEVEL) BUILD=$(BUDGET_BASE) place
	$(budget_tables)

# The tables again from the databases in place.
budget-150-timing: $(BUDGET_SDC)
	@test -f $(BUDGET_PLACE) -a -f $(BUDGET_BASE)/pnr/place.odb || \
	  { echo "no placed databases in $(BUDGET_BUILD): run make LEVEL=$(LEVEL) budget-150"; exit 1; }
	$(budget_tables)

# ROUTED LAYOUT AT BOTH PERIODS
# The level's own routed layout, with the slow extraction of its sign-off and
# its built tree, timed at both periods. It is only read here. Its repairs
# aimed at 7.52 ns, so the figures at 6.666 ns show what the tree and the
# wires do to the port paths and the macro reads, not what a layout built for
# 150 MHz would reach.
BUDGET_ROUTED ?= $(BUILD)
BUDGET_ROUTED_ODB := $(BUDGET_ROUTED)/pnr/final.odb
BUDGET_ROUTED_SPEF := $(BUDGET_ROUTED)/signoff/full/parasitics/slow_1p08V_125C.spef

# The projection adds to the 150 MHz placement what the stages after
# placement did to the placement at 7.52 ns. It holds only while that is the
# placement that the routed layout grew from, so the two must be equal.
budget-150-routed: $(BUDGET_SDC)
	@test -f $(BUDGET_ROUTED_ODB) -a -f $(BUDGET_ROUTED_SPEF) || \
	  { echo "no routed layout with its sign-off extraction in $(BUDGET_ROUTED):" \
	  "run make signoff-level LEVEL=$(LEVEL) (or make signoff)"; exit 1; }
	@test -f $(BUDGET_REPORTS)/placed_6.666/classes.tsv -a -f $(BUDGET_REPORTS)/placed_7.52/classes.tsv || \
	  { echo "no placed reports in $(BUDGET_REPORTS): run make LEVEL=$(LEVEL) budget-150"; exit 1; }
	@cmp -s $(BUDGET_BASE)/pnr/place.odb $(BUDGET_ROUTED)/pnr/place.odb || \
	  { echo "$(BUDGET_BASE)/pnr/place.odb differs from $(BUDGET_ROUTED)/pnr/place.odb:" \
	  "run make LEVEL=$(LEVEL) budget-150"; exit 1; }
	$(call budget_timing,$(BUDGET_ROUTED_ODB),$(BUDGET_SDC_SOURCE),$(BUDGET_REPORTS)/routed_7.52,$(BUDGET_ROUTED_SPEF))
	$(call budget_timing,$(BUDGET_ROUTED_ODB),$(BUDGET_SDC),$(BUDGET_REPORTS)/routed_6.666,$(BUDGET_ROUTED_SPEF))
	python3 scripts/budget_compare.py $(addprefix $(BUDGET_REPORTS)/,placed_6.666 placed_7.52 routed_7.52 routed_6.666) \
	  --project $(addprefix $(BUDGET_REPORTS)/,placed_6.666 placed_7.52 routed_7.52)

# FAULTS
# The classifier must stop on a line that it cannot read and on a failing
# endpoint that its table lost, the macro budget on a read without its
# clock-to-DOUT arc and on a load that does not give the timer's delay, and
# the SDC rule on a period line that it cannot find. Each spoils a copy of a
# good input.
BUDGET_FAULTS := $(BUDGET_BUILD)/faults
BUDGET_FAULT_INPUT := $(BUDGET_REPORTS)/placed_6.666/endpoints.rpt
BUDGET_FAULT_PATHS := $(BUDGET_REPORTS)/placed_6.666/paths.rpt
BUDGET_MACRO = scripts/budget_macro.py --lib-dir $(KIT)/sg13g2_sram/lib

# budget_fault,NAME,MESSAGE,SCRIPT
define budget_fault
	python3 $(3) $(BUDGET_FAULTS)/$(1).rpt > $(BUDGET_FAULTS)/$(1).log 2>&1; \
	  status=$$?; tail -1 $(BUDGET_FAULTS)/$(1).log; \
	  test $$status -eq 2 && grep -q '$(2)' $(BUDGET_FAULTS)/$(1).log
endef

budget-150-fault:
	@test -f $(BUDGET_FAULT_INPUT) -a -f $(BUDGET_FAULT_PATHS) || \
	  { echo "no reports in $(BUDGET_REPORTS)/placed_6.666: run make LEVEL=$(LEVEL) budget-150"; exit 1; }
	@mkdir -p $(BUDGET_FAULTS)
	sed '8a u_core.u_framer.group_word[2][29]$$_DFFE_PP_/D (sg13g2_sdfrbpq_1) VIOLATED' \
	  $(BUDGET_FAULT_INPUT) > $(BUDGET_FAULTS)/unparsed.rpt
	$(call budget_fault,unparsed,cannot parse,scripts/budget_classes.py)
	sed 's/^# violating_endpoints .*/# violating_endpoints 1/' $(BUDGET_FAULT_INPUT) > $(BUDGET_FAULTS)/lost.rpt
	$(call budget_fault,lost,failing endpoints sorted,scripts/budget_classes.py)
	sed 's/^DCALC /LOST /' $(BUDGET_FAULT_PATHS) > $(BUDGET_FAULTS)/no_arc.rpt
	$(call budget_fault,no_arc,no clock-to-DOUT arc,$(BUDGET_MACRO))
	sed 's/\(total_output_net_capacitance = \)0\.0/\10.1/' $(BUDGET_FAULT_PATHS) > $(BUDGET_FAULTS)/load.rpt
	$(call budget_fault,load,the timer,$(BUDGET_MACRO))
	sed 's/^create_clock -name aclk -period 15\.04 /create_clock -name aclk -period 15.040 /' \
	  $(BUDGET_SDC_SOURCE) > $(BUDGET_FAULTS)/func_spoiled.sdc
	! $(MAKE) -f Makefile LEVEL=$(LEVEL) BUDGET_SDC_SOURCE=$(BUDGET_FAULTS)/func_spoiled.sdc \
	  BUDGET_SDC=$(BUDGET_FAULTS)/func_150.sdc $(BUDGET_FAULTS)/func_150.sdc > $(BUDGET_FAULTS)/sdc.log 2>&1
	test ! -f $(BUDGET_FAULTS)/func_150.sdc
	@echo "SDC rule stopped at: $$(grep '^test' $(BUDGET_FAULTS)/sdc.log | tail -1)"

.PHONY: budget-150 budget-150-timing budget-150-routed budget-150-fault
