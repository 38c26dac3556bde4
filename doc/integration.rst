Sarod-BPM integration notes
===========================

Sarod-BPM is one IHP SG13G2 die, 2,764 um square, with 68 pads for an
80-lead QFP. The core is 2,037.6 x 2,037.42 um and starts at 362.88 um from
the die's lower-left corner on both axes. It runs from a 100 MHz
``core_clk``, takes two DDR ADC buses, drives two output ports with
forwarded 50 MHz clocks and has an SPI slave for the host. What is seen
at each pin and register is specified in *Sarod-BPM interface*, and the
pad order of each side in *Sarod-BPM plan*, section Core and die. Every
pad with its cell, bond pad and lead is listed in *Sarod-BPM pads and
bonding*. These notes give what the board and the package need beyond that.

Two chips are handed over from the same sources: this 8-lane part as
release 1.2, and the 16-lane part (release 2.0), which takes the same pads
and package. The sections below describe release 1.2, and the last one
gives what differs on the 16-lane part.

The 8-lane chip handed over is release 1.2 (run 13, commit c8bb6e2). It
is release 1.1 (run 12, commit b25e65e) with one functional change, the
register ``PHASE_LIMITS`` at 0x14, which holds the servo's phase code
between two limits (see Power-up and reset). Release 1.1 does not have the
register. The change was made as an ECO on release 1.1's routed database,
so the floorplan, pads, pins, clock tree and every release 1.1 cell stay
where they were. The ECO added 681 cells (625 gates, 16 registers and 40
repair buffers), removed 353 and moved none, and only the nets that it
touched were routed again. Release 1.1's layout keeps the designed clock
tree and the port registers beside their pads, has decap cells placed
before routing, and was built with the extracted capacitance scaled per
corner as sign-off scales it. *Sarod-BPM plan*, section Release 1.2 ECO,
gives the method and the bound on added cells.

Run 13 signed off the ECO's layout with a configuration of its own,
which keeps release 1.1's limits and also checks what the ECO must leave
unchanged. Its whole sign-off ended with SIGNOFF PASS, the release bars
passed, and every project check passed on the ECO's layout.

The figures are read from the sign-off report
(``build/eco1/signoff/sarod_eco1/report.json``), the timing reports beside
it, the clock report of ``make ECO=1 check-clocks``, the routed DEF, the
ECO's edit report and the project's own checks of that layout. Every
figure names its run, so that a later run can replace it. A figure that
run 13 read again is given as run 13 even where it did not change, and a
figure that run 13 did not produce keeps the run that measured it. A line
that says a figure is not measured means that run 13 did not produce it.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 22 56

   * - Rail
     - Nominal
     - Signed-off corners
     - Pads
   * - ``VDD``
     - 1.2 V
     - 1.08, 1.20, 1.32 V
     - ``pad_vdd_w``, ``pad_vdd_e``, ``pad_vdd_s``
   * - ``VSS``
     - 0 V
     -
     - ``pad_vss_w``, ``pad_vss_e``, ``pad_vss_s``
   * - ``IOVDD``
     - 3.3 V
     - 3.0, 3.3, 3.6 V
     - ``pad_iovdd_w``, ``pad_iovdd_n``, ``pad_iovdd_s``
   * - ``IOVSS``
     - 0 V
     -
     - ``pad_iovss_w``, ``pad_iovss_n``, ``pad_iovss_s``

