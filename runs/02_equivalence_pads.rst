Equivalence of the placed netlist
=================================

The CI path proves the netlist written after placement, with scan swapped
and stitched and the buffers of repair in place, equal to the RTL. The job
holds ``scan_en`` and ``test_mode`` at 0 and starts from a reset on
``rst_n``.

First run
---------

The first job read the pads from their Liberty, as boxes. It found the two
netlists different at ``pad_res_data_0`` and named the ``res_data`` test
multiplexer as the suspect, with 6,039 points in all that differ (excerpt
in ``tools/logs/equivalence_pads.txt``).

The witness had ``pad_test_mode.p2c`` at 1 while the port ``test_mode`` was
held at 0. A box's output is a free input to the checker, so the constant
on the port never reached the ``res_data`` test multiplexers. In the RTL
their test inputs are tied low, and in the placed netlist they carry the
ends of the scan chains, so the two differed whenever the free pad output
chose the test input. The synthesized netlist passed the same job, since
it still had the tied inputs.

Fix
---

The kit's pad models hold ``specify`` blocks, which the checker does not
read. The job now gets plain models of ``sg13g2_IOPadIn``,
``sg13g2_IOPadOut16mA`` and the four supply pads, written by the make
include, in place of the pad Liberty.

.. list-table::
   :header-rows: 1

   * - Job
     - Verdict
     - Wall time
   * - pads as Liberty boxes
     - NOT-EQUIVALENT (exit 1)
     - 19 s
   * - pads as plain models
     - EQUIVALENT (exit 0)
     - 14 s

What is not proved
------------------

``test_mode`` is held at 0, so the capture mode, in which every domain runs
on ``core_clk`` and the reset synchronizers are bypassed, is not compared.
A job with only ``scan_en`` held and ``res_data`` taken off both sides ended
without an answer after about ten minutes (exit 2), so it was dropped from
CI. Glitches on clocks and resets are not looked for, since the design has
several clocks.
