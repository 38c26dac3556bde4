Sign-off at RTL freeze
======================

Each run below is ``make -j 8 signoff`` from an empty build folder or from
the stage that changed, with the whole sign-off command and the project's
checks of the routed design. The RTL is the same in all of them (last
changed in a5078a1).

Run 1: a clean build at c1e88fd
-------------------------------

Synthesis gave 34,581 logic cells and 568,349 um2, and the floorplan the
same 2,037.6 um core and 2,764 um die as run 01. The flow reached GDS in
about 10 minutes, the command took 31.

::

   OPEN  gatesim      10 of 20 items passed, 1422 s
           fail final/test=workload: fails from seed1, seed3, ones: BENCH FAIL
           workload at 2956.8 ns: ID in the first frame after reset (0x0)
   OPEN  electrical   0 of 1 items passed, 1192 s
           error run: [[timing.macro_pin]] IO_BOND_pad_res_*/pad matches no
           macro or pad pin (INSTANCE/PIN)

Every other check passed: slack (setup +1.136 ns, hold +0.042 ns), DRC,
LVS, antennas, IR drop, crossings, equivalence, bench, coverage and
mutants.

- Gate simulation. The bench's check that MISO stays low between frames
  waited on ``spi_cs_n`` from time 0, and the simulator then dropped chip
  select's first rise at 1 ps on the netlists, so the SPI slave's started
  flag kept its power-on 1. The check is now armed after three core
  periods. The bench was changed while this run was going, so the
  synthesized netlist's runs were built with the new bench and passed,
  and the routed netlist's with the old one and failed. A separate
  ``--only gatesim`` run at 9c975c0 passed 20 of 20.
- Output slew. The bond pads have no Liberty, so they cannot be listed as
  macro pins. The limit of 2.5 ns was the project's own transition limit
  for the whole design, and the 16 mA output pad into the 10 pF board
  load gives 3.75 ns at the slow corner, so the limit could not be met by
  any output pad of the kit. The SDC now sets 4.0 ns for the design, and
  every core cell pin keeps its Liberty limit of 2.507 ns, which the timer
  applies beside it. With that, ``--only electrical,sdc`` on the same
  layout left 2 core pins over:

::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst u_core.u_mem._1404_/C
   2.576 ns (at most 2.507), u_core.u_mem._1402_/Y 2.57 ns (at most 2.507)

Run 2: frozen outline and 25% slew margin, at b9e5056
-----------------------------------------------------

The core is now fixed at 539 rows, the outline that the 52% rule gave for
this RTL. Repair kept 25% of the slew limit in hand instead of 15%.

::

   OPEN  electrical   25 of 28 items passed, 710 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst
           u_core.u_mem._1688_/B 2.578 ns (at most 2.507),
           u_core.u_mem._1685_/Y 2.575 ns (at most 2.507)
   SIGNOFF OPEN sarod (not signed off): 28 passed; open: electrical

The same fault on the same kind of net. The driver is an ``a22oi_1`` north
of the template and fit SRAMs of column A and the load 480 um south, below
the fit SRAM. The wire crosses both SRAMs above Metal4 and was 1.35 mm
long after detailed routing, 450 um of it on TopMetal1 and 890 um on
Metal5, with a detour of 400 um to the west. Its slew read:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Slew at the load (ns)
   * - placement estimate
     - 1.21
   * - OpenROAD's extraction of the routed wires
     - 2.30
   * - sign-off, slow corner (1.12 times the capacitance)
     - 2.58

No repair before detailed routing saw the routed length, so a larger
margin could not help. The 25% margin stays, and cost the worst setup
slack 0.36 ns (from +1.136 to +0.776 ns). An ECO stage now runs after
detailed routing (``flow/eco.tcl``). OpenROAD extracts the routed
wires, the router reads that SPEF and runs ``repair_design`` with the same
margins, and then routes the changed nets again. The router's own
extraction was tried for this first and is not used: it reads the pad
nets as 1.5 pF (see run 06), which gave false setup and hold misses of up
to 3.7 ns, and its hold repair put in 1,608 buffers.

Run 3: with the ECO stage, at 3493810
-------------------------------------

