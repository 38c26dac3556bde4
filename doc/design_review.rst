Sarod-BPM design review
=======================

The plan was reviewed against the requirements before design work began,
by working concrete cases through it and recomputing its budgets. Rows R1
to R8 are the faults found in that review. Rows S1 to S4 were found
afterwards by working further cases through the plan, rows C1 to C3
by reading the signed-off chip of run 09 against the plan as a hand-off,
and rows D1 to D5 by reading release 1.0 as a hand-off. Rows E1 to E3 come
from the review of the 16-lane part (release 2.0), which was made on the
requirements and the plan's section on that part. Every fix is part
of *Sarod-BPM plan*, *Sarod-BPM interface* or *Sarod-BPM integration
notes*. Bench runs are named as in the testbench, and layout runs are
recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A high ``spi_cs_n`` cleared the whole SPI domain. The master may
       raise it 25 ns after the last SCK rise while the core copies the
       word 21 to 41 ns after that rise, so the clear races the copy and
       the toggle falling to 0 reads as a second request of zeros. A reset
       synchronizer on SCK also lost the first bits of the first frame, and
       a read had no turnaround.
     - high
     - ``spi_cs_n`` clears only the bit counter, shift register and MISO,
       asynchronously, with its release timed as recovery against the
       first SCK rise. The toggles and holding registers are reset by
       ``rst_n`` alone and keep a word until the core takes it. A read
       frame has eight turnaround bits, enough for the longest memory wait.
     - bench ``spi``
   * - R2
     - One set of fit coefficients served two template sets. After a set
       switch the new templates were fitted with the old coefficients (a
       template scaled by 2 gives amplitudes off by 2), and a reload with
       processing off lost about 900 bunches.
     - high
     - The fitter reads the peak template back from the template macros,
       and the fit memory holds constants per set, phase and electrode, so
       templates and constants switch together. Validity comes from the
       peak value, which keeps the fitter out of the servo loop.
     - bench ``setswitch``
   * - R3
     - Pairing followed FIFO order with a fixed delay. A reset released
       between the two ADC clocks' edges starts one stream a sample early
       (about a quarter of resets at 5 ns of skew), and resetting one side
       alone made its Gray write pointer jump by several bits.
     - high
     - A resync resets both ADC ports, both FIFO read sides and
       ``sample_align`` together. After each start ``sample_align``
       measures the A to B offset and pairs by it, and the offset is
       readable in ``ALIGN_STATUS``.
     - bench ``align`` (resync in mid-traffic) and ``resets``
   * - R4
     - BIST drove one address to every macro. A 1024-word March C- wrapped
       in the 256- and 512-word macros, so every good die failed. The
       macro also forbids an access in the cycle on either side of an
       ``A_BIST_EN`` change.
     - medium
     - Each macro's ``A_BIST_MEN`` and compare are bounded by its own
       depth, and every ``A_BIST_MEN`` is low for a cycle around each
       ``A_BIST_EN`` change.
     - bench ``bist``, a pass on all 8 macros and a faulty model that
       fails one macro alone
   * - R5
     - A BIST start or a coefficient reload could land while an accepted
       bunch was still reading templates and constants, and a bad amplitude
       moved ``phase_code``.
     - medium
     - A disable takes effect at a bunch boundary, ``STATUS.IDLE`` shows
       when nothing is in flight, and BIST starts only from that state.
     - bench ``resets`` (BIST start and disable right after an accepted trigger)
   * - R6
     - A trigger in the first cycles after reset or resync took its window
       from a history with no fresh samples, and a trigger held high
       through the reset release was taken as an edge.
     - medium
     - A trigger is accepted only once the history holds ``PRETRIGGER``
       fresh samples, and the edge detector resets to high.
     - bench ``resets``, four-state reset check (``make check-reset-x``)
   * - R7
     - The correlator channel (300 x 784.48 um) held about 155,000 um2 of
       logic, 66% before tree and repair and 76 to 79% after, and the
       200 um fitter channel 71%. With 2 x 346 macro pins and 128 template
       bits a cycle in the first, neither routes.
     - high
     - Channels are sized for at most 55% synthesized logic: correlator
       400 um, fitter 280 um. Column A is derived again from the LEF
       heights, with the results macro at y 457.66.
     - run 01 in ``runs/``: placement and global route with channel
       density and the overflow map
   * - R8
     - The loop figure was timed to a change of ``phase_code``. Without a
       ``SERVO_LOAD`` or new limits, a settled servo or an invalid bunch
       never changes it, so the worst case came only from the first
       bunches.
     - medium
     - Every processed bunch gives a ``phase_strobe`` pulse, and
       ``loop_cycles`` is timed to the strobe over every bunch of the
       sustained run.
     - bench ``workload``
   * - S1
     - The A to B sample offset measured on 10 ns core edges can be one
       sample off, depending on the clock phase and the start sample,
       because each ADC port starts through its own synchronizer.
     - high
     - Each start is timestamped on both core edges (5 ns), the
       programmed ``AB_PHASE`` is subtracted, and the result is rounded to
       samples.
     - bench ``align``, sweeping the A to B phase through zero with random
       start moments
   * - S2
     - Scan capture (``test_mode`` 1, ``scan_en`` 0) is timed in neither
       ``func`` nor ``shift``, so hold between the domains that are
       asynchronous in function is never checked on the common core clock.
     - high
     - A third timing mode, ``capture``, with every domain on ``core_clk``
       at 40 ns.
     - ``constraints/capture.sdc``, held by the early sign-off of the
       placed design; routed timing in ``capture`` at the slow and fast
       corners is still to run
   * - S3
     - A short ``freeze`` pulse may be missed or followed as a level, and
       no rearm was defined.
     - medium
     - The synchronized rising edge is latched, the current window is
       finished, and the ring holds until an SPI rearm with ``freeze`` low.
       ``STATUS.RING_FROZEN`` shows the state.
     - bench ``freeze``
   * - S4
     - An ADC resync during a window joins samples from before and after
       the gap into one valid bunch.
     - medium
     - An incomplete window is aborted with no servo update, strobe,
       record or ring entry, and counted in ``DROP_COUNT``. A complete
       window finishes.
     - bench ``align`` (resync while a window fills)
   * - C1
     - The core tree was one call to the tree builder with a buffer
       list, so the trunk, the branches round the keep-out and the SRAM
       clock pins' lead were whatever the tool chose.
     - medium
     - ``flow/cts.tcl`` places the trunk up the column gap to the tap and
       the west, east and north branches, with a wide, spaced rule on
       Metal4 and Metal5, and the builder adds balanced leaves below
       them. The SRAM clock pins lead the registers by 0.20 to 0.30 ns by
       macro, the clock multiplexers' core inputs are set to the capture
       depth, and the ports' registers sit on leaves of their own.
     - run 10 (trials T0 to T6 and the sign-off), clock report
   * - C2
     - The placement put the fitter in the correlator channel and the
       correlator in the west strip, left the east and south strips
       empty, and the ``res_clk`` toggle register 2.1 mm from its pad.
     - medium
     - Held to the planned areas, the units lengthened every main flow
       and lost 4.7 ns, so the plan now gives the measured places. The
       registers that launch ``res_`` and ``phase_`` are held beside
       their pads.
     - run 10 (placement trials P0 to P4)
   * - C3
     - Run 09's records had a broken figure, a one-off check on a
       modified copy of a kit deck, no worst paths, and fault inputs
       built inline in the Makefile.
     - low
     - The figure is corrected, the one-off check is gone, each routed
       run gives its worst paths by mode (``make worst-paths``), and the
       fault inputs are scripts in ``tests/faults``.
     - runs 09 and 10, ``make check-record-faults``
   * - D1
     - The flow timed the slow and fast corners on the same nominal
       extraction, while sign-off times them with 1.12 and 0.88 times
       its capacitance. The routed ECO read ``u_ring_wr.ring_wdata[3]``
       to ``u_ring1`` ``A_DIN[3]`` at +0.073 ns where sign-off read
       +0.025 ns, so it never repaired that path.
     - medium
     - Every scene scales the wire estimates from the clock tree on, and
       the routed ECO, the final report and the clock report read the
       extraction scaled by corner as sign-off scales it.
     - run 12 (trial A, correlation tables), ``make correlation``
   * - D2
     - The function mode's worst setup was ``adc_a_data[1]`` to the scan
       input of a chain head (+0.552 ns), which that mode cannot
       exercise with ``scan_en`` held at 0.
     - medium
     - The Liberty gives the scan flops' SCD checks no condition on SCE,
       so ``func`` cuts exactly those check arcs, with the reason beside
       the constraint. The function mode's worst path is now functional.
     - run 12 (trial B, worst paths by mode)
   * - D3
     - The tester inputs had a minimum input delay of 0 at the clock pad,
       so the scan-in pads, which are ADC data pads, took up to 3.7 ns
       of delay cells, and those sat on the functional ADC capture path
       with a different delay on each bit.
     - medium
     - A tester timing set at 25 MHz (plan, Tester timing) gives the
       inputs 8 to 12 ns and the outputs 8 to 12 ns, and the shift and
       capture budgets follow it.
     - run 12 (trial B, ``make adc-window`` before and after)
   * - D4
     - The core had no decap cells, because they broke rule M1.b when put
       in after routing.
     - low
     - Decap cells for 1.3 nF go in before detailed routing, placed by
       static drop and locked, and route clean.
     - run 12 (trials C and D, DRC at sign-off)
   * - D5
     - The abstract's TopMetal1 and TopMetal2 obstructions covered the
       bond pad pins, and the timing models gave 4,859,054 um2 for the
       7,639,696 um2 die.
     - medium
     - Each pin shape is cut out of the obstructions on its layer and
       above, with the layer's spacing, and the models carry the die
       area. The read-backs fail on a covered pin and a wrong area.
     - ``make handoff``, ``make check-handoff-faults``
   * - E1
     - Each correlator channel of the 16-lane part holds eight lanes, as
       the 8-lane part's one channel does. At 300 um (235,344 um2) their
       150,000 to 160,000 um2 of logic fill 64 to 68% of it before the read
       registers, tree and repair, against the 55% rule that gave the
       8-lane channel its 400 um. This is R7 again.
     - high
     - Both correlator channels keep 400 um and the rule of at most 55%
       own logic before tree and repair.
     - floorplan check, which reports each correlator channel's logic
       share after global placement; placement and global-route runs with
       the overflow map in ``runs/``
   * - E2
     - Column A (858 um of macros, two correlator channels, the fitter
       channel and the gaps) came to 1,778 um with 300 um channels and
       1,978 um with 400 um ones. That leaves 224 um of the 2,202 um core
       for the north strip and the south region, which take 259.6 and
       458 um on the 8-lane part.
     - medium
     - The results macro moves to column B above ring 3, which the larger
       core keeps clear of the keep-out. Column A is then about 1,790 um
       and leaves about 410 um, and the plan gives every macro's position.
     - floorplan check of macro positions, the keep-out and the strips;
       legal macro placement in the CI flow
   * - E3
     - The template window's fields differed between the parts (the set
       bit moved from address bit 8 to bit 7, and tap 0 of phase 8 from
       0x1020 to 0x1200), and no register told the parts apart. A board
       that takes either part could not know which layout to load.
     - medium
     - Software sees the 8-lane layout on both parts, and the 16-lane
       decoder maps each quad of phases to its macro and group. A
       read-only ``PART_ID`` at 0x15 reads 16, where the 8-lane part reads
       0.
     - 16-lane bench run that loads the 8-lane part's template file and
       checks every bunch against the model; register map check of
       release 2.0 with ``PART_ID``

