# Sarod-BPM

Sarod-BPM is a beam-position processor for a four-electrode stripline
pickup. Two dual-channel 12-bit ADCs deliver the electrode signals at
50 MSPS on DDR buses; for every bunch the chip correlates the electrode sum
against 64 sub-sample template phases, fits each electrode's amplitude and
baseline, and drives an 8-bit code for the board's sampling-clock delay
line. It is one IHP SG13G2 chip with 68 pads in an 80-lead QFP, a 100 MHz
core clock, about 35,000 cells and eight single-port SRAMs.

Release 1.1 is commit b25e65e: from a clean checkout and an empty build
folder, `make signoff` ended with SIGNOFF PASS and every project check
passing, the sign-off command's release bars passed on the same layout,
and `make handoff` built and read back every hand-off view (run 12). It
times every corner of the flow on parasitics scaled as sign-off scales
them, times the function mode on functional paths only, applies a tester
timing set in shift and capture, adds decap cells and leaves the
abstract's bond pad pins open. Release 1.0 (commit 0e91e3f, run 11) had
setup +0.552 ns, hold +0.025 ns, 1,101 hold buffers, no decap and
0.25% static drop.

![routed chip](doc/sarod_routed.png)

The routed chip (run 12): the template, fit and result macros in column
A, the four post-mortem ring macros in column B, the gap between them
that carries the clock trunk, the port registers beside their pads, the
keep-out at the core's northeast corner and the pad
ring with its bond pads. The placed picture is doc/sarod_placed.png.

## Targets and results

Figures are from run 12, the release 1.1 run at b25e65e, which gave the
same layout and figures as its trial D. Timing is
sign-off's, with extracted parasitics, 5% derates and 0.3 ns setup
uncertainty, in all three modes at the slow, typical and fast corners.
Clock figures are the project's clock check on the routed design with
OpenROAD's extraction, scaled by corner as sign-off scales it.