The three core pairs feed a core ring on TopMetal1 and TopMetal2, two
rings 10 um wide and 5 um apart in both parts (4 um in every release
handed over so far, which breaks the kit's rule TM2.bR). The north
side has only an I/O pair, so the core is fed from the west, east and south.
The I/O supplies reach every pad cell through the pad ring. The corners
pair the supplies as the kit's Liberty does: 1.08 V with 3.0 V at 125 C,
1.2 V with 3.3 V at 25 C and 1.32 V with 3.6 V at -40 C. The bond pad
position of every pad is given in *Sarod-BPM pads and bonding*.

Every signal input is an ``sg13g2_IOPadIn``, which has no pull resistor,
so the board must drive every input, ``scan_en`` and ``test_mode``
included. Every output is an ``sg13g2_IOPadOut16mA``.

Power and static drop, at the slow corner with the activity of the
testbench's sustained workload run:

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Figure
     - Value
     - Run
   * - power, whole chip
     - 19.4 mW
     - 13
   * - of which in the pad cells
     - 10.3 mW
     - 13
   * - of which in the clock network
     - 3.3 mW
     - 13
   * - of which in the SRAMs
     - 0.64 mW
     - 13
   * - static drop on ``VDD``
     - 2.50 mV (0.232%), worst at die (1,386.00, 1,356.51) um
     - 13
   * - static drop on ``VSS``
     - 2.46 mV (0.228%), worst at die (1,398.96, 1,337.73) um
     - 13
   * - limit per core rail, 3% of 1.08 V
     - 32.4 mV
     -
   * - drop on ``IOVDD`` and ``IOVSS``
     - not measured
     - 13
   * - current per rail
     - not measured
     - 13

The drop is static, with each rail held ideal at its three pad pins on
TopMetal2, so bond wires, package and board come on top of it. The pads'
own current is left out of the drop. The power figure does not say which
rail carries the pad cells' share.

The core holds decap cells for about 1.3 nF between ``VDD`` and ``VSS``,
sized to hold the core supply within 5% over one cycle at the workload's
core power (*Sarod-BPM plan*, section Floorplan). Run 12 placed 38,029
decap cells (467,524 um2, 1,300 pF) in the free rows before routing, and
the ECO of run 13 took none of them out.
Sign-off judges static drop only. Dynamic drop has not been analysed, so
the decap's effect on it is an estimate, and the board should still
decouple each core pad pair.

Power-up and reset
------------------

Every register but those that drive the SRAM ports has an asynchronous
reset, so ``rst_n`` acts on it at once and no clock is needed while it is
low. The SRAM port registers (the ring and result writers' write enables,
addresses and data, and the host write buffer) are cleared at a
``core_clk`` edge, by a copy of the core reset taken through two flops,
so that the assertion of ``rst_n`` never moves an SRAM input inside the
macro's setup and hold window. They are cleared on the third rising
``core_clk`` edge after ``rst_n`` falls. The SPI slave's cut-frame mark is
set while ``rst_n`` is low and cleared only while ``spi_cs_n`` is high.
Each clock domain leaves reset through its own two-flop synchronizer, on
its own clock. We therefore advise holding
``rst_n`` low until both supplies are up and ``core_clk`` runs. No order of
the two supplies has been analysed.

.. list-table::
   :header-rows: 1
   :widths: 18 30 32 20

   * - Domain
     - Reset from
     - Released
     - In test mode
   * - core (``core_clk``)
     - ``rst_n`` through ``u_sync_rst_core``
     - on the second or third rising ``core_clk`` edge after ``rst_n``
       rises
     - ``rst_n`` directly
   * - ADC A (``adc_a_clk``)
     - ``rst_n``, or an ADC resync, through ``u_sync_rst_adc_a``
     - on the second or third rising ``adc_a_clk`` edge
     - ``rst_n`` directly
   * - ADC B (``adc_b_clk``)
     - as ADC A, through ``u_sync_rst_adc_b``
     - on the second or third rising ``adc_b_clk`` edge
     - ``rst_n`` directly
   * - SRAM port registers (``core_clk``)
     - the core reset through two flops without a clear, as a synchronous
       clear
     - two core cycles after the core
     - ``rst_n`` through the same two flops
   * - FIFO read sides (``core_clk``)
     - the core reset, or an ADC resync
     - one core cycle after the core
     - ``rst_n`` directly
   * - SPI (``spi_sck``)
     - ``rst_n`` directly, and the frame state also from a high
       ``spi_cs_n``
     - as ``rst_n`` rises, since ``spi_sck`` runs only during a frame
     - ``rst_n`` directly

The board must:

- hold ``rst_n`` low for at least two core cycles (20 ns)
- hold ``test_mode`` and ``scan_en`` low, or the test bypass passes
  ``rst_n`` straight to every register
- run ``core_clk`` for the core to leave reset, and each ADC clock for its
  own port to leave reset (a port whose clock starts late is handled as in
  *Sarod-BPM interface*, section ADC alignment)
- start the first SPI frame no earlier than 2 core cycles after ``rst_n``
  rises. A frame that overlaps the reset is ignored until ``spi_cs_n``
  rises, so ``spi_cs_n`` is best held high.

A ``trigger`` or ``freeze`` held high through the release is not an edge.

After reset every register holds the value that *Sarod-BPM interface*,
section Registers gives. Processing is disabled (``CONTROL.ENABLE`` = 0)
and ``STATUS`` reads 0x1, so no trigger is accepted until the host enables
it. The SRAMs are not cleared by reset. After power-up the templates and fit
constants must be loaded before ``ENABLE`` is set.

Phase code limits. Only release 1.2 has ``PHASE_LIMITS`` (0x14). Release
1.1 reads 0 there and ignores a write. At the reset value of 0xFF00 the
whole code range is open, so the chip behaves as release 1.1. A board
whose delay line is usable over part of its range should write
``CODE_MIN`` and ``CODE_MAX`` after reset and before it sets
``CONTROL.SERVO_ENABLE``. The servo then holds its code within them at
every processed bunch and every ``SERVO_LOAD`` (*Sarod-BPM interface*,
sections Registers and Processing). The write itself never moves the
code. A ``SERVO_LOAD`` after it brings the code inside at once, as
``PHASE`` shows, and without one the first processed bunch does. Note
that the pins change only with ``phase_strobe``, so ``phase_code`` shows
0x80 from reset until the first processed bunch, whatever the limits are.

.. list-table::
   :header-rows: 1

   * - Pins
     - During reset
     - After the release
   * - ``res_clk``, ``phase_clk``
     - low
     - toggling at 50 MHz
   * - ``res_valid``, ``res_data``
     - 0
     - 0 until the first record
   * - ``phase_strobe``
     - 0
     - 0 until the first processed bunch
   * - ``phase_code``
     - 0x80
     - 0x80 until the first processed bunch
   * - ``spi_miso``
     - 0
     - 0 outside the read data field

Board timing
------------

Sign-off timed the ``func``, ``shift`` and ``capture`` modes at the slow
(1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C) corners,
with extracted parasitics, 5% derates, 0.3 ns setup and 0.05 ns hold
uncertainty. Every input is driven by a model of ``sg13g2_buf_4`` and
every output drives 10 pF. The clocks are taken with a 50% duty cycle.

The table gives the worst slack of each port over the three corners in
``func``, read from the sign-off timing reports of run 13. A slack is the
margin left for skew between a port's clock and data on the board, and for
duty-cycle error of the clock.

.. list-table::
   :header-rows: 1
   :widths: 20 32 18 18 12

   * - Port
     - Board timing as constrained
     - Setup slack (ns)
     - Hold slack (ns)
     - Run
   * - ``adc_a_data`` to ``adc_a_clk``
     - data changes 1.0 to 4.0 ns after each clock edge, and each word is
       taken on the opposite edge
     - +3.947 (slow, bit 2, falling edge)
     - +0.809 (slow, bit 10, rising edge)
     - 13
   * - ``adc_b_data`` to ``adc_b_clk``
     - as ADC A
     - +4.075 (slow, bit 2, falling edge)
     - +0.632 (slow, bit 1, rising edge)
     - 13
   * - ``res_data``, ``res_valid`` to ``res_clk``
     - receiver needs 4.5 ns setup and 0.5 ns hold before and after the
       rising edge, 10 pF
     - +4.791 (slow, ``res_data[0]``)
     - +8.561 (slow, ``res_data[2]``)
     - 13
   * - ``phase_code``, ``phase_strobe`` to ``phase_clk``
     - as the result port
     - +4.931 (slow, ``phase_code[7]``)
     - +8.241 (slow, ``phase_code[1]``)
     - 13
   * - ``spi_mosi``, ``spi_cs_n`` to ``spi_sck``
     - change 0 to 20 ns after a rising edge, 20 MHz
     - +26.127 (slow, ``spi_mosi``)
     - not measured (see SPI below)
     - 13
   * - ``spi_cs_n`` release to ``spi_sck``
     - as above
     - +26.068 (slow, recovery)
     - +0.422 (fast, removal)
     - 13
   * - ``spi_miso`` to ``spi_sck``
     - valid 20 ns before the rising edge, 0 ns hold
     - +21.252 (slow)
     - +2.710 (fast)
     - 13
   * - ``rst_n``, ``trigger``, ``freeze``
     - at most 10 ns from the pin to the first register
     - +6.004, +7.928, +8.038 (slow)
     - not checked
     - 13

ADC ports. The ADC launches each word 1.0 to 4.0 ns after an edge of its
clock, and the capture register beside the pad takes it on the opposite
edge, 10 ns later. The ADC clocks are asynchronous to ``core_clk`` and to
each other. The ADC rows cover the capture registers only, since ``func``
does not time the scan flops' SCD inputs (see What sign-off covered). The
slacks assume the fast edges of the ``sg13g2_buf_4`` model at the pins. A
slower board edge adds delay in the input pad, most on a falling edge
(run 06), and that comes out of these slacks.

Forwarded ports. ``res_clk`` and ``phase_clk`` are ``core_clk`` divided by
two in the core. Each passes the same test multiplexer cell and the same
output pad as its data, and the ten registers of each port are placed
beside their pads on clock leaves of their own. Data changes on the core
edge at which the forwarded clock falls, so at the pads it changes about
half a forwarded period (10 ns) from each rising edge, on which the board
samples. Into 10 pF the output pads take 3.75 ns for a transition at the
slow corner (run 13).

The clock report gives the offset between clock and data at the pads. Both
are launched by the same ``core_clk`` edge, and the table gives when that
edge reaches the clock pin, counted from the core clock pad, and each of
the nine data pins' arrival less the clock pin's. A negative offset means
that the data pin changes before the forwarded clock falls. The clock
report covers the slow and fast corners only, so the typical corner is not
measured.

.. list-table::
   :header-rows: 1
   :widths: 16 12 28 30 14

   * - Clock
     - Corner
     - Clock pin, early to late (ns)
     - Data less clock, earliest to latest (ns)
     - Run
   * - ``res_clk``
     - slow
     - 6.673 to 7.818
     - -0.605 to +0.400
     - 13
   * - ``phase_clk``
     - slow
     - 6.950 to 8.157
     - -0.891 to +0.281
     - 13
   * - ``res_clk``
     - fast
     - 2.583 to 3.273
     - -0.367 to +0.277
     - 13
   * - ``phase_clk``
     - fast
     - 2.678 to 3.393
     - -0.462 to +0.239
     - 13

SPI. The port uses mode 0 at up to 20 MHz. The frame rules (chip select
before the first edge, after the last one and between frames) are in
*Sarod-BPM interface*, section SPI frames. The sign-off reports keep only
the worst path into each register. In run 13 the worst hold path into each
of the four registers that ``spi_mosi`` reaches starts at an SPI register
(+0.493 ns at the fast corner). The hold slack of ``spi_mosi`` itself is
therefore not in the reports, and is known only to be no smaller than
that.

Asynchronous inputs. ``trigger`` and ``freeze`` each enter a two-flop
synchronizer on ``core_clk``, and ``rst_n`` one in the core and in each ADC
domain (see Power-up and reset). ``trigger`` and ``freeze`` act on the
rising edge of the synchronized level, so each must be high for at least
two core cycles (20 ns) and low for as long before its next rising edge. A
``freeze`` pulse of two core cycles is latched, and the ring stays frozen
until a rearm. Triggers closer than 250 cycles may be dropped as
overruns.

Test access
-----------

The modes are set by ``test_mode`` and ``scan_en`` as in *Sarod-BPM plan*,
section Modes. With ``test_mode`` high every clock domain runs from
``core_clk`` and the reset synchronizers are bypassed, so ``rst_n`` acts on
every register directly. ``res_valid``, ``res_clk``, ``phase_code``,
``phase_strobe`` and ``phase_clk`` are then held low.

Scan shift (``test_mode`` and ``scan_en`` high):

- eight chains, chain i from ``adc_a_data[i]`` to ``res_data[i]``
- ``core_clk`` at up to 25 MHz (40 ns)
- ``rst_n`` high and ``spi_cs_n`` low, because both clear SPI-domain
  registers in the chains asynchronously
- 763, 765, 765, 761 and four of 759 flops (run 13), with lockup latches
  where a chain changes clock domain. The ECO's 16 registers joined chains
  0 to 3. ``build/eco1/pnr/scan_chains.txt`` lists every element.
- the tester drives the inputs 10 ns after each rising edge of
  ``core_clk`` at its pad and strobes the outputs 10 ns before the next
  one, each edge within 2 ns (*Sarod-BPM plan*, section Tester timing)

Capture (``test_mode`` high, ``scan_en`` low) uses the same 40 ns clock.
``rst_n`` must stay high unless a reset is meant. The SRAMs are not in the
chains.

.. list-table::
   :header-rows: 1
   :widths: 40 22 22 16

   * - Scan timing
     - Setup slack (ns)
     - Hold slack (ns)
     - Run
   * - scan inputs, ``shift``
     - +26.973 (slow)
     - +5.973 (slow)
     - 13
   * - scan outputs, ``shift``
     - +16.950 (slow)
     - +11.024 (fast)
     - 13
   * - whole design, ``capture``
     - +2.563 (slow)
     - +0.100 (fast)
     - 13

A shift simulation of the routed netlist flushed all eight chains in 1,850
cycles at 40 ns (run 13). The project writes no test patterns, and capture
is checked by static timing only.

Memory BIST runs in function, through SPI. With ``CONTROL.ENABLE`` at 0
and ``STATUS.IDLE`` at 1, a write of ``COMMAND.BIST_START`` runs March C- on
all eight SRAMs for 10,252 core cycles (about 103 us at 100 MHz). The host
polls ``STATUS.BIST_DONE`` and reads ``STATUS.BIST_FAIL`` and
``BIST_RESULT``, which has one bit per SRAM. BIST destroys every SRAM's
contents, so templates and fit constants must be loaded again after it.

Keep-out for the process monitor
--------------------------------

The fab's process monitor goes in a 300 x 300 um square at the northeast
corner of the core. In die coordinates it spans x 2,100.48 to 2,400.48 um
and y 2,100.30 to 2,400.30 um (run 13). The floorplan derives it from the
core's upper-right corner and the side ``keepout_size`` of its settings.

- The placer has a placement blockage there, and the router obstructions
  on Metal1 to TopMetal2. No cell, macro, signal wire or power stripe lies
  in it. The power stripes end at its edge.
- The GDS carries the kit's no-fill marker (160/0) over it, so no fill
  enters it.
- Cells that abut it draw wells and outlines up to 0.5 um into it. The
  GDS check therefore tests from 1 um inside the edge.
- The density windows that overlap it met 25% with it empty. The monitor's
  own shapes were not in that check.

The floorplan check of the DEF and the GDS keep-out check both passed on
run 13.

What sign-off covered
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Area
     - Run 13 showed
     - Not covered
   * - timing
     - setup +0.349 ns and hold +0.100 ns, the worst over three modes and
       three corners. The setup is in ``func`` at the slow corner, on the
       servo's accumulator behind the new limits
       (``u_servo.proportional[2]`` to ``u_servo.acc[11]``). The hold is
       in ``shift`` and ``capture`` at the fast corner, at a scan input of
       the window buffer, and the worst hold of ``func`` is +0.106 ns at
       the fast corner. The flow's routed slack was within 0.021 ns of
       sign-off's worst slack in every mode at the slow and fast corners,
       and within 0.001 ns on the 60 worst hold endpoints that
       ``make correlation`` compares.
     - ``func`` does not time the scan flops' setup and hold on SCD. It
       holds ``scan_en`` at 0, and the Liberty gives those checks no
       condition on SCE, so the constraints cut them. They are timed in
       ``shift`` and ``capture``. The SRAMs' fast view is at -55 C while
       the cells' fast corner is -40 C. The kit's extraction rules are
       nominal, and the slow and fast corners take 1.12 and 0.88 times
       their capacitance. The 56 nets where a bond pad abuts its pad cell have
       no wire, so only their pins' capacitance is counted (the router's
       extraction gave them about 1.5 pF, run 06). The hold multicycle
       of the forwarded ports is not proved by sign-off and rests on the
       RTL and the testbench's check that port data changes only on a
       falling forwarded clock edge.
   * - board-facing pins
     - load of the 21 output pads held within their tables
     - Their slew is not judged. ``rst_n``, ``trigger`` and ``freeze`` are
       bounded by the 10 ns maximum delay alone, with no board budget.
   * - electrical
     - no core pin over its slew, capacitance or fanout limit
     - The 512 SRAM output pins lie within their capacitance limit but not
       within 15% of it.
   * - antennas
     - no fault on the routed wires
     - The inputs of the output pads and bond pads are not checked, since
       their LEF has no gate area.
   * - DRC, LVS
     - clean, with density
     - The kit's extra rules did not run. The SRAMs, pad cells, bond
       pads, corner and pad fillers are black boxes, and 757 markers
       where a bond pad meets its pad cell (``Pad.fR_*``) were not
       counted. The kit's deck finds no space between two TopMetal2 lines
       wider than 5 um (rule TM2.bR), and this release's two core rings,
       10 um wide, are 4 um apart along the south and north of the core,
       which breaks that rule (*Sarod-BPM releases*, section Known issues
       of the releases handed over).
   * - supplies
     - static drop of the core rails (see Supplies)
     - ``IOVDD`` and ``IOVSS``, dynamic drop, electromigration and
       simultaneous switching of the outputs are not analysed. The power
       comes from a run without cell delays, so glitch power is left out.
   * - function
     - testbench of 11 runs on the RTL and both netlists, coverage
       99.65% of lines and 99.39% of branches, 28 of 30 mutants and 18 of
       20 control mutants caught (run 13)
     - The mutants are drawn from the units that the ECO changed and from
       the pad ring. The other units are release 1.1's, whose sign-off
       (run 12) drew its mutants from them. What no run covers is listed
       in *Sarod-BPM testbench*, section Known misses and limits.
   * - equivalence
     - routed netlist equal to the synthesized netlist and to the RTL
     - Only with ``scan_en`` and ``test_mode`` at 0, so capture mode is not
       proved. 551 of 20,567 compare points rest on random simulation.
       The project's proof ``make ECO=1 equivalence`` covers them in the
       same routed netlist (``6_final.v``), though not register by
       register. From reset, with the same two inputs at 0, it proves the
       netlist's 21 outputs and 2,276 SRAM input pins equal to those of
       the reference netlist that synthesis writes from the RTL
       (EQUIVALENT, run 19).
   * - crossings
     - every crossing listed with its scheme
     - Structure only. Pulse widths, Gray coding and data stability are
       left to the testbench.
   * - scan
     - flush of all eight chains, timing in ``shift`` and ``capture``
     - No test patterns.

