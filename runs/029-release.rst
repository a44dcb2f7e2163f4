Release run of release 1.1
==========================

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12`` ran on a clean
clone of commit 817f747, with ``build/`` a link to an empty folder and an
empty ``HOME``. Commit 817f747 holds the flow of commit ced7dd2, whose
layout run 028 signed off with ``--record``; the commits between them change
only documents and ``runs/signoff.csv``. The run started at 12:30 UTC and
ended at 14:21 UTC (1 h 51 min wall clock, 14.5 GB peak memory), with exit
status 2, because the hand-off check failed. Every other step passed::

  PASS part_layout (182 s)
  PASS part_signoff (1344 s)
  PASS part_checks (7 s)
  PASS part_drc_full (873 s)
  PASS top_layout (241 s)
  PASS top_signoff (3799 s)
  PASS top_flat (69 s)
  PASS top_checks (26 s)
  PASS handoff (61 s)
  FAIL handoff_check (57 s)

  mcr_part: SIGNOFF PASS mcr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; flat timing: the hierarchy is timed flat at mcr_top; own checks PASS; whole-die DRC PASS
  mcr_top: SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults; flat timing FLAT PASS: func SS setup +37.6, func SS hold +13.4, func FF setup +111.7, func FF hold +4.1, shift SS setup +1807.3, shift SS hold +13.4, shift FF setup +1861.7, shift FF hold +4.1 ps; own checks PASS
  hand-off: views PASS; check FAIL

Sign-off
--------

Both levels ran with the release bars: each report gives ``release`` true
and no check left unrun, and ``signoff/pending`` is empty. The record check
compared every figure with ``runs/signoff.csv`` (run 028)::

  mcr_part  PASS  record  20 of 20 items passed
  mcr_top   PASS  record  21 of 21 items passed

Each measured figure equals the recorded one, for example setup at SS
+84.348 ps (partition) and +57.529 ps (top), hold at FF +17.834 ps and
+19.844 ps, power 23.313 mW and 192.6 mW (recorded as 192.59), cell area
4,559.4 and 6,406.3 um², wire length 224,850 and 625,183 um. Shift-mode
setup at SS is +3.655 ns (partition) and +1.843 ns (top); static IR drop
0.21% and 1.95%; clock skew 24.3 and 39.3 ps, as sign-off reports it.

The top's drc check ran on its default 404 of 2,016 windows (0 judged,
285,288 markers in 13 stock classes), and the partition's on 37 of 182
windows (0 judged, 16,679 markers in 10 stock classes). The top's mutants
check passed with two survivors, both reset terms of clock gates
(``rtl/mcr_clock_gate.sv`` line 12), as in run 028.

Global route
------------

The top's global route log on this build::

  [INFO GRT-9010] 10 gcell edges exceed the adjusted capacity by 10 tracks; all have free tracks.
  [INFO GRT-9011] Tightest area (401.3, 136.8) (403.6, 139.1) um: 108% of what detailed routing can fill; 0.0% of the die is above 100%.

