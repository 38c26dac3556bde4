# WINDOW-FREE TIME
# The bench's sustained run with a monitor bound into sarod_core from
# tests/window_free. It runs from the top of the checkout in every
# configuration, because the patched benches read their cases there.
WINDOW_FREE_DIR     = $(BUILD)/window_free
WINDOW_FREE_BAD_DIR = $(BUILD)/window_free_bad
WINDOW_FREE_MONITOR := tests/window_free/window_free_monitor.sv
WINDOW_FREE_FAULT   := tests/faults/window_release_late.patch
WINDOW_FREE_LANES    = $(if $(filter 16,$(PART)),16,8)
WINDOW_FREE_THREADS ?= 3
WINDOW_FREE_TIMEOUT ?= 600
WINDOW_FREE_SOURCES  = $(if $(filter 16,$(PART)),$(PART16_SRC)/patched,$(if $(filter 1,$(ECO)),$(ECO_SRC)/patched))

WINDOW_FREE_DESIGN = import json, glob; d = json.load(open("$(DESIGN)"))
WINDOW_FREE_KIT    = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# $(1) is the run folder and $(2) the RTL folder, or empty for the design's
# own RTL. Writes the file list, runs the simulator and judges its log.
define window_free_run
mkdir -p $(1); \
python3 -c '$(WINDOW_FREE_DESIGN); print("\n".join(f for p in d["files"] for f in sorted(glob.glob(p))))' > $(1)/rtl.f; \
python3 -c '$(WINDOW_FREE_DESIGN); print("\n".join(f for p in d["bench"]["files"] for f in sorted(glob.glob(p))))' > $(1)/bench.f; \
test -s $(1)/rtl.f && test -s $(1)/bench.f || { echo "no RTL or bench files in $(DESIGN)"; exit 1; }; \
{ if [ -n "$(2)" ]; then sed 's|.*/|$(2)/|' $(1)/rtl.f; else cat $(1)/rtl.f; fi; \
  cat $(1)/bench.f; \
  echo $(WINDOW_FREE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v; \
  echo $(WINDOW_FREE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v; \
  echo $(WINDOW_FREE_KIT)/sg13g2_io/verilog/sg13g2_io.v; \
  echo $(WINDOW_FREE_MONITOR); } > $(1)/files.f; \
run=$$(python3 -c '$(WINDOW_FREE_DESIGN); print([r for r in d["bench"]["plusargs"] if r.split()[0] == "+test=workload"][0])'); \
period=$$(python3 -c '$(WINDOW_FREE_DESIGN); print("%g" % d["clocks"][0]["period_ns"])'); \
test -n "$$run" && test -n "$$period" || { echo "no workload run or clock period in $(DESIGN)"; exit 1; }; \
timeout $(WINDOW_FREE_TIMEOUT) poppy sim -f $(1)/files.f --top $$(python3 -c '$(WINDOW_FREE_DESIGN); print(d["bench"]["top"])') \
  --timescale 1ns/1ps -DFUNCTIONAL -nospecify --seed 1 --threads 1 --build-threads $(WINDOW_FREE_THREADS) \
  --cache $(1)/cache $$run +period_ns=$$period > $(1)/run.log 2>&1; \
echo $$? > $(1)/status; \
python3 scripts/check_window_free.py --log $(1)/run.log --status $$(cat $(1)/status) --lanes $(WINDOW_FREE_LANES)
endef

.PHONY: window-free window-free-bad

window-free: $(WINDOW_FREE_SOURCES)
	@( $(call window_free_run,$(WINDOW_FREE_DIR),) ) || { echo "log in $(WINDOW_FREE_DIR)/run.log"; exit 1; }

# The same run on a copy of the RTL whose window is released two cycles
# late. It passes only when the check fails on the bound and on nothing
# else that the run can show.
window-free-bad: $(WINDOW_FREE_SOURCES)
	rm -rf $(WINDOW_FREE_BAD_DIR)
	mkdir -p $(WINDOW_FREE_BAD_DIR)/rtl
	cp $$(python3 -c '$(WINDOW_FREE_DESIGN); print(" ".join(f for p in d["files"] for f in sorted(glob.glob(p))))') $(WINDOW_FREE_BAD_DIR)/rtl/
	patch -s --no-backup-if-mismatch $(WINDOW_FREE_BAD_DIR)/rtl/bunch_control.sv < $(WINDOW_FREE_FAULT)
	@if ( $(call window_free_run,$(WINDOW_FREE_BAD_DIR),$(WINDOW_FREE_BAD_DIR)/rtl) ) > $(WINDOW_FREE_BAD_DIR)/check.log; then \
	  cat $(WINDOW_FREE_BAD_DIR)/check.log; echo "window-free-bad: FAIL, the check passed a window released late"; exit 1; fi
	@cat $(WINDOW_FREE_BAD_DIR)/check.log
	@grep -q '^window-free: FAIL, max [0-9]* cycles over the bound' $(WINDOW_FREE_BAD_DIR)/check.log && \
	  test "$$(grep -c '^window-free: FAIL' $(WINDOW_FREE_BAD_DIR)/check.log)" = 1 || \
	  { echo "window-free-bad: FAIL, the check did not fail on the bound alone"; exit 1; }
	@echo "window-free-bad: PASS, the check failed on a window released two cycles late"
