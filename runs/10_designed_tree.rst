Designed clock tree and unit placement
======================================

Run 09 signed off with a core tree that was one call to the tree builder
and with every unit placed freely. This run replaces the tree with the one
that the plan describes (``flow/cts.tcl``), tries the plan's unit regions
against the free placement, and ends with a whole sign-off of the result.
The RTL is the frozen one, and synthesis and the floorplan are as in run
09.

Trials were run outside the make flow, from the same floorplan, with the
scripts of this commit's parents and 4 to 8 threads. Placement figures are
taken before the tree with the placer's estimates. Tree figures are taken
through routing, fill and OpenROAD's extraction, and the clock figures are
those of the project's clock check (``make check-clocks``).

Unit placement
--------------

Each trial held a set of units to areas around the macros with inclusive
regions, sized from the units' placed area in run 09, and was judged on
the lengths of the plan's data flows (``reports/3_place_dataflow.rpt``,
half-perimeter over the placed pins, through repair buffers), on setup
slack and on global-route overflow.

- P0 is run 09's placement, every unit free.
- P1 holds every unit to its planned area, with each channel widened into
  the strip beside it so that no region is over 42%: the correlator in
  its channel and the west strip beside it, the fitter and
  ``result_writer`` likewise, the window buffer, both ADC ports and
  ``sample_align`` in the north strip, SPI, ``spi_bridge``, ``reg_file``
  and ``result_tx`` in the east strip, the servo and ``phase_tx`` in the
  south strip.
- P2 holds only the east and south units of P1, and all ten registers of
  each forwarded port in one region along its pads.
- P3 is P2 without ``spi_bridge`` and ``reg_file``, and with one region a
  pad for the ports' registers.
- P4 holds only the ports' registers, one region a pad.

.. list-table::
   :header-rows: 1

   * -
     - P0
     - P1
     - P2
     - P3
     - P4
   * - template bus to the lanes (um)
     - 87,797
     - 131,130
     - 88,158
     - 96,492
     - 76,963
   * - window taps to the lanes (um)
     - 8,699
     - 7,965
     - 5,774
     - 2,889
     - 8,824
   * - window to the fitter (um)
     - 29,750
     - 51,591
     - 27,576
     - 20,371
     - 48,118
   * - fitter to its macros (um)
     - 21,818
     - 89,756
     - 45,232
     - 62,656
     - 18,837
   * - fit and results macros to the fitter (um)
     - 22,090
     - 46,347
     - 20,038
     - 21,397
     - 29,334
   * - registers out to the units (um)
     - 16,221
     - 62,654
     - 92,265
     - 31,405
     - 14,362
   * - ``res_clk`` register to its pad (um)
     - 2,116
     - 600
     - 407
     - 199
     - 199
   * - ``phase_clk`` register to its pad (um)
     - 682
     - 853
     - 200
     - 200
     - 200
   * - setup slack at placement (ns)
     - -0.03
     - -4.69
     - -0.37
     - -2.23
     - -0.01
   * - global-route overflow (tracks)
     - 7
     - 66
     - 0
     - 0
     - 1

The plan's regions lengthen every main flow but the window taps. In P1
the template bus grew by half, the fitter's wires to its macros fourfold
and the register file's outputs fourfold, and setup fell to -4.69 ns with
66 tracks of overflow. The correlator (185,463 um2 placed) and the fitter
(136,009 um2) do not fit their channels (296,533 and 201,643 um2 of rows)
at the 55% rule, so the placer spreads them into the strips beside the
channels whatever the regions say. Moving ``reg_file`` to the east strip
(P2) stretched its configuration outputs across the core and cost 0.36 ns,
and moving only SPI and ``result_tx`` there (P3) cost 2.2 ns on the path
from the peak pick to the fitter. Only the ports' regions shorten what
they were meant to: in run 09 the ``res_clk`` toggle register stood
2.1 mm from its pad, because its other loads are in ``result_tx``, while
its data registers stood at the pads. P4 keeps all twenty registers
within 200 um of their pads' centres and changes nothing else for the
worse beyond the spread between trials.

