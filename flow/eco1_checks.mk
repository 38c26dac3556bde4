# Kept as it ran at commit b91e036, where the Makefile included it for
# make ECO=1. Release 1.2 is now laid out by the flow, and nothing includes
# this file.

# FUNCTIONAL ECO 1, RECORDS AND CHECKS
# Included at the end of the Makefile, since they name its GDS and sign-off
# folders.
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
