Release 1.2 laid out from its sources, and the repaired layouts signed off
==========================================================================

Run 22 left release 1.2 unsigned: its functional ECO on the repaired
release 1.1 database missed setup by 3.158 ns and failed sign-off's
comparison of the routed netlist. Release 1.2 is now laid out from its
patched sources by release 1.1's flow and settings, as the other two
configurations are, and the ECO's scripts stay in the tree as they ran at
commit b91e036. The 16-lane part's layout of run 22 failed the project's
clock check on its first full set of routed checks, and a lead cell on one
SRAM clock mends it. This run is the sign-off of both layouts, with the
release bars, in a development build. Release 1.1 keeps run 22's layout
and sign-off.

Release 1.2 by the flow
-----------------------

``make ECO=1`` now runs the same stages as release 1.1 on the patched
synthesis (35,099 logic cells, 6,091 registers), from commit 073c643 on 5
threads. The layout took about 20 minutes to the GDS with its fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, ``func`` slow (ns)
     - Hold, worst scene (ns)
     - Notes
   * - placement
     - -0.00 (ideal clocks)
     - -0.59 (ideal clocks)
     - 54% utilization
   * - clock tree and repair
     - +1.617
     - +0.100
     - 55%
   * - global route
     - +0.111
     - +0.100
     - 555 tracks of overflow, as release 1.1's 1,030 routed clean
   * - routed, after the routed ECO stage
     - +0.887
     - +0.061
     - 0 router violations, 0 antenna violations

The routed layout is ``doc/sarod_release12_routed.png``; the ECO's picture
of run 13 stays in ``doc/sarod_eco1_routed.png``.

Sign-off's frozen check holds release 1.1's ports, pin shapes, pin order
and outline, so a board made for release 1.1 takes release 1.2, and it
passed (4 of 4 items). The limits path that failed the ECO is no longer
the worst: the worst setup path of the run is given below.

16-lane part: a lead cell on the results macro's clock
-------------------------------------------------------

The project's clock check on run 22's routed part failed:

.. code-block:: text

   core_clk   rise slow  sinks  7019 insertion 2.304 to 2.920 ns, skew 0.616 ns
   FAIL clock_skew: core_clk rise at slow 0.616 ns > 0.6 (u_core.u_mem.u_res.u_sram/A_CLK 2.304, u_core.u_corr.u_peak.high_value[27]$_DFFE_PN0P_/CLK 2.920)

The tree pads every SRAM feed with whole delay cells (0.1 ns each at the
slow corner) until it is within 0.05 ns of its macro's lead. The results
macro stopped 0.048 ns short, with a lead of 0.298 ns for its 0.25, and
routing widened it, so it was the earliest sink by 42 ps. The part's
routed ECO stage (``flow/sarod16/eco.tcl``) now puts one more delay cell
ahead of that feed before its slew and hold repair, and reroutes the two
nets. Only the stages from the routed ECO on ran again (commit 5f4535c).

.. code-block:: text

   ECO lead cell clk_feed_u_core_u_mem_u_res_u_sram_lead0 ahead of clk_feed_u_core_u_mem_u_res_u_sram
   ECO 0 router violations, 0 antenna violations, 0 wiring faults
   core_clk   rise slow  sinks  7019 insertion 2.345 to 2.913 ns, skew 0.568 ns
   PASS clocks: insertion of core_clk at most 3.5 ns, skew at most 0.6 ns in 4 domains at 2 corners

The stage's hold repair ended at the same scene slacks as in run 22
(+0.060 ns fast, +0.050 ns in the test modes).

Sign-off
--------

Each layout had a recording run of the checks that give the record's
figures (``--record --only bench,size,placement,routing,power,slack,
constrained,exceptions``) and then a whole run with the release bars
(``--release``), which compares those figures with the record, on 5
threads, side by side with each other and with the project's checks.
Release 1.2's record run also ran ``frozen``.

Release 1.2 (``signoff/sarod_eco1.toml``, layout of 073c643):

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 293 s
   PASS  lvs          26 of 26 items passed, 2835 s
   PASS  drc          3 of 3 items passed, 4028 s
   PASS  slack        57 of 57 items passed, 5303 s
   PASS  bench        18 of 18 items passed, 5364 s
           note: the runs took 70 s in all; over 40 s makes gatesim and mutants slow
   PASS  gatesim      24 of 24 items passed, 6818 s
   PASS  mutants      18 of 18 items passed, 7109 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod_eco1: 31 passed; not applicable: rebuilt, levels, faults