Nothing that stays open in ``signoff/pending`` concerns the pins or the
package.

Hand-off views
--------------

Each chip goes to integration as a set of views of its layout. They are
written from the routed database, its GDS and the parasitics that sign-off
timed, and never from a layout that make builds for them. For release 1.2
as handed over (run 13) that was the ECO's database. Main now lays
release 1.2 out from its patched sources with release 1.1's flow, and its
views come from that layout. Each view counts only after the tool that
consumes it has read it back, and the target fails when a read fails.

``make handoff`` writes release 1.2's views to ``build/eco1/handoff/`` and
then the 16-lane part's to ``build/sarod16/handoff/``. It patches a copy of
the sources and runs ``make ECO=1 handoff-views``, then makes the 16-lane
part's sources and runs ``make PART=16 handoff-views``.
``make handoff-views`` writes release 1.1's views, with the same names, to
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - View
     - File under ``build/eco1/handoff/``
     - Read back by
   * - GDS with seal ring and fill
     - ``gds/sarod_chip.gds``
     - KLayout, which must find one top cell ``sarod_chip`` spanning the
       2,764 um die
   * - abstract
     - ``lef/sarod_chip.lef``
     - OpenROAD, which must find the macro at the die's size with 60 pins
       (56 signal pins on the bond pads, and ``VDD``, ``VSS``, ``IOVDD``
       and ``IOVSS``) and its obstructions, and no obstruction over a pin
       shape on the pin's layer or a layer above it
   * - timing models
     - ``lib/sarod_chip_<corner>.lib``
     - OpenSTA, which must find the die's area, a pin for every port, a
       check or delay arc on every port that the mode does not hold, and
       clock to ``res_valid`` slower at each slower corner
   * - netlist
     - ``verilog/sarod_chip.v``
     - the simulator, with the kit's cell, pad and SRAM models
   * - netlist with supplies and physical cells
     - ``verilog/sarod_chip_pg.v``
     - OpenROAD against the cells' LEF views, which must find every
       instance and pin of the DEF and no open supply pin
   * - parasitics
     - ``spef/sarod_chip_<corner>.spef``
     - the timing models, which are made from them
   * - constraints
     - ``sdc/sarod_chip_<mode>.sdc``
     - OpenSTA, on the routed netlist with the slow and with the fast
       libraries, with no warning
   * - clock report
     - ``clock_report.rst``
     - copied from ``make ECO=1 check-clocks``
   * - pad and bond list
     - ``pads.rst``
     - copied from *Sarod-BPM pads and bonding* (``doc/pads.rst``)

