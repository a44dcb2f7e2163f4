DRC of the top outside its partitions
=====================================

Three draws of sign-off's drc check have covered 702 of the top's 2,016
windows of 10 um (run 023), and the whole die in tiles would take about 30
hours of processor time. The partition's own whole-die check (run 021)
already covers every shape of the partition's GDS, which is merged
unchanged into the top's. The whole-die check (``scripts/drc_full.py``) now
takes ``--partition CELL``, and ``make check-drc-top-area`` runs it on the
top's final GDS with the partition cell ``mcr_part``. The placements of
that cell are read from the GDS. On run 022's top they are the eight
outlines of 122.688 by 133.92 um at the places that the top's DEF gives
u_part0 to u_part7.

A tile that lies wholly inside a partition's outline less a band of 4 um
is an interior tile. Its clip keeps only M6 and the layers above it (M6 to
M9, V6 to V9 and the pad layer), so the top's M7 wires and straps, its M8
and M9 mesh and the V6 cuts onto the partition's M6 straps are checked
over the interiors as well, with the partition's M6 under them. Every
other tile (the spine, the channels, the east column, the die's edges and
every tile that meets the band) runs the deck as the partition's check
does. The band is the deck's longest reach among the metal and via rules
(2 um, in M8.W.5 and M9.W.5, which shrink a wire by 1 um twice) plus the
2 um clip margin. A marker that a top shape at a partition's edge takes
part in therefore lies in a checked tile, together with every shape within
reach of it.

The stock classes gained V6.M7.AUX.2, V7.M8.AUX.2 and GATE.S.1, which
sign-off's drc notes as stock on the top (run 023). The summary file now
gives the tiles, the rules, the time and the markers of each rule for both
uses of the script. Each clip is now pruned from the layout once written.
The clips of the top's 512 tiles then took 154 s to cut, against 627 s
before, with the same shapes in every clip compared.

Self-tests
----------

``tests/cases/drc_top_area.py`` draws a top of 130 by 60 um with one
stand-in partition placed at (24, 8) um. The partition holds its own M2
spacing fault in its interior, which the top's check must leave to the
partition's. Each case adds one fault of the top's, and each failed as
expected:

=============================  =======================================  ============================================
self-test                      fault                                    result
=============================  =======================================  ============================================
``selftest-drc-top-channel``   M2 wires 10 nm apart in the channel      judged rule M2.S.1: 1 markers in tile_05_01
``selftest-drc-top-band``      a top M2 wire 10 nm from the             judged rule M2.S.1: 1 markers in tile_01_01
                               partition's pin, across its edge
``selftest-drc-top-over``      M7 wires 10 nm apart over the interior   judged rule M7.S.1: 2 markers in tile_02_01
``selftest-drc-top-unplaced``  the partition cell under another name    no cell mcr_part in the layout
=============================  =======================================  ============================================

The deck writes the M7.S.1 markers as single edges, so one fault gives two.
The same band case run through ``check-drc-full-part`` (whole die, no
partition) found two M2.S.1 markers, in tile_01_01 and in the interior
tile tile_02_01, which shows that the interior fault is there and that the
top's check leaves it out. ``selftest-drc-full`` still fails on its M2
wires.

Run 022's top
-------------

The top of run 022 (final GDS, 626 by 312.12 um) is cut into 512 tiles
(32 by 16). 322 of them run the full deck, 190 are interior tiles.

Six tiles were timed first, at six processes, with the metal and via
rules, cut and judged as the check does (a separate script called its
functions on those tiles alone):

============  =================  ==============  ======  ===========================
tile          place              shapes in clip  time    markers in the tile
============  =================  ==============  ======  ===========================
tile_03_07    spine, west        380,862         283 s   2,199 stock, 0 judged
tile_10_07    spine              391,554         277 s   2,339 stock, 0 judged
tile_17_07    spine, middle      538,446         376 s   2,409 stock, 0 judged
tile_24_07    spine              570,101         413 s   3,001 stock, 0 judged
tile_29_07    east column        404,042         283 s   2,482 stock, 0 judged
tile_03_03    interior, M6 up    (M6 and up)     6 s     0 (159 in the margin)
============  =================  ==============  ======  ===========================

The full tiles took 0.70 to 0.74 ms of processor time for each shape in
their clip (GDS layers 18 to 96, the margin included). The 322 full tiles
hold 89.5 million such shapes (278,000 a tile on average, 671,000 at most),
which comes to about 64,000 s of processor time. With 190 interior tiles
at about 6 s and the 154 s cut, the whole run at six processes would take
about 184 minutes, and about 95 minutes at twelve. That does not fit into
``make signoff``, which takes about two and a half hours already, so the
check stays a make target of its own.

Running the clip in the deck's hierarchical mode was tried on tile_24_07.
It had reached the M3 rules after 360 s, where the flat run is after
242 s, and was stopped, so each clip still runs flat.

Release 1.1's layout
--------------------

The check was started on the top of run 028 (GDS MD5 2ecc52e2) at five
processes beside the sign-off runs, and paused and stopped for them:
28 of the 512 tiles had finished when it was stopped, and no summary
was written, so no marker of that layout was judged by it.

Not checked
-----------

- The whole run was made neither on run 022's top nor on release 1.1's, so
  this check gives no marker count for the top's area beyond the six tiles
  above.
- The check was not run on the top with every rule but latch-up
  (``RULES=all``).
- Inside the interiors, M1 to M5, V0 to V5 and the device layers are left
  to the partition's check (run 021 and step ``part_drc_full`` of run 022,
  0 judged markers). V5 is not in the interior clips, so the V5 rules at
  the top's M6 over a partition are not checked there.
- A partition's outline is taken as the bounding box of its cell, which on
  this layout equals its boundary shape and its DEF outline.

Later
-----

Run 029 ran the whole check on release 1.1's top after its release run:
0 judged markers in 322 full tiles and 190 interior tiles, 87 minutes at
14 processes.
