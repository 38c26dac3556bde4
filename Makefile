.DEFAULT_GOAL := all

# RELEASES AND PARTS
# Release 1.1 is built from the files at the top. Release 1.2 is release
# 1.1 with the phase code limits of the change in eco/: make applies its
# patch to a copy in build/eco1/src, and make ECO=1 synthesizes that copy
# and lays it out with release 1.1's flow and settings, in build/eco1. The
# 16-lane part is release 1.2's copy with the patch in sarod16/ applied
# after it, in build/sarod16/src. make PART=16 builds it from its own flow
# settings in flow/sarod16, which make lays over a copy of the flow's
# scripts in build/sarod16/flow.
ECO ?=
PART ?= 8
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/phase_limits.patch
PART16_DIR := build/sarod16
PART16_SRC := $(PART16_DIR)/src
PART16_PATCH := sarod16/sources.patch
PART16_FLOW := $(PART16_DIR)/flow
ifeq ($(PART),16)
ifeq ($(ECO),1)
$(error the 16-lane part has no ECO)
endif
DESIGN := $(PART16_SRC)/design.json
FLOW := $(PART16_FLOW)
override LANES := 16
SETTINGS_SOURCE := flow/sarod16/settings.tcl
SIM_TESTS := $(PART16_SRC)/tests
# The proof of the part's placed netlist takes an x of the RTL as any value,
# and its unit proofs show that no x reaches a unit's port. Beside the part's
# sign-off it took 16 s, where the job with x free had taken 1,999 s, and it
# refuted a wrong netlist in about 60 s. On the repaired RTL, beside two
# sign-offs on 5 threads, the placed netlist took 133 s and the routed one
# 210 s, and both had run out of 300 s on 4 threads beside three. It gets
# 900 s.
EQUIVALENCE_BUDGET ?= 900
else ifeq ($(ECO),1)
DESIGN := $(ECO_SRC)/design.json
FLOW := flow
else
DESIGN := design.json
FLOW := flow
endif
SETTINGS_SOURCE ?= flow/settings.tcl

TOP := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL := $(shell python3 -c 'import glob, json; print(" ".join(f for p in json.load(open("$(DESIGN)"))["files"] for f in sorted(glob.glob(p))))')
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

BUILD := $(if $(filter 1,$(ECO)),$(ECO_DIR),$(if $(filter 16,$(PART)),$(PART16_DIR),build))
STAMPS := $(BUILD)/stamps
ifneq ($(filter 8,$(LANES))$(filter 16,$(PART)),)
SYNTH_DIR := $(BUILD)/synth
else
SYNTH_DIR := $(BUILD)/synth-lanes$(LANES)
endif
PNR_DIR := $(BUILD)/pnr
EQUIVALENCE_DIR := $(BUILD)/equivalence$(if $(EQUIVALENCE_ROUTED),-routed)
NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED := $(PNR_DIR)/3_place.odb
PICTURE := doc/$(if $(filter 16,$(PART)),sarod16,sarod)_placed.png

export PLATFORM_DIR THREADS LANES
export SYNTH_TOP := $(TOP)
export SYNTH_FILES := $(RTL)
export SYNTH_SDC := $(FUNC_SDC)
export SYNTH_MACROS := $(MACROS)
export SYNTH_OUT := $(SYNTH_DIR)
export NETLIST
export PNR_DIR
export SDC_FILES := $(FUNC_SDC)
export SDC_DIR := constraints

CHECKS_DIR := $(BUILD)/checks

include tools/tools.mk

# The floorplan check leaves the part's spare flops out of the scan chains.
empty :=
FLOORPLAN_SPARES := $(if $(filter 16,$(PART)),$(empty) --spares $(PNR_DIR)/3_place_spares.txt)

FLOW_COMMON := $(FLOW)/settings.tcl $(FLOW)/setup.tcl
ifeq ($(PART),16)
FLOW_COMMON += $(FLOW)/spare_audit.tcl
endif
FLOORPLAN_SCRIPTS := $(FLOW_COMMON) $(FLOW)/floorplan.tcl $(FLOW)/pads.tcl $(FLOW)/macros.tcl $(FLOW)/keepout.tcl \
                     $(FLOW)/scan_swap.tcl $(FLOW)/pdn.tcl
PLACE_SCRIPTS := $(FLOW_COMMON) $(FLOW)/place.tcl $(FLOW)/scan_stitch.tcl $(FLOW)/report_density.tcl \
                 $(FLOW)/report_congestion.tcl
ifeq ($(PART),16)
PLACE_SCRIPTS += $(FLOW)/spares.tcl
endif

.PHONY: all synth floorplan place flow-checks picture equivalence early check-floorplan check-faults
.PHONY: cts route final gds signoff check-floorplan-routed check-gds-keepout check-wide-spacing sim-checks-routed routed-picture check-clocks check-hold-buffers check-backend-faults
.PHONY: ci-flow ci clean-flow FORCE
.PHONY: handoff handoff-views check-handoff-faults decap-capacitance correlation signoff-layout eco1-src ci-eco ci-release ci-part16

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

$(STAMPS)/flow-checks: $(PLACED) $(FLOW_COMMON) $(FLOW)/checks.tcl $(CONSTRAINTS) FORCE
	$(call content_stamp,)

$(STAMPS)/picture: $(PNR_DIR)/3_place.def $(FLOW)/picture.tcl FORCE
	$(call content_stamp,)

EQUIVALENCE_NETLIST := $(PNR_DIR)/$(if $(EQUIVALENCE_ROUTED),6_final,3_place).v

$(STAMPS)/equivalence$(if $(EQUIVALENCE_ROUTED),-routed): $(EQUIVALENCE_NETLIST) $(NETLIST) $(RTL) tools/tools.mk FORCE
	$(call content_stamp,$(EQUIVALENCE_BUDGET))

# The 16-lane part proves its placed netlist in CI, and its routed netlist
# among the routed checks. Sign-off's own comparison of the routed netlist
# leaves the lanes', fitter's and servo's product registers to random
# cycles, so this proof is what covers them.
ifeq ($(PART),16)
.PHONY: equivalence-routed

equivalence-routed: $(PNR_DIR)/6_final.v
	$(MAKE) --no-print-directory EQUIVALENCE_ROUTED=1 equivalence
endif

# RELEASE 1.2 SOURCES
# Release 1.1's RTL, bench, model, cases and design description are copied
# and patched. The copy is made again whenever the patch or one of them
# changes.
ECO_SOURCES := rtl tb model tests design.json
ECO_SOURCE_FILES := $(shell find $(ECO_SOURCES) -type f -not -path '*/__pycache__/*')

.PHONY: eco1-src

eco1-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCH) $(ECO_SOURCE_FILES)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	tar -cf - --exclude=__pycache__ $(ECO_SOURCES) | tar -xf - -C $(ECO_SRC)
	patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# 16-LANE PART SOURCES
# Release 1.2's patched copy with the 16-lane part's own changes, made again
# whenever either patch or one of the sources changes. The patch carries the
# case generator but not the cases, which the generator writes in the copy.
.PHONY: sarod16-src

sarod16-src: $(PART16_SRC)/patched

$(PART16_SRC)/patched: $(PART16_PATCH) $(ECO_SRC)/patched
	rm -rf $(PART16_SRC)
	mkdir -p $(PART16_SRC)
	tar -cf - -C $(ECO_SRC) --exclude=__pycache__ --exclude=patched . | tar -xf - -C $(PART16_SRC)
	patch -p1 -s -d $(PART16_SRC) --no-backup-if-mismatch < $(PART16_PATCH)
	python3 $(PART16_SRC)/tests/gen_cases.py
	touch $@

