# BENCH SETTINGS
TB_BUILD   ?= build/tb
TB_THREADS ?= 3
TB_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TB_STDCELL := $(TB_KIT)/sg13g2_stdcell
TB_IO      := $(TB_KIT)/sg13g2_io/verilog/sg13g2_io.v

# Sources, runs and the first clock's period, as design.json gives them
TB_DESIGN  := import json, glob; d = json.load(open("design.json"))
TB_RTL     = $(shell python3 -c '$(TB_DESIGN); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))')
TB_FILES   = $(shell python3 -c '$(TB_DESIGN); print(" ".join(f for p in d["bench"]["files"] for f in sorted(glob.glob(p))))')
TB_TOP     = $(shell python3 -c '$(TB_DESIGN); print(d["bench"]["top"])')
TB_PERIOD  = $(shell python3 -c '$(TB_DESIGN); print("%g" % d["clocks"][0]["period_ns"])')
TB_LIST    := python3 -c '$(TB_DESIGN); print("\n".join(d["bench"]["plusargs"]))'

# A run passes when it exits 0, prints no BENCH FAIL and ends with BENCH PASS.
# Arguments: log file, exit status, run name.
TB_VERDICT = verdict=$$(grep -v -e '^FIGURE ' -e '^- ' -e '^SIGNOFF ' -e '^ *$$' $(1) | tail -n 1); \
  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(1)); \
  if [ $(2) -eq 0 ] && ! grep -q 'BENCH FAIL' $(1) && [ "$$verdict" = "BENCH PASS" ]; then \
    echo "pass  $(3) $${cpu:+($$cpu s)}"; \
  else \
    echo "FAIL  $(3) $${cpu:+($$cpu s)}: $$(grep -m 1 'BENCH FAIL' $(1) || echo "$$verdict")"; failed=1; \
  fi

# VERILATOR
# The kit's sequential UDPs do not simulate in Verilator, so cell models
# made from the Liberty come first and the kit's Verilog fills in the cells
# that Yosys cannot import (the clock gate). Of two modules with one name
# Verilator keeps the first.
TB_V_DIR   := $(TB_BUILD)/verilator
TB_V_BENCH := $(TB_V_DIR)/obj/bench
TB_CELLS   := $(TB_V_DIR)/cells_liberty.v

$(TB_CELLS): $(TB_STDCELL)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
	mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

$(TB_V_BENCH): $(TB_RTL) $(TB_FILES) $(TB_CELLS) design.json
	verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
	  -DFUNCTIONAL -DUNIT_DELAY= --top-module $(TB_TOP) -Itb -Irtl \
	  $(TB_RTL) $(TB_FILES) $(TB_CELLS) $(TB_STDCELL)/verilog/sg13g2_udp.v $(TB_STDCELL)/verilog/sg13g2_stdcell.v $(TB_IO) \
	  --Mdir $(TB_V_DIR)/obj -o bench -j $(TB_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

.PHONY: tb-verilator tb-sim tb-one
tb-verilator: $(TB_V_BENCH)
	@$(TB_LIST) > $(TB_V_DIR)/runs.txt; failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -s ' +=' '___' | sed 's/^_//'); \
	  log=$(TB_V_DIR)/run.$$name.log; \
	  $(TB_V_BENCH) +verilator+seed+1 $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call TB_VERDICT,$$log,$$status,$$name); \
	  total=$$(echo "$$total $$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log)" | awk '{print $$1 + $$2}'); \
	done < $(TB_V_DIR)/runs.txt; \
	echo "cpu in all runs: $$total s"; \
	exit $$failed

# SIMULATOR
# Four states, with the kit's own cell and pad models.
TB_P_DIR := $(TB_BUILD)/sim

$(TB_P_DIR)/files.f: $(TB_RTL) $(TB_FILES) design.json
	mkdir -p $(@D)
	printf '%s\n' $(TB_RTL) $(TB_FILES) $(TB_STDCELL)/verilog/sg13g2_udp.v $(TB_STDCELL)/verilog/sg13g2_stdcell.v $(TB_IO) > $@

TB_POPPY = poppy sim -f $(TB_P_DIR)/files.f --top $(TB_TOP) --timescale 1ns/1ps -DFUNCTIONAL -Itb -Irtl -nospecify \
  --seed 1 --threads 1 --build-threads $(TB_THREADS) --cache $(TB_P_DIR)/cache

tb-sim: $(TB_P_DIR)/files.f
	@$(TB_LIST) > $(TB_P_DIR)/runs.txt; failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -s ' +=' '___' | sed 's/^_//'); \
	  log=$(TB_P_DIR)/run.$$name.log; \
	  $(TB_POPPY) $$args +period_ns=$(TB_PERIOD) > $$log 2>&1; status=$$?; \
	  $(call TB_VERDICT,$$log,$$status,$$name); \
	done < $(TB_P_DIR)/runs.txt; \
	exit $$failed

