Recorded sign-off of release 1.1's layout
=========================================

Trial 10 of run 027 was built on the design branch at the thread counts of
``make signoff`` (partition synthesis and layout at 8 threads, the top at
4), and signed off there with ``--record``: the partition's whole sign-off,
then the top's. Its flow is that of commit ced7dd2; later commits change only documents and
``runs/signoff.csv``. The own checks, flat timing, the partition's whole-die DRC and
the hand-off ran on the same build. Earlier record runs, with every check but
DRC, stopped on the faults that trials 6, 7 and 9 of run 027 describe, and
one top run on a partition that was rebuilt while it ran.

The partition's sign-off, ``signoff run signoff/mcr_part.toml -j 12
--record``, took 1,406 s and wrote 18 figures to ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed, 1026 s
          note: the deck ran on 37 of the die's 182 windows; --seed draws others
          note: 16679 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1343 s
  PASS  power        3 of 3 items passed, 1406 s
  SIGNOFF PASS mcr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +84.3 ps, hold at FF +17.8 ps (+40.5 ps at SS), shift-mode setup
+3.655 ns, power 23.31 mW, static IR drop 0.21%, clock skew 24.3 ps.

The top's sign-off, ``signoff run signoff/mcr_top.toml -j 12 --record``,
followed the partition's PASS, so each partition counts with its own run's
power. It took 4,374 s and wrote 19 figures::

  PASS  power        4 of 4 items passed, 1000 s
          note: each mcr_part counts with the 23.31 mW of its own run
  PASS  mutants      2 of 2 items passed, 1412 s
          note: survivor 90 (control): rtl/mcr_clock_gate.sv:12: '~rst_n' stuck at 0, in the logic of u_part4.u_intake.g_entry[4].u_result_gate.clock_enable
          note: survivor 92 (control): rtl/mcr_clock_gate.sv:12: u_part1.u_intake.g_entry[0].u_arrive_gate.rst_n stuck at 1 in '~rst_n', in the logic of u_part1.u_walk.g_record[25].u_record_gate.clock_enable
  PASS  drc          3 of 3 items passed, 4374 s
          note: the deck ran on 404 of the die's 2016 windows; --seed draws others
          note: 285288 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup at SS +57.5 ps, hold at FF +19.8 ps (+46.4 ps at SS), shift-mode setup
+1.843 ns, power 192.60 mW, static IR drop 1.95%, 190,961 logic cells over
both levels (8 x 20,965 + 23,241) and 96 macros.

The partition's whole-die DRC (``make check-drc-full-part`` at 3 processes
beside the sign-off runs, 4,731 s): 0 judged markers, 38,711 stock markers
in the metal and via rules. ``make handoff`` wrote both levels' views, and
``make handoff-check`` failed on one port::

  hand-off constraints: every worst slack within 1.0 ps of the project's
  largest difference at a port between the view and the database without credit and with a uniform derate: -3.842 ps (mcr_top_shift_ff scan_in[18] setup)
  timing views: 0 ports timed on one side only, largest difference -3.842 ps against 3.0 ps allowed

The port's setup slack in shift mode at FF is 5.7 ns. The cause was not
traced, and the check's allowance was left as it is.

Own checks on the same build, ``make checks-part checks-top
CHECK_STAGE=final``::

  PASS check-scan-part (12 s): scan mcr_part: 2 chains shifted, longest 3325 stages
  PASS check-slvt-part (2 s): slvt share: 486 of 24797 standard cells, 2.0% (limit 35%), 12 macros or partitions left out
  PASS check-scan-top (82 s): scan mcr_top: 19 chains shifted, longest 6020 stages
  PASS check-reset-rtl (3 s): reset rtl: 600 core cycles after reset, 16 ing_credit pulses, 24 register reads, 0 unknown samples
  PASS check-reset-synth (6 s): reset synth: 600 core cycles after reset, 16 ing_credit pulses, 24 register reads, 0 unknown samples
  PASS check-reset-netlist (10 s): reset final: 600 core cycles after reset, 16 ing_credit pulses, 24 register reads, 0 unknown samples
  PASS check-slvt-top (17 s): slvt share: 0 of 31456 standard cells, 0.0% (limit 35%), 8 macros or partitions left out

Flat timing, ``make mcr_top-flat-verdict``::

  FLAT PASS: func SS setup +37.6, func SS hold +13.4, func FF setup +111.7, func FF hold +4.1, shift SS setup +1807.3, shift SS hold +13.4, shift FF setup +1861.7, shift FF hold +4.1 ps

The worst flat hold path runs from ``hresetn`` to ``ahb_hresp`` (+4.1 ps at
FF) and the worst flat setup path from ``ing_desc[92]`` to
``u_intake.capture_desc[67]`` (+37.6 ps at SS). Both miss this release's
targets (+5 ps and +40 ps).

Before and after
----------------

Run 022 is the layout before this release's work, and the figures after are
this run's. Hold cells are counted by ``make clock-report``.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Partition, run 022
     - Partition, run 028
     - Top, run 022
     - Top, run 028
   * - cells added for hold, all stages
     - 5,194
     - 827
     - 15,556
     - 1,636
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
   * - setup at SS, sign-off
     - +61.3 ps
     - +84.3 ps
     - +26.4 ps
     - +57.5 ps
   * - hold at FF, sign-off
     - +20.6 ps
     - +17.8 ps
     - +21.8 ps
     - +46.4 ps SS, +19.8 ps FF
   * - flat setup at SS / hold at FF
     -
     -
     - +21.8 / +19.9 ps
     - +37.6 / +4.1 ps

Hold cells by stage (clock tree, global route, routed repair): partition
402, 266 and 159; top 422, 807 and 407. The partition's tree stage also
added 2,130 buffers for setup against 425 in run 022, for its setup target
of +52 ps.

Not checked here: the release bars (``--release``) and a clean checkout,
which the release run adds; DRC of the top outside the partitions, which
ran on this layout only in part (run 026).
