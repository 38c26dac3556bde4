Proof of the 16-lane part's placed netlist
==========================================

The 16-lane part's proof of ``3_place.v`` against its RTL took 1,258 to
2,021 s in runs 18 and 19 and twice ran out of its budget, while release
1.2's proof of its routed netlist takes about 30 s. We reran it on run 19's
synthesis and placed netlist (the part's RTL is unchanged since), on 4
threads beside the part's sign-off and other work (load average 7 to 12).

Cause
-----

The equivalence checker spent the time in its search for a relation
between the registers, and the check of its certificate took the last 200
s or so (1,999 s in all). With the pad models added to the synthesis
stages, so that the checker reads them, its pairing of the registers
stopped within a minute at one register, whose runs differed while no pin
showed it, and left the rest to the same search (excerpt in
``tools/logs/sarod16_equivalence_x.txt``).

That register is ``u_core.u_mem.buffer_valid``, the write buffer of
``mem_access``. Its next state reads ``function_use[buffer_target]``, a
10-entry vector indexed by 4 bits, so the reference for equivalence holds
an x for indexes 10 to 15, and synthesis warns of the read past the end at
``mem_access.sv`` line 199. The 8-lane part has 8 macros and a 3-bit
index, and no such x. The job leaves every x of the RTL free, so the
netlist must agree whatever the x holds, and the checker has to find that
``buffer_target`` never passes 9 before any register pairs. Only writes to
the templates and the fit memory fill the buffer, so its target stays
between 0 and 4.

Fix
---

- The part's job takes an x of the RTL as any value that serves, as
  synthesis does. Releases 1.1 and 1.2 keep their jobs.
- Each module of the part whose reference holds an x is proved on its own
  against its own synthesis with x free, from its reset, with every other
  module as a box. Seven modules hold one: the read past the end in
  ``mem_access`` and a case default of x in ``sample_align``, ``mbist``,
  ``bunch_control``, ``correlator``, ``phase_servo`` and ``spi_slave``.
  Each proof shows that no input sequence brings its x to the unit's
  ports, so taking the x as any value in the part's proof gives up nothing
  that the free job proved.
- ``make PART=16 equivalence`` runs the unit proofs first and fails unless
  all of them and the part's proof end with exit 0. Its budget is 300 s.

Results
-------

.. list-table::
   :header-rows: 1

   * - Job
     - Result
     - Wall time
   * - part, x free (the job of runs 18 and 19)
     - EQUIVALENT
     - 1,999 s
   * - part, x as any value
     - EQUIVALENT
     - 16 to 17 s
   * - part, x as any value, pad models added to the stages
     - EQUIVALENT
     - 18 s
   * - RTL against the synthesized netlist, x as any value, stages read
     - EQUIVALENT
     - 19 s
   * - seven unit proofs, x free
     - EQUIVALENT each
     - 0.2 to 0.5 s each
   * - ``make PART=16 equivalence`` from the RTL and netlists
     - passed
     - 24 to 25 s

The stages did not shorten the proof, and with them a wrong netlist took
134 s to refute instead of 62, so the job reads the hints as before.

Spare cells and faults
----------------------

``make PART=16 check-faults`` now also runs ``check-equivalence-faults``
and ``check-unit-proofs-bad``:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
     - Wall time
   * - placed netlist with 42 clusters of spare cells (1,092 cells, tied
       inputs, open outputs, flops on the core clock)
     - EQUIVALENT (exit 0)
     - 19 s
   * - the same, one spare NAND2 driving the first NAND2 of the SPI slave
     - NOT-EQUIVALENT (exit 1)
     - 60 s
   * - placed netlist with that NAND2 made a NOR2
     - NOT-EQUIVALENT (exit 1)
     - 62 s
   * - RTL with fit writes aimed at macro 12, unit proof of ``mem_access``
     - no answer (exit 2)
     - 107 s

The spares need no list: gates whose outputs are open and flops that
nothing reads reach no compare point. A flipped NAND2 in lane 15 of the
correlator gave no answer within 775 s of a 900 s budget, because its
effect reaches a pin only after a long sequence, so the bad copies change
a gate of the SPI slave.

Not checked
-----------

No run was made on an idle machine. The spare cells were added to run
19's netlist by script, not by the flow, so the next release's netlist is
still to be proved. The unit proofs start each unit from two ticks of its
own reset with every input free, which covers any order in which the
part's reset synchronizers release the units.
