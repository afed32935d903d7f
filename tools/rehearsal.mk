# METAL-ONLY ECO REHEARSAL
# Revision 0x03 of spa4, made on the routed database of release 2.1 by
# metal and vias alone. The RTL and bench change as a patch on a copy of the
# sources, so the sources of 2.1 still build its database. The copy, its
# synthesis, the ECO's layout and its sign-off lie in the rehearsal folder.
# Only spa4 has the revision byte's spare ties.
ifneq ($(SPARES),)

REHEARSAL_DIR := $(BUILD)/rehearsal
REHEARSAL_SOURCE := $(REHEARSAL_DIR)/src
REHEARSAL_DESIGN := $(REHEARSAL_DIR)/$(TOP).json
REHEARSAL_PATCH := eco/revision_0x03.patch
REHEARSAL_SYNTH := $(REHEARSAL_DIR)/synth
REHEARSAL_PNR := $(REHEARSAL_DIR)/pnr
REHEARSAL_CONFIG := signoff/$(TOP)_metal_fix.toml

# Bits of the revision byte whose net moves to the spare tie; 0x02 to 0x03
# flips bit 0.
REVISION_FLIP ?= 0

# SOURCES
# patch refuses a path through the build link, so it is given the real one.
# A hunk that needs an offset or fuzz stops the copy.
STAMP_FILES_rehearsal_source = $(DESIGN) rtl tb model tests/cases $(REHEARSAL_PATCH) tools/rehearsal.mk
$(REHEARSAL_DESIGN): $(STAMPS)/rehearsal_source.sha
	rm -rf $(REHEARSAL_SOURCE)
	mkdir -p $(REHEARSAL_SOURCE)/tests
	cp -r rtl tb model $(REHEARSAL_SOURCE)
	cp -r tests/cases $(REHEARSAL_SOURCE)/tests
	patch -p1 -F0 --no-backup-if-mismatch -d $$(realpath $(REHEARSAL_SOURCE)) \
	  -i $(abspath $(REHEARSAL_PATCH)) > $(REHEARSAL_DIR)/patch.log
	cat $(REHEARSAL_DIR)/patch.log
	! grep -E 'offset|fuzz' $(REHEARSAL_DIR)/patch.log
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  moved = lambda names: [sys.argv[2] + "/" + name for name in names]; \
	  design.update(files=moved(design["files"]), inc=moved(design["inc"]), model=moved([design["model"]])[0]); \
	  design["bench"].update({key: moved(design["bench"][key]) for key in ("files", "inc", "data")}); \
	  print(json.dumps(design, indent=2))' $(DESIGN) $(REHEARSAL_SOURCE) > $@

# SYNTHESIS
# The same script and settings as the flow's synthesis, on the patched RTL.
REHEARSAL_RTL = $$(python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["files"])' $(REHEARSAL_DESIGN))
STAMP_FILES_rehearsal_synth = $(REHEARSAL_DESIGN) $(REHEARSAL_SOURCE)/rtl constraints/func.sdc tools/synth.tcl
STAMP_TEXT_rehearsal_synth = $(shell gatesyn --version) $(SLOW_LIBS) $(TOP) $(CORE)
$(STAMPS)/rehearsal_synth.sha: $(REHEARSAL_DESIGN)

$(REHEARSAL_SYNTH)/$(TOP).v: $(STAMPS)/rehearsal_synth.sha
	rm -rf $(REHEARSAL_SYNTH)
	mkdir -p $(REHEARSAL_SYNTH)/run
	EDA_NO_STAMP=1 SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_TOP=$(TOP) SYNTH_CORE=$(if $(CORE),$(CORE)/) \
	  gatesyn tools/synth.tcl $(REHEARSAL_SYNTH)/run constraints/func.sdc $(REHEARSAL_RTL) \
	  > $(REHEARSAL_SYNTH)/run/synth.log 2>&1 || { grep -E '^(ERROR|Warning)' $(REHEARSAL_SYNTH)/run/synth.log; exit 1; }
	grep -E '^revision 0x' $(REHEARSAL_SYNTH)/run/synth.log
	cp $(REHEARSAL_SYNTH)/run/$(TOP).v $@

# ECO
# The stage reads the routed database of the flow and writes its own in the
# rehearsal folder.
STAMP_FILES_rehearsal_eco = $(PNR_DIR)/final.odb flow/metal_eco.tcl $(ROUTE_SCRIPTS)
STAMP_TEXT_rehearsal_eco = $(LAYPNR_VERSION) $(REVISION_FLIP)
$(STAMPS)/rehearsal_eco.sha: $(PNR_DIR)/final.odb

$(REHEARSAL_PNR)/final.odb: $(STAMPS)/rehearsal_eco.sha
	@mkdir -p $(REHEARSAL_PNR)/logs
	@echo "laypnr flow/metal_eco.tcl, REVISION_FLIP=$(REVISION_FLIP)"
	@start=$$(date +%s); \
	$(ROUTE_ENV) PNR_DIR=$(REHEARSAL_PNR) ECO_START=$(PNR_DIR)/final.odb REVISION_FLIP="$(REVISION_FLIP)" \
	  $(LAYPNR) flow/metal_eco.tcl > $(REHEARSAL_PNR)/logs/metal_eco.log 2>&1 \
	  || { tail -30 $(REHEARSAL_PNR)/logs/metal_eco.log; exit 1; }; \
	echo "metal_eco: $$(( $$(date +%s) - start )) s" > $(REHEARSAL_PNR)/logs/runtime.txt
	@grep -v '^  ' $(REHEARSAL_PNR)/reports/metal_eco.rpt
	@cat $(REHEARSAL_PNR)/reports/final_summary.rpt

$(REHEARSAL_PNR)/final.def $(REHEARSAL_PNR)/final.v: $(REHEARSAL_PNR)/final.odb ;

# GDS
# Streamed as the flow streams its own.
$(REHEARSAL_PNR)/final.gds: $(REHEARSAL_PNR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd top=$(TOP) \
	  -rd def_file=$(REHEARSAL_PNR)/final.def -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEF_FILES)" \
	  -rd layouts="$(GDS_LAYOUTS)" > $(REHEARSAL_PNR)/logs/gds.log 2>&1 \
	  || { tail -20 $(REHEARSAL_PNR)/logs/gds.log; exit 1; }
	@tail -1 $(REHEARSAL_PNR)/logs/gds.log

# SIGN-OFF
# The frozen check compares the ECO's layout with the routed DEF of 2.1, and
# the other checks judge the layout and the patched sources.
REHEARSAL_CHECKS := frozen,placement,goals,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rtl,equiv,bench,gatesim

rehearsal-layout: $(REHEARSAL_PNR)/final.gds $(REHEARSAL_PNR)/final.v

rehearsal: $(REHEARSAL_SYNTH)/$(TOP).v rehearsal-layout $(PNR_DIR)/final.def
	@start=$$(date +%s); \
	signoff run -j 4 $(REHEARSAL_CONFIG) --only $(REHEARSAL_CHECKS) --out $(REHEARSAL_DIR)/signoff \
	  > $(REHEARSAL_DIR)/signoff.log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|SIGNOFF)' $(REHEARSAL_DIR)/signoff.log; \
	echo "sign-off: $$(( $$(date +%s) - start )) s"; \
	exit $$status

.PHONY: rehearsal rehearsal-layout

endif
