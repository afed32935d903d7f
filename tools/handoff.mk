# HAND-OFF VIEWS
# Each view is written by a laypnr session of its own from a routed database.
#
# RELEASES
# HANDOFF_LAYOUT_DIR holds the final.odb, .def, .v and .gds of the release, and HANDOFF_SIGNOFF is a
# whole sign-off run of that same layout. The head's layouts are not releases, and their LEF says
# so where a release names itself.
HANDOFF_RELEASE ?=
HANDOFF_LAYOUT_DIR ?= $(PNR_DIR)
HANDOFF_SIGNOFF ?= $(BUILD)/signoff/full
HANDOFF_DIR ?= $(BUILD)/handoff

# The pins and outline of spa have stayed as released in 1.0, so its LEF must equal that of release
# 1.1, rebuilt from its release commit, but for the line that names the release. The pins' antenna
# figures count the gates, diffusion and wires behind each pin in the layout, which a new layout
# changes, so they are compared apart and their differences only counted. The LEF of spa4 must
# equal that of release 2.0 in the same way.
HANDOFF_FROZEN_LEF_spa := $(RELEASE_1_1_LEF)
HANDOFF_FROZEN_LEF_spa4 := $(RELEASE_2_0_LEF)
HANDOFF_FROZEN_LEF ?= $(HANDOFF_FROZEN_LEF_$(LEVEL))
HANDOFF_REVISION := $(TOP) $(if $(HANDOFF_RELEASE),release $(HANDOFF_RELEASE),build of the head, not a release)

HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SHIFT_CORNERS := slow fast

# The views take the sign-off's parasitics and libraries, so that the parent times the block as
# it was signed off. At the slow corner of 0d109e2, our own extraction with the flow platform's
# rules read the worst setup 0.16 ns better and hold 0.03 ns worse than the sign-off, and the
# kit's newer standard-cell Liberty, which the flow reads, another 0.08 ns of setup worse.

# handoff_libs,STANDARD CELL CORNER,MACRO CORNER
# The sign-off takes a macro's Liberty from the flow platform where it has one,
# as for the accumulator macro, and from the kit otherwise.
handoff_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(1).lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(2).lib \
  $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(2).lib

HANDOFF_LIBS_slow = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C)
HANDOFF_LIBS_typical = $(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C)
HANDOFF_LIBS_fast = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C)
HANDOFF_RC_slow := slow_1p08V_125C
HANDOFF_RC_typical := typ_1p20V_25C
HANDOFF_RC_fast := fast_1p32V_m40C

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_DIR)/$(TOP)_shift_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_INPUTS := $(HANDOFF_LAYOUT_DIR)/final.odb flow/handoff.tcl tools/handoff.mk $(PNR_SCRIPTS)

# run_handoff,VIEW,SETTINGS
define run_handoff
	@mkdir -p $(HANDOFF_LOGS)
	@echo "laypnr flow/handoff.tcl $(1)"
	@start=$$(date +%s); \
	$(ROUTE_ENV) TOP=$(TOP) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) \
	  HANDOFF_REVISION="$(HANDOFF_REVISION)" HANDOFF_VIEW=$(1) $(2) \
	  $(LAYPNR) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" >> $(HANDOFF_LOGS)/runtime.txt
endef

$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_LAYOUT_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_LAYOUT_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_INPUTS)
	$(call run_handoff,lef,HANDOFF_LIBS="$(HANDOFF_LIBS_slow)")

# The sign-off run records the hash of the DEF that it judged. Its parasitics are taken only for
# that same layout.
$(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_LAYOUT_DIR)/final.def
	@mkdir -p $(@D)
	@hash=$$(sha256sum $(HANDOFF_LAYOUT_DIR)/final.def | cut -d ' ' -f 1); \
	grep -q "\"$$hash\"" $(HANDOFF_SIGNOFF)/report.json \
	  || { echo "$(HANDOFF_SIGNOFF) is a sign-off of another layout than $(HANDOFF_LAYOUT_DIR)/final.def"; exit 1; }
	cp $(HANDOFF_SIGNOFF)/parasitics/$(HANDOFF_RC_$*).spef $@

