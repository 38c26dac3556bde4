First clock tree and route
==========================

This is the first run of every stage after placement: clock tree, repair
behind the tree, global route with repair, antenna repair, detailed route,
filler cells and extraction (``make final``). Synthesis had 6,074 registers
at this run, four more than in run 01, from an RTL change of the front end.
Each stage took under a minute on 8 threads, and the whole back end about
two minutes.

Clock tree
----------

The tree builder ran from the placed database with clusters of 8 sinks at
most and a skew bound of 0.3 ns. It built one tree for each pad clock. The
core tree starts at a buffer on the core's south edge just above the
``core_clk`` pad (1,379, 363 um) and goes up the column gap to its first
branch (1,376, 832 um), so its trunk lies where the plan puts it without a
trunk of our own. The ADC and SPI trees start at their test-mode
multiplexers. The SRAM clock pins come out 0.1 to 0.4 ns before the
registers of their domain. The tree has 2,514 buffers, and the tree
builder copied 3 clock gates.

``scan_en`` has a tree of its own from repair: 1,066 buffers and inverters
in 17 levels, at most 8 loads each.

Timing
------

The stage after the tree reads the constraints of all three modes again
with the clocks propagated and repairs six scenes together: each mode at
the slow and fast corner. Setup is repaired with 0.05 ns in hand and
without rebuilding logic, hold with 0.1 ns in hand.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup ``func`` slow (ns)
     - TNS (ns)
     - Hold, worst scene (ns)
     - Hold ``func`` fast (ns)
     - Setup ``capture`` slow (ns)
   * - placed, ideal clocks (run 01)
     - +0.04
     - 0.00
     - -0.63
     - not timed
     - not timed
   * - after the tree, before repair
     - +1.06
     - 0.00 (-0.12 in ``capture`` slow)
     - -1.98 (``shift`` slow)
     - -0.21
     - -0.12
   * - after repair behind the tree
     - +0.79
     - 0.00
     - +0.10
     - +0.10
     - +3.86
   * - global route, after repair
     - +1.19
     - 0.00
     - +0.10
     - +0.10
     - +2.71
   * - routed, OpenROAD's extraction
     - +1.21
     - 0.00
     - +0.05
     - +0.05
     - +3.09

Before repair the worst hold was in the test modes at the slow corner: the
tester's inputs (``adc_b_data``, input delay 0 ns from the core clock at
its pad) reach ADC registers that the test-mode multiplexer clocks 2.5 ns
after the pad. The constraints count these inputs from the clock at the
pad, not from the mean arrival at the registers, so the tree's own delay
has to be made up by delay cells. Hold repair added 782 buffers, 1.30% of
the standard-cell area against the 8% limit. The routed figures take OpenROAD's extraction, for
the reason in run 06.

Routing
-------

Global routing took the layer derates of Metal2 0.65, Metal3 0.5 and 0.15
above. The router then reports 936 tracks over the derated capacity on
722 gcell edges, with free tracks left on each of them, so no edge is short
of real tracks. The tightest area is (1,756.8, 979.2) to (1,785.6,
1,008.0) um at 121% of what detailed routing fills with ease, in the east
mouth of the low ring channel. Lighter derates (Metal2 0.3, Metal3 0.2,
0.05 above) left 8 tracks over, and were not needed.

::

   [INFO GRT-0012] Found 121 antenna violations.
   [INFO GRT-0302] Inserted 234 jumpers for 201 nets.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 24.68 s, cpu 65.99 s, peak 2623 MB

Antenna repair on the global routes found 121 nets and added diodes where
jumpers could not serve. Detailed routing then bridged the rest and ended
with no router violation, no antenna violation and no wiring fault.

Clocks
------

From ``make check-clocks`` on the routed netlist with OpenROAD's
extraction. Insertion is from the pad, midway between early and late
arrival:

.. list-table::
   :header-rows: 1

   * - Domain
     - Insertion, slow (ns)
     - Skew, slow (ns)
     - Insertion, fast (ns)
     - Skew, fast (ns)
   * - ``core_clk``, rising edge
     - 1.85 to 2.25
     - 0.40
     - 0.81 to 0.97
     - 0.16
   * - ``core_clk``, falling edge (4 registers)
     - 2.63
     - 0.00
     - 1.16
     - 0.00
   * - ``adc_a_clk``, rising edge
     - 1.44 to 1.60
     - 0.16
     - 0.61 to 0.67
     - 0.06
   * - ``adc_b_clk``, rising edge
     - 1.05 to 1.21
     - 0.16
     - 0.45 to 0.51
     - 0.06
   * - ``spi_sck``
     - 1.29 to 1.47
     - 0.18
     - 0.58 to 0.65
     - 0.07

The SRAM clock pins lay at 1.85 to 1.93 ns at the slow corner and 0.81 to
0.86 ns at the fast corner. ``runs/clock_report.rst`` holds the figures of
the latest layout (run 08, run 4).

Not done in this run
--------------------

- No trunk of our own was built. The tree builder's own trunk follows the
  column gap, and the targets are met without one.
- No repair after routing. Timing met on the extracted design, so the
  stage was not needed here.
- Parasitics are nominal at both corners, because the kit's rules have one
  model. Sign-off scales them by 1.12 and 0.88.
