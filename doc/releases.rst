Sarod-BPM releases
==================

Sarod-BPM is released as two parts built from one checkout. The 8-lane
part (top cell ``sarod_chip``, 8 SRAMs) went out as releases 1.0, 1.1 and
1.2, and the 16-lane part (top cell ``sarod16_chip``, 10 SRAMs) as release
2.0. Every release was built from a clean clone with an empty build
folder, and its figures are those of that run's sign-off report and the
project's checks.

.. list-table::
   :header-rows: 1
   :widths: 8 10 8 38 36

   * - Release
     - Commit
     - Run
     - What it adds
     - Figures
   * - 1.0
     - 0e91e3f
     - 11
     - the 8-lane part with the designed core tree and the forwarded
       ports' registers at their pads (run 10)
     - setup +0.552 ns, hold +0.025 ns, 1,101 hold buffers, no decap
   * - 1.1
     - b25e65e
     - 12
     - parasitics scaled by corner, the scan flops' SCD checks cut in
       ``func``, the tester timing, 1.3 nF of decap
     - setup +1.311 ns, hold +0.100 ns, 19.33 mW, without
       ``PHASE_LIMITS``
   * - 1.2
     - c8bb6e2
     - 13
     - ``PHASE_LIMITS`` (0x14), made as a functional ECO on release 1.1's
       routed database
     - setup +0.349 ns, hold +0.100 ns, 19.41 mW
   * - 2.0
     - ff6c84a
     - 19 (first run 18, at 91d4862)
     - the 16-lane part, with releases 1.1 and 1.2 kept as they were
     - 16-lane part: setup +0.791 ns, hold +0.074 ns, 21.34 mW (run 18)

The README gives the targets of release 1.2 and of the 16-lane part. The
sections below keep what belongs to each release alone.

Known issues of the releases handed over
----------------------------------------

- ``sarod:drc:rule/TM2.bR``, ``sarod_eco1:drc:rule/TM2.bR`` and
  ``sarod16:drc:rule/TM2.bR``: every release so far (1.0, 1.1, 1.2 and
  2.0) draws its two core supply rings, 10 um wide, 4.0 um apart, where
  the kit's rule TM2.bR asks for 5.0 um beside a TopMetal2 line wider
  than 5.0 um over a parallel run of more than 50 um. The TopMetal2 sides
  of the rings run along the south and north of the core, so each layout
  breaks the rule twice, over the whole core width. A 16-lane layout
  with release 2.0's floorplan and rings gave ``make PART=16
  check-wide-spacing`` 2 markers, space 4.00 um, at (1466.64, 344.88)
  and (1466.64, 2588.40) (run 26). In the 8-lane part the same settings
  centre the two gaps at (1381.68, 344.88) and (1381.68, 2418.30). No
  layout of a handed-over release was checked. Sign-off's DRC did not
  report the rule: the kit's deck, which it runs, finds no such space
  between two wide lines. Main draws the rings 5.0 um apart in all
  three configurations.

Release 2.0
-----------

Release 2.0 is commit ff6c84a, run 19. It adds the 16-lane part and keeps
releases 1.1 and 1.2 as they were. From a clean checkout and an empty
build folder one ``make signoff`` built all three layouts, and
``make handoff`` built both parts' hand-off views:

- Release 1.1 and release 1.2 gave SIGNOFF PASS again, with every recorded
  figure equal to run 13's and every project check passing. Release 1.2
  passed its release bars (``--release``, 31 checks).
- The 16-lane part gave SIGNOFF PASS on its own configuration
  (``signoff/sarod16.toml``, 30 checks), and every project check passed
  but the proof of its placed netlist. That proof gave no answer in its
  1,800 s budget with two sign-offs beside it, so make stopped before the
  part's release bars. The bars were then started by hand on the same
  layout and passed: SIGNOFF PASS with ``--release``, 31 checks, its
  record compared. The proof, run again in the same build folder with
  3,600 s, passed in 2,021 s, and 3,600 s is now the part's budget.
- The layouts, clock reports and sign-off records are byte for byte those
  of run 18, the first release 2.0 run (commit 91d4862), so the figures
  read in run 18 stand for release 2.0.

Later commits add ``make port-slacks`` (ccb1a32), the part's port table in
*Sarod-BPM integration notes*, section Port timing, the proof's 3,600 s
budget (6c8b5bd), which only the project's proof reads, and the records
(10de8ff). None of them changes what the flow or the sign-off command
reads, so release 2.0 is built from commit 10de8ff. CI passed at ff6c84a
in 2,078 s.

Release 1.2
-----------

Release 1.2 is commit c8bb6e2, run 13. It adds the register
``PHASE_LIMITS`` (0x14), which keeps the servo's ``phase_code`` between
programmable limits. It was made as a functional ECO on release 1.1's
routed database, not as a new layout, and its layout is the 8-lane chip
handed over. Release 1.1's RTL, bench, constraints and design description
stay frozen (*Sarod-BPM plan*, section RTL freeze). Release 1.2 changes
them only through ``eco/phase_limits.patch``, which make applies to a
copy.

