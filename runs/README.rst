Runs
====

Each run that decided something has a record here. Timing is in the
``func`` mode at the slow corner (1.08 V, 125 C) with 5% derates, from
the flow's own reports. Before the clock tree the clocks are ideal, so the
hold figure only shows where hold repair will work. Overflow is the global
route's, in tracks. Area is the placed standard-cell area, without macros
and pads, and in brackets the synthesized logic area.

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

The CI path (``make ci-flow``) runs synthesis, floorplan and placement, the
flow checks, equivalence, early sign-off, the floorplan check and the
faults of run 03. On 8 threads it took 70 s from a clean build folder,
of which equivalence took about 25 s and early sign-off about 30 s.
