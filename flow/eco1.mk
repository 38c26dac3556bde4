# FUNCTIONAL ECO 1
# The start is release 1.1's routed database, scan chains and netlists, as
# make builds them at the top. The ECO's stages end in a 6_final database
# of its own, from which the routed rules of the Makefile go on.
ECO_START_DIR := build/pnr
ECO_START_SYNTH := build/synth/$(TOP).v
ECO_START := $(ECO_START_DIR)/6_final.odb
ECO_START_CHAINS := $(ECO_START_DIR)/scan_chains.txt
ECO_EDITS := $(PNR_DIR)/eco1_edits.tcl
ECO_COMPARE_DIR := $(BUILD)/compare
ECO_SCAN_TWINS := $(shell tr '\n' ' ' < flow/settings.tcl | sed -n 's/.*set scan_twins {\([^}]*\)}.*/\1/p' | \
                    awk '{ for (i = 1; i < NF; i += 2) printf "%s%s=%s", (i > 1 ? "," : ""), $$i, $$(i + 1) }')
export ECO_START ECO_EDITS ECO_START_CHAINS

.PHONY: eco-compare eco-cone

$(ECO_START) $(ECO_START_DIR)/6_final.v $(ECO_START_CHAINS) $(ECO_START_SYNTH):
	@echo "ECO: no $@. The start is release 1.1's routed design (make at the top)."; exit 1

# COMPARISON
# The new synthesis, with its new registers cut out, against the old one.
# The points that differ name the registers whose next state changed.
eco-compare: $(ECO_COMPARE_DIR)/report.json

$(ECO_COMPARE_DIR)/report.json: $(NETLIST) $(ECO_START_SYNTH) scripts/eco_cut.py scripts/eco_cone.py tools/eco.mk
	rm -rf $(ECO_COMPARE_DIR)
	mkdir -p $(ECO_COMPARE_DIR)/in
	cd scripts && python3 eco_cut.py --old $(abspath $(ECO_START_SYNTH)) --new $(abspath $(NETLIST)) \
	  --old-out $(abspath $(ECO_COMPARE_DIR))/in/old.v --new-out $(abspath $(ECO_COMPARE_DIR))/in/new.v
	$(call pad_models,$(ECO_COMPARE_DIR)/in/pads.v)
	$(call eco_compare_job,$(ECO_COMPARE_DIR)/job.yaml)
	cd $$(realpath $(ECO_COMPARE_DIR)) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@status=$$(cat $(ECO_COMPARE_DIR)/status); tail -3 $(ECO_COMPARE_DIR)/run.log; \
	  case " $(ECO_COMPARE_STATUS) " in *" $$status "*) ;; *) echo "ECO: the comparison ended with $$status"; rm -f $@; exit 1;; esac
	test -s $@

# CONE
eco-cone: $(ECO_EDITS)

$(ECO_EDITS) $(PNR_DIR)/reports/eco1_cone.rpt &: $(ECO_COMPARE_DIR)/report.json $(NETLIST) $(ECO_START_SYNTH) \
    $(ECO_START_DIR)/6_final.v scripts/eco_cone.py
	@mkdir -p $(PNR_DIR)/reports
	python3 scripts/eco_cone.py --old $(ECO_START_SYNTH) --new $(NETLIST) --routed $(ECO_START_DIR)/6_final.v \
	  --points $(ECO_COMPARE_DIR)/report.json $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --scan-twins $(ECO_SCAN_TWINS) \
	  --edits $(ECO_EDITS) --report $(PNR_DIR)/reports/eco1_cone.rpt

# LAYOUT
# The edit stage brings the cone in, sweeps the dead gates, places the new
# cells in fill and joins the new registers to the tree and the chains. The
# route stage routes the nets that the edit left without wires.
$(STAMPS)/eco1_1_edit: $(ECO_EDITS) $(ECO_START) $(ECO_START_CHAINS) flow/eco1_edit.tcl flow/eco1_settings.tcl \
    $(FLOW_COMMON) $(TIMING_REPORTS) $(CONSTRAINTS) FORCE
	$(call content_stamp,)

