Sign-off of the 16-lane part with the current testbench
=======================================================

Run 24's ``make signoff`` passed on release 1.1 and release 1.2, and was
stopped while the 16-lane part's two sign-off runs were in their fault
cases, with 29 checks passed in each. This run is the part's own target,
``make PART=16 signoff``, on the same layout, with nothing else changed.
Release 1.1, which had no release-bar run in run 24, was held to the
release bars beside it.

The run
-------

``make PART=16 THREADS=7 RELEASE_THREADS=7 signoff`` at commit 41e3658,
whose sources, bench and scripts are those of run 24 (6e7994f), in the
development build that held run 24's layouts. The layout is run 23's
(commit 5f4535c). make found every stage and the GDS current and went
straight to the sign-off: the recording run and the release bars, 7
threads each, side by side on the 15-core machine from 02:24. Both ended
with SIGNOFF PASS, and the project's routed checks followed. The make
ended with status 0 at 05:51.

.. list-table::
   :header-rows: 1

   * -
     - Recording run
     - Release bars
   * - result
     - SIGNOFF PASS, 30 checks; not applicable: frozen, rebuilt, levels,
       record
     - SIGNOFF PASS, 31 checks, record 20 of 20; not applicable: frozen,
       rebuilt, levels
   * - time
     - 10,612 s (02:24 to 05:21)
     - 10,708 s (02:24 to 05:22)
   * - bench runs (sign-off's note)
     - 92 s
     - 101 s
   * - gate-level simulation
     - 24 of 24
     - 24 of 24
   * - coverage, lines and branches
     - 99.83%, 99.61%
     - 99.83%, 99.61%
   * - mutants
     - 29 of 30, 18 of 20 (one more of each proved equivalent); survivors
       14, 94, 105
     - the same
   * - fault cases (sign-off ``faults``)
     - 4 of 4, 3,291 s
     - 4 of 4, 3,264 s

The figures are those of run 23 to the last digit: setup +0.727 ns, hold
+0.050 ns, 47,434 synthesized cells, 22.19 mW, bunch spacing 186 and loop
90.7 cycles. The recording run wrote ``runs/signoff.csv`` unchanged.

::

   PASS  faults       4 of 4 items passed, 3264 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod16: 31 passed; not applicable: frozen, rebuilt, levels

Every project check of the routed part passed, in make's order from 05:21
to 05:51: the floorplan, keep-out, clock, hold-buffer and back-end checks
and their fault cases, the routed simulations (reset X, scan flush), the
pads and their fault cases, the worst paths, the record and hand-off
fault cases (which read this run's report), the correlation, the ADC
window and its fault case, the cut-frame mark of the routed netlist, the
register map and its fault cases, the mutant proofs (about 8 minutes),
the spare checks and their fault cases, and the base-layer fault cases.
The proofs of the placed and the routed netlist were kept by their
content stamps: their inputs are unchanged since they passed, the placed
one on the part's layout of run 23 and the routed one among the checks
run by hand in run 24.

Release 1.1's release bars
--------------------------

``signoff run signoff/sarod.toml -j 3 --release`` on release 1.1's
layout of run 22 (commit 6546325), from 03:25 beside the part's runs, at
commit e6719a5, which changes only the bench notes against 41e3658. It
compared the layout's figures with the committed record:

::

   PASS  faults       4 of 4 items passed, 3261 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod: 31 passed; not applicable: frozen, rebuilt, levels

It took 13,421 s (03:25 to 07:09). Its bench runs took 69 s, gate-level
simulation passed 22 of 22, coverage 99.82% of lines and 99.59% of
branches, and the mutants 28 of 30 and 18 of 20 with survivors 12, 25, 94
and 105, as in run 24. Setup +1.443 ns and hold +0.064 ns are those of
runs 22 and 24.

Hand-off views
--------------

``make THREADS=8 handoff`` then ran at the same commit and passed in 32
s, since the project checks of runs 24 and 25 had made every view. It
read back both GDS files again and wrote the two manifests: 15 views of
release 1.2 and 16 of the 16-lane part (with its spare-cell list), each
with commit 41e3658 and a clean tree, and with sign-off's verdict PASS
from the recording runs of run 24 (release 1.2) and of this run.

What this leaves
----------------

The three configurations' ``make signoff`` targets have now each passed
on the repaired layouts with the current testbench: release 1.1's and
release 1.2's inside run 24's ``make signoff`` at 6e7994f, and the
16-lane part's here at 41e3658, with the same sources. One ``make
signoff`` has not been run through on all three in a single invocation
since then. At run 24's pace, five sign-off runs side by side on 3
threads each, it would take over five hours. Release 1.1 and the 16-lane
part have now also passed the release bars with the current testbench,
and release 1.2 did so in run 24.