Setup +0.887 ns (``func``, slow corner, ``u_core.u_fit_unit.second_coef[8]``
to ``second_low[29]``) and hold +0.061 ns, 35,155 cells, 744,759 um2 of
cells, 19.72 mW, IR drop 0.26% (2.76 mV), bunch spacing 250 and loop 154.7
cycles. The flow's routed report equals sign-off's slack to within
0.021 ns in every mode and corner (``make correlation``). The mutant draw
left the event counters' high halves (survivors 21, 26, 96 and 105 of
this draw), which only 65,535 events of one counter reach.

Every project check of the routed design passed: floorplan, keep-out in
the GDS, clocks (core clock 2.214 to 2.777 ns with skew 0.562 ns at the
slow corner, 0.939 to 1.170 ns and 0.230 ns at the fast one), hold buffers
(1,071 cells, 1.79%), backend faults, scan flush and reset check, pads,
worst paths, the record faults, the hand-off read-backs, the correlation,
the ADC windows, the cut-frame mark, the proof of the placed netlist
against the patched RTL (136 s) and the register map. ``make ECO=1
handoff-views`` then wrote the 15 views. The ADC window check read the
parasitics of the recording run, since the make target's default folder
still held run 22's.

The 16-lane part (``signoff/sarod16.toml``, layout of 5f4535c):

.. code-block:: text

   PASS  crossings    14 of 14 items passed, 182 s
   PASS  lvs          26 of 26 items passed, 5713 s
   PASS  slack        57 of 57 items passed, 6317 s
   PASS  gatesim      24 of 24 items passed, 8313 s
   PASS  mutants      2 of 2 items passed, 8763 s
           note: survivor 27 (all): ../../var/cache/sarod/build/sarod16/src/rtl/mem_access.sv:309: 'buffer_valid & (buffer_target == TARGET_BITS'(m))' stuck at 0, in the logic of u_core.u_mem.u_fit.addr
           note: survivor 105 (control): ../../var/cache/sarod/build/sarod16/src/rtl/spi_slave.sv:66: '~frame_lost' stuck at 1, in the logic of u_core.u_spi.at_read_load
   PASS  faults       4 of 4 items passed, 3095 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sarod16: 31 passed; not applicable: frozen, rebuilt, levels

Setup +0.727 ns (``func``, slow corner, ``u_core.u_corr.u_peak.low_value[1]``
to ``best_value[1]``) and hold +0.050 ns, 47,434 cells, 1,002,084 um2 of
cells, 22.19 mW, IR drop 0.36% (3.93 mV), bunch spacing 186 and loop 90.7
cycles, 99.83% of lines and 99.61% of branches. The flow's routed report
equals sign-off's slack to within 0.021 ns. The mutant draw's survivors
are 14 (the shift fill), 27, 94 and 105.

The project's routed checks passed: floorplan, keep-out, clocks (above),
hold buffers (1,507 cells, 1.71%), backend faults, scan flush and reset
check, pads, worst paths, record faults, hand-off read-backs, correlation,
ADC windows (on the recording run's parasitics), cut-frame mark, both
netlist proofs (placed 133 s, routed 210 s, the routed one with a budget
of 1,200 s after it ran out of 300 s beside the sign-offs), register map,
spare checks (41 clusters, 1,066 cells, farthest flop 385.0 um) and the
base-layer faults. ``make PART=16 handoff-views`` wrote the 16 views. Of
the mutant proofs, the SPI slave's two (13 and 105) and the correlator's
(94) passed with their bad cases. The fit-address proof (27) failed, as
below.

Checks mended on the way
------------------------

- The 16-lane part's fit-address model no longer elaborated, since the
  SPI slave now instantiates the kit's set and clear flop, which the
  model's reader does not know. The model now reads the slave as its
  ports alone, as it reads the multiplexer and SRAM wrappers. It then
  failed at step 1, because its first cycle assumed only the core reset
  and the buffer's registers now clear at a clock edge from ``rst_mem_n``.
  With both resets assumed in the first cycle it fails at step 5: a reset
  in the cycle between a fit-constant word's commit and the buffer's write
  clears the host address at once while the buffer still writes, so the
  mutant writes the word into fit-constant word 0. The mutant reaches a
  pin since the repairs. The memreset run's buffer steps now reset in that
  cycle at every SPI phase and read word 0 back, and fail on the mutant in
  all three configurations (``make tb-fit-reset-bad``). The proof stays in
  and fails.
- The proof of the part's placed netlist ran out of its 300 s beside three
  sign-offs on 4 threads, and in a CI run on 3. The synthesis hints' stages
  instantiate the pads, which only the job's pad models define, so the
  checker read no stage and searched unguided. Each stage now gets the pad
  models, and the proof ended in about 20 s; the budget is now 900 s.

Not done in this run: a release-bar run of release 1.1, ``make handoff``
for the part, and sign-off's gate-level, coverage and mutant checks with
the new memreset run.
