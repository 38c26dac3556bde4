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
	  echo "golden_x: free"; \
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
