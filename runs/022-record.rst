Recorded sign-off with the routed repair, from a clean checkout
===============================================================

``make signoff SIGNOFF_THREADS=12 SIGNOFF_FLAGS=--record`` ran on a clean
clone of commit d4797ec with an empty ``build/``. The commit holds the
routed repair of run 020 and the tiled whole-die DRC of run 021, which
``make signoff`` now runs on the partition (step ``part_drc_full``). DRC
runs of the partition (run 021) and of the top (a draw that was stopped
unfinished) and short timing runs shared the machine for
part of the time. The target took 139 minutes and ended with exit 0.

Both levels' final DEFs and netlists are byte for byte those of the trial
build of run 020, and their GDS files equal in content (KLayout's layout
diff), so the trial's timing readings hold for this layout.
``runs/signoff.csv`` was written by both levels' record steps (18 and 19
figures) and is committed with this record.

The run's last lines::

  PASS part_layout (213 s)
  PASS part_signoff (1709 s)
  PASS part_checks (11 s)
  PASS part_drc_full (870 s)
  PASS top_layout (250 s)
  PASS top_signoff (5035 s)
  PASS top_flat (76 s)
  PASS top_checks (36 s)
  PASS handoff (70 s)
  PASS handoff_check (62 s)

  mcr_part: SIGNOFF PASS mcr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; flat timing: the hierarchy is timed flat at mcr_top; own checks PASS; whole-die DRC PASS
  mcr_top: SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; flat timing FLAT PASS: func SS setup +21.8, func SS hold +51.5, func FF setup +97.2, func FF hold +19.9, shift SS setup +1771.8, shift SS hold +51.5, shift FF setup +1847.2, shift FF hold +19.9 ps; own checks PASS
  hand-off: views PASS; check PASS

Partition
---------

::

  PASS  bench        15 of 15 items passed, 330 s
          note: the runs took 60 s in all; over 40 s makes gatesim and mutants slow
  PASS  drc          3 of 3 items passed, 1036 s
          note: the deck ran on 37 of the die's 182 windows; --seed draws others
          note: 16033 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 1419 s
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole-die DRC step (metal and via rules, 49 tiles at 12 at a time):
``0 judged markers in 0 rules, 37402 stock markers``.

Top
---

::

  PASS  bench        16 of 16 items passed, 194 s
          note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
  PASS  mutants      2 of 2 items passed, 1596 s
          note: survivor 90 (control): rtl/mcr_clock_gate.sv:12: '~rst_n' stuck at 0, in the logic of u_part4.u_intake.g_entry[4].u_result_gate.clock_enable
          note: survivor 92 (control): rtl/mcr_clock_gate.sv:12: u_part1.u_intake.g_entry[0].u_arrive_gate.rst_n stuck at 1 in '~rst_n', in the logic of u_part1.u_walk.g_record[25].u_record_gate.clock_enable
  PASS  drc          3 of 3 items passed, 5023 s
          note: the deck ran on 404 of the die's 2016 windows; --seed draws others
          note: 285230 markers lie in 14 rules that stock blocks break too, and are not judged
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures against run 019 (release 1.0's layout):

=========================  ======================  ======================
figure                     partition               top
=========================  ======================  ======================
setup, func, SS            +61.3 ps (+61.5)        +26.4 ps (+52.3)
hold, FF                   +20.6 ps (+12.4)        +21.8 ps (+8.9)
flat, setup SS / hold FF                           +21.8 / +19.9 ps (+30.2 / +8.9)
cell area                  4,809.2 um² (4,775.3)   7,469.7 um² (7,182.1)
wire length                218,061 um (217,590)    612,768 um (608,108)
power, workload            23.28 mW (23.28)        192.75 mW (192.51)
cells, no buffers or ties  20,965 (20,965)         23,957 (23,343)
standard cells, own count  28,537                  46,077 (41,241)
static IR drop             0.27% (0.27%)           1.95% VSS (1.95%)
bench time                 60 s (58 s)             57 s (58 s)
mutants, default draw      30/30, 20/20            30/30, 18/20
DRC markers judged         0                       0
=========================  ======================  ======================

The top's count without buffers grew by 614 in synthesis: the top is
synthesized against the partition's timing views, which the partition's
repair changed, and synthesis wrote 23,969 cells where it had written
23,355. The repair's own cells at the top are hold buffers and the kit's
hold delay cells (run 020), which sign-off counts as buffers.

Not run
-------

The release bars were not applied in this run: release 1.0 (run 016) is
the last run with them, on the earlier layout.
