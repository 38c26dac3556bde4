Sarod-BPM integration notes
===========================

Sarod-BPM is one IHP SG13G2 die, 2,764 um square, with 68 pads for an
80-lead QFP. The core is 2,037.6 x 2,037.42 um and starts at 362.88 um from
the die's lower-left corner on both axes. It runs from a 100 MHz
``core_clk``, takes two DDR ADC buses, drives two output ports with
forwarded 50 MHz clocks and has an SPI slave for the host. What is seen
at each pin and register is specified in *Sarod-BPM interface*, and the
pad order of each side in *Sarod-BPM plan*, section Core and die. These
notes give what the board and the package need beyond that.

Every figure here names the run it comes from, so that a later run can
replace it. "Run 09" is run 4 of run 09 in ``runs/``, at commit 6f3681f,
whose whole sign-off ended with SIGNOFF PASS. Its figures come from the
sign-off report (``build/signoff/sarod/report.json``), the timing reports
beside it and the project's own checks of that layout. A line that says a
figure is not yet measured means that no run has produced it.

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

The three core pairs feed a core ring on TopMetal1 and TopMetal2. The north
side has only an I/O pair, so the core is fed from the west, east and south.
The I/O supplies reach every pad cell through the pad ring. The corners
pair the supplies as the kit's Liberty does: 1.08 V with 3.0 V at 125 C,
1.2 V with 3.3 V at 25 C and 1.32 V with 3.6 V at -40 C. The bond pad
position of every pad is in the pad list that ``make handoff`` writes.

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
     - 19.5 mW
     - 09
   * - of which in the pad cells
     - 10.3 mW
     - 09
   * - of which in the clock network
     - 3.4 mW
     - 09
   * - of which in the SRAMs
     - 0.64 mW
     - 09
   * - static drop on ``VDD``
     - 2.12 mV (0.197%), worst at die (814.32, 1,212.87) um
     - 09
   * - static drop on ``VSS``
     - 1.84 mV (0.171%), worst at die (1,401.36, 1,436.01) um
     - 09
   * - limit per core rail, 3% of 1.08 V
     - 32.4 mV
     -
   * - drop on ``IOVDD`` and ``IOVSS``
     - not yet measured
     -
   * - current per rail
     - not yet measured
     -

The drop is static, with each rail held ideal at its three pad pins on
TopMetal2, so bond wires, package and board come on top of it. The pads'
own current is left out of the drop. The power figure does not say which
rail carries the pad cells' share.

Power-up and reset
------------------

Every register has an asynchronous reset, so ``rst_n`` acts at once and
no clock is needed while it is low. (One SPI frame flag is cleared by a
high ``spi_cs_n`` instead.) Each clock domain leaves reset through its
own two-flop synchronizer, on its own clock. We therefore advise holding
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
     - 0x80 until the first servo update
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
``func``, read from the sign-off timing reports of run 09. A slack is the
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
     - +2.496 (slow, bit 2, falling edge)
     - +0.949 (fast, bit 3, falling edge)
     - 09
   * - ``adc_b_data`` to ``adc_b_clk``
     - as ADC A
     - +2.158 (slow, bit 9, rising edge)
     - +0.996 (typical, bit 9, falling edge)
     - 09
   * - ``res_data``, ``res_valid`` to ``res_clk``
     - receiver needs 4.5 ns setup and 0.5 ns hold before and after the
       rising edge, 10 pF
     - +5.137 (slow, ``res_data[1]``)
     - +6.885 (slow, ``res_data[6]``)
     - 09
   * - ``phase_code``, ``phase_strobe`` to ``phase_clk``
     - as the result port
     - +4.884 (slow, ``phase_code[7]``)
     - +8.020 (slow, ``phase_code[3]``)
     - 09
   * - ``spi_mosi``, ``spi_cs_n`` to ``spi_sck``
     - change 0 to 20 ns after a rising edge, 20 MHz
     - +26.505 (slow, ``spi_mosi``)
     - +0.529 (fast, ``spi_mosi``)
     - 09
   * - ``spi_cs_n`` release to ``spi_sck``
     - as above
     - +25.793 (slow, recovery)
     - +0.877 (fast, removal)
     - 09
   * - ``spi_miso`` to ``spi_sck``
     - valid 20 ns before the rising edge, 0 ns hold
     - +21.421 (slow)
     - +2.608 (fast)
     - 09
   * - ``rst_n``, ``trigger``, ``freeze``
     - at most 10 ns from the pin to the first register
     - +7.440, +8.315, +8.346 (slow)
     - not checked
     - 09