The corners are those of sign-off (``slow_1p08V_125C``, ``typ_1p20V_25C``
and ``fast_1p32V_m40C``), and the modes are ``func``, ``shift`` and
``capture``. ``MANIFEST.txt`` lists every view with its SHA-256, the
commit that built it and whether the tree was clean, the sign-off verdict
and the layout files that the views were made from. Running
``sha256sum -c MANIFEST.txt`` in ``build/eco1/handoff/`` checks a copy.

Note the following about the views:

- Each timing model is written in a session of its own with only its
  corner's libraries, from the ``func`` constraints without the board's
  driving cell. ``scan_en`` and ``test_mode`` are held low in that mode,
  so they have no arcs. Every SRAM has a typical view, and the typical
  I/O library is ``sg13g2_io_typ_1p2V_3p3V_25C``.
- In the models ``IOVDD`` carries the corner's I/O voltage (3.0, 3.3 and
  3.6 V). Their area is the die area of the routed database
  (7,639,696 um2), which replaces the smaller figure that the writer gives.
- The SDC files are the committed constraints as the timer holds them
  behind the built tree, with every clock propagated. The router writes
  the cell patterns of the ``func`` cut of the scan flops' SCD checks with
  the slow library's name (``sg13g2_stdcell_slow_1p08V_125C/sg13g2_sdfrbp_1``
  and three more), which no library of the other corners matches. make
  writes them as ``*/`` so that they match at every corner (see Scan
  flop checks in the timing models).
