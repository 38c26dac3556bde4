16-lane part, closure of SRAM slew and clock skew
=================================================

Run 16 left the part with two misses: four ring SRAM data pins over their
transition limit at sign-off, and 0.694 ns of core clock skew with the SRAM
clock pins against 0.6 ns in the project's clock check. Both were traced
on run 16's routed layout, which the flow rebuilt unchanged here, and fixed
in the part's own flow files (``flow/sarod16/``). The RTL, synthesis,
floorplan and placement are those of run 16. Each fix was judged in a
build folder of its own on 4 threads, at the tree, at global route and on
the routed layout with OpenROAD's extraction scaled by corner. The kept
layout was then made again on 7 threads and signed off in run 18.

SRAM input slew
---------------

The ring write data goes to all four ring macros. The repair behind the
tree buffered each bit once for the ring0/ring1 pair and once for the
ring2/ring3 pair, but put the second buffer in the ring0/ring1 channel as
well. Bit 24 then ran from a ``sg13g2_buf_16`` at y 958 um out of that
channel, round ring1 and ring2 and into the ring2/ring3 channel at
y 1,674 um: 1,973 um of routed wire to two pins. Repair at global route
already read 0.58 ns at ``A_DIN[31]``, but with the driver at its largest
size it could only warn that a buffer near the pins was needed, and the
routed repair warned the same.

::

   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 4 driver(s) or their loads,
   such as rebuffer15078/X.

The part's repair stage (``flow/sarod16/cts_repair.tcl``) now first gives
every SRAM input whose driver stands more than 300 um away a
``sg13g2_buf_4`` at the middle of its pins, one for the pins of a net that
lie within 100 um of each other. On the placed tree that is 209 nets and
213 buffers, 204 of which are still there after routing. Every stage from
the repair on writes the worst slew at each SRAM against the smallest
transition limit of its Liberty view (0.595 ns slow, 0.380 ns fast), per
corner (``reports/*_sram_slew.rpt``).

.. list-table::
   :header-rows: 1

   * - Worst SRAM input, routed
     - Run 16 layout
     - Kept layout (trial F)
   * - slow corner
     - ``u_ring3`` ``A_DIN[24]`` 0.606 ns, -1.8% of the limit
     - ``u_ring2`` ``A_ADDR[0]`` 0.408 ns, 31.4% inside
   * - fast corner
     - ``u_ring3`` ``A_DIN[31]`` 0.431 ns, -13.5%
     - ``u_tpl1`` ``A_ADDR[4]`` 0.274 ns, 27.9% inside
   * - worst margin at the repair stage (placement estimate)
     - not reported
     - 21.7% (``u_tpl2`` ``A_BIST_EN``, slow)

The global-route estimate reads some of column A's BIST address inputs at
up to 0.80 ns (``u_tpl2`` ``A_BIST_ADDR[0]``, slow), where the routed
extraction gives at most 0.39 ns at any input of that macro. We did not chase that estimate, since the
routed repair works on the routed wires. The development sign-off of
trial F's layout passed ``electrical`` but for the pending row, which
no longer matched a failure.

Clock skew
----------

The project's clock check on run 16's layout put the latest registers in
the column gap (``u_bist``, ``u_ring_wr``, ``u_res_wr``, 0.35 ns after the
median register at the slow corner) and the read data registers of
templates 1 and 2 (0.18 ns after), and the earliest pins at the ring SRAMs
(``u_ring1`` 0.38 ns before the median). Tracing the clock paths gave four
causes:

- The gap's registers belonged to the east branch, whose end stood in
  column B. The tree builder fed them through eight levels, out to the
  ring2/ring3 channel and back.
- The tree builder's skew bound of 0.3 ns let it clock the template read
  registers late, which helps their read paths but spends the skew that
  the SRAM leads need.
- Within one region, registers behind a clock gate came 0.3 to 0.45 ns
  after free ones (``u_win`` entries, the ring read registers).
- Branch wires that cross column B came out of routing up to 0.15 ns
  slower than the placement estimate on which the tree was balanced. The
  ring read registers behind their gate in the ring2/ring3 channel, fed
  from a branch end south of column B, were then the latest of all.

The part's tree script (``flow/sarod16/cts.tcl``) takes the trunk, feeds
and targets of the 8-lane part's and changes the branches and the
balance. Trials A to F started from the same placed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Skew slow / fast (ns)
     - Insertion, slow (ns)
     - Flow setup / hold (ns)
   * - run 16
     - 8-lane script: west, east and north branches from the tap, bound 0.3 ns
     - 0.694 / 0.319
     - 2.44 to 3.14
     - +0.530 / +0.052 (sign-off)
   * - A
     - a gap branch, bound 0.15 ns, SRAM input buffers
     - 0.662 / 0.337
     - 2.30 to 2.96
     - +0.574 / +0.052
   * - B
     - A, with column A split at the tap
     - 0.628 / 0.329
     - 2.38 to 3.01
     - +1.016 / +0.029
   * - C
     - B, leaves balanced to the 90th percentile
     - 0.701
     - 2.39 to 3.09
     - not kept
   * - D
     - B, leaves balanced to the 75th percentile
     - 0.608
     - 2.40 to 3.01
     - not kept
   * - E
     - D, a ring2/ring3 channel branch, each branch off the nearest trunk buffer
     - 0.498 / 0.198
     - 2.20 to 2.70
     - +0.294 / +0.073
   * - F (kept)
     - E, leaves balanced to the 60th percentile
     - 0.441 / 0.198
     - 2.20 to 2.64
     - +0.790 / +0.074

C and D showed that balancing alone could not help while the ring read
registers stayed last: C lifted everything else towards them and took the
skew up. E gave the ring2/ring3 channel its own branch (the ring0/ring1
channel holds no gate or register of its own that the root feeds) and took
every branch off the trunk buffer nearest its sinks, which cut the
insertion by 0.3 ns and the estimate's error with it. F delays 388 of the
944 leaf buffers by 446 cells in all, against 523 for E's 75th percentile,
and keeps 0.5 ns more setup, since fewer registers lose the tree builder's
own skew. Hold buffers are 1,469 cells, 1.49% of the cell area (run 16:
1.38%). The routed repair found hold at the fast corner at -0.116 ns before
it and +0.073 ns after.

In trial F the earliest pins are the SRAM clock pins of ``u_fit``,
``u_res`` and ``u_ring2`` (0.28 to 0.30 ns before the median register),
as their leads set them, and the latest registers are those of the peak
compare in the north strip (0.17 ns after the median). Each region's
registers now lie within 0.27 ns, against 0.33 to 0.45 ns in trial A.

A development sign-off of trial F's layout (``--only`` the layout and
timing checks, 8 threads) passed ``slack``, ``clocks``, ``corners``,
``parasitics``, ``placement``, ``macros``, ``grid``, ``routing`` and
``antenna``. Both rows of ``signoff/pending`` were then taken out. The
layouts of the trials are not kept. Trials C and D were judged on skew
alone, and their routed timing was not recorded.