Some figures of the plan were corrected in the review without a fault
behind them. The SRAM input hold at the slow corner is 1.04 to 1.07 ns on
``A_DIN`` and ``A_BM`` at fast clock and data edges, and the hold buffers
stay well under 8% with the SRAM clocks early. The drop limit is 3% of the
slow corner's supply, so power and drop are both taken at that corner. The
ADC input pad falls in 0.74 ns at the slow corner, which is why the
falling-edge capture gets about 0.45 ns of data delay. The macros are
784.48 um wide.

One reported fault was not taken. It held that only a bench line named
``FIGURE cycles`` becomes a sign-off figure. The sign-off command reads
every ``FIGURE name number`` line as the figure ``bench_name``, so
``bench_bunch_cycles`` and ``bench_loop_cycles`` are read as planned.

The review also recomputed these budgets and found them sound: pads per
side, the core side and both columns, latency and bunch spacing, the SRAM
read paths, clock insertion, the forwarded outputs at 10 pF, SPI MISO and
scan out.

For the 16-lane part the review recomputed bunch spacing, the occupancy of
the template, ring and result ports, the 52% rule (a core of about 2,202 um
and a die of about 2,928 um), column B against the keep-out, pads per side,
clock insertion, the hold-buffer share, static drop and the cell ceiling,
and found them sound. The loop keeps about 25 cycles of room rather than
30, because the 8-lane part measured 4.7 cycles over its plan.

