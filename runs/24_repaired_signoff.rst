Sign-off of the repaired layouts with the current testbench
===========================================================

Runs 22 and 23 signed off the three repaired layouts with a testbench
whose memreset run was changed afterwards: its buffer steps now reset in
the cycle between a host word's commit and the buffered write. With that
run the bench kills the 16-lane part's mutant 27 (the fit-constant buffer
addressed with the host's word), and the part's proof that the mutant
reaches no pin fails at step 5, since the SRAM port registers take a
clocked clear and the host address clears at once. ``make PART=16
signoff`` therefore failed on its routed checks.

Changes
-------

- The proof of mutant 27 (``check-mutant-fit-address`` and its bad
  input, with its harness, job and patch) is taken out of the part's
  mutant proofs. It was written to decide a survivor, and the memreset run
  now kills that mutant; ``make PART=16 tb-fit-reset-bad``, in CI, fails
  unless the run fails on it. The part's draw now leaves 14, 94 and 105,
  each decided by a proof (commit 6e7994f).
- ``make signoff`` built release 1.1 and release 1.2 one after the other
  beside the part, each signed off by a recording run and, for release
  1.2 and the part, a release-bar run after it. One after another these
  take over six hours. It now lays the three out first and signs them off
  side by side on 3 cores each, with each release-bar run beside its
  recording run. The release bars then compare the figures with the
  committed record, where before they compared them with the record that
  the same ``make signoff`` had just written.

The run
-------

One ``make signoff`` at commit 6e7994f in the development build that held
the layouts of runs 22 and 23 (release 1.1 from 6546325, release 1.2 from
073c643, the 16-lane part from 5f4535c). The content stamps kept every
stage from synthesis to the final database; make rebuilt the three GDS
files, since their scripts had newer dates in the fresh checkout. Five
sign-off runs then ran side by side on 3 cores each from 21:06.
Release 1.2's runs ended at 00:29 and 00:33 and release 1.1's at 00:43,
each followed by its project checks. The machine has 15 cores and 47 GB.
The five runs' own processes held about 35 GB between them and filled the
memory, so a 24 GB swap file was added at 21:20, of which about 9 GB was
in use at 22:30.

.. list-table::
   :header-rows: 1

   * - 
     - Release 1.1
     - Release 1.2
     - 16-lane part
   * - recording run
     - SIGNOFF PASS, 30 checks, 13,041 s
     - SIGNOFF PASS, 30 checks, 12,390 s
     - not finished at landing: 29 checks passed, none failed; the
       fault cases, which come last, still running
   * - release-bar run
     - not part of its ``make signoff``
     - SIGNOFF PASS, 31 checks, record 20 of 20, 12,151 s
     - not finished at landing: 29 checks passed, none failed; the fault
       cases still running
   * - bench runs (sign-off's note)
     - 73 s
     - 78 s (recording), 84 s (release bars)
     - 94 s (recording)
   * - gate-level simulation
     - 22 of 22
     - 24 of 24
     - 24 of 24 in both runs
   * - coverage, lines and branches
     - 99.82%, 99.59%
     - 99.82%, 99.60%
     - passed (3 of 3 items)
   * - mutants
     - 28 of 30, 18 of 20; survivors 12, 25, 94, 105
     - 28 of 30, 18 of 20 over the changed units; survivors 21, 26, 96,
       105, all in the event counters' high halves
     - 29 of 30, 18 of 20 in both runs (13,796 s and 14,070 s), as in CI;
       survivors 14, 94, 105
   * - project checks
     - all passed
     - all passed
     - all passed by hand but the two that read the recording run's
       report (see below)
   * - its ``make signoff``
     - passed
     - passed
     - not finished at landing

Setup, hold, cells and power are those of runs 22 and 23 to the last
digit (release 1.1 +1.443 and +0.064 ns, release 1.2 +0.887 and +0.061
ns), and the recording runs wrote ``runs/signoff.csv`` unchanged. Release
1.2's release bars compared its 20 figures with the committed record:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod_eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1's recording run ended:

::

   PASS  mutants      2 of 2 items passed, 10120 s
           note: survivor 12 (all): rtl/spi_slave.sv:104: bit 0 of a constant inverted in 'end else if (in_read_data) begin', in the logic of u_core.u_spi.shift
           note: survivor 25 (all): rtl/sram_256x64.sv:50: u_core.u_mem.u_tpl0.read_done stuck at 1
   PASS  faults       4 of 4 items passed, 2922 s
   SIGNOFF PASS sarod: 30 passed; not applicable: frozen, rebuilt, levels, record

The 16-lane part's project checks were also run by hand at the same
commit beside the sign-off runs, on the same layout, so that they would
be known at landing. All passed (the mutant proofs in 819 s), except the
record and hand-off fault cases, which read the recording run's
``report.json`` and so could not run before it.

CI
--

On a clean clone of 6e7994f, with an empty home folder and nothing else
running, ``.ci/run`` passed in 3,054 s. The 16-lane part's sign-off
checks set the length: bench 1,549 s, mutants 2,217 s and coverage
2,956 s, with the bench's runs at 110 s. The part's draw caught 29 of 30
and 18 of 20 control mutants (one more of each proved equivalent), and
left 14, 94 and 105.

Not run
-------

- The 16-lane part's sign-off with the current testbench did not finish
  before landing, so its ``make PART=16 signoff``, and with it the one
  ``make signoff`` over all three configurations, has not passed. Its two
  runs had passed 29 checks each with none failed, and their fault cases
  were still running. Its record and
  hand-off fault cases did not run, since they read the recording run's
  report.
- ``make handoff`` was not run.
- Release 1.1 was not held to the release bars, which its ``make
  signoff`` does not run.
