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
   * - ``u_core.u_mem.u_fit.u_sram/A_CLK``
     - ``core_clk``
     - 2.226
     - 0.952
   * - ``u_core.u_mem.u_res.u_sram/A_CLK``
     - ``core_clk``
     - 2.217
     - 0.951
   * - ``u_core.u_mem.u_ring0.u_sram/A_CLK``
     - ``core_clk``
     - 2.137
     - 0.904
   * - ``u_core.u_mem.u_ring1.u_sram/A_CLK``
     - ``core_clk``
     - 2.169
     - 0.914
   * - ``u_core.u_mem.u_ring2.u_sram/A_CLK``
     - ``core_clk``
     - 2.092
     - 0.892
   * - ``u_core.u_mem.u_ring3.u_sram/A_CLK``
     - ``core_clk``
     - 2.094
     - 0.892
   * - ``u_core.u_mem.u_tpl0.u_sram/A_CLK``
     - ``core_clk``
     - 2.126
     - 0.907
   * - ``u_core.u_mem.u_tpl1.u_sram/A_CLK``
     - ``core_clk``
     - 2.268
     - 0.989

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
     - 5505
     - 2.092
     - 2.599
     - 0.507
   * - ``core_clk``
     - fall
     - slow
     - 4
     - 2.899
     - 2.900
     - 0.001
   * - ``adc_a_clk``
     - rise
     - slow
     - 228
     - 1.511
     - 1.669
     - 0.159
   * - ``adc_a_clk``
     - fall
     - slow
     - 12
     - 2.152
     - 2.155
     - 0.003
   * - ``adc_b_clk``
     - rise
     - slow
     - 228
     - 1.283
     - 1.539
     - 0.256
   * - ``adc_b_clk``
     - fall
     - slow
     - 12
     - 1.946
     - 1.951
     - 0.004
   * - ``spi_sck``
     - rise
     - slow
     - 109
     - 1.591
     - 1.784
     - 0.193
   * - ``core_clk``
     - rise
     - fast
     - 5505
     - 0.892
     - 1.070
     - 0.178
   * - ``core_clk``
     - fall
     - fast
     - 4
     - 1.238
     - 1.238
     - 0.001
   * - ``adc_a_clk``
     - rise
     - fast
     - 228
     - 0.609
     - 0.671
     - 0.062
   * - ``adc_a_clk``
     - fall
     - fast
     - 12
     - 0.881
     - 0.882
     - 0.001
   * - ``adc_b_clk``
     - rise
     - fast
     - 228
     - 0.509
     - 0.611
     - 0.102
   * - ``adc_b_clk``
     - fall
     - fast
     - 12
     - 0.791
     - 0.793
     - 0.002
   * - ``spi_sck``
     - rise
     - fast
     - 109
     - 0.703
     - 0.779
     - 0.076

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
     - 6.673 to 7.818
     - -0.605 to +0.400
   * - ``phase_clk``
     - slow
     - 9
     - 6.950 to 8.157
     - -0.891 to +0.281
   * - ``res_clk``
     - fast
     - 9
     - 2.583 to 3.273
     - -0.367 to +0.277
   * - ``phase_clk``
     - fast
     - 9
     - 2.678 to 3.393
     - -0.462 to +0.239
