Sign-off correlation, test timing, decoupling and abstract
==========================================================

Release 1.0 (run 11) was read as a hand-off and five faults were found,
rows D1 to D5 of *Sarod-BPM design review*. This run fixes them in the
layout scripts, constraints and hand-off scripts and ends in release 1.1.
The RTL and the bench are unchanged, synthesis gives the same 34,637
cells, and the floorplan is that of run 11.

Each trial started from the synthesized netlist in a copy of the tree
with its own build folder and ran the flow to GDS on 4 threads. Trial E
repeated D on 8 threads and gave a byte-identical routed DEF, so the
layout does not depend on the thread count. Figures marked (flow) are
the flow's final report, the others sign-off's. Sign-off was run in full
on D, and with ``--only slack`` on A and B.

- A: parasitics by corner alone (D1).
- B: A with the function mode's SCD checks cut (D2) and the tester timing
  set (D3).
- C: B with decap cells for 2.7 nF (D4).
- D: B with decap cells for 1.3 nF, the release candidate.

Parasitics by corner (D1)
-------------------------

Sign-off extracts the routed wires once with the kit's nominal rules and
times the slow corner on 1.12 and the fast corner on 0.88 times that
capacitance. Its report says so (``IHP_rcx_patterns.rules is nominal
only: max and min RC are its capacitance times 1.12 and 0.88``), and the
C_UNIT line of its parasitics reads the same. The flow timed both corners
on the nominal extraction, so at the fast corner it saw every wire 14%
heavier than sign-off did, and hold better. Release 1.0's routed ECO read
the worst hold at +0.073 ns, over its floor of 0.05 ns, where sign-off
read +0.025 ns.

Every scene now takes the platform's wire estimates with its corner's
scale from the clock tree on, and the extraction script writes a copy of
each extraction per corner with the capacitance unit scaled. The routed
ECO, the final report and the clock report read those. On release 1.0's
own layout, the scaled copies gave the flow +0.552 ns of setup and
+0.026 ns of hold, where sign-off read +0.552 and +0.025.

``make correlation`` sets the flow's routed slack beside sign-off's.
Release 1.0 against release 1.1, by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - 1.0 setup, flow / sign-off
     - 1.0 hold, flow / sign-off
     - 1.1 setup, flow / sign-off
     - 1.1 hold, flow / sign-off
   * - ``func`` slow
     - +0.659 / +0.552
     - +0.134 / +0.243
     - +1.311 / +1.311
     - +0.311 / +0.311
   * - ``func`` fast
     - +3.499 / +3.581
     - +0.073 / +0.025
     - +3.879 / +3.899
     - +0.106 / +0.106
   * - ``shift`` slow
     - +6.868 / +6.832
     - +0.134 / +0.243
     - +6.653 / +6.648
     - +0.306 / +0.306
   * - ``shift`` fast
     - +8.559 / +8.592
     - +0.073 / +0.025
     - +7.223 / +7.222
     - +0.100 / +0.100
   * - ``capture`` slow
     - +3.598 / +3.457
     - +0.134 / +0.243
     - +2.562 / +2.564
     - +0.306 / +0.306
   * - ``capture`` fast
     - +7.275 / +7.339
     - +0.073 / +0.025
     - +6.890 / +6.890
     - +0.100 / +0.100

The 20 worst hold endpoints of ``func`` at the fast corner, by sign-off,
with the flow's slack on the same endpoint (ns). Release 1.0's flow figure
is from its nominal extraction, read again on its layout with the scripts
of its commit:

.. list-table::
   :header-rows: 1

   * - Release 1.0 endpoint
     - Flow
     - Sign-off
     - Release 1.1 endpoint
     - Flow
     - Sign-off
   * - ``u_ring1`` ``A_DIN[3]``
     - +0.073
     - +0.025
     - ``u_adc_b.gen_word[4].stored[19]/D``
     - +0.106
     - +0.106
   * - ``u_ring3`` ``A_DIN[11]``
     - +0.102
     - +0.069
     - ``u_adc_b.gen_word[7].stored[19]/D``
     - +0.106
     - +0.106
   * - ``u_ring0`` ``A_DIN[3]``
     - +0.124
     - +0.076
     - ``u_adc_b.gen_word[7].stored[22]/D``
     - +0.106
     - +0.106
   * - ``u_ring0`` ``A_BIST_ADDR[1]``
     - +0.140
     - +0.089
     - ``u_adc_b.gen_word[6].stored[21]/D``
     - +0.109
     - +0.109
   * - ``u_ring3`` ``A_DIN[46]``
     - +0.117
     - +0.090
     - ``u_adc_b.gen_word[6].stored[10]/D``
     - +0.110
     - +0.110
   * - ``u_ring2`` ``A_DIN[46]``
     - +0.118
     - +0.091
     - ``u_adc_a.gen_word[7].stored[2]/D``
     - +0.117
     - +0.117
   * - ``u_ring3`` ``A_DIN[44]``
     - +0.132
     - +0.092
     - ``u_adc_b.gen_word[6].stored[5]/D``
     - +0.117
     - +0.117
   * - ``u_ring2`` ``A_DIN[3]``
     - +0.127
     - +0.093
     - ``u_adc_b.gen_word[6].stored[4]/D``
     - +0.118
     - +0.118
   * - ``u_ring2`` ``A_DIN[44]``
     - +0.134
     - +0.094
     - ``scan_lockup_7_520/D``
     - +0.119
     - +0.119
   * - ``u_ring3`` ``A_DIN[17]``
     - +0.149
     - +0.099
     - ``u_adc_b.gen_word[6].stored[13]/D``
     - +0.120
     - +0.120
   * - ``u_ring2`` ``A_DIN[17]``
     - +0.150
     - +0.100
     - ``u_adc_b.gen_word[4].stored[4]/D``
     - +0.120
     - +0.120
   * - ``u_align.u_sync_start_a_rise.u_stage2/D``
     - +0.100
     - +0.101
     - ``u_adc_b.gen_word[7].stored[3]/D``
     - +0.120
     - +0.120
   * - ``u_align.late_b/SCD``
     - +0.102
     - +0.103
     - ``u_adc_b.gen_word[7].stored[4]/D``
     - +0.123
     - +0.123
   * - ``u_adc_a.gen_word[6].stored[3]/SCD``
     - +0.104
     - +0.106
     - ``u_adc_b.gen_word[1].stored[2]/D``
     - +0.124
     - +0.124
   * - ``u_ring1`` ``A_DIN[54]``
     - +0.160
     - +0.107
     - ``u_adc_b.gen_word[3].stored[2]/D``
     - +0.124
     - +0.124
   * - ``u_win.history[2][40]/SCD``
     - +0.108
     - +0.107
     - ``u_adc_b.gen_word[7].stored[1]/D``
     - +0.124
     - +0.124
   * - ``u_win.history[2][41]/SCD``
     - +0.109
     - +0.107
     - ``u_adc_b.gen_word[7].stored[17]/D``
     - +0.125
     - +0.125
   * - ``u_ring3`` ``A_DIN[59]``
     - +0.154
     - +0.109
     - ``u_win.gen_entry[11].stored[26]/D``
     - +0.125
     - +0.125
   * - ``u_ring0`` ``A_DIN[4]``
     - +0.177
     - +0.110
     - ``u_ring3`` ``A_DIN[44]``
     - +0.125
     - +0.125
   * - ``u_win.history[5][47]/SCD``
     - +0.108
     - +0.110
     - ``u_adc_a.gen_word[0].stored[12]/D``
     - +0.126
     - +0.126

Over the 20 worst endpoints of each mode the flow was up to 0.068 ns
optimistic in release 1.0, always on SRAM inputs with long wires, and is
within 0.001 ns in release 1.1. ``make correlation`` writes the whole
table for the shift and capture modes too.

Trial A alone read +0.805 ns of setup and +0.103 ns of hold at sign-off
(flow +0.805 and +0.104), but took 1,200 hold buffers, 99 more than
release 1.0, because the fast corner's hold was now seen as sign-off sees
it. Its ECO found the routed design at -0.073 ns (fast) and repaired it to
+0.104 ns.

Function mode timing (D2)
-------------------------

Release 1.0's worst ``func`` setup was ``adc_a_data[1]`` to the scan input
(SCD) of ``u_fit_unit.first_value[2]``, +0.552 ns under the 10 ns crossing
bound. ``func`` holds ``scan_en`` at 0, which reaches every scan flop's
SCE, but the kit's Liberty gives the setup and hold checks on SCD no
``when`` condition, so case analysis cannot remove them, and OpenSTA
checked every SCD pin in the function mode. The function mode now cuts exactly the CLK to SCD check arcs of the four scan
flop cells, with the reason beside the constraint. Sign-off's exceptions
and constrained checks passed with it, and ``func`` has 13,354 hold
endpoints at the fast corner in release 1.1, against 19,419 in release
1.0.

