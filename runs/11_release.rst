Release 1.0
===========

Release 1.0 is commit 0e91e3f. It was cloned into an empty folder with an
empty build folder, and three runs were made one after the other on 8
threads.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make signoff``
     - SIGNOFF PASS, 29 checks, and every project check passed
     - 32 minutes (flow to GDS 4, sign-off command 26, project checks 2)
   * - ``signoff run signoff/sarod.toml --release`` on the same layout
     - SIGNOFF PASS, 30 checks, the record matched
     - 26 minutes
   * - ``make handoff``
     - every view built and read back, manifest written
     - 7 seconds, the views having been built and read back by the
       hand-off check of ``make signoff``

The layout is the same as run 10 run 1: the routed DEF is byte for byte
that of run 10, and so are the clock report and every sign-off figure.
The three worst setup and hold paths of each mode are therefore those of
run 10 run 1, in its record (``make worst-paths`` wrote the same table).

::

   SIGNOFF PASS sarod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clocks: insertion of core_clk at most 3.5 ns, skew at most 0.6 ns in 4 domains at 2 corners
   PASS hold_buffers: 1101 cells, 12688 um2 of 736267 um2 (1.72%, limit 8.0%)
   SCAN FLUSH PASS: 8 chains, 1840 cycles at 40 ns
   PASS pads

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS lef: macro sarod_chip of 2764.0 x 2764.0 um, 60 pins (56 signal, 4 supply), 14779 obstructions
   PASS liberty: sarod_chip_slow_1p08V_125C.lib, cell sarod_chip with 56 pins and 366 arcs
   PASS netlist: sarod_chip_pg.v links with 176105 instances, 60 ports and 352728 supply pins, none open
   PASS sdc: sarod_chip_func.sdc reads on the routed netlist without a warning, clocks 6, all propagated
   PASS gds: top cell sarod_chip spans the die (0,0;2764,2764) um, 550 cells
   manifest: 15 views, commit 0e91e3f73986, tree modified (doc/sarod_routed.png, runs/signoff.csv)

The manifest marks the tree as modified because ``make signoff`` writes
the routed picture and the sign-off record, both committed files. Their
new copies are committed after the release, and the figures of the record
are those of run 10.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
   * - setup, worst scene
     - +0.552 ns (``func``, slow corner)
   * - hold, worst scene
     - +0.025 ns (fast corner, ring SRAM data input)
   * - core clock insertion, slow and fast
     - 2.02 to 2.51 ns, 0.87 to 1.12 ns
   * - core skew with SRAM pins, slow and fast
     - 0.494 ns, 0.249 ns
   * - hold buffers
     - 1,101 (1.72% of cell area)
   * - placed cells and their area
     - 42,457, 736,267 um2
   * - static IR drop and power
     - 0.25% (2.7 mV) at 19.4 mW
   * - bunch spacing and loop
     - 250.0 and 154.7 cycles
   * - die area
     - 7,639,696 um2

The clean-clone CI path (``make ci`` as ``.ci/run`` calls it) passed on
the same commit in 13.5 minutes on 6 threads, run beside the release.

Not checked: the hold of +0.025 ns stays below the 0.05 ns that the routed
ECO aims for (see run 10), and the timing models cover the ``func`` mode
only.