# 16-LANE PART FLOW
# The flow's scripts with the part's own files laid over them. The stamp is
# touched first, so that the copies are newer.
PART16_FLOW_FILES := $(wildcard flow/*.tcl flow/*.py flow/sarod16/*)

$(PART16_FLOW)/copied: $(PART16_FLOW_FILES)
	rm -rf $(PART16_FLOW)
	mkdir -p $(PART16_FLOW)
	touch $@
	cp $(wildcard flow/*.tcl flow/*.py) $(PART16_FLOW)/
	cp $(wildcard flow/sarod16/*) $(PART16_FLOW)/

ifeq ($(PART),16)
$(filter-out $(PART16_FLOW)/copied,$(addprefix $(PART16_FLOW)/,$(sort $(notdir $(PART16_FLOW_FILES))))): $(PART16_FLOW)/copied ;
endif

# 16-LANE PART MUTANT PROOFS
# Three survivors of the part's mutant draw are each written into a copy of
# the RTL by its patch in tests/mutants and decided by a proof, the SPI
# slave's two by equivalence (tools/mutants.mk) and the correlator's by
# model checking here. Every proof runs once more on a bad input, which it
# must reject. The RTL's concurrent assertions are left out of the copies,
# as the mutant draw leaves them out.
MUTANT_DIR := $(PART16_DIR)/mutants
MUTANT_PATCHES := $(PART16_SRC)/tests/mutants

# $(1) is the folder, $(2) the patch of correlator.sv, $(3) the tasks and
# $(4) the reader's defines. Leaves the exit code in sby.status.
define correlator_miter
	rm -rf $(1)
	mkdir -p $(1)/copy/rtl
	cp $(PART16_SRC)/rtl/correlator.sv $(1)/copy/rtl/
	patch -p1 -s -d $(1)/copy --no-backup-if-mismatch < $(2)
	sed -e '/assert property/d' -e 's/^module correlator #(/module correlator_gold #(/' \
	  $(PART16_SRC)/rtl/correlator.sv > $(1)/gold.sv
	sed -e '/assert property/d' -e 's/^module correlator #(/module correlator_mutant #(/' \
	  $(1)/copy/rtl/correlator.sv > $(1)/mutant.sv
	yosys -q -l $(1)/model.log -p "read_slang $(4) --top correlator_miter $(MUTANT_PATCHES)/correlator_miter.sv \
	  $(1)/gold.sv $(1)/mutant.sv $(addprefix $(PART16_SRC)/rtl/,corr_lane.sv peak_pick.sv clock_gate.sv) \
	  $(MUTANT_PATCHES)/kit_cells.sv; hierarchy -top correlator_miter; proc; flatten; opt_clean; \
	  write_json $(1)/flat.json"
	python3 $(MUTANT_PATCHES)/gate_enable.py $(1)/flat.json $(1)/enabled.json correlator_miter
	python3 $(MUTANT_PATCHES)/cut_products.py $(1)/enabled.json $(1)/model.json correlator_miter
	cp $(MUTANT_PATCHES)/part_valid.sby $(1)/
	cd $(1) && { sby -f part_valid.sby $(3) > sby.log 2>&1; echo $$? > sby.status; }
	@grep -h 'DONE\|reached cover\|failed assertion' $(1)/sby.log
endef

.PHONY: mutant-proofs check-mutant-part-valid check-mutant-part-valid-bad

mutant-proofs: check-mutant-spi-fill check-mutant-spi-fill-bad check-mutant-part-valid check-mutant-part-valid-bad \
               check-mutant-spi-cut check-mutant-spi-cut-bad

check-mutant-part-valid: $(PART16_SRC)/patched
	$(call correlator_miter,$(MUTANT_DIR)/part_valid,$(MUTANT_PATCHES)/part_valid.patch,prove cover,)
	test "$$(cat $(MUTANT_DIR)/part_valid/sby.status)" = 0

# The lane clock without data_valid loses each group's first tap, which the
# outputs must show within 40 cycles.
check-mutant-part-valid-bad: $(PART16_SRC)/patched
	$(call correlator_miter,$(MUTANT_DIR)/lane_clock_late,$(MUTANT_PATCHES)/lane_clock_late.patch,outputs,-D OUTPUTS_ONLY)
	test "$$(cat $(MUTANT_DIR)/lane_clock_late/sby.status)" = 2

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(STAMPS)/synth-lanes$(LANES)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/summary.rpt

TIMING_REPORTS := $(FLOW)/report_timing.tcl $(FLOW)/report_scan_enable.tcl

# FLOORPLAN, PADS, MACROS, SCAN SWAP AND POWER GRID
floorplan: $(PNR_DIR)/2_floorplan.odb

$(PNR_DIR)/2_floorplan.odb $(PNR_DIR)/2_floorplan.def &: $(STAMPS)/floorplan
	@mkdir -p $(PNR_DIR)
	$(PLACE_ROUTE) $(FLOW)/floorplan.tcl > $(PNR_DIR)/2_floorplan.log 2>&1 || { tail -30 $(PNR_DIR)/2_floorplan.log; exit 1; }
	@grep '^FLOORPLAN\|^SCAN' $(PNR_DIR)/2_floorplan.log

# PLACEMENT WITH SCAN STITCH
place: $(PLACED)

$(PLACED) $(PNR_DIR)/3_place.def $(PNR_DIR)/3_place.v $(PNR_DIR)/scan_chains.txt &: $(STAMPS)/place
	$(PLACE_ROUTE) $(FLOW)/place.tcl > $(PNR_DIR)/3_place.log 2>&1 || { tail -30 $(PNR_DIR)/3_place.log; exit 1; }
	@grep '^SCAN' $(PNR_DIR)/3_place.log
	@cat $(PNR_DIR)/reports/3_place_summary.rpt

# CLOCK TREE, ROUTING AND FILL
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it. A stage runs again when its input, its scripts or the
# constraints change.
BACKEND_STAGES := 4_1_cts 4_2_repair 5_1_grt 5_2_antenna 5_3_route 5_4_eco 6_1_fill 6_final
stage_input_4_1_cts := 3_place
stage_input_4_2_repair := 4_1_cts
stage_input_5_1_grt := 4_2_repair
stage_input_5_2_antenna := 5_1_grt
stage_input_5_3_route := 5_2_antenna
stage_input_5_4_eco := 5_3_route
stage_input_6_1_fill := 5_4_eco
stage_input_6_final := 6_1_fill
stage_script_4_1_cts := $(FLOW)/cts.tcl
stage_script_4_2_repair := $(FLOW)/cts_repair.tcl
stage_script_5_1_grt := $(FLOW)/global_route.tcl
stage_script_5_2_antenna := $(FLOW)/antenna.tcl
stage_script_5_3_route := $(FLOW)/route.tcl
stage_script_5_4_eco := $(FLOW)/eco.tcl
stage_script_6_1_fill := $(FLOW)/fill.tcl
stage_script_6_final := $(FLOW)/final.tcl
stage_outputs_6_final := $(PNR_DIR)/6_final.v
stage_summary_4_2_repair := timing
stage_summary_5_1_grt := timing

define backend_stage
$(STAMPS)/$(1): $(PNR_DIR)/$(stage_input_$(1)).odb $(stage_script_$(1)) $(FLOW_COMMON) $(TIMING_REPORTS) $(CONSTRAINTS) FORCE
	$$(call content_stamp,)

$(PNR_DIR)/$(1).odb $(PNR_DIR)/$(1).def $(stage_outputs_$(1)) &: $(STAMPS)/$(1)
	$(PLACE_ROUTE) $(stage_script_$(1)) > $(PNR_DIR)/$(1).log 2>&1 || { tail -30 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h '^SCAN\|^ROUTE\|^ECO' $(PNR_DIR)/$(1).log || true
	$(if $(stage_summary_$(1)),@cat $(PNR_DIR)/reports/$(1)_summary.rpt)
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

# The ECO stage repairs slew, load and hold on the routed wires, as OpenROAD
# extracts them, with a copy for each corner.
$(STAMPS)/5_4_eco: $(PNR_DIR)/5_3_route.spef $(PNR_DIR)/5_3_route_slow.spef $(PNR_DIR)/5_3_route_fast.spef

$(PNR_DIR)/5_3_route.spef $(PNR_DIR)/5_3_route_slow.spef $(PNR_DIR)/5_3_route_fast.spef &: $(PNR_DIR)/5_3_route.def \
    $(FLOW)/extract.tcl $(FLOW)/settings.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ EXTRACT_ODB=$(PNR_DIR)/5_3_route_openroad.odb \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" openroad -no_init -exit $(FLOW)/extract.tcl \
	  > $(PNR_DIR)/5_3_route_extract.log 2>&1 || { rm -f $@; tail -20 $(PNR_DIR)/5_3_route_extract.log; exit 1; }

# Extraction and the routed timing of every scene.
$(PNR_DIR)/6_final.spef $(PNR_DIR)/6_final_slow.spef $(PNR_DIR)/6_final_fast.spef $(PNR_DIR)/6_final_openroad.odb &: \
    $(PNR_DIR)/6_final.def $(FLOW)/extract.tcl $(FLOW)/settings.tcl
	EXTRACT_DEF=$< EXTRACT_SPEF=$(PNR_DIR)/6_final.spef EXTRACT_ODB=$(PNR_DIR)/6_final_openroad.odb \
	  LAYOUT_LEFS="$(LAYOUT_LEFS)" openroad -no_init -exit $(FLOW)/extract.tcl \
	  > $(PNR_DIR)/6_final_extract.log 2>&1 || { rm -f $@; tail -20 $(PNR_DIR)/6_final_extract.log; exit 1; }

$(PNR_DIR)/reports/6_final_summary.rpt: $(PNR_DIR)/6_final_slow.spef $(PNR_DIR)/6_final_fast.spef $(PNR_DIR)/6_final.odb $(FLOW)/final_report.tcl $(TIMING_REPORTS)
	$(PLACE_ROUTE) $(FLOW)/final_report.tcl > $(PNR_DIR)/6_final_report.log 2>&1 || \
	  { rm -f $@; tail -30 $(PNR_DIR)/6_final_report.log; exit 1; }
	@grep -h '^SCAN' $(PNR_DIR)/6_final_report.log
	@cat $@

cts: $(PNR_DIR)/4_2_repair.odb
route: $(PNR_DIR)/5_4_eco.odb
final: $(PNR_DIR)/reports/6_final_summary.rpt

# DECAP CAPACITANCE
# Simulates the capacitance of each decap cell that the settings give.
DECAP_DIR := $(BUILD)/decap

decap-capacitance: scripts/decap_capacitance.sp
	@mkdir -p $(DECAP_DIR)
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit $(DECAP_DIR)/
	cp $< $(DECAP_DIR)/
	cd $(DECAP_DIR) && PDK=ihp-sg13g2 ngspice -b decap_capacitance.sp > decap_capacitance.log 2>&1
	grep -E '^cap_(4|8) = [0-9.e+-]+$$' $(DECAP_DIR)/decap_capacitance.log | grep -c . | grep -qx 2 || \
	  { tail -20 $(DECAP_DIR)/decap_capacitance.log; exit 1; }
	@grep -E '^cap_(4|8) = ' $(DECAP_DIR)/decap_capacitance.log

# GDS
# The DEF is streamed with the cells' own layouts and the seal ring, then
# filled. Activ and GatPoly get a tiled fill of our own outside the cells,
# because the kit's front-end fill does not finish on a die of this size.
# Metal1 to Metal5 get our own fill too, at the rules' spacing, because the
# kit's wider spacing left 800 um windows at 22 to 25% (MFil.h). The kit's
# fill does TopMetal1 and TopMetal2. All fill stays out of the keep-out.
GDS_DIR := $(BUILD)/gds
GDS := $(GDS_DIR)/$(TOP).gds
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_KLAYOUT_ENV := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(PLATFORM_DIR)/lef/sg13g2_io.lef \
               $(PLATFORM_DIR)/lef/bondpad_70x70.lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(PLATFORM_DIR)/gds/sg13g2_io.gds $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)

gds: $(GDS)

$(GDS_DIR)/sealring.gds: $(PNR_DIR)/6_final.def
	@mkdir -p $(GDS_DIR)
	side=$$(awk '/^DIEAREA/ { if ($$3 != 0 || $$4 != 0 || $$7 != $$8) exit 1; print $$7 / 1000 }' $<) && test -n "$$side" && \
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$$side -rd height=$$side \
	  -rd output=$(abspath $@) > $(GDS_DIR)/sealring.log 2>&1 || { tail -20 $(GDS_DIR)/sealring.log; exit 1; }
	test -s $@

$(GDS_DIR)/stream.gds: $(PNR_DIR)/6_final.def $(GDS_DIR)/sealring.gds $(FLOW)/stream_gds.py
	klayout -zz -r $(FLOW)/stream_gds.py -rd def_file=$< -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(LAYOUT_LEFS)" -rd gds_files="$(LAYOUT_GDS)" \
	  -rd seal_file=$(GDS_DIR)/sealring.gds -rd out_file=$@ > $(GDS_DIR)/stream.log 2>&1 || \
	  { rm -f $@; grep -v '^Warning: No mapping' $(GDS_DIR)/stream.log | tail -20; exit 1; }
	@grep '^stream:' $(GDS_DIR)/stream.log

$(GDS_DIR)/active.gds: $(GDS_DIR)/stream.gds $(FLOW)/fill_active.py
	klayout -zz -r $(FLOW)/fill_active.py -rd in_file=$< -rd out_file=$@ > $(GDS_DIR)/active.log 2>&1 || \
	  { rm -f $@; tail -20 $(GDS_DIR)/active.log; exit 1; }
	@grep '^active fill:' $(GDS_DIR)/active.log

$(GDS_DIR)/metal.gds: $(GDS_DIR)/active.gds $(FLOW)/fill_metal.py
	klayout -zz -r $(FLOW)/fill_metal.py -rd in_file=$< -rd out_file=$@ > $(GDS_DIR)/metal.log 2>&1 || \
	  { rm -f $@; tail -20 $(GDS_DIR)/metal.log; exit 1; }
	@grep '^metal fill:' $(GDS_DIR)/metal.log

$(GDS): $(GDS_DIR)/metal.gds
	rm -f $@
	$(KIT_KLAYOUT_ENV) klayout -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(abspath $@) -rd no_activ \
	  -rd no_metal $(abspath $<) > $(GDS_DIR)/top_metal_fill.log 2>&1 || { rm -f $@; tail -20 $(GDS_DIR)/top_metal_fill.log; exit 1; }
	grep -q '^Start filling TopMetal' $(GDS_DIR)/top_metal_fill.log && test -s $@

# CLOCK REPORT AND HOLD BUFFERS
# Arrivals at every register and SRAM clock pin come from the routed netlist
# and its parasitics, one corner a session. The report of SRAM clock pins is
# a hand-off file, and runs/clock_report.rst is its committed copy.
CLOCK_DIR := $(BUILD)/clocks
CLOCK_NAMES := core_clk adc_a_clk adc_b_clk spi_sck
FORWARDED_PORTS := res_clk=res_data*,res_valid phase_clk=phase_code*,phase_strobe
CLOCK_INSERTION_MAX := 3.5
CLOCK_SKEW_MAX := 0.6
HOLD_BUFFER_MAX_PERCENT := 8
SRAM_INSTANCES := $(if $(filter 16,$(PART)),10,8)
CLOCK_REPORT_NOTE := The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C (the SRAMs' fast \
  view is at -55 C). The routed wires are extracted with the kit's rules, and the capacitance is scaled by \
  1.12 at the slow corner and 0.88 at the fast one, as sign-off scales it.
CORNER_LIBS_slow := $(SLOW_LIBS)
CORNER_LIBS_fast := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(PLATFORM_DIR)/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
CLOCK_CHECK = python3 scripts/check_clocks.py --corners slow fast --clocks $(CLOCK_NAMES) \
              --insertion-clock core_clk --max-insertion $(CLOCK_INSERTION_MAX) --max-skew $(CLOCK_SKEW_MAX) \
              --srams $(SRAM_INSTANCES) --forwarded res_clk phase_clk --note "$(CLOCK_REPORT_NOTE)"
HOLD_CHECK = python3 scripts/check_hold_buffers.py --lef-dir $(PLATFORM_DIR)/lef --pattern '$(HOLD_BUFFER_NAMES)' \
             --max-percent $(HOLD_BUFFER_MAX_PERCENT)

$(CLOCK_DIR)/arrivals_%.tsv: $(PNR_DIR)/6_final.v $(PNR_DIR)/6_final_%.spef scripts/clock_arrivals.tcl $(CONSTRAINTS)
	@mkdir -p $(CLOCK_DIR)
	CLOCK_CORNER=$* CLOCK_LIBS="$(CORNER_LIBS_$*)" CLOCK_MACROS="$(MACROS)" CLOCK_NETLIST=$(PNR_DIR)/6_final.v \
	  CLOCK_TOP=$(TOP) CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(PNR_DIR)/6_final_$*.spef CLOCK_NAMES="$(CLOCK_NAMES)" \
	  CLOCK_PORTS="$(FORWARDED_PORTS)" CLOCK_OUT=$@.new \
	  sta -no_init -exit scripts/clock_arrivals.tcl > $(CLOCK_DIR)/arrivals_$*.log 2>&1 || \
	  { rm -f $@.new; grep -v '^Warning' $(CLOCK_DIR)/arrivals_$*.log | tail -10; exit 1; }
	grep -q '^CLOCK' $(CLOCK_DIR)/arrivals_$*.log && ! grep -q '^Error' $(CLOCK_DIR)/arrivals_$*.log || \
	  { rm -f $@.new; tail -10 $(CLOCK_DIR)/arrivals_$*.log; exit 1; }
	mv $@.new $@

check-clocks: $(CLOCK_DIR)/arrivals_slow.tsv $(CLOCK_DIR)/arrivals_fast.tsv
	$(CLOCK_CHECK) $^ --report $(CLOCK_DIR)/clock_report.rst

check-hold-buffers: $(PNR_DIR)/6_final.def
	$(HOLD_CHECK) --def $<

# Each check fails once on a bad copy of its input: an SRAM clock pin made
# 1 ns late, a table without the fast corner, a DEF in which 8,000 cells
# carry the names of hold buffers, a GDS with a square of Metal3 fill in
# the middle of the keep-out, and a GDS with a 10 um TopMetal2 line 4 um
# from the south ring.
check-backend-faults: $(CLOCK_DIR)/arrivals_slow.tsv $(CLOCK_DIR)/arrivals_fast.tsv $(PNR_DIR)/6_final.def $(GDS)
	rm -rf $(FAULT_DIR)/backend
	mkdir -p $(FAULT_DIR)/backend
	python3 tests/faults/late_sram.py $(CLOCK_DIR)/arrivals_slow.tsv $(FAULT_DIR)/backend/late_sram.tsv
	$(CLOCK_CHECK) $(FAULT_DIR)/backend/late_sram.tsv $(CLOCK_DIR)/arrivals_fast.tsv \
	  --report $(FAULT_DIR)/backend/late_sram.rst > $(FAULT_DIR)/backend/late_sram.txt && \
	  { echo "late_sram: the check passed"; exit 1; }; grep '^FAIL clock_skew: core_clk rise at slow' $(FAULT_DIR)/backend/late_sram.txt
	$(CLOCK_CHECK) $(CLOCK_DIR)/arrivals_slow.tsv --report $(FAULT_DIR)/backend/one_corner.rst \
	  > $(FAULT_DIR)/backend/one_corner.txt && { echo "one_corner: the check passed"; exit 1; }; \
	  grep "^FAIL clock_arrivals: no arrivals for the corners \['fast'\]" $(FAULT_DIR)/backend/one_corner.txt
	python3 tests/faults/many_holds.py $(PNR_DIR)/6_final.def $(FAULT_DIR)/backend/many_holds.def
	$(HOLD_CHECK) --def $(FAULT_DIR)/backend/many_holds.def > $(FAULT_DIR)/backend/many_holds.txt && \
	  { echo "many_holds: the check passed"; exit 1; }; grep '^FAIL hold_buffers' $(FAULT_DIR)/backend/many_holds.txt
	python3 tests/faults/fill_in_keepout.py $(GDS) $(FAULT_DIR)/backend/fill_in_keepout.gds
	$(GDS_KEEPOUT_CHECK) -rd gds_file=$(FAULT_DIR)/backend/fill_in_keepout.gds > $(FAULT_DIR)/backend/fill_in_keepout.txt && \
	  { echo "fill_in_keepout: the check passed"; exit 1; }; grep -A1 '^FAIL gds_keepout' $(FAULT_DIR)/backend/fill_in_keepout.txt
	python3 tests/faults/wide_spacing.py $(GDS) $(FAULT_DIR)/backend/wide_spacing.gds
	$(WIDE_SPACING_CHECK) -rd gds_file=$(FAULT_DIR)/backend/wide_spacing.gds > $(FAULT_DIR)/backend/wide_spacing.txt && \
	  { echo "wide_spacing: the check passed"; exit 1; }; grep '^FAIL wide_spacing: TM2.bR' $(FAULT_DIR)/backend/wide_spacing.txt

# ADC CAPTURE WINDOW
# The setup and hold time that each ADC data pin needs at the capturing edge
# of its clock in the function mode, and the repeaters between each ADC data
# pad and the registers it reaches, one corner a session with that corner's
# sign-off parasitics. Make never runs the flow or sign-off for it. The
# routed netlist and the parasitics are read as they stand, and a missing
# one stops the target.
ADC_WINDOW_DIR := $(BUILD)/checks/adc_window
ADC_WINDOW_SPEF_slow ?= $(SIGNOFF_DIR)/parasitics/slow_1p08V_125C.spef
ADC_WINDOW_SPEF_fast ?= $(SIGNOFF_DIR)/parasitics/fast_1p32V_m40C.spef
ADC_BUSES := adc_a_data*=adc_a_clk adc_b_data*=adc_b_clk
SCAN_IN_PADS := $(strip $(shell tr '\n' ' ' < $(SETTINGS_SOURCE) | sed -n 's/.*set scan_in_pads {\([^}]*\)}.*/\1/p'))

# $(1) is the corner, $(2) the SDC, $(3) the parasitics and $(4) the folder
# for the tables and the log. Exits 0 only on the script's summary line, and
# leaves no table behind when it fails.
adc_window_run = rm -f $(4)/window_$(1).tsv $(4)/pad_paths_$(1).tsv; \
  WINDOW_CORNER=$(1) WINDOW_LIBS="$(CORNER_LIBS_$(1))" WINDOW_NETLIST=$(PNR_DIR)/6_final.v WINDOW_TOP=$(TOP) \
  WINDOW_SDC=$(2) WINDOW_SPEF=$(3) WINDOW_BUSES="$(ADC_BUSES)" WINDOW_SCAN_IN_PADS="$(SCAN_IN_PADS)" \
  WINDOW_TABLE=$(4)/window_$(1).tsv WINDOW_PAD_PATHS=$(4)/pad_paths_$(1).tsv \
  sta -no_init -exit scripts/adc_window.tcl > $(4)/adc_window_$(1).log 2>&1 && \
  grep -q '^ADC WINDOW $(1):' $(4)/adc_window_$(1).log && ! grep -q '^Error' $(4)/adc_window_$(1).log || \
  { rm -f $(4)/window_$(1).tsv $(4)/pad_paths_$(1).tsv; false; }

.PHONY: adc-window check-adc-window-faults

adc-window: $(ADC_WINDOW_DIR)/window_slow.tsv $(ADC_WINDOW_DIR)/window_fast.tsv scripts/adc_window.py
	python3 scripts/adc_window.py --corners slow fast \
	  --windows $(ADC_WINDOW_DIR)/window_slow.tsv $(ADC_WINDOW_DIR)/window_fast.tsv \
	  --pad-paths $(ADC_WINDOW_DIR)/pad_paths_slow.tsv $(ADC_WINDOW_DIR)/pad_paths_fast.tsv \
	  --report $(ADC_WINDOW_DIR)/adc_window.rst
	@echo "ADC window: $(ADC_WINDOW_DIR)/adc_window.rst"

$(ADC_WINDOW_DIR)/window_%.tsv $(ADC_WINDOW_DIR)/pad_paths_%.tsv: scripts/adc_window.tcl $(CONSTRAINTS) FORCE
	@mkdir -p $(ADC_WINDOW_DIR)
	$(call adc_window_run,$*,$(FUNC_SDC),$(ADC_WINDOW_SPEF_$*),$(ADC_WINDOW_DIR)) || \
	  { grep -v '^Warning' $(ADC_WINDOW_DIR)/adc_window_$*.log | tail -5; exit 1; }
	@grep '^ADC WINDOW' $(ADC_WINDOW_DIR)/adc_window_$*.log

# The measurement fails once on each of two bad inputs: parasitics that are
# not there, and a copy of the function mode's SDC without the ADC input
# delays, which leaves the ADC data pins with no timed path. The report
# fails on a fast corner table that has lost its last row.
ADC_WINDOW_FAULTS := $(ADC_WINDOW_DIR)/faults

check-adc-window-faults: $(ADC_WINDOW_DIR)/window_slow.tsv $(ADC_WINDOW_DIR)/window_fast.tsv
	rm -rf $(ADC_WINDOW_FAULTS)
	mkdir -p $(ADC_WINDOW_FAULTS)/missing_spef $(ADC_WINDOW_FAULTS)/no_input_delays
	$(call adc_window_run,slow,$(FUNC_SDC),$(ADC_WINDOW_FAULTS)/missing_spef/none.spef,$(ADC_WINDOW_FAULTS)/missing_spef) && \
	  { echo "missing_spef: the measurement passed"; exit 1; }; \
	  grep '^Error: .*no parasitics file at $(ADC_WINDOW_FAULTS)/missing_spef/none.spef' \
	  $(ADC_WINDOW_FAULTS)/missing_spef/adc_window_slow.log
	cp constraints/common.tcl $(ADC_WINDOW_FAULTS)/no_input_delays/
	sed '/set_input_delay -clock $${adc}_clk/d' $(FUNC_SDC) > $(ADC_WINDOW_FAULTS)/no_input_delays/func.sdc
	! grep -q 'set_input_delay -clock $${adc}_clk' $(ADC_WINDOW_FAULTS)/no_input_delays/func.sdc
	$(call adc_window_run,slow,$(ADC_WINDOW_FAULTS)/no_input_delays/func.sdc,$(ADC_WINDOW_SPEF_slow),$(ADC_WINDOW_FAULTS)/no_input_delays) && \
	  { echo "no_input_delays: the measurement passed"; exit 1; }; \
	  grep '^Error: .*no timed setup path from adc_a_data\[0\] to the rise edge of adc_a_clk' \
	  $(ADC_WINDOW_FAULTS)/no_input_delays/adc_window_slow.log
	test ! -e $(ADC_WINDOW_FAULTS)/no_input_delays/window_slow.tsv
	sed '$$d' $(ADC_WINDOW_DIR)/window_fast.tsv > $(ADC_WINDOW_FAULTS)/window_fast_cut.tsv
	python3 scripts/adc_window.py --corners slow fast \
	  --windows $(ADC_WINDOW_DIR)/window_slow.tsv $(ADC_WINDOW_FAULTS)/window_fast_cut.tsv \
	  --pad-paths $(ADC_WINDOW_DIR)/pad_paths_slow.tsv $(ADC_WINDOW_DIR)/pad_paths_fast.tsv \
	  --report $(ADC_WINDOW_FAULTS)/window_fast_cut.rst > $(ADC_WINDOW_FAULTS)/window_fast_cut.txt && \
	  { echo "window_fast_cut: the report was written"; exit 1; }; \
	  grep "^FAIL adc_window: fast: adc_b_data\[11\] has the edges \['rise'\]" $(ADC_WINDOW_FAULTS)/window_fast_cut.txt
	test ! -e $(ADC_WINDOW_FAULTS)/window_fast_cut.rst
	@echo "check-adc-window-faults: the measurement and the report failed on their bad inputs"

# SPARE CELLS
# The 16-lane part carries clusters of spare cells for a later change in
# the metal layers alone. The check holds the placed and the routed DEF to
# the spare plan, item by item.
ifeq ($(PART),16)
SPARE_DIR := $(BUILD)/spares
SPARE_FAULT_DIR := $(SPARE_DIR)/faults
SPARE_CHECK = python3 scripts/check_spares.py --lef-dir $(PLATFORM_DIR)/lef

.PHONY: check-spares-placed check-spares-routed check-spares-faults

check-spares-placed: $(PNR_DIR)/3_place.def scripts/check_spares.py
	$(SPARE_CHECK) --def $< --stage placed

check-spares-routed: $(PNR_DIR)/6_final.def scripts/check_spares.py
	$(SPARE_CHECK) --def $< --stage routed

# $(1) is the fault, $(2) the stage and $(3) the line that the check must
# print. A bad copy is removed once it has failed, since each holds a whole
# DEF.
define spare_fault
	python3 tests/faults/spare_faults.py $(1) $(PNR_DIR)/$(if $(filter placed,$(2)),3_place,6_final).def \
	  $(SPARE_FAULT_DIR)/$(1)_$(2).def --lef-dir $(PLATFORM_DIR)/lef
	$(SPARE_CHECK) --def $(SPARE_FAULT_DIR)/$(1)_$(2).def --stage $(2) > $(SPARE_FAULT_DIR)/$(1)_$(2).txt && \
	  { echo "$(1) ($(2)): the check passed"; exit 1; }; grep -m 1 '$(3)' $(SPARE_FAULT_DIR)/$(1)_$(2).txt || \
	  { echo "$(1) ($(2)): wrong failure"; cat $(SPARE_FAULT_DIR)/$(1)_$(2).txt; exit 1; }
	rm $(SPARE_FAULT_DIR)/$(1)_$(2).def
endef

# Each item fails on a copy of the routed DEF with its own fault: a cluster
# without its XOR, a tie cell with 17 loads, a spare input on VSS, another
# on the next cluster's tie, a spare output on a net of the design, the
# clusters at a channel's quarter point moved 100 um along it, a flop put
# more than 500 um from every cluster, and a spare flop's clock behind a
# core clock gate, which the placed check must also refuse. A DEF cut off
# in its nets, one without them and one without spares fail too.
check-spares-faults: $(PNR_DIR)/3_place.def $(PNR_DIR)/6_final.def scripts/check_spares.py tests/faults/spare_faults.py
	rm -rf $(SPARE_FAULT_DIR)
	mkdir -p $(SPARE_FAULT_DIR)
	$(SPARE_CHECK) --def $(PNR_DIR)/6_final.def --stage routed > $(SPARE_FAULT_DIR)/unchanged.txt || \
	  { cat $(SPARE_FAULT_DIR)/unchanged.txt; echo "unchanged: the check failed"; exit 1; }
	$(call spare_fault,missing_cell,routed,^  spare_[0-9]*: no xor_0 )
	$(call spare_fault,tie_fanout,routed,^  spare_[0-9]*_tielo_0 drives 17 inputs)
	$(call spare_fault,input_on_rail,routed,^  spare_[0-9a-z_]*/[A-Z0-9_]* is on the rail VSS)
	$(call spare_fault,other_tie,routed,^  spare_[0-9a-z_]*/[A-Z0-9_]* is tied to spare_[0-9]*_tielo_2 of spare_)
	$(call spare_fault,output_connected,routed,^  spare_[0-9]*_nand_0/Y drives )
	$(call spare_fault,channel_empty,routed,^  .* at 0.25 of its length )
	$(call spare_fault,far_flop,routed,^  .* um from the nearest cluster)
	$(call spare_fault,gated_clock,routed,^  spare_[0-9]*_dff_0/CLK on .*: behind the clock gate )
	$(call spare_fault,gated_clock,placed,^  spare_[0-9]*_dff_0/CLK is on .* not the core clock.s root net)
	$(call spare_fault,truncated,routed,^FAIL def: .*: the NETS section has no end)
	$(call spare_fault,no_nets,routed,^FAIL def: .*: the DEF has no NETS)
	$(call spare_fault,no_spares,routed,^FAIL spares: no spare cluster)
	@echo "check-spares-faults: the check failed on each of its 12 bad copies and passed on $(PNR_DIR)/6_final.def"
endif

# SIGN-OFF
# The command judges the whole chip, and the project's own checks cover the
# rest on the routed design. Every check runs, even after one has failed.
SIGNOFF_NAME := $(if $(filter 1,$(ECO)),sarod_eco1,$(if $(filter 16,$(PART)),sarod16,sarod))
SIGNOFF_CONFIG := signoff/$(SIGNOFF_NAME).toml
SIGNOFF_DIR := $(BUILD)/signoff/$(SIGNOFF_NAME)
ROUTED_PICTURE := doc/$(if $(filter 1,$(ECO)),sarod_release12,$(if $(filter 16,$(PART)),sarod16,sarod))_routed.png
ROUTED_CHECKS := check-floorplan-routed check-gds-keepout check-wide-spacing check-clocks check-hold-buffers check-backend-faults \
                 sim-checks-routed check-pads check-pads-faults worst-paths check-record-faults check-handoff-faults \
                 correlation adc-window check-adc-window-faults check-frame-mark-routed
ifeq ($(ECO),1)
ROUTED_CHECKS += equivalence check-register-map check-register-map-faults
endif
ifeq ($(PART),16)
ROUTED_CHECKS += equivalence equivalence-routed check-register-map check-register-map-faults mutant-proofs check-spares-routed \
                 check-spares-faults check-base-layers-faults
endif

# Release 1.2 and the 16-lane part are also held to the release bars, in a
# run of their own, since a run that records its figures cannot apply them.
# It runs beside the recording run, and so compares this layout's figures
# with the committed record.
ROUTED_LAYOUT := $(GDS) $(PNR_DIR)/6_final_openroad.odb $(PNR_DIR)/reports/6_final_summary.rpt $(ROUTED_PICTURE)

.PHONY: routed-layout

routed-layout: $(ROUTED_LAYOUT)

ifneq ($(filter 1,$(ECO))$(filter 16,$(PART)),)
RELEASE_THREADS ?= $(THREADS)

signoff: $(ROUTED_LAYOUT)
	@mkdir -p $(BUILD)/signoff
	{ signoff run $(SIGNOFF_CONFIG) -j $(RELEASE_THREADS) --release --out $(BUILD)/signoff-release \
	  > $(BUILD)/signoff/$(SIGNOFF_NAME)-release.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/$(SIGNOFF_NAME)-release.status; } & \
	$(MAKE) signoff-layout; status=$$?; wait; \
	  echo "release bars:"; tail -n 40 $(BUILD)/signoff/$(SIGNOFF_NAME)-release.log; \
	  test $$status = 0 && test "$$(cat $(BUILD)/signoff/$(SIGNOFF_NAME)-release.status)" = 0
else
# The 16-lane part is laid out beside release 1.1 and then release 1.2.
# The three are then signed off side by side, five sign-off runs on
# SIGNOFF_THREADS each, since one after another they took over six hours.
# Side by side on 3 threads, release 1.1's and release 1.2's took 3.4 to
# 3.6 hours (run 24).
PART16_THREADS ?= 7
SIGNOFF_THREADS ?= 3

signoff:
	$(MAKE) eco1-src
	$(MAKE) sarod16-src
	@mkdir -p $(PART16_DIR) $(ECO_DIR)
	{ $(MAKE) PART=16 THREADS=$(PART16_THREADS) routed-layout > $(PART16_DIR)/make-layout.log 2>&1; \
	  echo $$? > $(PART16_DIR)/make-layout.status; } & \
	{ $(MAKE) routed-layout && $(MAKE) ECO=1 routed-layout; }; status=$$?; wait; \
	  tail -n 20 $(PART16_DIR)/make-layout.log; \
	  test $$status = 0 && test "$$(cat $(PART16_DIR)/make-layout.status)" = 0
	{ $(MAKE) PART=16 THREADS=$(SIGNOFF_THREADS) signoff > $(PART16_DIR)/make-signoff.log 2>&1; \
	  echo $$? > $(PART16_DIR)/make-signoff.status; } & \
	{ $(MAKE) ECO=1 THREADS=$(SIGNOFF_THREADS) signoff > $(ECO_DIR)/make-signoff.log 2>&1; \
	  echo $$? > $(ECO_DIR)/make-signoff.status; } & \
	$(MAKE) THREADS=$(SIGNOFF_THREADS) signoff-layout; status=$$?; wait; \
	  echo "release 1.2:"; tail -n 40 $(ECO_DIR)/make-signoff.log; \
	  echo "16-lane part:"; tail -n 40 $(PART16_DIR)/make-signoff.log; \
	  test $$status = 0 && test "$$(cat $(ECO_DIR)/make-signoff.status)" = 0 && \
	  test "$$(cat $(PART16_DIR)/make-signoff.status)" = 0
endif

signoff-layout: $(ROUTED_LAYOUT)
	@mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --record --out $(SIGNOFF_DIR) \
	  > $(BUILD)/signoff/$(SIGNOFF_NAME).log 2>&1; echo $$? > $(BUILD)/signoff/$(SIGNOFF_NAME).status
	@tail -n 40 $(BUILD)/signoff/$(SIGNOFF_NAME).log
	@failed=""; \
	for check in $(ROUTED_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/$$check.log 2>&1; then :; \
	  elif grep -q "^$(SIGNOFF_NAME)-$$check " signoff/pending; then echo "PENDING $(SIGNOFF_NAME)-$$check"; \
	  else failed="$$failed $$check"; fi; \
	  grep -h -E '^(PASS|FAIL) |PASS: |: PASS$$' $(BUILD)/signoff/$$check.log | tail -20; \
	done; \
	test -z "$$failed" || { echo "project checks failed:$$failed (logs in $(BUILD)/signoff)"; exit 1; }
	test "$$(cat $(BUILD)/signoff/$(SIGNOFF_NAME).status)" = 0

# CORRELATION
# The flow's routed timing beside sign-off's: worst slack by mode and corner,
# and the worst hold endpoints at the fast corner.
CORRELATION = python3 scripts/correlation.py --modes func shift capture \
  --corners slow=slow_1p08V_125C fast=fast_1p32V_m40C --fast fast_1p32V_m40C

correlation: $(PNR_DIR)/reports/6_final_summary.rpt
	$(CORRELATION) --flow-summary $< --flow-hold $(PNR_DIR)/reports/6_final_hold_MODE_fast.tsv \
	  --signoff-dir $(SIGNOFF_DIR) --title "Flow against sign-off" --out $(BUILD)/signoff/correlation.rst

check-floorplan-routed: $(PNR_DIR)/6_final.def $(PNR_DIR)/scan_chains.txt $(NETLIST)
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/6_final.def --chains $(PNR_DIR)/scan_chains.txt \
	  --settings $(FLOW)/settings.tcl --synth-summary $(SYNTH_DIR)/summary.rpt --lef-dir $(PLATFORM_DIR)/lef --lanes $(LANES)$(FLOORPLAN_SPARES)

# The floor plan check holds the DEF to the keep-out. This one holds the GDS,
# with its fill, to it.
KEEPOUT_UM := $(shell sed -n 's/^set keepout_size \([0-9.]*\).*/\1/p' $(SETTINGS_SOURCE))
GDS_KEEPOUT_CHECK = klayout -zz -r scripts/check_gds_keepout.py -rd def_file=$(PNR_DIR)/6_final.def -rd keepout_um=$(KEEPOUT_UM)

check-gds-keepout: $(GDS) $(PNR_DIR)/6_final.def
	$(GDS_KEEPOUT_CHECK) -rd gds_file=$(GDS)

# WIDE-LINE SPACING
# The kit's rule TM2.bR, held on the final GDS with its fill: TopMetal2 lines
# 5.0 um apart where one is wider than 5.0 um and they run side by side for
# more than 50 um, as the supply rings do. Sign-off's DRC runs the kit's deck,
# whose TM2.bR finds no such space between two wide lines, so this check
# stands in for that rule.
WIDE_SPACING_CHECK = klayout -zz -r scripts/check_wide_spacing.py -rd top_cell=$(TOP)

check-wide-spacing: $(GDS)
	$(WIDE_SPACING_CHECK) -rd gds_file=$(GDS)

sim-checks-routed: $(PNR_DIR)/6_final.v
	$(MAKE) sim-checks SCAN_NETLIST=$(PNR_DIR)/6_final.v

# BASE LAYERS
# The 16-lane part's record holds a digest of each base layer of the final
# GDS, as the plan's table lists them, and of the placed components of the
# final DEF. Release 2.1 commits the record of its signed-off layout.
# check-base-layers compares the build's layout with that record, so it is
# not a routed check: a later metal-only change runs it first on its rebuilt
# start, before any edit, and then on its own layout. The faults target runs
# the comparison on copies of the build's layout and is a routed check.
ifeq ($(PART),16)
BASE_LAYER_RECORD := runs/sarod16_base_layers.txt
BASE_LAYER_DIR := $(BUILD)/base_layers
BASE_LAYER_FAULTS := $(BASE_LAYER_DIR)/faults
BASE_LAYERS = $(or $(PYTHON_EXE),python3) scripts/base_layers.py
BASE_LAYER_INPUTS := $(GDS) $(PNR_DIR)/6_final.def scripts/base_layers.py doc/plan.rst

.PHONY: base-layer-record check-base-layers check-base-layers-faults

base-layer-record: $(BASE_LAYER_INPUTS)
	$(BASE_LAYERS) record --plan doc/plan.rst --gds $(GDS) --def $(PNR_DIR)/6_final.def --out $(BASE_LAYER_RECORD)

check-base-layers: $(BASE_LAYER_INPUTS)
	@mkdir -p $(BASE_LAYER_DIR)
	rm -f $(BASE_LAYER_DIR)/rebuilt.txt
	$(BASE_LAYERS) record --plan doc/plan.rst --gds $(GDS) --def $(PNR_DIR)/6_final.def --out $(BASE_LAYER_DIR)/rebuilt.txt
	$(BASE_LAYERS) compare --plan doc/plan.rst --expected $(BASE_LAYER_RECORD) --actual $(BASE_LAYER_DIR)/rebuilt.txt

# $(1) is the case, $(2) the GDS and $(3) the DEF. The record of the case
# is compared with that of the build's layout, and the log is left in the
# case's .txt file.
define base_layer_case
	$(BASE_LAYERS) record --plan doc/plan.rst --gds $(2) --def $(3) --out $(BASE_LAYER_FAULTS)/$(1)_record.txt
	$(BASE_LAYERS) compare --plan doc/plan.rst --expected $(BASE_LAYER_FAULTS)/layout_record.txt \
	  --actual $(BASE_LAYER_FAULTS)/$(1)_record.txt > $(BASE_LAYER_FAULTS)/$(1).txt
endef

check-base-layers-faults: $(BASE_LAYER_INPUTS) tests/faults/base_layer_faults.py
	rm -rf $(BASE_LAYER_FAULTS)
	mkdir -p $(BASE_LAYER_FAULTS)
	$(BASE_LAYERS) record --plan doc/plan.rst --gds $(GDS) --def $(PNR_DIR)/6_final.def \
	  --out $(BASE_LAYER_FAULTS)/layout_record.txt
	$(or $(PYTHON_EXE),python3) tests/faults/base_layer_faults.py $(GDS) $(PNR_DIR)/6_final.def $(BASE_LAYER_FAULTS)
	$(call base_layer_case,renamed,$(BASE_LAYER_FAULTS)/renamed.gds,$(PNR_DIR)/6_final.def) || \
	  { cat $(BASE_LAYER_FAULTS)/renamed.txt; exit 1; }
	grep '^PASS base_layers' $(BASE_LAYER_FAULTS)/renamed.txt
	$(call base_layer_case,def_cell_moved,$(GDS),$(BASE_LAYER_FAULTS)/cell_moved.def) && \
	  { echo "def_cell_moved: the check passed"; exit 1; }; \
	  grep -A1 '^FAIL base_layers: 1 lines' $(BASE_LAYER_FAULTS)/def_cell_moved.txt && \
	  grep -q '^  components: expected' $(BASE_LAYER_FAULTS)/def_cell_moved.txt
	$(call base_layer_case,gds_cell_moved,$(BASE_LAYER_FAULTS)/cell_moved.gds,$(PNR_DIR)/6_final.def) && \
	  { echo "gds_cell_moved: the check passed"; exit 1; }; \
	  grep '^FAIL base_layers' $(BASE_LAYER_FAULTS)/gds_cell_moved.txt && \
	  grep -q '^  Activ.drawing: expected' $(BASE_LAYER_FAULTS)/gds_cell_moved.txt && \
	  grep -q '^  GatPoly.drawing: expected' $(BASE_LAYER_FAULTS)/gds_cell_moved.txt
	$(call base_layer_case,shape_moved,$(BASE_LAYER_FAULTS)/shape_moved.gds,$(PNR_DIR)/6_final.def) && \
	  { echo "shape_moved: the check passed"; exit 1; }; \
	  grep -A1 '^FAIL base_layers: 1 lines' $(BASE_LAYER_FAULTS)/shape_moved.txt && \
	  grep -q '^  Activ.drawing: expected' $(BASE_LAYER_FAULTS)/shape_moved.txt
	grep -v '^layer Cont.drawing ' $(BASE_LAYER_FAULTS)/layout_record.txt > $(BASE_LAYER_FAULTS)/layer_missing_record.txt
	$(BASE_LAYERS) compare --plan doc/plan.rst --expected $(BASE_LAYER_FAULTS)/layer_missing_record.txt \
	  --actual $(BASE_LAYER_FAULTS)/layout_record.txt > $(BASE_LAYER_FAULTS)/layer_missing.txt && \
	  { echo "layer_missing: the check passed"; exit 1; }; \
	  grep "^FAIL base_layers: .*no line for \['Cont.drawing'\]" $(BASE_LAYER_FAULTS)/layer_missing.txt
	sed '/^layer GatPoly.filler /s/ sha256 .*//' $(BASE_LAYER_FAULTS)/layout_record.txt > $(BASE_LAYER_FAULTS)/line_cut_record.txt
	$(BASE_LAYERS) compare --plan doc/plan.rst --expected $(BASE_LAYER_FAULTS)/line_cut_record.txt \
	  --actual $(BASE_LAYER_FAULTS)/layout_record.txt > $(BASE_LAYER_FAULTS)/line_cut.txt && \
	  { echo "line_cut: the check passed"; exit 1; }; \
	  grep "^FAIL base_layers: .*unreadable line 'layer GatPoly.filler 5/22 shapes [0-9]*'" $(BASE_LAYER_FAULTS)/line_cut.txt
	$(BASE_LAYERS) compare --plan doc/plan.rst --expected $(BASE_LAYER_FAULTS)/absent_record.txt \
	  --actual $(BASE_LAYER_FAULTS)/layout_record.txt > $(BASE_LAYER_FAULTS)/no_record.txt && \
	  { echo "no_record: the check passed"; exit 1; }; \
	  grep '^FAIL base_layers: no record' $(BASE_LAYER_FAULTS)/no_record.txt
	@echo "check-base-layers-faults: the comparison failed on every bad copy and passed on the renamed one"
endif

# ROUTED PICTURE
routed-picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(PNR_DIR)/6_final.def $(FLOW)/picture.tcl
	PICTURE_DEF=$(abspath $<) PICTURE_FILE=$(abspath $(PNR_DIR)/routed.png) PICTURE_RESOLUTION=3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW)/picture.tcl > $(PNR_DIR)/routed_picture.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/routed_picture.log; exit 1; }
	test -s $(PNR_DIR)/routed.png || { tail -5 $(PNR_DIR)/routed_picture.log; exit 1; }
	$(call mark_spares,$(PNR_DIR)/routed.png,$(PNR_DIR)/6_final.def)
	mv $(PNR_DIR)/routed.png $@

