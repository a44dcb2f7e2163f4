Further DRC draws of the top's final layout
===========================================

``signoff run signoff/mcr_top.toml --only drc --seed 1 -j 10`` and then
``--seed 2 -j 14``, each with its own output folder, on the top of run 022 (commit d4797ec), the layout with the
routed repair. Seeds 1 and 2 of run 018 were drawn on release 1.0's layout,
which the repair changed at every level, so they do not cover this one.
Seed 1 took 80 minutes beside other work on the machine, seed 2 52
minutes alone::

  seed 1:
  PASS  drc          3 of 3 items passed, 4822 s
          note: the deck ran on 404 of the die's 2016 windows; --seed draws others
          note: 288094 markers lie in 14 rules that stock blocks break too, and are not judged
  seed 2:
  PASS  drc          3 of 3 items passed, 3120 s
          note: the deck ran on 404 of the die's 2016 windows; --seed draws others
          note: 284751 markers lie in 14 rules that stock blocks break too, and are not judged

No judged marker in either. The stock markers of both lie in GATE.S.1, LIG.LISD.S.7,
LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, V0.S.1, V2.M3.AUX.2,
V4.M5.AUX.2, V5.M6.AUX.2, V6.M7.AUX.2 and V7.M8.AUX.2.

Windows, from the clips that each run leaves (``scripts/drc_windows.py 626
312.12`` on the three drc folders; a clip whose cells fit more than one
window is placed by its centre):

=====================  =====  =========  =======================
draw                   clips  windows    covered, cumulative
=====================  =====  =========  =======================
default (run 022)      404    395        395 of 2,016 (19.6%)
seed 1                 404    401        569 of 2,016 (28.2%)
seed 2                 404    402        702 of 2,016 (34.8%)
=====================  =====  =========  =======================