The ECO found 6 slew and 513 capacitance faults within the margins, and
resized 5 cells and put in 5 buffers on 5 nets. The 512 capacitance
faults at the SRAMs' ``A_DOUT`` pins are within the pins' limit but not
within 15% of it, and no repair can move them. The router ended with 0
violations, 0 antenna faults and 0 wiring faults. The stages from the ECO
on took under 2 minutes.

::

   FAIL  electrical   28 of 29 items passed, 760 s
           fail pending/*: nothing fails under the pending row
           sarod:electrical: remove the row
   SIGNOFF FAIL sarod (not signed off): 28 passed; failed: electrical

Every check passed, and the only fault left was the stale pending row.

Run 4: the release candidate, at 6f3681f
----------------------------------------

The pending row is removed, and the bench has two new sweeps that catch
two more mutants (see the testbench notes). The layout is that of run 3.

``make -j 8 signoff`` reran only the command and the project's checks. The
command took 28 minutes.

::

   PASS  electrical   28 of 28 items passed, 1181 s
   PASS  slack        57 of 57 items passed, 1181 s
   PASS  gatesim      20 of 20 items passed, 1647 s
   PASS  mutants      2 of 2 items passed, 1699 s
   PASS  drc          3 of 3 items passed, 1395 s
   PASS  lvs          26 of 26 items passed, 1376 s
   SIGNOFF PASS sarod: 29 passed; not applicable: frozen, rebuilt, levels,
   faults, record

The mutant check caught 27 of 30 in all modules and 19 of 20 in control
logic (16 of 20 before the new sweeps). Coverage was 99.6% of lines and
99.4% of branches. The project's checks of the routed design all passed,
and each failed on its bad input:

::

   PASS utilization (core 2037.60 x 2037.42 um, starting utilization 52.0%)
   PASS scan_chains (flops per chain 760 760 759 759 759 759 759 759, 0 inverting links)
   PASS gds_keepout: no cell, fill or wire of its own in the keep-out
   PASS clocks: insertion of core_clk at most 3.5 ns, skew at most 0.6 ns in 4 domains at 2 corners
   PASS hold_buffers: 926 cells, 10968 um2 of 732892 um2 (1.50%, limit 8.0%)
   RESET X PASS: 7 outputs known for 400 core cycles from 20 cycles after reset release, 8 lanes
   SCAN FLUSH PASS: 8 chains, 1840 cycles at 40 ns

The clock report of this run is ``runs/clock_report.rst``.

Release bars
------------

``signoff run signoff/sarod.toml --release -j 8`` at b893bb6, on the
layout of run 4, took 29 minutes:

::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod: 30 passed; not applicable: frozen, rebuilt, levels,
   faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08, run 4
     - Run 2
     - Run 4
   * - setup slack, worst scene (sign-off)
     - +1.136 ns
     - +0.776 ns
     - +0.774 ns
   * - hold slack, worst scene (sign-off)
     - +0.042 ns
     - +0.050 ns
     - +0.050 ns
   * - core pins over a slew limit
     - 0 (2.5 ns design limit)
     - 2
     - 0
   * - sign-off verdict
     - FAIL
     - OPEN
     - PASS
   * - standard-cell area
     - 729,989 um2
     - 732,843 um2
     - 732,892 um2
   * - hold buffers
     - 775 (1.30%)
     - 926 (1.50%)
     - 926 (1.50%)
   * - power, IR drop
     - 19.2 mW, 0.18%
     - 19.5 mW, 0.20% (2.1 mV)
     - 19.5 mW, 0.20% (2.1 mV)
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean

Worst paths at sign-off
-----------------------

The table below holds the three worst setup and the three worst hold paths
of each mode over the three corners, from the timing reports of run 4. It
is written by ``make worst-paths``. Skew is the capture clock's latency less
the launch clock's, so a negative skew costs setup and a positive one costs
hold. Stages are the drivers of the data path.

- ``func``. Setup is limited by the host read path of the memory block,
  from the SPI bridge's command address to ``host_rdata``. Its gates sit
  in the channels between the ring SRAMs of column B, and the path runs
  730 um north over two of them and then about 670 um west and 460 um
  south to the register. Two ``buf_1`` drivers and an ``a221oi_1`` on
  loads of 78 to 216 fF take 3.4 ns of its 8.5 ns, at slews of up to 1.6
  ns, and the clock costs another 0.31 ns. The next two paths are the
  fitter's second multiply, 35 stages of logic. Hold is limited by the
  SRAMs' own hold times at the fast corner (0.39 ns at ``A_DIN``, 0.32 ns
  at ``A_BIST_ADDR``), which the short paths from their registers meet
  with 0.05 to 0.06 ns to spare, although each already carries a hold
  buffer.
- ``shift``. Setup is limited by the ADC data inputs into the
  falling-edge registers of the DDR capture. The shift constraints time
  them against the core clock with a 10 ns input delay, so they have half
  of the 40 ns period. The hold buffers on these inputs (five
  ``dlygate4sd3_1`` on ``adc_a_data[2]``) add about 3.5 ns, and 6.9 ns are
  left. Hold is the same register-to-SRAM paths as in ``func``, because
  the core clock tree is the same and hold does not depend on the period.
- ``capture``. Setup is limited by the asynchronous reset, whose 10 ns
  maximum delay from ``rst_n`` reaches the recovery check of the ADC
  alignment registers through 22 stages in 5.2 ns. Hold is again the
  register-to-SRAM paths.

.. generated by scripts/worst_paths.py from build/signoff/sarod/timing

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
     - +0.774
     - slow_1p08V_125C
     - core_clk
     - ``u_core.u_bridge.cmd_addr[11]$_DFFE_PN0P_``
     - ``u_core.u_mem.host_rdata[27]$_DFF_PN0_``
     - register D (setup time 0.39 ns), 15 stages in 8.48 ns, largest rebuffer5638 (sg13g2_buf_1) 1.20 ns, clock skew -0.31 ns
   * - func
     - setup
     - +1.009
     - slow_1p08V_125C
     - core_clk
     - ``u_core.u_fit_unit.second_value[11]$_DFF_PN0_``
     - ``u_core.u_fit_unit.second_high[29]$_DFF_PN0_``
     - register D (setup time 0.41 ns), 34 stages in 8.23 ns, largest u_core.u_fit_unit._12651_ (sg13g2_xor2_1) 1.31 ns, clock skew -0.31 ns
   * - func
     - setup
     - +1.010
     - slow_1p08V_125C
     - core_clk
     - ``u_core.u_fit_unit.second_value[11]$_DFF_PN0_``
     - ``u_core.u_fit_unit.second_high[28]$_DFF_PN0_``
     - register D (setup time 0.34 ns), 34 stages in 8.30 ns, largest u_core.u_fit_unit._12651_ (sg13g2_xor2_1) 1.31 ns, clock skew -0.31 ns
   * - func
     - hold
     - +0.050
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_mem.buffer_data[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_tpl1.u_sram``
     - SRAM pin A_DIN[2] (hold time 0.39 ns), 5 stages in 0.40 ns, largest u_core.u_mem.buffer_data[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.13 ns, clock skew -0.02 ns
   * - func
     - hold
     - +0.056
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_bist.bist_addr[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_ring0.u_sram``
     - SRAM pin A_BIST_ADDR[2] (hold time 0.32 ns), 5 stages in 0.37 ns, largest u_core.u_bist.bist_addr[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.14 ns, clock skew +0.03 ns
   * - func
     - hold
     - +0.060
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_bist.bist_addr[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_ring1.u_sram``
     - SRAM pin A_BIST_ADDR[2] (hold time 0.32 ns), 5 stages in 0.38 ns, largest u_core.u_bist.bist_addr[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.14 ns, clock skew +0.03 ns
   * - shift
     - setup
     - +6.948
     - slow_1p08V_125C
     - core_clk
     - ``adc_a_data[2]``
     - ``u_core.u_adc_a.even_word[2]$_DFF_NN0_``
     - register D (setup time 0.34 ns), input delay 10.00 ns, 11 stages in 5.05 ns, largest hold11005 (sg13g2_dlygate4sd3_1) 0.88 ns, capture clock latency 2.64 ns
   * - shift
     - setup
     - +7.456
     - slow_1p08V_125C
     - core_clk
     - ``adc_a_data[0]``
     - ``u_core.u_adc_a.even_word[0]$_DFF_NN0_``
     - register D (setup time 0.34 ns), input delay 10.00 ns, 11 stages in 4.54 ns, largest hold11007 (sg13g2_dlygate4sd3_1) 0.93 ns, capture clock latency 2.64 ns
   * - shift
     - setup
     - +7.657
     - slow_1p08V_125C
     - core_clk
     - ``adc_b_data[5]``
     - ``u_core.u_adc_b.even_word[5]$_DFF_NN0_``
     - register D (setup time 0.36 ns), input delay 10.00 ns, 7 stages in 4.34 ns, largest pad_adc_b_data_5 (sg13g2_IOPadIn) 0.82 ns, capture clock latency 2.66 ns
   * - shift
     - hold
     - +0.050
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_mem.buffer_data[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_tpl1.u_sram``
     - SRAM pin A_DIN[2] (hold time 0.39 ns), 5 stages in 0.40 ns, largest u_core.u_mem.buffer_data[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.13 ns, clock skew -0.02 ns
   * - shift
     - hold
     - +0.056
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_bist.bist_addr[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_ring0.u_sram``
     - SRAM pin A_BIST_ADDR[2] (hold time 0.32 ns), 5 stages in 0.37 ns, largest u_core.u_bist.bist_addr[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.14 ns, clock skew +0.03 ns
   * - shift
     - hold
     - +0.060
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_bist.bist_addr[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_ring1.u_sram``
     - SRAM pin A_BIST_ADDR[2] (hold time 0.32 ns), 5 stages in 0.38 ns, largest u_core.u_bist.bist_addr[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.14 ns, clock skew +0.03 ns
   * - capture
     - setup
     - +4.466
     - slow_1p08V_125C
     - path delay
     - ``rst_n``
     - ``u_core.u_align.pair_data[32]$_DFFE_PN0P_``
     - recovery check at RESET_B (recovery time 0.32 ns), max delay 10.00 ns, 22 stages in 5.21 ns, largest rebuffer3932 (sg13g2_buf_1) 0.44 ns
   * - capture
     - setup
     - +4.466
     - slow_1p08V_125C
     - path delay
     - ``rst_n``
     - ``u_core.u_align.pair_data[33]$_DFFE_PN0P_``
     - recovery check at RESET_B (recovery time 0.32 ns), max delay 10.00 ns, 22 stages in 5.21 ns, largest rebuffer3932 (sg13g2_buf_1) 0.44 ns
   * - capture
     - setup
     - +4.466
     - slow_1p08V_125C
     - path delay
     - ``rst_n``
     - ``u_core.u_align.pair_data[44]$_DFFE_PN0P_``
     - recovery check at RESET_B (recovery time 0.32 ns), max delay 10.00 ns, 22 stages in 5.21 ns, largest rebuffer3932 (sg13g2_buf_1) 0.44 ns
   * - capture
     - hold
     - +0.050
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_mem.buffer_data[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_tpl1.u_sram``
     - SRAM pin A_DIN[2] (hold time 0.39 ns), 5 stages in 0.40 ns, largest u_core.u_mem.buffer_data[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.13 ns, clock skew -0.02 ns
   * - capture
     - hold
     - +0.056
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_bist.bist_addr[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_ring0.u_sram``
     - SRAM pin A_BIST_ADDR[2] (hold time 0.32 ns), 5 stages in 0.37 ns, largest u_core.u_bist.bist_addr[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.14 ns, clock skew +0.03 ns
   * - capture
     - hold
     - +0.060
     - fast_1p32V_m40C
     - core_clk
     - ``u_core.u_bist.bist_addr[2]$_DFFE_PN0P_``
     - ``u_core.u_mem.u_ring1.u_sram``
     - SRAM pin A_BIST_ADDR[2] (hold time 0.32 ns), 5 stages in 0.38 ns, largest u_core.u_bist.bist_addr[2]$_DFFE_PN0P_ (sg13g2_sdfrbpq_1) 0.14 ns, clock skew +0.03 ns

Not checked
-----------

- Hold at the fast corner is 0.05 ns at sign-off, against the 0.1 ns that
  repair aims for. The ECO stage repairs no hold.
- The 512 SRAM output pins within 15% of their capacitance limit.
