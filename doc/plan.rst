Sarod-BPM plan
==============

Sarod-BPM measures every bunch on a four-electrode stripline pickup. It
gives the bunch's sub-sample arrival phase, each electrode's amplitude and
baseline, and an 8-bit code for the board's sampling-clock delay line. Two
dual-channel 12-bit ADCs deliver the electrode signals at 50 MSPS on
source-synchronous DDR buses, and the core runs at 100 MHz, twice the
sample rate. The chip is built in IHP SG13G2 with 68 pads in an 80-lead
QFP and eight single-port SRAMs. Synthesis gives 34,637 cells at 8 lanes,
and 42,139 cells stand in the routed core once scan, the clock tree and
repair are in (run 09).

We build it flat as one sign-off level, ``sarod``. The top module
``sarod_chip`` holds the pad ring and the core module ``sarod_core``. The
only unit that is hard to time is the correlator, and it sits between its
own two macros. A partition would add abstracts, boundary antennas and a
split IR budget and would save no run time.

What is seen at the pins and over SPI is specified in *Sarod-BPM
interface*. The figures below are estimates from the kit's LEF and
Liberty views until a run in ``runs/`` replaces them.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 46 16 10

   * - Unit (instance)
     - Job
     - Clock
     - Planned cells
   * - ``adc_capture`` (``u_adc_a``, ``u_adc_b``)
     - DDR capture at the pads, 8-deep Gray-pointer FIFO into the core
     - ``adc_a_clk``, ``adc_b_clk``, ``core_clk``
     - 1,200
   * - ``sample_align`` (``u_align``)
     - start timestamps, A to B offset, pairing, delay of 0 to 3 samples
       per ADC
     - ``core_clk``
     - 400
   * - ``window_buffer`` (``u_win``)
     - sample history, 4 x 16 window, sum and full-scale flags, rotating
       read for the correlator and fitter
     - ``core_clk``
     - 3,500
   * - ``bunch_control`` (``u_bunch``)
     - trigger synchronizer, acceptance, drop and overrun events, drain,
       resync sequence, bunch number
     - ``core_clk``
     - 400
   * - ``correlator`` (``u_corr``) with ``LANES`` x ``corr_lane``
     - template addressing, set select, multiply-accumulate
     - ``core_clk``
     - 7,500
   * - ``peak_pick`` (``u_corr.u_peak``)
     - group maximum and running maximum
     - ``core_clk``
     - 600
   * - ``fitter`` (``u_fit_unit``)
     - template read-back, four multiply-accumulates, normalization,
       amplitude and baseline
     - ``core_clk``
     - 5,000
   * - ``phase_servo`` (``u_servo``)
     - PI update, saturation, hold on invalid bunches
     - ``core_clk``
     - 900
   * - ``result_tx``, ``phase_tx``
     - 50 MHz forwarded-clock output ports
     - ``core_clk``
     - 400
   * - ``ring_writer``, ``result_writer``
     - post-mortem ring with freeze, last 256 results
     - ``core_clk``
     - 450
   * - ``spi_slave`` (``u_spi``)
     - frame, shift register, MISO launch
     - ``spi_sck``
     - 400
   * - ``spi_bridge``, ``reg_file``
     - toggle handshake into the core, registers and counters
     - ``core_clk``
     - 1,800
   * - ``mem_access`` (``u_mem``)
     - SRAM wrappers, per-macro selection between function, SPI and BIST
     - ``core_clk``
     - 1,500
   * - ``mbist`` (``u_bist``)
     - March C- on the BIST ports, each macro to its own depth
     - ``core_clk``
     - 2,000
   * - ``clock_reset`` (``u_clk``)
     - test clock muxes, reset synchronizers, test bypass
     - all
     - 50
   * - total
     -
     -
     - 26,100

Planned cells are synthesized cells before scan replacement, the clock
tree and repair. The specification estimates about 32,000 cells for the
chip. The planned size is now the synthesized count at 8 lanes, 34,637
cells (run 09), 8% above that estimate. The locked limit of 64,000 cells is
a ceiling at twice the estimate, because synthesis settings alone move the
count by half. About a quarter of them are flip-flops. With 6,500
flip-flops at 52.6 um2 (``sg13g2_dfrbp_1``) and 19,600 other cells at
about 11 um2, the planned cell area is 0.55 mm2.

Kit cells appear only in the pad instances of ``sarod_chip`` and inside the
wrappers ``sram_256x64``, ``sram_512x64``, ``sram_1024x64``,
``clock_gate`` (``sg13g2_slgcp_1``), ``clock_mux`` and ``sync_cell``.

.. list-table::
   :header-rows: 1
   :widths: 18 24 22 36

   * - Memory
     - Instances in ``u_mem``
     - Macro
     - Contents
   * - templates
     - ``u_tpl0``, ``u_tpl1``
     - 256x64
     - two sets, macro 0 lanes 0 to 3, macro 1 lanes 4 to 7
   * - fit constants
     - ``u_fit``
     - 512x64
     - c1, c2, c3 per set, phase and electrode
   * - post-mortem ring
     - ``u_ring0`` to ``u_ring3``
     - 1024x64
     - 256 windows of 16 words
   * - results
     - ``u_res``
     - 512x64
     - last 256 records of two words

All macros are ``RM_IHPSG13_1P_<depth>x64_c2_bm_bist``. Read data is
registered in the wrapper beside the macro, and ``A_DLY`` is tied high.

Core and die
------------

The core is square. Its starting utilization is 52%, counted as cell area
plus macro area over the core area less the 300 x 300 um keep-out:

   (A_cells + A_macros) / (S^2 - 90,000 um2) = 0.52

.. list-table::
   :header-rows: 1

   * - Macro
     - LEF size (um)
     - Count
     - Area (um2)
   * - 256x64
     - 784.48 x 118.78
     - 2
     - 186,361
   * - 512x64
     - 784.48 x 191.34
     - 2
     - 300,205
   * - 1024x64
     - 784.48 x 336.46
     - 4
     - 1,055,785
   * - total
     -
     - 8
     - 1,542,350

With the planned 0.55 mm2 of cells:

   S^2 = (550,000 + 1,542,350) / 0.52 + 90,000 = 4,113,751 um2, so
   S = 2,028.2 um

The macros then take 38% of the usable core. The side is recomputed from
each synthesis until RTL freeze and then fixed. The floorplan rounds it up
to the row and site grid.

.. list-table::
   :header-rows: 1

   * - Source
     - Cell area
     - Core side
     - Die side
   * - plan
     - 0.55 mm2
     - 2,028 um
     - 2,748 um
   * - first synthesis (run 01)
     - 0.569 mm2
     - 2,037.6 um
     - 2,764 um

Scan replacement (``sg13g2_sdfrbp_1``, 16.3 um2 larger than
``sg13g2_dfrbp_1``) adds about 0.106 mm2 for 6,500 flip-flops. The placed
utilization before the tree is therefore about 55%.

From the die edge inwards each side holds:

