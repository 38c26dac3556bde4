First sign-off runs
===================

``make -j 8 signoff`` builds the chip from the synthesized netlist to GDS,
runs ``signoff run signoff/sarod.toml`` with every check, and then the
project's own checks of the routed design: the floor plan check on the
final DEF, the keep-out in the GDS, clock insertion and skew, the hold
buffer share, the faults that each of these must fail on, the four-state
reset check and the scan flush through all eight chains of the routed
netlist. Each sign-off run below is the whole command.

Run 1: no pads in the layout
----------------------------

Every check that reads the layout stopped at once:

::

   ERROR placement    0 of 1 items passed, 4 s
           error run: openroad exited with 1: [WARNING ODB-0092] error: unknown
           library cell referenced (bondpad_70x70) for instance (IO_BOND_pad_adc_a_clk)

Given a DEF, the command reads the kit's cell and SRAM LEFs but not those
of the pads and bond pads (it adds them only to an early run). The
router's database cannot be read by OpenROAD. ``flow/extract.tcl`` now
reads the final DEF into OpenROAD with every LEF, and writes
``build/pnr/6_final_openroad.odb`` beside the parasitics. ``[files]``
names that database.

Run 2: the whole chip
---------------------

The run took 23 minutes on 8 cores, and ``make signoff`` 29 minutes in all.

::

   SIGNOFF FAIL sarod (not signed off): 22 passed; failed: coverage, gatesim,
   structure, macros, drc, electrical, record; open: mutants

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - slack
     - pass, 57 items
     - setup +1.127 ns (``func`` slow), hold +0.030 ns (``func`` fast)
   * - clocks, routing, grid, antenna, placement, lvs, ir, power, parasitics
     - pass
     - IR drop 1.9 mV (0.18%), 19.2 mW
   * - drc
     - 22 windows
     - MFil.h on Metal1 to Metal5, 800 um windows under 25% (run 07)
   * - electrical, slew
     - 21 pins, 2.81 ns against 2.5 ns
     - the bond pads' pins (``IO_BOND_pad_*/pad``) on the 10 pF outputs; the
       pad cells' own pins are listed under ``[[timing.macro_pin]]``, the
       bond pads' are not
   * - electrical, capacitance
     - 1 pin, 302.2 fF against 300 fF
     - ``u_core.u_mem.u_ring2._152_/Y``, an ``inv_1``; sign-off takes 1.12
       times the extracted capacitance at the slow corner, and repair had
       kept no margin
   * - structure
     - 3 latches
     - the scan lockup latches are not listed under ``[[allow]]``
   * - coverage, macros
     - error
     - ``tb/sram_models.sv`` does not build without the testbench
   * - gatesim
     - 14 runs fail
     - the SPI ID reads 0 in the first frame after reset, on the
       synthesized and the routed netlist alike
   * - record
     - error
     - ``runs/signoff.csv`` had no row; ``make signoff`` now passes
       ``--record``

The project's checks all passed on the same layout, and each failed on
its bad input.

Fixes after run 2
-----------------

- Repair keeps 15% of each capacitance and slew limit in hand
  (``cap_margin``, ``slew_margin``).
- Metal1 to Metal5 take our own fill (run 07).

Run 3
-----

Run 3 found two new faults of the layout, while the bench did not build
at that time, so the function checks, power and IR drop could not run:

::

   fail nets: 1 nets break an antenna rule: net2377 on Metal4 at
   u_core.u_mem.u_tpl0.u_sram/A_BIST_ADDR[2] (ratio 202.15, at most 200.00)
   fail slew/func/slow_1p08V_125C: 23 pins over; worst rebuffer5202/A 2.997 ns
   (at most 2.5), u_core.u_mem.u_ring3._148_/Y 2.995 ns (at most 2.5)
   fail rule/M2Fil.c: 681 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um'

- The slew fault is a 700 um net on an ``o21ai_1`` that setup repair on
  the global routes had left. Limits are now repaired again after setup
  repair at that stage.
- The router counted the antenna net as clean, and OpenROAD's check put
  it 1% over. Antenna repair on the global routes now keeps 30% in hand.
- Our metal fill had kept its clearance from drawn metal but not from the
  outlines of the pads, bond pads and SRAMs, whose metal reaches them.
  The outlines are now sized by the same clearance.
- The density windows passed.

With the first two fixes, ``signoff run --only electrical,antenna,slack``
on the new layout gave no antenna fault and no slew or capacitance fault
inside the core, with setup +1.136 ns and hold +0.042 ns.

Run 4
-----

With all of the fixes above. ``make -j 8 signoff`` took 29 minutes: 86 s
from placement to the routed timing, 5 minutes for the GDS (of which 3.7
for our metal fill), 23 for the command and the rest for the project's
checks.

::

   PASS  slack        57 of 57 items passed, 529 s
   PASS  antenna      1 of 1 items passed, 493 s
   PASS  drc          3 of 3 items passed, 1160 s
   PASS  lvs          26 of 26 items passed, 1351 s
   FAIL  electrical   25 of 28 items passed, 527 s
           fail slew/func/slow_1p08V_125C: 23 pins over; worst IO_BOND_pad_spi_miso/pad
           2.812 ns (at most 2.5), IO_BOND_pad_res_clk/pad 2.812 ns (at most 2.5)
   SIGNOFF FAIL sarod (not signed off): 18 passed; failed: design, bench, coverage,
   mutants, gatesim, structure, macros, power, ir, electrical, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - setup slack, worst scene
     - +1.127 ns
     - +1.136 ns
   * - hold slack, worst scene
     - +0.030 ns
     - +0.042 ns
   * - DRC rules broken (main deck, density)
     - 5 (22 windows)
     - 0
   * - antenna nets
     - 0
     - 0
   * - electrical pins over, inside the core
     - 1
     - 0
   * - electrical pins over, bond pads and output ports
     - 21
     - 23
   * - standard-cell area
     - 736,247 um2
     - 729,989 um2
   * - hold buffers
     - 782 (1.30%)
     - 775 (1.30%)

Power and IR drop did not run in run 4, since the bench did not build, and
their figures are those of run 2. The project's checks, the keep-out of
the GDS among them, passed on the run 4 layout and failed on each bad
input.

Open after these runs
---------------------

- The bond pads' output pins (21, 2.81 ns) need an entry under
  ``[[timing.macro_pin]]``, and the lockup latches one under
  ``[[allow]]``. Both are changes to ``signoff/sarod.toml`` that this work
  did not make.
- Hold at the fast corner is 0.03 to 0.04 ns at sign-off, though repair
  aims at 0.1 ns on the global routes. Detailed routing, and sign-off's
  0.88 times the extracted capacitance at the fast corner, take the rest.
  There is no hold repair after routing.
- The bench, coverage, SRAM models and gate simulations fail for reasons
  outside the layout.
