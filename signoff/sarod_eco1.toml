include = ["signoff/sarod.limits.toml"]
design = "build/eco1/src/design.json"

# RELEASE 1.2
# Release 1.1 with the phase code limits. make applies eco/phase_limits.patch
# to a copy of the sources in build/eco1/src, and synthesizes and lays out
# that copy in build/eco1 with release 1.1's flow and settings.
[files]
synth = "build/eco1/synth/sarod_chip.v"
odb = "build/eco1/pnr/6_final_openroad.odb"
gds = "build/eco1/gds/sarod_chip.gds"

# FROZEN
# A board made for release 1.1 takes release 1.2: its ports, pad pin shapes
# and their order, and the outline stay as release 1.1 has them.
[frozen]
start = "build/pnr/6_final_openroad.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.2 goes on release 1.1's board and package"

# DECKS
# The extra rules run on one core and take over an hour on this die. They
# are left out as at a release, which does so above 10,000 cells.
[decks]
extra_rules = false

# CORNERS
# The pads take the I/O Liberty at the same core supply and temperature.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["build/eco1/src/tb/bench_state.sv", "build/eco1/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["build/eco1/src/tb/bench_state.sv", "build/eco1/src/tb/sram_models.sv"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"
model = ["build/eco1/src/tb/bench_state.sv", "build/eco1/src/tb/sram_models.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# CLOCKS
# Capture pulses come from the tester at the shift rate.
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0

# PORTS
# The test program's timing set at the 40 ns test period: inputs driven
# 10 ns after the test clock's rising edge, outputs strobed 10 ns before the
# next one, each edge within 2 ns. Inputs change 8 to 12 ns after the edge,
# and outputs are valid from 12 ns before the next edge until 8 ns before it.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [20.0, 30.0]
output_pct = [20.0, 30.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.macro_pin]]
name = ["pad_res_*/pad", "pad_phase_*/pad", "pad_spi_miso/pad"]
reason = "output pads drive the 10 pF board load, which lies beyond their Liberty limit but within their delay tables"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain, held transparent in function"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the reset synchronizers are bypassed and the tester drives every register's reset directly"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI clock runs only during a frame, so its registers are reset by rst_n directly. A release inside a frame leaves the cut-frame mark set, and the mark blocks every decode of that frame until spi_cs_n rises, so the request toggle, the holding registers and MISO keep their reset values whatever the phase of the release to spi_sck (make check-frame-mark)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through a synchronizer in each clock domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_bunch.resync_hold"]
reason = "an ADC resync asserts both ADC resets at once, and each is released through its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["trigger", "freeze"]
reason = "asynchronous board inputs"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_a.write_gray*", "u_core.u_adc_b.write_gray*"]
reason = "Gray write pointers of the ADC FIFOs"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_a.gen_word*", "u_core.u_adc_b.gen_word*"]
reason = "FIFO words, read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_a.started*", "u_core.u_adc_b.started*"]
reason = "start flags, timestamped on both core clock edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle*", "u_core.u_bridge.ack_toggle*"]
reason = "request and acknowledge toggles between the SPI and core domains"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.hold_*", "u_core.u_bridge.read_hold*"]
reason = "holding registers, stable from their toggle until the other side has taken them"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan chains are swapped in and stitched after the floorplan, and compared in function"

# POWER
[power]
workload = "test=workload"

# MUTANTS
# The change adds a register to reg_file and the limits to phase_servo, and
# wires them through sarod_core. Every other unit below sarod_core, and the
# pad ring's test multiplexers, is release 1.1's exactly and was answered at
# that release's sign-off, so it is simulated as written. A kept module
# holds everything below it, so only the top-most of them are named.
[[mutants.keep]]
module = "adc_capture"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "bunch_control"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "clock_reset"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "correlator"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "fitter"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "mbist"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "mem_access"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "phase_tx"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "result_tx"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "result_writer"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "ring_writer"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "sample_align"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "spi_bridge"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "spi_slave"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "window_buffer"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

[[mutants.keep]]
module = "clock_mux"
reason = "unchanged from release 1.1, whose sign-off drew its mutants"

# GOALS
# The mean arrival at the core registers. The latest register and the SRAM clock
# pins are covered by the project's own clock report.
[[goal]]
figure = "clock_arrival_core_clk_func_slow_1p08V_125C_ns"
max = 3.5