# Constraints that match nothing, unconstrained endpoints, illegal macros
# and open supplies stop the flow here.
flow-checks: $(PNR_DIR)/reports/3_place_checks.rpt

$(PNR_DIR)/reports/3_place_checks.rpt: $(STAMPS)/flow-checks
	$(PLACE_ROUTE) $(FLOW)/checks.tcl > $(PNR_DIR)/3_place_checks.log 2>&1 || \
	  { rm -f $@; tail -40 $(PNR_DIR)/3_place_checks.log; exit 1; }
	@cat $@

# LAYOUT PICTURE
# The part's pictures mark each spare cluster with a red square.
ifeq ($(PART),16)
mark_spares = klayout -zz -r scripts/mark_spares.py -rd picture=$(1) -rd def_file=$(2) -rd out_file=$(1) \
  > $(1).log 2>&1 || { cat $(1).log; exit 1; }
$(STAMPS)/picture: scripts/mark_spares.py
doc/sarod16_routed.png: scripts/mark_spares.py
endif

picture: $(PICTURE)

$(PICTURE): $(STAMPS)/picture
	PICTURE_DEF=$(abspath $(PNR_DIR)/3_place.def) PICTURE_FILE=$(abspath $(PNR_DIR)/picture.png) PICTURE_RESOLUTION=3 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(FLOW)/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || \
	  { tail -20 $(PNR_DIR)/picture.log; exit 1; }
	test -s $(PNR_DIR)/picture.png || { tail -5 $(PNR_DIR)/picture.log; exit 1; }
	$(call mark_spares,$(PNR_DIR)/picture.png,$(PNR_DIR)/3_place.def)
	mv $(PNR_DIR)/picture.png $@

