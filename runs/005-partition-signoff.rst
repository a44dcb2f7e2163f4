Partition sign-off
==================

A whole sign-off run of ``signoff/mcr_part.toml`` on the routed partition of
run 004, with ``--record``, gave SIGNOFF PASS. The partition is tested in
place by the top-level testbench at ``mcr_tb.dut.u_part0`` to ``u_part7``.
The run took 26 minutes at 6 cores, beside other work. Excerpt::

  PASS  lvs          7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 24 pin shapes on M6
  PASS  gatesim      20 of 20 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 37 of the die's 182 windows
          note: 16293 markers lie in 11 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed
          note: survivor 6 (all): rtl/mcr_part_arbiter.sv:47: u_bank1.u_arbiter.request[11] stuck at 1
          note: survivor 27 (all): rtl/mcr_part_prog.sv:134: u_prog.fence_target[2] inverted
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS mcr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============================  ===============
figure                        value
============================  ===============
setup slack                   +79.2 ps
hold slack                    +14.0 ps (FF)
power (workload)              23.37 mW
IR drop                       0.21% (limit 0.8%)
cell area                     4,711.7 um²
wire length                   223,719 um
timed endpoints               27,088
============================  ===============

The two surviving mutants are within the bar (at least 26 of 30 and 14 of
20 caught). Each still needs a better test, and both are listed as open in the README:
bit 11 of bank 1's arbiter request stuck at 1 in the
any-request term, and bit 2 of the fence target inverted. Why no run shows
them was not analysed.

The partition's IR drop was judged over its own M6 pins, as a partition
alone; the top's share of the drop is judged at the top. The macro's power
and timing rest on its typical-only view and are estimates. DRC ran on a
sample of windows, which sign-off draws.
