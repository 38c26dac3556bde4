First placement of the full design
==================================

This is the first run of the whole chip from the RTL through synthesis,
floorplan, scan and timing-driven placement, at the 10 ns core clock and
8 lanes. It fixed the core size and gave the channel densities and the
congestion map that review finding R7 asks for.

Synthesis and floorplan
-----------------------

Synthesis at the slow corner gave 34,621 logic cells (568,809 um2) with
6,070 registers, beside 8 macros (1,542,350 um2) and 68 pads. The 52% rule
then gives a core of 2,037.60 x 2,037.42 um on the row and site grid and a
die of 2,764 um. The core is 9.4 um wider than the plan's estimate from
0.55 mm2 of cells. The macros keep their planned places, and column B ends
29.4 um below the keep-out.

::

   FLOORPLAN cell_area 568976 macro_area 1542350 core 2037.60 x 2037.42 die 2764
   SCAN swapped 6070 flip-flops
   SCAN 8 chains, 6070 flops, 3 lockup latches, 4 clock branches

The chains hold 758 or 759 flops each. The three lockup latches sit where a
chain passes from the SPI branch to the core clock and from the core clock
to each ADC branch.

Timing
------

Placed timing in ``func`` at the slow corner, with ideal clocks, 5% derates
and 0.3 ns setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack
     - +0.04 ns (``phase_code[7]`` to the ``phase_clk`` port)
   * - worst core-to-core setup slack
     - +1.04 ns (SPI command address to ``u_mem.host_rdata``)
   * - TNS
     - 0.00 ns
   * - worst hold slack
     - -0.63 ns (ideal clocks, before the tree and hold repair)

The worst port path is the phase code against its forwarded clock, which
the tree and the output multiplexers will move. The worst core path is the
host read multiplexer, 34 cells with an arrival of 8.27 ns, which gathers
read data from all eight macros for the SPI bridge.

Channel density
---------------

Cell area over the row area left in each region after the macro halos:

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
     - Density
   * - correlator channel
     - 11,040
     - 153,903
     - 51.9%
   * - fitter channel
     - 6,588
     - 111,166
     - 55.1%
   * - ring channel, rings 0 and 1
     - 1,151
     - 17,609
     - 59.4%
   * - ring channel, rings 2 and 3
     - 1,114
     - 20,056
     - 67.6%
   * - column gap
     - 2,577
     - 45,990
     - 38.0%
   * - west strip
     - 8,296
     - 123,954
     - 31.0%
   * - north strip
     - 5,110
     - 143,677
     - 37.0%
   * - east strip
     - 643
     - 17,141
     - 5.2%
   * - south, under column A
     - 3,268
     - 55,145
     - 15.8%
   * - whole core
     - 40,163
     - 699,888
     - 28.8%

These are placed figures, with scan flops and the buffers of repair. The
ring channels lose 20 of their 60 um to the macro halos, so their small
logic packs to 59 to 68%.

The densities look close to the plan, but the units do not sit where the
plan puts them. The placer is free inside the core, and the report lists
where each unit's cells went:

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed area (um2)
     - Where most of it lies
     - Plan
   * - ``u_corr``
     - 185,087
     - west strip 59%, correlator channel 37%
     - correlator channel
   * - ``u_fit_unit``
     - 135,494
     - correlator channel 45%, column gap 20%, south 19%
     - fitter channel
   * - ``u_win``
     - 112,689
     - north strip 80%, east strip 12%
     - west strip
   * - ``u_adc_a``
     - 20,581
     - north strip 100%
     - west strip
   * - ``u_spi``, ``u_bridge``, ``u_regs``
     - 43,937
     - fitter channel 67 to 100%
     - east strip

The correlator alone fills 62% of the correlator channel's rows and the
fitter 67% of the fitter channel's, both above the 55% that sized the
channels, so fencing the units into their channels as planned would not
hold that rule at this RTL size. We have not fenced them. The choice
between wider channels and letting the units spread is left to a review of
the floorplan.

Congestion
----------

A global route of the placed design, kept only for its report, ended with
no overflow on any layer (the router's own lines are in
``tools/logs/place_congestion.txt``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Tracks
     - Demand
     - Usage
     - Overflow
   * - Metal2
     - 1,061,285
     - 58,142
     - 5.48%
     - 0
   * - Metal3
     - 1,288,128
     - 85,274
     - 6.62%
     - 0
   * - Metal4
     - 1,229,797
     - 89,822
     - 7.30%
     - 0
   * - Metal5
     - 1,599,603
     - 102,363
     - 6.40%
     - 0
   * - TopMetal1
     - 166,193
     - 23,921
     - 14.39%
     - 0

The router names the box (1396.8, 979.2) to (1425.6, 1008.0) um as its
tightest area, at 112% of what detailed routing fills with ease, and puts
0.3% of the die above 100%. That box lies in the column gap between the
results macro and ring 0. Over the core outside the macros and the
keep-out, 467 of 47,677 global-route cells are above 80% use and none above
100%.

.. image:: 01_place_congestion.png

The map shows use over capacity for each 7.2 um cell of the core, dark blue
at none through yellow to red at full. Cells that a macro or the keep-out
covers in part are grey. The supply straps show as the regular vertical
lines. The brightest parts are the column gap beside the fitter channel,
the mouths of the ring channels and a line along the lower edges of the
results and ring 0 macros. We have not yet traced that line, and the
router reports no overflow there.

Checks
------

The first run of the flow checks failed on open supplies:

::

   FAIL connected_supplies: 12
     scan_lockup_0_109/VDD
     scan_lockup_0_109/VSS
     scan_lockup_0_109_tie/VDD

The lockup latches and their tie cells are made after the power grid's
global connection, so their supply pins stayed open. ``flow/place.tcl``
now connects supplies again after the stitch and after repair.

The check on unconstrained endpoints also failed on four endpoints: the
forwarded clock ports ``res_clk`` and ``phase_clk``, and the first stages
of the ``trigger`` and ``freeze`` synchronizers. The first two are clock
sources, and the others are timed by the constraints' ``set_max_delay``
from their ports (slack 8.57 ns). Early sign-off's own check passes on the
same design and notes that these are timed by ``set_max_delay`` alone. The
flow check now passes an endpoint that is a clock source or has a timed
path to it, and fails any other.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - After the fixes
   * - constraints_match
     - pass
     - pass
   * - constrained_endpoints
     - fail, 4 endpoints
     - pass
   * - legal_macros
     - pass
     - pass
   * - connected_supplies
     - fail, 12 pins
     - pass

Not run here: the clock tree, hold repair, detailed routing, DRC, IR drop
and timing with extracted parasitics. Only the ``func`` mode was timed, and
only at the slow corner.