.. list-table::
   :header-rows: 1

   * - Element
     - Width (um)
   * - seal ring offset
     - 70
   * - bond pad (``bondpad_70x70``)
     - 70
   * - I/O cell
     - 180
   * - channel for the core power ring
     - 40
   * - per side
     - 360

The die is 2,028 + 2 x 360 = 2,748 um square (7.55 mm2). The seal ring is
drawn over the full die with the kit's seal ring script.

The pad row between the 180 um corner cells is 2,108 um long
(2,748 - 2 x (70 + 70 + 180)), and every I/O cell is 80 um wide.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 10 60

   * - Side
     - Pads
     - Pad width
     - Row used
     - Order from the west or south end
   * - West
     - 17
     - 1,360 um
     - 65%
     - ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``, then ``adc_a_data[11:0]``
       with ``adc_a_clk`` in the middle, in the north two-thirds
   * - North
     - 15
     - 1,200 um
     - 57%
     - ``adc_b_data[11:0]`` with ``adc_b_clk`` in the middle, in the west
       two-thirds, then ``IOVDD``, ``IOVSS``
   * - East
     - 19
     - 1,520 um
     - 72%
     - ``res_data[7:0]``, ``res_valid``, ``res_clk``, ``spi_sck``,
       ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``rst_n``, ``trigger``,
       ``freeze``, then ``VDD``, ``VSS`` nearest the keep-out
   * - South
     - 17
     - 1,360 um
     - 65%
     - ``phase_code[7:0]``, ``phase_strobe``, ``phase_clk`` in the west
       half, ``core_clk`` opposite the column gap, then ``scan_en``,
       ``test_mode``, ``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``

Every side has room for its pads with I/O fillers between them. The QFP has
20 leads a side, so 12 leads are unconnected. Outputs use
``sg13g2_IOPadOut16mA`` and inputs ``sg13g2_IOPadIn``.

Floorplan
---------

Every macro pin lies on the bottom edge of the LEF view (Metal2, y = 0).
We therefore place the macros in two columns of facing pairs. An R0 macro
has its pins facing down and an MX macro has them facing up, and each pair
shares the logic channel between them. No other orientation is used.
Coordinates are from the core's lower-left corner for a 2,028 um core.

Column A (x 200.00 to 984.48) carries the processing chain:

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - y from (um)
     - y to (um)
   * - template 0 (``u_tpl0``)
     - R0
     - 1,659.00
     - 1,777.78
   * - correlator channel, 400 um
     -
     - 1,259.00
     - 1,659.00
   * - template 1 (``u_tpl1``)
     - MX
     - 1,140.22
     - 1,259.00
   * - gap between back edges
     -
     - 1,120.34
     - 1,140.22
   * - fit constants (``u_fit``)
     - R0
     - 929.00
     - 1,120.34
   * - fitter channel, 280 um
     -
     - 649.00
     - 929.00
   * - results (``u_res``)
     - MX
     - 457.66
     - 649.00
   * - servo and ``phase_tx``
     -
     - 0
     - 457.66

Lanes 0 to 3 sit under template 0 and lanes 4 to 7 over template 1, so
each lane takes its 16 template bits from the nearer macro.

Column B (x 1,054.48 to 1,838.96) carries the ring as two facing pairs,
below the keep-out:

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - y from (um)
     - y to (um)
   * - ring 3 (``u_ring3``)
     - R0
     - 1,371.54
     - 1,708.00
   * - ring channel, 60 um
     -
     - 1,311.54
     - 1,371.54
   * - ring 2 (``u_ring2``)
     - MX
     - 975.08
     - 1,311.54
   * - gap between back edges
     -
     - 956.92
     - 975.08
   * - ring 1 (``u_ring1``)
     - R0
     - 620.46
     - 956.92
   * - ring channel, 60 um
     -
     - 560.46
     - 620.46
   * - ring 0 (``u_ring0``)
     - MX
     - 224.00
     - 560.46

The keep-out covers x and y from 1,728 to 2,028, so column B ends 20 um
below it. The rest of the core was planned as follows (run 10 replaced
this with the places measured, in Unit placement below):

- West strip (x 0 to 200): ADC A capture, ``sample_align`` and
  ``window_buffer``, beside the mouths of both column A channels.
- North strip (above y 1,777.78, west of the keep-out): ADC B capture.
- East strip (x 1,838.96 to the edge, below the keep-out): SPI, registers,
  ``result_tx`` and the asynchronous inputs.
- South (below the columns): servo, ``phase_tx`` and the clock root.
- Column gap (x 984.48 to 1,054.48): clock trunk and the ring write bus.

Each channel is sized so that its synthesized logic is at most 55% of its
area before scan, tree and repair. The estimate counts 52.6 um2 per
flip-flop and about 11 um2 per other cell. The channel's share of
``mem_access`` is its macros' read registers, write buffers and port
selection.

.. list-table::
   :header-rows: 1
   :widths: 14 14 28 10 10 10 7 7

   * - Channel
     - Area (um2)
     - Contents
     - Cells
     - Flip-flops
     - Logic (um2)
     - Density
     - With scan
   * - correlator
     - 313,792
     - correlator, ``peak_pick``, template ports
     - 8,500
     - 1,460
     - 154,200
     - 49%
     - 57%
   * - fitter
     - 219,654
     - ``fitter``, ``result_writer``, fit and results ports
     - 5,600
     - 1,000
     - 103,200
     - 47%
     - 54%
   * - each ring
     - 47,069
     - ports of two ring macros
     - 380
     - 130
     - 9,600
     - 20%
     - 25%
   * - correlator, first synthesis
     - 313,792
     - as above
     - 11,973
     - 1,291
     - 166,497
     - 53%
     - 60%
   * - fitter, first synthesis
     - 219,654
     - as above
     - 9,997
     - 859
     - 130,701
     - 60%
     - 66%

The first synthesis puts the fitter channel over the 55% rule if its
units were fenced there, so the first placement leaves every unit free and
the placer spreads the fitter into the correlator channel and the
correlator into the west strip. The densities it reached (correlator
channel 51.9%, fitter channel 55.1%, ring channels 59% and 68%) and the
global-route overflow map are in run 01 of ``runs/``.

Scan flops take the correlator channel to about 57% before the tree. If
the first placement shows that channel congested, template 0 moves up by
up to 50 um into the north strip to widen it.

Unit placement
~~~~~~~~~~~~~~

Run 10 held the units to the areas above with placement regions, each
channel widened into the strip beside it, and compared the lengths of the
main data flows with the free placement. The template bus grew by half,
the fitter's wires to its macros fourfold and the register file's outputs
fourfold, and setup fell by 4.7 ns. The correlator (185,463 um2 placed)
and the fitter (136,009 um2) need more than their channels hold at 55%,
and a register file in the east strip stretches its configuration
outputs across the core. The units are therefore placed freely, and only
the twenty registers that launch ``res_`` and ``phase_`` are held, each
within 40 um of the core edge that faces its own pad. Free, the
``res_clk`` toggle register stood 2.1 mm from its pad, drawn away by its
other loads in ``result_tx``.

