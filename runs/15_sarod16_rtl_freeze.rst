16-lane part, RTL changes, placement and freeze
===============================================

The 16-lane part's RTL changes went into ``sarod16/sources.patch`` after
run 14: the 8-lane template window decoded onto four macros, ``PART_ID``,
one ``BIST_RESULT`` bit per macro, the fitter reading only the macro of the
peak lane, a tap register for each correlator channel and a register stage
after the four quarter maxima of the peak compare. This run took that RTL
through placement, global route and detailed route, and fixed the part's
outline.

First synthesis count
---------------------

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
     - Logic area (um2)
     - Registers
   * - plan's estimate
     - 48,000
     -
     -
   * - release 1.2 at 16 lanes (run 14)
     - 47,400
     - 741,707
     - 7,349
   * - 16-lane RTL (this run)
     - 47,411
     - 752,341
     - 7,517

The count is 1.2% under the estimate and half of the locked ceiling of
96,000. The 168 added registers are the peak compare's quarter stage and
the second tap and restart registers.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage (slow corner, ``func``)
     - Run 14
     - Run 15
   * - placed, worst setup (ns)
     - -0.05
     - -0.02
   * - after the tree and repair (ns)
     - +0.517
     - +1.010
   * - global route (ns)
     - -0.216
     - +0.327
   * - global route, tracks over the adjusted capacity (all edges with free tracks)
     - 2,093
     - 3,692
   * - routed, setup and hold in the flow (ns)
     - +0.208, +0.056
     - +0.530, +0.052

Placement is within 0.2% of the period, inside the 5% that the RTL had to
reach before layout, with scan flops, clock gates, OCV and uncertainty in.
At global route the worst path is now a lane's total into a quarter
maximum, with +0.33 ns. The global route of the placed design in the place
stage's report had no overflow at all, and its tightest cell was at 131%
at the mouth of the channel of lanes 0 to 7 (the congestion map of that
route is ``15_sarod16_congestion.png``). After the tree and repair the
router ended 3,692 tracks over its derated capacity, every such edge
still with free tracks, mostly on Metal2 (2,360), with the tightest cell at
112% in the low ring channel. The 8-lane part's release routed clean from
1,137 such tracks. Detailed routing and the routed ECO left no router,
antenna or wiring fault.

The floorplan check passes on the placed design: all ten macros at their
planned places, the 250 um north strip, 451 um under the fit constants,
column B 68.56 um west of the keep-out, and each correlator channel at
51.1% and 51.2% own logic, under the 55% rule. The lanes are placed
freely: 47% of those of channel 0 and 20% of those of channel 1 stand
inside their channel, most of the rest in the west strip beside it.

Outline at freeze
-----------------

The floorplan counts 752,566 um2 of cells, and with the macros' 1,728,712
um2 the 52% rule asks for 2,204.9 um. That is 584 rows: a core of
2,207.52 um, a die of 2,934 um and a die area of 8,608,356 um2. The
settings now fix 584 rows (``core_rows_frozen``), and the floorplan check
holds the macros to their places on that core. The RTL is frozen at
bce03aa.

Not done here
-------------

- The core tree was not changed for the 16-lane part. The clock check
  measures 0.694 ns of skew on ``core_clk`` at the slow corner, over the
  0.6 ns limit (run 16).
- Decap is sized from an estimate of the core's power, not yet from the
  part's own workload (run 16 measures it).
