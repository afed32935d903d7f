# PLACE AND ROUTE
# Each stage is one laypnr session that reads the database of the stage before
# it and writes its own. Settings reach the scripts through the environment.
PNR_DIR := $(BUILD)/pnr
PNR_LOGS := $(PNR_DIR)/logs
PNR_SDC ?= constraints/func.sdc
PNR_SCRIPTS := flow/setup.tcl tools/pnr.mk

# Sign-off reads the flow platform's technology and cell LEFs, whose via rules
# and TopMetal1 pitch differ from the kit's own, so the layout is built on them.

LAYPNR := laypnr -threads 4 -no_splash -exit
LAYPNR_VERSION := $(shell laypnr --version)

# At 0.60 the placer spread datapath cells across the working rows into the
# accumulator bands, and global routing took their wires round the row ends.
PLACE_DENSITY := 0.70

# Repairs add no clock gate or bus holder, and no plain flop once the scan
# flops are in.
DONT_USE_CELLS := sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp*

MACRO_LEF_FILES := $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
  $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef

# LEVEL SETTINGS
# Each level has a pin table of its own. spa keeps the scan swap of its
# release. spa4 gives the accumulator's capture registers the size-2 scan
# flop. Each group of eight unreset flops has a tie cell of its own for its
# reset pins, in spa since the mend of the command timing: one tie for all of
# spa's 5,000 took a tree of about 980 buffers for the fanout limit of 8.
PIN_TABLE := flow/pins$(if $(CORE),_$(LEVEL)).tcl
CAPTURE_FLOP := $(if $(CORE),sg13g2_sdfrbpq_2)
RESET_TIE_GROUP := 8

# In spa4 a small cell must not drive a long net with a slow edge: there the
# delay follows the load most closely, so the sign-off's wires, a few percent
# off the flow's, moved the worst path of release 2.0 by 0.25 ns (a buf_1
# with 1.14 ns of slew) and that of the first 2.1 layout by 0.25 ns (a
# nand2_1 and an a21oi_1 with 1.3 and 1.6 ns). Every net is held to 1.1 ns at
# the slow corner, 0.77 ns with the repairs' 30 % margin. spa times its wires
# as sign-off does (WIRE_CORNERS) without the bound, which cost it 15,600 um2
# more cell area for 0.16 ns less setup slack at sign-off.
FLOW_MAX_SLEW := $(if $(CORE),1.1)

# spa drives the constant pins of its macros (the mask and delay pins) from
# one tie cell for each group of up to 8 pins along a macro's edge, the
# Liberty fanout limit, where the repair gives each pin its own: 524 tie cells
# become 72 (flow/detail_place.tcl). spa4 keeps the ties of its release.
MACRO_TIE_GROUP := $(if $(CORE),,8)

# Since release 2.1 spa4 places spare cells and the revision byte's spare
# ties after global placement. spa keeps the layout of release 1.2.
SPARES := $(if $(CORE),1)
PLACE_FROM := $(if $(SPARES),spares,gpl)

