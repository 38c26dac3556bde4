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
     - 1.856
     - 0.842
   * - ``u_core.u_mem.u_res.u_sram/A_CLK``
     - ``core_clk``
     - 1.820
     - 0.853
   * - ``u_core.u_mem.u_ring0.u_sram/A_CLK``
     - ``core_clk``
     - 1.873
     - 0.830
   * - ``u_core.u_mem.u_ring1.u_sram/A_CLK``
     - ``core_clk``
     - 1.872
     - 0.830
   * - ``u_core.u_mem.u_ring2.u_sram/A_CLK``
     - ``core_clk``
     - 1.866
     - 0.814
   * - ``u_core.u_mem.u_ring3.u_sram/A_CLK``
     - ``core_clk``
     - 1.866
     - 0.814
   * - ``u_core.u_mem.u_tpl0.u_sram/A_CLK``
     - ``core_clk``
     - 1.764
     - 0.768
   * - ``u_core.u_mem.u_tpl1.u_sram/A_CLK``
     - ``core_clk``
     - 1.843
     - 0.820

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
     - 1.764
     - 2.211
     - 0.447
   * - ``core_clk``
     - fall
     - slow
     - 4
     - 2.610
     - 2.610
     - 0.000
   * - ``adc_a_clk``
     - rise
     - slow
     - 228
     - 1.513
     - 1.662
     - 0.149
   * - ``adc_a_clk``
     - fall
     - slow
     - 12
     - 2.086
     - 2.090
     - 0.003
   * - ``adc_b_clk``
     - rise
     - slow
     - 228
     - 1.231
     - 1.334
     - 0.103
   * - ``adc_b_clk``
     - fall
     - slow
     - 12
     - 1.785
     - 1.810
     - 0.024
   * - ``spi_sck``
     - rise
     - slow
     - 109
     - 1.294
     - 1.414
     - 0.120
   * - ``core_clk``
     - rise
     - fast
     - 5489
     - 0.768
     - 1.024
     - 0.256
   * - ``core_clk``
     - fall
     - fast
     - 4
     - 1.162
     - 1.163
     - 0.000
   * - ``adc_a_clk``
     - rise
     - fast
     - 228
     - 0.642
     - 0.702
     - 0.060
   * - ``adc_a_clk``
     - fall
     - fast
     - 12
     - 0.878
     - 0.880
     - 0.002
   * - ``adc_b_clk``
     - rise
     - fast
     - 228
     - 0.517
     - 0.563
     - 0.046
   * - ``adc_b_clk``
     - fall
     - fast
     - 12
     - 0.744
     - 0.754
     - 0.010
   * - ``spi_sck``
     - rise
     - fast
     - 109
     - 0.579
     - 0.633
     - 0.053
