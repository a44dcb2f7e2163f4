Both levels from a clean checkout
=================================

``make signoff SIGNOFF_THREADS=10 SIGNOFF_FLAGS=--record`` ran on a clean
checkout of commit eb0cea7 with an empty ``build/``. It synthesized and laid
out the partition (3 minutes), signed it off, built the top with the
partition's hand-off (4 minutes) and ran the top's whole sign-off. The whole
target took 119 minutes, 88 of them in the top's DRC, beside other work on
the machine. The partition's final DEF and netlist were byte for byte those
of the working tree's build of the same commit.

Partition: SIGNOFF PASS, 27 checks passed (lock, frozen, antenna, rebuilt,
levels, faults and record not applicable). Figures went to
``runs/signoff.csv``.

Top: 28 checks passed, DRC among them, and the verdict was SIGNOFF FAIL
because of one row of the pending list::

  PASS  drc          3 of 3 items passed, 5273 s
          note: the deck ran on 404 of the die's 2016 windows; --seed draws others
          note: 286245 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row mcr_top:record: remove the row
  SIGNOFF FAIL mcr_top (not signed off): 28 passed; failed: record

The row had stood for the top's missing line in ``runs/signoff.csv``, which
this run wrote. ``make signoff`` stopped there, before flat timing and the
project's own checks. The row was removed (commit 2f963d5), and the top's
whole sign-off was run again on the same build, at that commit, which also
holds the later testbench checks.

======================  ==================  ==================
figure                  partition           top
======================  ==================  ==================
setup, func, SS         +61.5 ps            +52.3 ps
hold, func, SS          +44.2 ps            +41.2 ps
hold, FF                +12.4 ps            +8.9 ps
setup, shift, SS        +3.642 ns           +1.818 ns
static IR drop          0.27%               1.95% (13.7 mV)
power, workload         23.28 mW            192.5 mW
synthesized cells       20,969              23,347 (191,063 in all)
DRC markers judged      0                   0
router violations       0                   0
======================  ==================  ==================

Flat timing and the project's own checks ran afterwards on the same build
(``make mcr_top-flat``, ``make checks CHECK_STAGE=final``). Flat timing,
with each partition copy under its own parasitics:

=======  ======  ==============  ==============
mode     corner  setup           hold
=======  ======  ==============  ==============
func     SS      +30.2 ps        +36.3 ps
func     FF      +98.4 ps        +8.9 ps
shift    SS      +1,780.2 ps     +36.3 ps
shift    FF      +1,848.4 ps     +8.9 ps
=======  ======  ==============  ==============

The core_clk port registers are clocked 496.5 to 527.3 ps after the root at
SS (skew 30.7 ps) and 295.2 to 312.8 ps at FF (skew 17.6 ps); over all
65,328 register clock pins of both levels the insertion runs from 492.9 to
528.3 ps at SS.

The top's whole sign-off at commit 2f963d5, on the same build, gave SIGNOFF
PASS in 80 minutes at 12 cores, 28 checks passed (lock, frozen, antenna,
rebuilt, faults and record not applicable). Its layout figures equal those
above, and its testbench checks ran on the later testbench::

  PASS  mutants      2 of 2 items passed, 1300 s
          note: survivor 90 (control): rtl/mcr_clock_gate.sv:12: '~rst_n' stuck at 0, in the logic of u_part4.u_intake.g_entry[4].u_result_gate.clock_enable
          note: survivor 92 (control): rtl/mcr_clock_gate.sv:12: u_part1.u_intake.g_entry[0].u_arrive_gate.rst_n stuck at 1 in '~rst_n', in the logic of u_part1.u_walk.g_record[25].u_record_gate.clock_enable
  PASS  lvs          7 of 7 items passed, 1457 s
  PASS  ir           2 of 2 items passed, 1692 s
          note: static, with ideal supplies: VDD at the 285 points of power.sources; VSS at the 285 points of power.sources
  PASS  drc          3 of 3 items passed, 4792 s
          note: the deck ran on 404 of the die's 2016 windows; --seed draws others
          note: 286245 markers lie in 14 rules that stock blocks break too, and are not judged
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition's testbench checks (design, bench, coverage, gatesim and
mutants) were run again on that commit's testbench and passed; the one
surviving mutant is bank 1's arbiter request bit 11 stuck at 1, which only
reorders walks that contend for a bank. The two top survivors are reset
terms of clock gates whose registers have no reset.