The units' places as measured on the placed design of run 10
(``reports/3_place_density.rpt``):

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Unit
     - Area (um2)
     - Where it stands
   * - ``correlator``
     - 185,463
     - west strip beside the correlator channel (49%) and the channel
       (46%), under template 0 and over template 1
   * - ``fitter``
     - 136,009
     - south strip under column A (56%) and the west strip (27%), near
       the results macro and the south end of the west strip
   * - ``window_buffer``
     - 115,898
     - north strip (56%), the correlator channel's east end (26%) and the
       top of the column gap (17%)
   * - ``mem_access``
     - 61,055
     - beside each macro's pins: fitter channel, both ring channels
   * - ``reg_file``, ``spi_bridge``, ``spi_slave``
     - 43,926
     - fitter channel, by the centre of the core
   * - ``adc_capture`` A and B
     - 45,026
     - north strip, between the ADC A pads on the west side and the
       ADC B pads on the north side
   * - ``phase_servo``
     - 14,192
     - fitter channel
   * - ``result_tx``, ``phase_tx``
     - 12,149
     - south strip under column A; their launching registers at their
       pads on the east and south sides
   * - ``mbist``
     - 10,687
     - column gap and the channels of column A
   * - ``sample_align``
     - 7,640
     - north strip and the correlator channel
   * - ``ring_writer``
     - 6,490
     - column gap (66%) and the ring channels

The east strip and the south strip under column B stay almost empty
(0.6% and 0.0% of their rows).

Keep-out. The 300 x 300 um square at the northeast corner gets a placement
blockage and routing blockages on Metal1 to TopMetal1. Power stripes and
fill stop at its edge. Every 800 um density window that overlaps it must
still reach 25%, so the fill around it is denser.

Routing. Signals use Metal1 to Metal5 and TopMetal1. Macro bodies block
Metal1 to Metal4, so long low-rate buses cross them on Metal5 and
TopMetal1.

Power. A core ring on TopMetal1 and TopMetal2 in the 40 um channel is fed
by the three core supply pairs (west, east and south). Its VDD and VSS
rings are 10 um wide and 5 um apart in both parts, the space that the
kit's rule TM2.bR asks beside a TopMetal2 line wider than 5 um. A
TopMetal2 and TopMetal1 mesh covers the core. Metal5 stripes run over the macros and
cross their Metal4 supply pins, and Metal1 rails run under the cells.

The static drop limit is 3% of the slow corner's 1.08 V, which is 32.4 mV
on VDD and 32.4 mV on VSS. It is taken at the slow corner with the
workload run's activity, with current fed only at the supply pads. The
north edge has no core supply pad, so we expect the largest drop in the
north part of column A. That region also draws the most current, because
both template macros are read every correlator cycle. From the Liberty
read energy (42 pJ per 256x64 read at the slow corner), the two macros
average about 4.3 mW over a bunch. The rest of the power is taken from the
workload run.

Decoupling. The grid and the macros hold little charge, so we add the
kit's decap cells in the free rows. The workload draws 19.4 mW, of which
10.3 mW is in the pads, so the core takes 9.1 mW and at 1.2 V and 100 MHz
switches about 63 pF a cycle. To hold the core supply within 5% (60 mV)
over one 10 ns cycle from local charge alone takes
63 pF x 1.2 V / 0.06 V, about 1.3 nF. A simulation of the kit's cells at
1.2 V and the typical corner gives 35.5 fF for ``sg13g2_decap_8``
(12.7 um2) and 17.9 fF for ``sg13g2_decap_4`` (7.3 um2), so 1.3 nF takes
about 37,000 cells and 0.47 mm2, a quarter of the free rows. The rest
stays for the routed ECO's buffers and plain fill. The cells go in before
detailed routing, so that the router sees them, placed where the static
drop is largest first, and are locked. Sign-off judges static drop only,
so the decap's effect on dynamic drop is an estimate.

Latency and throughput
----------------------

The loop runs from the last window sample at its ADC pad to
``phase_strobe`` at its pad. The nominal count with 8 lanes is:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pad to DDR capture register
     - 1
   * - capture staging and FIFO write, one ADC clock
     - 2
   * - pointer synchronizer and FIFO read
     - 3
   * - pairing, window write and sum
     - 2
   * - correlator, 8 groups of 16 taps
     - 128
   * - correlator pipeline (SRAM read, operand register, two multiply
       stages, accumulate)
     - 5
   * - peak compare
     - 2
   * - validity
     - 1
   * - servo (error, gain products, saturation)
     - 3
   * - output register, wait for the forwarded clock edge, pad
     - 3
   * - total, against the limit of 180
     - 150

The pointer synchronizer, the ADC edge against the core edge, the later of
the two ADCs at pairing and the forwarded clock edge can each add a cycle
or two. We expect about 157 cycles in the worst case, 23 under the limit.
The fitter runs beside the servo and is outside the loop. It takes about
27 cycles after the peak, and its result goes to the results memory and
the ``res_`` port.

The window is single-buffered. After acceptance it fills for up to 16
samples (32 cycles with ``PRETRIGGER`` = 0), the last sample reaches the
window 8 cycles later, the correlator and peak take 135 cycles, and the
fitter's 16 rotations and pipeline about 20 more. The window is released
167 + 2 x (15 - ``PRETRIGGER``) cycles after acceptance, or one cycle more,
which is 189 cycles at the reset value and at most 198. With triggers every
250 cycles that leaves at least 52 cycles, and a trigger before the
release is dropped and counted as an overrun. A result record takes 32
cycles on the ``res_`` port and starts within 40 cycles of its strobe, so
it is sent before the next bunch's record. The template macros are busy
144 of every 250 cycles, which leaves the rest for SPI writes.

The testbench prints two figures that sign-off holds to the limits:

- ``FIGURE bunch_cycles N``, the mean spacing of completed bunches in the
  sustained run with triggers every 250 cycles and none dropped (at most
  250)
- ``FIGURE loop_cycles N``, the worst loop time in core cycles over every
  processed bunch of that run (at most 180)

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 22 26

   * - Clock
     - Source
     - Period (func)
     - In capture and shift
     - Notes
   * - ``core_clk``
     - south pad
     - 10 ns
     - 40 ns
     - all processing
   * - ``adc_a_clk``, ``adc_b_clk``
     - west and north pads
     - 20 ns
     - ``core_clk`` through ``clock_mux``
     - DDR, asynchronous to the core and to each other
   * - ``spi_sck``
     - east pad
     - 50 ns
     - ``core_clk`` through ``clock_mux``
     - runs only during a frame
   * - ``res_clk``, ``phase_clk``
     - toggle registers on ``core_clk``
     - 20 ns
     - not used
     - forwarded with their data

There is no other generated clock. Uncertainty is 0.3 ns for setup and
50 ps for hold on every clock, with 5% OCV. Crossings use Gray pointers
from the ADC ports, a toggle handshake between SPI and the core, and
two-flop ``sync_cell`` synchronizers for ``trigger``, ``freeze`` and
control levels.

