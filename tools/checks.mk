# SIMULATION CHECKS
# Recipes are expanded when they run, so RTL, MACROS and PNR_DIR may be set
# after this file is included. The default goal is restored at the end, so
# that an early include does not make these checks the default.
CHECKS_OUTER_GOAL := $(.DEFAULT_GOAL)

CHECKS_DIR ?= build/checks
# The benches of the four-state and scan checks instantiate the top, so a
# part with its own top brings its own copies.
SIM_TESTS ?= tests
CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 600

KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
TIMED_CELLS = $(CHECKS_DIR)/cells/sg13g2_stdcell_timed.v
CELL_MODELS = -v $(TIMED_CELLS) \
              -v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              -v $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS = $(foreach macro,$(MACROS),-v $(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
              -v $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four states throughout, from X. The thread count is fixed, so that a
# rerun takes the same path through the event queue. FUNCTIONAL selects the
# behavioural view of the kit's SRAM models.
SIMULATE = timeout $(CHECK_TIMEOUT) poppy sim --seed 1 --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
           --repeat --cache $(CHECKS_DIR)/cache -nospecify -DFUNCTIONAL --timescale 1ns/1ps

.PHONY: sim-checks check-reset-x check-reset-x-bad check-scan check-scan-bad

sim-checks: check-reset-x check-scan

$(TIMED_CELLS): tests/scan/timed_cells.py $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	python3 tests/scan/timed_cells.py --models $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v --out $@

# FOUR-STATE RESET CHECK
# $(1) is the log folder and $(2) the RTL files. Exits 0 only on the bench's
# PASS line.
define reset_x_run
mkdir -p $(1); \
rm -f $(1)/sim.log; \
$(SIMULATE) --top reset_x_tb -G LANES=$(or $(LANES),8) $(SIM_TESTS)/fourstate/reset_x_tb.sv $(2) \
  $(CELL_MODELS) $(SRAM_MODELS) > $(1)/sim.log 2>&1; \
status=$$?; \
grep -E '^(res_|phase_|spi_miso|RESET X|ERROR)' $(1)/sim.log; \
test $$status -eq 0 && grep -q '^RESET X PASS' $(1)/sim.log
endef

RESET_X_RTL ?= $(RTL)
RESET_X_DIR = $(CHECKS_DIR)/reset_x

check-reset-x: $(TIMED_CELLS)
	@test -n "$(strip $(RESET_X_RTL))" || { echo "check-reset-x: FAIL, no RTL files given"; exit 1; }
	@( $(call reset_x_run,$(RESET_X_DIR),$(RESET_X_RTL)) ) || \
	  { echo "check-reset-x: FAIL, logs in $(RESET_X_DIR)"; exit 1; }

# The same check on a copy of the RTL whose phase_code register has lost its
# reset value. It passes only when the check fails on phase_code.
RESET_X_BAD_DIR = $(CHECKS_DIR)/reset_x_bad
RESET_X_BAD_RTL = $(addprefix $(RESET_X_BAD_DIR)/rtl/,$(notdir $(RESET_X_RTL)))

check-reset-x-bad: $(TIMED_CELLS)
	rm -rf $(RESET_X_BAD_DIR)
	mkdir -p $(RESET_X_BAD_DIR)/rtl
	cp $(RESET_X_RTL) $(RESET_X_BAD_DIR)/rtl/
	sed -i "/phase_code <= 8'h80;/d" $(RESET_X_BAD_DIR)/rtl/phase_tx.sv
	! cmp -s $(filter %/phase_tx.sv,$(RESET_X_RTL)) $(RESET_X_BAD_DIR)/rtl/phase_tx.sv
	@if ( $(call reset_x_run,$(RESET_X_BAD_DIR),$(RESET_X_BAD_RTL)) ); then \
	  echo "check-reset-x-bad: FAIL, the check passed RTL without the phase_code reset"; exit 1; fi
	grep -q '^phase_code: unknown' $(RESET_X_BAD_DIR)/sim.log
	@echo "check-reset-x-bad: PASS, the reset check failed on phase_code"

# SCAN FLUSH
# $(1) is the log folder, $(2) the netlist and $(3) the chain list. Exits 0
# only on the bench's PASS line.
define scan_run
mkdir -p $(1); \
rm -f $(1)/sim.log $(1)/chains.args; \
test -f $(2) || { echo "no netlist at $(2)"; exit 1; }; \
python3 tests/scan/chain_args.py $(3) --out $(1)/chains.args || exit 1; \
$(SIMULATE) --top scan_flush_tb $(SIM_TESTS)/scan/scan_flush_tb.sv $(2) $(CELL_MODELS) $(SRAM_MODELS) \
  -f $(1)/chains.args > $(1)/sim.log 2>&1; \
status=$$?; \
grep -E '^(chain|SCAN FLUSH|ERROR)' $(1)/sim.log; \
test $$status -eq 0 && grep -q '^SCAN FLUSH PASS' $(1)/sim.log
endef

SCAN_NETLIST ?= $(or $(PNR_DIR),build/pnr)/3_place.v
SCAN_CHAINS ?= $(or $(PNR_DIR),build/pnr)/scan_chains.txt
SCAN_DIR = $(CHECKS_DIR)/scan

check-scan: $(TIMED_CELLS)
	@( $(call scan_run,$(SCAN_DIR),$(SCAN_NETLIST),$(SCAN_CHAINS)) ) || \
	  { echo "check-scan: FAIL, logs in $(SCAN_DIR)"; exit 1; }

# The same check on a copy of the netlist in which one flop of chain 3 is
# bypassed. It passes only when chain 3 comes out exactly one cycle early.
SCAN_BAD_DIR = $(CHECKS_DIR)/scan_bad

check-scan-bad: $(TIMED_CELLS)
	rm -rf $(SCAN_BAD_DIR)
	python3 tests/scan/skip_flop.py $(SCAN_NETLIST) $(SCAN_CHAINS) --chain 3 --position 300 \
	  --out $(SCAN_BAD_DIR)/netlist.v
	@if ( $(call scan_run,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/netlist.v,$(SCAN_CHAINS)) ); then \
	  echo "check-scan-bad: FAIL, the check passed a netlist with a short chain"; exit 1; fi
	@line=$$(grep '^chain 3:' $(SCAN_BAD_DIR)/sim.log); \
	expected=$$(echo "$$line" | sed -n 's/.*expected \([0-9]*\) cycles.*/\1/p'); \
	seen=$$(echo "$$line" | sed -n 's/.*seen \([0-9]*\),.*/\1/p'); \
	test -n "$$expected" && test -n "$$seen" && test $$seen -eq $$((expected - 1)) || \
	  { echo "check-scan-bad: FAIL, chain 3 was not seen one cycle short"; exit 1; }
	@echo "check-scan-bad: PASS, the scan flush saw chain 3 one cycle short"

# NETLIST ELABORATION
# $(1) is a gate netlist of $(TOP). The simulator elaborates it with the
# cell, pad and SRAM models above and runs nothing. It fails on a cell or a
# pin that no model has.
elaborate_netlist = timeout $(CHECK_TIMEOUT) poppy elab --top $(TOP) -nospecify -DFUNCTIONAL --timescale 1ns/1ps \
                    $(1) $(CELL_MODELS) $(SRAM_MODELS)

.DEFAULT_GOAL := $(CHECKS_OUTER_GOAL)