- The netlist without supplies leaves out fill, I/O filler, corner and
  bond pad cells, and is the same file as the ECO's routed netlist
  (``build/eco1/pnr/6_final.v``).
- The abstract obstructs the layout's metal on every routing layer, and
  on TopMetal1 and TopMetal2 that includes the bond pads. Each pin shape
  is cut out of the obstructions on its own layer and on every layer above
  it, with a clearance of that layer's minimum spacing in the technology
  LEF (1.64 um on TopMetal1, 2.0 um on TopMetal2). The signal pins on
  TopMetal1 are therefore open on TopMetal1 and TopMetal2, and the supply
  pins on TopMetal2. The rest of the die stays obstructed, and a router can
  reach every pin from above.

Scan flop checks in the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 19's views of release 1.2 kept the router's cell patterns. The cut of
the SCD checks then held at the slow corner only, and the typical and fast
models carried the setup and hold checks of the eight scan inputs
(``adc_a_data[0]`` to ``[7]``, against ``core_clk`` and, for bit 0,
``spi_sck``), which ``func`` does not time and sign-off does not judge.
Those are 16 checks of two arcs each.

The views were made again from run 19's layout files in the hand-off
rebuild of release 1.2 at commit 1bd1f51, with ``make ECO=1
handoff-views`` and then ``make ECO=1 check-handoff-faults``. The layout
checksum equals run 19's, so the layout, its netlists and the sign-off
record are those that run 19 signed off. Every view was read back, each
SDC also with the fast libraries, without a warning. The bad copy of the
``func`` SDC, with the slow library named again, failed at the fast
corner on its four patterns (warning 353), and every other bad copy
failed on its own fault.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 46

   * - Timing model
     - Arcs, run 19
     - Arcs, rebuild
     - Minimum period of ``core_clk`` in the model (ns)
   * - ``slow_1p08V_125C``
     - 334
     - 334
     - 9.652, unchanged
   * - ``typ_1p20V_25C``
     - 366
     - 334
     - 7.351 in run 19, 6.463 in the rebuild
   * - ``fast_1p32V_m40C``
     - 366
     - 334
     - 6.085 in run 19, 5.454 in the rebuild

