# SYNTHESIS
# The script reads its inputs from the environment that the Makefile exports.
SYNTHESIZE = TMPDIR=/tmp gatesyn tools/synth.tcl
REFERENCE = TMPDIR=/tmp gatesyn ref --threads $(THREADS)

# PLACE AND ROUTE
# Flow scripts take OpenROAD's commands.
PLACE_ROUTE = laypnr -exit

# The router names the buffers that its hold repair inserts holdN.
HOLD_BUFFER_NAMES = ^hold[0-9]+$$

# EQUIVALENCE
EQUIVALENCE = eqcheck

# The checker reads no specify block, so the pads get plain models of their
# function here. As boxes they would cut the held test_mode off the logic.
define pad_models
	{ echo "module sg13g2_IOPadIn (input pad, output p2c);"; \
	  echo "  assign p2c = pad;"; \
	  echo "endmodule"; \
	  echo "module sg13g2_IOPadOut16mA (output pad, input c2p);"; \
	  echo "  assign pad = c2p;"; \
	  echo "endmodule"; \
	  for supply in Vdd Vss IOVdd IOVss; do \
	    echo "module sg13g2_IOPad$$supply ();"; \
	    echo "endmodule"; \
	  done; \
	} > $(1)
endef

# The 16-lane part's write buffer reads function_use[buffer_target] with a
# 4-bit index into 10 entries, which the reference holds as x. With x free,
# the checker proves the placed netlist only after a search of 1,258 to
# 2,021 s for the relation that keeps the index below 10, so the part's job
# takes every x of the reference as a value that serves. The unit proofs in
# unit_proofs.mk then show, with x free, that no unit's ports ever see one.
EQUIVALENCE_X = $(if $(filter 16,$(PART)),dont_care,free)

# Writes the job for a netlist of the flow against the RTL. Scan is held off,
# and test_mode is held low so that res_data shows the function and not the
# end of a scan chain.
define equivalence_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes', 'in/pads.v']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes', 'in/pads.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "mode: replace"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 4"; \
	  echo "unset_registers: chosen_after_reset"; \
	  echo "golden_x: $(EQUIVALENCE_X)"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'adc_a_clk', 'adc_b_clk', 'spi_sck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: equivalence.log"; \
	} > $(1)
endef

# Runs the job in $(1) on the netlist in its in/ folder and fails unless the
# exit code is $(2): 0 for equivalent, 1 for a difference shown at a pin.
define equivalence_case
	$(call equivalence_job,$(1)/job.yaml)
	cd $$(realpath $(1)) && { $(EQUIVALENCE) --config job.yaml > run.log 2>&1; echo $$? > status; }
	@echo "$(notdir $(1)): exit $$(cat $(1)/status), $$(grep -o 'Verdict: [A-Z-]*' $(1)/run.log || echo 'no verdict')"
	test "$$(cat $(1)/status)" = $(2)
endef

# TOOL CHECK
tools-check:
	@for tool in gatesyn laypnr eqcheck poppy; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@laypnr -version 2>&1 | grep -v generated-by | head -1
	@eqcheck --version | head -1

.PHONY: tools-check

-include $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