PNR_ENV := PNR_DIR=$(PNR_DIR) \
  LEVEL=$(LEVEL) \
  TOP=$(TOP) \
  CORE=$(CORE) \
  PIN_TABLE=$(PIN_TABLE) \
  CAPTURE_FLOP=$(CAPTURE_FLOP) \
  RESET_TIE_GROUP=$(RESET_TIE_GROUP) \
  PNR_NETLIST=$(SYNTH_NETLIST) \
  PNR_SDC=$(PNR_SDC) \
  TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  CELL_LEF=$(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  MACRO_LEFS="$(MACRO_LEF_FILES)" \
  SLOW_LIBS="$(SLOW_LIBS)" \
  RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
  PLACE_DENSITY=$(PLACE_DENSITY) \
  PLACE_FROM=$(PLACE_FROM) \
  MACRO_TIE_GROUP=$(MACRO_TIE_GROUP) \
  SPARES=$(SPARES) \
  CHECK_REVISION=$(REVISION) \
  FLOW_MAX_SLEW=$(FLOW_MAX_SLEW) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  FLOORPLAN_HOOK=tools/floorplan_hook.tcl

# run_stage,SCRIPT,LOG
define run_stage
	@mkdir -p $(PNR_LOGS)
	@echo "laypnr $(1)"
	@start=$$(date +%s); \
	$(PNR_ENV) $(LAYPNR) $(1) > $(PNR_LOGS)/$(2).log 2>&1 || { tail -30 $(PNR_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/runtime.txt
endef

# STAGES
STAMP_FILES_floorplan = $(SYNTH_NETLIST) $(PNR_SDC) flow/floorplan.tcl $(PIN_TABLE) tools/floorplan_hook.tcl $(PNR_SCRIPTS)
STAMP_TEXT_floorplan = $(LAYPNR_VERSION) $(SLOW_LIBS) $(LEVEL)
$(STAMPS)/floorplan.sha: $(SYNTH_NETLIST)
$(PNR_DIR)/floorplan.odb: $(STAMPS)/floorplan.sha
	@rm -f $(PNR_LOGS)/runtime.txt
	$(call run_stage,flow/floorplan.tcl,floorplan)

STAMP_FILES_scan = $(PNR_DIR)/floorplan.odb flow/scan.tcl $(PNR_SCRIPTS)
STAMP_TEXT_scan = $(CAPTURE_FLOP) $(RESET_TIE_GROUP)
$(STAMPS)/scan.sha: $(PNR_DIR)/floorplan.odb
$(PNR_DIR)/scan.odb: $(STAMPS)/scan.sha
	$(call run_stage,flow/scan.tcl,scan)

STAMP_FILES_pdn = $(PNR_DIR)/scan.odb flow/pdn.tcl $(PNR_SCRIPTS)
$(STAMPS)/pdn.sha: $(PNR_DIR)/scan.odb
$(PNR_DIR)/pdn.odb: $(STAMPS)/pdn.sha
	$(call run_stage,flow/pdn.tcl,pdn)

STAMP_FILES_gpl = $(PNR_DIR)/pdn.odb flow/global_place.tcl $(PNR_SCRIPTS)
STAMP_TEXT_gpl = $(PLACE_DENSITY) $(DONT_USE_CELLS) $(FLOW_MAX_SLEW)
$(STAMPS)/gpl.sha: $(PNR_DIR)/pdn.odb
$(PNR_DIR)/gpl.odb: $(STAMPS)/gpl.sha
	$(call run_stage,flow/global_place.tcl,global_place)

STAMP_FILES_spares = $(PNR_DIR)/gpl.odb flow/spares.tcl $(PNR_SCRIPTS)
$(STAMPS)/spares.sha: $(PNR_DIR)/gpl.odb
$(PNR_DIR)/spares.odb: $(STAMPS)/spares.sha
	$(call run_stage,flow/spares.tcl,spares)
	@cat $(PNR_DIR)/reports/spares.rpt

STAMP_FILES_place = $(PNR_DIR)/$(PLACE_FROM).odb flow/detail_place.tcl $(PNR_SCRIPTS)
STAMP_TEXT_place = $(DONT_USE_CELLS) $(FLOW_MAX_SLEW) $(MACRO_TIE_GROUP)
$(STAMPS)/place.sha: $(PNR_DIR)/$(PLACE_FROM).odb
$(PNR_DIR)/place.odb: $(STAMPS)/place.sha
	$(call run_stage,flow/detail_place.tcl,detail_place)

$(PNR_DIR)/reports/setup_summary.rpt: $(PNR_DIR)/place.odb flow/report.tcl
	$(call run_stage,flow/report.tcl,report)
	@cat $(PNR_DIR)/reports/place_summary.rpt

$(PLACED_DEF): $(PNR_DIR)/place.odb flow/write.tcl $(PNR_DIR)/reports/setup_summary.rpt
	$(call run_stage,flow/write.tcl,write)

$(PLACED_NETLIST): $(PLACED_DEF) ;

gpl: $(PNR_DIR)/gpl.odb

# CHECKS
# The placed design is held to the floorplan and scan targets. Each script in
# tests/faults spoils a copy of it, and the check named by the script must
# fail on that copy while every other check passes.
check-placed: $(PNR_DIR)/place.odb
	$(PNR_ENV) CHECK_INPUT=$(PNR_DIR)/place.odb $(LAYPNR) scripts/check_placed.tcl
	@$(MAKE) --no-print-directory check-placed-faults

# The revision ties' fault applies where the spares are.
PLACED_FAULTS := $(filter-out $(if $(SPARES),,tests/faults/revision_ties.tcl),$(wildcard tests/faults/*.tcl))

check-placed-faults: $(PNR_DIR)/place.odb
	@mkdir -p $(PNR_DIR)/faults
	@for fault in $(PLACED_FAULTS); do \
	  name=$$(basename $$fault .tcl); \
	  $(PNR_ENV) FAULT_DEF=$(PNR_DIR)/faults/$$name.def $(LAYPNR) $$fault > $(PNR_DIR)/faults/$$name.make.log 2>&1 \
	    || { cat $(PNR_DIR)/faults/$$name.make.log; exit 1; }; \
	  $(PNR_ENV) CHECK_INPUT=$(PNR_DIR)/faults/$$name.def $(LAYPNR) scripts/check_placed.tcl > $(PNR_DIR)/faults/$$name.log 2>&1; \
	  failed=$$(sed -n 's/^FAIL \([a-z_]*\):.*/\1/p' $(PNR_DIR)/faults/$$name.log | sort -u | tr '\n' ' '); \
	  if [ "$$failed" = "$$name " ]; then \
	    echo "fault $$name caught: $$(grep "^FAIL $$name" $(PNR_DIR)/faults/$$name.log)"; \
	  else \
	    echo "fault $$name: failed checks [$$failed], wanted [$$name]"; exit 1; \
	  fi; \
	done

# PICTURES
layout-picture: $(PLACED_DEF)
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 PICTURE_DEF=$(PLACED_DEF) \
	  PICTURE_PNG=$(PNR_DIR)/reports/layout.png \
	  PICTURE_DENSITY_PNG=$(PNR_DIR)/reports/density.png \
	  PICTURE_CONGESTION_PNG=$(PNR_DIR)/reports/congestion.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(PNR_LOGS)/picture.log 2>&1

.PHONY: gpl check-placed check-placed-faults layout-picture

# CLOCK TREE TO GDS
# These stages run outside CI. From the clock tree on, each session times the
# slow and the fast corner together; the macros' fast view is characterized at
# -55 C.
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Skew that the tree builder may spend on timing, and how far the macros'
# clock pins run ahead of the registers.
CTS_MAX_SKEW := 0.25
MACRO_CLOCK_LEAD := 0.5

# In spa4 a register more than this many um from its leaf buffer moves to a nearer leaf
# (flow/cts.tcl, stray sinks). spa keeps the tree of its release.
CTS_STRAY_DISTANCE := $(if $(CORE),150)

# Sign-off read setup 0.12 ns worse than the flow's own extraction. Hold into
# the SRAMs needs margin at the slow corner once the wires are extracted. spa
# keeps 0.4 ns before routing since its reset ties come in groups of 8: with
# 0.1 ns its setup at sign-off fell to +0.248 ns, under the goal of 0.376 ns,
# on accumulator sum paths that the post-route ECO's sizing did not reach.
SETUP_MARGIN := $(if $(CORE),0.1,0.4)
HOLD_MARGIN := 0.1

# Sign-off reads 12 % more wire capacitance at the slow corner than the
# router's extraction, so slew and load limits keep a wider margin. At a macro
# pin of spa4's BIST bus the stage ahead of the last one drives a long wire
# from a small inverter, and its slower edge adds to the gap: sign-off read
# 0.578 ns where the flow read 0.475 ns, 22 % more. spa4 keeps 30 %.
LIMIT_MARGIN := $(if $(CORE),30,20)

# The ECO moves no placed cell, and its hold repair pads only the ends that miss.
ECO_SETUP_OPTIONS := -skip_cell_moves
ECO_HOLD_OPTIONS := -hold_missed_only -skip_cell_moves

# The ECO on the routed layout judges hold against extracted wires, where
# sign-off read 13 ps less at the fast corner than the flow.
ECO_HOLD_MARGIN := $(if $(CORE),0.02,0.11)

# The ECO repairs setup below SETUP_MARGIN in spa4. spa, which repairs on
# nominal estimates, takes the endpoints below 0.85 ns of setup and 0.11 ns
# of hold on the extracted wires, near the figures of the layout with the
# sign-off's wires for every estimate (+0.757 and +0.087 ns at sign-off,
# where the flow read about 0.06 ns more setup and 0.02 ns more hold).
ECO_SETUP_MARGIN := $(if $(CORE),$(SETUP_MARGIN),0.85)

# Sign-off extracts with the technology LEF's via resistance and scales the
# rules' nominal capacitance by 1.12 at the slow corner and 0.88 at the fast
# one. The stages from the clock tree on time their wires the same way,
# estimated and extracted: on nominal wires the flow read spa4's worst setup
# path of release 2.0 0.30 ns better than sign-off, and spa's after the reset
# mend 0.20 ns better (+0.145 against -0.058 ns, an xnor2_1 with 2.06 ns of
# slew into 149 fF), most of it at small cells driving long nets.
WIRE_CORNERS := slow 1.12 fast 0.88

# The clock tree is built on the sign-off's wires in both levels. The repairs
# before routing and at global routing take them in spa4; spa repairs on
# nominal estimates, as release 1.2 did, which gave 752,833 um2 against
# 768,745 with the sign-off's wires on the first RTL of the reset mend, and
# leaves the last misses that its extracted wires show to the post-route ECO
# (-0.058 ns at sign-off on one accumulator path in that layout). With
# nominal estimates for the tree too, spa's tree took 1,563 buffers against
# 1,068 and 1.9 mW more clock power at sign-off.
ESTIMATE_CORNERS := $(if $(CORE),$(WIRE_CORNERS))

# spa4's flow keeps a 15 % margin below the antenna limits on the global routes (flow/groute.tcl):
# the router's ratio leaves out the macro pins' own metal, and sign-off read one BIST net 8 % above
# the router's figure. spa keeps the routing of its release.
ANTENNA_MARGIN := $(if $(CORE),15)

ROUTE_ENV := $(PNR_ENV) \
  FAST_LIBS="$(FAST_LIBS)" \
  RCX_RULES=$(RCX_RULES) \
  CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
  MACRO_CLOCK_LEAD=$(MACRO_CLOCK_LEAD) \
  CTS_STRAY_DISTANCE=$(CTS_STRAY_DISTANCE) \
  SETUP_MARGIN=$(SETUP_MARGIN) \
  HOLD_MARGIN=$(HOLD_MARGIN) \
  LIMIT_MARGIN=$(LIMIT_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  ECO_SETUP_OPTIONS="$(ECO_SETUP_OPTIONS)" \
  ECO_HOLD_OPTIONS="$(ECO_HOLD_OPTIONS)" \
  WIRE_CORNERS="$(WIRE_CORNERS)" \
  ESTIMATE_CORNERS="$(ESTIMATE_CORNERS)" \
  ANTENNA_MARGIN=$(ANTENNA_MARGIN)
ROUTE_SCRIPTS := $(PNR_SCRIPTS) flow/corners.tcl flow/wires.tcl

# run_route_stage,SCRIPT,LOG
define run_route_stage
	@mkdir -p $(PNR_LOGS)
	@echo "laypnr $(1)"
	@start=$$(date +%s); \
	$(ROUTE_ENV) $(LAYPNR) $(1) > $(PNR_LOGS)/$(2).log 2>&1 || { tail -30 $(PNR_LOGS)/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s" >> $(PNR_LOGS)/runtime.txt
endef

STAMP_FILES_stitch = $(PNR_DIR)/place.odb flow/scan_stitch.tcl $(PNR_SCRIPTS)
STAMP_TEXT_stitch = $(DONT_USE_CELLS) $(FLOW_MAX_SLEW)
$(STAMPS)/stitch.sha: $(PNR_DIR)/place.odb
$(PNR_DIR)/stitch.odb: $(STAMPS)/stitch.sha
	$(call run_route_stage,flow/scan_stitch.tcl,scan_stitch)

STAMP_FILES_cts = $(PNR_DIR)/stitch.odb flow/cts.tcl $(ROUTE_SCRIPTS)
STAMP_TEXT_cts = $(CTS_MAX_SKEW) $(MACRO_CLOCK_LEAD) $(CTS_STRAY_DISTANCE) $(FAST_LIBS) $(WIRE_CORNERS) $(FLOW_MAX_SLEW)
$(STAMPS)/cts.sha: $(PNR_DIR)/stitch.odb
$(PNR_DIR)/cts.odb: $(STAMPS)/cts.sha
	$(call run_route_stage,flow/cts.tcl,cts)

STAMP_FILES_repair = $(PNR_DIR)/cts.odb flow/repair.tcl $(ROUTE_SCRIPTS)
STAMP_TEXT_repair = $(SETUP_MARGIN) $(HOLD_MARGIN) $(LIMIT_MARGIN) $(ESTIMATE_CORNERS) $(WIRE_CORNERS) $(FLOW_MAX_SLEW)
$(STAMPS)/repair.sha: $(PNR_DIR)/cts.odb
$(PNR_DIR)/repair.odb: $(STAMPS)/repair.sha
	$(call run_route_stage,flow/repair.tcl,repair)

STAMP_FILES_groute = $(PNR_DIR)/repair.odb flow/groute.tcl $(ROUTE_SCRIPTS)
STAMP_TEXT_groute = $(SETUP_MARGIN) $(HOLD_MARGIN) $(LIMIT_MARGIN) $(ESTIMATE_CORNERS) $(WIRE_CORNERS) $(FLOW_MAX_SLEW) $(ANTENNA_MARGIN)
$(STAMPS)/groute.sha: $(PNR_DIR)/repair.odb
$(PNR_DIR)/groute.odb: $(STAMPS)/groute.sha
	$(call run_route_stage,flow/groute.tcl,groute)

STAMP_FILES_droute = $(PNR_DIR)/groute.odb flow/droute.tcl $(ROUTE_SCRIPTS)
STAMP_TEXT_droute = $(WIRE_CORNERS) $(FLOW_MAX_SLEW)
$(STAMPS)/droute.sha: $(PNR_DIR)/groute.odb
$(PNR_DIR)/droute.odb: $(STAMPS)/droute.sha
	$(call run_route_stage,flow/droute.tcl,droute)

STAMP_FILES_eco = $(PNR_DIR)/droute.odb flow/eco.tcl $(ROUTE_SCRIPTS)
STAMP_TEXT_eco = $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(LIMIT_MARGIN) $(WIRE_CORNERS) $(FLOW_MAX_SLEW) $(ECO_SETUP_OPTIONS) $(ECO_HOLD_OPTIONS)
$(STAMPS)/eco.sha: $(PNR_DIR)/droute.odb
$(PNR_DIR)/eco.odb: $(STAMPS)/eco.sha
	$(call run_route_stage,flow/eco.tcl,eco)
	@tail -n +3 $(PNR_DIR)/reports/eco_summary.rpt

STAMP_FILES_final = $(PNR_DIR)/eco.odb flow/finish.tcl $(ROUTE_SCRIPTS)
STAMP_TEXT_final = $(WIRE_CORNERS) $(FLOW_MAX_SLEW)
$(STAMPS)/final.sha: $(PNR_DIR)/eco.odb
$(PNR_DIR)/final.odb: $(STAMPS)/final.sha
	$(call run_route_stage,flow/finish.tcl,finish)
	@cat $(PNR_DIR)/reports/final_summary.rpt

$(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

# GDS
# KLayout streams the routed DEF and takes every cell and macro from the
# kit's own GDS.
GDS_LAYOUTS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd top=$(TOP) \
	  -rd def_file=$(PNR_DIR)/final.def -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEF_FILES)" \
	  -rd layouts="$(GDS_LAYOUTS)" > $(PNR_LOGS)/gds.log 2>&1 || { tail -20 $(PNR_LOGS)/gds.log; exit 1; }
	@tail -1 $(PNR_LOGS)/gds.log

PICTURE_LAYOUT ?= $(PNR_DIR)/final

final-picture: $(PICTURE_LAYOUT).def
	@mkdir -p $(PNR_LOGS)
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen PICTURE_WIDTH=1200 PICTURE_DEF=$(PICTURE_LAYOUT).def \
	  PICTURE_PNG=$(PICTURE_LAYOUT)_layout.png \
	  openroad -no_splash -exit scripts/layout_picture.tcl > $(PNR_LOGS)/final_picture.log 2>&1
	convert $(PICTURE_LAYOUT)_layout.png -resize 480x -colors 64 PNG8:doc/layout$(if $(CORE),_$(LEVEL)).png

# The full sign-off reads the routed DEF and the GDS.
signoff-full: $(PNR_DIR)/final.gds

stitch: $(PNR_DIR)/stitch.odb
cts: $(PNR_DIR)/cts.odb
groute: $(PNR_DIR)/groute.odb
eco: $(PNR_DIR)/eco.odb
route: $(PNR_DIR)/final.odb
gds: $(PNR_DIR)/final.gds

.PHONY: final-picture stitch cts groute eco route gds
