Release 2.0 run, again on a quiet machine
=========================================

Run 18 left the release bars of release 1.2 and of the 16-lane part
unfinished. This run repeats the whole release from a fresh clone of
commit ff6c84a with an empty build folder, with nothing else on the
machine until 07:20: ``make signoff THREADS=8 PART16_THREADS=7``, then
``make handoff``. Commit ff6c84a differs from run 18's 91d4862 only in the
mutant proofs, the records and the part's equivalence budget (1,800 s).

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
     - SIGNOFF PASS, 30 checks
     - all pass
   * - ``signoff/sarod16.toml`` (16-lane part)
     - SIGNOFF PASS, 30 checks
     - all pass but the proof of the placed netlist, which gave no answer
       in its 1,800 s budget (see below); run again in the same build
       folder with 3,600 s: EQUIVALENT in 2,021 s
   * - release bars, release 1.2
     - SIGNOFF PASS, 31 checks, its record (20 figures) compared and
       passed
     -
   * - release bars, 16-lane part
     - SIGNOFF PASS, 31 checks, its record compared and passed; started by
       hand at 07:20 on the same layout, after make had stopped
     -
   * - ``make handoff``
     - both parts' 15 views made, read back and listed in their manifests
       at ff6c84a with a clean tree
     -

``runs/signoff.csv`` as the run wrote it equals the committed copy of
run 18 for all three configurations, and run 18's equals run 13's for
releases 1.1 and 1.2. The routed DEF of the 16-lane part and of release
1.2, the two clock reports and the three routed pictures are byte for
byte those of run 18, so every figure of run 18 stands for run 19.

From the log of the 16-lane part's sign-off:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 3549 s
   PASS  slack        57 of 57 items passed, 3554 s
   PASS  clocks       24 of 24 items passed, 4100 s
   PASS  drc          3 of 3 items passed, 4102 s
   PASS  lvs          26 of 26 items passed, 3607 s
   PASS  gatesim      22 of 22 items passed, 5424 s
   PASS  mutants      2 of 2 items passed, 5603 s
           note: survivor 13 (all): rtl/spi_slave.sv:110: bit 0 of a constant inverted in
                 'end else if (in_read_data) begin', in the logic of u_core.u_spi.shift
           note: survivor 27 (all): rtl/mem_access.sv:285: 'buffer_valid & (buffer_target ==
                 TARGET_BITS'(m))' stuck at 0, in the logic of u_core.u_mem.u_fit.addr
           note: survivor 94 (control): rtl/correlator.sv:81: u_core.u_corr.part_valid stuck at 1
   PASS  faults       4 of 4 items passed, 2243 s
   SIGNOFF PASS sarod16: 30 passed; not applicable: frozen, rebuilt, levels, record

The part's ``rtl`` check passed with the note that 847 of 25,417 compare
points, register bits that take a multiplier's product in the correlator
lanes, the fitter and the servo, rest on 64 random runs of 20,000 cycles.
No project proof covers them in the routed netlist (*Sarod-BPM integration
notes*, section Open on the 16-lane part).

From the log of release 1.2's release bars:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 270 s
   PASS  slack        57 of 57 items passed, 3210 s
   PASS  mutants      18 of 18 items passed, 3998 s
   PASS  drc          3 of 3 items passed, 4006 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod_eco1: 31 passed; not applicable: rebuilt, levels, faults

From the log of the 16-lane part's release bars:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 5191 s
   PASS  lvs          26 of 26 items passed, 5773 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       4 of 4 items passed, 2281 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod16: 31 passed; not applicable: frozen, rebuilt, levels

The proof of the 16-lane part's placed netlist
----------------------------------------------

The project check ``equivalence`` proves the part's placed netlist
(``3_place.v``) equal to its RTL. In run 19 it gave no answer within its
1,800 s budget (``INCONCLUSIVE: budget-exhausted``), with the two
sign-offs of release 1.2 and of the part running beside it, and ``make
PART=16 signoff`` therefore stopped before the part's release bars, which
were then started by hand at 07:20 on the same layout.

Passing runs of the same proof took 1,323 s (run 18, 7 threads) and
1,258 s (this run, in a folder of its own on 4 threads, beside both
sign-offs). The log shows that the checker leaves out the synthesis
stages that it is given as hints, since they name the pad cells without
their models. In the run on 4 threads each stage was given the pad models,
the stages were read, and the proof took about as long, so the hints are
not the cause of its time, and the project's job was left as it is. The
part's budget is now 3,600 s (commit 6c8b5bd), and the proof ran again
with that budget in run 19's build folder (``make PART=16 equivalence
EQUIVALENCE_BUDGET=3600 THREADS=4``, from 07:43 beside the part's release
bars and, until 08:15, release 1.2's): EQUIVALENT in 2,021 s, with the
Lean checker accepting its certificate.

Port slacks of the 16-lane part
-------------------------------

``make PART=16 port-slacks`` (``scripts/port_slacks.sh``, commit ccb1a32)
reads the worst slack of each board-facing port over the three corners
of ``func`` from the sign-off timing tables. On release 1.2's tables of
run 19 it gave every figure of the integration notes' Board timing table,
which was read from run 13's reports. The part's figures are in the
integration notes' 16-lane section. The script was seen to fail on a missing corner table
and on a row whose slack was not a number.

Time and threads
----------------

The run began at 04:04 on 8 threads for the 8-lane part and 7 for the
16-lane part, with nothing else on the machine until 07:20.

- Release 1.1 reached GDS at 04:19; its sign-off ended at 05:25 and its
  project checks at 05:32.
- The ECO's layout reached GDS at 05:42; its sign-off ended at 06:59, its
  project checks at 07:08, and its release bars ran from 07:09 to 08:15
  (4,006 s). ``make signoff`` ended at 08:15 after 15,113 s (252 minutes),
  with exit status 2 from the part's stopped make.
- The 16-lane part reached GDS at 04:25; its sign-off ended at 06:37 (2
  hours 12 minutes, as in run 18) and its project checks at 07:16. Its
  release bars ran from 07:20 to 09:35, beside the rerun of
  its proof (4 threads) from 07:43 to 08:16.
- ``make handoff`` took 40 s (08:16), since the project checks had made
  every view: it wrote the manifests.