# EQUIVALENCE
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the real folder with the inputs one level down.
equivalence: $(EQUIVALENCE_DIR)/passed

$(EQUIVALENCE_DIR)/passed: $(STAMPS)/equivalence$(if $(EQUIVALENCE_ROUTED),-routed) $(EQUIVALENCE_UNITS)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/in
	$(REFERENCE) --top $(TOP) -G LANES=$(LANES) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  -o $(EQUIVALENCE_DIR)/in/reference.v --findings $(EQUIVALENCE_DIR)/in/findings.txt $(RTL) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/hints $(EQUIVALENCE_DIR)/in/hints
	$(call pad_models,$(EQUIVALENCE_DIR)/in/pads.v)
	# Each stage of the hints instantiates the pads, which only pads.v
	# defines. Without a copy of the models the checker reads no stage, and
	# its unguided search took the part's placed netlist past 300 s.
	for stage in $(EQUIVALENCE_DIR)/in/hints/*.v; do cat $(EQUIVALENCE_DIR)/in/pads.v >> $$stage || exit 1; done
	$(call equivalence_job,$(EQUIVALENCE_DIR)/job.yaml)
	cd $$(realpath $(EQUIVALENCE_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || \
	  { tail -20 run.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/run.log
	touch $@

# EARLY SIGN-OFF AND FLOOR PLAN CHECK
early: $(PNR_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(PNR_DIR)/3_place.def --out $(BUILD)/signoff-early

check-floorplan: $(PNR_DIR)/3_place.def $(PNR_DIR)/scan_chains.txt $(NETLIST)
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_place.def --chains $(PNR_DIR)/scan_chains.txt \
	  --settings $(FLOW)/settings.tcl --synth-summary $(SYNTH_DIR)/summary.rpt --lef-dir $(PLATFORM_DIR)/lef --lanes $(LANES)$(FLOORPLAN_SPARES)

# CONTINUOUS INTEGRATION
ci-flow:
	$(MAKE) synth
	$(MAKE) check-frame-mark check-frame-mark-faults
	$(MAKE) place
	$(MAKE) flow-checks
	$(if $(filter 16,$(PART)),$(MAKE) check-spares-placed)
	$(MAKE) equivalence
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-faults

# Releases 1.1 and 1.2 are frozen and keep their model, design, bench,
# register map and cut-frame mark checks, and release 1.1 its flow to
# placement. The 16-lane part runs all of CI's checks. The three run side
# by side, since building each bench takes most of its run on one core.
CI_THREADS_8 ?= 4
CI_THREADS_ECO ?= 3

ci:
	python3 model/test_model.py
	python3 tests/gen_cases.py --check
	$(MAKE) eco1-src
	$(MAKE) sarod16-src
	@mkdir -p $(ECO_DIR) $(PART16_DIR)
	{ $(MAKE) ECO=1 THREADS=$(CI_THREADS_ECO) ci-eco > $(ECO_DIR)/ci-eco.log 2>&1; echo $$? > $(ECO_DIR)/ci-eco.status; } & \
	{ $(MAKE) PART=16 ci-part16 > $(PART16_DIR)/ci.log 2>&1; echo $$? > $(PART16_DIR)/ci.status; } & \
	$(MAKE) THREADS=$(CI_THREADS_8) ci-release; status=$$?; wait; \
	  echo "release 1.2:"; cat $(ECO_DIR)/ci-eco.log; echo "16-lane part:"; cat $(PART16_DIR)/ci.log; \
	  test $$status = 0 && test "$$(cat $(ECO_DIR)/ci-eco.status)" = 0 && test "$$(cat $(PART16_DIR)/ci.status)" = 0

# Release 1.1's sources and flow, the resets run seen to fail on a copy of
# the RTL whose cut-frame mark rst_n does not set, the memreset run seen to
# fail on a copy whose fit-constant buffer takes the host's address, the
# window-free time with its late-release copy, and the proof of the SPI
# slave's cut-frame survivor, which every configuration shares.
ci-release:
	signoff run signoff/sarod.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff-ci
	$(MAKE) window-free window-free-bad
	$(MAKE) check-reset-x check-reset-x-bad
	$(MAKE) check-register-map check-register-map-faults
	$(MAKE) tb-frame-reset-bad
	$(MAKE) tb-fit-reset-bad
	$(MAKE) check-mutant-spi-cut check-mutant-spi-cut-bad
	$(MAKE) ci-flow

# Release 1.2's sources: its model, cases, design description and bench,
# the window-free time, the memreset run's fit buffer fault and the
# cut-frame mark of its synthesized netlist.
ci-eco:
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/tests/gen_cases.py --check
	signoff run $(SIGNOFF_CONFIG) --only design,bench -j $(THREADS) --out $(BUILD)/signoff-ci
	$(MAKE) window-free tb-fit-reset-bad
	$(MAKE) check-register-map check-register-map-faults
	$(MAKE) check-frame-mark check-frame-mark-faults

# The 16-lane part: its model and cases, with the 8-lane part's template
# file unchanged, the window-free time, the memreset run's fit buffer fault,
# the lock, design, bench, coverage and mutants, the reset and register map
# checks, and beside them the flow to placement.
ci-part16:
	python3 $(PART16_SRC)/model/test_model.py
	python3 $(PART16_SRC)/tests/gen_cases.py --check
	cmp tests/cases/templates.hex $(PART16_SRC)/tests/cases/templates.hex
	$(MAKE) PART=16 window-free tb-fit-reset-bad
	{ $(MAKE) PART=16 ci-flow > $(BUILD)/ci-flow.log 2>&1; echo $$? > $(BUILD)/ci-flow.status; } & \
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff-ci && \
	  $(MAKE) PART=16 check-reset-x check-reset-x-bad && $(MAKE) PART=16 check-register-map check-register-map-faults; \
	  status=$$?; wait; cat $(BUILD)/ci-flow.log; test $$status = 0 && test "$$(cat $(BUILD)/ci-flow.status)" = 0

clean-flow:
	rm -rf $(SYNTH_DIR) $(PNR_DIR) $(EQUIVALENCE_DIR) $(STAMPS)

# CHECKS SEEN TO FAIL
# Each check is run once on a copy of the placed design or constraints with
# a known fault, and must fail with the item that names it.
FAULT_DIR := $(BUILD)/faults

# The 16-lane part's template 0 is also moved down by 120 um, which takes its
# planned place and narrows the channel of lanes 0 to 7 past its share.
CHECK_FAULTS_16 := $(if $(filter 16,$(LANES)),macro_moved:macro_places macro_moved:channel_share)
CHECK_FAULTS_16 += $(if $(filter 16,$(PART)),spare_enable:scan_chains)
# The part's endpoint check sees no spare pin, since every spare input is
# tied. It must still fail on a register whose data pin is undriven.
ifeq ($(PART),16)
define CHECK_FAULTS_ENDPOINT
rm -rf $(FAULT_DIR)/endpoint; mkdir -p $(FAULT_DIR)/endpoint; cp $(PNR_DIR)/3_place_spares.txt $(FAULT_DIR)/endpoint/
FAULT_INPUT=$(PLACED) FAULT_OUTPUT=$(FAULT_DIR)/endpoint/3_place.odb $(PLACE_ROUTE) tests/faults/floating_register.tcl \
  > $(FAULT_DIR)/endpoint/fault.log 2>&1 || { tail -5 $(FAULT_DIR)/endpoint/fault.log; exit 1; }
PNR_DIR=$(FAULT_DIR)/endpoint STAGE_INPUT=$(FAULT_DIR)/endpoint/3_place.odb \
  $(PLACE_ROUTE) $(FLOW)/checks.tcl > $(FAULT_DIR)/endpoint/checks.log 2>&1 && { echo "endpoint: the check passed"; exit 1; }; \
  grep -A3 "^FAIL constrained_endpoints" $(FAULT_DIR)/endpoint/reports/3_place_checks.rpt
for fault in removed:.removed moved:.moved connected:/Y.on; do kind=$${fault%%:*}; \
  rm -rf $(FAULT_DIR)/spare_$$kind; mkdir -p $(FAULT_DIR)/spare_$$kind; cp $(PNR_DIR)/3_place_spares.txt $(FAULT_DIR)/spare_$$kind/; \
  FAULT_KIND=$$kind FAULT_INPUT=$(PLACED) FAULT_OUTPUT=$(FAULT_DIR)/spare_$$kind/3_place.odb $(PLACE_ROUTE) tests/faults/spare_changed.tcl \
    > $(FAULT_DIR)/spare_$$kind/fault.log 2>&1 || { tail -5 $(FAULT_DIR)/spare_$$kind/fault.log; exit 1; }; \
  PNR_DIR=$(FAULT_DIR)/spare_$$kind STAGE_INPUT=$(FAULT_DIR)/spare_$$kind/3_place.odb \
    $(PLACE_ROUTE) $(FLOW)/checks.tcl > $(FAULT_DIR)/spare_$$kind/checks.log 2>&1 && { echo "spare $$kind: the audit passed"; exit 1; }; \
  grep "^SPARE fault: spare_00_nand_0$${fault##*:}" $(FAULT_DIR)/spare_$$kind/checks.log || { echo "spare $$kind: wrong failure"; exit 1; }; \
done
endef
endif

check-faults: $(PNR_DIR)/3_place.def $(PLACED) $(if $(filter 16,$(PART)),check-equivalence-faults check-unit-proofs-bad)
	rm -rf $(FAULT_DIR)
	mkdir -p $(FAULT_DIR)
	python3 tests/faults/macro_flipped.py $(PNR_DIR)/3_place.def $(FAULT_DIR)/macro_flipped.def
	python3 tests/faults/cell_in_keepout.py $(PNR_DIR)/3_place.def $(FAULT_DIR)/cell_in_keepout.def
	$(if $(filter 16,$(LANES)),python3 tests/faults/macro_moved.py $(PNR_DIR)/3_place.def $(FAULT_DIR)/macro_moved.def)
	$(if $(filter 16,$(PART)),python3 tests/faults/spare_enable.py $(PNR_DIR)/3_place.def $(FAULT_DIR)/spare_enable.def)
	for fault in macro_flipped:macro_orientation cell_in_keepout:keepout $(CHECK_FAULTS_16); do \
	  python3 scripts/check_floorplan.py --def $(FAULT_DIR)/$${fault%%:*}.def --chains $(PNR_DIR)/scan_chains.txt \
	    --settings $(FLOW)/settings.tcl --synth-summary $(SYNTH_DIR)/summary.rpt --lef-dir $(PLATFORM_DIR)/lef --lanes $(LANES)$(FLOORPLAN_SPARES) \
	    > $(FAULT_DIR)/$${fault%%:*}.txt && { echo "$${fault%%:*}: the check passed"; exit 1; }; \
	  grep "^FAIL $${fault##*:}" $(FAULT_DIR)/$${fault%%:*}.txt || { echo "$${fault%%:*}: wrong failure"; exit 1; }; \
	done
	python3 tests/faults/unmatched_sdc.py $(FUNC_SDC) $(FAULT_DIR)/unmatched.sdc
	SDC_FILES=$(FAULT_DIR)/unmatched.sdc PNR_DIR=$(FAULT_DIR) STAGE_INPUT=$(PLACED) \
	  $(PLACE_ROUTE) $(FLOW)/checks.tcl > $(FAULT_DIR)/unmatched.log 2>&1 && { echo "unmatched: the check passed"; exit 1; }; \
	  grep "^FAIL constraints_match" $(FAULT_DIR)/reports/3_place_checks.rpt
	$(CHECK_FAULTS_ENDPOINT)

# The part's proof is run on copies of the placed netlist. With 42 clusters
# of spare cells, tied and with open outputs, it must pass. It must fail when
# one spare drives a gate of the SPI slave, or when that gate is a NOR2.
EQUIVALENCE_FAULT_DIR := $(BUILD)/equivalence-faults
SPARE_CLUSTERS := 42

.PHONY: check-equivalence-faults

check-equivalence-faults: $(EQUIVALENCE_DIR)/passed
	rm -rf $(EQUIVALENCE_FAULT_DIR)
	for case in spares spare_drives_gate gate_swapped; do \
	  mkdir -p $(EQUIVALENCE_FAULT_DIR)/$$case && cp -r $(EQUIVALENCE_DIR)/in $(EQUIVALENCE_FAULT_DIR)/$$case/in || exit 1; \
	done
	python3 tests/faults/netlist_spares.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_FAULT_DIR)/spares/in/netlist.v \
	  --top $(TOP) --clusters $(SPARE_CLUSTERS)
	python3 tests/faults/netlist_spares.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_FAULT_DIR)/spare_drives_gate/in/netlist.v \
	  --top $(TOP) --clusters $(SPARE_CLUSTERS) --drive-unit u_core.u_spi
	python3 tests/faults/netlist_gate_swapped.py $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_FAULT_DIR)/gate_swapped/in/netlist.v \
	  --unit u_core.u_spi
	$(call equivalence_case,$(EQUIVALENCE_FAULT_DIR)/spares,0)
	$(call equivalence_case,$(EQUIVALENCE_FAULT_DIR)/spare_drives_gate,1)
	$(call equivalence_case,$(EQUIVALENCE_FAULT_DIR)/gate_swapped,1)

# RUN RECORDS
# The worst setup and hold paths of each mode at sign-off, as a table for the
# run record. The table fails on a report that is missing, empty or cut off.
WORST_PATHS := $(BUILD)/signoff/worst_paths.rst
RECORD_FAULT_DIR := $(FAULT_DIR)/records

.PHONY: worst-paths port-slacks check-record-faults

worst-paths:
	python3 scripts/worst_paths.py $(SIGNOFF_DIR)/timing --out $(WORST_PATHS)
	@echo "worst paths: $(WORST_PATHS)"

# The worst slack of each board-facing port in func, over the three corners,
# from the sign-off command's timing tables (the integration notes' port
# tables). It is a report, not run by make signoff.
port-slacks:
	@mkdir -p $(BUILD)/signoff
	scripts/port_slacks.sh $(SIGNOFF_DIR) > $(BUILD)/signoff/port_slacks.tsv
	@awk -F'\t' '{ printf "%-14s %-18s %10s  %-5s %-16s %-8s %s\n", $$1, $$2, $$3, $$4, $$5, $$6, $$7 }' \
	  $(BUILD)/signoff/port_slacks.tsv

# The reports are copied, and one of them is cut off inside its first path.
# The correlation then gets a sign-off report without its figures.
check-record-faults:
	rm -rf $(RECORD_FAULT_DIR)
	mkdir -p $(RECORD_FAULT_DIR)/timing
	cd $(SIGNOFF_DIR)/timing && cp --parents */*/setup.rpt */*/hold.rpt $(abspath $(RECORD_FAULT_DIR))/timing
	head -n 40 $(SIGNOFF_DIR)/timing/func/slow_1p08V_125C/setup.rpt > $(RECORD_FAULT_DIR)/timing/func/slow_1p08V_125C/setup.rpt
	python3 scripts/worst_paths.py $(RECORD_FAULT_DIR)/timing > $(RECORD_FAULT_DIR)/truncated.txt 2>&1 && \
	  { echo "truncated: the table was written"; exit 1; }; \
	  grep 'func/slow_1p08V_125C/setup.rpt:40: the report ends inside a path' $(RECORD_FAULT_DIR)/truncated.txt
	mkdir -p $(RECORD_FAULT_DIR)/signoff
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"] = {}; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SIGNOFF_DIR)/report.json $(RECORD_FAULT_DIR)/signoff/report.json
	$(CORRELATION) --flow-summary $(PNR_DIR)/reports/6_final_summary.rpt \
	  --flow-hold $(PNR_DIR)/reports/6_final_hold_MODE_fast.tsv --signoff-dir $(RECORD_FAULT_DIR)/signoff \
	  --title "No figures" --out $(RECORD_FAULT_DIR)/correlation.rst > $(RECORD_FAULT_DIR)/no_figures.txt 2>&1 && \
	  { echo "no figures: the correlation was written"; exit 1; }; \
	  grep 'no figure setup_slack_func_slow_1p08V_125C_ns' $(RECORD_FAULT_DIR)/no_figures.txt

# PAD AND BOND LIST
# doc/pads.rst is generated from the routed DEF and committed, and
# doc/sarod16_pads.rst for the 16-lane part. check-pads makes it again in
# the build folder and fails when the two differ below the first line,
# which names the DEF, so that it serves both releases.
PADS_DIR := $(BUILD)/pads
PADS_DOC := doc/$(if $(filter 16,$(PART)),sarod16_pads,pads).rst
PAD_LIST = python3 scripts/pad_list.py --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
# The 16-lane part takes the 8-lane part's leads, so that one board serves
# both. Bonded by distance on its larger die, its south VDD pad took lead 34
# where the 8-lane part has 35.
ifeq ($(PART),16)
PAD_LIST += --leads-from doc/pads.rst --leads-name "the 8-lane part's pad list"
endif
PAD_SWAP := pad_trigger pad_adc_b_data_3 IO_BOND_pad_trigger IO_BOND_pad_adc_b_data_3

.PHONY: pads check-pads check-pads-faults

pads: $(PNR_DIR)/6_final.def scripts/pad_list.py
	$(PAD_LIST) --def $< --out $(PADS_DOC)

check-pads: $(PNR_DIR)/6_final.def scripts/pad_list.py
	@mkdir -p $(PADS_DIR)
	$(PAD_LIST) --def $< --out $(PADS_DIR)/pads.rst
	tail -n +2 $(PADS_DOC) > $(PADS_DIR)/committed.body
	tail -n +2 $(PADS_DIR)/pads.rst > $(PADS_DIR)/built.body
	diff -u $(PADS_DIR)/committed.body $(PADS_DIR)/built.body || { echo "FAIL pads: $(PADS_DOC) differs from $<, run make pads"; exit 1; }
	@echo "PASS pads"

# The trigger pad of the east side and adc_b_data[3] of the north side trade
# places, bond pads included, which the list must refuse. The 16-lane part
# must also refuse a pinout whose south side has phase_code[0] and [1]
# swapped.
check-pads-faults: $(PNR_DIR)/6_final.def scripts/pad_list.py
	rm -rf $(PADS_DIR)/faults
	mkdir -p $(PADS_DIR)/faults
	awk -v names="$(PAD_SWAP)" 'BEGIN { count = split(names, name, " "); \
	    for (i = 1; i < count; i += 2) { other[name[i]] = name[i + 1]; other[name[i + 1]] = name[i] } } \
	  NR == FNR { if ($$1 == "-" && ($$2 in other) && / \+ FIXED /) place[$$2] = substr($$0, index($$0, " + FIXED ")); next } \
	  $$1 == "-" && ($$2 in other) && / \+ FIXED / { $$0 = "    - " $$2 " " $$3 place[other[$$2]] } { print }' \
	  $< $< > $(PADS_DIR)/faults/swapped.def
	$(PAD_LIST) --def $(PADS_DIR)/faults/swapped.def --out $(PADS_DIR)/faults/swapped.rst \
	  > $(PADS_DIR)/faults/swapped.txt && { echo "swapped: the check passed"; exit 1; }; \
	  grep -A2 '^FAIL pad_order' $(PADS_DIR)/faults/swapped.txt
	test ! -e $(PADS_DIR)/faults/swapped.rst
ifeq ($(PART),16)
	sed -e 's/``phase_code\[0\]``/``phase_code_tmp``/; s/``phase_code\[1\]``/``phase_code[0]``/' \
	  -e 's/``phase_code_tmp``/``phase_code[1]``/' doc/pads.rst > $(PADS_DIR)/faults/pinout_swapped.rst
	python3 scripts/pad_list.py --lef $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
	  --def $< --leads-from $(PADS_DIR)/faults/pinout_swapped.rst --out $(PADS_DIR)/faults/pinout_swapped_list.rst \
	  > $(PADS_DIR)/faults/pinout_swapped.txt && { echo "pinout_swapped: the check passed"; exit 1; }; \
	  grep "^FAIL leads: the south side's pads in lead order are phase_code\[0\] phase_code\[1\]" \
	  $(PADS_DIR)/faults/pinout_swapped.txt
	test ! -e $(PADS_DIR)/faults/pinout_swapped_list.rst
endif

# REGISTER MAP
# The address map and register tables of the interface specification are
# held to the RTL, with reset values from the core elaborated in reset. The
# report also lists the registers that the testbench runs read and write.
REGISTER_MAP_DIR := $(BUILD)/register_map
# Release 1.2 is checked on the patched copy, where PHASE_LIMITS must be
# decoded, and release 1.1 on the sources at the top, where it must not.
# Release 2.0 is the 16-lane part's copy, where PART_ID must be decoded too.
REGISTER_MAP_RELEASE := $(if $(filter 16,$(PART)),2.0,$(if $(filter 1,$(ECO)),1.2,1.1))
REGISTER_MAP_SOURCES := $(if $(filter 16,$(PART)),$(PART16_SRC)/,$(if $(filter 1,$(ECO)),$(ECO_SRC)/))
REGISTER_MAP_INPUTS := doc/interface.rst $(RTL) $(REGISTER_MAP_SOURCES)tb/sarod_tb.sv $(DESIGN) scripts/check_register_map.py
REGISTER_MAP_CHECK = python3 scripts/check_register_map.py --rtl $(REGISTER_MAP_SOURCES)rtl \
  --bench $(REGISTER_MAP_SOURCES)tb/sarod_tb.sv --design $(DESIGN) --release $(REGISTER_MAP_RELEASE) \
  --cells $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  --macros $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: check-register-map check-register-map-faults

check-register-map: $(REGISTER_MAP_INPUTS)
	$(REGISTER_MAP_CHECK) --spec doc/interface.rst

# A copy of the specification with the reset value of PHASE_INIT changed
# from 0x80 to 0x81 must fail on that row, and for releases 1.2 and 2.0 one
# with that of PHASE_LIMITS changed from 0xFF00 to 0x00FF. For release 2.0
# a copy with PART_ID reading 8 instead of 16 must fail on that row, and one
# that gives BIST_RESULT 8 bits on every release must fail on its width.
check-register-map-faults: $(REGISTER_MAP_INPUTS)
	rm -rf $(REGISTER_MAP_DIR)
	mkdir -p $(REGISTER_MAP_DIR)
	awk '/^     - ``PHASE_INIT``$$/ { row = NR } row && NR == row + 3 { if (!sub(/0x80$$/, "0x81")) exit 1 } { print }' \
	  doc/interface.rst > $(REGISTER_MAP_DIR)/reset_changed.rst
	$(REGISTER_MAP_CHECK) --spec $(REGISTER_MAP_DIR)/reset_changed.rst > $(REGISTER_MAP_DIR)/reset_changed.txt && \
	  { echo "reset_changed: the check passed"; exit 1; }; \
	  grep '^  0x07 PHASE_INIT: reset 0x81 in the specification, 0x80 in the RTL' $(REGISTER_MAP_DIR)/reset_changed.txt
ifneq ($(filter 1,$(ECO))$(filter 16,$(PART)),)
	awk '/^     - ``PHASE_LIMITS``$$/ { row = NR } row && NR == row + 3 { if (!sub(/0xFF00$$/, "0x00FF")) exit 1 } { print }' \
	  doc/interface.rst > $(REGISTER_MAP_DIR)/limits_reset_changed.rst
	$(REGISTER_MAP_CHECK) --spec $(REGISTER_MAP_DIR)/limits_reset_changed.rst > $(REGISTER_MAP_DIR)/limits_reset_changed.txt && \
	  { echo "limits_reset_changed: the check passed"; exit 1; }; \
	  grep '^  0x14 PHASE_LIMITS: reset 0xFF in the specification, 0xFF00 in the RTL' $(REGISTER_MAP_DIR)/limits_reset_changed.txt
endif
ifeq ($(PART),16)
	awk '/^     - ``PART_ID``$$/ { row = NR } row && NR == row + 3 { if (!sub(/ 16$$/, " 8")) exit 1 } { print }' \
	  doc/interface.rst > $(REGISTER_MAP_DIR)/part_id_changed.rst
	$(REGISTER_MAP_CHECK) --spec $(REGISTER_MAP_DIR)/part_id_changed.rst > $(REGISTER_MAP_DIR)/part_id_changed.txt && \
	  { echo "part_id_changed: the check passed"; exit 1; }; \
	  grep '^  0x15 PART_ID: reset 0x8 in the specification, 0x10 in the RTL' $(REGISTER_MAP_DIR)/part_id_changed.txt
	awk '/^     - ``BIST_RESULT``$$/ { row = NR } row && NR == row + 2 { if (!sub(/ 8 \(10 from release 2\.0\)$$/, " 8")) exit 1 } { print }' \
	  doc/interface.rst > $(REGISTER_MAP_DIR)/bist_width_changed.rst
	$(REGISTER_MAP_CHECK) --spec $(REGISTER_MAP_DIR)/bist_width_changed.rst > $(REGISTER_MAP_DIR)/bist_width_changed.txt && \
	  { echo "bist_width_changed: the check passed"; exit 1; }; \
	  grep '^  0x12 BIST_RESULT: width 8 in the specification, 10 in the RTL' $(REGISTER_MAP_DIR)/bist_width_changed.txt
endif

# SPI CUT-FRAME MARK
# A gate netlist must keep the SPI slave's mark of a frame cut by reset as
# the Sarod-BPM interface needs it (section Resets and resync). Its set comes
# from the rst_n pad through buffers and inverters alone, its clear acts
# only while spi_cs_n and rst_n are high, no SCK edge changes it, and while
# it is set no decode changes the request toggle or a holding register.
FRAME_MARK_DIR := $(BUILD)/frame_mark
FRAME_MARK_FAULT_DIR := $(FRAME_MARK_DIR)/faults
FRAME_MARK_CHECK = python3 scripts/check_frame_mark.py --top $(TOP) \
  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
FRAME_MARK_BEFORE := $(FRAME_MARK_FAULT_DIR)/set_at_edge

.PHONY: check-frame-mark check-frame-mark-routed check-frame-mark-faults

check-frame-mark: $(NETLIST) scripts/check_frame_mark.py
	$(FRAME_MARK_CHECK) --netlist $(NETLIST)

check-frame-mark-routed: $(PNR_DIR)/6_final.v scripts/check_frame_mark.py
	$(FRAME_MARK_CHECK) --netlist $(PNR_DIR)/6_final.v

# $(1) is the fault and $(2) the line that the check must print.
define frame_mark_fault
	python3 tests/faults/frame_mark_faults.py $(1) $(NETLIST) $(FRAME_MARK_FAULT_DIR)/$(1).v
	$(FRAME_MARK_CHECK) --netlist $(FRAME_MARK_FAULT_DIR)/$(1).v > $(FRAME_MARK_FAULT_DIR)/$(1).txt && \
	  { echo "$(1): the check passed"; exit 1; }; grep -m 1 '$(2)' $(FRAME_MARK_FAULT_DIR)/$(1).txt || \
	  { echo "$(1): wrong failure"; cat $(FRAME_MARK_FAULT_DIR)/$(1).txt; exit 1; }
	rm $(FRAME_MARK_FAULT_DIR)/$(1).v
endef

# Four copies of the netlist with a fault at the mark must fail: its set
# taken from its clear's net, which mixes in chip select, its clear taken
# from rst_n, every decode reading the mark as clear, and the netlist cut
# off halfway. The RTL as it was before the mark had a set of its own is
# synthesized too. Its mark is set only at an SCK edge after the release,
# which the release can miss, and the check must fail on it.
check-frame-mark-faults: $(NETLIST) scripts/check_frame_mark.py tests/faults/frame_mark_faults.py \
    tests/faults/spi_mark_set_at_edge.patch
	rm -rf $(FRAME_MARK_FAULT_DIR)
	mkdir -p $(FRAME_MARK_FAULT_DIR)/rtl
	$(FRAME_MARK_CHECK) --netlist $(NETLIST) > $(FRAME_MARK_FAULT_DIR)/unchanged.txt || \
	  { cat $(FRAME_MARK_FAULT_DIR)/unchanged.txt; echo "unchanged: the check failed"; exit 1; }
	$(call frame_mark_fault,set_behind_select,^  u_core.u_spi.u_frame_lost/SET_B: .* a gate of 2 inputs)
	$(call frame_mark_fault,clear_in_reset,^  the clear (RESET_B.) can act while rst_n is low)
	$(call frame_mark_fault,decode_ungated,^  u_core.u_spi.hold_we.* can change while the mark is set)
	$(call frame_mark_fault,truncated,^FAIL netlist: .*: module $(TOP) has no endmodule)
	cp $(filter %/spi_slave.sv,$(RTL)) $(FRAME_MARK_FAULT_DIR)/rtl/
	patch -s --no-backup-if-mismatch $(FRAME_MARK_FAULT_DIR)/rtl/spi_slave.sv < tests/faults/spi_mark_set_at_edge.patch
	SYNTH_FILES="$(filter-out %/spi_slave.sv,$(RTL)) $(FRAME_MARK_FAULT_DIR)/rtl/spi_slave.sv" SYNTH_OUT=$(FRAME_MARK_BEFORE) \
	  $(SYNTHESIZE) > $(FRAME_MARK_FAULT_DIR)/set_at_edge_synth.log 2>&1 || \
	  { tail -20 $(FRAME_MARK_FAULT_DIR)/set_at_edge_synth.log; exit 1; }
	$(FRAME_MARK_CHECK) --netlist $(FRAME_MARK_BEFORE)/$(TOP).v > $(FRAME_MARK_FAULT_DIR)/set_at_edge.txt && \
	  { echo "set_at_edge: the check passed"; exit 1; }; \
	  grep '^  sg13g2_[a-z0-9_]* has no asynchronous set, so rst_n cannot set the mark itself' $(FRAME_MARK_FAULT_DIR)/set_at_edge.txt
	@echo "check-frame-mark-faults: the check failed on its five bad netlists and passed on $(NETLIST)"

# HAND-OFF VIEWS
# The views are made from the signed-off layout as it stands: the routed
# database, its GDS and the parasitics that sign-off timed. Make never runs
# the flow for them. A checksum of those files stands in for them, so that
# the views are made again when the layout changes, and a missing file stops
# the target.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_MANIFEST := $(HANDOFF_DIR)/MANIFEST.txt
HANDOFF_STAMP := $(HANDOFF_WORK)/layout.sha256
HANDOFF_MODES := func shift capture
HANDOFF_MODEL_MODE := func
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_PROBE := core_clk res_valid
HANDOFF_SPEF_SOURCES := $(sort $(wildcard $(SIGNOFF_DIR)/parasitics/*.spef) \
                        $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_DIR)/parasitics/$(corner).spef))
HANDOFF_LAYOUT := $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v $(GDS) $(HANDOFF_SPEF_SOURCES) \
                  $(SIGNOFF_DIR)/report.json

# The kit's typical I/O view is named for its 1.2 V core and 3.3 V pads.
# Every SRAM has a typical view of its own.
HANDOFF_LIBS_slow_1p08V_125C := $(CORNER_LIBS_slow)
HANDOFF_LIBS_typ_1p20V_25C := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                              $(PLATFORM_DIR)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                              $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast_1p32V_m40C := $(CORNER_LIBS_fast)

HANDOFF_GDS := $(HANDOFF_DIR)/gds/$(TOP).gds
HANDOFF_LEF := $(HANDOFF_DIR)/lef/$(TOP).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/verilog/$(TOP).v
HANDOFF_NETLIST_PG := $(HANDOFF_DIR)/verilog/$(TOP)_pg.v
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(TOP)_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(TOP)_$(corner).lib)
HANDOFF_SPEF := $(patsubst $(SIGNOFF_DIR)/parasitics/%,$(HANDOFF_DIR)/spef/$(TOP)_%,$(HANDOFF_SPEF_SOURCES))
HANDOFF_CLOCK_REPORT := $(HANDOFF_DIR)/clock_report.rst
HANDOFF_PADS := $(HANDOFF_DIR)/pads.rst
HANDOFF_VIEWS := $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) \
                 $(HANDOFF_SPEF) $(HANDOFF_CLOCK_REPORT)
# The 16-lane part also hands over its spare-cell list.
ifeq ($(PART),16)
HANDOFF_SPARES := $(HANDOFF_DIR)/spare_cells.txt
HANDOFF_VIEWS += $(HANDOFF_SPARES)
endif

# A view that is made again takes the manifest with it until the whole set
# has been read back.
define handoff_begin
@mkdir -p $(HANDOFF_WORK) $(dir $@)
@rm -f $(HANDOFF_MANIFEST)
endef

# READ-BACK
# Each view is read by the tool that consumes it. $(1) is the view and $(2)
# the log, and each exits 0 only on the reader's PASS lines.
handoff_read_gds = klayout -zz -r scripts/handoff/read_gds.py -rd gds_file=$(1) -rd def_file=$(PNR_DIR)/6_final.def \
  -rd top=$(TOP) > $(2) 2>&1 && grep -q '^PASS gds' $(2)
handoff_read_lef = HANDOFF_LEF_FILE=$(1) HANDOFF_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef HANDOFF_TOP=$(TOP) \
  HANDOFF_DEF=$(PNR_DIR)/6_final.def HANDOFF_NETLIST=$(PNR_DIR)/6_final.v \
  openroad -no_init -exit scripts/handoff/read_lef.tcl > $(2) 2>&1 && grep -q '^PASS lef: macro' $(2) && \
  grep -q '^PASS lef: .* reachable from above' $(2)
handoff_read_netlist = $(call elaborate_netlist,$(1)) > $(2) 2>&1
handoff_read_netlist_pg = HANDOFF_NETLIST_FILE=$(1) HANDOFF_LEFS="$(LAYOUT_LEFS)" HANDOFF_TOP=$(TOP) \
  HANDOFF_DEF=$(PNR_DIR)/6_final.def openroad -no_init -exit scripts/handoff/read_netlist.tcl > $(2) 2>&1 && \
  grep -q '^PASS netlist' $(2)
handoff_read_sdc = HANDOFF_SDC_FILE=$(1) HANDOFF_LIBS="$(SLOW_LIBS)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) HANDOFF_TOP=$(TOP) \
  sta -no_init -exit scripts/handoff/read_sdc.tcl > $(2) 2>&1 && grep -q '^PASS sdc' $(2)
handoff_read_sdc_fast = HANDOFF_SDC_FILE=$(1) HANDOFF_LIBS="$(CORNER_LIBS_fast)" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  HANDOFF_TOP=$(TOP) sta -no_init -exit scripts/handoff/read_sdc.tcl > $(2) 2>&1 && grep -q '^PASS sdc' $(2)
# $(3) is the corner.
handoff_read_liberty = HANDOFF_LIBERTY_FILE=$(1) HANDOFF_LIBS="$(HANDOFF_LIBS_$(3))" HANDOFF_NETLIST=$(HANDOFF_NETLIST) \
  HANDOFF_SDC_FILE=$(HANDOFF_DIR)/sdc/$(TOP)_$(HANDOFF_MODEL_MODE).sdc HANDOFF_TOP=$(TOP) HANDOFF_PROBE="$(HANDOFF_PROBE)" \
  HANDOFF_PROBE_NETLIST=$(basename $(2))_probe.v HANDOFF_DEF=$(PNR_DIR)/6_final.def \
  sta -no_init -exit scripts/handoff/read_liberty.tcl > $(2) 2>&1 && grep -q '^PASS liberty: .* an area of' $(2) && \
  grep -q '^PASS liberty: .* arcs' $(2)
# $(1) holds the Liberty read-backs from the slow corner to the fast one. The
# probed output must come earlier at each faster corner, early and late.
handoff_corner_order = awk '/^CLOCK TO OUTPUT/ { if (count && ($$6 >= early || $$7 >= late)) reversed = 1; \
  early = $$6; late = $$7; count++; print FILENAME ": " $$0 } \
  END { exit !(count == $(words $(HANDOFF_CORNERS)) && !reversed) }' $(1)

# Two chips are handed over, release 1.2 and the 16-lane part, so make
# handoff makes the views of release 1.2 and then those of the part.
# make handoff-views makes those of the layout at hand.
ifeq ($(ECO),1)
handoff: handoff-views
else ifeq ($(PART),16)
handoff: handoff-views
else
handoff:
	$(MAKE) eco1-src
	$(MAKE) ECO=1 handoff-views
	$(MAKE) sarod16-src
	$(MAKE) PART=16 handoff-views
endif

handoff-views: $(HANDOFF_VIEWS) $(HANDOFF_WORK)/corner_order.txt $(HANDOFF_PADS)
	python3 scripts/handoff/manifest.py --views $(HANDOFF_DIR) --layout $(HANDOFF_STAMP) \
	  --signoff-report $(SIGNOFF_DIR)/report.json --gds $(GDS) --out $(HANDOFF_MANIFEST)

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_LAYOUT); do \
	  test -s $$file || { echo "handoff: no $$file. The views are made from the signed-off layout (make signoff)."; exit 1; }; \
	done
	@sha256sum $(HANDOFF_LAYOUT) > $@.new
	@if cmp -s $@ $@.new; then rm $@.new; else mv $@.new $@; fi

# GDS
$(HANDOFF_GDS): $(HANDOFF_STAMP) scripts/handoff/read_gds.py
	$(handoff_begin)
	cp $(GDS) $@
	$(call handoff_read_gds,$@,$(HANDOFF_WORK)/read_gds.log) || { rm -f $@; tail -5 $(HANDOFF_WORK)/read_gds.log; exit 1; }
	@grep '^PASS' $(HANDOFF_WORK)/read_gds.log

# ABSTRACT AND NETLISTS
# The netlist without supplies leaves out fill, I/O filler, corner and bond
# pad cells, as the flow's own netlist does.
$(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG) &: $(HANDOFF_STAMP) $(FLOW)/handoff_views.tcl $(FLOW)/settings.tcl \
    scripts/handoff/read_lef.tcl scripts/handoff/read_netlist.tcl $(TIMED_CELLS)
	$(handoff_begin)
	rm -f $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG)
	HANDOFF_DIR=$(HANDOFF_DIR) $(PLACE_ROUTE) $(FLOW)/handoff_views.tcl > $(HANDOFF_WORK)/views.log 2>&1 && \
	  test -s $(HANDOFF_LEF) && test -s $(HANDOFF_NETLIST) && test -s $(HANDOFF_NETLIST_PG) || \
	  { rm -f $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG); tail -20 $(HANDOFF_WORK)/views.log; exit 1; }
	$(call handoff_read_lef,$(HANDOFF_LEF),$(HANDOFF_WORK)/read_lef.log) || \
	  { rm -f $(HANDOFF_LEF); grep -v '^\[INFO' $(HANDOFF_WORK)/read_lef.log | tail -20; exit 1; }
	$(call handoff_read_netlist,$(HANDOFF_NETLIST),$(HANDOFF_WORK)/read_netlist.log) || \
	  { rm -f $(HANDOFF_NETLIST); tail -20 $(HANDOFF_WORK)/read_netlist.log; exit 1; }
	$(call handoff_read_netlist_pg,$(HANDOFF_NETLIST_PG),$(HANDOFF_WORK)/read_netlist_pg.log) || \
	  { rm -f $(HANDOFF_NETLIST_PG); grep -v '^\[INFO\|ORD-2011' $(HANDOFF_WORK)/read_netlist_pg.log | tail -20; exit 1; }
	@grep -h '^PASS' $(HANDOFF_WORK)/read_lef.log $(HANDOFF_WORK)/read_netlist_pg.log
	@echo "PASS netlist: $(notdir $(HANDOFF_NETLIST)) elaborates in the simulator with the kit's models"

# CONSTRAINTS
# The writer names the slow library in the lib cell patterns of the
# function mode's cut of the scan flops' SCD checks. At the typical and fast
# corners those patterns match nothing and the checks come back, in the
# timing models too. The SDC of both chips handed over, release 1.2 and the
# 16-lane part, therefore takes the cells from any library and is also read
# back at the fast corner. Release 1.1's views keep the writer's patterns.
HANDOFF_SLOW_LIBRARY := $(basename $(notdir $(firstword $(SLOW_LIBS))))
HANDED_OVER := $(filter 1,$(ECO))$(filter 16,$(PART))

$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: $(HANDOFF_STAMP) $(FLOW)/handoff_sdc.tcl $(FLOW)/settings.tcl $(CONSTRAINTS) \
    scripts/handoff/read_sdc.tcl $(HANDOFF_NETLIST)
	$(handoff_begin)
	rm -f $@
	HANDOFF_MODE=$* HANDOFF_SDC=$@ $(PLACE_ROUTE) $(FLOW)/handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$*.log 2>&1 && test -s $@ || \
	  { rm -f $@; tail -20 $(HANDOFF_WORK)/sdc_$*.log; exit 1; }
ifneq ($(HANDED_OVER),)
	sed -i 's#\[get_lib_cells {$(HANDOFF_SLOW_LIBRARY)/#[get_lib_cells {*/#' $@
