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
     - 2.223
     - 0.955
   * - ``u_core.u_mem.g_wide.u_tpl3.u_sram/A_CLK``
     - ``core_clk``
     - 2.243
     - 0.974
   * - ``u_core.u_mem.u_fit.u_sram/A_CLK``
     - ``core_clk``
     - 2.217
     - 0.937
   * - ``u_core.u_mem.u_res.u_sram/A_CLK``
     - ``core_clk``
     - 2.169
     - 0.935
   * - ``u_core.u_mem.u_ring0.u_sram/A_CLK``
     - ``core_clk``
     - 2.221
     - 0.946
   * - ``u_core.u_mem.u_ring1.u_sram/A_CLK``
     - ``core_clk``
     - 2.220
     - 0.945
   * - ``u_core.u_mem.u_ring2.u_sram/A_CLK``
     - ``core_clk``
     - 2.131
     - 0.919
   * - ``u_core.u_mem.u_ring3.u_sram/A_CLK``
     - ``core_clk``
     - 2.136
     - 0.921
   * - ``u_core.u_mem.u_tpl0.u_sram/A_CLK``
     - ``core_clk``
     - 2.310
     - 0.986
   * - ``u_core.u_mem.u_tpl1.u_sram/A_CLK``
     - ``core_clk``
     - 2.350
     - 1.044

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
     - 7012
     - 2.131
     - 2.640
     - 0.509
   * - ``core_clk``
     - fall
     - slow
     - 4
     - 3.005
     - 3.005
     - 0.000
   * - ``adc_a_clk``
     - rise
     - slow
     - 228
     - 1.613
     - 1.756
     - 0.143
   * - ``adc_a_clk``
     - fall
     - slow
     - 12
     - 2.259
     - 2.262
     - 0.003
   * - ``adc_b_clk``
     - rise
     - slow
     - 228
     - 1.858
     - 1.993
     - 0.135
   * - ``adc_b_clk``
     - fall
     - slow
     - 12
     - 2.470
     - 2.471
     - 0.001
   * - ``spi_sck``
     - rise
     - slow
     - 109
     - 1.326
     - 1.377
     - 0.051
   * - ``core_clk``
     - rise
     - fast
     - 7012
     - 0.919
     - 1.111
     - 0.192
   * - ``core_clk``
     - fall
     - fast
     - 4
     - 1.292
     - 1.292
     - 0.000
   * - ``adc_a_clk``
     - rise
     - fast
     - 228
     - 0.671
     - 0.721
     - 0.050
   * - ``adc_a_clk``
     - fall
     - fast
     - 12
     - 0.950
     - 0.952
     - 0.002
   * - ``adc_b_clk``
     - rise
     - fast
     - 228
     - 0.736
     - 0.796
     - 0.060
   * - ``adc_b_clk``
     - fall
     - fast
     - 12
     - 1.005
     - 1.006
     - 0.001
   * - ``spi_sck``
     - rise
     - fast
     - 109
     - 0.581
     - 0.604
     - 0.023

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
     - 6.965 to 8.098
     - -0.863 to +0.188
   * - ``phase_clk``
     - slow
     - 9
     - 6.921 to 8.101
     - -0.742 to +0.447
   * - ``res_clk``
     - fast
     - 9
     - 2.714 to 3.402
     - -0.453 to +0.209
   * - ``phase_clk``
     - fast
     - 9
     - 2.685 to 3.393
     - -0.412 to +0.297
