16-lane part with its core rings 5 um apart, laid out and signed off again
==========================================================================

The 16-lane part still drew its two 10 um core rings 4.0 um apart, so its
GDS broke the kit's rule TM2.bR along the south and north of the core and
``make PART=16 check-wide-spacing`` failed with two markers (run 26). This
run gives the part the 8-lane flow's 5.0 um, lays it out again from an
empty part folder and signs it off with ``make PART=16 signoff``.

What changed
------------

- ``flow/sarod16/settings.tcl``: ``ring_spacing`` 5.0 (commit 38b0fa8).
  The rings keep their 6 um offset from the core, so only the outer ring
  moves 1 um outward; 6 + 10 + 5 + 10 = 31 um of the 40 um ring channel.
  Core, macros, pads and mesh stay where they were.
- ``flow/sarod16/eco.tcl``, the part's routed ECO stage: a buffer beside
  each SRAM input whose slow-corner slew on the routed wires keeps less
  than ``slew_margin`` (25%) of the macro's Liberty limit (commit
  0dbc94b). The new layout needed it; see below.

The layout
----------

``make sarod16-src`` and ``make PART=16 THREADS=7 routed-layout`` at
38b0fa8, from an empty part folder (release 1.2's patched sources were
kept), reached the part's GDS in 13 minutes, synthesis included (47,378
logic cells). Timing is the flow's own, ``func`` slow for setup and the
worst of six scenes for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - 16-lane part
   * - placement (ideal clocks)
     - setup -0.02 ns, hold -0.64 ns, 55%
   * - clock tree and repair
     - setup +0.930 ns, hold +0.100 ns, 56%
   * - global route
     - setup +0.095 ns, hold +0.100 ns, overflow 2,126 tracks on 1,103
       gcell edges, none short of tracks
   * - routed, after the routed ECO stage
     - setup +0.462 ns, hold +0.069 ns; 0 router violations, 0 antenna
       violations, 0 wiring faults

.. code-block:: text

   make PART=16 check-wide-spacing
   TM2.bR: 332 shapes on 134/0 in sarod16_chip, 171 wide parts, 0 spaces under 5.0 um over more than 50.0 um
   PASS wide_spacing: TM2.bR, no space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um in sarod16_chip

The same check gave 2 markers, space 4.00 um, on the part with 4.0 um
rings (run 26). It runs on the whole GDS with its fill, so no other pair
of wide TopMetal2 shapes in the part is under 5.0 um over more than 50 um.

The setup slack moved from +0.727 ns (run 23's layout) to +0.462 ns, more
than the record's 0.2 ns, and a release-bar run reads ``runs/signoff.csv``
at its end. ``signoff run signoff/sarod16.toml --only slack --record``
(153 s) therefore wrote the part's slack figures first (setup +0.462 ns,
hold +0.069 ns, commit 4709410).

SRAM input slew
---------------

The first ``make PART=16 THREADS=7 RELEASE_THREADS=7 signoff``, at
4709410 from 09:15, failed sign-off's ``electrical`` check in both runs:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 3130 s
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_mem.u_ring2.u_sram/A_ADDR[9] 0.6162 ns (at most 0.5952)

(the same pin in ``shift`` and ``capture``). Every other check that had
ended by then passed: in the recording run lock, design, size, placement,
structure, antenna, equiv, crossings, LVS, parasitics, corners and slack;
in the release bars also grid, clocks, exceptions, constrained, SDC, DRC,
bench and coverage. Both runs were stopped at 10:21.

The pin's driver is an ``sg13g2_o21ai_1`` about 40 um away. The flow's own
SRAM slew report (``6_final_sram_slew.rpt``) read the same 0.616 ns:
``repair_design`` does not hold macro inputs to their Liberty limit, and
the part's SRAM input buffers (clock tree repair) are placed by distance
only. The ECO stage now buffers each SRAM input whose slow-corner slew
keeps less than 25% of the limit. make reran the part from that stage
(about 7 minutes to GDS):

.. code-block:: text

   ECO SRAM slew buffer sram_slew_0 at u_core.u_mem.g_wide.u_tpl2.u_sram/A_ADDR[2], 0.450 ns where 0.446 ns keeps the margin
   ECO SRAM slew buffer sram_slew_1 at u_core.u_mem.u_ring2.u_sram/A_ADDR[7], 0.505 ns where 0.446 ns keeps the margin
   ECO SRAM slew buffer sram_slew_2 at u_core.u_mem.u_ring2.u_sram/A_ADDR[9], 0.616 ns where 0.446 ns keeps the margin
   ECO 0 router violations, 0 antenna violations, 0 wiring faults