Against run 19's views, three files changed:

- ``sdc/sarod_chip_func.sdc``, in its four cell patterns alone
- ``lib/sarod_chip_typ_1p20V_25C.lib`` and
  ``lib/sarod_chip_fast_1p32V_m40C.lib``, which lost the 16 checks, and
  whose minimum periods of ``core_clk`` and ``adc_a_clk`` are now shorter
  (``adc_a_clk`` 5.737 to 5.722 ns typical, 5.085 to 5.079 ns fast)

The GDS, the abstract, both netlists, the three SPEF files, the ``shift``
and ``capture`` SDC (which have no such patterns), the slow model, the
clock report and the pad list are byte for byte those of run 19. The
manifest names the rebuild's commit with a clean tree.

Rebuilding the views
--------------------

From a clean checkout, with the IHP SG13G2 kit in ``$PDK_ROOT``, the flow's
platform files under ``$FLOW_HOME`` and the tools of *Tools*, section
Versions (in ``tools/``):

::

   make signoff
   make ECO=1 check-clocks
   make PART=16 check-clocks
   make handoff

``make signoff`` builds release 1.1, release 1.2 and the 16-lane part
from synthesis to GDS, and then signs the three off side by side with the
sign-off command ``signoff`` and the project's checks of each routed
design. Release 1.2 is a patched copy of the sources, laid out with
release 1.1's flow in ``build/eco1/`` and signed off with
``signoff/sarod_eco1.toml``, and the 16-lane part is built in
``build/sarod16/`` and signed off with ``signoff/sarod16.toml``. Both are
also held to the release bars. The handed-over release 1.2, made by the
ECO on release 1.1's routed database, is rebuilt from commit 10de8ff. The
checks include ``make ECO=1 check-clocks`` and ``make PART=16
check-clocks``, which write the two clock reports, so the second and
third commands are needed alone only for a build folder that holds a
signed-off layout without its clock report.

``make handoff`` then writes the views of the table above to
``build/eco1/handoff/``, and the 16-lane part's. Release 1.2's took under
a minute (run 13), and neither part runs the flow. A checksum of the
layout files stands in for them, so the views are made again only when the
layout changes. A missing layout file, a clock report that is missing or
older than the routed netlist, or a missing pad list stops the target with
its name. ``make pads`` writes that list from the routed DEF, and
``make signoff`` fails when it differs from the layout.
``make check-handoff-faults``, which each part's sign-off also runs, reads
every view back once from a bad copy and passes only when each read-back
fails.

The figures above are updated from the new run's ``report.json``, its
timing reports in ``build/eco1/signoff/sarod_eco1/``, the clock report and
the project's checks.

16-lane part (release 2.0)
--------------------------

The 16-lane part is a die of its own, built from release 1.2's sources
with 16 correlator lanes and four template macros, 10 SRAMs in all. It
keeps release 1.2's function, ``PHASE_LIMITS`` included, and its top cell
is ``sarod16_chip``, so its GDS, LEF and Liberty never share a cell name
with the 8-lane part's. Everything in the sections above holds for it
unless this section says otherwise.

Its figures come from run 18, the first release 2.0 run, on the layout
of the frozen RTL (commit bce03aa) with the part's own clock tree and SRAM
input buffers, and from that run's clock report. Run 19 built the release
again from a clean checkout: the part's routed DEF, clock report and
sign-off record came out byte for byte the same, so run 18's figures
stand for it, and the port slacks below are read from run 19's sign-off.
Sign-off gave SIGNOFF PASS in both runs (see Open on the 16-lane part for
what is left).

Board and package
~~~~~~~~~~~~~~~~~

The part has the same 68 pads on the same sides and in the same order, in
the same 80-lead QFP. The rails, supply pads, corners, pad cells and the
board's duties at reset are those of release 1.2. The die is larger, so
the pad ring is spread over a longer row and every pad and bond pad sits
elsewhere. Their positions are in the part's own *Sarod-BPM pads and
bonding*.

Every pad is bonded to the same lead as on the 8-lane part, so one board
takes either part. The part's pad list takes the 8-lane part's leads rather
than the nearest ones, since by distance alone the south ``VDD`` pad of the
larger die would go to lead 34 instead of 35. The pad list check refuses a
pinout whose order or signals differ from the part's pads.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Outline
     - Value
     - Source
   * - die
     - 2,934 um square (8,608,356 um2)
     - frozen outline, 584 rows
   * - core
     - 2,207.52 um square, from 362.88 um on both axes
     - frozen outline
   * - keep-out for the process monitor, die coordinates
     - x and y 2,270.40 to 2,570.40 um
     - frozen outline

The keep-out is the 8-lane part's 300 um square at the core's northeast
corner and is treated in the same way.

