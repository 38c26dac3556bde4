Core rings 5 um apart, and releases 1.1 and 1.2 laid out and signed off again
=============================================================================

The two core supply rings, VDD and VSS, are 10 um wide. They were drawn
4.0 um apart, and their TopMetal2 sides run along the south and north of
the core for its whole width. The kit's rule TM2.bR asks for 5.0 um
between TopMetal2 lines where one is wider than 5.0 um and they run side
by side for more than 50 um, so the rings broke it along both sides,
the marker of each at the middle of its gap. Sign-off's DRC runs the
kit's deck and passed these layouts (runs 24 and 25).

What changed
------------

- ``flow/settings.tcl``: ``ring_spacing`` 5.0 (commit 37d5e54). Release
  1.1 and release 1.2 take it; the ring keeps its offset of 6 um from the
  core, so only the outer ring moves 1 um outward, and the core, the
  macros, the pads and the mesh stay where they were.
- ``make check-wide-spacing`` (commit a22a1fd), a project check of the
  routed design in every configuration's ``make signoff``: the rule
  TM2.bR on the final GDS, with its fault case in
  ``check-backend-faults`` (a 10 um TopMetal2 line 4 um above the south
  ring, which must fail).

Why a check of the project's own: the kit's deck writes TM2.bR as a
separation between TopMetal2 and its own wide part, and KLayout's
separation check reports no pair of edges where both lines are wide. Run
on a GDS of two 10 um TopMetal2 lines 4 um apart with a run of 100 um or
2,000 um, and 3 um apart over 2,000 um, in flat and in deep mode, the
kit's deck (``run_drc.py --table=topmetal2``) reported no marker. The
project's check finds one marker in each of those three layouts.

``flow/sarod16/settings.tcl`` keeps 4.0 um: the 16-lane part was not laid
out and signed off again in this run, so its miss stands (see below).

The layouts
-----------

The build machine was new and its build folder empty, so make built every
stage from synthesis, with the sources and flow of commit 37d5e54 (commit
a22a1fd adds the check and changes nothing that the flow reads): release
1.1 (``make routed-layout``) on 8 threads, release 1.2 (``make ECO=1
routed-layout``, from its patched sources) on 7 threads beside it. Each
reached its GDS with fill in about 15 minutes. Timing is the flow's own,
``func`` slow for setup and the worst of six scenes for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Release 1.2
   * - placement (ideal clocks)
     - setup -0.02 ns, hold -0.62 ns, 54%
     - setup -0.00 ns, hold -0.59 ns, 54%
   * - clock tree and repair
     - setup +1.529 ns, hold +0.100 ns, 55%
     - setup +1.617 ns, hold +0.100 ns, 55%
   * - global route
     - setup +0.523 ns, hold +0.101 ns, overflow 928 tracks
     - setup +0.236 ns, hold +0.100 ns, overflow 555 tracks
   * - routed, after the routed ECO stage
     - setup +1.571 ns, hold +0.058 ns; 0 router violations, 0 antenna
       violations
     - setup +1.227 ns, hold +0.087 ns; 0 router violations, 0 antenna
       violations

The routed pictures are ``doc/sarod_routed.png`` and
``doc/sarod_release12_routed.png``.

The wide-spacing check
----------------------

.. code-block:: text

   make check-wide-spacing               (release 1.1)
   TM2.bR: 293 shapes on 134/0 in sarod_chip, 163 wide parts, 0 spaces under 5.0 um over more than 50.0 um
   PASS wide_spacing: TM2.bR, no space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um in sarod_chip

   make ECO=1 check-wide-spacing         (release 1.2)
   TM2.bR: 293 shapes on 134/0 in sarod_chip, 163 wide parts, 0 spaces under 5.0 um over more than 50.0 um
   PASS wide_spacing: TM2.bR, no space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um in sarod_chip

   fault case on release 1.2's GDS: a 10 um line 4 um above the south ring
   FAIL wide_spacing: TM2.bR 2 markers in sarod_chip: (1382.00, 373.13) space 4.50 um, (1382.00, 358.88) space 4.00 um

The fault's line is 4.0 um from the ring and 4.5 um from the first mesh
stripe above it, so both spaces are markers.

The 16-lane part, with its settings unchanged, was laid out to its GDS
from the same commit on 3 threads, beside the sign-off runs, only to run
the check on it:

.. code-block:: text

   make PART=16 check-wide-spacing
   TM2.bR: 332 shapes on 134/0 in sarod16_chip, 171 wide parts, 2 spaces under 5.0 um over more than 50.0 um
   FAIL wide_spacing: TM2.bR 2 markers in sarod16_chip: (1466.64, 344.88) space 4.00 um, (1466.64, 2588.40) space 4.00 um

That layout was built on 3 threads, where the part's signed-off layout of
run 23 was built on 7, so it is not the part's signed-off layout; the
rings come from the floorplan alone, which the thread count does not
change. Its routed picture was not committed.

Sign-off
--------

