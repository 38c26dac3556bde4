# Sarod-BPM

Sarod-BPM is a beam-position processor for a four-electrode stripline
pickup. Two dual-channel 12-bit ADCs deliver the electrode signals at
50 MSPS on DDR buses; for every bunch the chip correlates the electrode sum
against 64 sub-sample template phases, fits each electrode's amplitude and
baseline, and drives an 8-bit code for the board's sampling-clock delay
line. It is one IHP SG13G2 chip with 68 pads in an 80-lead QFP, a 100 MHz
core clock, about 35,000 cells and eight single-port SRAMs.

![routed chip](doc/sarod_routed.png)

The routed chip (run 08): the template, fit and result macros in column A,
the four post-mortem ring macros in column B, the keep-out at the core's
northeast corner and the pad ring with its bond pads. The placed picture
is doc/sarod_placed.png.

## Targets and results

Figures are from the runs named, at the commit given. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 0.3 ns setup uncertainty.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| core clock | 10 ns | placed WNS +0.04 ns, TNS 0 (ideal clocks) | runs/01 | ff7cea4 |
| bunch spacing (`bench_bunch_cycles`) | 250 cycles | 250.0 | bench workload | see below |
| loop latency (`bench_loop_cycles`) | 180 cycles | 150.7 | bench workload | see below |
| synthesized cells | about 32,000 planned | 34,621 (8 lanes) | runs/01 | ff7cea4 |
| SRAMs | 8 | 8 | runs/01 | ff7cea4 |
| core at 52% starting utilization | square | 2,037.6 um, die 2,764 um | runs/01 | ff7cea4 |
| global-route overflow after placement | none | 0 | runs/01 | ff7cea4 |
| timing, all three modes, slow and fast (sign-off) | met | setup +1.136 ns, hold +0.042 ns | runs/08 run 4 | 1c685af |
| core clock insertion | 3.5 ns | 1.84 to 2.28 ns (slow) | runs/08 | 1c685af |
| skew per domain with SRAM pins | 0.6 ns | 0.44 ns worst (core_clk, slow) | runs/08 | 1c685af |
| hold buffers | under 8% of cell area | 1.30% | runs/08 | 1c685af |
| static IR drop | 3% per rail | 0.18% (1.9 mV) at 19.2 mW | runs/08 run 2 | 1c685af |
| DRC, LVS, antennas (sign-off) | clean | clean | runs/08 run 4 | 1c685af |
| scan flush, 8 chains, routed netlist | pass | pass | runs/08 | 1c685af |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | CI sign-off run | 2a2e85d |
| gate-level simulation | pass | fails in the sign-off check, traced to a lost edge in its Verilator (pending, tool) | runs/08 | 1c685af |
| output slew at the bond pads | 2.5 ns | 2.81 ns, 23 pins | runs/08 run 4 | 1c685af |

The bench figures are from the sign-off bench check at commit 2a2e85d.

## What is closed and what is open

Closed:

- the interface specification, the plan with its derived sizes and the
  review table (`doc/`)
- the RTL of every unit at full size, with 8 macros from the first
  synthesis
- the reference model and its generated cases, the testbench
- the flow through placement on the designed floorplan, with scan
  stitched in eight chains, proved equal to the RTL

Also done once, outside CI: clock tree, routing, GDS with seal ring and
fill, and a whole sign-off run (runs/08).

Open (each stands in `signoff/pending` with its figure):

- gate-level simulation: the failure is a lost clear edge in the Verilator that the sign-off command runs, shown by a minimal case; the project simulator passes all runs on both netlists, not yet scripted as an own check
- output slew at the bond pads, with a configuration change not yet rerun
- the locked cell figure (64,000) differs from the specification's 32,000
- the units are not held to their planned channels yet; the placer spreads
  the fitter into the correlator channel (see the plan's Floorplan section)

The design is not signed off.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, then
the flow through global placement with its own checks, the equivalence
proof of the placed netlist against the RTL, the early sign-off of the
placed DEF, and the floorplan check. Other targets: `make place`,
`make tb-verilator`, `make sim-checks`, `make signoff`.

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