One reported fault on the 16-lane part was not taken. It held that the
plan names a ``capture`` mode that the specification lacks. The
constraints and sign-off already time scan capture as a mode of its own
beside ``func`` and ``shift`` (row S2), and the 16-lane part keeps all
three.

Spare cells of the 16-lane part
-------------------------------

The plan's section on the spare cells of release 2.1 was reviewed by
working cases through it. Its five faults are rows S1 to S5 below. They
are numbered as in that review and are not the S rows of the first table.
The review also turned the spare flops into scan flops with their scan
pins tied, and left the places to the signed-off database with the rule
in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - On a 350 um grid alone, no origin (1,225 tried in 10 um steps)
       put a cluster in both 60 um ring channels, which lie 751 um apart.
       A read register in the middle of a ring channel was then at best
       574 um from a cluster, against the 400 um rule.
     - high
     - Two clusters in every macro channel, at its quarter points. The
       grid, from a stated origin, covers the strips and the rest. The
       400 um rule is measured over every placed flop.
     - the placement script, which stops on a flop out of reach; the
       spare-plan check on the placed and the routed design, with its bad
       inputs
   * - S2
     - A cluster had 45 tied inputs and two tie cells at 16 inputs each,
       so either every cluster broke the fan-out rule or 13 inputs went to
       rails.
     - high
     - Three ``tielo`` and one ``tiehi`` a cluster, 49 inputs in all (47
       low, 2 high).
     - spare-plan check of tie fan-out and polarity per cluster, with a
       tie driving 17 inputs as its bad input
   * - S3
     - A used spare flop clocked from the nearest leaf net could land
       behind a unit's clock gate (the fitter's is open about 27 of 186
       cycles) and lose a write outside those cycles, while scan shift,
       with the gate held open, still passed. Near the ring macros the
       nearest leaf is an SRAM's early clock net, and a one-gate path from
       it fails hold at the fast corner with no delay cell to mend it.
     - high
     - Spare flops are sinks of the ungated core clock, placed and
       balanced by the tree builder, and a change makes its enable with a
       spare mux. Each cluster has two delay cells. The spare-cell list
       gives each cluster's clock leaf and insertion per corner.
     - clock check with the spare flops among the sinks; spare-plan check
       that every spare flop hangs on an ungated leaf, with a flop behind
       a clock gate as its bad input
   * - S4
     - A later metal-only change would be compared with a rebuild of
       release 2.1 rather than with the signed-off layout, so a tool
       update that legalized a few cells differently would pass and still
       differ from the released base layers.
     - high
     - A generated record of the signed-off layout (a digest per base
       layer of the GDS and of the placed-instance list) is committed at
       release 2.1. A later change first compares its rebuilt start with
       it.
     - base-layer record check, failing on a layout with one cell moved
   * - S5
     - A spare flop with its clock tied low would leave 50 unclocked clock
       pins and 50 unconstrained endpoints. The flow fails on any
       unconstrained endpoint, so the first stage after the spares would
       fail, and CI with it.
     - medium
     - The spare flops are clocked (S3). The timer takes every tied pin
       as a constant, so the flow's endpoint check reports no spare pin
       and needs no exclusion. No timing exception names a spare.
     - flow's unconstrained-endpoint check, seen to fail on an undriven
       register pin (``make PART=16 check-faults``)