$(PNR_DIR)/eco1_1_edit.odb $(PNR_DIR)/eco1_1_edit.def $(PNR_DIR)/scan_chains.txt &: $(STAMPS)/eco1_1_edit
	$(PLACE_ROUTE) flow/eco1_edit.tcl > $(PNR_DIR)/eco1_1_edit.log 2>&1 || { tail -30 $(PNR_DIR)/eco1_1_edit.log; exit 1; }
	@grep '^ECO [0-9]' $(PNR_DIR)/eco1_1_edit.log
	@cat $(PNR_DIR)/reports/eco1_1_edit_summary.rpt

$(STAMPS)/eco1_2_route: $(PNR_DIR)/eco1_1_edit.odb flow/eco1_route.tcl flow/eco1_settings.tcl $(FLOW_COMMON) \
    $(CONSTRAINTS) FORCE
	$(call content_stamp,)

$(PNR_DIR)/eco1_2_route.odb $(PNR_DIR)/eco1_2_route.def &: $(STAMPS)/eco1_2_route
	$(PLACE_ROUTE) flow/eco1_route.tcl > $(PNR_DIR)/eco1_2_route.log 2>&1 || { tail -30 $(PNR_DIR)/eco1_2_route.log; exit 1; }
	@grep '^ROUTE' $(PNR_DIR)/eco1_2_route.log

$(STAMPS)/eco1_final: $(PNR_DIR)/eco1_2_route.odb flow/eco1_final.tcl $(FLOW_COMMON) FORCE
	$(call content_stamp,)

