# RELEASE 2.2 LAYOUT
# The metal-only ECO of release 2.2 on the routed database of release 2.1 built at the head, its
# GDS, its sign-off with signoff/spa4_2_2.toml and the own checks on its layout, and its hand-off
# views. The patched copy of the sources and its synthesis come from tools/release_2_2.mk.
ifneq ($(SPARES),)

R22_PNR := $(R22_DIR)/pnr
R22_CHANGES := eco/release_2_2_changes.txt
R22_SIGNOFF := $(R22_DIR)/signoff
R22_HANDOFF := $(R22_DIR)/handoff

# ECO
# laypnr runs the change list on a copy of the 2.1 database in memory and saves nothing when a
# cell changes master, place or orientation, or the router leaves a marker, antenna or open.
STAMP_FILES_r22_eco = $(PNR_DIR)/final.odb flow/metal_eco.tcl $(R22_CHANGES) $(ROUTE_SCRIPTS)
STAMP_TEXT_r22_eco = $(LAYPNR_VERSION)
$(STAMPS)/r22_eco.sha: $(PNR_DIR)/final.odb

# run_metal_eco,FOLDER,CHANGE LIST
define run_metal_eco
	@mkdir -p $(1)/logs
	@echo "laypnr flow/metal_eco.tcl, $(2)"
	@start=$$(date +%s); \
	$(ROUTE_ENV) PNR_DIR=$(1) ECO_START=$(PNR_DIR)/final.odb ECO_CHANGES=$(2) \
	  $(LAYPNR) flow/metal_eco.tcl > $(1)/logs/metal_eco.log 2>&1 \
	  || { tail -30 $(1)/logs/metal_eco.log; exit 1; }; \
	echo "metal_eco: $$(( $$(date +%s) - start )) s" > $(1)/logs/runtime.txt
endef

$(R22_PNR)/final.odb: $(STAMPS)/r22_eco.sha
	rm -rf $(R22_PNR)
	$(call run_metal_eco,$(R22_PNR),$(R22_CHANGES))
	@grep -v '^  ' $(R22_PNR)/reports/metal_eco.rpt
	@cat $(R22_PNR)/reports/final_summary.rpt

$(R22_PNR)/final.def $(R22_PNR)/final.v: $(R22_PNR)/final.odb ;

$(R22_PNR)/final.gds: $(R22_PNR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd top=$(TOP) \
	  -rd def_file=$(R22_PNR)/final.def -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEF_FILES)" \
	  -rd layouts="$(GDS_LAYOUTS)" > $(R22_PNR)/logs/gds.log 2>&1 \
	  || { tail -20 $(R22_PNR)/logs/gds.log; exit 1; }
	@tail -1 $(R22_PNR)/logs/gds.log

release-2.2-layout: $(R22_PNR)/final.gds $(R22_PNR)/final.v

# STAGE FAULT
# A copy of the change list that also moves one spare by a site must stop the stage, with the
# base-layer message, before anything is saved.
R22_FAULT := $(R22_DIR)/eco_fault

release-2.2-eco-fault: $(PNR_DIR)/final.odb
	rm -rf $(R22_FAULT)
	mkdir -p $(R22_FAULT)
	cp $(R22_CHANGES) $(R22_FAULT)/changes.txt
	echo "place spare_70_nor2_1 1905.60 824.04 FN   spoiled copy: one site to the right" >> $(R22_FAULT)/changes.txt
	! $(MAKE) --no-print-directory LEVEL=$(LEVEL) release-2.2-eco-run R22_RUN_DIR=$(R22_FAULT)/pnr \
	  R22_RUN_CHANGES=$(R22_FAULT)/changes.txt > $(R22_FAULT)/make.log 2>&1
	grep -E '^Error: .*ECO: 1 cells changed' $(R22_FAULT)/pnr/logs/metal_eco.log
	grep -E '^  changed spare_70_nor2_1$$' $(R22_FAULT)/pnr/reports/metal_eco.rpt
	test ! -e $(R22_FAULT)/pnr/final.odb -a ! -e $(R22_FAULT)/pnr/final.def
	@echo "release-2.2-eco-fault: the stage stopped on the moved cell and saved nothing"

release-2.2-eco-run:
	$(call run_metal_eco,$(R22_RUN_DIR),$(R22_RUN_CHANGES))

# SIGN-OFF
# The own checks judge the ECO's layout, with the patched copy's RTL, bench and synthesis. The
# placed checks judge the placed database of 2.1, which the frozen check shows unchanged in the
# base layers. The copy is made by the build step, so its file lists and revision are read by the
# shell, after it.
R22_CHECK_SETTINGS = CHECK_SYNTH=$(R22_SYNTH)/$(TOP).v \
  CHECK_RTL_FILES="$(R22_RTL)" \
  CHECK_BENCH_FILES="$(R22_BENCH_FILES)" \
  CHECK_BENCH_INCLUDE=$(R22_SOURCE)/tb \
  POWER_SIGNOFF=$(R22_SIGNOFF)/full \
  SPARES_USED=$(R22_CHANGES) \
  SPARES_REVISION=$$(sed -n 's/.*ID_VALUE = .*8.h\([0-9a-f][0-9a-f]\)};.*/\1/p' $(R22_SOURCE)/rtl/spa_regs.sv)

R22_BENCH_FILES = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(R22_DESIGN))

signoff-release-2.2:
	$(call signoff_level,$(TOP)_2_2,$(R22_CONFIG),$(R22_PNR)/final,$(R22_SIGNOFF),\
	  $(R22_SYNTH)/$(TOP).v $(R22_PNR)/final.def $(R22_PNR)/final.v $(R22_PNR)/final.gds $(PNR_DIR)/final.def,\
	  $(R22_CHECK_SETTINGS))

# HAND-OFF
# The views of 2.2 from its layout and its whole sign-off run. Its LEF must equal that of 2.1,
# built at the head first, but for the release line and the pins' antenna figures.
R22_HANDOFF_SETTINGS = HANDOFF_RELEASE=2.2 HANDOFF_LAYOUT_DIR=$(R22_PNR) HANDOFF_SIGNOFF=$(R22_SIGNOFF)/full \
  HANDOFF_DIR=$(R22_HANDOFF) HANDOFF_FROZEN_LEF=$(BUILD)/handoff/$(TOP).lef

release-2.2-handoff:
	$(MAKE) $(BUILD)/handoff/$(TOP).lef
	$(MAKE) handoff $(R22_HANDOFF_SETTINGS)

.PHONY: release-2.2-layout release-2.2-eco-fault release-2.2-eco-run signoff-release-2.2 release-2.2-handoff

endif