Software
~~~~~~~~

Host software sees the differences that *Sarod-BPM interface*, sections
Parts, Registers and BIST, gives for the 16-lane part. For the board and
its software they come to the following:

- ``PART_ID`` at 0x15 reads 16, the lane count. On the 8-lane part 0x15
  is not decoded and reads 0, so software can tell the parts apart with
  one read.
- One template file serves both parts. The template window is the 8-lane
  part's, and the part's decoder moves each word to the macro and group
  that hold its four phases, so a word reads back as it was written.
- BIST covers the 10 SRAMs in the same time, and ``BIST_RESULT`` has one
  bit per macro, 10 bits in all. Templates and fit constants must be
  loaded again after it, as on the 8-lane part.
- Bunches may follow each other more closely and the loop is shorter, as
  the interface's table of the parts gives. Triggers closer than the
  part's bunch spacing may be dropped as overruns.

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Figure, testbench's sustained run
     - Value
     - Run
   * - bunch spacing (``FIGURE bunch_cycles``)
     - 186.0 cycles
     - 16
   * - worst loop time (``FIGURE loop_cycles``)
     - 90.7 cycles
     - 16

Power and decap
~~~~~~~~~~~~~~~

The 16 lanes double the correlator's switching, so the part's power and
decap differ from release 1.2's. Power and drop are at the slow corner with
the activity of the part's sustained workload run:

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Figure
     - Value
     - Run
   * - power, whole chip
     - 21.34 mW
     - 18
   * - of which in the pad cells
     - 10.27 mW
     - 18
   * - of which in the SRAMs
     - 0.76 mW
     - 18
   * - of which in the clock network
     - 4.51 mW
     - 18
   * - static drop, worst core rail
     - 2.54 mV (0.23%)
     - 18
   * - decap needed to hold the core supply within 5% over one cycle at
       the core's 11.07 mW
     - 1.54 nF
     - 18
   * - decap placed
     - 1,650 pF
     - 18
   * - drop of ``VDD`` and ``VSS`` apart
     - not recorded
     - 18
   * - drop on ``IOVDD`` and ``IOVSS``
     - not measured
     - 18

As on the 8-lane part the drop is static and fed at the supply pads only,
dynamic drop is not analysed, and the board should decouple each core pad
pair.

Port timing
~~~~~~~~~~~

The ports have the same constraints as release 1.2: the same clocks and
modes, board budgets, ``sg13g2_buf_4`` drivers and 10 pF loads, and the
same tester timing. The worst setup and hold over all endpoints are both
inside the core:

.. list-table::
   :header-rows: 1
   :widths: 46 34 20

   * - Figure
     - Value
     - Run
   * - worst setup, all modes and corners
     - +0.791 ns (``func``, slow, the fit SRAM read into ``dout[37]``)
     - 18
   * - worst hold, all modes and corners
     - +0.074 ns (``shift`` and ``capture``, fast)
     - 18
   * - worst hold in ``func``
     - +0.101 ns (fast)
     - 18
   * - scan chains
     - 8, of 939 or 940 flops, flushed in simulation of the routed
       netlist
     - 18

The slack of each port, over the three corners in ``func``, read from the
sign-off timing tables of run 19 in the same way as the table in Board
timing (the worst path into each register, so a port whose register has a
worse path from inside the core is not listed for that check). Release
1.2's figures are beside them:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 20 18

   * - Port
     - Setup slack (ns)
     - Hold slack (ns)
     - Release 1.2, setup and hold (ns)
     - Run
   * - ``adc_a_data`` to ``adc_a_clk``
     - +3.600 (slow, bit 1, rising edge)
     - +0.799 (slow, bit 0, rising edge)
     - +3.947, +0.809
     - 19
   * - ``adc_b_data`` to ``adc_b_clk``
     - +3.413 (slow, bit 5, rising edge)
     - +0.979 (fast, bit 5, falling edge)
     - +4.075, +0.632
     - 19
   * - ``res_data``, ``res_valid`` to ``res_clk``
     - +4.955 (slow, ``res_data[2]``)
     - +8.260 (slow, ``res_data[0]``)
     - +4.791, +8.561
     - 19
   * - ``phase_code``, ``phase_strobe`` to ``phase_clk``
     - +4.737 (slow, ``phase_code[0]``)
     - +8.418 (slow, ``phase_code[5]``)
     - +4.931, +8.241
     - 19
   * - ``spi_mosi`` to ``spi_sck``
     - +26.912 (slow)
     - +0.397 (fast, into ``hold_wdata[0]``)
     - +26.127, not in the reports
     - 19
   * - ``spi_cs_n`` release to ``spi_sck``
     - +26.008 (slow, recovery)
     - +0.483 (fast, removal)
     - +26.068, +0.422
     - 19
   * - ``spi_miso`` to ``spi_sck``
     - +21.571 (slow)
     - +2.644 (fast)
     - +21.252, +2.710
     - 19
   * - ``rst_n``, ``trigger``, ``freeze``
     - +5.150 (recovery), +7.854, +7.734 (slow)
     - not checked
     - +6.004, +7.928, +8.038
     - 19

The ADC capture registers stand beside their pads as on the 8-lane part,
and the margins differ by the wiring of the larger pad ring (up to
0.66 ns of setup on ADC B). Every port keeps more than 3.4 ns of setup
and 0.39 ns of hold.

The forwarded ports, measured as in Board timing:

