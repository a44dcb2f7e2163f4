Top placement
=============

The top (23,302 synthesized cells, 12,254 registers, no SLVT) was placed with
the eight partitions as hardened blocks, from views written out of the placed
partition with an ideal clock. The partition's real outline (122.688 by
133.92 um) made the die 626 by 312.12 um instead of the planned 580 by 310,
with 10 um channels, a 40 um spine and a 101 um east column.

The first placement missed by 156.9 ps, all on unbuffered ``scan_in`` port
wires that run from the south edge to the partitions. The repair after
placement buffered them, and the run met: core_clk +112.5 ps, hclk +100.9 ps,
crossings bounded by set_max_delay +305.7 ps.

The egress logic was then fenced into the east column, as the plan draws it.
Setup fell to -636 ps, because the copy-return and unicast paths from the
spine then crossed the whole column in one cycle. The fence was removed. The
placer puts the egress queues at the east end of the spine, next to the
column, and the east column holds the arbiters and egress registers.

=====================  ============  ===========
run                    core_clk WNS  hclk WNS
=====================  ============  ===========
first placement        -156.9 ps     not recorded
after port repair      +112.5 ps     +100.9 ps
egress fenced east     -636 ps       not recorded
=====================  ============  ===========

RTL-caused paths left: ``hresetn`` to ``ahb_hreadyout`` and ``ahb_hresp`` is
combinational (+100.9 ps within the bus budget), and the 16-bit saturating
parity counters are the deepest top logic (about 16 levels, +180 ps).

Not checked in this run: clock trees, hold with real clocks, routing.