Corners. Every mode is timed at the slow corner (1.08 V, 125 C) with
maximum wire capacitance and at the fast corner (1.32 V, -40 C) with
minimum, as sign-off times them. The kit's extraction rules are nominal,
and sign-off scales their capacitance by 1.12 and 0.88. The flow scales
its wire estimates from the clock tree on and its own routed extraction by
the same factors, so that hold repair sees the fast corner's lighter wires.

Core tree. ``core_clk`` enters at the south pad opposite the column gap. A
trunk of placed ``sg13g2_buf_16`` cells, at most 500 um apart, runs up the
middle of the gap from the core's lower edge to a tap at y = 1,000 um.
Three branches start at the tap, each with a driver of its own there:

- west, to the middle of the sinks of column A, the west strip and the
  south strip under column A
- east, to the middle of the sinks of column B, the east strip and the
  south strip under column B
- north, which climbs the gap to the top of column B (y 1,708 um) and then
  turns to the middle of the north strip's sinks, so that it passes west
  of the keep-out and along its south edge

A sink belongs to the north branch above the top of column B, and
otherwise to the west or east branch by its side of the gap. The trunk and
branch nets are routed on Metal4 (up the gap) and Metal5 (across the
columns) at twice the width and twice the spacing. A clock wire of 1 mm
then has half the resistance, and no signal couples into it. Metal5 is
the lowest layer that crosses the macros, so the branches may run over
column A. The tree builder adds the leaves under each branch and behind
every clock gate and clock multiplexer, within Liberty's fanout limit of
8, and balances them from the pad with the trunk and branches held as
laid. ``flow/cts.tcl`` finds the pad, the gap, the macros and the sinks by
query.

.. list-table::
   :header-rows: 1

   * - Insertion at the slow corner
     - Estimate (ns)
   * - input pad, rising edge
     - 0.2
   * - about 2,500 um from the pad to the farthest sink, five stages of
       ``sg13g2_buf_16`` at about 0.22 ns
     - 1.1
   * - clock gate (``sg13g2_slgcp_1``)
     - 0.3
   * - three leaf levels
     - 0.75
   * - total, against the limit of 3.5
     - 2.35

Skew must stay within 0.6 ns in every domain with the SRAM clock pins
included. We aim for 0.3 ns among registers and place the SRAM clock pins
0.2 to 0.3 ns early, which helps both the SRAM hold and the read path. A
report gives the insertion delay at every SRAM clock pin at each corner.

The SRAM clock pins are connected only once the leaves are built, so that
the tree builder does not balance them with the registers. Each SRAM's
``A_CLK`` and ``A_BIST_CLK`` take a buffer of their own beside the macro,
fed from the nearest net of the trunk or of a branch ahead of its leaves.
Delay buffers (``sg13g2_buf_2``) are then added ahead of it until the pin
leads the reference, the latest mean arrival of the three branches'
registers at the slow corner, by the lead of its macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Read access, slow (ns)
     - Slack with the clock on time (ns)
     - Clock lead (ns)
   * - 256x64
     - 5.24
     - 3.96
     - 0.20
   * - 512x64
     - 6.50
     - 2.64
     - 0.25
   * - 1024x64
     - 7.36
     - 1.73
     - 0.30

Every macro needs about 1.1 ns of hold on its data inputs (see SRAM hold),
and any lead helps there. The largest lead goes to the macro whose read
path has the least slack. The leads stay within the skew limit with the
registers' own spread of about 0.3 ns.

The clock multiplexers' ``core_clk`` inputs are fed from the tap and
delayed until, in ``capture``, the ADC and SPI registers behind them are
clocked with the core's registers. The target at a multiplexer's input is
the reference less the depth of the tree behind it, as measured in
function mode.

The registers that launch ``res_`` and ``phase_`` stand beside their pads
(see Unit placement). Each port's ten registers, the forwarded clock's
toggle register among them, take their clock from a feed of their own with
a leaf buffer for every five, delayed to the reference. Clock and data
then leave the core on one branch of the tree, and the clock report gives
the clock-to-data offset at the pads at each corner.

The ADC and SPI trees are local to their pads, behind their
``clock_mux``. The capture registers sit beside the pads. ADC data is
valid from 1.0 to 4.0 ns after each edge and is captured on the opposite
edge, which leaves about 6 ns of setup and 1 ns of hold. The input pad
falls in 0.74 ns at the slow corner, so the falling-edge capture needs
about 0.45 ns of added data delay.

Output ports. ``res_clk`` and ``phase_clk`` pass through the same test
multiplexer cell and the same ``sg13g2_IOPadOut16mA`` as their data, so
the pad delays at 10 pF match. Data changes on the core edge at which the
forwarded clock falls, half a forwarded period before the receiver's
rising edge, against 4.5 ns of setup and 0.5 ns of hold.

SRAM hold
~~~~~~~~~

The binding arcs are ``hold_rising`` of ``A_DIN`` and ``A_BM`` against
``A_CLK`` (rise constraint, when ``A_WEN & A_MEN``). The fall constraint
is about 0.12 ns lower. The 256x64, 512x64 and 1024x64 tables agree to
within 1 ps, and the ``A_BIST_*`` inputs have the same tables as their
function pins.

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Clock transition (ns)
     - Data transition (ns)
     - Hold (ns)
   * - ``A_DIN``, ``A_BM``
     - slow
     - 0.029 to 0.062
     - 0.008 to 0.029
     - 1.04 to 1.07
   * - ``A_DIN``, ``A_BM``
     - slow
     - 0.192
     - 0.029 to 0.062
     - 1.05 to 1.09
   * - ``A_ADDR``
     - slow
     - 0.029 to 0.062
     - 0.008 to 0.029
     - 0.85 to 0.90
   * - ``A_ADDR``
     - slow
     - 0.192
     - 0.008 to 0.029
     - 1.00 to 1.02
   * - ``A_WEN``, ``A_REN``, ``A_MEN``
     - slow
     - 0.192
     - 0.008 to 0.062
     - 0.49 to 0.57
   * - ``A_DIN``, ``A_BM``
     - fast
     - 0.018 to 0.034
     - 0.004 to 0.018
     - 0.40 to 0.42

The kit has SRAM fast timing only at -55 C, so the fast corner reads the
macros from that view.

We budget a data input at the slow corner with a 0.19 ns clock
transition. It needs 1.09 ns of hold, 0.05 ns of uncertainty and about
0.05 ns of OCV on the clock paths outside their common part, 1.19 ns in
all. The launching register gives 0.43 ns (``sg13g2_dfrbp_1``, clock to
Q), the wire about 0.05 ns and the early SRAM clock 0.30 ns, 0.78 ns in
all. The missing 0.41 ns is covered by one ``sg13g2_dlygate4sd3_1``
(0.58 ns at the slow corner, 0.27 ns at the fast). At the fast corner the
same path then has about 0.62 ns against 0.48 ns. The address inputs take
one such cell too, and the control inputs need none.

