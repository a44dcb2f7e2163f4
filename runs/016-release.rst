Release 1.0: both levels from a clean checkout
==============================================

``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--release`` ran on a clean
clone of commit 38d847f with an empty ``build/``, beside other work on the
machine. It synthesized and laid out the partition (3 minutes), signed it
off with the release bars (25 minutes), ran the partition's own checks, laid
out the top (5 minutes), signed it off (86 minutes, most of them in
DRC), timed both levels flat, ran the top's own checks, wrote the hand-off
views and checked them. The whole target took 123 minutes. Both
final DEFs were byte for byte those of the clean build of 47a3321 that runs
013 and 014 read, and both GDS files equal in content (KLayout's layout
diff; only the stream's dates differ).

An earlier start at the same flags with ``--record`` added stopped at once at
both levels: the sign-off command takes ``--record`` only in a run of its
own (SIGNOFF ERROR "CI and releases compare figures with the record"). The
release run therefore compared its figures with the record that run 010
wrote on the same layout, and its record check passed at both levels.

The run's last lines::

  PASS part_layout (174 s)
  PASS part_signoff (1493 s)
  PASS part_checks (7 s)
  PASS top_layout (291 s)
  PASS top_signoff (5175 s)
  PASS top_flat (81 s)
  PASS top_checks (35 s)
  PASS handoff (85 s)
  PASS handoff_check (68 s)

  mcr_part: SIGNOFF PASS mcr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; flat timing: the hierarchy is timed flat at mcr_top; own checks PASS
  mcr_top: SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults; flat timing FLAT PASS: func SS setup +30.2, func SS hold +36.3, func FF setup +98.4, func FF hold +8.9, shift SS setup +1780.2, shift SS hold +36.3, shift FF setup +1848.4, shift FF hold +8.9 ps; own checks PASS
  hand-off: views PASS; check PASS
  exit 0 after 7409 s

Partition
---------

::

  PASS  drc          3 of 3 items passed, 1176 s
  PASS  gatesim      24 of 24 items passed, 1215 s
  PASS  mutants      2 of 2 items passed, 1414 s
  PASS  power        3 of 3 items passed, 1420 s
  PASS  ir           2 of 2 items passed, 1487 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mcr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Mutants: 30 of 30 over all modules and 20 of 20 in control logic were
caught; the bank arbiter survivor of run 010 is caught by the banks run
(run 012). The twelve bench runs took 40 s together (sign-off's note: over
40 s makes gatesim and mutants slow). The partition's own checks: scan shift
through both chains (longest 3,325 stages) and SLVT 649 of 27,699 cells
(2.3%).

Top
---

::

  PASS  bench        16 of 16 items passed, 508 s
          note: the runs took 51 s in all; over 40 s makes gatesim and mutants slow
  PASS  gatesim      24 of 24 items passed, 1264 s
  PASS  power        4 of 4 items passed, 1454 s
  PASS  lvs          7 of 7 items passed, 1708 s
  PASS  ir           2 of 2 items passed, 2111 s
  PASS  mutants      2 of 2 items passed, 2596 s
          note: survivor 90 (control): rtl/mcr_clock_gate.sv:12: '~rst_n' stuck at 0, in the logic of u_part4.u_intake.g_entry[4].u_result_gate.clock_enable
          note: survivor 92 (control): rtl/mcr_clock_gate.sv:12: u_part1.u_intake.g_entry[0].u_arrive_gate.rst_n stuck at 1 in '~rst_n', in the logic of u_part1.u_walk.g_record[25].u_record_gate.clock_enable
  PASS  drc          3 of 3 items passed, 5165 s
          note: the deck ran on 404 of the die's 2016 windows; --seed draws others
          note: 286245 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bench took 51 s at the top's sign-off against the 40 s that sign-off
advises, because the banks run grew (run 012); the check passed. The top's
own checks: scan shift through all 19 chains (longest 6,020 stages), no
unknown control output after reset on the RTL, the synthesized and the final
netlists, and SLVT 0 of 41,241 cells.

==========================  ==================  ==================
figure                      partition           top
==========================  ==================  ==================
setup, func, SS             +61.5 ps            +52.3 ps
setup, shift, SS            +3.642 ns           +1.818 ns (output)
hold, func, SS              +44.2 ps            +41.2 ps
hold, FF                    +12.4 ps            +8.9 ps
static IR drop              0.27% (1.85 mV)     1.95% (13.7 mV, VSS)
power, workload             23.28 mW            192.5 mW
synthesized cells           20,969              23,347
timed endpoints             29,004              52,456
DRC markers judged          0                   0
==========================  ==================  ==================

Flat timing, each partition copy under its own parasitics:

=======  ======  ==============  ==============
mode     corner  setup           hold
=======  ======  ==============  ==============
func     SS      +30.2 ps        +36.3 ps
func     FF      +98.4 ps        +8.9 ps
shift    SS      +1,780.2 ps     +36.3 ps
shift    FF      +1,848.4 ps     +8.9 ps
=======  ======  ==============  ==============

The hand-off of each level (``build/handoff/LEVEL/``) holds ``LEVEL.gds``,
``.odb``, ``.def``, ``.v``, ``_pg.v``, ``.spef``, ``.lef``, Liberty at
``_ss``, ``_tt`` and ``_ff``, SDC for ``func`` and ``shift`` at each of the
three corners, and ``MANIFEST.txt`` with sizes and checksums, the commit
(38d847f) and the build. ``make handoff-check`` passed: each hand-off SDC
read alone gave the slacks of the project's constraints, and the timing
views agreed with the database at every port within 3 ps.

Not run or not judged
---------------------

DRC ran on the default draw of windows (37 of 182 in the partition, 404 of
2,016 at the top); further draws are in run 014. Crosstalk was not
analysed. The macro's timing and power views are typical only.