From a clean checkout and an empty build folder, ``make signoff`` built
release 1.1 and signed it off with its figures unchanged, then applied the
ECO and signed it off. Both ``signoff/sarod.toml`` and
``signoff/sarod_eco1.toml`` gave SIGNOFF PASS, every project check passed
on both layouts, and the release bars passed on the ECO's configuration.
``make handoff`` built and read back every view of the ECO's layout.

ECO method
~~~~~~~~~~

*Sarod-BPM plan*, section Release 1.2 ECO, gives the method and the bound
on added cells, and run 13 the counts. In short:

- The changed registers are found by comparing the two syntheses, and
  their fan-in cones are copied from the patched synthesis.
- The gates that drove only the old inputs are swept.
- The new cells are placed in filler, and the new registers take nearby
  clock leaves and join four of the scan chains (chains 0 to 3).
- Only the touched nets are routed again.

.. list-table::
   :header-rows: 1
   :widths: 30 30 32 8

   * - ECO target
     - Limit
     - Measured
     - Run
   * - start cells moved
     - 0 (goal)
     - 0
     - 13
   * - cells added
     - at most 705 (goal, from the cone in the plan)
     - 681: 625 gates, 16 registers, 40 repair buffers. 353 cells swept,
       none resized.
     - 13
   * - frozen kinds (sign-off ``frozen``)
     - ports, pins, pin order, outline, placement, clock tree
     - unchanged but for the listed exceptions
     - 13
   * - decap taken out
     - reported
     - none
     - 13
   * - flow against sign-off (``make correlation``)
     - reported
     - within 0.021 ns in every mode and corner, within 0.001 ns on the
       60 worst hold endpoints
     - 13
   * - worst setup of ``func``
     - reported
     - slow +0.349 ns (``u_servo.proportional[2]`` to
       ``u_servo.acc[11]``, behind the new limits), typical +3.381 ns,
       fast +3.900 ns
     - 13

.. image:: sarod_eco1_routed.png
   :width: 60%
   :alt: the cells of the ECO in the routed core

The part of the core that the ECO changed (run 13), drawn from the routed
DEF: the copied gates in red, repair buffers in orange, the 16 new
registers in yellow and the ECO's filler in blue, among release 1.1's
cells in grey. The servo's cone lies at the lower left and the register
file's at the centre, both between two macros of column A.

What release 1.2 leaves open
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Nothing of releases 1.1 and 1.2 stands in ``signoff/pending``. The
following is not done, and the records say so:

- The servo's limits now set the chip's worst setup path, +0.349 ns
  against release 1.1's +1.311 ns elsewhere.
- Release 1.2's mutant draw includes the new decode and the limits' input
  select, but not the limit comparisons themselves. Its survivors are the
  event counters' high halves, which only 65,535 events reach. A second
  draw for review left five survivors in logic that release 1.1 already
  had (the pretrigger clamp, event counter bits and the servo's error
  register), listed in run 13 as weaknesses of the bench.
- A limits write in the same cycle as a ``SERVO_LOAD`` cannot be made over
  SPI, since two frames are at least 48 SCK periods apart, so only the
  reference model's tests cover it (release 1.2's bench notes).
- The units other than the ports' registers are placed freely, not in the
  channels first planned, because held there they lengthened every main
  flow (run 10, and *Sarod-BPM plan*, section Unit placement).
- Dynamic drop is not analysed, so the decap's effect on it is an
  estimate.
- The timing models cover the ``func`` mode only, and the pad list takes
  the package pins of each side as evenly spaced along the pad row.
- The hand-off SDC of releases 1.1 and 1.2 names the slow library in the
  cell patterns of the function mode's cut of the scan flops' SCD checks.
  At the typical and fast corners those patterns match nothing, so the
  checks come back into the timing models (366 arcs against 334 at the
  slow corner, run 18). The 16-lane part's hand-off takes the cells from
  any library and reads each SDC at the fast corner too. The releases'
  hand-off commands are kept as they were.
- In release 1.1's bench eight read-only registers are never written.
  Release 1.2's limits run writes every read-only register.

Release 1.1
-----------

Release 1.1 is commit b25e65e, run 12: setup +1.311 ns, hold +0.100 ns
and 19.33 mW, without ``PHASE_LIMITS``. Its routed database is the start
of release 1.2's ECO, which keeps every cell of it in place.

.. image:: sarod_release11_routed.png
   :width: 50%
   :alt: the routed 8-lane chip

The routed chip (release 1.1, run 12; the picture that run committed as
``sarod_routed.png``, which now shows main's layout), which the ECO keeps: the template,
fit and result macros in column A, the four post-mortem ring macros in
column B, the gap between them that carries the clock trunk, the port
registers beside their pads, the keep-out at the core's northeast corner
and the pad ring with its bond pads. The placed picture is
``sarod_placed.png`` in this folder.

Release 1.0
-----------

Release 1.0 is commit 0e91e3f, run 11: setup +0.552 ns, hold +0.025 ns,
1,101 hold buffers and no decap.