.. list-table::
   :header-rows: 1
   :widths: 16 12 28 30 14

   * - Clock
     - Corner
     - Clock pin, early to late (ns)
     - Data less clock, earliest to latest (ns)
     - Run
   * - ``res_clk``
     - slow
     - 7.042 to 8.177
     - -0.902 to +0.187
     - 18
   * - ``phase_clk``
     - slow
     - 6.898 to 8.074
     - -0.749 to +0.446
     - 18
   * - ``res_clk``
     - fast
     - 2.747 to 3.437
     - -0.471 to +0.207
     - 18
   * - ``phase_clk``
     - fast
     - 2.680 to 3.386
     - -0.416 to +0.299
     - 18

Clock insertion at the SRAM pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core tree feeds 10 SRAM clock pins. The clock report of the part
gives each pin at both corners, and the table gives their spread beside
that of every rising ``core_clk`` sink:

.. list-table::
   :header-rows: 1
   :widths: 12 32 32 12 12

   * - Corner
     - SRAM clock pins (ns)
     - All sinks of ``core_clk`` (ns)
     - Skew (ns)
     - Run
   * - slow
     - 2.204 (fit) to 2.454 (template 1)
     - 2.204 to 2.644
     - 0.441
     - 18
   * - fast
     - 0.933 (fit) to 1.086 (template 1)
     - 0.933 to 1.131
     - 0.198
     - 18

The SRAM pins lead the registers, as the tree sets them for their read
access (0.20, 0.25 or 0.30 ns by macro size at the tree), and the skew
with them is within the 0.6 ns limit at both corners.

Hand-off views of the 16-lane part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make PART=16 handoff`` writes the part's views to
``build/sarod16/handoff/``, and ``make handoff`` writes them after release
1.2's. They are the views of the table in Hand-off views, named
``sarod16_chip`` instead of ``sarod_chip``, with the part's own pad list
and its clock report of 10 SRAM pins, and each is read back in the same way
against the part's own routed layout. The timing models carry the part's
die area. The SDC's cell patterns take the cells from any library and
each SDC is also read back at the fast corner, as for release 1.2 (see
Scan flop checks in the timing models), so the part's three models had
334 arcs each in run 19.

In runs 18 and 19 the project checks of the part made every view and
read each back, and each read-back failed on its bad copy
(``check-handoff-faults``). In run 19 ``make handoff`` then listed the 15
views of each part in its manifest, at commit ff6c84a with a clean tree.

From release 2.1 the part's views also hold ``spare_cells.txt``, a list
generated from the signed-off layout. For every spare cell it gives the
cell, its place and orientation in the DEF, and its cluster. For every
spare flop it gives the cluster's centre, the clock leaf net and the core
clock's insertion at the flop at the three corners (2.30 to 2.63 ns slow,
1.46 to 1.65 ns typical and 0.98 to 1.09 ns fast in run 21). The list is
read back against the routed DEF, and a copy that lacks a cell or names
one wrongly must fail. A metal-only change picks its cells from this list.

The base layers of the part (wells, implants, active, poly, contacts and
their fill, listed in *Sarod-BPM plan*, section 16-lane base layers) must
stay as released through a metal-only change. ``make PART=16
base-layer-record`` writes a digest of each base layer of the final GDS
and of the placed-instance list to ``runs/sarod16_base_layers.txt``, and
``make PART=16 check-base-layers`` compares a rebuilt layout with it. The
record of release 2.1 is committed with the release run. A later change
runs that comparison on its rebuilt start before any edit. Revisions are
compared by these digests rather than by the GDS checksum, because the
metal fill and the kit's top-metal filler write dates into the GDS.

Open on the 16-lane part
~~~~~~~~~~~~~~~~~~~~~~~~

Nothing of the part stands in ``signoff/pending``. Its release bars
(``signoff run signoff/sarod16.toml --release``) passed in run 19.
The proof of the placed netlist against the RTL took 20 to 35 minutes in
runs 18 and 19. Since run 20 it takes an x of the RTL as any value, backed
by proofs of each unit that holds an x, and ends in under a minute. The
timing models cover the ``func`` mode only, as on the 8-lane part. None of
this changes the pins or the package.

Sign-off's comparison of the routed netlist with the RTL (the ``rtl``
check) passed in run 19 with the note that 847 of 25,417 compare points
rest on 64 random runs of 20,000 cycles and are not proved. Each is the
next state of a register bit that takes a multiplier's product:

- in each of the 16 correlator lanes, bits 4 to 21 of ``part_high`` and
  bits 4 to 22 of ``part_low`` (592 points)
- in the fitter, ``part_high`` and ``part_low`` of each of the four
  electrodes, ``first_high``, ``first_low``, ``second_high`` and
  ``second_low`` (238 points)
- in the servo, bits 4 to 13 of ``proportional`` and 4 to 10 of
  ``integral`` (17 points)

Up to run 20 no project proof covered these points in the routed netlist
that the check compares, as the rest of this section says. From run 21
the part's routed checks also prove the routed netlist (``6_final.v``)
against the RTL (``make PART=16 equivalence-routed``, EQUIVALENT in run
21, where sign-off's note named 848 points), so a difference in those
registers that reaches a pin or an SRAM input is ruled out in the routed
netlist too. The part's proof ``make PART=16 equivalence`` takes the
placed netlist (``3_place.v``). From reset, with ``scan_en`` and
``test_mode`` at 0, it proves that netlist's 21 outputs and 2,840 SRAM
input pins equal to those of the reference netlist that synthesis writes
from the RTL (EQUIVALENT, run 19), so in the placed netlist a
difference in those registers that reaches a pin is ruled out. Sign-off's
``equiv`` check proves the routed netlist equal to the synthesized one
register by register (7,517 of 7,517), but no proof joins the
synthesized netlist to the placed one. The mutant proofs (``make PART=16
mutant-proofs``) decide three mutants of the RTL and compare no netlist.
On release 1.2 the project's proof takes the routed netlist itself (see
What sign-off covered).
