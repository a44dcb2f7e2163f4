Hold at the fast corner, and the spine's tightest edge
====================================================

Both levels were rebuilt from a clean checkout of commit 47a3321 at the
pinned thread counts, which gave run 010's sign-off and flat figures to the
tenth of a ps, and their hold
paths at FF were read in three places: sign-off's own reports
(``timing/func/FF/hold.rpt`` of each level's whole run), flat timing of both
levels (``make mcr_top-flat``), and the partition alone with
``flow/common/hold_paths.tcl``, which lists the worst endpoints of one corner
in a session of its own on sign-off's FF parasitics. In the partition, func
and shift gave the same list.

Partition
---------

==========  ===================================================================  ============================
slack (ps)  path                                                                 kind
==========  ===================================================================  ============================
12.4        ``u_bank3.h1_row[5]`` to ``u_node_b3_lo`` ``addr_in[5]``             macro pin
17.1        ``u_intake.g_entry[12].handle[2]`` to ``u_intake.pin_group[6]`` SI   scan
17.1        ``u_bank1.h3_slot_high[4]`` to ``u_ring.g_slot[48].entry[34]`` SI    scan
17.3        ``u_ring.slot_filled[8]`` to ``u_ring.slot_filled[1]`` SI            scan
17.6        ``u_bank3.h1_write`` to ``u_node_b3_lo`` ``we_in``                   macro pin
17.7        ``u_walk.g_context[11].end_slot[5]`` to ``g_context[9].end_slot[0]`` scan
17.7        ``u_bank0.h1_upper`` to ``u_ring.g_slot[13].entry[21]`` SI           scan
17.8        ``u_walk.record_handle[459]`` to ``record_handle[843]`` SI           scan
18.0        ``u_ring.g_slot[64].entry[25]`` to ``g_slot[65].entry[10]`` SI       scan
18.1        ``u_bank2.h1_upper`` to ``u_node_b2_hi`` ``ce_in``                   macro pin
==========  ===================================================================  ============================

Every path but the first sits 2 to 3 ps under the flow's hold margin of
20 ps. The first captures on the macro's gated clock, which the tree leaves
25 ps after the launching flop's, against the macro's 50 ps hold time from
its typical-only view (an estimate).

Top
---

Sign-off's ten worst at FF are five paths from the unicast copy register
into the egress unicast queue of port group 5 and five inside the AHB slave:

==========  ==========================================================================
slack (ps)  path
==========  ==========================================================================
8.9         ``u_unicast.copy[27]`` to ``u_egress5.u_unicast_queue.g_entry[7].stored[27]``
11.3        ``u_unicast.copy[3]`` to ``u_egress5.u_unicast_queue.count[2]``
11.4        ``u_unicast.copy[31]`` to ``u_egress5.u_unicast_queue.g_entry[7].stored[31]``
11.4        ``u_unicast.copy[45]`` to ``u_egress5.u_unicast_queue.g_entry[7].stored[45]``
11.8        ``u_unicast.copy[27]`` to ``u_egress5.u_unicast_queue.g_entry[6].stored[27]``
18.9        ``u_ahb.ahb_hrdata[25]`` to ``u_ahb.table_wdata_low[28]``
19.0        ``u_ahb.ahb_hrdata[20]`` to ``u_ahb.request_table_wdata[48]``
19.3        ``u_ahb.request_table_wdata[44]`` to ``u_ahb.table_wdata_high[12]``
19.3        ``u_ahb.ahb_hrdata[30]`` to ``u_ahb.table_wdata_high[30]``
19.6        ``u_ahb.access_index[2]`` to ``u_ahb.request_table_wdata[47]``
==========  ==========================================================================

Flat timing takes the port budgets from the mean arrival over all 65,328
register clock pins of both levels, and its ten worst add port paths and the
partitions' macro pins: ``egr_credit[0]`` into ``u_egress0.credit_pin``
(8.9 ps), three more unicast queue paths (12.4 to 13.9 ps),
``egr_credit[1]`` (13.8 ps), the macro address path above in each
partition (14.1 ps, better than alone), and ``hresetn`` through the slave to
``ahb_hresp`` and ``ahb_hreadyout`` (15.9 and 18.3 ps). No scan path and no
partition boundary path is among them.

Cause
-----

The queue entries capture on per-entry gated clocks, and the credit pins
are read against a reference register's early edge with no common-path
credit, so all of them need 40 to 55 ps of data delay. The flow's hold
repair meets its 20 ps margin on global-route parasitics, whose estimates
are slower than the extracted wires on these short paths, and its reference
pin for the port budgets is the one chosen when the tree was built. The same
endpoints read as follows:

========================================================  ==================  ==================  ==========
endpoint                                                  flow, global route  final SPEF, flow's  sign-off or
                                                                              reference pin       flat
========================================================  ==================  ==================  ==========
``u_egress0.credit_pin`` (from ``egr_credit[0]``)         22.2                18.7                8.9 (flat)
``u_egress5.u_unicast_queue.g_entry[7].stored[27]``       31.9                13.2                8.9
========================================================  ==================  ==================  ==========

Three changes were tried on the top, each built to GDS at the pinned thread
counts and timed flat:

======================================  =====================  ===========  ===========  ======================
change                                  hold buffers (tree,    flow's last  flat hold,   outcome
                                        global route)          hold (ps)    FF (ps)
======================================  =====================  ===========  ===========  ======================
none (run 010 layout)                   8,433 (cap), 2,382     12.0         +8.9
partition hold margin 30 ps             8,518 (cap), 2,311     10.3         +4.7         partition +24.1 ps
                                                                                         alone, for 3,900 more
                                                                                         hold buffers a copy;
                                                                                         dropped
buffer cap of the tree's repair lifted  9,711, 1,214           11.3         +7.1         no gain; dropped
top hold margin 35 ps                   16,866 and stopped     none         none         12,662 endpoints under
                                        (RSZ-0060)                                       the margin; dropped
======================================  =====================  ===========  ===========  ======================

The tree's repair stops at its buffer cap (8,433 buffers, RSZ-0508) in the
layout that stands, and the global route's repair takes the rest, so
lifting the cap only moved buffers between the stages. A wider margin is not
viable at the top, where more than 12,000 endpoints lie within 35 ps of
their hold limit. The fix at the cause is a hold repair after detailed
routing, on extracted parasitics with sign-off's reference pins, as a
scripted stage on the routed database. It was not written in this run, so
the layouts of run 010 stand, with hold met at every corner and the margins
above.

The spine's tightest edge
-------------------------

The top's global route ends with one track over the adjusted capacity on one
M4 gcell edge at (521.55, 140.22) to (522.12, 140.79) um, inside the tightest
area that the router names, (521.0, 136.8) to (523.3, 139.1) um, where the
spine meets the east column (106% of what detailed routing can fill; 0.0%
of the die is above 100%). Its 24 nets (``congestion_final.rpt``) are
eastbound copy data and valid bits of the egress links (``u_egress4``,
``u_egress6.east_data``, ``egr_data`` outputs), one column row's register
and its scan link (``u_column2.g_row[1].stored[21]``), and buffered write
data from the AHB slave (``u_ahb.request_wdata``). The area is where the
spine's eastbound traffic turns into the column beside the column's own
registers. No edge is short of physical tracks and detailed routing is
clean, so the edge stands; widening the spine at its east end would move
every partition of the east half and was not tried.

Not done
--------

The post-route hold repair. Crosstalk was not analysed.
