## Hand-off views

The chip goes to integration as a set of views of the signed-off layout.
They are written from the routed database, its GDS and the parasitics
that sign-off timed, and never from a layout that make builds for them.
Each view is read back by the tool that consumes it before it counts, and
the target fails when a read fails.

| View | File under `build/handoff/` | Read back by |
|---|---|---|
| GDS with seal ring and fill | `gds/sarod_chip.gds` | KLayout: one top cell `sarod_chip` spanning the 2,764 um die |
| abstract | `lef/sarod_chip.lef` | OpenROAD: the macro, its size and 60 pins (56 signal pins on the bond pads, `VDD`, `VSS`, `IOVDD`, `IOVSS`), obstructions |
| timing models | `lib/sarod_chip_<corner>.lib` | OpenSTA: a pin for every port, a check or delay arc on every port that the mode does not hold, clock to `res_valid` slower at each slower corner |
| netlist | `verilog/sarod_chip.v` | the simulator, with the kit's cell, pad and SRAM models |
| netlist with supplies and physical cells | `verilog/sarod_chip_pg.v` | OpenROAD, against the cells' LEF views: every instance and pin of the DEF, no open supply pin |
| parasitics | `spef/sarod_chip_<corner>.spef` | the timing models, which are made from them |
| constraints | `sdc/sarod_chip_<mode>.sdc` | OpenSTA, on the routed netlist, with no warning |
| clock report | `clock_report.rst` | copied from `make check-clocks` |
| pad and bond list | `pads.rst` | copied from `doc/pads.rst` |

The corners are those of sign-off: `slow_1p08V_125C`, `typ_1p20V_25C`
and `fast_1p32V_m40C`. The modes are `func`, `shift` and `capture`.
`MANIFEST.txt` lists every view with its SHA-256, the commit that built
it and whether the tree was clean, the sign-off verdict, and the layout
files that the views were made from. `sha256sum -c MANIFEST.txt` in
`build/handoff/` checks a copy.

### Building them

The views need a signed-off layout in `build/` and the clock report:

    make signoff          # or a build folder that holds a signed-off run
    make check-clocks
    make handoff

`make handoff` takes under a minute. It never runs the flow. A checksum
of the layout files stands in for them, so the views are made again only
when the layout changes. A missing layout file, clock report or
`doc/pads.rst` stops the target with its name. `make check-handoff-faults`
runs every read-back once on a bad copy of its view and passes only when
each one fails.

### Notes

- Each timing model is written in a session of its own with only its
  corner's libraries, from the `func` constraints without the board's
  driving cell. `scan_en` and `test_mode` are held low in that mode, so
  they have no arcs. Every SRAM has a typical view, and the typical I/O
  library is `sg13g2_io_typ_1p2V_3p3V_25C`.
- In the models `IOVDD` carries the corner's I/O voltage (3.0, 3.3 and
  3.6 V). Their area attribute (4,858,546 um2) is not the die area
  (7,639,696 um2).
- The SDC files are the committed constraints as the timer holds them
  behind the built tree, with every clock propagated.
- The netlist without supplies leaves out fill, I/O filler, corner and
  bond pad cells, and is the same file as the flow's `6_final.v`.
- The abstract's obstructions on TopMetal1 and TopMetal2 come from the
  bond pads' own metal and cover the pins there. They serve a package
  or a bond diagram, not a router that must reach the pins.
