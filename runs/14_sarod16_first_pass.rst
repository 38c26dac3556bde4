16-lane part, first pass of the unchanged RTL
=============================================

The first layout of the 16-lane part took release 1.2's sources at
``LANES`` = 16 with nothing changed but the top's name (``sarod16_chip``)
and ran them through the part's own floorplan: the ten macros in two
columns, two 400 um correlator channels in column A and the results macro
on top of column B. The run was made to judge the floorplan before the
RTL changes, and it decided three things: the floorplan and pad ring hold,
the worst path moves from inside a lane to the peak compare of 16 lanes,
and the 8-lane part's metal fill is too sparse on the larger die.

Synthesis and placement
-----------------------

Synthesis gave 47,400 logic cells and 741,707 um2 (run 04 gave 47,364 for
the frozen 8-lane RTL at 16 lanes), so the 52% rule sized the core at 583
rows (2,203.74 um) and the die at 2,930 um. Placement took under a minute
and reached -0.05 ns of setup at the slow corner. After the tree and its
repair the slack was +0.517 ns. At global route it read -0.216 ns on the
peak compare (``u_lane[4].total[2]`` to ``u_peak.low_value[3]``, a chain
of 34-bit comparisons through the four levels of the 16-lane tree, 5.6 ns
of logic from the register):

::

   Startpoint: u_core.u_corr.u_lane[4].total[2]$_DFF_PN0_
   Endpoint: u_core.u_corr.u_peak.low_value[3]$_DFFE_PN0P_
             -0.22   slack (VIOLATED)

The lane's own accumulator, which synthesis's estimate puts worst, is not
among the routed flow's worst paths. Both correlator channels held 51.1%
of their area in the cells of their own eight lanes.

Global route ended with 2,093 tracks over the adjusted capacity on 1,179
gcell edges, all with free tracks, and its tightest cell at 108% in the
high ring channel. Detailed routing and the routed ECO left 0 router,
antenna and wiring faults, with setup at +0.208 ns and hold at +0.056 ns in
the flow.

Trial sign-off
--------------

A whole sign-off of this layout (6 threads, 43 minutes) passed every timing
and layout check (slack, clocks, electrical, sdc, constrained, exceptions,
routing, antenna, grid, macros, placement, LVS, equivalence). It failed:

- bench, coverage, mutants and gatesim, and with them power, IR and goals,
  because release 1.2's bench and cases expect the 16-lane template layout
  of the frozen RTL, where the part must decode the 8-lane one
  (``record p* 6 ... the model at offset 0 gives p* 37``);
- DRC, on ``M2Fil.h`` in three 800 um windows, with Metal2 at 24.7, 23.5
  and 21.8% against 25% (measured on the density deck's layout). The worst
  window holds the keep-out and the northeast pad ring, where the pads are
  left unfilled;
- the project's clock check, with 0.681 ns of skew on ``core_clk`` at the
  slow corner (``u_ring0`` clock pin 2.316 ns, ``u_ring_wr.ring_addr[7]``
  2.998 ns);
- the pad list (no committed list for this part) and the register map (no
  release 2.0 in the check).

Fixes that followed
-------------------

- The RTL registers the four quarter maxima of the peak compare before
  the halves (one cycle more in the loop) and gives each correlator channel
  its own tap register (run 15).
- The part's own metal fill keeps closer to the rules (0.45 um from metal,
  0.44 um between fill), adds a 2.0 um square and 1.0 x 4.0 um strips along
  each layer's direction, gives each free polygon its own grid origin, and
  fills around the metal of the I/O filler cells. On this run's GDS that
  took the three windows to 31.6, 34.9 and 39.7% of Metal2.
- The register map check gained release 2.0, and the pad list of the part
  is generated from its routed DEF.
