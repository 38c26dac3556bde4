# Sarod-BPM

Sarod-BPM is a beam-position processor for a four-electrode stripline
pickup. Two dual-channel 12-bit ADCs deliver the electrode signals at
50 MSPS on DDR buses. For every bunch the chip correlates the electrode sum
against 64 sub-sample template phases, fits each electrode's amplitude and
baseline, and drives an 8-bit code for the board's sampling-clock delay
line. It is an IHP SG13G2 chip with 68 pads in an 80-lead QFP and a
100 MHz core clock.

Two parts are built and signed off from this checkout. The 8-lane part
(top cell `sarod_chip`) has about 35,000 cells and eight single-port SRAMs,
and is handed over as release 1.2. The 16-lane part (top cell
`sarod16_chip`) is release 1.2 with `LANES` = 16 and four template macros,
ten SRAMs in all, and is handed over as release 2.0. Both have the same
pads in the same order and package, so a board takes either.

<img src="doc/sarod16_routed.png" width="320" alt="routed 16-lane chip">

The routed 16-lane part with the repaired sources and its spare clusters
(red squares), run 27. Column A holds templates 0 to 3 around the two
correlator channels and the fit constants over the fitter channel, and
column B the four ring macros with the results macro on top. The placed
picture is [doc/sarod16_placed.png](doc/sarod16_placed.png), and the
8-lane part's pictures of its releases are in
[Sarod-BPM releases][releases].

Release 2.0 is commit ff6c84a (run 19). From a clean clone and an empty
build folder, one `make signoff` gave SIGNOFF PASS on release 1.1, release
1.2 and the 16-lane part, with every project check passing except the
proof of the 16-lane part's placed netlist. That proof ran out of its
budget and passed on a rerun, and the part's release bars, which make did
not reach, were started by hand on the same layout. Both parts passed
their release bars, and `make handoff` built both parts' views.
[Sarod-BPM releases][releases] gives every release with its commit and
run.

