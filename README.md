# Sarod-BPM

Sarod-BPM is a beam-position processor for a four-electrode stripline
pickup. Two dual-channel 12-bit ADCs deliver the electrode signals at
50 MSPS on DDR buses; for every bunch the chip correlates the electrode sum
against 64 sub-sample template phases, fits each electrode's amplitude and
baseline, and drives an 8-bit code for the board's sampling-clock delay
line. It is one IHP SG13G2 chip with 68 pads in an 80-lead QFP, a 100 MHz
core clock, about 35,000 cells and eight single-port SRAMs.

![routed chip](doc/sarod_routed.png)

The routed chip (run 09): the template, fit and result macros in column A,
the four post-mortem ring macros in column B, the keep-out at the core's
northeast corner and the pad ring with its bond pads. The placed picture
is doc/sarod_placed.png.

## Targets and results

Figures are from the runs named, at the commit given. Timing is sign-off's,
with extracted parasitics, 5% derates and 0.3 ns setup uncertainty, in all
three modes at the slow, typical and fast corners. Run 09 run 4 is the
layout of run 3 with the final bench, and it measured every layout figure
again with the same result.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, all modes and corners | 10 ns | setup +0.774 ns, hold +0.050 ns | runs/09 run 4 | 6f3681f |
| bunch spacing (`bench_bunch_cycles`) | 250 cycles | 250.0 | runs/09 run 4 | 6f3681f |
| loop latency (`bench_loop_cycles`) | 180 cycles | 154.7 | runs/09 run 4 | 6f3681f |
| synthesized cells | at most 64,000 (specification's estimate about 32,000) | 34,637 (8 lanes), the planned size | runs/09 | c1e88fd |
| SRAMs | 8 | 8 | runs/09 | c1e88fd |
| core at 52% starting utilization, frozen | square | 2,037.6 x 2,037.42 um, die 2,764 um (7,639,696 um2) | runs/09 | b9e5056 |
| core clock insertion | 3.5 ns | 1.76 to 2.21 ns (slow), 0.77 to 1.02 ns (fast) | runs/09 run 4 | 6f3681f |
| skew per domain with SRAM pins | 0.6 ns | 0.447 ns worst (core_clk, slow) | runs/09 run 4 | 6f3681f |
| hold buffers | under 8% of cell area | 926 cells, 1.50% | runs/09 run 4 | 6f3681f |
| static IR drop | 3% per rail | 0.20% (2.1 mV) at 19.5 mW | runs/09 run 4 | 6f3681f |
| DRC, LVS, antennas (sign-off) | clean | clean | runs/09 run 4 | 6f3681f |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | met | runs/09 run 4 | 6f3681f |
| gate-level simulation, both netlists | pass | 20 of 20 | runs/09 run 4 | 6f3681f |
| scan flush, 8 chains, routed netlist | pass | pass, 759 to 760 flops a chain | runs/09 run 4 | 6f3681f |
| four-state reset check | no unknown control output | pass | runs/09 run 4 | 6f3681f |
| coverage | 90% of lines and branches | 99.6% lines, 99.4% branches | runs/09 run 4 | 6f3681f |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | runs/09 run 4 | 6f3681f |
| whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | runs/09 run 4 | 6f3681f |
| release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 30 checks, record matched | runs/09 | b893bb6 |

## What is closed and what is open

The RTL is frozen at commit 9c975c0 (see the plan's RTL freeze section).
A later RTL change needs a reason from a report, a review finding or a
failing test.

Closed:

- the interface specification, the plan with its derived sizes and the
  review table (`doc/`)
- the RTL of every unit at full size, with 8 macros
- the reference model and its generated cases, the testbench
- the whole flow from synthesis to GDS with pad ring, seal ring and fill,
  with scan stitched in eight chains and a routed ECO stage
- the whole sign-off: `make signoff` ended with SIGNOFF PASS and every
  project check passing (runs/09 run 4)

Open (each stands in `signoff/pending`):

- the units are not held to their planned channels; the placer spreads
  the fitter into the correlator channel (see the plan's Floorplan section)

The design is signed off by the sign-off command at commit 6f3681f. The
open row is the project's own and is not a check of the command.
Hold at the fast corner is +0.050 ns at sign-off, with no hold repair
after routing.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests and the check of the generated cases,
the sign-off command's lock, design, bench, coverage and mutant checks, the
four-state reset check (and its bad input), then the flow through global
placement with its own checks, the equivalence proof of the placed netlist
against the RTL, the early sign-off of the placed DEF, and the floorplan
check. `make signoff` (outside CI, about 45 minutes on 8 threads from an
empty build folder) builds the chip to GDS, runs the whole sign-off
command and then the project's checks of the routed design. Other
targets: `make place`, `make route`, `make gds`, `make tb-verilator`,
`make sim-checks`.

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
| `doc/` | specification, plan, review table, pictures |
| `runs/` | run table and records |
| `tools/` | everything specific to the tools, with their versions |
