# MUTANT PROOFS
# A survivor of a mutant draw in the SPI slave is written into a copy of
# the slave by its patch in tests/mutants, synthesized, and proved equal to
# the unchanged RTL from reset. The synthesis of the copy is proved against
# its own RTL as well, so that the two proofs join. Each has a bad patch
# that must fail the first proof. The SPI slave is the same in every
# configuration.
MUTANT_DIR = $(PART16_DIR)/mutants
MUTANT_PATCHES = $(PART16_SRC)/tests/mutants
MUTANT_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_THREADS ?= 3

# $(1) is the job file, $(2) and $(3) the reference and the netlist, $(4)
# the report name. The slave's cut-frame mark has both a set and a clear,
# and its clear is a gate of rst_n and chip select that synthesis builds
# otherwise than the reference, so the control rule is off: glitches on
# the slave's resets are not looked for, and the proof compares states
# and outputs only.
define mutant_job
	{ echo "input_paths:"; \
	  echo "  - ['in/$(2).v', 'in/$(2).v.boxes']"; \
	  echo "  - ['in/$(3).v', 'in/$(2).v.boxes']"; \
	  echo "verilog_design1_top: 'spi_slave'"; \
	  echo "verilog_design2_top: 'spi_slave'"; \
	  echo "liberty_files: ['$(MUTANT_LIB)']"; \
	  echo "mode: reset"; \
	  echo "reset: {rst_n: 0}"; \
	  echo "reset_cycles: 2"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk_spi']"; \
	  echo "control_rule: off"; \
	  echo "budget_wall_s: 600"; \
	  echo "threads: $(MUTANT_THREADS)"; \
	  echo "report_json: $(4).json"; \
	  echo "log_file: $(4).log"; \
	} > $(1)
endef

# $(1) is the folder, $(2) the patch and $(3) the folder of the sources,
# the 16-lane part's copy unless given. Leaves the exit code of each proof
# in mutant.status and synthesis.status.
define spi_mutant_proof
	rm -rf $(1)
	mkdir -p $(1)/in $(1)/copy/rtl
	cp $(or $(3),$(PART16_SRC))/rtl/spi_slave.sv $(1)/copy/rtl/
	patch -p1 -s -d $(1)/copy --no-backup-if-mismatch < $(2)
	$(REFERENCE) --top spi_slave --lib $(MUTANT_LIB) -o $(1)/in/original.v \
	  $(or $(3),$(PART16_SRC))/rtl/spi_slave.sv $(or $(3),$(PART16_SRC))/rtl/sync_cell.sv > $(1)/original.log 2>&1
	$(REFERENCE) --top spi_slave --lib $(MUTANT_LIB) -o $(1)/in/copy.v \
	  $(1)/copy/rtl/spi_slave.sv $(or $(3),$(PART16_SRC))/rtl/sync_cell.sv > $(1)/copy.log 2>&1
	TMPDIR=/tmp gatesyn --top spi_slave --lib $(MUTANT_LIB) --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	  --same-polarity --threads $(MUTANT_THREADS) -o $(1)/in/netlist.v \
	  $(1)/copy/rtl/spi_slave.sv $(or $(3),$(PART16_SRC))/rtl/sync_cell.sv > $(1)/synthesis.log 2>&1
	$(call mutant_job,$(1)/mutant.yaml,original,netlist,mutant_proof)
	$(call mutant_job,$(1)/synthesis.yaml,copy,netlist,synthesis_proof)
	cd $$(realpath $(1)) && { eqcheck --config mutant.yaml > mutant.out 2>&1; echo $$? > mutant.status; }
	cd $$(realpath $(1)) && { eqcheck --config synthesis.yaml > synthesis.out 2>&1; echo $$? > synthesis.status; }
	@grep -h 'Verdict' $(1)/mutant.out $(1)/synthesis.out | sed 's/.*Verdict: //' | cut -c1-160
endef

.PHONY: check-mutant-spi-fill check-mutant-spi-fill-bad

check-mutant-spi-fill: $(PART16_SRC)/patched
	$(call spi_mutant_proof,$(MUTANT_DIR)/spi_fill,$(MUTANT_PATCHES)/spi_fill.patch)
	test "$$(cat $(MUTANT_DIR)/spi_fill/mutant.status)" = 0
	test "$$(cat $(MUTANT_DIR)/spi_fill/synthesis.status)" = 0

check-mutant-spi-fill-bad: $(PART16_SRC)/patched
	$(call spi_mutant_proof,$(MUTANT_DIR)/spi_miso_early,$(MUTANT_PATCHES)/spi_miso_early.patch)
	test "$$(cat $(MUTANT_DIR)/spi_miso_early/mutant.status)" = 1
	test "$$(cat $(MUTANT_DIR)/spi_miso_early/synthesis.status)" = 0

# Survivor 105 of release 1.1's draw and of the 16-lane part's: the cut-frame
# mark taken out of the read load. In a frame cut by a reset no read was
# issued, so the load takes zeros where the shift register would take MOSI,
# and neither reaches a port before chip select rises. The bad patch takes
# the mark out of the read request instead, which a cut frame then issues.
SPI_CUT_DIR = $(BUILD)/mutants
SPI_CUT_SOURCES = $(if $(filter 16,$(PART)),$(PART16_SRC),$(if $(filter 1,$(ECO)),$(ECO_SRC),.))

.PHONY: check-mutant-spi-cut check-mutant-spi-cut-bad

check-mutant-spi-cut:
	$(call spi_mutant_proof,$(SPI_CUT_DIR)/spi_cut_read_load,tests/mutants/spi_cut_read_load.patch,$(SPI_CUT_SOURCES))
	test "$$(cat $(SPI_CUT_DIR)/spi_cut_read_load/mutant.status)" = 0
	test "$$(cat $(SPI_CUT_DIR)/spi_cut_read_load/synthesis.status)" = 0

check-mutant-spi-cut-bad:
	$(call spi_mutant_proof,$(SPI_CUT_DIR)/spi_cut_read_addr,tests/mutants/spi_cut_read_addr.patch,$(SPI_CUT_SOURCES))
	test "$$(cat $(SPI_CUT_DIR)/spi_cut_read_addr/mutant.status)" = 1
	test "$$(cat $(SPI_CUT_DIR)/spi_cut_read_addr/synthesis.status)" = 0
