# Kept as it ran at commit b91e036, where the Makefile included it for
# make ECO=1. Release 1.2 is now laid out by the flow, and nothing includes
# this file.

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
