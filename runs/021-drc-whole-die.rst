Whole-die DRC of the partition in tiles
=======================================

Run 018 ran the flow's DRC deck over the whole partition as one KLayout
process. In its flat mode several steps run on one core, and neither the run
of all rules nor that of the metal and via rules had ended after an hour.
``scripts/drc_full.py`` now cuts the die into tiles of 20 um, clips each with
2 um of its neighbours around it, runs the deck on every clip as a process
of its own, and keeps a marker only in the tile that holds its centre. A
marker that a clip's edge makes (a wire or via cut short) lies within 2 um
of the clip's edge, outside the tile's own area, and is dropped there; the
tile on the other side checks that place with the shape whole. The rules and
the judgement are those of run 018: the metal and via rules by default
(``RULES=all`` for every rule but latch-up), and every marker outside the
rule classes that sign-off counts as stock fails.

The self-test (``make selftest-drc-full``) now places its two M2 wires 10 nm
apart across the edge between two tiles. The check failed on them with one
judged M2.S.1 marker, counted in one tile.

Release 1.0's partition
-----------------------

``drc_full.py`` on the partition GDS of run 019 (equal in content to release
1.0's), 8 tiles at a time:

- 49 tiles (7 x 7), 27 minutes (183 minutes of processor time). The tiles
  of the left column took under half a minute each.
- 0 judged markers. 37,394 stock markers in 9 rules: V4.M5.AUX.2 18,858,
  V2.M3.AUX.2 7,245, M1.S.2 6,739, V5.M6.AUX.2 2,350, M4.S.5 1,748, M5.S.5
  212, V0.S.1 196, M4.S.3 32, M4.S.4 14. 38,107 markers lay in the margins
  and were left to the tiles that hold them.

Every window of the die was thus checked once for the deck's metal and via
rules.

The partition of run 022
------------------------

The partition GDS of run 022, which holds the routed repair of run 020, is
equal in content to that of the trial build of run 020, on which the first
runs below were made.

- Metal and via rules, in run 022's own step ``part_drc_full`` (12 tiles at
  a time, 870 s): 0 judged markers, 37,402 stock markers.
- Every rule but latch-up (``RULES=all``), first run on the trial build's
  GDS, 3 tiles at a time, 78 minutes: 4 judged markers of LIG.LISD.S.7
  (corner-to-corner spacing of LISD and LIG not on the same net), all in
  tile (4, 0) at about (87.16 to 87.21, 4.13 to 4.27) um, where a TIEHIx1
  at (87.102, 4.05) abuts a DECAPx10 at (87.264, 4.05). The same two cells
  abut there in release 1.0's layout. The deck writes this rule's name and
  its description as one string (a comma is missing in its output call),
  so the category read ``LIG.LISD.S.7LIG.LISD.S.7 : Min. corner-to-corner
  spacing ...``. LIG.LISD.S.7 is among the rule classes that sign-off's
  drc takes as stock for the kit's cells and their abutment, and no window
  that sign-off drew had shown it, so the check's list of stock classes
  lacked it. The check now reads the rule's name from such a category and
  counts LIG.LISD.S.7 as stock.
- Every rule but latch-up, run again with that change on run 022's GDS, 5
  tiles at a time, 45 minutes (204 minutes of processor time): 0 judged
  markers. 44,055 stock markers in 11 rules: V4.M5.AUX.2 18,858,
  V2.M3.AUX.2 7,245, M1.S.2 6,739, LIG.S.4-5 6,649, V5.M6.AUX.2 2,350,
  M4.S.5 1,758, M5.S.5 212, V0.S.1 196, M4.S.3 31, M4.S.4 13,
  LIG.LISD.S.7 4. 123,689 markers lay in the margins, most of them device
  rules at cells that a clip cuts.

One tile of the middle column with every rule took 12 minutes on one core
in a separate run.

Within each tile's own area only stock classes were found, so every device
marker of the first all-rules run outside LIG.LISD.S.7 lay in a margin,
where a clip cuts cells. The self-test was run again after the change and
failed as before on its M2 wires.

Coverage
--------

Sign-off's drc check on run 022's partition drew 37 of its 182 windows
(default draw, run 022); no further seed was run on this layout. The
whole-die check covers all 182 windows with every rule of the flow's deck
but latch-up (ACTIVE.LUP.1, which grows every device's active by 30 um; the
taps between row cells are checked by sign-off's drc). The top has no
whole-die check: at the partition's rate, its 512 tiles would take about 30
hours of processor time for the metal and via rules alone.
