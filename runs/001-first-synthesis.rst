First synthesis and the number of walk contexts
===============================================

The partition RTL was synthesized at 12, 16, 20 and 24 walk contexts with the
same settings: slow-corner Liberty of the RVT, LVT and SLVT cells, the
1.111 ns clock, the macros as black boxes and registers kept under their
names and polarity.

=============  ======  =====  ===========  ======================
contexts       cells   flops  clock gates  estimated slack (ps)
=============  ======  =====  ===========  ======================
12             17,366  5,040  135          +12
16             18,544  5,261  143          +7
20             22,380  6,183               +4
24             25,881  7,043  191          +1
=============  ======  =====  ===========  ======================

The plan sizes the partition at about 22,000 cells and leaves the number of
contexts free between 12 and 24. Twenty came nearest, so ``WALK_CONTEXTS``
is 20 and the reorder ring has 80 slots. The slack figures are the synthesis
tool's own layout estimate and are not sign-off figures. The estimate's worst
paths were the H0 request into the H1 row register (15 cells at 24 contexts),
the retire counter, and H2 from the macro through the half mux and parity.
Flops with a fan-out of 20 or more (the write data register to all twelve
macros, the ring allocation sum) were left to the placer's repair.

The clock-gate count at 20 contexts was not recorded in this run.
