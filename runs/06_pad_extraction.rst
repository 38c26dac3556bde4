Extraction at the pads
======================

The first routed timing took the router's own extraction of the final
database. It showed setup and hold misses in ``func`` at the slow corner
that no earlier stage had shown:

::

   scene            setup_ns     tns_ns    hold_ns
   func_slow           -1.896    -12.033     -0.435

Every failing path started at a pad. The worst setup path ran from
``adc_a_data[6]`` into the scan input of the first register of chain 6,
and the worst hold paths into the ADC registers that take the falling
edge:

::

   4.00    4.00 v input external delay
   1.80    5.80 v adc_a_data[6] (in)
   2.30    8.10 v pad_adc_a_data_6/p2c (sg13g2_IOPadIn)

At global route the same path read 0.25 ns at the port and 0.86 ns through
the pad. The router's SPEF gives the net from the port to the pad cell
1.52 pF at the pad cell's pin (``tools/logs/extraction_pads.txt``). That
net has no wire: the bond pad joins the pad cell by abutment. The pad
cell's pin is a 70 x 3 um stack on Metal2 to TopMetal2, and the extraction
counts it as wire. The board's driver then takes 1.8 ns to charge it, and
the pad's falling edge, which is slow for slow input edges, takes 2.0 ns
more. The core clock's falling edge came out 1.4 ns late for the same
reason.

OpenROAD's extraction of the same DEF with the same rules has no entry for
these 56 nets, since they carry no wire. On the 14,926 nets over 5 fF that
both extract, the router's capacitance is a median 3.9% higher (5% of nets
at 11% or more). Sign-off extracts with OpenROAD as well.
The final stage now writes the DEF and netlist with the router, extracts
with OpenROAD (``flow/extract.tcl``) and times the result in the router
with ``read_spef``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extraction
     - OpenROAD's extraction
   * - setup, ``func`` slow
     - -1.896 ns
     - +1.205 ns
   * - TNS, ``func`` slow
     - -12.033 ns
     - 0.000 ns
   * - hold, ``func`` slow
     - -0.435 ns
     - +0.133 ns
   * - hold, ``func`` fast
     - +0.047 ns
     - +0.051 ns
   * - ``core_clk`` insertion, falling edge, slow
     - 4.01 ns
     - 2.63 ns
   * - ``core_clk`` skew, rising edge, slow
     - 0.43 ns
     - 0.40 ns

Sign-off's timing of the same layout passed every slack item in all modes
at both corners (run 08), which agrees with the second column.

The scan input path is still checked in ``func`` mode, because the scan
flop's Liberty puts no condition on the setup arc of ``SCD``. With OpenROAD's
extraction it meets with 1.2 ns to spare, after the delay cells that hold
in ``shift`` mode needs.