$(HANDOFF_SIGNOFF)/report.json:
	@echo "no sign-off run in $(HANDOFF_SIGNOFF): run make signoff, or name one with HANDOFF_SIGNOFF"; exit 1

# The timing views are written without input drivers, because the model would count the clock
# port's driver into every arc.
$(HANDOFF_LOGS)/model_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner's view is written in a session of its own, with that corner's libraries alone, as
# the closing notes of the sign-off ask. flow/handoff.tcl stops where more is loaded.
$(HANDOFF_DIR)/$(TOP)_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_INPUTS) $(HANDOFF_LOGS)/model_func.sdc
	$(call run_handoff,$*,HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_LOGS)/model_func.sdc)

# SHIFT MODE
# Library TOP_shift_CORNER, cell TOP, so that the parent binds the same instance in either mode.
$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_DIR)/$(TOP)_%.spef $(HANDOFF_INPUTS) $(HANDOFF_LOGS)/model_shift.sdc
	$(call run_handoff,shift_$*,HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SPEF=$< HANDOFF_SDC=$(HANDOFF_LOGS)/model_shift.sdc)

# Port budgets are resolved at the slow corner.
$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_DIR)/$(TOP)_slow.spef $(HANDOFF_INPUTS)
	$(call run_handoff,$*,HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_slow.spef HANDOFF_SDC=$<)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)
	@$(MAKE) handoff-checks

# CHECKS OF THE VIEWS
# Each check reads the views as the SoC team gets them, and writes its figures and one PASS or
# FAIL line to $(HANDOFF_CHECK_DIR)/KEY.log. The SDC and Liberty checks time in fresh OpenSTA
# sessions and compare with the figures of the sign-off run.
HANDOFF_CHECK_DIR ?= $(HANDOFF_DIR)/checks
HANDOFF_LEF ?= $(HANDOFF_DIR)/$(TOP).lef
HANDOFF_FUNC_SDC ?= $(HANDOFF_DIR)/$(TOP)_func.sdc
HANDOFF_SLOW_LIB ?= $(HANDOFF_DIR)/$(TOP)_slow.lib
HANDOFF_SHIFT_SLOW_LIB ?= $(HANDOFF_DIR)/$(TOP)_shift_slow.lib
# The checks time the views in OpenSTA, the engine that the sign-off and most
# parents use. laypnr read a macro output's slew as 0.116 ns where OpenSTA
# reads 0.091 ns on the same SPEF, which left its worst setup slack 11 ps
# under the sign-off's on the layout of fc8169b.
HANDOFF_TIMING := sta -no_splash -exit scripts/handoff_timing.tcl

# handoff_corner,CORNER: the corner's name, its sign-off name, Liberty and SPEF
handoff_corner = $(1) $(HANDOFF_RC_$(1)) "$(HANDOFF_LIBS_$(1))" $(HANDOFF_DIR)/$(TOP)_$(1).spef

check-handoff-lef:
	@$(RUN_CHECK) handoff_lef $(HANDOFF_CHECK_DIR)/handoff_lef.log python3 scripts/check_lef.py \
	  --lef $(HANDOFF_LEF) --def $(HANDOFF_LAYOUT_DIR)/final.def --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --top $(TOP)

check-handoff-sdc:
	@$(RUN_CHECK) handoff_sdc $(HANDOFF_CHECK_DIR)/handoff_sdc.log python3 scripts/check_sdc.py \
	  --sdc func $(HANDOFF_FUNC_SDC) --sdc shift $(HANDOFF_DIR)/$(TOP)_shift.sdc \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(call handoff_corner,$(corner))) \
	  --netlist $(HANDOFF_DIR)/$(TOP).v --top $(TOP) --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	  --command "$(HANDOFF_TIMING)" --work $(HANDOFF_CHECK_DIR)/handoff_sdc

check-handoff-lef-frozen: $(HANDOFF_FROZEN_LEF)
	@$(RUN_CHECK) handoff_lef_frozen $(HANDOFF_CHECK_DIR)/handoff_lef_frozen.log python3 scripts/compare_lef.py \
	  --reference $(HANDOFF_FROZEN_LEF) --lef $(HANDOFF_LEF) --drop '^# $(TOP) (release |build of the head)' --drop '^ *ANTENNA'

