# UNIT PROOFS OF THE 16-LANE PART'S X
# Each module of the part's RTL is written as a reference on its own, with
# every other module as a box and the parameters that the part gives it. A
# module whose reference holds an x is synthesized alone and proved equal to
# that reference with x free, from its reset and whatever its inputs and
# boxes do, so no run of the unit shows an x at its ports. Registers are
# kept as in the chip's synthesis, since a register that only a clocked
# clear holds constant would otherwise go without a partner. The reset holds
# the memory port registers' clocked clear too, where a unit has one. A unit
# with the kit's flop with set and clear (the SPI slave's cut-frame mark)
# is proved with the control rule off, as the mutant proofs are, so
# glitches on its resets are not looked for.
ifeq ($(PART),16)
UNIT_PROOF_DIR = $(PART16_DIR)/unit_proofs
UNIT_PROOF_PARAMETERS = LANES=16 TEMPLATE_MACROS=4
UNIT_PROOF_BUDGET = 120
UNIT_PROOF_BAD_PATCH = tests/faults/sarod16_write_target_past_end.patch
EQUIVALENCE_UNITS = $(UNIT_PROOF_DIR)/passed

# $(1) is the folder and $(2) the RTL. Leaves each proved unit's exit code in
# its status file.
define unit_proofs
	rm -rf $(1)
	mkdir -p $(1)
	for source in $(2); do \
	  unit=$$(basename $$source .sv); \
	  mkdir -p $(1)/$$unit/in; \
	  boxes=$$(for other in $(basename $(notdir $(2))); do test $$other = $$unit || echo --blackbox $$other; done); \
	  parameters=$$(for parameter in $(UNIT_PROOF_PARAMETERS); do \
	    grep -qE "^\s*parameter\s+int\s+$${parameter%%=*}\b" $$source && echo -G $$parameter; done); \
	  $(REFERENCE) --top $$unit $$parameters --boxes-by-parameters $$boxes $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    -o $(1)/$$unit/in/reference.v --findings $(1)/$$unit/in/findings.txt $(2) \
	    > $(1)/$$unit/reference.log 2>&1 || { tail -5 $(1)/$$unit/reference.log; exit 1; }; \
	  grep -q '^x ' $(1)/$$unit/in/findings.txt || continue; \
	  TMPDIR=/tmp gatesyn --top $$unit $$parameters --boxes-by-parameters $$boxes $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --same-polarity --registers keep --threads $(THREADS) -o $(1)/$$unit/in/netlist.v $(2) \
	    > $(1)/$$unit/synthesis.log 2>&1 || { tail -5 $(1)/$$unit/synthesis.log; exit 1; }; \
	  clocks=$$(sed -nE "s/^  input (clk[a-z_]*);$$/'\1'/p" $(1)/$$unit/in/reference.v | paste -sd, -); \
	  test -n "$$clocks" && grep -q '^  input rst_n;$$' $(1)/$$unit/in/reference.v || \
	    { echo "$$unit: no clock or no rst_n among its inputs"; exit 1; }; \
	  { echo "input_paths:"; \
	    echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	    echo "verilog_design1_top: '$$unit'"; \
	    echo "verilog_design2_top: '$$unit'"; \
	    echo "liberty_files: [$(foreach lib,$(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)),'$(lib)',)]" | sed 's/,]/]/'; \
	    echo "mode: reset"; \
	    if grep -q '^  input rst_mem_n;$$' $(1)/$$unit/in/reference.v; then \
	      echo "reset: {rst_n: 0, rst_mem_n: 0}"; else echo "reset: {rst_n: 0}"; fi; \
	    if grep -q 'sg13g2_sdfbbp' $$source; then echo "control_rule: off"; fi; \
	    echo "reset_cycles: 2"; \
	    echo "golden_x: free"; \
	    echo "coarse_cells: true"; \
	    echo "clock: [$$clocks]"; \
	    echo "budget_wall_s: $(UNIT_PROOF_BUDGET)"; \
	    echo "threads: $(THREADS)"; \
	    echo "report_json: report.json"; \
	    echo "log_file: proof.log"; \
	  } > $(1)/$$unit/job.yaml; \
	  ( cd $$(realpath $(1)/$$unit) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > status; } ); \
	  echo "$$unit: $$(grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(1)/$$unit/run.log || echo 'no verdict')"; \
	done
endef

.PHONY: unit-proofs check-unit-proofs-bad

unit-proofs: $(UNIT_PROOF_DIR)/passed

$(STAMPS)/unit-proofs: $(RTL) tools/unit_proofs.mk FORCE
	$(call content_stamp,$(UNIT_PROOF_PARAMETERS))

# The write buffer's read past the end must be among the proved units.
$(UNIT_PROOF_DIR)/passed: $(STAMPS)/unit-proofs
	$(call unit_proofs,$(UNIT_PROOF_DIR),$(RTL))
	test -e $(UNIT_PROOF_DIR)/mem_access/status
	for status in $(UNIT_PROOF_DIR)/*/status; do \
	  test "$$(cat $$status)" = 0 || { echo "unit proof failed: $$status"; exit 1; }; \
	done
	touch $@

# A fit write aimed at macro 12 reaches the read past the end, so the write
# buffer's unit must not pass.
check-unit-proofs-bad: $(PART16_SRC)/patched
	rm -rf $(UNIT_PROOF_DIR)-bad
	mkdir -p $(UNIT_PROOF_DIR)-bad/copy
	cp -r $(PART16_SRC)/rtl $(UNIT_PROOF_DIR)-bad/copy/
	patch -p1 -s -d $(UNIT_PROOF_DIR)-bad/copy --no-backup-if-mismatch < $(UNIT_PROOF_BAD_PATCH)
	$(call unit_proofs,$(UNIT_PROOF_DIR)-bad/units,$(addprefix $(UNIT_PROOF_DIR)-bad/copy/rtl/,$(notdir $(RTL))))
	test -e $(UNIT_PROOF_DIR)-bad/units/mem_access/status
	test "$$(cat $(UNIT_PROOF_DIR)-bad/units/mem_access/status)" != 0
	@echo "check-unit-proofs-bad: the write buffer's unit failed on the copy that reaches its read past the end"
else
EQUIVALENCE_UNITS =
endif
