GDS, seal ring and fill
=======================

``make gds`` streams the final DEF with KLayout, merges the layouts of the
cells, pads, bond pads and SRAMs, adds the kit's seal ring at the die edge
and fills the chip. The die is 2,764 um square, and the seal ring is made
for that size by the kit's ``sealring.py``. Its shapes go flat into the top
cell. The stream script fails on a DEF cell without a GDS layout, on a
layer without a GDS number and on a DEF without exactly one placement
blockage, which is taken as the keep-out. The keep-out gets the kit's
no-fill marker (layer 160/0), so that no fill enters it.

Front-end fill
--------------

The kit's Activ and GatPoly fill works on the flat layout and is known not
to finish on a die of this size, so it was not run. Our own fill puts one
3.4 um Activ square and one 1.4 um wide GatPoly bar in each 7.0 x 5.0 um
tile, with the kit's spacings (AFil.c, AFil.c1, GFil.d). It fills inside
the seal ring, 1.2 um clear of every placed cell's outline and of the seal
ring's own front-end layers. Filler cells count as cells, so the rows get
none, and the free area is the macro halos, the ring channel and the area
around the bond pads: 1.18 mm2, which took 26,353 tiles in 7 s.

Metal fill
----------

The kit's metal fill (``filler.py -rd no_activ``) took 4 minutes and met
every global density, but left 800 um windows short on Metal1 to Metal5.
It spaces its fill squares 1.5 to 2.0 um apart, where the rules ask for
0.42 um, so the narrow gaps of the routed core took little fill. Our own
fill of Metal1 to Metal5 (``flow/fill_metal.py``) puts 3.5 um squares and
then 1 um squares in tiles with 0.6 um between squares, 0.5 um clear of
drawn metal and 1.1 um clear of TRANS. It leaves the SRAMs and the pad ring
whole on Metal1 to Metal4 and fills Metal5 over the SRAMs, which have none.
The kit's script still fills TopMetal1 and TopMetal2.

The kit's density rules (``run_drc.py --density_only``), on the same
streamed layout:

.. list-table::
   :header-rows: 1

   * - Rule
     - Kit's metal fill
     - Our metal fill
     - Limit
   * - Activ global (AFil.g)
     - 35.32%
     - 35.32%
     - 35 to 55%
   * - GatPoly global (GFil.g)
     - 14.92%
     - 14.92%
     - 15% at least
   * - Metal1 global
     - 39.34%
     - 39.66%
     - 35 to 60%
   * - Metal2 global
     - 37.46%
     - 36.65%
     - 35 to 60%
   * - Metal3 to Metal5 global
     - 41.8 to 45.0%
     - 53.5 to 55.3%
     - 35 to 60%
   * - TopMetal1, TopMetal2 global
     - 42.37%, 38.34%
     - 42.37%, 38.34%
     - 25 to 70%
   * - Metal1 to Metal5 in 800 um windows (MFil.h)
     - 22 failing windows, 21.9 to 24.8% in those we measured
     - none below 25%
     - 25 to 75%

The window failures lay over the upper half of the core, where the
template macros, the correlator channel and the keep-out share the
windows. GatPoly was 0.08 points short with bars 3.4 um tall. The bars are
now 4.0 um tall, which adds about 0.3 points by count of tiles. Activ has
only 0.32 points in hand, and GatPoly about 0.2 points by count. Both rest
on the free area outside the rows, so a larger core or fewer macro halos
would cost them.

The first sign-off on our metal fill found 2,500 markers of MFil.c (fill
0.3 um from the metal of the pads, bond pads and SRAMs), because their
outlines had been cut out without clearance. With the outlines sized by
the same 0.5 um, the main deck and the density rules passed at sign-off
(run 08, run 4). The extra rules were not run, which sign-off allows on
this die.

``make check-gds-keepout`` holds the final GDS to the keep-out: no cell,
fill or front-end shape more than 1 um inside its edge, and no top-level
wire wholly in it. It passed, and failed on a copy with one 1 um square of
Metal3 fill at the keep-out's centre.
