16-lane part, first whole sign-off
==================================

``make PART=16 signoff`` ran the sign-off command on
``signoff/sarod16.toml`` in every mode (``func``, ``shift`` and
``capture``) at the slow, typical and fast corners, on the routed layout
of the frozen RTL (bce03aa) with the part's testbench of 05e825d, and then
every project check of the routed design. It took 55 minutes for the
command on 10 threads, most of it in the four planted faults, each of
which builds the bench again on one core.

The verdict was SIGNOFF FAIL with 29 checks passed and one failed,
``electrical``:

::

   FAIL  electrical   19 of 28 items passed
     fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core.u_mem.u_ring3.u_sram/A_DIN[24]
          0.6057 ns (at most 0.5952), u_core.u_mem.u_ring2.u_sram/A_DIN[24] 0.6048 ns (at most 0.5952)
     fail slew/func/fast_1p32V_m40C: 4 pins over; worst u_core.u_mem.u_ring3.u_sram/A_DIN[31]
          0.4313 ns (at most 0.38), u_core.u_mem.u_ring2.u_sram/A_DIN[31] 0.4308 ns (at most 0.38)
   SIGNOFF FAIL sarod16 (not signed off): 29 passed; failed: electrical

The ring's write data goes to all four ring macros, and on the larger die
its nets run the length of column B. The routed ECO stage repaired 31 slew
misses and warned that 4 drivers still miss the limit less its margin and
that a buffer near the macro pins would cure them. Of the project checks
only the clock check failed, on skew. Both stand in ``signoff/pending``
with these figures. The fix of the slew misses, a buffer beside each such
pin placed by a scripted ECO on the routed database, and a tree balanced
for this floorplan are left to the part's closure.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Run 16
   * - setup, all modes and corners
     - 10 ns clock
     - +0.530 ns (``func``, slow, the ring 1 SRAM read into ``dout[23]``)
   * - hold, all modes and corners
     - not negative
     - +0.052 ns (``shift`` and ``capture``, fast), ``func`` fast +0.082 ns
   * - flow against sign-off
     - reported
     - within 0.020 ns in every mode and corner
   * - bunch spacing and loop
     - 186 and 116 cycles
     - 186.0 and 90.7
   * - synthesized cells (sign-off's count)
     - at most 96,000
     - 47,467
   * - die area
     - frozen at 584 rows
     - 8,608,356 um2 (2,934 um square)
   * - power, workload
     - reported
     - 20.98 mW (10.27 mW in the pads, 0.76 mW in the macros)
   * - static IR drop
     - 3%
     - 0.25% (2.67 mV)
   * - DRC, LVS, antennas
     - clean
     - clean (757 markers inside the kit's bond pad and I/O cells, not counted)
   * - slew, capacitance, fanout
     - Liberty and SDC limits
     - 4 SRAM data pins over their slew limit (above)
   * - gate-level simulation, both netlists
     - pass
     - 22 of 22 items
   * - coverage
     - 90% of lines and branches
     - 99.65% and 99.41%
   * - mutants, drawn over the whole part
     - 26 of 30, 14 of 20
     - 28 of 30, 19 of 20
   * - planted faults of the limit comparisons
     - each fails the bench
     - 4 of 4
   * - core clock insertion (project check)
     - 3.5 ns
     - 2.44 to 3.14 ns at the slow corner
   * - skew with the 10 SRAM pins (project check)
     - 0.6 ns
     - 0.694 ns at the slow corner, 0.319 ns at the fast one
   * - hold buffers
     - under 8% of cell area
     - 1,273 cells, 1.38%
   * - scan flush, 8 chains, routed netlist
     - pass
     - pass, 939 and 940 flops a chain
   * - four-state reset, 16 lanes
     - no unknown control output
     - pass
   * - floorplan, keep-out in DEF and GDS, pad list, ADC windows
     - pass
     - pass
   * - correlator channels' own logic
     - at most 55%
     - 51.6% and 51.7%

The mutant survivors are 13 (a constant bit of the SPI slave's read-data
branch), 27 (the fit macro's committed-word write from the one-word
buffer, stuck off) and 94 (the correlator's ``part_valid`` stuck on). Read
against the RTL, none of them seems to reach a pin under legal inputs: the
fill bit never reaches ``spi_miso``, the buffered fit write lands long
before the host's address moves on, and the extra lane clocks of 94 fall
outside a correlation whose totals the next run restarts. That reading is
not proved, and no better test was written for them. The bench's eleven
runs took 40 s together in this run, at the limit that gate-level
simulation and mutants assume. The testbench that landed after this run
judges its reset and clock-stop monitor on the falling core clock edge,
which saves a simulator time slot a cycle; its runs then took 25 to 34 s
in the bench's own runs.

Decap and drop from the part's own power
----------------------------------------

The workload's core power is 20.98 - 10.27 = 10.71 mW, under the 11.9 mW
that the decap was sized from. At 1.2 V and 100 MHz it switches 74 pF a
cycle, which needs 1.49 nF to hold the supply within 5%. The flow placed
1,650 pF, so the decap stays as sized, and the static drop is 0.25% of the
supply.

Clock skew
----------

The project's clock check measured 0.694 ns on ``core_clk`` at the slow
corner. Registers alone spread from 2.63 to 3.14 ns; the latest are the read
data registers of templates 1 and 2, which stand back to back in the middle
of column A between the two correlator channels, and up to 0.33 ns after
the median register. The SRAM clock pins lead the median register by 0.17
to 0.37 ns, as the tree script sets them for their read access. The tree is
the 8-lane part's script on the new floorplan and has not been balanced for
the two channels. The clock report with all 10 SRAM pins at both corners is
``runs/sarod16_clock_report.rst``.