endif
	$(call handoff_read_sdc,$@,$(HANDOFF_WORK)/read_sdc_$*.log) || { rm -f $@; tail -20 $(HANDOFF_WORK)/read_sdc_$*.log; exit 1; }
	@grep '^PASS' $(HANDOFF_WORK)/read_sdc_$*.log
ifneq ($(HANDED_OVER),)
	$(call handoff_read_sdc_fast,$@,$(HANDOFF_WORK)/read_sdc_$*_fast.log) || \
	  { rm -f $@; tail -20 $(HANDOFF_WORK)/read_sdc_$*_fast.log; exit 1; }
	@sed -n 's/^PASS sdc: /PASS sdc at the fast corner: /p' $(HANDOFF_WORK)/read_sdc_$*_fast.log
endif

# PARASITICS
$(HANDOFF_DIR)/spef/$(TOP)_%.spef: $(HANDOFF_STAMP)
	$(handoff_begin)
	cp $(SIGNOFF_DIR)/parasitics/$*.spef $@

# TIMING MODELS
# The model is written from the function mode's SDC without its driving
# cells, because OpenROAD's writer counts the board's driver into every arc
# (150 ps on the clock tree path of adc_a_clk at the typical corner). The
# writer gives the I/O supply the core's voltage, so IOVDD is set to that of
# the corner's I/O library (3.0, 3.3 and 3.6 V).
$(HANDOFF_WORK)/model.sdc: $(HANDOFF_DIR)/sdc/$(TOP)_$(HANDOFF_MODEL_MODE).sdc
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF_DIR)/lib/$(TOP)_%.lib: $(HANDOFF_WORK)/model.sdc $(HANDOFF_DIR)/spef/$(TOP)_%.spef $(FLOW)/handoff_model.tcl \
    $(FLOW)/settings.tcl scripts/handoff/read_liberty.tcl $(HANDOFF_NETLIST)
	$(handoff_begin)
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "handoff: no libraries are named for the corner $*"; exit 1; }
	rm -f $@
	HANDOFF_CORNER=$* HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_SDC=$< HANDOFF_SPEF=$(HANDOFF_DIR)/spef/$(TOP)_$*.spef \
	  HANDOFF_LIBERTY=$@ $(PLACE_ROUTE) $(FLOW)/handoff_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 && test -s $@ || \
	  { rm -f $@; tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	io_volts=$$(sed -n 's/^ *voltage_map *( *iovdd *, *\([0-9.]*\) *) *;.*/\1/p' $(foreach lib,$(HANDOFF_LIBS_$*),$(if $(findstring sg13g2_io_,$(lib)),$(lib)))) && \
	  test -n "$$io_volts" && sed -i "s/voltage_map(\"IOVDD\", [0-9.]*)/voltage_map(\"IOVDD\", $$io_volts)/" $@ && \
	  grep -q "voltage_map(\"IOVDD\", $$io_volts)" $@ || { rm -f $@; echo "handoff: no I/O supply voltage for $@"; exit 1; }
	$(call handoff_read_liberty,$@,$(HANDOFF_WORK)/read_liberty_$*.log,$*) || \
	  { rm -f $@; tail -20 $(HANDOFF_WORK)/read_liberty_$*.log; exit 1; }
	@grep '^PASS' $(HANDOFF_WORK)/read_liberty_$*.log

$(HANDOFF_WORK)/corner_order.txt: $(HANDOFF_LIBERTY)
	$(call handoff_corner_order,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/read_liberty_$(corner).log)) > $@ || \
	  { cat $@; echo "handoff: the timing models are not ordered from slow to fast"; rm -f $@; exit 1; }
	@cat $@