ADC ports. The ADC launches each word 1.0 to 4.0 ns after an edge of its
clock, and the capture register beside the pad takes it on the opposite
edge, 10 ns later. The ADC clocks are asynchronous to ``core_clk`` and to
each other. The slacks assume the fast edges of the ``sg13g2_buf_4`` model
at the pins. A slower board edge adds delay in the input pad, most on a
falling edge (run 06), and that comes out of these slacks.

Forwarded ports. ``res_clk`` and ``phase_clk`` are ``core_clk`` divided by
two in the core. Each passes the same test multiplexer cell and the same
output pad as its data. Data changes on the core edge at which the
forwarded clock falls, so at the pads it changes about half a forwarded
period (10 ns) from each rising edge, on which the board samples. Into
10 pF the output pads take 3.75 ns for a transition at the slow corner
(run 09).

SPI. The port uses mode 0 at up to 20 MHz. The frame rules (chip select
before the first edge, after the last one and between frames) are in
*Sarod-BPM interface*, section SPI frames.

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
- 760, 760 and six of 759 flops (run 09), with lockup latches where a chain
  changes clock domain. ``build/pnr/scan_chains.txt`` lists every element.
- the tester gets 10 ns for inputs and 10 ns for outputs in the 40 ns
  period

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
     - +27.188 (slow)
     - +0.168 (fast)
     - 09
   * - scan outputs, ``shift``
     - +19.705 (slow)
     - +2.830 (fast)
     - 09
   * - whole design, ``capture``
     - +4.466 (slow)
     - +0.050 (fast)
     - 09

A shift simulation of the routed netlist flushed all eight chains in 1,840
cycles at 40 ns (run 09). The project writes no test patterns, and capture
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
and y 2,100.30 to 2,400.30 um (run 09). The floorplan derives it from the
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
run 09.

What sign-off covered
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Area
     - Run 09 showed
     - Not covered
   * - timing
     - setup +0.774 ns and hold +0.050 ns, the worst over three modes and
       three corners
     - Hold at the fast corner has only 0.050 ns, and no hold repair runs
       after routing. The SRAMs' fast view is at -55 C while the cells'
       fast corner is -40 C. The kit's extraction rules are nominal, and
       the slow and fast corners take 1.12 and 0.88 times their
       capacitance. The 56 nets where a bond pad abuts its pad cell have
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
       their LEF has no gate area. A stricter copy of the kit's deck found
       0 markers on the GDS of the same layout once (run 09), outside
       ``make``.
   * - DRC, LVS
     - clean, with density
     - The kit's extra rules did not run. The SRAMs, pad cells, bond
       pads, corner and pad fillers are black boxes, and 757 markers
       where a bond pad meets its pad cell (``Pad.fR_*``) were not
       counted.
   * - supplies
     - static drop of the core rails (see Supplies)
     - ``IOVDD`` and ``IOVSS``, dynamic drop, electromigration and
       simultaneous switching of the outputs are not analysed. The power
       comes from a run without cell delays, so glitch power is left out.
   * - function
     - testbench on the RTL and both netlists, coverage 99.6% of lines,
       27 of 30 mutants caught
     - What no run covers is listed in *Sarod-BPM testbench*, section
       Known misses and limits.
   * - equivalence
     - routed netlist equal to the synthesized netlist and to the RTL
     - Only with ``scan_en`` and ``test_mode`` at 0, so capture mode is not
       proved. 551 of 20,519 compare points rest on random simulation.
   * - crossings
     - every crossing listed with its scheme
     - Structure only. Pulse widths, Gray coding and data stability are
       left to the testbench.
   * - scan
     - flush of all eight chains, timing in ``shift`` and ``capture``
     - No test patterns.

Nothing that stays open in ``signoff/pending`` concerns the pins or the
package.

Rebuilding the views
--------------------

From a clean checkout, with the IHP SG13G2 kit in ``$PDK_ROOT``, the flow's
platform files under ``$FLOW_HOME`` and the tools of *Tools*, section
Versions (in ``tools/``):

::

   make signoff
   make handoff

``make signoff`` builds the chip from synthesis to GDS, runs the sign-off
command ``signoff`` and then the project's checks of the routed design. It
took about 45 minutes on 8 threads from an empty build folder (run 09).
``make handoff`` then collects the views in ``build/handoff/``:

- the GDS with seal ring and fill
- the LEF abstract
- Liberty at the slow, typical and fast corners
- the synthesized and routed netlists
- the routed SPEF
- the SDC of each mode
- the clock report, with the insertion delay at every SRAM clock pin
- the pad list, which also goes to ``doc/``

The figures above are updated from the new run's ``report.json``, its
timing reports in ``build/signoff/sarod/`` and the project's checks.
