DRC beyond the default sample
=============================

Sign-off's DRC tiles the die into windows of about 10 um and runs the kit's
deck on 36 of them or a fifth, whichever is more: 37 of the partition's 182
windows and 404 of the top's 2,016. ``--seed`` draws other windows. The
drc check alone was run again with further seeds on the GDS of the clean
build of commit 47a3321, which is byte for byte the partition and top of the
release run (run 016 compared both DEFs, and both GDS files are equal in
content), each run into a folder of its own and at a low scheduling priority
beside the other work.

Sign-off names the number of windows that a run checked, not which ones. The
windows below were found by ``scripts/drc_windows.py`` from the clips that
each run leaves in its ``drc`` folder: a clip holds the cells that overlap
its window, and the window is taken as the one under the centre of those
cells. For a clip whose cells do not fit one window with 3 um to spare (a
window beside a macro or the die's edge) that centre can fall in the
neighbouring window, so the shares are close estimates, not counts that
sign-off gives.

Partition
---------

Seven draws, each of 37 windows, all at 3 cores:

=========  =======  ===========  ============  ===============  =================
draw       verdict  time (s)     new windows   covered          stock markers
=========  =======  ===========  ============  ===============  =================
default    PASS     1,176        37            37 (20.3%)       16,029
seed 1     PASS     1,389        26            63 (34.6%)       15,331
seed 2     PASS     1,398        11            74 (40.7%)       15,002
seed 3     PASS     1,112        11            85 (46.7%)       15,241
seed 4     PASS     1,068        4             89 (48.9%)       16,170
seed 5     PASS     1,067        4             93 (51.1%)       16,084
seed 6     PASS     937          7             100 (54.9%)      15,169
=========  =======  ===========  ============  ===============  =================

The default draw's time is the release run's (at 12 cores with other work),
and its windows were read from the clean build's whole sign-off of the same
GDS. Later draws mostly repeat windows already checked, so the share grew by
4 to 11 windows a draw, and the 90% that was aimed at would have taken many
more draws than the session had time for. Of the 82 windows never drawn, 14
lie wholly over macros and 42 more lie more than half over them, which
suggests that the draw favours windows with cells. A seventh seed was
stopped before it ended, to give the release run its cores, and is not
counted.


Top
---

=========  =======  ===========  ============  ===============  =================
draw       verdict  time (s)     new windows   covered          stock markers
=========  =======  ===========  ============  ===============  =================
default    PASS     5,165        394           394 (19.5%)      286,245
seed 1     PASS     10,404       171           565 (28.0%)      289,893
=========  =======  ===========  ============  ===============  =================

The default draw is the release run's (run 016), at 12 cores. Seed 1 ran at
4 cores and low priority. Each set of 404 clips mapped to fewer windows (394 and
401), which shows the limit of reading windows from the clips' cells. A
second seed was started and stopped at 171 of its 404 windows, to give the
release run its cores, and is not counted, so the top has one further draw
and not the two that were aimed at. Seed 1 repeated 230 of the default's
windows, as the partition's later draws did.


Judged markers
--------------

Every run passed: no marker outside the rule classes that stock ASAP7 blocks
also break (those markers are counted and not judged, 15,000 to 16,200 a
partition run). No judged marker was found, so nothing was fixed.
