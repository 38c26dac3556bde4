Repairs of the RTL in every configuration
=========================================

Four faults in release 1.1's sources, which release 1.2 and the 16-lane
part carry too, were mended at their cause, each with a test that fails
before the mend and passes after it. All three configurations were then
laid out again and signed off in a development build folder, at commit
6546325 for the layouts and sign-off: release 1.1 from
synthesis on, release 1.2 by its ECO on the repaired release 1.1 database,
and the 16-lane part with its spare cells. It is not a release run.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - Fault
     - Mend
     - Test, before and after
   * - The set rule refused a word of the last accepted bunch's set for good
       after that bunch ended, also after reset (``SET_IN_USE`` 0).
     - ``mem_access`` refuses a word of that set only while its bunch holds
       the window (``set_reading`` from ``bunch_control``).
     - setswitch: 7 misses before (``REJECT_COUNT`` 1, word not stored),
       633 checks pass after; two fault cases of sign-off's ``faults``
       check.
   * - With ``PRETRIGGER`` 0 a trigger right after a resync or a late port
       start was accepted before the first sample was paired, and its
       window started 2 or 3 samples after the trigger.
     - ``history_fresh`` also needs one sample paired since the restart.
     - align and ports sweeps: the first four steps taken 3 samples late
       before; after, taken from 248 ns after bit 47 and 90 ns after port
       B's first edge, within one sample; two fault cases.
   * - The assertion of ``rst_n`` cleared the registers that drive the
       SRAM ports at any time in the cycle, so a write could be torn.
     - Those registers (``ring_writer``, ``result_writer``, the write
       buffer and host request of ``mem_access``) take a clocked clear from
       ``rst_mem_n``, the core reset through two flops without a clear. The
       write buffer also waits from a bunch's start to its window's
       release, on a clocked register, since the correlator and fitter
       (frozen units) clear their read enables at once.
     - memreset: the memory models fail any change of an enable or the
       address in a write's setup and hold window. 9 violations and 9 lost
       words on the old RTL, and on the RTL before the buffer's bunch hold
       a write moved to the read address (word 105 to 202); 80 resets pass
       after.
   * - A reset released inside an SPI frame could let the rest of the
       frame decode as a new one, depending on which of two reset nets let
       go first.
     - The cut-frame mark is the kit's flop with set and clear, set while
       ``rst_n`` is low and cleared only while ``spi_cs_n`` is high. The
       crossing waiver's reason was rewritten in all three configurations.
     - ``make check-frame-mark`` on the gate netlists: fails on the old RTL,
       passes on the synthesized, placed and routed netlists. The resets
       run's frames cut by a reset also pass on the old RTL in zero-delay
       simulation, and fail on a copy whose mark is never set (11 of 12
       frames written).

The layouts
-----------

Each layout needed a mend of the flow, each found at its cause:

- Synthesis now gates the result writer's slot and word registers, which
  reached a bracket error in the scan swap's retie of inferred clock
  gates.
- On the 16-lane part's repaired placement the scan stitch ended ADC B's
  clock branch on its reset synchronizer's first stage, so the lockup
  latch became a second load of that stage and sign-off's crossing check
  failed. A branch now never ends on a first stage.
- The 16-lane part's grid of spare clusters left a flop 465 um from every
  cluster on the first repaired placement. The placement script now adds
  a cluster at the clear point nearest to a flop beyond 400 um. The final
  layout has 41 clusters (2 of them such), 1,066 cells.
- Release 1.2's ECO on the repaired database left one overlap, where repair
  sized up two new cells, and then missed setup by 0.442 ns on the servo
  limits: a new cell's target was pulled 440 um away by a wide net, and
  the ECO had no setup repair. New cells now weight each pin by one over
  its net's other pins, and setup of the new logic is repaired by sizing
  and pin swaps on new cells alone. Sign-off's slack check then gave
  +1.037 ns.

Sign-off
--------

The three layouts were signed off side by side on 5 threads each, with
``make signoff-layout`` for release 1.1 and ``make signoff`` (sign-off,
the project's checks, then the release bars) for release 1.2 and the
16-lane part, from commit 6546325. Later commits change the project's
check scripts, the unit proofs' job files and documents only: the
register map check learnt to read the new runs' addresses, and the
16-lane part's unit proofs hold the clocked clear in reset, keep the
unit's registers and prove the SPI slave with the control rule off.

Release 1.1's sign-off (``signoff/sarod.toml``, 5 threads, beside the other
two and CI):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 151 s
   PASS  crossings    14 of 14 items passed, 1385 s
   PASS  lvs          26 of 26 items passed
   PASS  slack        57 of 57 items passed, 4254 s
   PASS  bench        17 of 17 items passed, 5272 s
           note: the runs took 69 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 5394 s
   PASS  gatesim      22 of 22 items passed, 6091 s
   PASS  mutants      2 of 2 items passed, 6465 s
           note: survivor 105 (control): rtl/spi_slave.sv:66: '~frame_lost' stuck at 1, in the logic of u_core.u_spi.at_read_load

   PASS  faults       4 of 4 items passed, 2017 s
   SIGNOFF PASS sarod: 30 passed; not applicable: frozen, rebuilt, levels, record

Sign-off's figures: setup +1.443 ns and hold +0.064 ns over all modes and
corners, 34,765 cells, 19.54 mW, bunch spacing 250 cycles and loop 154.7
cycles. ``make signoff-layout`` then ran every project check of the
routed design, and all passed, among them the clock check (core clock
insertion 2.039 to 2.602 ns and skew 0.563 ns at the slow corner, 0.867
to 1.085 ns and 0.219 ns at the fast one), the hold buffers (965 cells,
1.51%) and the cut-frame mark on the routed netlist.