# CLOCK REPORT AND PAD LIST
# Both are made elsewhere and copied as they stand: the clock report by
# make check-clocks, the pad and bond list from its own script.
$(HANDOFF_CLOCK_REPORT): $(HANDOFF_STAMP) FORCE
	@test -s $(CLOCK_DIR)/clock_report.rst || \
	  { rm -f $@ $(HANDOFF_MANIFEST); echo "handoff: no $(CLOCK_DIR)/clock_report.rst (make check-clocks)"; exit 1; }
	@test $(CLOCK_DIR)/clock_report.rst -nt $(PNR_DIR)/6_final.v || { rm -f $@ $(HANDOFF_MANIFEST); \
	  echo "handoff: $(CLOCK_DIR)/clock_report.rst is older than the routed netlist (make check-clocks)"; exit 1; }
	@cmp -s $(CLOCK_DIR)/clock_report.rst $@ || { rm -f $(HANDOFF_MANIFEST); mkdir -p $(@D); cp $(CLOCK_DIR)/clock_report.rst $@; }

$(HANDOFF_PADS): FORCE
	@test -s $(PADS_DOC) || { rm -f $@ $(HANDOFF_MANIFEST); \
	  echo "handoff: no $(PADS_DOC), the pad and bond list, which its own script writes"; exit 1; }
	@cmp -s $(PADS_DOC) $@ || { rm -f $(HANDOFF_MANIFEST); mkdir -p $(@D); cp $(PADS_DOC) $@; }

