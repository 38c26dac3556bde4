Clock report
============

Clock insertion delay from each clock pad, taken midway between the early
and late arrival of the routed design with extracted parasitics, in the
function mode. A register that takes the falling edge is measured from the
falling edge at the pad. Skew is the spread of insertion over the registers
and SRAM clock pins of a domain that take the same edge.

The slow corner is 1.08 V and 125 C, the fast corner 1.32 V and -40 C (the SRAMs' fast view is at -55 C). Both take the same nominal parasitics, extracted with the kit's rules.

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
     - 1.865
     - 0.824
   * - ``u_core.u_mem.u_res.u_sram/A_CLK``
     - ``core_clk``
     - 1.884
     - 0.846
   * - ``u_core.u_mem.u_ring0.u_sram/A_CLK``
     - ``core_clk``
     - 1.888
     - 0.828
   * - ``u_core.u_mem.u_ring1.u_sram/A_CLK``
     - ``core_clk``
     - 1.888
     - 0.828
   * - ``u_core.u_mem.u_ring2.u_sram/A_CLK``
     - ``core_clk``
     - 1.836
     - 0.804
   * - ``u_core.u_mem.u_ring3.u_sram/A_CLK``
     - ``core_clk``
     - 1.835
     - 0.804
   * - ``u_core.u_mem.u_tpl0.u_sram/A_CLK``
     - ``core_clk``
     - 1.899
     - 0.829
   * - ``u_core.u_mem.u_tpl1.u_sram/A_CLK``
     - ``core_clk``
     - 1.910
     - 0.834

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
     - 5489
     - 1.835
     - 2.275
     - 0.439
   * - ``core_clk``
     - fall
     - slow
     - 4
     - 2.611
     - 2.611
     - 0.000
   * - ``adc_a_clk``
     - rise
     - slow
     - 228
     - 1.440
     - 1.598
     - 0.157
   * - ``adc_a_clk``
     - fall
     - slow
     - 12
     - 2.038
     - 2.063
     - 0.025
   * - ``adc_b_clk``
     - rise
     - slow
     - 228
     - 1.054
     - 1.213
     - 0.159
   * - ``adc_b_clk``
     - fall
     - slow
     - 12
     - 1.694
     - 1.702
     - 0.008
   * - ``spi_sck``
     - rise
     - slow
     - 109
     - 1.284
     - 1.456
     - 0.172
   * - ``core_clk``
     - rise
     - fast
     - 5489
     - 0.804
     - 0.983
     - 0.179
   * - ``core_clk``
     - fall
     - fast
     - 4
     - 1.142
     - 1.142
     - 0.000
   * - ``adc_a_clk``
     - rise
     - fast
     - 228
     - 0.613
     - 0.675
     - 0.062
   * - ``adc_a_clk``
     - fall
     - fast
     - 12
     - 0.860
     - 0.872
     - 0.012
   * - ``adc_b_clk``
     - rise
     - fast
     - 228
     - 0.449
     - 0.511
     - 0.062
   * - ``adc_b_clk``
     - fall
     - fast
     - 12
     - 0.710
     - 0.714
     - 0.004
   * - ``spi_sck``
     - rise
     - fast
     - 109
     - 0.574
     - 0.644
     - 0.070