Its congestion report places the ten edges in the spine between x = 374
and 417 um, each one track over, 5 on M2 and 5 on M4. Detailed routing
ended with 0 violations at both levels (sign-off's ``router_violations``).
Run 028's row in the run index gave one track for the top, a figure carried
over from run 022's layout; it now gives this run's reading.

Flat timing, own checks, whole-die DRC
--------------------------------------

Flat timing (``make mcr_top-flat-verdict``) as above: met in both modes at
SS and FF, and this release's targets of +40 ps setup and +5 ps hold are
missed as in run 028 (+37.6 and +4.1 ps).

Own checks::

  PASS check-scan-part (6 s): scan mcr_part: 2 chains shifted, longest 3325 stages
  PASS check-slvt-part (1 s): slvt share: 486 of 24797 standard cells, 2.0% (limit 35%), 12 macros or partitions left out
  PASS check-scan-top (16 s): scan mcr_top: 19 chains shifted, longest 6020 stages
  PASS check-reset-rtl (0 s): reset rtl: 600 core cycles after reset, 16 ing_credit pulses, 24 register reads, 0 unknown samples
  PASS check-reset-synth (2 s): reset synth: 600 core cycles after reset, 16 ing_credit pulses, 24 register reads, 0 unknown samples
  PASS check-reset-netlist (2 s): reset final: 600 core cycles after reset, 16 ing_credit pulses, 24 register reads, 0 unknown samples
  PASS check-slvt-top (6 s): slvt share: 0 of 31456 standard cells, 0.0% (limit 35%), 8 macros or partitions left out

The partition's whole-die DRC, metal and via rules, 12 processes::

  drc whole die final.gds (metal rules, 49 full tiles, 0 M6 and up): 0 judged markers in 0 rules, 38711 stock markers, 38746 markers in the margins left to their own tiles

Hand-off
--------

``make handoff`` wrote both levels under ``build/handoff``. Each
``MANIFEST.txt`` names commit 817f747 and lists these files with their
sizes and SHA-256 sums:

- ``mcr_part``: mcr_part.gds, .odb, .def, .v, _pg.v, .spef, .lef,
  mcr_part_ss.lib, _tt.lib, _ff.lib, and mcr_part_func_ss.sdc, _func_tt,
  _func_ff, _shift_ss, _shift_tt, _shift_ff (17 files).
- ``mcr_top``: the same 17 kinds of file for mcr_top (GDS 127,969,376 bytes
  with the eight partitions merged and the memories as empty cells).

``make handoff-check`` failed on one port, as on run 028's build::

  hand-off constraints: every worst slack within 1.0 ps of the project's
  largest difference at a port between the view and the database without credit and with a uniform derate: -3.842 ps (mcr_top_shift_ff scan_in[18] setup)
  timing views: 0 ports timed on one side only, largest difference -3.842 ps against 3.0 ps allowed

The cause was traced here on the release build, with the check's own
sessions and a ``report_checks`` from the port added. ``scan_in[18]``
enters at the south edge among the AHB pins and drives a net of 9.8 fF to
the first of two slew buffers, 8.7 ps of wire away. The database times the
port's driving cell into that net's extracted RC; the view carries the net
as the pin's capacitance alone, so the driving cell sees the whole 9.8 fF
lumped at its output. At FF the port's own stage is 9.678 ps late and
8.704 ps early in the database, and 13.760 ps and 12.286 ps in the view::

  database, max   9.776   31.580    9.678 4165.847 v scan_in[18] (in)
                          39.563    8.740 4174.587 v load_slew7148/A (BUFx4_ASAP7_75t_R)
  view, max       9.776   26.943   13.760 4169.929 v scan_in[18] (in)
                          26.943    0.000 4169.929 v u_mcr_top/scan_in[18] (mcr_top)

The view is therefore 3.8 ps pessimistic for setup and 3.4 ps optimistic
for hold at this port (hold slack 66.1 ps in the database, 69.4 ps in the
view), in both modes. The same difference is in func mode at FF (setup
1,032.716 against 1,028.874 ps), where the check's summary row shows the
group's worst port instead. A buffer at the pin would end the long port
net; the layout was not changed for it in this release, and the check's
allowance was left at 3.0 ps.

Before and after
----------------

Hold cells from ``make clock-report`` on this run's build, the other
figures from this run's sign-off (power on the workload run). Run 022 is
the layout before this release's work.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition, run 022
     - Partition, run 029
     - Top, run 022
     - Top, run 029
   * - cells added for hold, all stages
     - 5,194
     - 827
     - 15,556
     - 1,636
   * - hold cells by stage: tree, global route, routed repair
     -
     - 402, 266, 159
     -
     - 422, 807, 407
   * - placed cells, sign-off's count
     - 28,537
     - 24,797
     - 46,077
     - 31,456
   * - cell area
     - 4,809 um²
     - 4,559 um²
     - 7,470 um²
     - 6,406 um²
   * - power, workload run
     - 23.28 mW
     - 23.31 mW
     - 192.75 mW
     - 192.60 mW
   * - setup at SS, func, sign-off
     - +61.3 ps
     - +84.3 ps
     - +26.4 ps
     - +57.5 ps
   * - hold at FF / SS, sign-off
     - +20.6 ps FF
     - +17.8 / +40.5 ps
     - +21.8 ps FF
     - +19.8 / +46.4 ps
   * - flat setup at SS / hold at FF
     -
     -
     - +21.8 / +19.9 ps
     - +37.6 / +4.1 ps

Against this release's targets: top hold cells 1,636 (at most 3,000), met;
partition hold cells 827 (at most 2,597), met; top setup at SS in sign-off
+57.5 ps (at least +45), met; top setup in flat timing +37.6 ps (at least
+40), missed; hold at each level in sign-off +17.8 and +19.8 ps (at least
+10), met; hold in flat timing +4.1 ps (at least +5), missed.

CI
--

``.ci/run`` on a clean clone of commit 817f747, beside the release run
(HOME unset to a missing folder; the script makes its own)::

  PASS supply-points (1 s)
  PASS bench-top (778 s)
  PASS bench-part (454 s)
  PASS mcr_part-place (79 s)
  PASS mcr_part-check (1 s)
  PASS mcr_part-equiv (11 s)
  PASS mcr_part-early (111 s)
  PASS top-early (81 s)
  8 passed, 0 failed

DRC of the top outside the partitions
-------------------------------------

``make check-drc-top-area CHECK_DRC_THREADS=14`` ran on this build's top
GDS (``build/mcr_top/final.gds``) in the same clone, once the release run
had ended: 14:38 to 16:05 UTC, 1 h 27 min wall clock, 67,279 s of user
time, 0.7 GB peak memory a process. Its summary::

  gds /work/rel-1.1/build/mcr_top/final.gds
  rules metal
  tiles 512 (32 x 16) of 20 um, margin 2 um
  tiles checked with the full deck 322
  partitions 8 of mcr_part, band 4 um
  tiles inside partitions, M6 and up only 190
  time 5201 s, 68759 s in the deck
  markers 0 judged, 463643 stock, 487149 in the margins
  stock M1.S.2 23971
  stock M4.S.3 173
  stock M4.S.4 101
  stock M4.S.5 4374
  stock M5.S.5 864
  stock V0.S.1 578
  stock V2.M3.AUX.2 109444
  stock V4.M5.AUX.2 233835
  stock V5.M6.AUX.2 22837
  stock V6.M7.AUX.2 22538
  stock V7.M8.AUX.2 44928

  drc top area around 8 x mcr_part final.gds (metal rules, 322 full tiles, 190 M6 and up): 0 judged markers in 0 rules, 463643 stock markers, 487149 markers in the margins left to their own tiles

The eight partitions were found at the places of the top's DEF. So every
tile of the top outside the partitions' interiors (the spine, the channels,
the east column, the die's edges and a band of 4 um across every partition
edge) ran the flow's metal and via rules with 0 judged markers, and the
interiors ran M6 and the layers above it. The partition's own whole-die
check of the same run covers the interiors below M6 (0 judged). The check
stays a make target of its own: at 87 minutes on 14 processes it would make
``make signoff`` about three and a half hours long. Rules other than the
metal and via rules (``RULES=all``) were not run on the top.

Not checked here
----------------

- The GDS of this run was not compared with run 028's, whose build was
  lost with the machine; the record check compared every recorded figure
  instead. A GDS carries its write time (this top's library header reads
  2026-12-21 13:14:26), so checksums differ between builds of one layout.
- The top's drc windows beyond sign-off's default draw were not drawn with
  ``--seed`` on this layout.