.. list-table::
   :header-rows: 1

   * - Hold buffers (estimate)
     - Nets
     - Cells
     - Area (um2)
   * - ``A_DIN`` and ``A_BM`` of 8 macros
     - 1,024
     - 1,024
     - 16,720
   * - ``A_ADDR`` of 8 macros
     - 74
     - 74
     - 1,210
   * - BIST inputs, driven from common pattern nets
     - about 120
     - 120
     - 1,960
   * - domain crossings in capture mode
     - about 150
     - about 220
     - 3,590
   * - register to register at the fast corner
     -
     - about 300
     - 4,350
   * - total
     -
     - about 1,740
     - about 27,800

The cell area after scan, tree and repair is about 0.69 mm2 (0.55 mm2
planned, 0.106 mm2 for scan and about 0.03 mm2 for tree and repair). Hold
buffers then take about 4% against the limit of 8%. The BIST line
assumes that ``mbist`` drives each macro's ``A_BIST_DIN`` and
``A_BIST_BM`` from a few pattern bits, as March C- needs.

SRAM read path
~~~~~~~~~~~~~~

Read data goes into a register beside the macro. At the slow corner, with
a 0.19 ns clock transition and about 10 fF of load, the slack is the
period less the setup uncertainty (0.3 ns), the access time with a 5% late
derate, about 0.05 ns of wire and the register's setup (0.19 ns).

.. list-table::
   :header-rows: 1

   * - Macro
     - Access (ns)
     - Slack, clock on time (ns)
     - Slack, clock 0.3 ns early (ns)
   * - 256x64
     - 5.24
     - 3.96
     - 4.26
   * - 512x64
     - 6.50
     - 2.64
     - 2.94
   * - 1024x64
     - 7.36
     - 1.73
     - 2.03

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 18 46

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Purpose
   * - ``func``
     - 0
     - 0
     - own clocks, periods above
     - operation
   * - ``shift``
     - 1
     - 1
     - all on ``core_clk``, 40 ns
     - scan load and unload
   * - ``capture``
     - 1
     - 0
     - all on ``core_clk``, 40 ns
     - scan capture

In ``func`` both test pins are held at 0 by case analysis. In ``shift`` and
``capture`` every domain is clocked from ``core_clk`` through its
``clock_mux`` and the reset synchronizers are bypassed.

We added ``capture`` because neither of the other modes times it. In
``func`` the crossings between the ADC, SPI and core domains are
asynchronous, and their constraints carry no hold check. In ``capture``
the same paths launch and capture on one clock through different trees.
Each crossing is then an ordinary single-cycle path, and its hold must be
checked at the fast corner. The ``core_clk`` input of each ``clock_mux``
is taken from the core tree at a depth that keeps the capture-mode
insertion of the ADC and SPI domains close to the core's. Sign-off times
``capture`` as a third mode with its own constraints, at the slow and fast
corners.

Tester timing
~~~~~~~~~~~~~

A test program applies ``shift`` and ``capture`` at 25 MHz on
``core_clk``. We time it with one timing set, counted from the rising edge
of ``core_clk`` at its pad:

.. list-table::
   :header-rows: 1

   * - Event
     - Programmed
     - Window with edge placement
   * - inputs driven
     - 10 ns after the edge
     - 8 to 12 ns
   * - outputs strobed
     - 30 ns after the edge
     - 28 to 32 ns

The tester places each edge within 2 ns of its programmed time. An input
may therefore change from 8 ns after one edge and is stable from 12 ns
until 8 ns after the next, so the constraints give the inputs an input
delay of 8 ns (min) and 12 ns (max). An output must be valid at the
earliest strobe, 12 ns before the next edge, and hold past the latest,
8 ns before it, which is an output delay of 12 ns (max) and 8 ns (min).
These are 20% and 30% of the period, the port budgets of the shift and
capture modes.

The scan inputs are ADC data pads, and their functional capture is timed
against the ADC clock. With inputs that changed at the clock edge (an input
delay of 0), the shift mode's hold at the chain heads needed up to 3 ns of
delay cells on those pads, which then sat on the functional ADC path too.
With 8 ns of hold in hand from the timing set, the chain heads need none.

Design decisions
----------------

ADC alignment. Each ADC port starts through its own synchronizer, so a
start seen on 10 ns core edges can put the A to B offset one sample off,
depending on the clock phase and the start sample. ``sample_align``
therefore timestamps each port's start on both core edges (5 ns steps),
takes the difference, subtracts the programmed ``AB_PHASE`` and rounds to
whole samples. Pairing drops the first k samples of the port that started
first, then ``DELAY_A`` and ``DELAY_B`` more. The rounding is correct while
``AB_PHASE`` is within 2.5 ns of the true clock phase, and an offset
outside -3 to 3 is clamped and flagged in ``ALIGN_STATUS``.

Freeze. ``freeze`` may be a pulse of only two core cycles, so we latch the
synchronized rising edge instead of following the level. The window being
written is completed, and the ring then stays frozen, with
``STATUS.RING_FROZEN`` set, until ``COMMAND.RING_REARM`` is written while
``freeze`` is low. A rearm with ``freeze`` high is ignored, because it
would freeze the ring again at once. ``freeze`` held high through the
release of reset is not an edge.

Resync abort. ``COMMAND.ADC_RESYNC`` restarts both ADC ports, both FIFO
read sides and the pairing together. A window that is not yet complete
would join samples from before and after the gap, so it is aborted with no
servo update, strobe, record or ring entry, and counted in
``DROP_COUNT``. A window that is already complete holds only valid samples
and finishes normally. Triggers are dropped until the history is fresh
again.

Test
----

Scan:

- Eight chains of about equal length, from ``adc_a_data[7:0]`` to
  ``res_data[7:0]`` behind a ``test_mode`` multiplexer, shifted at 25 MHz.
  With about 6,500 flip-flops a chain is about 810 long.
- Chains are stitched by location after a first placement.
- A chain that changes domain gets a lockup latch (``sg13g2_dllrq_1``).
  Falling-edge flops come first in their segment, and no chain ends on the
  first stage of a synchronizer.
- Clock gates take ``scan_en`` on their test enable. Macros are not in the
  chains.
- The tester budget in ``shift`` starts at a quarter of the 40 ns period
  each way (10 ns input delay and 10 ns output delay).
- A scan shift simulation flushes every chain.

BIST:

- ``COMMAND.BIST_START`` is taken only while ``STATUS.IDLE`` is 1, after a
  disable has drained every bunch in flight.
- March C- runs on all 8 macros at once through their ``A_BIST_*`` ports.
  Each macro's enable and compare are bounded by its own depth, and every
  ``A_BIST_MEN`` is held low for a cycle on each side of an ``A_BIST_EN``
  change.
- A run takes about 10 x 1,024 + 100 cycles, sets ``BIST_RESULT`` per
  macro and destroys every macro's contents.

The testbench runs that cover the review findings are listed in *Sarod-BPM
design review*.

Lane count
----------

``LANES`` (8 or 16, a divisor of 64) is the parameter that moves size
most. We take 8. It holds one bunch per 250 cycles and the 180-cycle loop
with the specified 8 SRAMs. At 16 the template store needs four macros,
10 SRAMs in all, and the lanes add about 6,000 cells. We would take 16
only if the first synthesis showed it nearer the specified size by a wide
margin, and the limits of 186 and 116 cycles would then apply.