The flow keeps P4 (``flow/regions.tcl``), and the plan's floorplan section
now gives the units' places as measured, with this run as the reason.
Row ``floorplan-regions`` of ``signoff/pending`` goes.

Clock tree
----------

The built tree has these parts, all found by query from the pad, the
macros and the sinks:

- a trunk of ``sg13g2_buf_16`` from the core clock pad up the column gap
  to the tap at y = 1,000 um, and three branches from the tap (west,
  east, and north by way of the gap), with a rule of double width and
  spacing on Metal4 and Metal5
- leaves under each branch, behind every clock gate and behind every
  clock multiplexer, built and balanced by the tree builder with the
  trunk and branches held
- the SRAM clock pins connected after the leaves, each SRAM through its
  own buffer, delayed to lead the registers by 0.20, 0.25 or 0.30 ns by
  macro
- the clock multiplexers' core inputs fed from the tap and delayed to the
  capture-mode depth
- the ports' registers on leaves of their own, delayed to the registers'
  mean

It was reached in six steps, each a trial on the P4 placement against the
stock tree on the same placement (T0):

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Tree
     - Result
   * - T0
     - stock, one call to the tree builder
     - the comparison
   * - T1
     - trunk and branches, and the builder given only the nets below
       them (``-clk_nets``); gates, SRAMs and multiplexers fed from the
       tap and delayed to their targets by our own script
     - the builder balances each listed net alone, so the registers
       behind the largest gates came up to 1.3 ns after the others, and
       the script had to delay everything else to match them; that held
       at the slow corner, but at the fast one the gates' long feeds from
       the tap ran late (0.34 ns between a window register and its scan
       neighbour), hold failed after routing (-0.039 ns) and 2,835 hold
       buffers were needed
   * - T2
     - as T1, with gates fed from the nearest branch net
     - the reference rose to 3.34 ns, set by a clock multiplexer's
       feed, and routed hold failed (-0.117 ns)
   * - T3
     - as T1, with the multiplexers kept out of the reference
     - hold after routing was met only by the routed ECO, with 4,257
       hold buffers (5.07%), all but 900 in the window buffer
   * - T4
     - as T3, each gate fed by its own buffer at the tap and a buffered
       path
     - skew rose to 0.50 ns and the falling-edge registers came 3.54 ns
       after the pad, over the limit
   * - T5
     - trunk and branches held, and the builder run from the pad over
       everything below them, gates and multiplexers included
     - balanced, with the SRAMs balanced too (leads of 0 to 0.13 ns)
   * - T6
     - T5 with the SRAM clock pins connected after the leaves and delayed
       to their leads
     - kept

.. list-table::
   :header-rows: 1

   * -
     - T0 stock
     - T3
     - T5
     - T6
   * - core insertion, slow (ns)
     - 1.60 to 2.12
     - 2.06 to 2.48
     - 2.02 to 2.34
     - 2.02 to 2.51
   * - core skew, slow and fast (ns)
     - 0.519, 0.267
     - 0.420, 0.267
     - 0.316, 0.181
     - 0.494, 0.249
   * - clock buffers and their area (um2)
     - 1,195, 22,929
     - 1,517, 34,267
     - 1,246, 23,950
     - 1,304, 24,442
   * - routed clock wire (um)
     - 216,283
     - 240,720
     - 221,031
     - 220,267
   * - setup at global route, func slow (ns)
     - +0.922
     - +0.306
     - +0.907
     - +0.705
   * - routed setup, func slow (ns)
     - +1.087
     - +0.242
     - +0.983
     - +0.659
   * - routed hold, worst scene (ns)
     - +0.095 after 214 ECO buffers
     - +0.121 after 1,892 ECO buffers
     - +0.064
     - +0.073 after 184 ECO buffers
   * - hold buffers (share of cell area)
     - 960
     - 4,257 (5.07%)
     - 1,085 (1.84%)
     - 1,101

T6 spends 0.2 ns more insertion than the stock tree and 109 more clock
buffers, and keeps its skew among registers at the 0.3 ns that the plan
aims for, with the SRAM pins early by their leads. The worst setup path
of the flow's own report in every trial is an ADC pad's scan input to the
first register of a chain, in function mode under the 10 ns crossing
bound, whose hold buffers for the shift mode grow with the clock's
insertion at the fast corner. Sign-off times it the same way.

