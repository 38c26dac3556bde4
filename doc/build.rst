Sarod-BPM build and test
========================

make builds three configurations from one checkout, and writes everything
under ``build/``, which is not committed:

- release 1.1, the 8-lane part, from the files at the top, in ``build/``
- release 1.2 (``make ECO=1``), in ``build/eco1``, with sources from
  ``make eco1-src``, laid out by release 1.1's flow and settings
- the 16-lane part (``make PART=16``), in ``build/sarod16``, with sources
  from ``make sarod16-src``

make applies ``eco/phase_limits.patch`` to a copy of release 1.1's
sources in ``build/eco1/src``. For the 16-lane part it applies
``sarod16/sources.patch`` to a copy of release 1.2's sources in
``build/sarod16/src``, and lays the files of ``flow/sarod16`` (settings,
macro placement, channel report and metal fill) over a copy of the flow's
scripts in ``build/sarod16/flow``.

Continuous integration
----------------------

CI runs ``make ci`` through ``.ci/run``. It runs three parts side by side:

- Release 1.1: the reference model's tests and the check of the generated
  cases, the sign-off command's lock, design and bench checks, the
  four-state reset check and the register map check (each with its bad
  input), the resets run on a copy whose cut-frame mark is never set,
  then synthesis with the check of the SPI slave's cut-frame mark (and its
  bad inputs), the flow through global placement with its own checks, the
  equivalence proof of the placed netlist against the RTL, the early
  sign-off of the placed DEF, the floorplan check and the checks seen to
  fail.
- Release 1.2: the patched copy's model tests, the check of its cases, the
  design and bench checks on ``signoff/sarod_eco1.toml``, its register
  map check and the cut-frame mark check of its synthesized netlist.
- The 16-lane part: its model tests and cases (with the 8-lane template
  file unchanged), the lock, design, bench, coverage and mutant checks on
  ``signoff/sarod16.toml``, its reset and register map checks, and beside
  them its flow through global placement with the same checks as release
  1.1's.

The frozen releases keep their design and bench checks. Their coverage and
mutants were answered at their sign-off (runs 12 and 13). The times of CI
are in *Runs*.

Sign-off
--------

``make signoff`` runs outside CI. It first builds the three layouts to
GDS, the 16-lane part (``PART16_THREADS``, 7 by default) beside release
1.1 and then release 1.2 (``THREADS``). Release 1.2 is its patched RTL,
synthesized and laid out with release 1.1's flow.

It then signs the three off side by side, each on ``SIGNOFF_THREADS``
cores (3 by default):

- Release 1.1: the whole sign-off command on ``signoff/sarod.toml``, which
  writes its figures to ``runs/signoff.csv``, and then the project's
  checks of the routed design. These are floorplan, keep-out, the kit's
  wide-line spacing rule TM2.bR on TopMetal2 (which the kit's deck that
  sign-off runs does not find between two wide lines), clocks, hold
  buffers, scan flush, reset, pad list, worst paths, the correlation with
  sign-off, the ADC capture windows and the hand-off views' read-backs,
  each with its bad input, and the SPI slave's cut-frame mark in the
  routed netlist.
- Release 1.2 (``make ECO=1 signoff``): the same on
  ``signoff/sarod_eco1.toml``, which also holds release 1.1's ports, pin
  shapes, pin order and outline unchanged, with the equivalence proof of
  its placed netlist against the patched RTL and its register map.
- The 16-lane part (``make PART=16 signoff``): the same on
  ``signoff/sarod16.toml``, with the proofs of its placed and routed
  netlists, its register map, its mutant proofs and its spare checks.

Beside the recording run of release 1.2 and of the 16-lane part, a second
run of the sign-off command applies the release bars, which compare the
layout's figures with the committed ``runs/signoff.csv``. A layout whose
figures have changed therefore passes its release bars only once its new
record is committed.

A project check that fails passes only where ``signoff/pending`` lists it
under the configuration's name and the check's target.

Hand-off
--------

``make handoff`` then collects the views of release 1.2 in
``build/eco1/handoff/`` and those of the 16-lane part in
``build/sarod16/handoff/``, and ``make handoff-views`` writes release
1.1's in ``build/handoff/``. *Sarod-BPM integration notes*, section
Hand-off views, lists the views and says how they are made.

The SPI register map is *Sarod-BPM interface*, which describes release 1.2
and marks ``PHASE_LIMITS`` as added there. ``make check-register-map``
holds it to release 1.1's RTL, ``make ECO=1 check-register-map`` to
release 1.2's and ``make PART=16 check-register-map`` to the 16-lane
part's.

Other targets
-------------

- ``make place``, ``make route``, ``make gds``, ``make pads``,
  ``make worst-paths``, ``make correlation``, ``make decap-capacitance``,
  ``make tb-verilator`` and ``make sim-checks``
- with ``ECO=1``, the same flow targets for release 1.2, after
  ``make eco1-src``
- with ``PART=16``, the same flow targets for the 16-lane part, after
  ``make sarod16-src``

``make adc-window`` gives the setup and hold time that each ADC data pin
needs at its capturing clock edge, at the slow and fast corners, and the
buffers and delay cells between each ADC data pad and the registers it
reaches. It reads the routed netlist and sign-off's parasitics as they
stand (``ADC_WINDOW_SPEF_slow`` and ``ADC_WINDOW_SPEF_fast`` name other
ones) and writes ``build/checks/adc_window/adc_window.rst``.
``make check-adc-window-faults`` shows it failing on bad inputs.

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog, one module per file, top ``sarod_chip``
   * - ``tb/``
     - the self-checking testbench and SRAM models
   * - ``model/``, ``tests/``
     - reference model, vector generator and generated cases, own checks
   * - ``constraints/``
     - SDC for the ``func``, ``shift`` and ``capture`` modes
   * - ``flow/``
     - the Tcl flow library, a file per stage, and in ``flow/sarod16`` the
       16-lane part's settings, macro placement, channel report and metal
       fill. The ``eco1`` files are release 1.2's former functional ECO on
       release 1.1's routed database, which no target calls; they ran at
       commit b91e036
   * - ``signoff/``
     - sign-off configuration, locked limits, pending items
   * - ``doc/``
     - interface specification, plan, review table, integration notes,
       pad lists, releases, this note, pictures
   * - ``runs/``
     - run table and records
   * - ``eco/``
     - release 1.2's patch of the RTL, model, bench, cases and design
       description
   * - ``sarod16/``
     - the 16-lane part's patch of release 1.2's RTL, model, case
       generator, bench and design description
   * - ``tools/``
     - everything specific to the tools, with their versions