The worst SRAM input slew is now 0.416 ns at the slow corner (30.2% under
the limit), the flow's timing setup +0.462 ns and hold +0.074 ns, and
``signoff run ... --only slack,electrical`` passed (28 of 28 electrical
items, 173 s). The wide-spacing check and the clock check passed again on
this layout (core clock at the slow corner 2.298 to 2.830 ns, skew
0.532 ns).

Sign-off
--------

``make PART=16 THREADS=7 RELEASE_THREADS=7 signoff`` at 0dbc94b, on the
build folder that held the new layout, from 10:36: make found every stage
and the GDS current and went straight to the recording run and the
release bars, 7 threads each, side by side on the 15-core machine. Both
ended with SIGNOFF PASS, and the project's routed checks followed.

.. list-table::
   :header-rows: 1

   * -
     - Recording run
     - Release bars
   * - result
     - SIGNOFF PASS, 30 checks; not applicable: frozen, rebuilt, levels,
       record
     - SIGNOFF PASS, 31 checks, record 20 of 20; not applicable: frozen,
       rebuilt, levels
   * - ended
     - 12:56
     - 12:58
   * - setup, hold (all modes and corners)
     - +0.463 ns (``u_core.u_fit_unit.phase[3]`` to template macro 0's
       ``A_MEN``), +0.074 ns (``u_core.u_bist.bist_addr[0]`` to template
       macro 3's ``A_BIST_ADDR[0]``, fast corner)
     - the same
   * - electrical, DRC, LVS
     - 28 of 28, 3 of 3, 26 of 26
     - the same
   * - bench runs (sign-off's note)
     - 63 s
     - 61 s
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 99.83%, 99.61%
     - the same
   * - mutants
     - 29 of 30, 18 of 20 (one more of each proved equivalent); survivors
       14, 94, 105
     - the same
   * - fault cases (sign-off ``faults``)
     - 4 of 4, 2,777 s
     - 4 of 4, 2,703 s

Other figures: 47,434 synthesized cells as sign-off counts them (as in
run 23), 22.13 mW, cell area 1,000,986 um2, wire length 4.010 m, bunch
spacing 186 and loop 90.7 cycles. The recording run rewrote the part's
rows of ``runs/signoff.csv``; the release bars compared this layout with
the record that the slack run had written and found all 20 figures within
their bounds.

The project's routed checks followed the recording run, and every one
passed; make ended with status 0 at 13:24, after 10,138 s. Among them:

.. code-block:: text

   PASS wide_spacing: TM2.bR, no space under 5.0 um beside a line wider than 5.0 um over more than 50.0 um in sarod16_chip
   PASS clocks: insertion of core_clk at most 3.5 ns, skew at most 0.6 ns in 4 domains at 2 corners
   core_clk   rise slow  sinks  7021 insertion 2.298 to 2.830 ns, skew 0.532 ns
   PASS hold_buffers: 1608 cells, 16847 um2 of 1000986 um2 (1.68%, limit 8.0%)
   PASS spare_mix (42 clusters, 1092 cells, 26 a cluster in the mix)
   PASS spare_reach (7518 placed flops, the farthest u_core.u_res_tx.record_q\[3\]$_DFF_PN0_ at 384.5 um from spare_30, at most 400)
   fault case: FAIL wide_spacing: TM2.bR 2 markers in sarod16_chip: (1467.00, 373.13) space 4.50 um, (1467.00, 358.88) space 4.00 um

The placed and routed netlists were proved equal to the RTL again (both
proofs ran, since the layout was new), and the mutant proofs passed with
their bad inputs rejected. The spare plan now gives 42 clusters (10 in
the channels, 29 on the grid and 3 for reach) with 1,092 cells, where run
23's layout gave 41 with 1,066, one reach cluster fewer. The hand-off views were made
and read back by the hand-off fault cases.

Hand-off views
--------------

``make handoff`` at 286826c, on a clean tree, passed in 21 s: 15 views of
release 1.2 (run 26's signed-off layout) and 16 of the part (this run's),
each read back, with manifests that name that commit, a clean tree, the
sign-off verdict PASS and the GDS that sign-off judged. The part's
project checks had already made its views from this layout, and release
1.2's had been made from its layout earlier in the run, so make found
every view current and wrote the manifests.

CI
--

``.ci/run`` on a clean clone of 38b0fa8 with an empty home folder, started
at 08:54 and run at low priority beside the part's layout, its slack run
and its first sign-off, passed in 2,487 s. On a clean clone of 124bf45
(the ECO stage's step, the records and the hand-off sentence), with
nothing beside it, ``.ci/run`` passed in 2,701 s; the part's coverage
(2,641 s) set its length.
