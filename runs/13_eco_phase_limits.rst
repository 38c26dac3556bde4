Functional ECO for the phase code limits (release 1.2)
=====================================================

The board's delay line is usable over part of its code range only, so the
servo now keeps ``phase_code`` inside the limits of a new register,
``PHASE_LIMITS`` at 0x14. The change is made as a functional ECO on
release 1.1's routed database, the way a block is changed after release:
the floorplan, the place of every release 1.1 cell, the clock tree and the
pins stay as they were. Release 1.1's sources, constraints, flow scripts
and sign-off configuration are unchanged, so ``make`` still rebuilds its
database, and the ECO starts from it.

The RTL, model, testbench, generated cases and ``design.json`` changes are
one patch, ``eco/phase_limits.patch``. ``make eco1-src`` applies it to a
copy of the sources in ``build/eco1/src``, and ``make ECO=1`` builds and
checks everything of release 1.2 in ``build/eco1``, with the sign-off
configuration ``signoff/sarod_eco1.toml``.

Function
--------

The specification states the outcome of every case the change raises: a
limit written while the code lies outside it (the code comes inside at
the next bunch or load, and a write never moves it by itself), CODE_MIN
above CODE_MAX (the code holds at CODE_MIN), a write on the edge of a
bunch's update or a load (it acts from the next one) and the sampling of
the limits two cycles after the peak. The model follows it, with 10 new
tests among its 25. The new case ``limits.hex`` comes from the model, and
the other case files are unchanged.

The bench gains an eleventh run, ``+test=limits +seed=11`` (3.2 s of the
25.1 s that all runs take). It writes the limits in the first frame after
reset, loads ``PHASE_INIT`` below CODE_MIN and above CODE_MAX, drives the
57 bunches of the limits case so that the code holds on CODE_MAX, then on
CODE_MIN, and is released, with writes in traffic while the code lies
outside, holds the code at CODE_MIN with CODE_MIN above CODE_MAX, steps a
limits write one cycle at a time across a bunch's update, writes the
inverse of its value to all 12 read-only registers, and writes ``SCRATCH``,
``PHASE_LIMITS`` and the unmapped addresses 0x15, 0x16, 0x1F, 0x34 and
0x94 against each other. The workload run at the reset value gives the
same codes as release 1.1. The ``spi`` run's unmapped test address moved
from 0x14 to 0x15.

Release 1.2's mutants keep the 16 units that the change does not touch,
so the draw falls on ``reg_file``, ``phase_servo``, ``sarod_core`` and the
pad ring. It includes the new decode (mutants 104 and 107) and the
limits' input select (15), and three survivors of the first draws got
better tests: ``kp_q[7]`` stuck at 1 (the sweep now runs with KP 0x4B),
``ports_started`` inverted (a resync with both ADC clocks stopped) and
``proportional[1]`` stuck at 0 (22). That one moves the accumulator by 2,
which shows in the code only through a carry, so the limits run now loads
the servo and fires three bunches whose first update is exactly 0x100 with
bit 1 of the proportional term set: the code steps from 0x80 to 0x81, and
under the mutant it stays at 0x80. The mutant, put into a copy of the RTL
by hand, failed that check. The survivors left are the counters' high
halves (21, 26, 96 and 105), which only 65,535 events of one counter
reach. The limit comparisons themselves were not drawn.

A second draw for review (``--seed 2``, not part of sign-off) caught 28 of
30 and 17 of 20. It reached the load logic, the update select of the limits
(107) and the ``PHASE_LIMITS`` decode (91), again not the comparisons. Its
survivors are weaknesses of the bench that no better test answers yet, all
in logic that release 1.1 already had:

- 5: the pretrigger clamp's constant 8 read as 9, since no run writes
  ``PRETRIGGER`` = 9.
- 7, 102: a bit of an event counter's increment stuck or inverted, since
  no run counts past 127 events of one counter or reads a high half.
- 90: the increment condition of one of the four event counters stuck at
  1, which none of the runs' counter reads caught. Which counter the
  unrolled loop gives is not known, and the cause was not traced.
- 98: the servo's error register loading between peaks instead of at
  them. The peak index is held between peaks, so the error is likely the
  same when the update uses it, but that was not proved.

Cone
----

The patched RTL is synthesized with the same script. To find what changed,
the equivalence checker compares the new netlist with release 1.1's, with
the 16 new registers cut out and their outputs made inputs of both. With
the registers paired by name, exactly 32 points differ and none is left
undecided: the data inputs of ``u_servo.acc[15:0]`` and of
``u_regs.reg_rdata[15:0]``. Every other register, output and macro pin is
unchanged.