.. list-table::
   :header-rows: 1

   * -
     - ``LANES`` = 8
     - ``LANES`` = 16
   * - template macros (256x64)
     - 2
     - 4
   * - SRAMs in all
     - 8
     - 10
   * - correlator cycles per bunch
     - 128
     - 64
   * - bunch spacing limit (cycles)
     - 250
     - 186
   * - loop limit (cycles)
     - 180
     - 116
   * - planned cells
     - 26,100
     - about 32,100 (estimate)
   * - synthesized cells (runs 01 and 04)
     - 34,621
     - 47,364
   * - synthesized cell area
     - 568,809 um2
     - 740,513 um2

RTL freeze
----------

The RTL is frozen at commit 9c975c0: ``rtl/`` and ``design.json`` as they
stand there, whose RTL last changed in a5078a1. The whole flow from an
empty build folder to GDS and the whole sign-off ran on it (run 09). A
later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit.

The outline that the 52% rule gives at freeze is fixed from here on. The
floorplan keeps 539 rows (``core_rows_frozen``) and prints the height that
the rule would ask of a new netlist beside it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard-cell area of the synthesized netlist, as the floorplan counts it (run 09)
     - 568,517 um2
   * - macro area
     - 1,542,350 um2
   * - core side
     - 2,037.6 um (rows to 2,037.42 um)
   * - die side
     - 2,764 um
   * - die area
     - 7,639,696 um2

Release 1.2 ECO
---------------

Release 1.2 adds ``PHASE_LIMITS`` (0x14) and holds the servo's code between
its limits. The change adds no pipeline stage: the limits act inside the
servo's third stage, where the saturation was, so the loop keeps its 3
servo cycles.

The handed-over release 1.2 (run 13) was made as a functional ECO on
release 1.1's routed database, as this section describes, so the
floorplan, the placement of every release 1.1 cell, the clock tree and the
pin shapes stayed as they were. Once the RTL repairs of run 22 had changed
release 1.1's layout, that ECO no longer met setup on it (run 22), so main
now lays release 1.2 out from its patched sources with release 1.1's flow
and settings (run 23). The pads, pin shapes, pin order and outline stay
release 1.1's, and sign-off holds them frozen. The ECO's scripts are kept
in ``flow/`` and ``scripts/`` as they ran at commit b91e036.

The size of the ECO follows from the patched synthesis. The equivalence
checker compares it with release 1.1's synthesis, with the 16 new registers
cut out and their outputs made free inputs on both sides. Registers pair by
name, and exactly 32 points differ: the data inputs of the accumulator
``acc[15:0]`` and of the read data register ``reg_rdata[15:0]``. Their
fan-in cones in the patched synthesis are copied back to register outputs.
The copy stops early at a gate that has a structural twin in release 1.1's
synthesis, where the routed netlist still holds a cell of that name and
function, and takes that cell's net instead (59 such gates). 625 gates are
copied.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
   * - new registers (``code_min``, ``code_max``)
     - 16
   * - gates copied from the patched synthesis
     - 625
   * - cone cells added
     - 641
   * - allowance for slew, load and fanout repair on the touched nets, 10%
     - 64
   * - limit on cells added (goal ``cells_added``)
     - 705
   * - start cells moved (goal ``cells_moved``)
     - 0

The allowance is larger than the share of buffers that repair added in
the release 1.1 flow (788 for 34,637 synthesized cells, 2.3%), because
the cone's inputs attach to nets that already carry their loads, and a
leaf net that passes the fanout limit of 8 takes a buffer for one new
load.

The new cells go into filler and decap sites within 12 rows of the mean
position of the cells they connect to, filler first. A decap site counts as
20 um of extra distance, so decap is taken out only where no filler run is
wide enough nearby. The gates that drove only the old inputs of the changed
registers are swept, with the antenna diodes on their nets. Each new
register takes the clock leaf, reset net and scan enable of the nearest
release 1.1 register with its clock and reset, and joins the scan chain of
the nearest such register, among the chains that stay within 6 flops of
each other (the floorplan check allows 1% of the mean length, about 7).
Only the nets whose pins changed lose their wires and are routed again.

16-lane part (release 2.0)
--------------------------

The 16-lane part is a second chip from the same sources, built and signed
off beside the 8-lane part. It has ``LANES`` = 16 and four template macros,
and it carries release 1.2's function with ``PHASE_LIMITS``. It keeps the
8-lane part's 68 pads, their sides and their order in the same 80-lead
QFP, so a board takes either part. Everything above holds for it unless
this section says otherwise.

Sources. Release 1.1's files stay frozen. make copies release 1.2's patched
sources to ``build/sarod16/src``, applies ``sarod16/sources.patch`` to them
and writes the test cases there with the patched generator. The top cell is
``sarod16_chip``, so that the two parts' GDS, LEF and Liberty never share a
cell name, and every instance name below it is unchanged, so that the
constraints and the scan and clock scripts apply as they stand. The flow
takes the 8-lane part's scripts with the files in ``flow/sarod16`` laid
over them (settings, macro placement, the channel report and the metal
fill), and works in ``build/sarod16``. Sign-off reads
``signoff/sarod16.toml`` on the part's own limits.

Function and interface. *Sarod-BPM interface* gives both parts and marks
each difference:

- Lane l of group g computes phase 16g + l, in 4 groups of 16 taps (64
  cycles a bunch). Template macro m holds lanes 4m to 4m+3, and the four
  macros are read together every correlator cycle. The window tap has one
  register for each correlator channel of eight lanes.
- The fitter reads the peak's 16 taps from the one macro that holds lane
  p* mod 16.
- The template window is the 8-lane part's. The decoder maps quad
  q = 2g + m of the 8-lane fields to macro q mod 4 and group q div 4, so a
  template file loads into either part.
- ``PART_ID`` (0x15) reads 16. BIST covers 10 macros and ``BIST_RESULT``
  has one bit per macro.

Latency at 16 lanes. The steps are those of the 8-lane table, with the
correlator at 64 cycles and one more stage in the peak compare, where the
four quarter maxima are registered before the halves are formed:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pad to window, as at 8 lanes
     - 8
   * - correlator, 4 groups of 16 taps
     - 64
   * - correlator pipeline (5), peak compare (3), validity (1)
     - 9
   * - servo with limits, output register, pad
     - 6
   * - total, against the limit of 116
     - 87

The testbench measures the loop and the bunch spacing (see runs/). The
window is free again 104 + 2 x (15 - ``PRETRIGGER``) cycles after a trigger
is accepted, or one cycle more, so one bunch every 186 cycles is held with
room at every ``PRETRIGGER`` value.

Size and outline. The first synthesis of the 16-lane RTL (run 15) gives
47,411 logic cells and 752,341 um2, against the estimate of 48,000 cells
and the locked ceiling of 96,000. With the 10 macros (1,728,712 um2) the
52% rule gives

   S^2 = (752,566 + 1,728,712) / 0.52 + 90,000 = 4,861,688 um2, so
   S = 2,204.9 um