# SPARE-CELL LIST
# Names and places of the spares come from the routed DEF, and the
# insertion at each spare flop from the clock arrivals of the routed netlist
# with sign-off's parasitics, one corner a session. The list is read back
# against the DEF.
ifeq ($(PART),16)
SPARE_ARRIVALS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spare_arrivals_$(corner).tsv)
SPARE_LIST = python3 scripts/spare_list.py --def $(PNR_DIR)/6_final.def --lef-dir $(PLATFORM_DIR)/lef \
             --corners $(HANDOFF_CORNERS)
handoff_read_spares = $(SPARE_LIST) --check $(1) > $(2) 2>&1 && grep -q '^PASS spare_list' $(2)

$(HANDOFF_WORK)/spare_arrivals_%.tsv: $(HANDOFF_STAMP) scripts/clock_arrivals.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@test -n "$(HANDOFF_LIBS_$*)" || { echo "handoff: no libraries are named for the corner $*"; exit 1; }
	CLOCK_CORNER=$* CLOCK_LIBS="$(HANDOFF_LIBS_$*)" CLOCK_MACROS="$(MACROS)" CLOCK_NETLIST=$(PNR_DIR)/6_final.v \
	  CLOCK_TOP=$(TOP) CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(SIGNOFF_DIR)/parasitics/$*.spef CLOCK_NAMES="$(CLOCK_NAMES)" \
	  CLOCK_PORTS="$(FORWARDED_PORTS)" CLOCK_OUT=$@.new \
	  sta -no_init -exit scripts/clock_arrivals.tcl > $(HANDOFF_WORK)/spare_arrivals_$*.log 2>&1 || \
	  { rm -f $@.new; grep -v '^Warning' $(HANDOFF_WORK)/spare_arrivals_$*.log | tail -10; exit 1; }
	grep -q '^CLOCK' $(HANDOFF_WORK)/spare_arrivals_$*.log && ! grep -q '^Error' $(HANDOFF_WORK)/spare_arrivals_$*.log || \
	  { rm -f $@.new; tail -10 $(HANDOFF_WORK)/spare_arrivals_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_SPARES): $(SPARE_ARRIVALS) scripts/spare_list.py scripts/check_spares.py
	$(handoff_begin)
	rm -f $@
	$(SPARE_LIST) --arrivals $(SPARE_ARRIVALS) --out $@ || { rm -f $@; exit 1; }
	$(call handoff_read_spares,$@,$(HANDOFF_WORK)/read_spares.log) || { rm -f $@; tail -20 $(HANDOFF_WORK)/read_spares.log; exit 1; }
	@grep '^PASS' $(HANDOFF_WORK)/read_spares.log

