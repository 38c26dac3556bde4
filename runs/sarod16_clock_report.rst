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
     - 2.299
     - 0.976
   * - ``u_core.u_mem.g_wide.u_tpl3.u_sram/A_CLK``
     - ``core_clk``
     - 2.315
     - 0.997
   * - ``u_core.u_mem.u_fit.u_sram/A_CLK``
     - ``core_clk``
     - 2.204
     - 0.933
   * - ``u_core.u_mem.u_res.u_sram/A_CLK``
     - ``core_clk``
     - 2.205
     - 0.950
   * - ``u_core.u_mem.u_ring0.u_sram/A_CLK``
     - ``core_clk``
     - 2.292
     - 0.999
   * - ``u_core.u_mem.u_ring1.u_sram/A_CLK``
     - ``core_clk``
     - 2.293
     - 0.999
   * - ``u_core.u_mem.u_ring2.u_sram/A_CLK``
     - ``core_clk``
     - 2.214
     - 0.952
   * - ``u_core.u_mem.u_ring3.u_sram/A_CLK``
     - ``core_clk``
     - 2.232
     - 0.958
   * - ``u_core.u_mem.u_tpl0.u_sram/A_CLK``
     - ``core_clk``
     - 2.359
     - 1.005
   * - ``u_core.u_mem.u_tpl1.u_sram/A_CLK``
     - ``core_clk``
     - 2.454
     - 1.086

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
     - 2.204
     - 2.644
     - 0.441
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
     - 1.630
     - 1.791
     - 0.161
   * - ``adc_a_clk``
     - fall
     - slow
     - 12
     - 2.293
     - 2.305
     - 0.011
   * - ``adc_b_clk``
     - rise
     - slow
     - 228
     - 1.931
     - 2.069
     - 0.138
   * - ``adc_b_clk``
     - fall
     - slow
     - 12
     - 2.543
     - 2.544
     - 0.001
   * - ``spi_sck``
     - rise
     - slow
     - 109
     - 1.465
     - 1.515
     - 0.051
   * - ``core_clk``
     - rise
     - fast
     - 6934
     - 0.933
     - 1.131
     - 0.198
   * - ``core_clk``
     - fall
     - fast
     - 4
     - 1.272
     - 1.272
     - 0.000
   * - ``adc_a_clk``
     - rise
     - fast
     - 228
     - 0.658
     - 0.726
     - 0.069
   * - ``adc_a_clk``
     - fall
     - fast
     - 12
     - 0.944
     - 0.950
     - 0.006
   * - ``adc_b_clk``
     - rise
     - fast
     - 228
     - 0.774
     - 0.836
     - 0.062
   * - ``adc_b_clk``
     - fall
     - fast
     - 12
     - 1.048
     - 1.049
     - 0.001
   * - ``spi_sck``
     - rise
     - fast
     - 109
     - 0.672
     - 0.694
     - 0.022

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
     - 7.042 to 8.177
     - -0.902 to +0.187
   * - ``phase_clk``
     - slow
     - 9
     - 6.898 to 8.074
     - -0.749 to +0.446
   * - ``res_clk``
     - fast
     - 9
     - 2.747 to 3.437
     - -0.471 to +0.207
   * - ``phase_clk``
     - fast
     - 9
     - 2.680 to 3.386
     - -0.416 to +0.299