The function mode's worst setup path at each corner, from sign-off's
tables:

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.0, any path
     - Release 1.0, functional
     - Release 1.1
   * - slow
     - +0.552, ``adc_a_data[1]`` to ``u_fit_unit.first_value[2]/SCD``
     - +0.969, ``u_bridge.cmd_addr[11]`` to ``u_mem.host_rdata[26]``
     - +1.311, ``u_corr.u_peak.low_value[0]`` to
       ``u_corr.u_peak.best_value[24]``
   * - typical
     - +2.661, ``adc_a_data[2]`` to ``u_regs.count_high[18]/SCD``
     - +3.095, ``adc_b_data[7]`` to ``u_adc_b.odd_word[7]``
     - +3.380, ``u_align.u_sync_start_b_fall.u_stage2`` to
       ``u_align.fall_b``
   * - fast
     - +3.581, ``u_align.u_sync_start_b_fall.u_stage2`` to
       ``u_phase_tx.phase_clk/SCD``
     - +3.962, ``adc_b_data[7]`` to ``u_adc_b.odd_word[7]``
     - +3.899, ``u_align.u_sync_start_b_fall.u_stage2`` to
       ``u_align.fall_b``

The slow-corner path is the peak search's compare and select, 41 stages
in 8.0 ns. The host read path that stood at +0.969 ns reads +1.463 ns
(``host_rdata[27]``); we did not trace which repair moved it. The
typical and fast paths are half-cycle paths from the falling-edge start
synchronizer. ``make worst-paths`` gives the three worst paths of each
mode.

Tester timing (D3)
------------------

The tester inputs had an input delay of 0 ns (min) at the clock pad. The
shift mode's hold at each chain head then asked for the whole clock
insertion, so the eight scan-in pads, which are ``adc_a_data[7:0]``,
carried 6 to 9 repeaters each, and the functional ADC capture paths
behind the same pads carried them too. The plan's Tester timing section
now gives a timing set at 25 MHz: inputs driven 10 ns after the edge and
outputs strobed 10 ns before the next one, each edge within 2 ns. The
constraints take input delays of 8 and 12 ns and output delays of 8 and
12 ns, and the shift and capture port budgets are 20% and 30% of the
period.

``make adc-window`` measured both layouts with sign-off's parasitics.
Delays are the late sums of the repeaters between the pad and the
register at the slow corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - repeaters from a scan-in pad to its chain head
     - 6 to 9, 3.43 to 3.90 ns
     - 0 to 3, 0 to 1.68 ns, all shared with the ADC capture path
   * - repeaters on the 48 ADC capture paths
     - 287, up to 4.30 ns (``adc_a_data[6]``, 9 cells)
     - 141, up to 2.48 ns (``adc_a_data[4]``, 4 cells)
   * - pad to capture register, late, spread over the bits, fast
     - 0.81 to 1.76 ns
     - 0.31 to 0.98 ns
   * - widest window the chip needs, slow
     - 2.049 ns (``adc_a_data[9]`` rise)
     - 1.864 ns (``adc_a_data[8]`` fall)
   * - widest window the chip needs, fast
     - 1.003 ns (``adc_a_data[9]`` rise)
     - 0.964 ns (``adc_a_data[0]`` fall)

The repeaters that remain serve the function mode's own hold: the ADC
data arrives 1.0 ns after the ADC clock edge at the pins, and the ADC
tree delays the capture clock by 1.3 to 2.2 ns at the slow corner. The
ADC window is 7 ns a half cycle (data valid from 4.0 ns to 11.0 ns), so
every bit keeps about 5 ns of margin.

Decoupling (D4)
---------------

Decap cells now go into the free rows at the start of the routing stage,
placed by the power grid's static drop, and are locked so that the ECO
places its buffers round them. The cell capacitances come from a
simulation of the kit's devices (``make decap-capacitance``: 17.9 fF for
``sg13g2_decap_4`` and 35.5 fF for ``sg13g2_decap_8`` at 1.2 V, typical).

Trial C sized the decap on the whole chip's 19.4 mW and placed 79,282
cells (971,526 um2, 2.7 nF). It routed with no violations and took the
hold buffers to 953, but the pads' 10.3 mW are not drawn from the core
rail. On the core's 9.1 mW the plan asks for 1.3 nF, and trial D placed
38,029 cells (467,524 um2, 1,300 pF). Trial C's sign-off was stopped once
D had replaced it, so C is not signed off.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Release 1.1
   * - decap cells, area, capacitance
     - none
     - 38,029, 467,524 um2, 1.3 nF
   * - static drop on ``VDD``
     - 2.69 mV (0.249%)
     - 2.49 mV (0.230%)
   * - power, whole chip
     - 19.35 mW
     - 19.33 mW
   * - leakage
     - 0.070 mW
     - 0.077 mW
   * - DRC (kit deck), LVS
     - clean
     - clean

