Flow checks seen to fail
========================

Every check that the project writes for the placed design must fail on a
design with a known fault. ``make check-faults`` makes such copies from the
placed DEF and the constraints, runs the checks on them and fails unless
each check fails with the item that names the fault. It runs at the end of
``make ci-flow``.

.. list-table::
   :header-rows: 1

   * - Fault
     - How it is made
     - Check
     - Result
   * - macro flipped
     - template 0 written as MX in a copy of the DEF
     - ``scripts/check_floorplan.py``
     - ``FAIL macro_orientation``
   * - cell in the keep-out
     - one placed ``nand2_1`` moved to (2300, 2300) um
     - ``scripts/check_floorplan.py``
     - ``FAIL keepout``
   * - constraint that matches nothing
     - ``set_false_path -from [get_ports no_such_port]`` after the
       function-mode constraints
     - ``flow/checks.tcl``
     - ``FAIL constraints_match: 2``

The lines that the checks printed::

   FAIL macro_orientation
     u_core.u_mem.u_tpl0.u_sram is FS, its pins face away from its channel
   FAIL keepout (no signal routes in this DEF)
     u_core._1551_ lies in the keep-out
   FAIL constraints_match: 2

The supply check failed on a real fault in the first placement, and the
endpoint check on four endpoints that it then learned to pass
(``runs/01_first_placement.rst``).

The floorplan check itself needed two corrections before it passed the
clean design. It first read the special wires of the DEF as extended by
half their width at each end, which put a VSS strap 0.7 um into the
keep-out. OpenROAD writes them flush, and that strap starts at the ring,
outside the core.
It also took the first bits of the north and south pad rows for west pads,
because they lie west of the core; a pad's side is now the nearest die
edge. Scan links through the buffers that repair adds are now followed back
to the flop before them.

Not covered by a fault yet: an unconstrained endpoint, an open supply pin,
a chain of unequal length and a wrong routing layer in the settings.