| Target | Limit | Measured |
|---|---|---|
| core clock, all modes and corners | 10 ns | setup +1.311 ns, hold +0.100 ns |
| functional worst setup of `func` | reported | slow +1.311 ns (`u_corr.u_peak.low_value[0]` to `best_value[24]`), typical +3.380 ns and fast +3.899 ns (`u_align.u_sync_start_b_fall.u_stage2` to `u_align.fall_b`) |
| flow against sign-off, 20 worst hold endpoints a mode at the fast corner | reported (`make correlation`) | within 0.001 ns |
| bunch spacing (`bench_bunch_cycles`) | 250 cycles | 250.0 |
| loop latency (`bench_loop_cycles`) | 180 cycles | 154.7 |
| synthesized cells | at most 64,000 (specification's estimate about 32,000) | 34,637 (8 lanes), the planned size |
| SRAMs | 8 | 8 |
| die area, frozen outline | at most 7,640,000 um2 | 2,764 um square, 7,639,696 um2; core 2,037.6 x 2,037.42 um |
| core clock insertion | 3.5 ns | 2.09 to 2.60 ns (slow), 0.89 to 1.06 ns (fast) |
| skew per domain with SRAM pins | 0.6 ns | 0.508 ns worst (core_clk, slow) |
| insertion at every SRAM clock pin, per corner | reported | `runs/clock_report.rst` |
| hold buffers | under 8% of cell area | 1,025 cells, 1.64% |
| decap | sized in the plan, 1.3 nF | 38,029 cells, 467,524 um2, 1,300 pF |
| static IR drop | 3% per rail | 0.23% (2.49 mV) at 19.3 mW |
| DRC, LVS, antennas (sign-off) | clean | clean |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | met |
| gate-level simulation, both netlists | pass | 20 of 20 |
| scan flush, 8 chains, routed netlist | pass | pass, 759 to 760 flops a chain |
| four-state reset check | no unknown control output | pass |
| coverage | 90% of lines and branches | 99.6% lines, 99.4% branches |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks |
| release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS |

## Hand-off views

`make handoff` writes them under `build/handoff/` from the signed-off
layout, reads each back with the tool that will consume it, and lists
them with their checksums and the commit in `MANIFEST.txt`. They are
not committed. *Sarod-BPM integration notes* (`doc/integration.rst`) say
how they are made and what sign-off covered.

| View | File |
|---|---|
| GDS with seal ring and fill | `gds/sarod_chip.gds` |
| LEF abstract, bond pad pins by signal, open from above | `lef/sarod_chip.lef` |
| Liberty at the slow, typical and fast corners, with the die's area | `lib/sarod_chip_<corner>.lib` |
| routed netlist, without and with supplies and physical cells | `verilog/sarod_chip.v`, `verilog/sarod_chip_pg.v` |
| SPEF that sign-off timed, per corner | `spef/sarod_chip_<corner>.spef` |
| SDC of `func`, `shift` and `capture` with propagated clocks | `sdc/sarod_chip_<mode>.sdc` |
| clock report, with insertion at every SRAM clock pin per corner | `clock_report.rst` |
| pad and bond list | `pads.rst`, generated into `doc/pads.rst` |

The SPI register map is *Sarod-BPM interface* (`doc/interface.rst`),
held to the RTL by `make check-register-map`.

## What is closed and what is open

The RTL is frozen at commit 9c975c0 (see the plan's RTL freeze section).
A later RTL change needs a reason from a report, a review finding or a
failing test.

Closed:

- the interface specification with the register map, the plan with its
  derived sizes, the review table, the integration notes and the pad list
  (`doc/`)
- the RTL of every unit at full size, with 8 macros
- the reference model and its generated cases, the testbench
- the whole flow from synthesis to GDS with pad ring, seal ring and fill,
  scan stitched in eight chains, the core clock tree built as planned,
  the forwarded ports' registers beside their pads, and a routed ECO stage
  for slew, load and hold
- the whole sign-off and the release bars (run 12), and the hand-off views
- the flow's timing correlated with sign-off's at every corner, the
  function mode timed on functional paths only, a tester timing set for
  shift and capture, decap in the core, and an abstract whose bond pad
  pins are open from above (run 12)

Open: nothing stands in `signoff/pending`. Not done, and said so in the
records:

- The units other than the ports' registers are placed freely, not in the
  channels first planned, because held there they lengthened every main
  flow (run 10 and the plan's Unit placement section).
- Dynamic drop is not analysed, so the decap's effect on it is an
  estimate.
- The timing models cover the `func` mode only, and the package's lead
  positions in the pad list model an evenly spaced QFP.
- Eight read-only registers are never written by the testbench, so their
  "writes ignored" is untested.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests and the check of the generated cases,
the sign-off command's lock, design, bench, coverage and mutant checks, the
four-state reset check (and its bad input), the register map check (and
its bad input), then the flow through global placement with its own
checks, the equivalence proof of the placed netlist against the RTL, the
early sign-off of the placed DEF, and the floorplan check. `make signoff`
(outside CI, 32 minutes on 8 threads from an empty build folder in run 12)
builds the chip to GDS, runs the whole sign-off command and then the
project's checks of the routed design: floorplan, keep-out, clocks, hold
buffers, scan flush, reset, pad list, worst paths, the correlation with
sign-off, the ADC capture windows and the hand-off views' read-backs, each
with its bad input. `make handoff` then collects the
views. Other targets: `make place`, `make route`, `make gds`, `make pads`,
`make worst-paths`, `make correlation`, `make decap-capacitance`,
`make tb-verilator`, `make sim-checks`.

`make adc-window` gives the setup and hold time that each ADC data pin
needs at its capturing clock edge, at the slow and fast corners, and the
buffers and delay cells between each ADC data pad and the registers it
reaches. It reads the routed netlist and sign-off's parasitics as they
stand (`ADC_WINDOW_SPEF_slow` and `ADC_WINDOW_SPEF_fast` name other ones)
and writes `build/checks/adc_window/adc_window.rst`.
`make check-adc-window-faults` shows it failing on bad inputs.

The project needs the installed sign-off command `signoff`, Verilator,
OpenROAD, Yosys and KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, and the
synthesis, place-and-route, simulation and equivalence tools named in
`tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `sarod_chip` |
| `tb/` | the self-checking testbench and SRAM models |
| `model/`, `tests/` | reference model, vector generator and generated cases, own checks |
| `constraints/` | SDC for the `func`, `shift` and `capture` modes |
| `flow/` | the Tcl flow library, a file per stage |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | interface specification, plan, review table, integration notes, pad list, pictures |
| `runs/` | run table and records |
| `tools/` | everything specific to the tools, with their versions |
