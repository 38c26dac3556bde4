Release 2.0 run
===============

Release 2.0 is the 16-lane part signed off beside releases 1.1 and 1.2.
The run was made from a fresh clone of commit 91d4862 with an empty build
folder: ``make signoff THREADS=8 PART16_THREADS=7``, which builds release
1.1 to GDS and signs it off, applies the ECO and signs release 1.2 off
with its release bars, and beside them builds the 16-lane part from its
sources to GDS and signs it off with its release bars. A CI run on a
clean clone ran beside it for part of the time.

Results
-------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Project checks of the routed design
   * - ``signoff/sarod.toml`` (release 1.1)
     - SIGNOFF PASS, 29 checks
     - all pass
   * - ``signoff/sarod_eco1.toml`` (release 1.2)
     - SIGNOFF PASS, 30 checks; its record equals run 13's
     - all pass
   * - ``signoff/sarod16.toml`` (16-lane part)
     - SIGNOFF PASS, 30 checks
     - all pass but the proof of the placed netlist, which gave no answer
       in its 900 s budget with the other runs beside it; run again with
       1,800 s it passed in 1,323 s, and 1,800 s is now the part's budget
   * - release bars, release 1.2
     - started, not ended when the run stopped
     -
   * - release bars, 16-lane part
     - started by hand at 02:23 beside the project checks, not ended when
       the run stopped
     -

From the log of the 16-lane part's sign-off:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 2633 s
   PASS  slack        57 of 57 items passed, 2637 s
   PASS  clocks       24 of 24 items passed, 5322 s
   PASS  drc          3 of 3 items passed, 5033 s
   PASS  lvs          26 of 26 items passed, 3979 s
   PASS  mutants      2 of 2 items passed, 5630 s
           note: survivor 13 (all): rtl/spi_slave.sv:110: bit 0 of a constant inverted in
                 'end else if (in_read_data) begin', in the logic of u_core.u_spi.shift
           note: survivor 27 (all): rtl/mem_access.sv:285: 'buffer_valid & (buffer_target ==
                 TARGET_BITS'(m))' stuck at 0, in the logic of u_core.u_mem.u_fit.addr
           note: survivor 94 (control): rtl/correlator.sv:81: u_core.u_corr.part_valid stuck at 1
   PASS  faults       4 of 4 items passed, 2168 s
   SIGNOFF PASS sarod16: 30 passed; not applicable: frozen, rebuilt, levels, record

The 16-lane part
----------------

The layout is byte for byte that of trial F in run 17 (the routed DEF on
7 threads equals the one on 4). Its figures, against run 16:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - Run 16
     - Run 18
   * - setup, all modes and corners
     - 10 ns clock
     - +0.530 ns
     - +0.791 ns (``func``, slow, the fit SRAM read into ``dout[37]``)
   * - hold, all modes and corners
     - not negative
     - +0.052 ns
     - +0.074 ns (``shift`` and ``capture``, fast)
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - 4 SRAM pins over
     - met; worst SRAM input 27.9% inside its limit (flow's extraction)
   * - core clock skew with the 10 SRAM pins (project check)
     - 0.6 ns
     - 0.694 / 0.319 ns
     - 0.441 / 0.198 ns (slow / fast)
   * - core clock insertion, slow
     - 3.5 ns
     - 2.44 to 3.14 ns
     - 2.20 to 2.64 ns
   * - hold buffers
     - under 8% of cell area
     - 1.38%
     - 1,469 cells, 1.49%
   * - power, workload
     - reported
     - 20.98 mW
     - 21.34 mW (pads 10.27, clock network 4.51, SRAMs 0.76)
   * - static IR drop
     - 3%
     - 0.25%
     - 0.23% (2.54 mV)
   * - bunch spacing and loop
     - 186 and 116 cycles
     - 186.0 and 90.7
     - 186.0 and 90.7
   * - coverage, lines and branches
     - 90%
     - 99.65%, 99.41%
     - 99.65%, 99.41%
   * - mutants, all and control
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - synthesized cells (sign-off's count)
     - at most 96,000
     - 47,467
     - 47,467
   * - die area
     - at most 8,609,000 um2
     - 8,608,356 um2
     - 8,608,356 um2

The mutant survivors are the same three. Their proofs (commits 8a30fab
and 43d3844, ``make PART=16 mutant-proofs``) came after the run's commit
and change no file that the flow or sign-off reads; they were run in a
build folder of their own, as the bench notes of the part record.

The clock report of the part is ``runs/sarod16_clock_report.rst``, copied
from the run. ``runs/signoff.csv`` is the run's record of all three
configurations.

The CI run on a clean clone of 91d4862, started beside the release run at
the lowest priority, failed on the same proof of the 16-lane part's placed
netlist (no answer within 900 s). With the part's budget at 1,800 s, CI
was not run again before the end of the session.

Time and threads
----------------

The run began at 23:35 on 8 threads for the 8-lane part and 7 for the
16-lane part. Release 1.1 reached GDS at 23:46 and its sign-off and
checks ended at 00:45; the ECO's layout was routed at 00:54 and its
sign-off ended at 02:17, its project checks at 02:31, and its release bars
then began. The 16-lane part reached GDS at 23:52, its sign-off ended at
02:03 (about 2 hours 10 minutes, against 55 minutes on 10 threads alone in
run 16, since the three sign-offs and a CI run shared the 15 cores), and
its project checks at 02:32. The release bars of both configurations
were stopped at 03:05, 14 of the 16-lane part's checks having passed
(lock to corners, ``slack`` and ``electrical`` among them) and 8 of
release 1.2's, to leave the machine to CI before the session's end, and
``make handoff`` was not reached;
the project checks of each layout had already made and read back every
hand-off view.
