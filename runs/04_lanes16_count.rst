Cell count at 16 lanes
======================

``LANES`` is the sizing parameter, planned at 8 and accepted from 8 to 16.
The plan takes 16 only if the first synthesis shows it nearer the specified
size of about 32,000 cells by a wide margin. Both were synthesized with the
same script and constraints (``make synth`` and ``make synth LANES=16``).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Logic cells
     - Logic area (um2)
     - Registers
     - Macros
     - Macro area (um2)
   * - 8
     - 34,621
     - 568,809
     - 6,070
     - 8
     - 1,542,350
   * - 16
     - 47,364
     - 740,513
     - 7,329
     - 10
     - 1,728,712

Logic cells leave out the 68 pads and the macros. At 16 lanes the count is
further from 32,000, and the template store takes 10 SRAMs against the
specified 8, so the design stays at 8 lanes. Before layout, synthesis
estimates a miss of the 10 ns clock by 0.14 ns at 8 lanes, on the path
from the output registers to the ``res_data`` pads, and by 0.21 ns at 16
lanes, inside a correlator lane.