# One run in either tool: make tb-one TB_RUN="+test=spi +seed=6" TB_TOOL=sim
TB_RUN  ?= +test=workload
TB_TOOL ?= verilator

tb-one: $(if $(filter sim,$(TB_TOOL)),$(TB_P_DIR)/files.f,$(TB_V_BENCH))
	@name=$$(echo "$(TB_RUN)" | tr -s ' +=' '___' | sed 's/^_//'); log=$(TB_BUILD)/one.$$name.log; failed=0; \
	if [ "$(TB_TOOL)" = sim ]; then $(TB_POPPY) $(TB_RUN) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	else $(TB_V_BENCH) +verilator+seed+1 $(TB_RUN) +period_ns=$(TB_PERIOD) > $$log 2>&1; fi; status=$$?; \
	$(call TB_VERDICT,$$log,$$status,$$name); \
	echo "log: $$log"; exit $$failed

# FRAME RESET RUN ON A BAD COPY
# The resets run, which ends with resets inside a frame, on a copy of the
# RTL whose cut-frame mark rst_n does not set. It passes only when the run
# fails on a register that a cut frame wrote.
TB_FRAME_BAD_DIR := $(TB_BUILD)/frame_reset_bad
TB_FRAME_RUN      = $(shell $(TB_LIST) | grep -- '+test=resets ')

.PHONY: tb-frame-reset-bad
tb-frame-reset-bad: $(TB_RTL) $(TB_FILES) tests/faults/spi_mark_never_set.patch design.json
	@test -n "$(TB_FRAME_RUN)" || { echo "tb-frame-reset-bad: design.json lists no resets run"; exit 1; }
	rm -rf $(TB_FRAME_BAD_DIR)
	mkdir -p $(TB_FRAME_BAD_DIR)/rtl
	cp $(filter %/spi_slave.sv,$(TB_RTL)) $(TB_FRAME_BAD_DIR)/rtl/
	patch -s --no-backup-if-mismatch $(TB_FRAME_BAD_DIR)/rtl/spi_slave.sv < tests/faults/spi_mark_never_set.patch
	printf '%s\n' $(filter-out %/spi_slave.sv,$(TB_RTL)) $(TB_FRAME_BAD_DIR)/rtl/spi_slave.sv $(TB_FILES) \
	  $(TB_STDCELL)/verilog/sg13g2_udp.v $(TB_STDCELL)/verilog/sg13g2_stdcell.v $(TB_IO) > $(TB_FRAME_BAD_DIR)/files.f
	poppy sim -f $(TB_FRAME_BAD_DIR)/files.f --top $(TB_TOP) --timescale 1ns/1ps -DFUNCTIONAL -Itb -Irtl -nospecify \
	  --seed 1 --threads 1 --build-threads $(TB_THREADS) --cache $(TB_FRAME_BAD_DIR)/cache \
	  $(TB_FRAME_RUN) +period_ns=$(TB_PERIOD) > $(TB_FRAME_BAD_DIR)/run.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(TB_FRAME_BAD_DIR)/run.log; then \
	  echo "tb-frame-reset-bad: FAIL, the run passed with the mark never set"; exit 1; fi
	grep -m 3 '^BENCH FAIL resets at .* at reset (0x[0-9a-f]*): expected' $(TB_FRAME_BAD_DIR)/run.log
	@echo "tb-frame-reset-bad: PASS, the run saw registers written by frames cut by reset"

# WRITE CHECK ON A BAD COPY
# The memreset run on a copy of the RTL whose ring port registers are
# cleared by rst_n itself. It passes only when the memory models fail a ring
# write's address hold or setup.
TB_BAD_DIR := $(TB_BUILD)/memreset_bad
TB_BAD_RTL  = $(addprefix $(TB_BAD_DIR)/rtl/,$(notdir $(TB_RTL)))

.PHONY: tb-memreset-bad
tb-memreset-bad:
	rm -rf $(TB_BAD_DIR)
	mkdir -p $(TB_BAD_DIR)/rtl
	cp $(TB_RTL) $(TB_BAD_DIR)/rtl/
	sed -i 's/always_ff @(posedge port_clk) begin/always_ff @(posedge port_clk or negedge rst_n) begin/; s/if (!rst_mem_n) begin/if (!rst_n) begin/' \
	  $(TB_BAD_DIR)/rtl/ring_writer.sv
	! cmp -s $(filter %/ring_writer.sv,$(TB_RTL)) $(TB_BAD_DIR)/rtl/ring_writer.sv
	printf '%s\n' $(TB_BAD_RTL) $(TB_FILES) $(TB_STDCELL)/verilog/sg13g2_udp.v $(TB_STDCELL)/verilog/sg13g2_stdcell.v $(TB_IO) \
	  > $(TB_BAD_DIR)/files.f
	poppy sim -f $(TB_BAD_DIR)/files.f --top $(TB_TOP) --timescale 1ns/1ps -DFUNCTIONAL -Itb -nospecify \
	  --seed 1 --threads 1 --build-threads $(TB_THREADS) --cache $(TB_BAD_DIR)/cache \
	  +test=memreset +seed=12 +period_ns=$(TB_PERIOD) > $(TB_BAD_DIR)/run.log 2>&1 || true
	@grep -q 'BENCH FAIL sram .*u_ring0.* A_ADDR changed' $(TB_BAD_DIR)/run.log || \
	  { echo "tb-memreset-bad: FAIL, no ring write torn by the clear, log in $(TB_BAD_DIR)"; exit 1; }
	@echo "tb-memreset-bad: PASS, the write check failed on ring port registers cleared by rst_n"

