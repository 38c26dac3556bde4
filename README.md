# Sarod-BPM

Sarod-BPM is a beam-position processor for a four-electrode stripline
pickup. Two dual-channel 12-bit ADCs deliver the electrode signals at
50 MSPS on DDR buses; for every bunch the chip correlates the electrode sum
against 64 sub-sample template phases, fits each electrode's amplitude and
baseline, and drives an 8-bit code for the board's sampling-clock delay
line. It is one IHP SG13G2 chip with 68 pads in an 80-lead QFP, a 100 MHz
core clock, about 35,000 cells and eight single-port SRAMs.

![placed chip](doc/sarod_placed.png)

The placed chip (run 01): the template, fit and result macros in column A,
the four post-mortem ring macros in column B, the keep-out at the core's
northeast corner and the pad ring with its bond pads.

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
| timing in both modes (after routing) | met | not run yet | | |
| core clock insertion | 3.5 ns | not run yet | | |
| skew per domain with SRAM pins | 0.6 ns | not run yet | | |
| hold buffers | under 8% of cell area | not run yet | | |
| static IR drop | 3% per rail | not run yet | | |
| GDS with seal ring and fill, DRC and LVS | clean | not run yet | | |

## What is closed and what is open

Closed:

- the interface specification, the plan with its derived sizes and the
  review table (`doc/`)
- the RTL of every unit at full size, with 8 macros from the first
  synthesis
- the reference model and its generated cases, the testbench
- the flow through placement on the designed floorplan, with scan
  stitched in eight chains, proved equal to the RTL

Open (each stands in `signoff/pending` with its figure):

- clock tree, routing, GDS and a full sign-off run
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
