DRC coverage beyond the sample
==============================

Run 014 left the partition at 100 of its 182 windows after seven draws and
the top at 565 of 2,016 after two. This run drew further windows on the
same GDS (the clean build of commit 47a3321, equal in content to the
release's), each draw a ``signoff run signoff/NAME.toml --only drc --seed
N`` with its own ``--out``, at 3 cores a partition draw and 5 a top draw, at
low priority beside the other work. Windows were read from the clips with
``scripts/drc_windows.py`` as in run 014, with the same caveat that a clip
beside a macro or the die's edge is placed by the centre of its cells.

Partition draws
---------------

Twelve more draws (seeds 7 to 12 and 41 to 46), 1,073 to 1,290 s each,
all passed with no judged marker and 14,991 to 16,584 stock markers a
draw. The share grew by 0 to 2 windows a draw:

==============  ======  ==============  ===============
after           draws   new windows     covered
==============  ======  ==============  ===============
run 014         7                       100 (54.9%)
seeds 7 to 12   13      8               108 (59.3%)
seeds 41 to 46  19      7               115 (63.2%)
==============  ======  ==============  ===============

The draw is not uniform. ``drc_windows.py --def`` counts the standard cells
other than filler, decap and tap in each window of the routed DEF:

::

  windows with logic cells: 112 of 119 covered; without: 3 of 63 covered
  quarter of windows with the fewest logic cells: 1.55 draws a window
  quarter of windows with the most logic cells: 9.10 draws a window

A uniform draw of 37 windows would give every window 3.86 draws in 19. The
63 windows without logic cells (over the macros, or holding only taps and
fill) were drawn 3 times in all, so further seeds cannot bring the
partition near the 90% aimed at: the windows with logic cells are 65% of
the die, and those are 94% covered.

Whole-die DRC of the partition
------------------------------

To reach the windows that the draws leave out, ``make
check-drc-full-part`` runs the flow's ASAP7 KLayout deck over the whole
partition GDS (``scripts/drc_full.py``), and fails on any marker outside the
rule classes that sign-off counts as stock on this design (those in its
``violations.txt``: M1.S.2, LIG.S.4-5, M4.S.3 to M4.S.5, M5.S.5, V0.S.1 and
three via auxiliary rules). Its self-test, two M2 wires 10 nm apart, fails
with ``judged rule M2.S.1: 1 markers``. On a window clip of a sign-off draw
the script's flat, tiled deck gave the same markers rule by rule as the
flow's hierarchical deck (696 stock markers and 3 GCUT.AUX.1 markers at the
clip's cut edge).

Over the whole die the deck runs almost wholly on one core, whatever its
thread count. Its latch-up rule (ACTIVE.LUP.1, which grows every device's
active by 30 um) ran for over 40 minutes without ending, so the script
leaves that rule out, and sign-off's drc checks the taps between row cells.
The other device rules (well, fin, gate, active, select and local
interconnect) then took 6 to 14 minutes a step, and a run of all of them
was stopped after 384 of about 1,300 steps, 71 minutes in. By default the
script therefore runs the metal and via rules (V0 to V9, M1 to M9) alone,
which on the window clip gave the same 663 markers as the flow's deck
gives for those rules. The device rules stay checked by sign-off's draws
alone, which reached 112 of the 119 windows with logic cells; the windows
left hold taps and fill, or no cells.

A run of the metal and via rules over the release's partition GDS (``make
check-drc-full-part`` with four threads, started at the end of the session)
had not ended when the session's results were written. After an hour it
had passed the V0 and M1 rules and had been in one V1 enclosure step for 10
minutes, at 260 of its 911 steps; on the window clip the same step takes 2
s. The whole die therefore has no DRC result yet, and the 90% aimed at
stays open.

Top draws
---------

=========  =======  ===========  ============  ===============  =================
draw       verdict  time (s)     new windows   covered          stock markers
=========  =======  ===========  ============  ===============  =================
default    PASS     5,165        394           394 (19.5%)      286,245
seed 1     PASS     10,404       171           565 (28.0%)      289,893
seed 2     PASS     9,393        129           694 (34.4%)      286,523
=========  =======  ===========  ============  ===============  =================

The top now has the two further draws that were aimed at. Seed 2 ran at 5
cores; its 286,523 stock markers lie in 13 rules and none was judged. A
third seed was started beside it and stopped within minutes to give the
partition draws its cores, and is not counted. A whole-die run of the
top's deck was not tried: the top has eleven times the partition's area,
and the partition alone takes the time given above.

Judged markers
--------------

None in any draw at either level, so nothing was fixed.
