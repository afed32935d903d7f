# ECO 1.1
# The patched copy is synthesized with the 1.0 script and constraints. Its
# netlist is the one that the ECO brings into the 1.0 routed database, and
# the one that the ECO's equivalence reads.
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
eco_rtl_files = $$(python3 -c 'import json; print(*json.load(open("$(ECO_DESIGN)"))["files"])')

STAMP_FILES_eco_synth = $(ECO_DESIGN) $(ECO_SOURCE)/rtl constraints/func.sdc tools/synth.tcl
STAMP_TEXT_eco_synth = $(shell gatesyn --version)
$(STAMPS)/eco_synth.sha: $(ECO_DESIGN)

$(ECO_SYNTH_DIR)/done: $(STAMPS)/eco_synth.sha
	rm -rf $(ECO_SYNTH_DIR)/run
	mkdir -p $(ECO_SYNTH_DIR)/run
	EDA_NO_STAMP=1 gatesyn tools/synth.tcl $(ECO_SYNTH_DIR)/run constraints/func.sdc $(eco_rtl_files) \
	  > $(ECO_SYNTH_DIR)/run/synth.log 2>&1 || { grep -E '^(ERROR|Warning)' $(ECO_SYNTH_DIR)/run/synth.log; exit 1; }
	cat $(ECO_SYNTH_DIR)/run/unit_counts.txt
	cmp -s $(ECO_SYNTH_DIR)/run/$(TOP).v $(ECO_SYNTH_NETLIST) || cp $(ECO_SYNTH_DIR)/run/$(TOP).v $(ECO_SYNTH_NETLIST)
	cd $(ECO_SYNTH_DIR)/run && for name in spa_stages spa_hints; do rm -rf ../$$name && cp -r $$name ../$$name; done
	cd $(ECO_SYNTH_DIR)/run && cp synth.log registers.tsv cell_usage.txt estimate.txt timing.txt unit_counts.txt ..
	touch $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/done ;

eco-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco-synth

# CHANGED ENDPOINTS
# The 1.0 netlist is checked against a reference of the patched RTL. The
# points that differ are the registers whose next state the patch changes,
# however synthesis restructured the rest. Only a proved difference with no
# point left undecided (exit 1) gives the list.
ECO_ENDPOINT_DIR := $(ECO_DIR)/endpoints
ECO_ENDPOINTS := $(ECO_ENDPOINT_DIR)/endpoints.txt
ECO_EQ_VERSIONS = $(shell eqcheck --version) $(shell gatesyn --version) $(REF_OPTIONS)

# eco_reference,FOLDER,OPTIONS
define eco_reference
	rm -rf $(1)
	mkdir -p $(1)/inputs
	gatesyn ref --top $(TOP) $(REF_OPTIONS) $(2) $(addprefix --lib ,$(SLOW_LIBS)) -o $(1)/inputs/ref.v \
	  --findings $(1)/inputs/ref.findings $(eco_rtl_files) > $(1)/ref.log 2>&1 || { cat $(1)/ref.log; exit 1; }
	sed 's|@KIT@|$(KIT)|g' tools/eqcheck.yaml > $(1)/job.yaml
endef

STAMP_FILES_eco_endpoints = $(ECO_DESIGN) $(ECO_SOURCE)/rtl $(SYNTH_NETLIST) $(SYNTH_DIR)/spa_hints \
  tools/eqcheck.yaml scripts/eco_endpoints.py
STAMP_TEXT_eco_endpoints = $(ECO_EQ_VERSIONS)
$(STAMPS)/eco_endpoints.sha: $(ECO_DESIGN) $(SYNTH_DIR)/done

$(ECO_ENDPOINTS): $(STAMPS)/eco_endpoints.sha
	$(call eco_reference,$(ECO_ENDPOINT_DIR))
	cp $(SYNTH_NETLIST) $(ECO_ENDPOINT_DIR)/inputs/net.v
	cp -r $(SYNTH_DIR)/spa_hints $(ECO_ENDPOINT_DIR)/inputs/hints
	cd "$$(realpath $(ECO_ENDPOINT_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; test $$status -eq 1
	python3 scripts/eco_endpoints.py $(ECO_ENDPOINT_DIR)/report.json $@ --netlist $(SYNTH_NETLIST) \
	  $(addprefix --lib ,$(SLOW_LIBS))