``scripts/eco_cone.py`` copies the fan-in cones of those 32 points from
the new netlist back to register outputs. Where a gate of the cone has a
structural twin in release 1.1's synthesis whose cell still drives that
function in the routed netlist, the copy takes the routed net instead.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - changed registers (data inputs)
     - 32
   * - new registers (``code_min``, ``code_max``)
     - 16
   * - gates copied
     - 625
   * - release 1.1 gates reused
     - 59
   * - new nets
     - 641

The edits are written as plain network edits (``make_instance``,
``connect_pin``, ``disconnect_pin``) into ``build/eco1/pnr/eco1_edits.tcl``,
which the layout stage sources.

Layout
------

The edit stage (``flow/eco1_edit.tcl``) reads release 1.1's
``6_final.odb``, makes the edits, and sweeps the gates that drove only the
changed registers' old data inputs: 353 cells, among them the repair
buffers of those paths. Each new cell goes into the filler of the rows
near the mean of the cells it connects to, and the sites of the swept
cells count as free. The first build left those sites empty, and sign-off's
DRC found 8 N-well notches (``NW.b``) where a one-site hole broke the well
of a row; the sites are now used first and what is left of them is filled
again. Each new register takes the clock leaf, reset net and scan enable
of the nearest release 1.1 register with its clock and reset whose net has
room under the fanout limit of 8, since the first build put up to 10 sinks
on four leaves. It joins the scan chain of the nearest such register among
the chains that stay within 6 flops of each other. Slew, load and fanout
are then repaired on the touched nets alone, with every other net and
every start cell held, which added 40 buffers. Only the touched nets lose
their wires. The route stage (``flow/eco1_route.tcl``) routes them in 12 s
with no router, antenna or wiring fault, so no antenna repair round ran.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells added (sign-off ``frozen``)
     - 681: 625 gates, 16 registers, 40 repair buffers (goal at most 705)
   * - cells removed
     - 353, all swept
   * - cells resized, cells moved
     - 0, 0 (goal 0 moved)
   * - nets rerouted (sign-off)
     - 1,750
   * - filler taken out, added
     - 783, 962
   * - decap taken out
     - 0
   * - scan chains, flops each
     - 763 765 765 761 759 759 759 759 (chains 0 to 3 took 3, 5, 6 and 2)
   * - core clock sinks
     - 5,505 (was 5,489)

``doc/sarod_eco1_routed.png`` shows the part of the core that changed,
drawn from the routed DEF: the copied gates in red, repair buffers in
orange, the new registers in yellow and the ECO's filler in blue. The
servo's cone sits at the lower left, the register file's at the centre.

The frozen check compares the ECO's layout with release 1.1's routed
database. Ports, pin shapes, pin order, outline, placement and the clock
tree are kept. Its exceptions, ``signoff/sarod_eco1_frozen.toml``, are
written from the ECO's own reports and list the 16 new registers as new
tree sinks and the 353 swept cells. The check flagged none of the 783
filler cells taken out, so they are not listed and are counted in the edit
stage's report only. ``make check-eco-frozen`` fails when the
committed list differs from the ECO's reports, and was seen to fail on a
list with one cell added.

The GDS differs from release 1.1's on Metal2 to TopMetal1 shapes of the
top cell, and in instances of standard cells, vias and fill
(``make ECO=1 eco1-gds-diff``). No shape of Metal1, TopMetal2 or the
front-end layers of the top cell differs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes only in release 1.1
     - Shapes only in release 1.2
   * - Metal2
     - 3,953
     - 6,146
   * - Metal3
     - 2,575
     - 4,615
   * - Metal4
     - 732
     - 1,784
   * - Metal5
     - 1,483
     - 3,545
   * - TopMetal1
     - 354
     - 809

Timing
------

The limits sit behind the accumulator's adder, so the servo's path grows
from 3.697 ns of slack to 0.349 ns at the slow corner, and it is now the
chip's worst setup path. Hold into the accumulator is 0.286 ns or more.
The table is ``make ECO=1 eco1-servo-paths``, with sign-off's parasitics
of each layout. Its 0.349 ns equals sign-off's worst setup.

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.1 setup, hold (ns)
     - Release 1.2 setup, hold (ns)
     - Release 1.2 worst setup path
   * - slow
     - +3.697, +0.714
     - +0.349, +0.784
     - ``u_servo.proportional[2]`` to ``u_servo.acc[11]``
   * - typical
     - +5.953, +0.411
     - +4.027, +0.470
     - ``u_servo.proportional[1]`` to ``u_servo.acc[11]``
   * - fast
     - +7.272, +0.248
     - +6.135, +0.286
     - ``u_servo.proportional[1]`` to ``u_servo.acc[11]``

