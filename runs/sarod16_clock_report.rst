Clock report
============

Clock insertion delay from each clock pad, taken midway between the early
and late arrival of the routed design with extracted parasitics, in the
function mode. A register that takes the falling edge is measured from the
falling edge at the pad. Skew is the spread of insertion over the registers
and SRAM clock pins of a domain that take the same edge.

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C (the SRAMs' fast view is at -55 C). The routed wires are extracted with the kit's rules, and the capacitance is scaled by 1.12 at the slow corner and 0.88 at the fast one, as sign-off scales it.

SRAM clock pins
---------------

.. list-table::
   :header-rows: 1

   * - Clock pin
     - Clock
     - slow (ns)
     - fast (ns)
   * - ``u_core.u_mem.g_wide.u_tpl2.u_sram/A_CLK``
     - ``core_clk``
     - 2.504
     - 1.075
   * - ``u_core.u_mem.g_wide.u_tpl3.u_sram/A_CLK``
     - ``core_clk``
     - 2.518
     - 1.085
   * - ``u_core.u_mem.u_fit.u_sram/A_CLK``
     - ``core_clk``
     - 2.525
     - 1.067
   * - ``u_core.u_mem.u_res.u_sram/A_CLK``
     - ``core_clk``
     - 2.550
     - 1.097
   * - ``u_core.u_mem.u_ring0.u_sram/A_CLK``
     - ``core_clk``
     - 2.457
     - 1.045
   * - ``u_core.u_mem.u_ring1.u_sram/A_CLK``
     - ``core_clk``
     - 2.443
     - 1.041
   * - ``u_core.u_mem.u_ring2.u_sram/A_CLK``
     - ``core_clk``
     - 2.493
     - 1.075
   * - ``u_core.u_mem.u_ring3.u_sram/A_CLK``
     - ``core_clk``
     - 2.508
     - 1.079
   * - ``u_core.u_mem.u_tpl0.u_sram/A_CLK``
     - ``core_clk``
     - 2.639
     - 1.130
   * - ``u_core.u_mem.u_tpl1.u_sram/A_CLK``
     - ``core_clk``
     - 2.638
     - 1.128

Domains
-------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Corner
     - Sinks
     - Earliest (ns)
     - Latest (ns)
     - Skew (ns)
   * - ``core_clk``
     - rise
     - slow
     - 6934
     - 2.443
     - 3.137
     - 0.694
   * - ``core_clk``
     - fall
     - slow
     - 4
     - 3.344
     - 3.344
     - 0.000
   * - ``adc_a_clk``
     - rise
     - slow
     - 228
     - 1.608
     - 1.757
     - 0.148
   * - ``adc_a_clk``
     - fall
     - slow
     - 12
     - 2.278
     - 2.282
     - 0.004
   * - ``adc_b_clk``
     - rise
     - slow
     - 228
     - 1.999
     - 2.165
     - 0.166
   * - ``adc_b_clk``
     - fall
     - slow
     - 12
     - 2.604
     - 2.606
     - 0.002
   * - ``spi_sck``
     - rise
     - slow
     - 109
     - 1.338
     - 1.387
     - 0.049
   * - ``core_clk``
     - rise
     - fast
     - 6934
     - 1.041
     - 1.360
     - 0.319
   * - ``core_clk``
     - fall
     - fast
     - 4
     - 1.433
     - 1.433
     - 0.000
   * - ``adc_a_clk``
     - rise
     - fast
     - 228
     - 0.670
     - 0.720
     - 0.050
   * - ``adc_a_clk``
     - fall
     - fast
     - 12
     - 0.958
     - 0.961
     - 0.003
   * - ``adc_b_clk``
     - rise
     - fast
     - 228
     - 0.829
     - 0.896
     - 0.067
   * - ``adc_b_clk``
     - fall
     - fast
     - 12
     - 1.091
     - 1.092
     - 0.001
   * - ``spi_sck``
     - rise
     - fast
     - 109
     - 0.589
     - 0.611
     - 0.021

Forwarded ports
---------------

Arrival at the port of the core clock edge that launches the forwarded
clock and its data, from the core clock pad, and each data port less the
clock port (the data changes on the edge at which the forwarded clock
falls).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Data ports
     - Clock port, early to late (ns)
     - Data less clock, earliest to latest (ns)
   * - ``res_clk``
     - slow
     - 9
     - 7.449 to 8.628
     - -0.902 to +0.198
   * - ``phase_clk``
     - slow
     - 9
     - 7.118 to 8.318
     - -0.748 to +0.439
   * - ``res_clk``
     - fast
     - 9
     - 2.909 to 3.616
     - -0.471 to +0.211
   * - ``phase_clk``
     - fast
     - 9
     - 2.760 to 3.475
     - -0.415 to +0.295