Main now carries four repairs of the RTL, which every configuration takes:
the set rule of template and fit-constant writes, a trigger right after a
restart with `PRETRIGGER` 0, SRAM writes at the assertion of `rst_n`, and
an SPI frame cut by a reset (see [Repaired sources](#repaired-sources)).
Main lays release 1.2 out from its patched sources with release 1.1's
flow, where the handed-over release 1.2 was an ECO on release 1.1's routed
database. The handed-over releases 1.2 and 2.0 do not carry the repairs. Release 2.1, the
16-lane part's spare cells of development run [21][r21], was never
released on its own, and the part now carries its spares with the repairs.

Sign-off is the installed command `signoff`, configured in `signoff/`. A
configuration is signed off only when it gives SIGNOFF PASS. The project
also needs Verilator, OpenROAD, Yosys and KLayout, the IHP SG13G2 PDK in
`$PDK_ROOT`, and the synthesis, place-and-route, simulation and
equivalence tools named in [Tools](tools/README.rst), which gives their
versions.

## Repaired sources

The table gives each configuration's layout on main and its sign-off.
Release 1.1 and release 1.2 were laid out in run [26][r26] from an empty
build folder, with the sources and flow of commit 37d5e54, and signed off
at commit a22a1fd with `make signoff-layout` (release 1.1) and `make
ECO=1 signoff` (release 1.2). The 16-lane part was laid out in run
[27][r27] from an empty part folder at commit 38b0fa8, with its routed
ECO stage and what follows it rerun at commit 0dbc94b, and signed off
there with `make PART=16 signoff`. All three draw their two core rings
5.0 um apart, as the kit's rule TM2.bR asks. These are development runs,
not release runs.

| Target | Release 1.1 | Release 1.2 | 16-lane part |
|---|---|---|---|
| `make signoff` of the configuration | passed (run 26, `make signoff-layout`, release 1.1's share of `make signoff`): recording run, then every project check | passed (run 26): recording run and release bars side by side, then every project check | passed (run 27, `make PART=16 signoff`): recording run and release bars side by side, then every project check |
| sign-off command, current testbench | SIGNOFF PASS, 30 checks (run 26); with the release bars SIGNOFF PASS, 31 checks, its record compared (20 of 20 figures) (run 26) | SIGNOFF PASS, 30 checks, and with the release bars SIGNOFF PASS, 31 checks, its record compared (20 of 20 figures) (run 26) | SIGNOFF PASS, 30 checks, and with the release bars SIGNOFF PASS, 31 checks, its record compared (20 of 20 figures) (run 27) |
| TopMetal2 wide-line spacing, rule TM2.bR (`make check-wide-spacing`) | no marker (run 26) | no marker (run 26) | no marker (run 27) |
| timing, all modes and corners (sign-off) | setup +1.571 ns, hold +0.057 ns | setup +1.228 ns (the correlator's peak search, `low_value` to `best_value`), hold +0.087 ns | setup +0.463 ns (the fitter's `phase[3]` to the A_MEN pin of template macro 0), hold +0.074 ns |
| bunch spacing and loop (`bench_bunch_cycles`, `bench_loop_cycles`) | 250 and 154.7 cycles (limits 250 and 180) | 250 and 154.7 | 186 and 90.7 (limits 186 and 116) |
| gate-level simulation (sign-off) | 22 of 22 items | 24 of 24 items | 24 of 24 items, in both runs |
| coverage (sign-off) | 99.82% lines, 99.59% branches | 99.82% lines, 99.60% branches | 99.83% lines, 99.61% branches |
| mutants (sign-off) | 28 of 30 and 18 of 20; survivors 12, 25, 94 and 105 | 28 of 30 and 18 of 20 over the changed units; survivors (21, 26, 96 and 105) are the event counters' high halves | 29 of 30 and 18 of 20 (both runs); survivors 14, 94 and 105, each proved to reach no pin (`make PART=16 mutant-proofs`) |
| window free after acceptance (`make window-free`, `PRETRIGGER` 6) | 185 cycles (bound 186) | 185 | 122 (bound 123) |
| synthesized cells, power | 34,765, 19.54 mW | 35,155, 19.72 mW | 47,434, 22.13 mW |
| core clock, slow corner (project check) | insertion 2.04 to 2.58 ns, skew 0.541 ns | 2.22 to 2.77 ns, skew 0.553 ns | 2.30 to 2.83 ns, skew 0.532 ns |
| hold buffers | 812 cells, 1.36% | 1,300 cells, 2.01% | 1,608 cells, 1.68% |
| project checks of the routed design | all passed (run 26), with the wide-line spacing, the cut-frame mark of the routed netlist and the hand-off views' read-backs | all passed (run 26), with the wide-line spacing, the proof of the placed netlist and the register map | all passed (run 27), with the wide-line spacing, both netlist proofs, the mutant proofs, the spare checks, the register map and the record and hand-off fault cases |
| frozen against release 1.1 | | ports, pin shapes, pin order and outline unchanged (sign-off `frozen`) | |
| spare cells | | | 42 clusters, 1,092 cells, farthest flop 384.5 um |
| routed picture | [doc/sarod_routed.png](doc/sarod_routed.png) (run 26) | [doc/sarod_release12_routed.png](doc/sarod_release12_routed.png) (run 26) | [doc/sarod16_routed.png](doc/sarod16_routed.png) (run 27) |

Each repair has a test that fails on the sources before it and passes
after it: the setswitch run and two fault cases for the set rule, the
align and ports runs' trigger sweeps and two fault cases for the restart,
the memreset run (resets swept across ring, result and buffered host
writes, judged by the SRAM models' setup and hold windows, and a reset in
the cycle between a host word's commit and its buffered write) for the
SRAM writes, and `make check-frame-mark` on every gate netlist for the SPI
frame, with the resets run's frames cut by a reset. The integration notes
say how the SRAM port registers and the cut-frame mark now take their
reset. Release 1.2's functional ECO scripts (`flow/eco1*.mk`,
`flow/eco1_*.tcl`, `scripts/eco_*.py`, `signoff/sarod_eco1_frozen.toml`,
`tools/eco.mk`) stay in the tree, and no target calls them. They ran at
commit b91e036.

Open for the repaired sources:

- No single `make signoff` has run through all three configurations:
  release 1.1's and release 1.2's targets passed in run 26, and the
  16-lane part's on its own in run 27.
- The bench runs take 47 to 63 s together, where sign-off asks for 40 s,
  which slows its gate-level and mutant checks (47 to 61 s for releases
  1.1 and 1.2 in run 26, 61 and 63 s for the 16-lane part in run 27).
- Only the 16-lane part's routed ECO stage holds the SRAM inputs to the
  macros' transition limit, which the flow's slew repair does not apply to
  macro pins. Release 1.1's and release 1.2's flow has no such step; their
  layouts pass sign-off's electrical check (run 26).
- The window-free time was measured at `PRETRIGGER` 6 only, in zero-delay
  RTL simulation, and the bench alone does not see a release one cycle
  late.
- The result record being stored when `rst_n` falls can still be spoiled,
  as the interface allows. The record's data comes from the fitter's and
  the servo's registers, which clear at once when `rst_n` falls, while its
  address and write enable are clocked.

## Known issues

- Every release handed over (1.0, 1.1, 1.2 and 2.0) has its two core
  rings, 10 um wide, 4.0 um apart, where the kit's rule TM2.bR asks for
  5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than
  50 um, and so breaks that rule (`sarod:drc:rule/TM2.bR`,
  `sarod_eco1:drc:rule/TM2.bR`, `sarod16:drc:rule/TM2.bR`); see
  [Sarod-BPM releases][releases].
- Sign-off's DRC runs the kit's deck, whose TM2.bR finds no space between
  two wide lines (two 10 um TopMetal2 lines 4 um apart pass it, run
  [26][r26]). `make check-wide-spacing`, a project check of the routed
  design in every configuration's `make signoff`, stands in for that rule.

## 8-lane part (release 1.2 as handed over)

This section describes release 1.2 as it was handed over, an ECO on
release 1.1's routed database, without the repairs. The figures come from
run 13, its release run at commit c8bb6e2. Run 19 (release 2.0, ff6c84a) signed the same layout off again
and recorded the same figures. Timing is sign-off's, with extracted
parasitics, 5% derates and 0.3 ns setup uncertainty, in all three modes at
the slow, typical and fast corners. Clock figures are the project's clock
check on the routed design.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, all modes and corners | 10 ns | setup +0.349 ns (`func`, slow, `u_servo.proportional[2]` to `u_servo.acc[11]`, behind the new limits), hold +0.100 ns | [13][r13] |
| bunch spacing (`bench_bunch_cycles`) | 250 cycles | 250.0 | [13][r13] |
| loop latency (`bench_loop_cycles`) | 180 cycles | 154.7 | [13][r13] |
| synthesized cells | at most 64,000 (specification's estimate about 32,000) | 34,919 | [13][r13] |
| SRAMs | 8 | 8 | [13][r13] |
| die area, frozen outline | at most 7,640,000 um2 | 2,764 um square, 7,639,696 um2, core 2,037.6 x 2,037.42 um | [13][r13] |
| core clock insertion | 3.5 ns | 2.09 to 2.60 ns (slow), 0.89 to 1.07 ns (fast) | [13][r13] |
| skew per domain with SRAM pins | 0.6 ns | 0.507 ns worst (`core_clk`, slow) | [13][r13] |
| insertion at every SRAM clock pin, per corner | reported | [clock report](runs/clock_report.rst) | [13][r13] |
| hold buffers | under 8% of cell area | 1,025 cells, 1.63% | [13][r13] |
| decap | sized in the plan, 1.3 nF | 38,029 cells, 467,524 um2, 1,300 pF (none taken out by the ECO) | [12][r12], [13][r13] |
| static IR drop | 3% per rail | 0.23% (2.50 mV) at 19.4 mW | [13][r13] |
| DRC, LVS, antennas | clean | clean | [13][r13] |
| slew, capacitance, fanout | Liberty and SDC limits | met | [13][r13] |
| gate-level simulation, both netlists | pass | 22 of 22 items | [13][r13] |
| scan flush, 8 chains, routed netlist | pass | pass, 759 to 765 flops a chain | [13][r13] |
| four-state reset check | no unknown control output | pass | [13][r13] |
| coverage | 90% of lines and branches | 99.65% lines, 99.39% branches | [13][r13] |
| mutants, drawn from the changed units | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | [13][r13] |
| ECO: cells added, start cells moved | at most 705, 0 (goals) | 681, 0 | [13][r13] |
| ECO: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged but for the listed exceptions | [13][r13] |
| whole sign-off, release 1.1 and release 1.2 | SIGNOFF PASS | SIGNOFF PASS, both | [13][r13], [19][r19] |
| release bars (`--release`) on release 1.2 | SIGNOFF PASS | SIGNOFF PASS, 31 checks | [13][r13], [19][r19] |

In the handed-over release 1.2, release 1.1's RTL, bench, constraints and
design description were frozen, and the ECO changed them only through
`eco/phase_limits.patch`. [Sarod-BPM releases][releases] gives the ECO's
method and the rest of its figures.

Closed:

- the interface specification with the register map, the plan with its
  derived sizes and the ECO's bound, the review table, the integration
  notes and the pad list
- the RTL of every unit at full size with 8 macros, and release 1.2's
  phase code limits
- the reference model, its generated cases and the testbench, with
  release 1.2's model, limits case and limits run
- the flow from synthesis to GDS with pad ring, seal ring and fill, eight
  scan chains, the planned core clock tree, the forwarded ports' registers
  beside their pads, and a routed ECO stage for slew, load and hold
- the functional ECO on release 1.1's routed database (run 13)
- the whole sign-off of both releases, the release bars and the hand-off
  views of release 1.2 (run 13, again in run 19)

Open: nothing of releases 1.1 and 1.2 stands in `signoff/pending`. Not
done, and said so in the records:

- In the handed-over layout the servo's limits set the chip's worst setup
  path, +0.349 ns against release 1.1's +1.311 ns elsewhere.
- The mutant draw leaves out the limit comparisons. Its survivors are the
  event counters' high halves, which only 65,535 events reach, and a
  second draw for review left five survivors in release 1.1's logic
  (run 13).
- A limits write in the same cycle as a `SERVO_LOAD` cannot be made over
  SPI, so only the model's tests cover it.
- The units other than the ports' registers are placed freely, because
  held in their planned channels they lengthened every main flow
  (run [10][r10]).
- Dynamic drop is not analysed, so the decap's effect on it is an
  estimate.
- The timing models cover the `func` mode only, and the pad list takes
  the package pins of each side as evenly spaced.
- Release 1.1's hand-off SDC keeps the router's library names in the
  scan flops' SCD cut. Release 1.2's now takes those cells from any
  library and is read back at the fast corner, so its three timing models
  have 334 arcs each, where run 19's typical and fast ones had 366. Its
  layout, netlist and sign-off record are unchanged. The views have been
  rebuilt only in a development build (commit 1bd1f51), not yet by a
  release run ([integration notes](doc/integration.rst), section Scan flop
  checks in the timing models).
- In release 1.1's bench eight read-only registers are never written.
  Release 1.2's limits run writes every read-only register.

## 16-lane part (release 2.0)

The part holds one bunch per 186 cycles with a loop of at most 116
cycles. It decodes the 8-lane template window onto its four macros, so one
template file loads into either part, and `PART_ID` (0x15) reads 16. Its
RTL is frozen at bce03aa, with an outline of 584 rows, a 2,207.52 um core
in a 2,934 um die ([Sarod-BPM plan](doc/plan.rst), section 16-lane part).

The figures are release 2.0's, from run 19 at commit ff6c84a, on the
layout of bce03aa with the part's own clock tree and SRAM input buffers
(run 17). Run 19 rebuilt the layout of run 18 (commit 91d4862) byte for
byte, with the same sign-off record and clock report, so figures read in
run 18 stand, and each row names the run that measured it. Sign-off gave
SIGNOFF PASS with 30 checks in both runs.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, all modes and corners | 10 ns | setup +0.791 ns, hold +0.074 ns | [18][r18] |
| worst setup of `func` | reported | slow +0.791 ns (the fit SRAM read into `u_fit.dout[37]`), typical +3.901 ns, fast +4.166 ns | [18][r18] |
| bunch spacing (`bench_bunch_cycles`) | 186 cycles | 186.0 | [18][r18] |
| loop latency (`bench_loop_cycles`) | 116 cycles | 90.7 | [18][r18] |
| synthesized cells | at most 96,000 (estimate 48,000) | 47,411 logic cells (47,467 as sign-off counts) | [15][r15], [18][r18] |
| SRAMs | 10 | 10 | [18][r18] |
| die area, frozen outline | at most 8,609,000 um2 | 2,934 um square, 8,608,356 um2 | [18][r18] |
| correlator channels, own logic | at most 55% each | 51.6%, 51.7% (placement unchanged since) | [16][r16] |
| core clock insertion | 3.5 ns | 2.20 to 2.64 ns (slow), 0.93 to 1.13 ns (fast) | [18][r18] |
| skew per domain with the 10 SRAM pins | 0.6 ns | 0.441 ns (`core_clk`, slow), 0.198 ns (fast) | [18][r18] |
| insertion at every SRAM clock pin, per corner | reported | [clock report](runs/sarod16_clock_report.rst) | [18][r18] |
| hold buffers | under 8% of cell area | 1,469 cells, 1.49% | [18][r18] |
| decap | sized in the plan, 1.65 nF | 1,650 pF, against 1.54 nF needed at the core's measured 11.07 mW | [18][r18] |
| static IR drop | 3% per rail | 0.23% (2.54 mV) at 21.34 mW | [18][r18] |
| DRC, LVS, antennas | clean | clean | [18][r18] |
| slew, capacitance, fanout | Liberty and SDC limits | met, every SRAM input at least 27.9% inside its limit | [18][r18] |
| gate-level simulation, coverage | pass, 90% | 22 of 22, 99.65% lines and 99.41% branches | [18][r18] |
| mutants over the whole part | 26 of 30, 14 of 20 | 28 of 30, 19 of 20, the three survivors proved to reach no pin | [18][r18] |
| faults of the limit comparisons | each fails the bench | 4 of 4 | [18][r18] |
| scan flush, reset check, pad list, ADC windows, equivalence, register map | pass | pass, the proof of the placed netlist on a second try in both runs (1,323 s and 2,021 s, after no answer in 900 s and 1,800 s) | [18][r18], [19][r19] |
| release bars (`--release`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks, its record compared | [19][r19] |
| board-facing ports, worst slack in `func` | reported | setup +3.413 ns (`adc_b_data[5]`), hold +0.397 ns (`spi_mosi`), each port in the integration notes | [19][r19] |

### Release 2.1 so far: spare cells

Main builds the part with 42 clusters of spare cells, 1,092 cells in all
(run 27): two at the quarter points of each macro channel, the rest on a
350 um grid, and three more where blocked grid points leave a flop beyond
400 um,
26 cells each ([Sarod-BPM plan](doc/plan.rst), section Spare cells of the
16-lane part). Run 21 signed off the first layout with spares, which had
39 clusters, at commit 9f8011e in a development build (not the release
run). The table gives run 21's figures.

| Target | Limit | Run 21 (release 2.0 in brackets) |
|---|---|---|
| sign-off, `signoff/sarod16.toml` | SIGNOFF PASS | SIGNOFF PASS, 30 checks |
| release bars (`--release`), its record compared | SIGNOFF PASS | SIGNOFF PASS, 31 checks |
| setup, all modes and corners | 10 ns | +0.654 ns (+0.791) |
| hold, all modes and corners | not negative | +0.098 ns (+0.074) |
| core clock insertion, with the spare flops | 3.5 ns | 2.13 to 2.64 ns slow, 0.92 to 1.11 ns fast |
| skew with the 10 SRAM pins and the spare flops | 0.6 ns | 0.509 ns slow, 0.192 ns fast |
| hold buffers | under 8% | 1.30% |
| static IR drop | 3% | 0.263% |
| worst SRAM input slew margin | inside the limit | 29.1% |
| every flop within 400 um of a cluster | 400 um | 382.1 um |
| cost of the spares | reported | 1,014 cells, 14,319 um2 (1.46%), 0.32 mW |
| DRC, LVS, antennas, bench cycles 186 and 116 | clean, met | clean, 186 and 90.7 |

Every project check of the routed design passed, with the new spare-plan
check, the base-layer record's fault cases and a proof of the routed
netlist against the RTL. The proof of the placed netlist now ends in under
a minute (run [20][r20]).

Closed:

- its plan section, the interface differences and review rows E1 to E3,
  and its RTL, model, cases and testbench at 16 lanes
- the floorplan with every macro's place, and the pad ring respaced in the
  same order and bonded to the same package pins as the 8-lane part
- the flow to GDS with seal ring and fill, its own clock tree and the SRAM
  input buffers, and the RTL freeze with its outline
- the whole sign-off with every project check (runs 14 to 19) and its
  release bars (run 19)
- proofs that the three survivors of main's draw reach no pin
  (`make PART=16 mutant-proofs`, in the part's bench notes): the SPI
  slave's shift fill (14) and its cut-frame mark in the read load (105)
  by equivalence, and the correlator's `part_valid` (94) by model
  checking. The bench kills the fit buffer's mutant (27) in its memreset
  run, and `make PART=16 tb-fit-reset-bad` holds it to that.
- its hand-off views, made and read back by the project checks and by
  `make handoff` of runs 19, 25 and 27, and the slack of each board-facing port
  (`make PART=16 port-slacks`, run 19)

Open:

- The release run of release 2.1 has not been made: one `make signoff`
  from a clean checkout, followed by `make handoff` and the committed
  base-layer record. The layout with spares was signed off in development
  builds, in run 21, with the repaired sources in run 23, with the
  current testbench in run 25, and with its core rings 5.0 um apart in
  run 27.
- The three survivors of main's draw (14, 94 and 105) are decided by
  proofs under the interface's SPI timing, not caught by the bench, and
  sign-off's draw still counts them as survivors.
- The spare plan gives 42 clusters where 25 to 30 were first estimated.
- The part's timing models cover the `func` mode only.
- The placer leaves the lanes free. About half of channel 0's own cells
  and a fifth of channel 1's stand inside their channel.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the checks of release 1.1, release 1.2 and the 16-lane part side
by side, with the flow through global placement of release 1.1 and of the
16-lane part ([Sarod-BPM build and test][build] lists them). On a clean
clone of commit 6e7994f with an empty home folder and nothing beside it,
`.ci/run` passed in 3,054 s (51 minutes) on the 15-core build machine,
which misses the 20 minutes aimed at. The 16-lane part's sign-off
checks set its length: bench 1,549 s, mutants 2,217 s and coverage
2,956 s, with the bench's runs at 110 s. Every check is kept
([Runs][runs]). On a clean clone of commit 124bf45 (run 27), with
nothing beside it, it passed in 2,701 s.

`make signoff` runs outside CI. From a clean checkout it builds release
1.1, release 1.2 (from its patched sources) and the 16-lane part to GDS,
and then signs the three off side by side: the sign-off command and the
project's checks on each layout, and the release bars on release 1.2 and
on the 16-lane part beside their recording runs.
In run 24 it took 19 minutes to rebuild the three GDS files from layouts
that the build folder held. Release 1.1's sign-off and checks then ended
3 h 43 min later and release 1.2's 3 h 34 min later, while the 16-lane
part's runs were still going.
In run 26, on a new build machine with an empty build folder, release
1.1 (8 threads) and release 1.2 (7 threads) reached their GDS side by
side in 16 minutes, synthesis included. Release 1.1's `make
signoff-layout` and release 1.2's `make ECO=1 signoff`, on 4 threads per
sign-off run, then took 2 h 33 min and 2 h 39 min side by side, with
release 1.1's release bars on 3 threads beside them.
In run 27 the 16-lane part reached its GDS from an empty part folder in
13 minutes on 7 threads, synthesis included, and its `make PART=16
signoff`, with its two runs on 7 threads each, took 2 h 49 min on
the build folder that held that layout: 2 h 20 min for the recording
run (the release bars beside it ended 2 min later) and 28 min for the
project checks. `make handoff` at commit 286826c then took 21 s, since
every view was already current.

`make handoff` then writes the hand-off views of release 1.2 under
`build/eco1/handoff/` and those of the 16-lane part, named
`sarod16_chip`, under `build/sarod16/handoff/`. They are the GDS with seal
ring and fill, LEF, Liberty, netlists, SPEF, SDC, the clock report and the
pad and bond list. Each view is read back by the tool that will consume it
and listed with its checksum and the commit in `MANIFEST.txt`, and none is
committed. The integration notes say how the views are made.

make writes everything under `build/`, which is not committed. On the
build machine `build` is a link to a folder under `/var/cache` (for
example `ln -s /var/cache/sarod/build build`), since run 19's build folder
holds about 17 GB.

Release 2.0 is built from commit 10de8ff:

    git checkout 10de8ff
    make signoff
    make handoff

Commit 10de8ff is ff6c84a with `make port-slacks`, the proof's 3,600 s
budget and the records, none of which changes what the flow or the
sign-off command reads. Release 2.1 will give the 16-lane part spare cells,
and from then on main builds the part with them.

## Documents

| Document | Contents |
|---|---|
| [Sarod-BPM plan](doc/plan.rst) | the specification, with floorplan, clocking and the 16-lane part |
| [Sarod-BPM interface](doc/interface.rst) | pins, SPI frames and the register map of both parts, which is the SPI register map handed over |
| [Sarod-BPM integration notes](doc/integration.rst) | supplies, board timing, what sign-off covered, and each hand-off view and how it is made |
| [Sarod-BPM design review](doc/design_review.rst) | the review table |
| [pads and bonding, 8 lanes](doc/pads.rst), [16 lanes](doc/sarod16_pads.rst) | every pad with its cell, bond pad and package pin |
| [Sarod-BPM releases][releases] | each release, release 1.2's ECO and its open items |
| [Sarod-BPM build and test][build] | what `make ci` and `make signoff` run, other targets, folders |
| [Runs][runs] | the run table, run records and times |
| [Sarod-BPM testbench](tb/README.rst), [Tests](tests/README.rst) | the testbench and the project's own simulation checks |
| [Tools](tools/README.rst) | the tools, their versions and the step each runs |

[releases]: doc/releases.rst
[build]: doc/build.rst
[runs]: runs/README.rst
[r10]: runs/10_designed_tree.rst
[r12]: runs/12_release_1_1.rst
[r13]: runs/13_eco_phase_limits.rst
[r15]: runs/15_sarod16_rtl_freeze.rst
[r16]: runs/16_sarod16_first_signoff.rst
[r18]: runs/18_release_2_0.rst
[r19]: runs/19_release_2_0_clean.rst
[r20]: runs/20_sarod16_equivalence.rst
[r21]: runs/21_sarod16_spares.rst
[r26]: runs/26_ring_spacing.rst
[r27]: runs/27_part_ring_spacing.rst