The chip's worst slack at sign-off, by mode and corner, moves by at most
7 ps except for setup in ``func`` at the slow corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Release 1.1 setup, hold
     - Release 1.2 setup, hold
   * - ``func`` slow
     - +1.311, +0.311
     - +0.349, +0.311
   * - ``func`` typical
     - +3.380, +0.177
     - +3.381, +0.177
   * - ``func`` fast
     - +3.900, +0.106
     - +3.900, +0.106
   * - ``shift`` slow
     - +6.648, +0.306
     - +6.654, +0.306
   * - ``shift`` fast
     - +7.222, +0.100
     - +7.225, +0.100
   * - ``capture`` slow
     - +2.564, +0.306
     - +2.563, +0.306
   * - ``capture`` fast
     - +6.890, +0.100
     - +6.886, +0.100

The flow's routed slack is within 0.021 ns of sign-off's in every mode and
corner, and within 0.001 ns on the 60 worst hold endpoints.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - synthesized cells
     - 34,637
     - 34,919
   * - placed cells (sign-off)
     - 42,453
     - 42,781
   * - cell area
     - 735,893 um2
     - 739,519 um2
   * - power (workload)
     - 19.33 mW
     - 19.41 mW
   * - static drop
     - 2.49 mV (0.230%)
     - 2.50 mV (0.232%)
   * - core clock insertion, slow
     - 2.09 to 2.60 ns
     - 2.09 to 2.60 ns
   * - core clock skew, slow
     - 0.508 ns
     - 0.507 ns
   * - hold buffers
     - 1,025 (1.64%)
     - 1,025 (1.63%)
   * - wire length
     - 2,857,541 um
     - 2,894,973 um
   * - ADC window widest, slow and fast
     - 1.864, 0.964 ns
     - 1.864, 0.965 ns

Release 1.2 run
---------------

Release 1.2 is commit c8bb6e2, run from a clean clone with an empty
build folder on 8 threads. ``make signoff`` built release 1.1 and signed it
off: SIGNOFF PASS with 29 checks, every project check passing, and every
recorded figure equal to run 12's in ``runs/signoff.csv``. It then applied the patch, made the ECO
and signed it off: SIGNOFF PASS on ``signoff/sarod_eco1.toml`` with 30
checks, every project check of the routed design passing on the ECO's
layout, and SIGNOFF PASS with the release bars (31 checks, the record
among them). ``make handoff`` built and
read back the 15 views of the ECO's layout in under a minute, since
the project checks had made them. The layout and its
figures are those of the build in the work tree above, which gave the
same cone, edit and route counts.

The file times of the release build give the steps of ``make signoff``.
The CI path ran on 4 threads beside it for 20 minutes of release 1.2's
sign-off.

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Minutes
   * - release 1.1, sources to routed database
     - 2.0
   * - release 1.1, extraction, final report and GDS
     - 3.1
   * - release 1.1, sign-off command and project checks
     - 33.7
   * - release 1.2, patched sources to routed ECO database
     - 0.5
   * - release 1.2, extraction, final report and GDS
     - 2.7
   * - release 1.2, sign-off command and project checks
     - 41.8
   * - release 1.2, release bars
     - 44.3

The ECO took 27 s from the patched sources to its routed database:
synthesis 4 s, the comparison 4 s, the edit stage 10 s and the route and
final stages the rest. Release 1.1's flow took 121 s from its sources to
its routed database, so the ECO is about 4.5 times quicker there, and
both then take about 3 minutes to GDS.

From the log of release 1.2's sign-off in that run:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 131 s
           note: placement: frozen.except allows 353 changes
           note: clock_tree: frozen.except allows 16 changes
   PASS  equiv        6 of 6 items passed, 510 s
   PASS  bench        17 of 17 items passed, 1545 s
   PASS  electrical   28 of 28 items passed, 1595 s
   PASS  slack        57 of 57 items passed, 1596 s
   PASS  rtl          7 of 7 items passed, 1728 s
   PASS  drc          3 of 3 items passed, 1731 s
   PASS  gatesim      22 of 22 items passed, 2018 s
   PASS  mutants      18 of 18 items passed, 2107 s
   PASS  lvs          26 of 26 items passed, 2203 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS sarod_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off figures of release 1.2 (``build/eco1/signoff/sarod_eco1``):
coverage 99.65% of lines and 99.39% of branches, mutants 28 of 30 and 18 of
20, testbench 17 of 17 items, gate-level simulation 22 of 22 items on the
patched synthesis and the ECO's netlist.
