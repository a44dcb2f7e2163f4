Recorded sign-off of both levels from a clean checkout
======================================================

``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit ba9f81f with an empty ``build/``. The commit holds the
release's RTL, constraints and layout scripts, the testbench checks of run
017 and the whole-die DRC check of run 018, which ``make signoff`` does not
run. The sign-off command takes ``--record`` only in a run without
``--release``, so this run writes the figures that run 016 could not. The
machine ran DRC of run 018 and a CI run beside it. The
target took 103 minutes and ended with exit 0.

Both final DEFs and netlists were byte for byte those of the release run,
and both GDS files equal in content (KLayout's layout diff), so every layout
figure is the release's. ``runs/signoff.csv`` was written by both levels'
record steps (18 and 19 figures) and came out equal to the committed file.

The run's last lines::

  PASS part_layout (217 s)
  PASS part_signoff (1301 s)
  PASS part_checks (13 s)
  PASS top_layout (266 s)
  PASS top_signoff (4202 s)
  PASS top_flat (49 s)
  PASS top_checks (21 s)
  PASS handoff (51 s)
  PASS handoff_check (47 s)

  mcr_part: SIGNOFF PASS mcr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; flat timing: the hierarchy is timed flat at mcr_top; own checks PASS
  mcr_top: SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; flat timing FLAT PASS: func SS setup +30.2, func SS hold +36.3, func FF setup +98.4, func FF hold +8.9, shift SS setup +1780.2, shift SS hold +36.3, shift FF setup +1848.4, shift FF hold +8.9 ps; own checks PASS
  hand-off: views PASS; check PASS

The record check reads "figures were written to runs/signoff.csv, not
compared", which sign-off counts as not applicable, so each level has one
check fewer than in run 016.

Partition
---------

::

  PASS  bench        15 of 15 items passed, 237 s
          note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
  PASS  drc          3 of 3 items passed, 962 s
          note: the deck ran on 37 of the die's 182 windows; --seed draws others
          note: 16029 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1216 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants of the default draw: 30 of 30 over all modules and 20 of 20 in
control logic, as in run 016.

Top
---

::

  PASS  bench        16 of 16 items passed, 196 s
          note: the runs took 58 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 1672 s
          note: survivor 90 (control): rtl/mcr_clock_gate.sv:12: '~rst_n' stuck at 0, in the logic of u_part4.u_intake.g_entry[4].u_result_gate.clock_enable
          note: survivor 92 (control): rtl/mcr_clock_gate.sv:12: u_part1.u_intake.g_entry[0].u_arrive_gate.rst_n stuck at 1 in '~rst_n', in the logic of u_part1.u_walk.g_record[25].u_record_gate.clock_enable
  PASS  drc          3 of 3 items passed, 4193 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Mutants of the default draw: 30 of 30 and 18 of 20, with the same two clock
gate survivors as run 016. This is the top's default draw on the testbench
of run 017, which that run did not rerun.

Every figure that sign-off reports equals run 016's except the bench time:
58 s at each level against 40 s and 51 s. The other work on the machine
makes that figure noisy (run 017).

=========================  ==================  ==================
figure                     partition           top
=========================  ==================  ==================
setup, func, SS            +61.5 ps            +52.3 ps
hold, FF                   +12.4 ps            +8.9 ps
static IR drop             0.27%               1.95% (VSS)
power, workload            23.28 mW            192.5 mW
bench time                 58 s                58 s
mutants, default draw      30/30, 20/20        30/30, 18/20
DRC markers judged         0                   0
=========================  ==================  ==================

Not run
-------

The release bars were not applied in this run. They passed on the same
layout in run 016, and the testbench checks added since then passed here.