# PATCH
# The cones of the changed data endpoints in the patched netlist, back to
# registers, macros, ports and constants, and the layout net that each
# changed reset pin joins. The counts of cells added and removed and of nets
# changed are written here, ahead of the layout, since the sign-off's goals
# are set from them.
ECO_PATCH_DIR := $(ECO_DIR)/patch
ECO_PATCH := $(ECO_PATCH_DIR)/patch.txt
ECO_START := $(BUILD)/pnr/final.odb
ECO_START_DEF := $(BUILD)/pnr/final.def
ECO_START_NETLIST := $(BUILD)/pnr/final.v

STAMP_FILES_eco_patch = $(ECO_ENDPOINTS) $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) $(ECO_START_DEF) \
  scripts/eco_patch.py
$(STAMPS)/eco_patch.sha: $(ECO_ENDPOINTS) $(ECO_SYNTH_NETLIST) $(ECO_START_NETLIST) $(ECO_START_DEF)

$(ECO_PATCH): $(STAMPS)/eco_patch.sha
	mkdir -p $(ECO_PATCH_DIR)
	python3 scripts/eco_patch.py --netlist $(ECO_SYNTH_NETLIST) --endpoints $(ECO_ENDPOINTS) \
	  --layout-netlist $(ECO_START_NETLIST) --layout-def $(ECO_START_DEF) \
	  $(addprefix --lib ,$(SLOW_LIBS)) --patch $@ --counts $(ECO_PATCH_DIR)/counts.txt

# LAYOUT
# One laypnr session on the 1.0 routed database. It times with the
# sign-off's libraries and its parasitics of that same layout, and the
# margins are those of the 1.0 post-route repair.
ECO_PNR_DIR := $(ECO_DIR)/pnr
ECO_SIGNOFF ?= $(BUILD)/signoff/full
ECO_SPEF_SLOW := $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST := $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

