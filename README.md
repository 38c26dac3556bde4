# Sarod-BPM

Sarod-BPM is a beam-position processor for a four-electrode stripline
pickup. Two dual-channel 12-bit ADCs deliver the electrode signals at
50 MSPS on DDR buses; for every bunch the chip correlates the electrode sum
against 64 sub-sample template phases, fits each electrode's amplitude and
baseline, and drives an 8-bit code for the board's sampling-clock delay
line. It is one IHP SG13G2 chip with 68 pads in an 80-lead QFP, a 100 MHz
core clock, about 35,000 cells and eight single-port SRAMs, and a second
part with 16 correlator lanes and ten SRAMs in the same package.

Release 2.0 is commit ff6c84a (run 19). It adds the 16-lane part, top
cell `sarod16_chip`, and keeps releases 1.1 and 1.2 as they were. From a
clean checkout and an empty build folder, one `make signoff` built all
three layouts and `make handoff` built both parts' hand-off views:

- release 1.1 and release 1.2 gave SIGNOFF PASS again with every
  recorded figure equal to run 13's and every project check passing, and
  release 1.2 passed its release bars (`--release`, 31 checks);
- the 16-lane part gave SIGNOFF PASS on `signoff/sarod16.toml` (30
  checks) and every project check passed but the proof of its placed
  netlist, which gave no answer in its 1,800 s budget with two sign-offs
  beside it. make therefore stopped before the part's release bars, which
  were started by hand on the same layout and passed them: SIGNOFF PASS with `--release` (31 checks, its record compared). The
  proof, run again in the same build folder with 3,600 s, passed in
  2,021 s, and 3,600 s is now the part's budget;
- the layouts, clock reports and sign-off records are byte for byte those
  of run 18, the first release 2.0 run.

