# ECO COMPARISON
# Writes the job that compares the new synthesis, with its new registers
# cut out, against the old one. Registers pair by name, and the points that
# differ are listed without a search for a full proof.
define eco_compare_job
	{ echo "input_paths:"; \
	  echo "  - ['in/new.v', 'in/pads.v']"; \
	  echo "  - ['in/old.v', 'in/pads.v']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(foreach lib,$(filter-out %_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIBS)),'$(lib)',)]" | sed 's/,]/]/'; \
	  echo "registers: paired"; \
	  echo "clock: ['core_clk', 'adc_a_clk', 'adc_b_clk', 'spi_sck']"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "search: points"; \
	  echo "max_reported_differences: 1000"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: compare.log"; \
	} > $(1)
endef

# The comparison ends with 2, no full answer, when points differ, and with 0
# when none does.
ECO_COMPARE_STATUS := 0 2
