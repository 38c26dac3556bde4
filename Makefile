.DEFAULT_GOAL := all

TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
RTL := $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("design.json"))["files"] for f in sorted(glob.glob(p))))')
LANES ?= 8
THREADS ?= 8
EQUIVALENCE_BUDGET ?= 900

PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
MACROS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
FUNC_SDC := constraints/func.sdc
CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)

BUILD := build
STAMPS := $(BUILD)/stamps
ifeq ($(LANES),8)
SYNTH_DIR := $(BUILD)/synth
else
SYNTH_DIR := $(BUILD)/synth-lanes$(LANES)
endif
PNR_DIR := $(BUILD)/pnr
EQUIVALENCE_DIR := $(BUILD)/equivalence
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED := $(PNR_DIR)/3_place.odb
PICTURE := doc/sarod_placed.png

export PLATFORM_DIR THREADS LANES
export SYNTH_TOP := $(TOP)
export SYNTH_FILES := $(RTL)
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_MACROS := $(MACROS)
export SYNTH_OUT := $(SYNTH_DIR)
export NETLIST
export PNR_DIR
export SDC_FILES := $(FUNC_SDC)

include tools/tools.mk

FLOW_COMMON := flow/settings.tcl flow/setup.tcl
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/keepout.tcl \
                     flow/scan_swap.tcl flow/pdn.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/report_density.tcl \
                 flow/report_congestion.tcl

.PHONY: all synth floorplan place flow-checks picture equivalence early check-floorplan check-faults
.PHONY: ci-flow ci clean-flow FORCE

all: place picture

# STAMPS
# A stage runs again when the content of its inputs or its settings change,
# not when a fresh checkout gives its files new dates.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth-lanes$(LANES): $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk FORCE
	$(call content_stamp,$(TOP) $(LANES) $(MACROS))

$(STAMPS)/floorplan: $(NETLIST) $(FLOORPLAN_SCRIPTS) $(CONSTRAINTS) FORCE
	$(call content_stamp,$(NETLIST))

$(STAMPS)/place: $(PNR_DIR)/2_floorplan.odb $(PLACE_SCRIPTS) $(CONSTRAINTS) FORCE
	$(call content_stamp,)

$(STAMPS)/flow-checks: $(PLACED) $(FLOW_COMMON) flow/checks.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp,)

$(STAMPS)/picture: $(PNR_DIR)/3_place.def flow/picture.tcl FORCE
	$(call content_stamp,)

$(STAMPS)/equivalence: $(PNR_DIR)/3_place.v $(NETLIST) $(RTL) tools/tools.mk FORCE
	$(call content_stamp,$(EQUIVALENCE_BUDGET))

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth-lanes$(LANES)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.rpt

# FLOORPLAN, PADS, MACROS, SCAN SWAP AND POWER GRID
floorplan: $(PNR_DIR)/2_floorplan.odb

$(PNR_DIR)/2_floorplan.odb $(PNR_DIR)/2_floorplan.def &: $(STAMPS)/floorplan
	@mkdir -p $(PNR_DIR)
	$(PLACE_ROUTE) flow/floorplan.tcl > $(PNR_DIR)/2_floorplan.log 2>&1 || { tail -30 $(PNR_DIR)/2_floorplan.log; exit 1; }
	@grep '^FLOORPLAN\|^SCAN' $(PNR_DIR)/2_floorplan.log

# PLACEMENT WITH SCAN STITCH
place: $(PLACED)

$(PLACED) $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt &: $(STAMPS)/place
	$(PLACE_ROUTE) flow/place.tcl > $(PNR_DIR)/3_place.log 2>&1 || { tail -30 $(PNR_DIR)/3_place.log; exit 1; }
	@grep '^SCAN' $(PNR_DIR)/3_place.log
	@cat $(PNR_DIR)/reports/3_place_summary.rpt

# Constraints that match nothing, unconstrained endpoints, illegal macros
# and open supplies stop the flow here.
flow-checks: $(PNR_DIR)/reports/3_place_checks.rpt

$(PNR_DIR)/reports/3_place_checks.rpt: $(STAMPS)/flow-checks
	$(PLACE_ROUTE) flow/checks.tcl > $(PNR_DIR)/3_place_checks.log 2>&1 || \
	  { rm -f $@; tail -40 $(PNR_DIR)/3_place_checks.log; exit 1; }
	@cat $@