See [the 16-lane part](#the-16-lane-part-release-20) below. Later commits
add `make port-slacks`, the part's port table in the integration notes,
the 3,600 s budget, which only the project's proof reads, and the
records; none changes what the flow or the sign-off command reads. CI (`.ci/run`, the test command below) passed at
ff6c84a in 2,078 s.

Release 1.2 is commit c8bb6e2. It adds the register `PHASE_LIMITS`
(0x14), which keeps the servo's `phase_code` between programmable limits,
and it was made as a functional ECO on release 1.1's routed database, not
as a new layout. From a clean checkout and an empty build folder, `make
signoff` built release 1.1 and signed it off with its figures unchanged,
then applied the ECO and signed it off: SIGNOFF PASS on
`signoff/sarod.toml` and on `signoff/sarod_eco1.toml`, every project check
passing on both layouts, and the release bars passing on the ECO's
configuration. `make handoff` built and read back every view of the ECO's
layout, which is the chip handed over (run 13).

- Release 1.1: commit b25e65e, run 12, setup +1.311 ns, hold +0.100 ns,
  19.33 mW, without `PHASE_LIMITS`.
- Release 1.0: commit 0e91e3f, run 11, setup +0.552 ns, hold +0.025 ns,
  1,101 hold buffers, no decap.

![ECO cells](doc/sarod_eco1_routed.png)

The part of the core that the ECO changed (run 13), drawn from the routed
DEF: the copied gates in red, repair buffers in orange, the 16 new
registers in yellow and the ECO's filler in blue, among release 1.1's
cells in grey. The servo's cone lies at the lower left and the register
file's at the centre, both between two macros of column A.

![routed chip](doc/sarod_routed.png)

The routed chip (release 1.1, run 12), which the ECO keeps: the template,
fit and result macros in column A, the four post-mortem ring macros in
column B, the gap between them that carries the clock trunk, the port
registers beside their pads, the keep-out at the core's northeast corner
and the pad ring with its bond pads. The placed picture is
doc/sarod_placed.png.

## Targets and results

Figures are from run 13, the release 1.2 run at c8bb6e2. Timing is
sign-off's, with extracted parasitics, 5% derates and 0.3 ns setup
uncertainty, in all three modes at the slow, typical and fast corners.
Clock figures are the project's clock check on the routed design with
OpenROAD's extraction, scaled by corner as sign-off scales it.

| Target | Limit | Measured |
|---|---|---|
| core clock, all modes and corners | 10 ns | setup +0.349 ns, hold +0.100 ns |
| worst setup of `func` | reported | slow +0.349 ns (`u_servo.proportional[2]` to `u_servo.acc[11]`, the new limits), typical +3.381 ns, fast +3.900 ns |
| flow against sign-off | reported (`make correlation`) | within 0.021 ns in every mode and corner, within 0.001 ns on the 60 worst hold endpoints |
| bunch spacing (`bench_bunch_cycles`) | 250 cycles | 250.0 |
| loop latency (`bench_loop_cycles`) | 180 cycles | 154.7 |
| synthesized cells | at most 64,000 (specification's estimate about 32,000) | 34,919 (8 lanes) |
| SRAMs | 8 | 8 |
| die area, frozen outline | at most 7,640,000 um2 | 2,764 um square, 7,639,696 um2; core 2,037.6 x 2,037.42 um |
| ECO: start cells moved | 0 (goal) | 0 |
| ECO: cells added | at most 705 (goal, from the cone in the plan) | 681: 625 gates, 16 registers, 40 repair buffers; 353 cells swept, none resized |
| ECO: frozen kinds | ports, pins, pin order, outline, placement, clock tree | unchanged but for the listed exceptions |
| core clock insertion | 3.5 ns | 2.09 to 2.60 ns (slow), 0.89 to 1.07 ns (fast) |
| skew per domain with SRAM pins | 0.6 ns | 0.507 ns worst (core_clk, slow) |
| insertion at every SRAM clock pin, per corner | reported | `runs/clock_report.rst` |
| hold buffers | under 8% of cell area | 1,025 cells, 1.63% |
| decap | sized in the plan, 1.3 nF | 38,029 cells, 467,524 um2, 1,300 pF (none taken out by the ECO) |
| static IR drop | 3% per rail | 0.23% (2.50 mV) at 19.4 mW |
| DRC, LVS, antennas (sign-off) | clean | clean |
| slew, capacitance, fanout (sign-off) | Liberty and SDC limits | met |
| gate-level simulation, both netlists | pass | 22 of 22 items |
| scan flush, 8 chains, routed netlist | pass | pass, 759 to 765 flops a chain |
| four-state reset check | no unknown control output | pass |
| coverage | 90% of lines and branches | 99.65% lines, 99.39% branches |
| mutants, drawn from the changed units | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 |
| whole sign-off, release 1.1 and release 1.2 | SIGNOFF PASS | SIGNOFF PASS, both |
| release bars (`--release`) on release 1.2 | SIGNOFF PASS | SIGNOFF PASS |

## The 16-lane part (release 2.0)

The 16-lane part is a second chip built and signed off from the same
checkout: release 1.2 with `LANES` = 16, four template macros (10 SRAMs in
all), one bunch per 186 cycles and a loop of at most 116 cycles, with the
8-lane part's pads in the same order and package. make applies
`sarod16/sources.patch` to a copy of release 1.2's sources
(`build/sarod16/src`), and `make PART=16` builds it in `build/sarod16`
with the flow's scripts and its own files in `flow/sarod16`. It decodes
the 8-lane template window onto its four macros, so one template file
loads into either part, and `PART_ID` (0x15) reads 16. Its RTL is frozen
at bce03aa, with an outline of 584 rows: a 2,207.52 um core in a 2,934 um
die (the plan's section on the 16-lane part).

![16-lane routed chip](doc/sarod16_routed.png)

The routed 16-lane part (runs 18 and 19): column A holds templates 0 to 3 around
the two correlator channels and the fit constants over the fitter channel,
column B the four ring macros with the results macro on top. The placed
picture is doc/sarod16_placed.png.

Figures are from run 18, the first release 2.0 run, on the layout of
bce03aa with the part's own clock tree and the buffers beside far SRAM
inputs (run 17). Run 19 rebuilt it from a clean checkout byte for byte,
with the same sign-off record and clock report, so the figures hold for
release 2.0 (ff6c84a). Sign-off gave SIGNOFF PASS with 30 checks in both.

| Target | Limit | Measured |
|---|---|---|
| core clock, all modes and corners | 10 ns | setup +0.791 ns, hold +0.074 ns |
| worst setup of `func` | reported | slow +0.791 ns (the fit SRAM read into `u_fit.dout[37]`), typical +3.901 ns, fast +4.166 ns |
| bunch spacing (`bench_bunch_cycles`) | 186 cycles | 186.0 |
| loop latency (`bench_loop_cycles`) | 116 cycles | 90.7 |
| synthesized cells | at most 96,000 (estimate 48,000) | 47,411 logic cells (47,467 as sign-off counts) |
| SRAMs | 10 | 10 |
| die area, frozen outline | at most 8,609,000 um2 | 2,934 um square, 8,608,356 um2 |
| correlator channels, own logic | at most 55% each | 51.6%, 51.7% (run 16, placement unchanged) |
| core clock insertion | 3.5 ns | 2.20 to 2.64 ns (slow), 0.93 to 1.13 ns (fast) |
| skew per domain with the 10 SRAM pins | 0.6 ns | 0.441 ns (core_clk, slow), 0.198 ns (fast) |
| insertion at every SRAM clock pin, per corner | reported | `runs/sarod16_clock_report.rst` |
| hold buffers | under 8% of cell area | 1,469 cells, 1.49% |
| decap | sized in the plan, 1.65 nF | 1,650 pF; 1.54 nF needed at the measured 11.07 mW of the core |
| static IR drop | 3% per rail | 0.23% (2.54 mV) at 21.34 mW |
| DRC, LVS, antennas | clean | clean |
| slew, capacitance, fanout | Liberty and SDC limits | met; every SRAM input at least 27.9% inside its limit |
| gate-level simulation, coverage | pass, 90% | 22 of 22, 99.65% lines and 99.41% branches |
| mutants over the whole part | 26 of 30, 14 of 20 | 28 of 30, 19 of 20; the three survivors proved to reach no pin |
| faults of the limit comparisons | each fails the bench | 4 of 4 |
| scan flush, reset check, pad list, ADC windows, equivalence, register map | pass | pass; the proof of the placed netlist on a second try in both runs (1,323 s and 2,021 s, after no answer in 900 s and 1,800 s) |
| release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, its record compared (run 19) |
| board-facing ports, worst slack in `func` | reported | setup +3.413 ns (`adc_b_data[5]`), hold +0.397 ns (`spi_mosi`), each port in the integration notes (run 19) |

Closed for the 16-lane part: its plan section, interface differences and
review rows E1 to E3; its RTL, model, cases and testbench at 16 lanes; the
floorplan with every macro's place, the pad ring respaced in the same
order and bonded to the 8-lane part's leads; the flow to GDS with seal
ring and fill, its own clock tree and the SRAM input buffers; the RTL
freeze with its outline; the whole sign-off with every project check
(runs 14 to 19) and its release bars (run 19); proofs that its three
mutant survivors reach no pin (`make PART=16 mutant-proofs`, in the
part's bench notes); its hand-off views, made and read back by the project
checks and `make handoff` of run 19; and the slack of each board-facing
port (`make PART=16 port-slacks`, run 19).

Open for the 16-lane part:

- The proof of the placed netlist takes 20 to 35 minutes, and under
  load it ran out of its budget in both release runs; with 3,600 s it
  passed at 2,021 s with two sign-offs beside it. A `make signoff` whose
  proof gives no answer stops before the part's release bars.
- The three mutant survivors are decided by proofs under the interface's
  SPI timing, not caught by the bench; sign-off's draw still counts them
  as survivors, and the proofs are not part of `make signoff`.
- The part's timing models cover the `func` mode only.
- The placer leaves the lanes free: about half of channel 0's own cells
  and a fifth of channel 1's stand inside their channel.

## Hand-off views

`make handoff` writes them under `build/eco1/handoff/` from release 1.2's
signed-off layout, reads each back with the tool that will consume it, and
lists them with their checksums and the commit in `MANIFEST.txt`. They
are not committed. It then writes the 16-lane part's under
`build/sarod16/handoff/`, named `sarod16_chip` and with the part's own pad
and bond list. `make handoff-views` writes release 1.1's under
`build/handoff/`. *Sarod-BPM integration notes* (`doc/integration.rst`)
say how they are made and what sign-off covered.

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
which describes release 1.2 and marks `PHASE_LIMITS` as added there.
`make check-register-map` holds it to release 1.1's RTL and
`make ECO=1 check-register-map` to release 1.2's.

## What is closed and what is open

Release 1.1's RTL, bench, constraints and design description are frozen
and kept as they were (the plan's RTL freeze section). Release 1.2 changes
them only through `eco/phase_limits.patch`, which make applies to a copy.

Closed:

- the interface specification with the register map, the plan with its
  derived sizes and the ECO's bound, the review table, the integration
  notes and the pad list (`doc/`)
- the RTL of every unit at full size, with 8 macros, and release 1.2's
  phase code limits
- the reference model and its generated cases, the testbench, and release
  1.2's model, limits case and limits run
- the whole flow from synthesis to GDS with pad ring, seal ring and fill,
  scan stitched in eight chains, the core clock tree built as planned,
  the forwarded ports' registers beside their pads, and a routed ECO stage
  for slew, load and hold
- the functional ECO on release 1.1's routed database: the changed
  registers found by comparing the two syntheses, their cones brought in,
  dead gates swept, new cells placed in filler, the new registers on
  nearby clock leaves and in three scan chains, only the touched nets
  rerouted (run 13)
- the whole sign-off of both releases, the release bars on release 1.2,
  and the hand-off views of release 1.2 (run 13)

Open: nothing of releases 1.1 and 1.2 stands in `signoff/pending`. Not done, and said so in the
records:

- The servo's limits now set the chip's worst setup path, +0.349 ns
  against release 1.1's +1.311 ns elsewhere.
- Release 1.2's mutant draw includes the new decode and the limits' input
  select, but not the limit comparisons themselves. Its survivors are the
  event counters' high halves, which only 65,535 events reach. A second
  draw for review left five survivors in logic that release 1.1 already had
  (the pretrigger clamp, event counter bits and the servo's error
  register), listed in run 13 as weaknesses of the bench.
- A limits write in the same cycle as a `SERVO_LOAD` cannot be made over
  SPI (two frames are at least 48 cycles apart), so only the model's tests
  cover it.
- The units other than the ports' registers are placed freely, not in the
  channels first planned, because held there they lengthened every main
  flow (run 10 and the plan's Unit placement section).
- Dynamic drop is not analysed, so the decap's effect on it is an
  estimate.
- The timing models cover the `func` mode only, and the package's lead
  positions in the pad list model an evenly spaced QFP.
- The hand-off SDC of releases 1.1 and 1.2 names the slow library in the
  cell patterns of the function mode's cut of the scan flops' SCD checks,
  so at the typical and fast corners those checks come back into the
  timing models (366 arcs against 334 at the slow corner, run 18). The
  16-lane part's hand-off takes the cells from any library and reads each
  SDC at the fast corner too; the releases' hand-off commands are kept as
  they were.
- In release 1.1's bench eight read-only registers are never written.
  Release 1.2's limits run writes every read-only register.

## Running it

The test command, which CI runs through `.ci/run`:

    make ci

It runs three parts side by side. For release 1.1: the reference model's
tests and the check of the generated cases, the sign-off command's lock,
design and bench checks, the four-state reset check and the register map
check (each with its bad input), then the flow through global placement
with its own checks, the equivalence proof of the placed netlist against
the RTL, the early sign-off of the placed DEF, the floorplan check and the
checks seen to fail. For release 1.2: the patched copy's model tests, the
check of its cases, the design and bench checks on
`signoff/sarod_eco1.toml` and its register map check. For the 16-lane
part: its model tests and cases (with the 8-lane template file unchanged),
the lock, design, bench, coverage and mutant checks on
`signoff/sarod16.toml`, its reset and register map checks, and beside them
its flow through global placement with the same checks as release 1.1's.
The frozen releases keep their design and bench checks, and their
coverage and mutants were answered at their sign-off (runs 12 and 13).

CI took 2,078 s at ff6c84a, up from 1,529 s at 1d37f7d before the 16-lane
part had its mutant check and its full-size proof. The 16-lane part sets
its length: in a clean-clone run at 82f45a3, its flow to placement with
the proof ended 22 minutes in, its bench and coverage 20 minutes in, and
its mutant check, which follows them, ran on after both. Every check is
kept, so CI stays at about 35 minutes rather than 20.

`make signoff` (outside CI) builds release 1.1 to GDS, runs the whole
sign-off command and then the project's checks of the routed design:
floorplan, keep-out, clocks, hold buffers, scan flush, reset, pad list,
worst paths, the correlation with sign-off, the ADC capture windows and
the hand-off views' read-backs, each with its bad input. It then runs
`make ECO=1 signoff`, which applies the patch, synthesizes the patched
RTL, makes the ECO on release 1.1's routed database (`flow/eco1.mk`), runs
the whole sign-off command on `signoff/sarod_eco1.toml`, the same project
checks on the ECO's layout together with the equivalence proof of its
netlist against the patched RTL, the check of the frozen exceptions, the
GDS layer table and the servo's paths, and last the sign-off command with
the release bars (128 minutes on 8 threads from an empty build folder in
run 13). Beside these it runs `make PART=16 signoff` on the cores left
(`PART16_THREADS`, 7 by default): the 16-lane part from its sources to
GDS, the whole sign-off command on `signoff/sarod16.toml` and the same
project checks with its register map and the hand-off views' read-backs.
A project check that fails passes only where `signoff/pending` lists it
under the part's name and the check's target. `make handoff` then collects
the views of release 1.2 and of the 16-lane part. Other targets:
`make place`, `make route`, `make gds`, `make pads`, `make worst-paths`,
`make correlation`, `make decap-capacitance`, `make tb-verilator`,
`make sim-checks`, with `ECO=1` the ECO's own steps `eco1-src`, `eco-compare`, `eco-cone`,
`final`, `eco1-frozen`, `eco1-gds-diff` and `eco1-servo-paths`, and with
`PART=16` the same flow targets for the 16-lane part after
`make sarod16-src`.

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
| `flow/` | the Tcl flow library, a file per stage, the ECO's stages and make include, and in `flow/sarod16` the 16-lane part's settings, macro placement, channel report and metal fill |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `doc/` | interface specification, plan, review table, integration notes, pad list, pictures |
| `runs/` | run table and records |
| `eco/` | release 1.2's patch of the RTL, model, bench, cases and design description |
| `sarod16/` | the 16-lane part's patch of release 1.2's RTL, model, case generator, bench and design description |
| `tools/` | everything specific to the tools, with their versions |
