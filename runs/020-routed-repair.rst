Timing repair on the routed wires
=================================

Run 013 found the cause of the thin hold margins at FF (+8.9 ps at the top,
+12.4 ps in the partition): the flow repaired hold on estimated wires, which
on short paths are slower than the extracted ones, so paths that the repair
left at its 20 ps margin lost part of it once routed. It named a repair after
detailed routing on extracted parasitics as the fix. This run adds it.

Change
------

Each level's detailed route stage now ends with a repair on the routed
wires (``POST_DETAIL_ROUTE_TCL``, the layout tool's hook described in
``tools/README.rst``), before the filler cells. It reads the level's
constraints again, so that the port budgets follow the routed tree as in
sign-off, gives the cut layers the via resistance of the kit's RC settings
(the technology LEF gives them none), extracts the routed wires, and repairs
hold to a margin of 20 ps and setup to 15 ps at the top and 10 ps in the
partition, the margins of the earlier stages. It routes its new cells,
extracts again and keeps a round only where it gains. The router's
violation report is written by that last routing, and the route still
fails on any violation.

Trial
-----

Both levels were built in a worktree with the change (the content of commit
a85bb60) at the pinned thread counts, the partition first and the top on
the partition's new views, and timed by sign-off's ``slack`` and
``electrical`` checks with their own output folders. The layout tool's log
of the repair (``5_2_route.log``), on its own extraction:

============  ===================  ====================  ============  ===========
level         hold, before, after  setup, before, after  hold buffers  resized
============  ===================  ====================  ============  ===========
``mcr_part``  +13.9, +21.8 ps      +43.1, +43.0 ps       838           1,408
``mcr_top``   +4.9, +20.1 ps       +32.4, +22.0 ps       3,216         5,855
============  ===================  ====================  ============  ===========

The top's hold before the repair (+4.9 ps) is lower than in the release
layout because the partition's new views move the partitions' boundary
paths. Sign-off on the trial layouts:

============================  =========================  =========================
figure                        release layout (run 019)   with the repair (trial)
============================  =========================  =========================
partition setup, SS           +61.5 ps                   +61.3 ps
partition hold, FF            +12.4 ps                   +20.6 ps
top setup, SS                 +52.3 ps                   +26.4 ps
top hold, FF                  +8.9 ps                    +21.8 ps
flat setup, SS                +30.2 ps                   +21.8 ps
flat hold, FF                 +8.9 ps                    +19.9 ps
============================  =========================  =========================

Every check of both groups passed at both levels. The top's setup margin
went to hold: its worst setup paths are now the ingress descriptor inputs
into ``u_intake.capture_desc`` (+26.4 ps), which got up to six hold buffers
each, since their minimum input delay is 0 against a capture clock that
arrives later than the mean that the budgets take. That setup margin is
2.4% of the period, above the repair's 15 ps.

The ten worst hold paths at FF
------------------------------

Read with ``flow/common/hold_paths.tcl`` in a session of one corner on
sign-off's FF parasitics of the trial layouts (func mode). Partition:

==========  ==============================================================  =========
slack (ps)  path                                                            kind
==========  ==============================================================  =========
20.6        ``u_bank3.h1_row[5]`` to ``u_node_b3_hi`` ``addr_in[5]``        macro pin
21.0        ``u_intake.g_entry[15].node[5]`` to ``g_entry[15].node[2]`` SI  scan
21.0        ``u_intake.g_entry[10].node[6]`` to ``g_entry[10].node[3]`` SI  scan
21.1        ``u_ring.copy_data[56]`` to ``copy_data[50]`` SI                scan
21.2        ``u_bank3.h2_context[0]`` to ``u_bank1.h2_context[1]`` SI       scan
21.3        ``u_intake.g_entry[2].count[2]`` to ``count[0]`` SI             scan
21.3        ``u_intake.g_entry[9].group[6]`` to ``group[8]`` SI             scan
21.3        ``u_ring.g_slot[44].entry[13]`` to ``entry[15]`` SI             scan
21.3        ``u_walk.record_handle[806]`` to ``record_handle[805]`` SI      scan
21.3        ``u_walk.record_handle[804]`` to ``record_handle[795]`` SI      scan
==========  ==============================================================  =========

Top:

==========  ========================================================================  ============
slack (ps)  path                                                                      kind
==========  ========================================================================  ============
18.9        ``hresetn`` through the slave to ``ahb_hresp``                            port to port
20.9        ``hresetn`` through the slave to ``ahb_hreadyout``                        port to port
21.8        ``u_egress5.u_copy_buffer.g_entry[2].stored[58]`` to ``stored[5]`` SI     scan
21.8        ``u_egress1.u_unicast_queue.g_entry[1].stored[21]`` to ``stored[15]`` SI  scan
21.9        ``u_egress1.u_unicast_queue.g_entry[7].stored[19]`` to ``stored[32]`` SI  scan
21.9        ``u_egress6.u_copy_buffer.g_entry[0].stored[55]`` to ``stored[15]`` SI    scan
22.0        ``u_egress2.east_data[56]`` to ``east_data[25]`` SI                       scan
22.0        ``u_egress6.east_data[31]`` to ``east_data[33]`` SI                       scan
22.1        ``u_egress5.u_unicast_queue.g_entry[6].stored[19]`` to ``stored[57]`` SI  scan
22.1        ``u_control.response_rdata[3]`` to ``response_rdata[8]`` SI               scan
==========  ========================================================================  ============

Sign-off's top hold figure is +21.8 ps, and its report does not list the two
port to port paths from the bus reset to the slave's outputs, which this
session and flat timing do. Both readings take the bus ports' budgets from a
register near the mean clock arrival (``at_mean_arrival``), and which
register each picks was not compared. Flat timing's ten worst at FF are those two (+19.9 and +21.8 ps) and the same scan path
inside each of the eight partitions (``u_intake.g_entry[9].node[4]`` to
``node[1]`` SI, +21.8 ps). No partition boundary path is among them. The
unicast queue entries and egress credit inputs that were the worst paths in
run 013 are no longer among the ten.

The macro address path in the partition is still the worst there: it
captures on the macro's gated clock against the 50 ps hold time of the
macro's typical-only view, an estimate.

Cells that the repair takes
---------------------------

The flow's detailed route stage sets no dont-use list, and the hook sets
none either, so the repair takes any cell of the kit. Read after run 022
from its final netlists: the top now holds 9,071 of the kit's hold delay
cells (HB1xp67 4,476, HB2xp67 4,590, HB3xp67 5) and 5,881 BUFx2 where the
release layout had no delay cell and 10,143 BUFx2, so the repair replaced
most of the earlier hold buffers by delay cells; each partition holds 2,246
delay cells (HB1xp67 1,247, HB2xp67 999). The earlier stages bar these cells
with every fractional-drive cell, as the platform does (``*xp*`` in the dont-use
list). The routes with them are clean, the partition's whole-die DRC finds no
judged marker (run 021), and sign-off's slew, capacitance, DRC and LVS
checks pass, but the choice was not made on purpose.

A trial after run 022 gave the repair the flow's dont-use list (a
``set_dont_use`` of ``DONT_USE_CELLS`` in the hook), built both levels in a
worktree and timed them with sign-off's ``slack`` and ``electrical`` checks
and with flat timing:

==============================  ======================  ======================
figure                          delay cells (run 022)   dont-use list (trial)
==============================  ======================  ======================
partition hold, FF              +20.6 ps                +20.7 ps
partition setup, SS             +61.3 ps                +61.2 ps
top hold, FF                    +21.8 ps                +21.6 ps
top setup, SS                   +26.4 ps                +46.1 ps
flat hold, FF                   +19.9 ps                +11.0 ps
flat setup, SS                  +21.8 ps                +22.7 ps
hold buffers, top / partition   3,216 / 838             4,837 / 644
==============================  ======================  ======================

With the list, the top's repair ended short of its target (+11.9 ps in its
own reading): its worst end is the bus reset's port to port path to
``ahb_hresp``, which flat timing reads at +11.0 ps and sign-off does not
list, and without delay cells the repair found no further gain there. The
top's setup kept 20 ps more. Neither layout was kept over the other in
this session; run 022's stands. The partition's 343
INVxp33, 34 INVxp67, 109 NAND2xp67 and 84 NOR2xp67 were in release 1.0's
netlist already; the stage that places them was not traced.

Outcome
-------

Kept. The repair is part of both levels' route stage, and run 022 rebuilt
the same layouts from a clean checkout.
