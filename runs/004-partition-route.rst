Partition clock tree and routing
================================

The placed partition was taken through the clock tree (skew bound 30 ps, clock
wires estimated on M5), timing repair after the tree with the constraints read
again, global and detailed routing on M2 to M6, fill and the GDS merge. Four
runs decided the result.

======  ==============================  ========  ======  =====================================
run     change                          overflow  router  result
                                                  DRC
======  ==============================  ========  ======  =====================================
1       flow as placed, macros abutted  0         10      tree: setup +38.0 ps, hold +20.0 ps
2       macros 48 nm apart              0         10      new spacing faults between macros
3       macros 96 nm apart              0         0       SS setup +75.4, FF hold +14.5 ps;
                                                          sign-off fails structure, port
                                                          buffers, equiv and rtl
4       scan-out stitching mended       0         0       sign-off: every check but record
======  ==============================  ========  ======  =====================================

Run 1. The ten router faults were M4 spacing at each boundary between two
stacked macros (``bbox (18.856,23.76)-(18.880,23.808)``). The lowest pin of a
macro, ``rd_out[0]``, sits 48 nm above the bottom edge, next to the wide M4
obstruction of the macro below, and wide metal needs 72 nm. Run 2 moved the
macros 48 nm apart, and the faults became obstruction against obstruction
(``srcs: inst:u_group_m0.u_macro inst:u_group_m1.u_macro``). Run 3 set the
gap to two M4 tracks (96 nm), which keeps the pins on track and routed clean.
The gaps come out of the north margin, so the die stays 122.688 by 133.92 um
and the core becomes 118.368 by 130.14 um.

Run 3. Scan stitching had rewired each ``scan_out`` port but left the port's
tie cell driving a net of the same name, so once the layout was written the
tie fought the last flop of each chain. Sign-off showed it as a second driver
on both ports, an unbuffered ``scan_out[1]`` and, through the last flop of
chain 1 (``u_walk.g_context[3].handle[11]``), as equivalence failures at
``u_ring.copy_data[51]``. The stitching script now removes the tie and drives
each port through its own buffer.

Run 4, sign-off figures with extracted parasitics:

======  ===========  ==========  ===========  ==========  =============
corner  func setup   func hold   shift setup  shift hold  clock latency
======  ===========  ==========  ===========  ==========  =============
SS      +79.2 ps     +38.5 ps    +3.643 ns    +38.5 ps    295.6 ps
TT      +198.7 ps    +25.4 ps    +3.754 ns    +25.4 ps    211.4 ps
FF      +253.7 ps    +14.0 ps    +3.809 ns    +14.0 ps    163.6 ps
======  ===========  ==========  ===========  ==========  =============

TNS is 0 everywhere. Clock skew 19.9 ps, port-register skew 8.2 ps, clock
slew 32.8 ps. No overflow, no router violation, 223,719 um of signal wire on
M2 to M6. Cells 4,711.7 um² (28,490 placed from 21,303 synthesized), macros
4,333.8 um². SLVT 3.3% of cells. Power 23.37 mW, of which the macros 20.27 mW,
and a static drop of 0.21% against the 0.8% limit.

The tree reaches the macro clock pins through their clock gates and balances
those branches: the macros were clocked 53 ps (SS) and 26 ps (FF) after their
launching flops, and hold at the macro inputs was met at +21.7 ps at FF.
About 4,170 hold buffers were added, mostly on scan-in pins where chain links
cross clock leaf clusters. A chain order that follows the clock leaves would
cut them and was not tried.

Not judged by sign-off: the DRC check ran on 37 of 182 windows and left out
16,293 markers in 11 rules that stock blocks also break. The macro figures
rest on the macro's typical-only view and are estimates.