# FIT-CONSTANT RESET RUN ON A BAD COPY
# The memreset run in the simulator on a copy of the RTL whose write buffer
# addresses the fit-constant macro with the host's word address. It passes
# only when the run fails on fit-constant word 0 or on a write to the fit
# macro, and on nothing else. make ECO=1 and make PART=16 run it on their
# patched sources.
TB_FIT_BAD_DIR     = $(BUILD)/tb/fit_reset_bad
TB_FIT_BAD_FAULT  := tests/faults/fit_buffer_host_address.patch
TB_FIT_BAD_DESIGN  = import json, glob; d = json.load(open("$(DESIGN)"))
TB_FIT_BAD_SOURCES = $(if $(filter 16,$(PART)),$(PART16_SRC)/patched,$(if $(filter 1,$(ECO)),$(ECO_SRC)/patched))
TB_FIT_BAD_LINES  := fit-constant word 0 after a reset|fit word at 0x2000 after the sweep|^BENCH FAIL sram [^ ]*u_fit
TB_FIT_BAD_TIMEOUT ?= 600

.PHONY: tb-fit-reset-bad
tb-fit-reset-bad: $(TB_FIT_BAD_FAULT) $(TB_FIT_BAD_SOURCES)
	rm -rf $(TB_FIT_BAD_DIR)
	mkdir -p $(TB_FIT_BAD_DIR)/rtl
	cp $$(python3 -c '$(TB_FIT_BAD_DESIGN); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))') $(TB_FIT_BAD_DIR)/rtl/
	cp $(TB_FIT_BAD_DIR)/rtl/mem_access.sv $(TB_FIT_BAD_DIR)/mem_access.orig
	patch -s --no-backup-if-mismatch $(TB_FIT_BAD_DIR)/rtl/mem_access.sv < $(TB_FIT_BAD_FAULT)
	! cmp -s $(TB_FIT_BAD_DIR)/mem_access.orig $(TB_FIT_BAD_DIR)/rtl/mem_access.sv
	{ ls $(TB_FIT_BAD_DIR)/rtl/*.sv; \
	  python3 -c '$(TB_FIT_BAD_DESIGN); print("\n".join(f for p in d["bench"]["files"] for f in sorted(glob.glob(p))))'; \
	  echo $(TB_STDCELL)/verilog/sg13g2_udp.v $(TB_STDCELL)/verilog/sg13g2_stdcell.v $(TB_IO) | tr ' ' '\n'; } > $(TB_FIT_BAD_DIR)/files.f
	python3 -c '$(TB_FIT_BAD_DESIGN); print([r for r in d["bench"]["plusargs"] if r.split()[0] == "+test=memreset"][0])' \
	  > $(TB_FIT_BAD_DIR)/run.txt
	timeout $(TB_FIT_BAD_TIMEOUT) poppy sim -f $(TB_FIT_BAD_DIR)/files.f \
	  --top $$(python3 -c '$(TB_FIT_BAD_DESIGN); print(d["bench"]["top"])') --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	  --seed 1 --threads 1 --build-threads $(TB_THREADS) --cache $(TB_FIT_BAD_DIR)/cache $$(cat $(TB_FIT_BAD_DIR)/run.txt) \
	  +period_ns=$$(python3 -c '$(TB_FIT_BAD_DESIGN); print("%g" % d["clocks"][0]["period_ns"])') > $(TB_FIT_BAD_DIR)/run.log 2>&1 || true
	@if grep -q '^BENCH PASS' $(TB_FIT_BAD_DIR)/run.log; then \
	  echo "tb-fit-reset-bad: FAIL, the run passed with the buffer on the host's address"; exit 1; fi
	@grep -E '$(TB_FIT_BAD_LINES)' $(TB_FIT_BAD_DIR)/run.log | grep -m 3 '^BENCH FAIL' || \
	  { echo "tb-fit-reset-bad: FAIL, no failure on fit-constant word 0, log in $(TB_FIT_BAD_DIR)"; exit 1; }
	@if grep '^BENCH FAIL' $(TB_FIT_BAD_DIR)/run.log | grep -v -E '$(TB_FIT_BAD_LINES)|^BENCH FAIL memreset: [0-9]+ failures in'; then \
	  echo "tb-fit-reset-bad: FAIL, the run also failed on the lines above, log in $(TB_FIT_BAD_DIR)"; exit 1; fi
	@echo "tb-fit-reset-bad: PASS, the run failed on fit-constant word 0 with the buffer on the host's address"
