16-lane part with spare cells
=============================

Release 2.1 gives the 16-lane part clusters of spare cells for a later
metal-only change (*Sarod-BPM plan*, section Spare cells of the 16-lane
part). This run builds the part with them from placement on, at commit
9f8011e for the layout, and signs it off with ``make PART=16 THREADS=8
signoff-layout`` in a development build folder, followed by the release
bars. It is not the release run: the layout stages before placement were
taken from the build folder by their content stamps, and the checks added
during the run were run by hand on the same layout.

Spares
------

The placement script made 39 clusters after the timing-driven global
placement: 10 at the quarter points of the five macro channels and 29 on
the 350 um grid from (45, 50) um. The detailed placer moved each cluster's
centre by at most 7 um.

.. code-block:: text

   SPARE spare_06 ring_low at  1613.48   953.34, low ties 16/16/15
   SPARE 39 clusters, 1014 cells
   SPARE farthest flip-flop u_core.u_mem.u_res.dout\[59\]$_DFF_PN0_ at 383.7 um from a cluster
   SPARE audit: 1014 cells, farthest move 8.10 um, 0 faults

The spare-plan check on the routed design:

.. code-block:: text

   PASS spare_ties (1833 inputs tied low and 78 high, largest tie fan-out 16 (spare_00_tielo_0), at most 16, every tie net routed)
   PASS spare_channels (5 channels from the macros' places, clusters within 2.6 um of their quarter points (at most 30) and inside the channel across it)
   PASS spare_reach (7517 placed flops, the farthest u_core.u_mem.u_res.dout\[60\]$_DFF_PN0_ at 382.1 um from spare_30, at most 400)
   PASS spare_clock (78 spare flops on 43 ungated leaves of _022_, 14 to 17 cells from pad_core_clk)

The clock tree took the 78 spare flops among its 1,651 root sinks. Their
insertion is 2.30 to 2.63 ns at the slow corner, 1.46 to 1.65 ns at the
typical one and 0.98 to 1.09 ns at the fast one (spare-cell list of the
hand-off views). Sign-off's electrical check passed with the tie cells at
16 loads. The timer takes their outputs as constants, so the Liberty
fan-out limit of 8 is not applied to them.

Results
-------

Sign-off gave ``SIGNOFF PASS sarod16: 30 passed`` in 4,963 s. Release 2.0's
figures are from run 19.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 2.0 (run 19)
     - With spares (run 21)
   * - setup, all modes and corners
     - 10 ns clock
     - +0.791 ns
     - +0.654 ns (``func``, slow)
   * - setup of ``func``, typical and fast
     - reported
     - +3.901, +4.166 ns
     - +3.793, +4.106 ns
   * - hold, all modes and corners
     - not negative
     - +0.074 ns
     - +0.098 ns (``shift`` and ``capture``, fast)
   * - core clock insertion, slow and fast (project check)
     - 3.5 ns
     - 2.20 to 2.64, 0.93 to 1.13 ns
     - 2.13 to 2.64, 0.92 to 1.11 ns
   * - core clock skew with the 10 SRAM pins and the spare flops
     - 0.6 ns
     - 0.441 / 0.198 ns
     - 0.509 / 0.192 ns (slow / fast)
   * - hold buffers
     - under 8% of cell area
     - 1,469 cells, 1.49%
     - 1,330 cells, 1.30%
   * - worst SRAM input slew margin (flow's extraction)
     - inside the limit
     - 27.9%
     - 29.1%
   * - static IR drop
     - 3%
     - 0.235% (2.54 mV)
     - 0.263% (2.84 mV)
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - bench cycles, bunch and loop
     - 186, 116
     - 186, 90.7
     - 186, 90.7
   * - placed cells, cell area
     - reported
     - 59,161, 982,418 um2
     - 59,952, 996,737 um2
   * - power (sign-off's workload, slow corner)
     - reported
     - 21.34 mW
     - 21.66 mW

The spares cost 1,014 cells and 14,319 um2 of cell area (1.46%), and
0.32 mW, most of it the clock and internal power of the 78 clocked spare
flops. The other cells came to 223 fewer. The worst setup path lost
0.137 ns at the slow corner, and the worst hold rose by 0.024 ns. The clock
tree and repair were built again around the spares, so paths away from
them moved too. No timed path starts or ends at a spare, since every spare
input is a constant and no output is loaded.

Project checks
--------------

Every project check of the routed design passed: the floorplan (with the
spare flops outside the scan chains, each on a low tie), the keep-out in
the GDS, the clocks, hold buffers, gate-level and reset checks with the
scan flush, pads, records, hand-off views with the spare-cell list, the
ADC windows, the register map and the proof of the placed netlist (16 s).
Added during the run and run by hand on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``equivalence-routed``, the routed netlist against the RTL
     - EQUIVALENT
     - 139 s
   * - ``mutant-proofs``
     - pass
     - 1,199 s
   * - ``check-spares-routed``
     - pass, 6 items
     - 16 s
   * - ``check-spares-faults``
     - every bad copy fails on its own item
     - 177 s
   * - ``check-base-layers-faults``
     - every bad copy fails
     - 203 s
   * - ``check-faults`` (flow checks and spare audit)
     - every bad copy fails on its own item
     - 5 min

Sign-off's own RTL comparison passed with 848 of 25,417 compare points on
random cycles (the product registers of the lanes, the fitter and the
servo). The routed proof covers them at the part's pins and SRAM inputs.

Release bars
------------

After the normal sign-off, the part's GDS was written again by the
scripts that leave out GDS dates, with its base layers unchanged. The
release bars then ran on that layout on 8 threads, with CI beside them:

.. code-block:: text

   PASS  faults       4 of 4 items passed, 2244 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod16: 31 passed; not applicable: frozen, rebuilt, levels

They took 7,757 s. The record compared was the one that the normal
sign-off of this run wrote to ``runs/signoff.csv``.

Not done in this run
--------------------

- The release run of release 2.1 (one ``make signoff`` from a clean
  checkout, then ``make handoff``) was not made, so the base-layer record
  of the signed-off layout is not committed yet.
- ``make handoff`` of both parts was not run as a whole. The part's views
  were made and read back by its project checks.