$(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.def $(PNR_DIR)/6_final.v &: $(STAMPS)/eco1_final
	$(PLACE_ROUTE) flow/eco1_final.tcl > $(PNR_DIR)/6_final.log 2>&1 || { tail -30 $(PNR_DIR)/6_final.log; exit 1; }

# PICTURE
# The ECO's part of the routed layout, drawn from the DEF, with the cells
# that the ECO added marked by kind.
doc/sarod_eco1_routed.png: $(PNR_DIR)/6_final.def $(PNR_DIR)/reports/eco1_1_edit_added.txt scripts/eco_picture.py
	python3 scripts/eco_picture.py --def $< --lef-dir $(PLATFORM_DIR)/lef --added $(PNR_DIR)/reports/eco1_1_edit_added.txt \
	  --resolution 0.6 --out $(PNR_DIR)/eco1_routed.png
	mv $(PNR_DIR)/eco1_routed.png $@

# FROZEN EXCEPTIONS
# signoff/sarod_eco1_frozen.toml names the new registers and the swept
# cells. It is generated from the ECO's reports and committed, and the check
# fails when a fresh copy differs. Its fault case adds a cell to the swept
# list, which must show as a difference.
ECO_FROZEN := signoff/sarod_eco1_frozen.toml
ECO_FROZEN_WRITE = python3 scripts/eco_frozen.py --cone-report $(PNR_DIR)/reports/eco1_cone.rpt

.PHONY: eco1-frozen check-eco-frozen check-eco-frozen-faults

eco1-frozen: $(PNR_DIR)/reports/eco1_1_edit_removed.txt $(PNR_DIR)/reports/eco1_cone.rpt scripts/eco_frozen.py
	$(ECO_FROZEN_WRITE) --removed $< --out $(ECO_FROZEN)

check-eco-frozen: $(PNR_DIR)/reports/eco1_1_edit_removed.txt $(PNR_DIR)/reports/eco1_cone.rpt scripts/eco_frozen.py
	@mkdir -p $(BUILD)/frozen
	$(ECO_FROZEN_WRITE) --removed $< --out $(BUILD)/frozen/fresh.toml
	diff -u $(ECO_FROZEN) $(BUILD)/frozen/fresh.toml || \
	  { echo "FAIL eco_frozen: $(ECO_FROZEN) differs from the ECO's reports, run make ECO=1 eco1-frozen"; exit 1; }
	@echo "PASS eco_frozen: $(ECO_FROZEN) matches the ECO's reports"

check-eco-frozen-faults: $(PNR_DIR)/reports/eco1_1_edit_removed.txt $(PNR_DIR)/reports/eco1_cone.rpt
	@mkdir -p $(BUILD)/frozen
	{ cat $<; echo "swept u_core.u_servo.not_swept"; } > $(BUILD)/frozen/extra_removed.txt
	$(ECO_FROZEN_WRITE) --removed $(BUILD)/frozen/extra_removed.txt --out $(BUILD)/frozen/extra.toml
	diff -u $(ECO_FROZEN) $(BUILD)/frozen/extra.toml > $(BUILD)/frozen/extra.diff && \
	  { echo "extra_removed: no difference was seen"; exit 1; }; grep -x '+  "u_core.u_servo.not_swept",' $(BUILD)/frozen/extra.diff
	@echo "check-eco-frozen-faults: the check saw the added cell"

# GDS LAYERS
# The layers on which the ECO's GDS differs from release 1.1's, cell by
# cell, for the run record.
ECO_GDS_DIFF := $(GDS_DIR)/layer_diff.rst

.PHONY: eco1-gds-diff

eco1-gds-diff: $(ECO_GDS_DIFF)

$(ECO_GDS_DIFF): build/gds/$(TOP).gds $(GDS) scripts/gds_layer_diff.py
	klayout -zz -r scripts/gds_layer_diff.py -rd old_file=build/gds/$(TOP).gds -rd new_file=$(GDS) -rd top=$(TOP) \
	  -rd map_file=$(PLATFORM_DIR)/sg13g2.map -rd out_file=$@.new > $(GDS_DIR)/layer_diff.log 2>&1 || \
	  { rm -f $@.new; tail -5 $(GDS_DIR)/layer_diff.log; exit 1; }
	grep '^GDS DIFF' $(GDS_DIR)/layer_diff.log
	mv $@.new $@

# SERVO PATHS
# The worst setup and hold path into the servo's accumulator, before and
# after the ECO, at each corner of the function mode, with sign-off's
# parasitics. Each layout's sign-off must have run.
ECO_PATHS_DIR := $(BUILD)/servo_paths
ECO_PATHS_TO := u_core.u_servo.acc*/D
ECO_PATHS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: eco1-servo-paths

# $(1) is the layout (release or eco), $(2) its netlist, $(3) its sign-off
# folder and $(4) the corner.
eco_paths_run = mkdir -p $(ECO_PATHS_DIR) && PATHS_CORNER=$(4) PATHS_LIBS="$(HANDOFF_LIBS_$(4))" PATHS_NETLIST=$(2) \
  PATHS_TOP=$(TOP) PATHS_SDC=$(FUNC_SDC) PATHS_SPEF=$(3)/parasitics/$(4).spef PATHS_TO='$(ECO_PATHS_TO)' \
  PATHS_OUT=$(ECO_PATHS_DIR)/$(1)_$(4).tsv sta -no_init -exit scripts/endpoint_paths.tcl \
  > $(ECO_PATHS_DIR)/$(1)_$(4).log 2>&1 && grep -q '^PATHS' $(ECO_PATHS_DIR)/$(1)_$(4).log || \
  { rm -f $(ECO_PATHS_DIR)/$(1)_$(4).tsv; tail -5 $(ECO_PATHS_DIR)/$(1)_$(4).log; exit 1; }

$(ECO_PATHS_DIR)/release_%.tsv: scripts/endpoint_paths.tcl FORCE
	$(call eco_paths_run,release,$(ECO_START_DIR)/6_final.v,build/signoff/sarod,$*)

$(ECO_PATHS_DIR)/eco_%.tsv: scripts/endpoint_paths.tcl FORCE
	$(call eco_paths_run,eco,$(PNR_DIR)/6_final.v,$(SIGNOFF_DIR),$*)

eco1-servo-paths: $(foreach corner,$(ECO_PATHS_CORNERS),$(ECO_PATHS_DIR)/release_$(corner).tsv $(ECO_PATHS_DIR)/eco_$(corner).tsv)
	{ for corner in $(ECO_PATHS_CORNERS); do sed 's/^/release 1.1\t/' $(ECO_PATHS_DIR)/release_$$corner.tsv; done; \
	  for corner in $(ECO_PATHS_CORNERS); do sed 's/^/release 1.2\t/' $(ECO_PATHS_DIR)/eco_$$corner.tsv; done; \
	} > $(ECO_PATHS_DIR)/servo_paths.tsv
	cat $(ECO_PATHS_DIR)/servo_paths.tsv