Static drop does not see decap, so the drop moved only with the layout.
Dynamic drop is not analysed by sign-off or by the project.

Abstract and timing models (D5)
-------------------------------

The abstract writer obstructs the bond pads' metal on TopMetal1 and
TopMetal2, pins included. The hand-off script now cuts each pin shape,
grown by the layer's spacing (1.64 um on TopMetal1, 2.0 um on TopMetal2),
out of the obstructions on its layer and every layer above it. The
read-back fails when any obstruction overlaps a pin shape on its layer or
above, and ``make check-handoff-faults`` shows it failing on a copy with
an obstruction over ``trigger``::

   PASS lef: 60 of 60 bond pad pins reachable from above, no obstruction over their 68 shapes on their own layer or above
   FAIL lef: 1 of 60 bond pad pins are covered from above in build/handoff-work/faults/covered_pin.lef

The timing models gave the writer's area of 4,859,054 um2. They now carry
the die's 7,639,696 um2, taken from the routed database, and the Liberty
read-back fails on a model whose area is not the die's.

Hold buffers
------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Hold buffers (share of cell area)
     - Hold, worst scene
   * - release 1.0
     - 1,101 (1.72%)
     - +0.025 (sign-off)
   * - A
     - 1,200 (1.80%)
     - +0.103 (sign-off)
   * - B
     - 1,033 (1.65%)
     - +0.103 (sign-off)
   * - C
     - 953 (1.57%)
     - +0.085 (flow)
   * - D
     - 1,025 (1.64%)
     - +0.100 (sign-off)

Counted by the sink behind each chain of hold buffers, the chain heads'
scan inputs of the fitter took 37 in D against 105, and the ADC capture
logic 105 against 158. The SRAM data inputs took 453 against 393, since
their hold at the fast corner is now seen as sign-off sees it.

Sign-off of D
-------------

::

   SIGNOFF PASS sarod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  lvs          26 of 26 items passed, 2062 s
   figures: setup_slack_ns=1.3112 hold_slack_ns=0.1001 ir_drop_pct=0.2302 power_mw=19.325

On 6 threads beside other runs it took about 35 minutes. Every project check
passed, after the hold-buffer check's fault case was mended: it renamed
the first 8,000 cells of the DEF as hold buffers, and with decap cells
first in the DEF it renamed 7,997 decap cells, which the check leaves out
of the standard-cell area, so the bad copy passed. The fault case now
renames logic cells only.

Release 1.1
-----------

The release run was made at b25e65e, whose layout scripts, constraints,
RTL and bench are those of D (ee7a209 and later commits changed only
documents), from a fresh clone and an empty build folder on 8 threads:
``make signoff THREADS=8``, then ``signoff run signoff/sarod.toml
--release -j 8``, then ``make handoff``. ``make signoff`` took 32 minutes:
4 for synthesis and the flow to GDS, 25 for the sign-off command and 3 for
the project's checks of the routed design, every one of which passed with
its fault case failing as it should. The release bars took 30 minutes and
``make handoff`` under one, since ``make signoff`` had already built and
read back the views for its own checks. The layout's figures equal D's in
every digit given here::

   SIGNOFF PASS sarod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS sarod: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: setup_slack_ns=1.3112 hold_slack_ns=0.1001 power_mw=19.325 cell_area_um2=7.3589e+05
   PASS hold_buffers: 1025 cells, 12080 um2 of 735893 um2 (1.64%, limit 8.0%)
   decap cells 38029, area 467524 um2, capacitance 1300.0 pF
   correlation: 60 endpoints compared, largest difference 0.001 ns
   PASS lef: 60 of 60 bond pad pins reachable from above, no obstruction over their 68 shapes on their own layer or above
   PASS liberty: sarod_chip_fast_1p32V_m40C.lib gives sarod_chip an area of 7639696 um2, the die's 2764.0 x 2764.0 um
   manifest: 15 views, commit b25e65e8af2b

Sign-off's figures of the release run: static drop 2.49 mV (0.230%),
leakage 0.077 mW, lines 99.64% and branches 99.38% covered, mutants 90%
(27 of 30) and control mutants 95% (19 of 20) killed, bunch spacing 250
cycles, loop latency 154.7 cycles. The ADC window summary lines are those
of D: widest window 1.864 ns slow and 0.964 ns fast, largest pad path
delay 2.475 ns through 4 cells. The hand-off manifest lists the views'
checksums and the routed database, DEF, netlist, GDS, parasitics and
sign-off report they were made from; it names the tree as modified only
by ``doc/sarod_routed.png`` and ``runs/signoff.csv``, which ``make
signoff`` writes. Those two files and ``runs/clock_report.rst`` are
committed from this run.