Routed ECO and hold
-------------------

The routed ECO stage now repairs hold on OpenROAD's extraction of the
routed DEF whenever a scene is under +0.05 ns, up to that slack, and
writes every scene's worst hold before and after
(``reports/5_4_eco_hold_repair.rpt``).

Sign-off
--------

Run 1 is ``make -j 8 signoff`` on the kept tree and placement, from the
floorplan on (the floorplan's settings had changed), at 448e4d4. It ended
with SIGNOFF PASS, 29 checks, and every project check passed:

::

   SIGNOFF PASS sarod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS clocks: insertion of core_clk at most 3.5 ns, skew at most 0.6 ns in 4 domains at 2 corners
   PASS hold_buffers: 1101 cells, 12688 um2 of 736267 um2 (1.72%, limit 8.0%)
   PASS scan_chains (flops per chain 760 760 759 759 759 759 759 759, 0 inverting links)
   SCAN FLUSH PASS: 8 chains, 1840 cycles at 40 ns
   PASS leads (80 leads, not connected: 14 17 19 34 37 39 51 61 63 64 66 67)

The routed ECO found hold under its floor at the fast corner (+0.030 ns in
OpenROAD's extraction), put in 184 buffers and left +0.099 ns. Sign-off
read +0.025 ns on a ring SRAM's data input, which OpenROAD's extraction
read at +0.073 ns or better: sign-off extracts the fast corner with less
wire capacitance than the nominal extraction that the flow uses for both
corners, and the data wire to the far ring macros is long.

Run 2 raised the ECO's floor to 0.1 ns. The ECO put in 1,078 buffers and
left +0.128 ns in its own view, but sign-off read +0.014 ns on the same
path, which the ECO had not touched, and the extra buffers moved wires
near it. The floor went back to 0.05 ns, and the release (run 11) is run
1's layout. The next step is to time the ECO's fast corner on parasitics
scaled as sign-off scales them.

.. list-table::
   :header-rows: 1

   * -
     - run 09 run 4 (stock tree)
     - run 10 run 1 (kept)
     - run 10 run 2 (floor 0.1 ns)
   * - setup, worst scene (ns)
     - +0.774
     - +0.552
     - +0.552
   * - hold, worst scene (ns)
     - +0.050
     - +0.025
     - +0.014
   * - core insertion, slow (ns)
     - 1.76 to 2.21
     - 2.02 to 2.51
     - not read
   * - core skew, slow and fast (ns)
     - 0.447, 0.256
     - 0.494, 0.249
     - not read
   * - ``res_clk`` data less clock, slow (ns)
     - -1.892 to -0.037
     - -0.611 to +0.356
     - not read
   * - ``phase_clk`` data less clock, slow (ns)
     - -0.966 to +0.188
     - -0.831 to +0.279
     - not read
   * - hold buffers
     - 926 (1.50%)
     - 1,101 (1.72%)
     - 1,995
   * - clock buffers, area (um2)
     - 1,246, 25,013
     - 1,304, 24,442
     - not read
   * - routed clock wire (um)
     - 223,645
     - 220,267
     - not read
   * - static IR drop
     - 0.20% (2.1 mV)
     - 0.25% (2.7 mV)
     - 0.25% (2.7 mV)
   * - sign-off
     - PASS, 29 checks
     - PASS, 29 checks
     - PASS, 29 checks

Routed, the SRAM clock pins lead the core registers' mean insertion by
0.12 to 0.33 ns at the slow corner and 0.05 to 0.18 ns at the fast one
(``u_tpl1`` least, ``u_ring0`` most), against the 0.20 to 0.30 ns set at
the tree on the placement's estimates.

The ports now leave the core together: the data of ``res_`` change between
0.61 ns before and 0.36 ns after the forwarded clock at the pads (slow
corner), against 1.89 ns before in run 09, where the ``res_clk`` register
stood 2.1 mm from its pad.

Worst paths at sign-off
~~~~~~~~~~~~~~~~~~~~~~~

From ``make worst-paths`` on run 1 (``scripts/worst_paths.py``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ns)
     - Corner
     - Path group
     - Start point
     - End point
     - Limited by
   * - func
     - setup
     - +0.552
     - slow_1p08V_125C
     - path delay
     - ``adc_a_data[1]``
     - ``u_core.u_fit_unit.first_value[2]$_DFF_PN0_``
     - register SCD (setup time 0.33 ns), input delay 4.00 ns, max delay 10.00 ns, 10 stages in 5.11 ns, largest hold11136 (sg13g2_dlygate4sd3_1) 0.94 ns
   * - func
     - setup
     - +0.633
     - slow_1p08V_125C
     - path delay
     - ``adc_a_data[2]``
     - ``u_core.u_regs.count_high[18]$_DFFE_PN0P_``
     - register SCD (setup time 0.33 ns), input delay 4.00 ns, max delay 10.00 ns, 11 stages in 5.03 ns, largest pad_adc_a_data_2 (sg13g2_IOPadIn) 0.93 ns
   * - func
     - setup
     - +0.637
     - slow_1p08V_125C
     - path delay
     - ``adc_a_data[7]``
     - ``u_core.u_win.history[1][45]$_DFF_PN0_``
     - register SCD (setup time 0.44 ns), input delay 4.00 ns, max delay 10.00 ns, 10 stages in 4.92 ns, largest pad_adc_a_data_7 (sg13g2_IOPadIn) 0.88 ns
   * - func
     - hold
     - +0.025
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[3]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring1.u_sram``
     - SRAM pin A_DIN[3] (hold time 0.37 ns), 4 stages in 0.42 ns, largest hold11578 (sg13g2_dlygate4sd2_1) 0.12 ns, clock skew +0.02 ns
   * - func
     - hold
     - +0.070
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[11]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring3.u_sram``
     - SRAM pin A_DIN[11] (hold time 0.39 ns), 6 stages in 0.43 ns, largest u_core.u_ring_wr.ring_wdata[11]$_DFF_PN0_ (sg13g2_sdfrbpq_1) 0.13 ns, clock skew -0.00 ns
   * - func
     - hold
     - +0.076
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[3]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring0.u_sram``
     - SRAM pin A_DIN[3] (hold time 0.37 ns), 4 stages in 0.42 ns, largest hold11578 (sg13g2_dlygate4sd2_1) 0.12 ns, clock skew -0.03 ns
   * - shift
     - setup
     - +6.832
     - slow_1p08V_125C
     - core_clk
     - ``adc_a_data[6]``
     - ``u_core.u_adc_a.even_word[6]$_DFF_NN0_``
     - register D (setup time 0.35 ns), input delay 10.00 ns, 11 stages in 5.45 ns, largest hold11112 (sg13g2_dlygate4sd3_1) 0.87 ns, capture clock latency 2.94 ns
   * - shift
     - setup
     - +7.173
     - slow_1p08V_125C
     - core_clk
     - ``adc_a_data[0]``
     - ``u_core.u_adc_a.even_word[0]$_DFF_NN0_``
     - register D (setup time 0.35 ns), input delay 10.00 ns, 13 stages in 5.11 ns, largest hold11181 (sg13g2_dlygate4sd3_1) 1.11 ns, capture clock latency 2.94 ns
   * - shift
     - setup
     - +7.228
     - slow_1p08V_125C
     - core_clk
     - ``adc_a_data[5]``
     - ``u_core.u_adc_a.even_word[5]$_DFF_NN0_``
     - register D (setup time 0.35 ns), input delay 10.00 ns, 9 stages in 5.06 ns, largest hold11111 (sg13g2_dlygate4sd3_1) 0.87 ns, capture clock latency 2.94 ns
   * - shift
     - hold
     - +0.025
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[3]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring1.u_sram``
     - SRAM pin A_DIN[3] (hold time 0.37 ns), 4 stages in 0.42 ns, largest hold11578 (sg13g2_dlygate4sd2_1) 0.12 ns, clock skew +0.02 ns
   * - shift
     - hold
     - +0.070
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[11]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring3.u_sram``
     - SRAM pin A_DIN[11] (hold time 0.39 ns), 6 stages in 0.43 ns, largest u_core.u_ring_wr.ring_wdata[11]$_DFF_PN0_ (sg13g2_sdfrbpq_1) 0.13 ns, clock skew -0.00 ns
   * - shift
     - hold
     - +0.076
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[3]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring0.u_sram``
     - SRAM pin A_DIN[3] (hold time 0.37 ns), 4 stages in 0.42 ns, largest hold11578 (sg13g2_dlygate4sd2_1) 0.12 ns, clock skew -0.03 ns
   * - capture
     - setup
     - +3.457
     - slow_1p08V_125C
     - path delay
     - ``rst_n``
     - ``u_core.u_fit_unit.second_product[23]$_DFF_PN0_``
     - recovery check at RESET_B (recovery time 0.31 ns), max delay 10.00 ns, 34 stages in 6.24 ns, largest rebuffer6042 (sg13g2_buf_1) 0.37 ns
   * - capture
     - setup
     - +3.457
     - slow_1p08V_125C
     - path delay
     - ``rst_n``
     - ``u_core.u_fit_unit.second_product[24]$_DFF_PN0_``
     - recovery check at RESET_B (recovery time 0.31 ns), max delay 10.00 ns, 34 stages in 6.24 ns, largest rebuffer6042 (sg13g2_buf_1) 0.37 ns
   * - capture
     - setup
     - +3.457
     - slow_1p08V_125C
     - path delay
     - ``rst_n``
     - ``u_core.u_fit_unit.first_product[30]$_DFF_PN0_``
     - recovery check at RESET_B (recovery time 0.31 ns), max delay 10.00 ns, 34 stages in 6.24 ns, largest rebuffer6042 (sg13g2_buf_1) 0.37 ns
   * - capture
     - hold
     - +0.025
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[3]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring1.u_sram``
     - SRAM pin A_DIN[3] (hold time 0.37 ns), 4 stages in 0.42 ns, largest hold11578 (sg13g2_dlygate4sd2_1) 0.12 ns, clock skew +0.02 ns
   * - capture
     - hold
     - +0.070
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[11]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring3.u_sram``
     - SRAM pin A_DIN[11] (hold time 0.39 ns), 6 stages in 0.43 ns, largest u_core.u_ring_wr.ring_wdata[11]$_DFF_PN0_ (sg13g2_sdfrbpq_1) 0.13 ns, clock skew -0.00 ns
   * - capture
     - hold
     - +0.076
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_ring_wr.ring_wdata[3]$_DFF_PN0_``
     - ``u_core.u_mem.u_ring0.u_sram``
     - SRAM pin A_DIN[3] (hold time 0.37 ns), 4 stages in 0.42 ns, largest hold11578 (sg13g2_dlygate4sd2_1) 0.12 ns, clock skew -0.03 ns

In ``func`` setup is held by the ADC pads' scan inputs to the first
register of a chain, timed under the 10 ns bound of the ADC crossing: the
path carries about 3 ns of hold buffers that shift mode needs at the fast
corner, where the input delay is 0. The memory block's host read path
(from ``spi_bridge``'s address register to ``host_rdata``), which set run
09's setup at +0.774 ns, now has +0.969 ns. Hold
in every mode is set by ``ring_writer``'s data register into the ring
SRAMs' ``A_DIN`` at the fast corner: 0.42 ns of data path against the
SRAM's 0.37 ns hold time, with the SRAM clock early by 0.3 ns at the slow
corner and about 0.13 ns at the fast one. ``shift`` setup is held by the
ADC inputs into the falling-edge capture registers, behind the same hold
buffers, and ``capture`` setup by ``rst_n`` through the reset tree to the
fitter's registers under its 10 ns bound.

Not checked
-----------

- The trials of the unit regions ran with a version of
  ``flow/regions.tcl`` that also held units. It is not kept, and the
  regions are described above.
- Run 2's clock figures were not read, since its layout was not kept.
- Timing across the fast corner's scaled parasitics in the flow itself was
  not tried.