check-handoff-faults: $(HANDOFF_SPARES)
endif

# CHECKS SEEN TO FAIL
# Each read-back runs once on a bad copy of its view and must fail on the
# fault: a GDS of the wrong size, an abstract without the adc_a_clk pin, an
# abstract with an obstruction over the trigger pin, a netlist with a cell
# that the kit lacks, a netlist with supplies whose fill cells have an open
# VSS pin, an SDC that names a port the chip lacks, a timing model cut off in
# the middle, a timing model whose area is not the die's, and the models'
# read-backs taken from the fast corner to the slow one. The function mode
# SDC of release 1.2 and of the 16-lane part must also fail at the fast
# corner once its cell patterns name the slow library again, and the 16-lane
# part's spare-cell list without its last cell or with one NAND renamed.
HANDOFF_FAULTS := $(HANDOFF_WORK)/faults
HANDOFF_CORNERS_REVERSED := $(foreach index,3 2 1,$(word $(index),$(HANDOFF_CORNERS)))

check-handoff-faults: $(HANDOFF_LEF) $(HANDOFF_NETLIST) $(HANDOFF_NETLIST_PG) $(HANDOFF_SDC) $(HANDOFF_LIBERTY) \
    $(HANDOFF_WORK)/corner_order.txt
	rm -rf $(HANDOFF_FAULTS)
	mkdir -p $(HANDOFF_FAULTS)
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); top = layout.create_cell(sys.argv[1]); \
	  top.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 100000, 100000)); layout.write(sys.argv[2])' \
	  $(TOP) $(HANDOFF_FAULTS)/small.gds
	$(call handoff_read_gds,$(HANDOFF_FAULTS)/small.gds,$(HANDOFF_FAULTS)/small.log) && \
	  { echo "small.gds: the read-back passed"; exit 1; }; grep '^FAIL gds: $(TOP) spans' $(HANDOFF_FAULTS)/small.log
	awk '/^  PIN adc_a_clk$$/ { skip = 1 } !skip { print } /^  END adc_a_clk$$/ { skip = 0 }' $(HANDOFF_LEF) \
	  > $(HANDOFF_FAULTS)/no_clock_pin.lef
	$(call handoff_read_lef,$(HANDOFF_FAULTS)/no_clock_pin.lef,$(HANDOFF_FAULTS)/no_clock_pin.log) && \
	  { echo "no_clock_pin.lef: the read-back passed"; exit 1; }; grep '^  port adc_a_clk is no pin' $(HANDOFF_FAULTS)/no_clock_pin.log
	awk '/^  PIN trigger$$/ { pin = 1 } pin && /^ *RECT / { rect = $$0; pin = 0 } { print } /^  OBS$$/ { obstructions = 1 } \
	  obstructions && rect && /^ *LAYER TopMetal2 ;/ { print rect; obstructions = 0 }' $(HANDOFF_LEF) \
	  > $(HANDOFF_FAULTS)/covered_pin.lef
	$(call handoff_read_lef,$(HANDOFF_FAULTS)/covered_pin.lef,$(HANDOFF_FAULTS)/covered_pin.log) && \
	  { echo "covered_pin.lef: the read-back passed"; exit 1; }; \
	  grep '^  pin trigger on TopMetal1 .* is covered by an obstruction on TopMetal2' $(HANDOFF_FAULTS)/covered_pin.log
	sed '0,/ sg13g2_inv_1 /s// sg13g2_inv_9 /' $(HANDOFF_NETLIST) > $(HANDOFF_FAULTS)/unknown_cell.v
	$(call handoff_read_netlist,$(HANDOFF_FAULTS)/unknown_cell.v,$(HANDOFF_FAULTS)/unknown_cell.log) && \
	  { echo "unknown_cell.v: the read-back passed"; exit 1; }; grep 'sg13g2_inv_9' $(HANDOFF_FAULTS)/unknown_cell.log
	awk '/^ sg13g2_fill_1 / { fill = 1 } fill && /\.VSS\(VSS\)/ { sub(/\.VSS\(VSS\)/, ".VSS()"); fill = 0 } { print }' \
	  $(HANDOFF_NETLIST_PG) > $(HANDOFF_FAULTS)/open_supply.v
	$(call handoff_read_netlist_pg,$(HANDOFF_FAULTS)/open_supply.v,$(HANDOFF_FAULTS)/open_supply.log) && \
	  { echo "open_supply.v: the read-back passed"; exit 1; }; grep -m 3 '^  supply pin .*/VSS is open' $(HANDOFF_FAULTS)/open_supply.log
	{ cat $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc; echo 'set_false_path -from [get_ports no_such_port]'; } > $(HANDOFF_FAULTS)/unmatched.sdc
	$(call handoff_read_sdc,$(HANDOFF_FAULTS)/unmatched.sdc,$(HANDOFF_FAULTS)/unmatched.log) && \
	  { echo "unmatched.sdc: the read-back passed"; exit 1; }; grep "port 'no_such_port' not found" $(HANDOFF_FAULTS)/unmatched.log
ifneq ($(HANDED_OVER),)
	sed 's#\[get_lib_cells {\*/#[get_lib_cells {$(HANDOFF_SLOW_LIBRARY)/#' $(HANDOFF_DIR)/sdc/$(TOP)_func.sdc \
	  > $(HANDOFF_FAULTS)/slow_library.sdc
	grep -q 'get_lib_cells {$(HANDOFF_SLOW_LIBRARY)/' $(HANDOFF_FAULTS)/slow_library.sdc
	$(call handoff_read_sdc_fast,$(HANDOFF_FAULTS)/slow_library.sdc,$(HANDOFF_FAULTS)/slow_library.log) && \
	  { echo "slow_library.sdc: the read-back passed"; exit 1; }; \
	  grep "library '$(HANDOFF_SLOW_LIBRARY)' not found" $(HANDOFF_FAULTS)/slow_library.log
endif
ifeq ($(PART),16)
	sed '$$d' $(HANDOFF_SPARES) > $(HANDOFF_FAULTS)/spares_cut.txt
	$(call handoff_read_spares,$(HANDOFF_FAULTS)/spares_cut.txt,$(HANDOFF_FAULTS)/spares_cut.log) && \
	  { echo "spares_cut.txt: the read-back passed"; exit 1; }; \
	  grep -m 1 '^  spare_[0-9a-z_]* is in the DEF and not in the list' $(HANDOFF_FAULTS)/spares_cut.log
	sed '0,/^\(spare_[0-9]*\)_nand_0 /s//\1_nand_9 /' $(HANDOFF_SPARES) > $(HANDOFF_FAULTS)/spares_renamed.txt
	$(call handoff_read_spares,$(HANDOFF_FAULTS)/spares_renamed.txt,$(HANDOFF_FAULTS)/spares_renamed.log) && \
	  { echo "spares_renamed.txt: the read-back passed"; exit 1; }; \
	  grep -m 1 '^  spare_[0-9]*_nand_9 is in the list and not in the DEF' $(HANDOFF_FAULTS)/spares_renamed.log
endif
	head -c 100000 $(HANDOFF_DIR)/lib/$(TOP)_$(lastword $(HANDOFF_CORNERS)).lib > $(HANDOFF_FAULTS)/truncated.lib
	$(call handoff_read_liberty,$(HANDOFF_FAULTS)/truncated.lib,$(HANDOFF_FAULTS)/truncated.log,$(lastword $(HANDOFF_CORNERS))) && \
	  { echo "truncated.lib: the read-back passed"; exit 1; }; grep '^FAIL liberty: .*truncated.lib' $(HANDOFF_FAULTS)/truncated.log
	sed 's/^\( *area : \)[0-9.]*;/\14859053.931;/' $(HANDOFF_DIR)/lib/$(TOP)_$(firstword $(HANDOFF_CORNERS)).lib \
	  > $(HANDOFF_FAULTS)/wrong_area.lib
	$(call handoff_read_liberty,$(HANDOFF_FAULTS)/wrong_area.lib,$(HANDOFF_FAULTS)/wrong_area.log,$(firstword $(HANDOFF_CORNERS))) && \
	  { echo "wrong_area.lib: the read-back passed"; exit 1; }; grep '^FAIL liberty: wrong_area.lib .* area of' $(HANDOFF_FAULTS)/wrong_area.log
	$(call handoff_corner_order,$(foreach corner,$(HANDOFF_CORNERS_REVERSED),$(HANDOFF_WORK)/read_liberty_$(corner).log)) \
	  > $(HANDOFF_FAULTS)/reversed.txt && \
	  { echo "reversed corners: the check passed"; exit 1; }; cat $(HANDOFF_FAULTS)/reversed.txt
	@echo "check-handoff-faults: every read-back failed on its bad view"