check-handoff-liberty:
	@$(RUN_CHECK) handoff_liberty $(HANDOFF_CHECK_DIR)/handoff_liberty.log python3 scripts/check_liberty.py \
	  --corner slow $(HANDOFF_RC_slow) $(HANDOFF_SLOW_LIB) "$(HANDOFF_LIBS_slow)" $(HANDOFF_DIR)/$(TOP)_slow.spef \
	  $(foreach corner,typical fast,--corner $(corner) $(HANDOFF_RC_$(corner)) $(HANDOFF_DIR)/$(TOP)_$(corner).lib \
	    "$(HANDOFF_LIBS_$(corner))" $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	  --sdc $(HANDOFF_DIR)/$(TOP)_func.sdc --netlist $(HANDOFF_DIR)/$(TOP).v --top $(TOP) \
	  --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	  --command "$(HANDOFF_TIMING)" --work $(HANDOFF_CHECK_DIR)/handoff_liberty

# The shift views are held to the sign-off's shift-mode clock arrivals.
check-handoff-liberty-shift:
	@$(RUN_CHECK) handoff_liberty_shift $(HANDOFF_CHECK_DIR)/handoff_liberty_shift.log python3 scripts/check_liberty.py \
	  --corner slow $(HANDOFF_RC_slow) $(HANDOFF_SHIFT_SLOW_LIB) "$(HANDOFF_LIBS_slow)" $(HANDOFF_DIR)/$(TOP)_slow.spef \
	  --corner fast $(HANDOFF_RC_fast) $(HANDOFF_DIR)/$(TOP)_shift_fast.lib "$(HANDOFF_LIBS_fast)" $(HANDOFF_DIR)/$(TOP)_fast.spef \
	  --sdc $(HANDOFF_DIR)/$(TOP)_shift.sdc --mode shift --netlist $(HANDOFF_DIR)/$(TOP).v --top $(TOP) \
	  --signoff-report $(HANDOFF_SIGNOFF)/report.json \
	  --command "$(HANDOFF_TIMING)" --work $(HANDOFF_CHECK_DIR)/handoff_liberty_shift --key handoff_liberty_shift

HANDOFF_CHECKS := check-handoff-lef check-handoff-sdc check-handoff-liberty check-handoff-liberty-shift \
  $(if $(HANDOFF_FROZEN_LEF),check-handoff-lef-frozen)

handoff-checks:
	@$(MAKE) -k $(HANDOFF_CHECKS)
	@$(MAKE) handoff-faults

# FAULTS
# Each fault script spoils a copy of one view for one item of a check. That item, and no other,
# must fail on the copy, with a figure rather than because the check could not run.
HANDOFF_FAULT_DIR := $(HANDOFF_DIR)/faults

# expect_item,ITEM,KEY,TARGET AND SETTINGS
define expect_item
	@$(MAKE) $(3) HANDOFF_CHECK_DIR=$(HANDOFF_FAULT_DIR)/$(1) > $(HANDOFF_FAULT_DIR)/$(1).make.log 2>&1; \
	log=$(HANDOFF_FAULT_DIR)/$(1)/$(2).log; \
	failed=$$(sed -n 's/^FAIL \([a-z0-9_]*\):.*/\1/p' $$log 2>/dev/null | grep -v '^$(2)$$' | sort -u | tr '\n' ' '); \
	if grep -q '^FAIL $(2): cannot run' $$log 2>/dev/null || [ "$$failed" != "$(1) " ]; then \
	  echo "fault $(1) missed: failed [$$failed] $$(grep -E '^(PASS|FAIL) $(2):' $$log 2>/dev/null | tail -1)" \
	    | tee -a $(HANDOFF_FAULT_DIR)/missed; \
	else \
	  echo "fault $(1) caught: $$(grep '^FAIL $(1):' $$log | head -1 | cut -c 1-160)"; \
	fi
endef

# handoff_fault,FAULT SCRIPT,VIEW,ITEM,KEY,TARGET,SETTING
define handoff_fault
	@python3 tests/faults/handoff_$(1).py $(2) $(HANDOFF_FAULT_DIR)/$(3)$(suffix $(2)) $(3) > /dev/null
	$(call expect_item,$(3),$(4),$(5) $(6)=$(HANDOFF_FAULT_DIR)/$(3)$(suffix $(2)))
endef

# A timing view's session given two corners' libraries must stop before it writes anything.
# expect_session_stop,NAME,VIEW,LIBRARIES,MESSAGE
define expect_session_stop
	@rm -rf $(HANDOFF_FAULT_DIR)/$(1)
	@mkdir -p $(HANDOFF_FAULT_DIR)/$(1)
	@if $(ROUTE_ENV) TOP=$(TOP) HANDOFF_DIR=$(HANDOFF_FAULT_DIR)/$(1) HANDOFF_LAYOUT_DIR=$(HANDOFF_LAYOUT_DIR) \
	  HANDOFF_REVISION= HANDOFF_VIEW=$(2) HANDOFF_LIBS="$(3)" HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP)_fast.spef \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/model_shift.sdc $(LAYPNR) flow/handoff.tcl > $(HANDOFF_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "fault $(1) missed: the session wrote $$(ls $(HANDOFF_FAULT_DIR)/$(1))" | tee -a $(HANDOFF_FAULT_DIR)/missed; \
	elif grep -q '$(4)' $(HANDOFF_FAULT_DIR)/$(1).log && [ -z "$$(ls $(HANDOFF_FAULT_DIR)/$(1))" ]; then \
	  echo "fault $(1) caught: $$(grep -m 1 '$(4)' $(HANDOFF_FAULT_DIR)/$(1).log | cut -c 1-160)"; \
	else \
	  echo "fault $(1) missed: $$(tail -1 $(HANDOFF_FAULT_DIR)/$(1).log)" | tee -a $(HANDOFF_FAULT_DIR)/missed; \
	fi
endef

handoff-faults:
	@mkdir -p $(HANDOFF_FAULT_DIR)
	@rm -f $(HANDOFF_FAULT_DIR)/missed
	$(call handoff_fault,lef,$(HANDOFF_LEF),lef_size,handoff_lef,check-handoff-lef,HANDOFF_LEF)
	$(call handoff_fault,lef,$(HANDOFF_LEF),lef_pins,handoff_lef,check-handoff-lef,HANDOFF_LEF)
	$(call handoff_fault,lef,$(HANDOFF_LEF),lef_supply,handoff_lef,check-handoff-lef,HANDOFF_LEF)
	$(call handoff_fault,lef,$(HANDOFF_LEF),lef_obstructions,handoff_lef,check-handoff-lef,HANDOFF_LEF)
	$(call handoff_fault,lef,$(HANDOFF_LEF),lef_topmetal2,handoff_lef,check-handoff-lef,HANDOFF_LEF)
	$(call handoff_fault,sdc,$(HANDOFF_FUNC_SDC),sdc_standalone,handoff_sdc,check-handoff-sdc,HANDOFF_FUNC_SDC)
	$(call handoff_fault,sdc,$(HANDOFF_FUNC_SDC),sdc_slack,handoff_sdc,check-handoff-sdc,HANDOFF_FUNC_SDC)
	$(call handoff_fault,liberty,$(HANDOFF_SLOW_LIB),liberty_budgets,handoff_liberty,check-handoff-liberty,HANDOFF_SLOW_LIB)
	$(call handoff_fault,liberty,$(HANDOFF_SLOW_LIB),liberty_insertion,handoff_liberty,check-handoff-liberty,HANDOFF_SLOW_LIB)
	$(call handoff_fault,liberty,$(HANDOFF_SHIFT_SLOW_LIB),liberty_shift_budgets,handoff_liberty_shift,check-handoff-liberty-shift,HANDOFF_SHIFT_SLOW_LIB)
ifneq ($(HANDOFF_FROZEN_LEF),)
	$(call handoff_fault,lef,$(HANDOFF_LEF),lef_frozen,handoff_lef_frozen,check-handoff-lef-frozen,HANDOFF_LEF)
endif
	$(call expect_session_stop,liberty_two_corners,shift_fast,$(HANDOFF_LIBS_fast) $(HANDOFF_LIBS_slow),one corner loaded)
	@test ! -s $(HANDOFF_FAULT_DIR)/missed

.PHONY: handoff handoff-checks handoff-faults $(HANDOFF_CHECKS) check-handoff-lef-frozen