# LAYOUT PICTURE
picture: $(PICTURE)

$(PICTURE): $(STAMPS)/picture
	PICTURE_DEF=$(abspath $(PNR_DIR)/3_place.def) PICTURE_FILE=$(abspath $(PNR_DIR)/picture.png) PICTURE_RESOLUTION=3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	test -s $(PNR_DIR)/picture.png || { tail -5 $(PNR_DIR)/picture.log; exit 1; }
	mv $(PNR_DIR)/picture.png $@

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with the inputs one level down.
equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/passed: $(STAMPS)/equivalence
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE) --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  -o $(EQUIVALENCE_DIR)/in/reference.v --findings $(EQUIVALENCE_DIR)/in/findings.txt $(RTL) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp $(PNR_DIR)/3_place.v $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/in/hints
	$(call pad_models,$(EQUIVALENCE_DIR)/in/pads.v)
	$(call equivalence_job,$(EQUIVALENCE_DIR)/job.yaml)
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || \
	  { tail -20 run.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/run.log
	touch $@

# EARLY SIGN-OFF AND FLOOR PLAN CHECK
early: $(PNR_DIR)/3_place.def
	signoff run signoff/sarod.toml --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff-early

check-floorplan: $(PNR_DIR)/3_place.def $(PNR_DIR)/scan_chains.txt $(NETLIST)
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --chains $(PNR_DIR)/scan_chains.txt \
	  --settings flow/settings.tcl --synth-summary $(SYNTH_DIR)/summary.rpt --lef-dir $(PLATFORM_DIR)/lef

# CONTINUOUS INTEGRATION
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) flow-checks
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-faults

ci:
	signoff run signoff/sarod.toml --only lock,design,bench
	$(MAKE) ci-flow

clean-flow:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIVALENCE_DIR) $(STAMPS)

# CHECKS SEEN TO FAIL
# Each check is run once on a copy of the placed design or constraints with
# a known fault, and must fail with the item that names it.
FAULT_DIR := $(BUILD)/faults

check-faults: $(PNR_DIR)/3_place.def $(PLACED)
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	sed -E '/u_tpl0.u_sram RM_IHPSG13/s/\) N ;/) FS ;/' $(PNR_DIR)/3_place.def > $(FAULT_DIR)/macro_flipped.def
	sed -E '0,/ sg13g2_nand2_1 \+ PLACED/s/(sg13g2_nand2_1 \+ PLACED) \( [0-9]+ [0-9]+ \)/\1 ( 2300000 2300000 )/' \
	  $(PNR_DIR)/3_place.def > $(FAULT_DIR)/cell_in_keepout.def
	for fault in macro_flipped:macro_orientation cell_in_keepout:keepout; do \
	  python3 scripts/check_floorplan.py --def $(FAULT_DIR)/$${fault%%:*}.def --chains $(PNR_DIR)/scan_chains.txt \
	    --settings flow/settings.tcl --synth-summary $(SYNTH_DIR)/summary.rpt --lef-dir $(PLATFORM_DIR)/lef \
	    > $(FAULT_DIR)/$${fault%%:*}.txt && { echo "$${fault%%:*}: the check passed"; exit 1; }; \
	  grep "^FAIL $${fault##*:}" $(FAULT_DIR)/$${fault%%:*}.txt || { echo "$${fault%%:*}: wrong failure"; exit 1; }; \
	done
	{ echo "source $(abspath $(FUNC_SDC))"; echo 'set_false_path -from [get_ports no_such_port]'; } \
	  > $(FAULT_DIR)/unmatched.sdc
	SDC_FILES=$(FAULT_DIR)/unmatched.sdc PNR_DIR=$(FAULT_DIR) STAGE_INPUT=$(PLACED) \
	  $(PLACE_ROUTE) flow/checks.tcl > $(FAULT_DIR)/unmatched.log 2>&1 && { echo "unmatched: the check passed"; exit 1; }; \
	  grep "^FAIL constraints_match" $(FAULT_DIR)/reports/3_place_checks.rpt
