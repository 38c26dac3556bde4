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
     - 2.076
     - 0.912
   * - ``u_core.u_mem.u_res.u_sram/A_CLK``
     - ``core_clk``
     - 2.074
     - 0.914
   * - ``u_core.u_mem.u_ring0.u_sram/A_CLK``
     - ``core_clk``
     - 2.018
     - 0.873
   * - ``u_core.u_mem.u_ring1.u_sram/A_CLK``
     - ``core_clk``
     - 2.134
     - 0.922
   * - ``u_core.u_mem.u_ring2.u_sram/A_CLK``
     - ``core_clk``
     - 2.061
     - 0.911
   * - ``u_core.u_mem.u_ring3.u_sram/A_CLK``
     - ``core_clk``
     - 2.065
     - 0.912
   * - ``u_core.u_mem.u_tpl0.u_sram/A_CLK``
     - ``core_clk``
     - 2.091
     - 0.923
   * - ``u_core.u_mem.u_tpl1.u_sram/A_CLK``
     - ``core_clk``
     - 2.233
     - 1.010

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
     - 2.018
     - 2.511
     - 0.494
   * - ``core_clk``
     - fall
     - slow
     - 4
     - 2.904
     - 2.904
     - 0.001
   * - ``adc_a_clk``
     - rise
     - slow
     - 228
     - 1.425
     - 1.564
     - 0.139
   * - ``adc_a_clk``
     - fall
     - slow
     - 12
     - 2.087
     - 2.089
     - 0.002
   * - ``adc_b_clk``
     - rise
     - slow
     - 228
     - 1.269
     - 1.436
     - 0.168
   * - ``adc_b_clk``
     - fall
     - slow
     - 12
     - 1.905
     - 1.908
     - 0.003
   * - ``spi_sck``
     - rise
     - slow
     - 109
     - 1.403
     - 1.567
     - 0.164
   * - ``core_clk``
     - rise
     - fast
     - 5489
     - 0.873
     - 1.121
     - 0.249
   * - ``core_clk``
     - fall
     - fast
     - 4
     - 1.301
     - 1.302
     - 0.001
   * - ``adc_a_clk``
     - rise
     - fast
     - 228
     - 0.604
     - 0.665
     - 0.061
   * - ``adc_a_clk``
     - fall
     - fast
     - 12
     - 0.879
     - 0.881
     - 0.001
   * - ``adc_b_clk``
     - rise
     - fast
     - 228
     - 0.530
     - 0.603
     - 0.073
   * - ``adc_b_clk``
     - fall
     - fast
     - 12
     - 0.801
     - 0.803
     - 0.002
   * - ``spi_sck``
     - rise
     - fast
     - 109
     - 0.662
     - 0.728
     - 0.066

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
     - 6.585 to 7.716
     - -0.611 to +0.356
   * - ``phase_clk``
     - slow
     - 9
     - 6.792 to 7.972
     - -0.831 to +0.279
   * - ``res_clk``
     - fast
     - 9
     - 2.605 to 3.298
     - -0.380 to +0.258
   * - ``phase_clk``
     - fast
     - 9
     - 2.690 to 3.405
     - -0.464 to +0.224