The sign-off runs began at 02:39 on the build folder that held the two
new layouts: ``make THREADS=4 signoff-layout`` for release 1.1 and
``make ECO=1 THREADS=4 RELEASE_THREADS=4 signoff`` for release 1.2 (its
recording run and release bars side by side), and at 02:51 release 1.1's
release bars (``signoff run signoff/sarod.toml -j 3 --release``, own
``--out``).

The new layouts moved the setup slack of release 1.2 by 0.34 ns, more
than the record's 0.2 ns (2% of the period), and a release-bar run reads
``runs/signoff.csv`` at its end. So ``signoff run ... --only slack
--record`` renewed the slack figures of both configurations first (02:56
for release 1.2, a few minutes later for release 1.1, on 4 and 3
threads); the recording runs then wrote every figure at their ends.

.. list-table::
   :header-rows: 1

   * -
     - Release 1.1, recording run
     - Release 1.2, recording run
     - Release 1.2, release bars
   * - result
     - SIGNOFF PASS, 30 checks; not applicable: frozen, rebuilt, levels,
       record
     - SIGNOFF PASS, 30 checks; not applicable: rebuilt, levels, faults,
       record
     - SIGNOFF PASS, 31 checks, record 20 of 20; not applicable: rebuilt,
       levels, faults
   * - ended
     - 05:05
     - 05:11
     - 05:11
   * - setup, hold (all modes and corners)
     - +1.571 ns, +0.057 ns
     - +1.228 ns, +0.087 ns
     - the same
   * - bench runs (sign-off's note)
     - 49 s
     - 59 s
     - 61 s
   * - gate-level simulation
     - 22 of 22
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 99.82%, 99.59%
     - 99.82%, 99.60%
     - the same
   * - mutants
     - 28 of 30, 18 of 20; survivors 12, 25, 94, 105
     - 28 of 30, 18 of 20; survivors 21, 26, 96, 105 (the event
       counters' high halves)
     - the same
   * - DRC, LVS, frozen against release 1.1
     - DRC 3 of 3, LVS 26 of 26
     - DRC 3 of 3, LVS 26 of 26, frozen 4 of 4
     - the same
   * - fault cases (sign-off ``faults``)
     - 4 of 4
     - none listed for release 1.2
     - none listed

Other figures: 34,765 and 35,155 synthesized cells (as in runs 22 and
23), 19.54 mW and 19.72 mW, cell area 738,259 and 746,457 um2, wire
length 2.884 and 2.927 m. Release 1.2's worst setup path is now in the
correlator's peak search (``u_core.u_corr.u_peak.low_value[2]`` to
``best_value[14]``, +1.228 ns), where run 23's was the fitter's
``second_coef`` to ``second_low`` at +0.887 ns.

The project's routed checks followed each recording run, and every one
passed: release 1.1's make ended with status 0 at 05:11:58 and release
1.2's (both sign-off runs and its checks) at 05:18:28. Among them:

.. code-block:: text

   release 1.1
   PASS wide_spacing: TM2.bR, no space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um in sarod_chip
   PASS clocks: insertion of core_clk at most 3.5 ns, skew at most 0.6 ns in 4 domains at 2 corners
   core_clk   rise slow  sinks  5492 insertion 2.039 to 2.579 ns, skew 0.541 ns
   PASS hold_buffers: 812 cells, 10055 um2 of 738259 um2 (1.36%, limit 8.0%)
   fault case: FAIL wide_spacing: TM2.bR 2 markers in sarod_chip: (1382.00, 373.13) space 4.50 um, (1382.00, 358.88) space 4.00 um

   release 1.2
   PASS wide_spacing: TM2.bR, no space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um in sarod_chip
   core_clk   rise slow  sinks  5508 insertion 2.216 to 2.770 ns, skew 0.553 ns
   PASS hold_buffers: 1300 cells, 15036 um2 of 746457 um2 (2.01%, limit 8.0%)
   fault case: FAIL wide_spacing: TM2.bR 2 markers in sarod_chip: (1382.00, 373.13) space 4.50 um, (1382.00, 358.88) space 4.00 um

Release 1.1's release bars ended at 05:53 with SIGNOFF PASS, 31 checks,
the record compared (20 of 20 figures, against the file that its recording
run had written at 05:05), fault cases 4 of 4, bench runs 47 s, and the
same coverage, mutants and survivors as its recording run.

.. code-block:: text

   PASS  faults       4 of 4 items passed, 2813 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod: 31 passed; not applicable: frozen, rebuilt, levels

Left open
---------

- The 16-lane part keeps its rings 4.0 um apart and breaks TM2.bR (2
  markers, above). Its ``make PART=16 signoff`` now fails the
  wide-spacing check; laying it out and signing it off again takes about
  three hours on this machine and was not done in this run.
- Every release handed over so far (1.0, 1.1, 1.2, 2.0) has the 4.0 um
  rings (*Sarod-BPM releases*, section Known issues of the releases
  handed over).
- The check is the rule TM2.bR alone. The kit's other recommended rules
  run in sign-off's DRC through the kit's deck, and whether each of them
  finds what it should was not tried.
- ``make handoff`` was not run: release 1.2's views were made and read
  back by the routed checks (``check-handoff-faults``), and the 16-lane
  part's layout in this build folder is not its signed-off one.
