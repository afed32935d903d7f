# HAND-OFF VIEWS
# Each view is written by a laypnr session of its own from the routed database.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

HANDOFF_LIBS_slow = $(SLOW_LIBS)
HANDOFF_LIBS_typical = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
HANDOFF_LIBS_fast = $(FAST_LIBS)

HANDOFF_VIEWS := $(HANDOFF_DIR)/$(TOP).gds $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib $(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_INPUTS := $(PNR_DIR)/final.odb flow/handoff.tcl tools/handoff.mk $(PNR_SCRIPTS)

# run_handoff,VIEW,SETTINGS
define run_handoff
	@mkdir -p $(HANDOFF_LOGS)
	@echo "laypnr flow/handoff.tcl $(1)"
	@$(ROUTE_ENV) TOP=$(TOP) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_VIEW=$(1) $(2) \
	  $(LAYPNR) flow/handoff.tcl > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -30 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

$(HANDOFF_DIR)/$(TOP).gds: $(PNR_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).v: $(PNR_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_INPUTS)
	$(call run_handoff,lef)

# The timing views are written without input drivers, because the model would count the clock
# port's driver into every arc.
$(HANDOFF_LOGS)/model.sdc: $(PNR_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_DIR)/$(TOP)_%.spef: $(HANDOFF_INPUTS) $(HANDOFF_LOGS)/model.sdc
	$(call run_handoff,$*,HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=$(HANDOFF_LOGS)/model.sdc)

$(HANDOFF_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(HANDOFF_INPUTS)
	$(call run_handoff,$*,HANDOFF_SDC=$<)

handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

.PHONY: handoff