The crossing check passed with the rewritten reason for ``rst_n`` into the
SPI slave. The mutant draw left survivor 105 in the new gating of a read's
load by the cut-frame mark: no run cuts a read frame with a reset, so it
needs a better test.

The 16-lane part's sign-off (``signoff/sarod16.toml``) had passed 29 of
its 30 checks, with none failed, when this record was written, among them
crossings (with the mended scan stitch), LVS, DRC, slack, electrical,
bench, coverage, gatesim and mutants. Its fault cases were still running. Its routed timing in the flow's report is setup +0.727
ns and hold +0.061 ns. The spare-plan check on the placed design passed
with 41 clusters, the farthest flop 384.5 um from a cluster.

A first sign-off of the part, on the layout before the mended stitch,
failed only its crossing check:

.. code-block:: text

   FAIL  crossings    12 of 14 items passed, 2639 s
           fail reset/rst_n: rst_n to u_core.u_clk.u_sync_rst_adc_b.u_stage1: stage 1 of 2 (u_core.u_clk.u_sync_rst_adc_b.u_stage1) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_7_593, u_core.u_clk.u_sync_rst_adc_b.u_stage2

Not done in this run: the release bars of release 1.2 and of the part, the
part's project checks and ``make handoff``.

Release 1.2
-----------

Release 1.2's ECO on the final release 1.1 layout (with the write buffer's
bunch hold) gave 618 new gates, 16 new registers and 43 repair buffers,
677 cells added against the goal of 705, and no start cell moved, and
sign-off's frozen check passed. Sign-off was stopped after 20 of its
checks, with two failed:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 4282 s
           fail registers: 32 of 6091 registers' next states differ from the synthesised netlist: u_core.u_regs.code_max[0], ...
   FAIL  slack        56 of 57 items passed, 5420 s
           fail setup/func/slow_1p08V_125C: -3.1576 ns (at least 0), u_core.u_servo.proportional[2]$_DFF_PN0_/Q to u_core.u_servo.acc[13]$_DFFE_PN0P_/D; 16 of 7365 endpoints miss, by 37.21 ns in all

The limits path runs through about 30 new cells that the ECO placed in
the fill it found, and five of them drive 70 to 113 fF of wire with the
kit's smallest cells (``o21ai_1`` and ``a22oi_1``, which come in no larger
size). The same ECO on the previous release 1.1 layout had given +1.037
ns in sign-off's slack check, so the fill near the servo decides the
result. The registers that differ are the 16 limit registers and the 16
bits of the register read data that read them. The project's own proof of
the routed netlist against the RTL gave no answer within its budget
(857 s), so it is not known whether the ECO's connections or sign-off's
comparison of inverted set registers is at fault. The release bars were not
run.

Window-free time
----------------

The repairs touch ``bunch_control`` (``set_reading``) and hold the write
buffer from a bunch's start to its window's release, so we measured the
time from a trigger's acceptance until the window is free again, which had
not been measured since. ``make window-free`` runs the testbench's workload
run in RTL simulation with a monitor bound into ``sarod_core``, from the
edge that accepts a trigger to the edge that returns the window to
``FREE`` after its release. The workload runs at ``PRETRIGGER`` 6, the
case files' value. The bound is the interface's time with its extra cycle.

We ran it at commit a1f4d2f, whose sources are those of 0d346fb, in every
configuration (``make window-free``, ``make ECO=1 window-free``,
``make PART=16 window-free``). For the sources before the repairs we
exported commit 5fbfdd6 into a scratch folder outside the repository,
copied the monitor, its judge, the make include and the fault patch into
it, and ran the same three targets there with that commit's own bench.

.. code-block:: text

   WINDOW_FREE lanes 8 pretrigger 6 bunches 62 min 185 max 185 bound 186
   WINDOW_FREE lanes 16 pretrigger 6 bunches 64 min 122 max 122 bound 123
   window-free: PASS, 64 bunches within the bound

.. list-table::
   :header-rows: 1

   * - Configuration
     - Bunches
     - Before (5fbfdd6), min to max
     - After (a1f4d2f), min to max
     - Bound
   * - release 1.1
     - 62
     - 185 to 185
     - 185 to 185
     - 186
   * - release 1.2
     - 62
     - 185 to 185
     - 185 to 185
     - 186
   * - 16-lane part
     - 64
     - 122 to 122
     - 122 to 122
     - 123

No configuration got longer, and every window was at the lower of the two
documented values. The same runs give the loop time and the bunch spacing
before and after alike: 153.7 and 250.00 cycles on both 8-lane
configurations, 91.7 and 186.00 on the 16-lane part (``FIGURE loop_cycles``
and ``FIGURE bunch_cycles`` of the RTL runs). Each run took about 20 s.

``make window-free-bad`` runs the check on a copy of the RTL whose window
is released two cycles late, and passes only when the check fails on the
bound and on nothing else. It failed as expected in all three
configurations (187 over 186, and 124 over 123 on the 16-lane part). In
every one of them the workload run still ended with ``BENCH PASS``, so
the testbench alone does not see a window-free time one cycle past the
interface's figure. CI now runs ``window-free window-free-bad`` in release
1.1's stream and ``window-free`` in the other two.

Not covered: only ``PRETRIGGER`` 6 was measured, so the reset value's 189
cycles and the upper value of each pair (one cycle more, which depends on
the phase of the trigger's sample) were not seen. The workload's ADC
phases are fixed. The figures come from zero-delay RTL simulation, not
from the netlists.