where 752,566 um2 is the cell area as the floorplan counts it. Rounded up to
the row grid this is 584 rows, a core of 2,207.52 um and a die of 2,934 um.

Floorplan. The columns, orientations, keep-out, power plan and layers are
the 8-lane part's. Each correlator channel holds eight lanes and keeps the
400 um that the 55% rule gave the 8-lane part's one channel. Column A hangs
from a north strip of 250 um, and column B keeps the 8-lane part's ring
pairs with the results macro on top. Coordinates are from the core's
lower-left corner of the frozen 2,207.52 um core:

.. list-table::
   :header-rows: 1

   * - Object
     - Orientation
     - x (um)
     - y from (um)
     - y to (um)
   * - template 0 (``u_tpl0``)
     - R0
     - 200.00
     - 1,838.74
     - 1,957.52
   * - channel of lanes 0 to 7, 400 um
     -
     - 200.00
     - 1,438.74
     - 1,838.74
   * - template 1 (``u_tpl1``)
     - MX
     - 200.00
     - 1,319.96
     - 1,438.74
   * - template 2 (``u_tpl2``), back to back with template 1
     - R0
     - 200.00
     - 1,181.18
     - 1,299.96
   * - channel of lanes 8 to 15, 400 um
     -
     - 200.00
     - 781.18
     - 1,181.18
   * - template 3 (``u_tpl3``)
     - MX
     - 200.00
     - 662.40
     - 781.18
   * - fit constants (``u_fit``), back to back with template 3
     - R0
     - 200.00
     - 451.06
     - 642.40
   * - fitter channel (280 um) and south region
     -
     - 200.00
     - 0
     - 451.06
   * - ring 0 to ring 3 (``u_ring0`` to ``u_ring3``), as on the 8-lane part
     - MX, R0, MX, R0
     - 1,054.48
     - 224.00
     - 1,708.00
   * - results (``u_res``), pins facing up
     - MX
     - 1,054.48
     - 1,728.00
     - 1,919.34

Column A is 666.5 um of macros, two channels, the fitter channel and two
20 um gaps, 1,786.5 um in all, which leaves 250 um for the north strip and
171 um under the fitter channel. Column B ends 68.56 um west of the
keep-out, and the east strip is 368.56 um wide. The results macro takes
two writes a bunch across the column gap and is read from the SPI in the
east strip. The pad ring is placed by the 8-lane part's script, which
spreads each side's groups over shares of the longer pad row, so the order
and sides are unchanged and the spacing grows with the die.

The floorplan check (``make PART=16 check-floorplan``) holds the placed
design to these places, the strips and the keep-out, and reports each
channel's own logic: the cells of its eight lanes, wherever they stand,
over the channel's area. After placement (run 15) that is 51.1% and 51.2%.
The placer keeps units free, as on the 8-lane part, and puts about half of
the lanes of channel 0 and a fifth of those of channel 1 inside their
channel, the rest in the west strip beside it.

Clock, test and power. The part has a core tree of its own, built on the
8-lane part's trunk up the column gap. Its branches follow the regions of
this floorplan: the halves of column A below and above the tap, the column
gap, the channel of the ring2/ring3 pair, the rest of column B with the
strips south and east of it, and the north strip. Each branch leaves the
trunk at the buffer nearest the middle of its sinks, so that no branch
wire crosses a macro column that it need not cross, and the north branch
climbs the gap from the tap as on the 8-lane part. The tree builder adds
the leaves with its skew bound at 0.15 ns. Registers behind clock gates
still come up to 0.3 ns after free ones in the same region, so every leaf
buffer whose registers are earlier than the 60th percentile of all core
registers is delayed by whole ``sg13g2_buf_2`` cells to that arrival, which
then stands as the reference for the SRAM, port and multiplexer feeds. The
SRAM leads are those of the 8-lane part (0.20, 0.25 and 0.30 ns by macro
size), since the read paths and the SRAM hold are the same. The clock
report lists all 10 SRAM pins at both corners.

Every SRAM input whose driver stands more than 300 um away gets a
``sg13g2_buf_4`` beside its pins before the repair behind the tree, one for
the pins of a net within 100 um of each other (the two macros of a ring
pair face one channel). The ring write data runs from the ring0/ring1
channel to the ring2/ring3 channel round ring1, and without these buffers
four of its nets missed the macros' transition limit after routing. The scan swap and stitch give 8 chains of 939 or 940 flops
(7,517 in all). Decap is sized from an estimate of the core's workload
power until the part's own sign-off measures it: the 8-lane part's 9.1 mW
scaled by synthesized logic area to 11.9 mW, which switches 82 pF a cycle
at 1.2 V and 100 MHz, and holds the supply within 5% with 1.64 nF. The
flow places 1,650 pF of decap (48,135 cells). The part's first sign-off
(run 16) measured 20.98 mW on its workload, 10.27 mW of it in the pads, so
the core takes 10.71 mW and needs 1.49 nF. With the part's own clock
tree the release run (run 18) measured 21.34 mW, 11.07 mW in the core,
which needs 1.54 nF. The decap placed covers that, and the static drop is
0.23% of the supply.

16-lane RTL freeze
~~~~~~~~~~~~~~~~~~

The 16-lane part's RTL is frozen at commit bce03aa: the RTL that
``sarod16/sources.patch`` makes there. Later changes of the patch that
leave ``rtl/`` alone (the testbench) do not move it. The outline of that RTL is
fixed from here on: 584 rows (``core_rows_frozen`` in
``flow/sarod16/settings.tcl``).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - standard-cell area of the synthesized netlist, as the floorplan counts it (run 15)
     - 752,566 um2
   * - macro area
     - 1,728,712 um2
   * - core side
     - 2,207.52 um
   * - die side
     - 2,934 um
   * - die area
     - 8,608,356 um2

A later RTL change of the 16-lane part needs a reason from a report, a
review finding or a failing test, named in its commit.

Spare cells of the 16-lane part (release 2.1)
---------------------------------------------

From release 2.1 the 16-lane part carries clusters of spare cells, so that
a later functional change can be made in the metal layers alone. The RTL,
limits, outline, pads, macro places and clock plan stay as frozen above.
Release 2.0 is built from its own commit (10de8ff).

A cluster holds the cells that small fixes use. The mix is set in
``spare_mix`` in ``flow/sarod16/settings.tcl``.

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Use
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a new state bit with the core reset, able to join a scan chain
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 4 each
     - gating and decode
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - complex gates for a compare
   * - ``sg13g2_mux2_1``
     - 2
     - a select, or the enable of a spare flop
   * - ``sg13g2_xor2_1``
     - 1
     - a controlled inversion or a compare bit
   * - ``sg13g2_inv_2``
     - 2
     - polarity
   * - ``sg13g2_buf_4``
     - 1
     - a longer ECO net
   * - ``sg13g2_dlygate4sd3_1``
     - 2
     - hold repair of a changed path
   * - ``sg13g2_tielo``
     - 3
     - low ties, at most 16 inputs each
   * - ``sg13g2_tiehi``
     - 1
     - the flops' ``RESET_B``