ECO_ENV = PNR_DIR=$(ECO_PNR_DIR) \
  ECO_START=$(ECO_START) \
  ECO_PATCH=$(ECO_PATCH) \
  ECO_SPEF_SLOW=$(ECO_SPEF_SLOW) \
  ECO_SPEF_FAST=$(ECO_SPEF_FAST) \
  ECO_SCRIPTS=scripts \
  SLOW_LIBS="$(HANDOFF_LIBS_slow)" \
  FAST_LIBS="$(HANDOFF_LIBS_fast)" \
  PNR_SDC=$(PNR_SDC) \
  RC_FILE=$(PLATFORM_DIR)/setRC.tcl \
  RCX_RULES=$(RCX_RULES) \
  DONT_USE_CELLS="$(DONT_USE_CELLS)" \
  SETUP_MARGIN=$(SETUP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  LIMIT_MARGIN=$(LIMIT_MARGIN)

STAMP_FILES_eco_layout = $(ECO_START) $(ECO_PATCH) $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(PNR_SDC) \
  flow/eco1.tcl flow/corners.tcl flow/setup.tcl scripts/eco_spef.py tools/eco.mk
STAMP_TEXT_eco_layout = $(LAYPNR_VERSION) $(SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(LIMIT_MARGIN) $(DONT_USE_CELLS)
$(STAMPS)/eco_layout.sha: $(ECO_PATCH) $(ECO_START) $(ECO_SIGNOFF)/report.json

# The sign-off run records the hash of the DEF that it judged, and its
# parasitics are taken only for that same layout.
$(ECO_PNR_DIR)/final.odb: $(STAMPS)/eco_layout.sha
	@hash=$$(sha256sum $(ECO_START_DEF) | cut -d ' ' -f 1); \
	grep -q "\"$$hash\"" $(ECO_SIGNOFF)/report.json \
	  || { echo "$(ECO_SIGNOFF) is no sign-off of $(ECO_START_DEF)"; exit 1; }
	@mkdir -p $(ECO_PNR_DIR)/logs
	@echo "laypnr flow/eco1.tcl"
	@start=$$(date +%s); \
	$(ECO_ENV) $(LAYPNR) flow/eco1.tcl > $(ECO_PNR_DIR)/logs/eco1.log 2>&1 \
	  || { tail -30 $(ECO_PNR_DIR)/logs/eco1.log; exit 1; }; \
	echo "eco1: $$(( $$(date +%s) - start )) s" > $(ECO_PNR_DIR)/logs/runtime.txt
	@cat $(ECO_PNR_DIR)/reports/eco1_summary.rpt

$(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.odb ;

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def flow/gds.py
	klayout -zz -r flow/gds.py -rd top=$(TOP) \
	  -rd def_file=$(ECO_PNR_DIR)/final.def -rd gds_file=$@ \
	  -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACRO_LEF_FILES)" \
	  -rd layouts="$(GDS_LAYOUTS)" > $(ECO_PNR_DIR)/logs/gds.log 2>&1 || { tail -20 $(ECO_PNR_DIR)/logs/gds.log; exit 1; }
	@tail -1 $(ECO_PNR_DIR)/logs/gds.log

# EQUIVALENCE
# The routed netlist against the patched RTL, in functional mode. The chains
# drive scan_out in the layout, where the RTL ties it, so that port is taken
# off the reference and off a copy of the netlist.
ECO_EQ_DIR := $(ECO_DIR)/eqcheck

STAMP_FILES_eco_eqcheck = $(ECO_PNR_DIR)/final.v $(ECO_DESIGN) $(ECO_SOURCE)/rtl $(SYNTH_DIR)/spa_hints \
  tools/eqcheck.yaml
STAMP_TEXT_eco_eqcheck = $(ECO_EQ_VERSIONS)
$(STAMPS)/eco_eqcheck.sha: $(ECO_PNR_DIR)/final.v

$(ECO_EQ_DIR)/passed: $(STAMPS)/eco_eqcheck.sha
	$(call eco_reference,$(ECO_EQ_DIR),--remove-port scan_out)
	sed -e '/^module /,/;/{/^ *scan_out,$$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	  $(ECO_PNR_DIR)/final.v > $(ECO_EQ_DIR)/inputs/net.v
	! grep -q -E 'output .*scan_out|^ *scan_out,' $(ECO_EQ_DIR)/inputs/net.v
	cp -r $(SYNTH_DIR)/spa_hints $(ECO_EQ_DIR)/inputs/hints
	cd "$$(realpath $(ECO_EQ_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h 'Verdict' eqcheck.out; exit $$status
	touch $@

eco-endpoints: $(ECO_ENDPOINTS)
eco-patch: $(ECO_PATCH)
eco-layout: $(ECO_PNR_DIR)/final.gds
eco-equivalence: $(ECO_EQ_DIR)/passed

.PHONY: eco-endpoints eco-patch eco-layout eco-equivalence

# BAD INPUTS
# The 1.0 routed netlist, which lacks the patch, must fail the same job
# (exit 1; no answer, exit 2, fails here). The endpoint list must refuse the
# report of a passing check. The patch, made from the 1.0 netlist, must
# refuse to move a reset pin to the net that it is on already.
ECO_EQ_FAULT_DIR := $(ECO_DIR)/eqcheck-fault

eco-equivalence-fault: $(ECO_EQ_DIR)/passed
	rm -rf $(ECO_EQ_FAULT_DIR)
	mkdir -p $(ECO_EQ_FAULT_DIR)/inputs
	cp -r $(ECO_EQ_DIR)/inputs/ref.v $(ECO_EQ_DIR)/inputs/ref.v.boxes $(ECO_EQ_DIR)/inputs/hints $(ECO_EQ_FAULT_DIR)/inputs
	sed -e '/^module /,/;/{/^ *scan_out,$$/d}' -e 's/^ output \[7:0\] scan_out;/ wire [7:0] scan_out;/' \
	  $(BUILD)/pnr/final.v > $(ECO_EQ_FAULT_DIR)/inputs/net.v
	cp $(ECO_EQ_DIR)/job.yaml $(ECO_EQ_FAULT_DIR)/job.yaml
	cd "$$(realpath $(ECO_EQ_FAULT_DIR))" && eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; grep -h -E 'points that differ|Verdict' eqcheck.out; test $$status -eq 1
	! python3 scripts/eco_endpoints.py $(ECO_EQ_DIR)/report.json $(ECO_EQ_FAULT_DIR)/endpoints.txt \
	  --netlist $(ECO_PNR_DIR)/final.v $(addprefix --lib ,$(SLOW_LIBS))
	python3 scripts/eco_patch.py --netlist $(SYNTH_NETLIST) --endpoints $(ECO_ENDPOINTS) \
	  --layout-netlist $(ECO_START_NETLIST) --layout-def $(ECO_START_DEF) $(addprefix --lib ,$(SLOW_LIBS)) \
	  --patch $(ECO_EQ_FAULT_DIR)/patch.txt --counts $(ECO_EQ_FAULT_DIR)/counts.txt \
	  > $(ECO_EQ_FAULT_DIR)/patch.log 2>&1; test $$? -eq 1
	grep 'already takes its reset' $(ECO_EQ_FAULT_DIR)/patch.log

.PHONY: eco-equivalence-fault
