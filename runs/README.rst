Runs
====

Each run that decided something has a record here. Timing is in the
``func`` mode at the slow corner (1.08 V, 125 C) with 5% derates, from
the flow's own reports. Before the clock tree the clocks are ideal, so the
hold figure only shows where hold repair will work. Overflow is the global
route's, in tracks. Area is the placed standard-cell area, without macros
and pads, and in brackets the synthesized logic area. From the clock tree
on, hold is the worst of six scenes (three modes at two corners), and
routed figures take OpenROAD's extraction, from run 12 on with the
capacitance scaled by corner as sign-off scales it. Area leaves out the
decap cells of run 12. DRC is the router's count, and from run 07 on the
kit's deck as sign-off runs it.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - `01 <01_first_placement.rst>`_ first placement
     - placed, global route for its report
     - 0.00 (worst +0.04)
     - 0.00
     - -0.63
     - 0
     - not run
     - 699,888 (568,809)
     - ff7cea4
   * - `02 <02_equivalence_pads.rst>`_ equivalence with pad models
     - placed netlist proved equal to the RTL
     - as 01
     - as 01
     - as 01
     - as 01
     - not run
     - as 01
     - ff7cea4
   * - `03 <03_checks_seen_to_fail.rst>`_ checks seen to fail
     - placed, with faults put in a copy
     - as 01
     - as 01
     - as 01
     - as 01
     - not run
     - as 01
     - ff7cea4
   * - `04 <04_lanes16_count.rst>`_ 16 lanes
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - (740,513)
     - ff7cea4
   * - `05 <05_first_route.rst>`_ first clock tree and route
     - routed, filler cells, extracted
     - 0.00 (worst +1.21)
     - 0.00
     - +0.05
     - 0 (936 over the derated capacity)
     - 0, antennas 0
     - 736,247
     - uncommitted
   * - `06 <06_pad_extraction.rst>`_ extraction at the pads
     - routed, extracted twice
     - -1.90 with the router's extraction, +1.21 with OpenROAD's
     - -12.03, then 0.00
     - -0.44, then +0.05
     - as 05
     - as 05
     - as 05
     - uncommitted
   * - `07 <07_gds_fill.rst>`_ GDS and fill
     - GDS with seal ring and fill
     - as 05
     - as 05
     - as 05
     - as 05
     - density: 22 windows, then none
     - as 05
     - uncommitted
   * - `08 <08_first_signoff.rst>`_ first sign-off, run 2
     - whole sign-off
     - +1.127 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - as 05
     - 5 rules (density windows)
     - 736,247
     - uncommitted
   * - `08 <08_first_signoff.rst>`_ first sign-off, run 4
     - whole sign-off
     - +1.136 (sign-off)
     - 0.00
     - +0.042 (sign-off)
     - 0 (894 over the derated capacity)
     - 0
     - 729,989
     - uncommitted
   * - `09 <09_frozen_signoff.rst>`_ sign-off at freeze, run 1
     - whole sign-off from an empty build
     - +1.136 (sign-off)
     - 0.00
     - +0.042 (sign-off)
     - not read
     - 0
     - 729,989
     - c1e88fd
   * - `09 <09_frozen_signoff.rst>`_ run 2, frozen outline
     - whole sign-off
     - +0.776 (sign-off)
     - 0.00
     - +0.050 (sign-off)
     - 0 (794 over the derated capacity)
     - 0
     - 732,843
     - b9e5056
   * - `09 <09_frozen_signoff.rst>`_ run 3, routed ECO
     - whole sign-off
     - +0.774 (sign-off)
     - 0.00
     - +0.050 (sign-off)
     - 0 (794 over the derated capacity)
     - 0
     - 732,892
     - 3493810
   * - `09 <09_frozen_signoff.rst>`_ run 4, final bench
     - whole sign-off
     - as run 3
     - as run 3
     - as run 3
     - as run 3
     - as run 3
     - as run 3
     - 6f3681f
   * - `10 <10_designed_tree.rst>`_ designed tree, ports at their pads, run 1
     - whole sign-off
     - +0.552 (sign-off)
     - 0.00
     - +0.025 (sign-off)
     - 0 (1,348 over the derated capacity)
     - 0
     - 736,267
     - 448e4d4
   * - `10 <10_designed_tree.rst>`_ run 2, ECO hold floor 0.1 ns
     - whole sign-off
     - +0.552 (sign-off)
     - 0.00
     - +0.014 (sign-off)
     - 0 (1,348 over the derated capacity)
     - 0
     - 743,140
     - 0201649
   * - `11 <11_release.rst>`_ release 1.0
     - clean checkout: sign-off, release bars, hand-off views
     - +0.552 (sign-off)
     - 0.00
     - +0.025 (sign-off)
     - 0 (1,348 over the derated capacity)
     - 0
     - 736,267
     - 0e91e3f
   * - `12 <12_release_1_1.rst>`_ A, parasitics by corner
     - routed, slack at sign-off
     - +0.805 (sign-off)
     - 0.00
     - +0.103 (sign-off)
     - 0 (1,248 over the derated capacity)
     - 0 (router)
     - 744,457
     - cc1bb12
   * - `12 <12_release_1_1.rst>`_ B, with SCD checks cut in ``func`` and tester timing
     - routed, slack at sign-off
     - +1.311 (sign-off)
     - 0.00
     - +0.103 (sign-off)
     - 0 (1,137 over the derated capacity)
     - 0 (router)
     - 735,990
     - f3d0237
   * - `12 <12_release_1_1.rst>`_ C, with 2.7 nF of decap
     - GDS, sign-off stopped
     - +1.311
     - 0.00
     - +0.085
     - 0 (1,137 over the derated capacity)
     - 0 (router)
     - 735,614
     - 2279eb9
   * - `12 <12_release_1_1.rst>`_ D, with 1.3 nF of decap
     - whole sign-off
     - +1.311 (sign-off)
     - 0.00
     - +0.100 (sign-off)
     - 0 (1,137 over the derated capacity)
     - 0
     - 735,893
     - 5e61e51
   * - `12 <12_release_1_1.rst>`_ release 1.1
     - clean checkout: sign-off, release bars, hand-off views
     - +1.311 (sign-off)
     - 0.00
     - +0.100 (sign-off)
     - 0 (1,137 over the derated capacity)
     - 0
     - 735,893
     - b25e65e
   * - `13 <13_eco_phase_limits.rst>`_ first ECO build, phase code limits
     - ECO on release 1.1's routed database, whole sign-off
     - +0.182 (flow)
     - 0.00
     - +0.100 (flow)
     - not run (incremental route)
     - 8 (``NW.b``), and fanout over 8 on 14 pins
     - not read
     - cefb224
   * - `13 <13_eco_phase_limits.rst>`_ release 1.2
     - clean checkout: both releases signed off, release bars, hand-off views
     - +0.349 (sign-off)
     - 0.00
     - +0.100 (sign-off)
     - not run (incremental route)
     - 0
     - 739,519
     - c8bb6e2
   * - `14 <14_sarod16_first_pass.rst>`_ 16-lane part, release 1.2's RTL at 16 lanes
     - routed, GDS, trial sign-off
     - -0.216 (global route), +0.208 (routed, flow)
     - -0.869 (global route), 0.00 routed
     - +0.056 (flow)
     - 0 (2,093 over the derated capacity)
     - 0 (router); sign-off ``M2Fil.h`` in 3 windows
     - 968,717 (741,707)
     - 95acd61
   * - `15 <15_sarod16_rtl_freeze.rst>`_ 16-lane RTL, freeze
     - routed, GDS
     - -0.02 (placed), +0.327 (global route), +0.530 (routed, flow)
     - 0.00
     - +0.052 (flow)
     - 0 (3,692 over the derated capacity)
     - 0 (router)
     - 986,295 (752,341)
     - bce03aa
   * - `16 <16_sarod16_first_signoff.rst>`_ 16-lane part, first whole sign-off
     - whole sign-off and project checks
     - +0.530 (sign-off)
     - 0.00
     - +0.052 (sign-off)
     - as 15
     - 0 (sign-off); 4 SRAM pins over their slew limit
     - as 15
     - 05e825d
   * - `17 <17_sarod16_closure.rst>`_ 16-lane part, SRAM slew and clock skew
     - routed trials A to F, layout checks of sign-off on F
     - +0.790 (F, flow)
     - 0.00
     - +0.074 (F, flow)
     - as 15
     - 0 (router); SRAM inputs 27.9% inside their limit
     - as 15
     - 06abf3b
   * - `18 <18_release_2_0.rst>`_ release 2.0 run
     - all three layouts signed off from a clean clone
     - +0.791 (16 lanes, sign-off)
     - 0.00
     - +0.074 (16 lanes, sign-off)
     - as 15
     - 0 (sign-off)
     - as 15
     - 91d4862
   * - `19 <19_release_2_0_clean.rst>`_ release 2.0 run, quiet machine
     - all three layouts and both parts' release bars from a clean clone,
       ``make handoff``
     - +0.791 (16 lanes, sign-off)
     - 0.00
     - +0.074 (16 lanes, sign-off)
     - as 15
     - 0 (sign-off)
     - as 15
     - ff6c84a
   * - `20 <20_sarod16_equivalence.rst>`_ 16-lane equivalence
     - run 19's placed netlist of the part proved equal to its RTL in 16 s,
       with unit proofs of its x, and spare cells added to a copy
     - as 19
     - as 19
     - as 19
     - as 19
     - as 19
     - as 19
     - 6309c45
   * - `21 <21_sarod16_spares.rst>`_ 16-lane spare cells
     - the part with 39 spare clusters placed, routed and signed off in a
       development build, release bars after it
     - +0.654 (16 lanes, sign-off)
     - 0.00
     - +0.098 (16 lanes, sign-off)
     - not read
     - 0 (sign-off)
     - 996,737 (sign-off's cell area)
     - 9f8011e
   * - `22 <22_repairs.rst>`_ repairs in every configuration
     - release 1.1, release 1.2's ECO and the 16-lane part laid out again
       from the repaired RTL and signed off in a development build
     - +1.442 (8 lanes), -3.161 (release 1.2), +0.727 (16 lanes), flow's
       reports
     - 0.00, -37.27 (release 1.2)
     - +0.102 (8 lanes), +0.061 (16 lanes)
     - not read
     - 0 (sign-off, release 1.1)
     - not read
     - 6546325
   * - `23 <23_release12_run.rst>`_ release 1.2 from its sources
     - release 1.2 laid out by the flow and the 16-lane part's lead cell
       on the results macro's clock, both signed off with the release
       bars in a development build
     - +0.887 (release 1.2), +0.727 (16 lanes), sign-off
     - 0.00
     - +0.061 (release 1.2), +0.050 (16 lanes), sign-off
     - 555 (release 1.2)
     - 0 (sign-off)
     - 744,759 (release 1.2), 1,002,084 (16 lanes), sign-off's cell area
     - 073c643, 5f4535c
   * - `24 <24_repaired_signoff.rst>`_ sign-off with the current testbench
     - one ``make signoff`` on the layouts of runs 22 and 23, the three
       signed off side by side
     - as 22 and 23, sign-off
     - 0.00
     - as 22 and 23, sign-off
     - as 22 and 23
     - 0 (sign-off)
     - as 22 and 23
     - 6e7994f
   * - `25 <25_part_signoff.rst>`_ the 16-lane part's sign-off
     - ``make PART=16 signoff`` on the layout of run 23, recording run and
       release bars side by side; release 1.1's release bars; ``make
       handoff``
     - as 23, sign-off
     - 0.00
     - as 23, sign-off
     - as 23
     - 0 (sign-off)
     - as 23
     - 41e3658
   * - `26 <26_ring_spacing.rst>`_ core rings 5 um apart
     - releases 1.1 and 1.2 laid out from an empty build folder and signed
       off (release 1.2 with its release bars); the TM2.bR check on all
       three layouts
     - release 1.1 +1.571, release 1.2 +1.228 (sign-off)
     - 0.00
     - +0.057, +0.087 (sign-off)
     - 928, 555
     - 0 (sign-off); TM2.bR 0, 0, and 2 on the 16-lane part
     - 738,259, 746,457 (sign-off's cell area)
     - a22a1fd
   * - `27 <27_part_ring_spacing.rst>`_ 16-lane part's rings 5 um apart
     - the part laid out from an empty part folder with its rings 5.0 um
       apart, three SRAM input buffers in its routed ECO stage, and ``make
       PART=16 signoff`` (recording run and release bars)
     - +0.463 (sign-off)
     - 0.00
     - +0.074 (sign-off)
     - 2,126
     - 0 (sign-off); TM2.bR 0
     - 1,000,986 (sign-off's cell area)
     - 0dbc94b

The CI path (``make ci-flow``) runs synthesis, floorplan and placement, the
flow checks, equivalence, early sign-off, the floorplan check and the
faults of run 03. On 8 threads it took 70 s from a clean build folder,
of which equivalence took about 25 s and early sign-off about 30 s.

The whole of CI (``make ci`` through ``.ci/run``) took 2,078 s at ff6c84a,
up from 1,529 s at 1d37f7d, before the 16-lane part had its mutant check
and its full-size proof. The 16-lane part sets its length. In a
clean-clone run at 82f45a3 its flow to placement with the proof ended 22
minutes in, its bench and coverage 20 minutes in, and its mutant check,
which follows them, ran on after both. Every check is kept, so CI takes
about 35 minutes rather than the 20 aimed at.

At 582f61e (release 2.1's spare cells, run 21) CI passed in 2,229 s from
a clean clone, with the part's release bars on 8 threads beside it. The
part's flow to placement with its proofs and fault cases was done well
before its sign-off checks, which ended with the bench at 2,188 s
(coverage 1,194 s, mutants 1,807 s). Those checks now set CI's length.

``make signoff`` (outside CI) builds from the synthesized netlist through
clock tree, routing, fill and GDS, runs the sign-off command and then the
project's checks of the routed design. On 8 threads it took 29 minutes in
run 08, of which the command took 23, and about 45 minutes from an empty
build folder in run 09, of which the flow to GDS took 10 and the command
31. In run 11 it took 32 minutes from an empty build folder: 4 for the
flow to GDS, 26 for the command and 2 for the project's checks. In run 12 (release 1.1) it took 32 minutes
from an empty build folder: 4 for the flow to GDS, 25 for the command and
3 for the project's checks. In run 13 (release 1.2) it took 128
minutes from an empty build folder: 5 for release 1.1 to GDS, 34 for its
sign-off and checks, 3 for the ECO to GDS, 42 for release 1.2's sign-off
and checks, and 44 for the release bars, with the CI path running beside
it on 4 threads for 20 minutes.
``runs/clock_report.rst`` is the committed copy of the clock report of
release 1.2, which ``make ECO=1 check-clocks`` writes to
``build/eco1/clocks/``, and ``runs/sarod16_clock_report.rst`` that of the
16-lane part (``make PART=16 check-clocks``, run 18; run 19 wrote the
same file). ``runs/signoff.csv`` is written by the sign-off command
(``--record``) at the end of every ``make signoff``, for ``sarod``,
``sarod_eco1`` and ``sarod16``. The committed copy is that of run 26's
recording runs for release 1.1 and release 1.2 and of run 27's for the
16-lane part.

In run 19 (release 2.0, ff6c84a, 8 threads for the 8-lane part and 7 for
the 16-lane part side by side) ``make signoff`` took 252 minutes from an
empty build folder, and the 16-lane part's release bars, started by hand
after make had stopped on the proof of its placed netlist, ended
09:35; ``make handoff`` then took 40 s, since the project checks
had made every view.

CI on a clean clone of 6e7994f (run 24), with an empty home folder and
nothing else running on the 15-core machine, passed in 3,054 s. The
16-lane part's sign-off checks set its length (bench 1,549 s, mutants
2,217 s, coverage 2,956 s), so CI takes about 51 minutes rather than the
20 aimed at.

In run 24 ``make signoff`` began at 20:47 on a build folder that held the
layouts. It rebuilt the three GDS files by 21:07 and then ran five
sign-off runs side by side on 3 cores each. Release 1.1's recording run
took 13,041 s (its fault cases last) and release 1.2's two runs 12,390 s
and 12,151 s, and the project checks of each ended at 00:49 and 00:40.
The 16-lane part's two runs had not finished at landing, 4 h in, with 29
checks passed in each and their fault cases still running. In run 25 the
part's own ``make PART=16 signoff``, its two runs on 7 threads each, took
3 h 27 min on the same build folder: 2 h 57 min for the sign-off runs and
30 min for the project checks. The CI run of commit 41e3658 passed in
3,186 s.

In run 26, on a new build machine with an empty build folder, release 1.1
(8 threads) and release 1.2 (7 threads) reached their GDS side by side in
16 minutes, synthesis included. Release 1.1's ``make signoff-layout`` and
release 1.2's ``make ECO=1 signoff``, 4 threads per sign-off run, began at
02:39 and ended at 05:11 and 05:18, with release 1.1's release bars on 3
threads beside them (02:51 to 05:53). CI (``.ci/run`` with an empty home
folder) on a clean clone of a22a1fd, started at 05:18 beside those
release bars, passed in 2,994 s.

In run 27 the 16-lane part reached its GDS from an empty part folder in
13 minutes on 7 threads, synthesis included, and again from its routed
ECO stage in 7 minutes. Its ``make PART=16 signoff``, two sign-off runs
on 7 threads each, began at 10:36; the runs ended at 12:56 and 12:58 and
the project checks at 13:24. CI on a clean clone of 38b0fa8, at
low priority beside the part's layout and sign-off runs, passed in
2,487 s, and on a clean clone of 124bf45, with nothing beside it, in
2,701 s.