The table adds up to 26 cells, 374 um2 and 49 tied inputs (47 low, 2
high). The first count of 28 cells for this mix was a sum error. The area
and the tied inputs were always those of these 26.

Places
~~~~~~

- Each macro channel holds two clusters, at one quarter and three
  quarters of its length, on the channel's centre line. The channels are
  the two correlator channels between facing template macros, the fitter
  channel under the fit-constants macro down to the core's south edge, and
  the two 60 um ring channels.
- The rest of the core gets a cluster at every point of a 350 um grid
  whose footprint (three rows of about 34 um) clears the macros with their
  halos, the keep-out and the port registers' regions. The grid starts
  45 um east and 50 um north of the core's lower-left corner. That origin
  was chosen on release 2.0's placement, where it left the farthest
  flip-flop 383.8 um from a cluster. The placer gives the same flop places
  with the spares, since they are made after global placement.
- Where the skipped grid points leave a flip-flop more than 400 um
  (Manhattan) from every cluster, the farthest such flop gets a cluster at
  the clear point nearest to it, on a 10 um lattice, until none is left.
- On the repaired sources, with the core rings 5.0 um apart, that gives
  10 channel clusters, 29 grid clusters and 3 reach clusters, 42 in all,
  with 1,092 cells, more than the 25 to 30 clusters first estimated. Release 2.1's placement
  needed no reach cluster (39 clusters, 1,014 cells).
- Every flip-flop must lie within 400 um of a cluster's centre. The
  placement script stops if one does not.

Connection
~~~~~~~~~~

- Every spare input is tied by a metal wire to a tie cell of its own
  cluster, never to a rail. Low inputs fill the three low ties in turn,
  giving 16, 16 and 15 loads.
- The spare flops' clock pins are on the core clock's root net when the
  spares are made, so the tree builder places them on the ungated branch
  that their place falls in and balances them with the other sinks. D,
  ``SCD`` and ``SCE`` are tied low and ``RESET_B`` high.
- Outputs drive nothing. The spare gates and their tie nets are
  dont_touch, so repair neither uses nor removes them. The flops are not,
  because the tree builder stops on a dont_touch flop.
- The place stage records each spare's place and pins, and every later
  stage reads its input against that record. A spare that was removed,
  connected to design logic, no longer dont_touch, or moved more than
  20 um stops the flow.
- The timer sees every tied pin as a constant, so the flow's check for
  unconstrained endpoints reports no spare pin and needs no exclusion.
  That check still fails on a register whose data pin is left undriven
  (``make PART=16 check-faults``). No timing exception names a spare.
- The spares are not in the RTL. Their own stuck-at faults are
  untestable, since every input is tied and no output is observed, and the
  RTL coverage figures do not count them.

16-lane base layers
~~~~~~~~~~~~~~~~~~~

A later metal-only change must leave every base layer of the released
layout as it is, fill included. The base layers are the kit's layers below
Metal1 that make a mask or its fill, named as in the kit's KLayout layer
table (``sg13g2.lyp``):

.. list-table::
   :header-rows: 1

   * - Layer
     - GDS
     - Use
   * - ``NWell.drawing``
     - 31/0
     - n-well
   * - ``PWell.drawing``
     - 46/0
     - p-well
   * - ``PWell.block``
     - 46/21
     - p-well block
   * - ``nBuLay.drawing``
     - 32/0
     - n buried layer
   * - ``nBuLay.block``
     - 32/21
     - n buried layer block
   * - ``ThickGateOx.drawing``
     - 44/0
     - thick gate oxide (pad cells)
   * - ``Activ.drawing``
     - 1/0
     - active area
   * - ``Activ.filler``
     - 1/22
     - active fill
   * - ``GatPoly.drawing``
     - 5/0
     - gate poly
   * - ``GatPoly.filler``
     - 5/22
     - poly fill
   * - ``PolyRes.drawing``
     - 128/0
     - resistor poly
   * - ``pSD.drawing``
     - 14/0
     - p+ implant
   * - ``nSD.drawing``
     - 7/0
     - n+ implant
   * - ``nSD.block``
     - 7/21
     - n+ implant block
   * - ``EXTBlock.drawing``
     - 111/0
     - implant block of resistors (pad cells)
   * - ``SalBlock.drawing``
     - 28/0
     - silicide block (pad cells)
   * - ``Cont.drawing``
     - 6/0
     - contact

This table is the one list. ``scripts/base_layers.py`` reads it from here
and fails when the section or a row of it cannot be read.

The front-end fill (``Activ.filler`` and ``GatPoly.filler``) is a tiling
with a fixed origin over the free area of the streamed DEF, drawn by
``fill_active.py``, so the same DEF gives the same fill. For the part,
``flow/sarod16`` holds copies of ``stream_gds.py`` and ``fill_active.py``
that differ from the 8-lane part's only in writing the GDS without dates.
Streamed and filled twice from release 2.0's final DEF, the 8-lane scripts
gave files that differed only in the dates of the library and of each
cell. The part's copies gave the same ``stream.gds`` and ``active.gds``
byte for byte in three runs, equal to run 19's once its dates were cleared.

The base-layer record gives, for every layer of the table, the flat shape
count and a SHA-256 digest of the final GDS, and a digest of the placed
components of the final DEF (name, cell, x, y and orientation in DEF units,
sorted by name). A layer's digest is built from the bottom of the hierarchy
up. A cell's digest covers its own shapes on the layer, as normalized
polygons, and every placement of a cell below it that holds shapes on the
layer, as that cell's digest with the transformation. Both lists are sorted
before they are hashed, so cell names and the order in which the GDS was
written do not enter, and any change of a shape or of a placement changes
the top cell's digest. A copy with the same masks in another hierarchy (a
flattened one, say) gives other digests. The comparison can therefore fail
on such a copy, but it never passes a changed base layer. On a copy of
run 19's layout (release 2.0), with other jobs on the machine, a record
took 26 to 45 s and the faults target 3.5 minutes.

- ``make PART=16 base-layer-record`` writes ``runs/sarod16_base_layers.txt``
  from the build's layout. The record of release 2.1's signed-off layout is
  committed, and its first line names the generator, the layout and the
  commit.
- ``make PART=16 check-base-layers`` makes the record again from the
  build's layout and fails on any line that differs from the committed
  one, on a missing record and on a missing or unreadable line. A later
  metal-only change runs it first on its rebuilt start, before any edit,
  so that a cell that another tool version placed elsewhere is found
  before the change is made on it. It is not a routed check, because the
  committed record exists only from release 2.1 on.
- ``make PART=16 check-base-layers-faults`` shows that the comparison
  fails on a DEF with one cell moved, a GDS with one cell moved, a GDS
  with one ``Activ.drawing`` shape moved, a record without a layer's line
  and a record with a line cut short, and that it passes on a copy of
  the GDS with every cell renamed and written in another order. It is
  one of the part's routed checks at sign-off.
