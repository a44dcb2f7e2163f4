Causes of the hold repair on run 022's layouts
==============================================

Run 022's routed layouts hold 15,556 hold cells at the top and 5,194 in the
partition (run 024). This run sorts every endpoint within 35 ps of its hold
limit at FF by the clock tree branches that launch and capture it, and
measures how much skew the built tree puts between those branches. It also
derives the repair margins of each stage from the gap between the stage's
wire model and sign-off's extraction.

Cause
-----

Most hold cells sit on scan shift paths, from one register's QN to the next
register's SI. Such a hop has no logic, so its slack at FF is the clock to
QN delay less the SI hold time, the 8 ps uncertainty and the skew that hold
sees. Where both registers hang on one leaf net, common path pessimism
removal takes back almost all of the derate (0.2 ps of net skew at the top,
0.6 ps in the partition), and the hop keeps a native slack of about 25 ps.
Where they hang on different leaves, the clock latency that they do not
share (a median of 56 ps at the top and 45 ps in the partition, up to 128 ps)
gets the early derate at the launch and the late derate at the capture. That
10% of the non-common latency, together with the difference between the
timer's early and late delay calculation on the same branches, leaves a
median net skew of about 9 ps, and the native slack falls to a median of 13
ps.

The repair margin was 20 ps at every stage, and most cross-leaf hops lie
below it. The chains were stitched by location, so 9,664 of the top's 12,112
hops and 4,025 of the partition's 6,642 change leaves. Of the
hold cells on scan hops, only 985 at the top and 119 in the partition sit on
hops whose native slack is below zero, so sign-off alone would not have
asked for the rest. The 20 ps margin asked for them.

The input ports are the second cause in the partition. Their minimum input
delay is 0, counted from the reference register near the mean clock
arrival. The timer gives such a path no common path credit, so the whole
latency of both branches is derated: the reference's early derate (6.9 ps)
and the capture's late derate (7.7 ps) make 48% of the 30.6 ps median skew.
The rest is the early and late delay calculation of the two branches and the
capture register's place on the tree. 112 input endpoints carry 444 hold
cells, four on a typical descriptor input.

At the top, the remaining endpoints near the limit are register paths
between different clock gates (448, mostly the egress ``east_data``
registers into the copy buffers and column rows), whose non-common latency
is about 142 ps and net skew 18.7 ps, and a few partition boundary paths.

Method
------

``scripts/hold_causes.tcl`` reads one level's routed layout with sign-off's
parasitics and the level's constraints on the built tree, clocks propagated,
at FF, once in each of the modes ``func`` and ``shift``, and keeps each
endpoint's worse mode. Both modes gave the same endpoints at both levels. The
clock network is traced upstream from each clock pin through buffers and
clock gates. For the worst hold path of each endpoint it records the early
clock arrival at the launch (at the reference register for an input port),
the late arrival at the capture, the common path credit that the timer gave,
and the hold cells on the path (cells named ``hold*``). The same clock pins
are then read again without derates, which splits the skew into the launch's
early derate, the capture's late derate and the rest. The non-common latency
is the capture's latency below the net where the two branches part. Native
slack is the slack less the delay from the cell before the first hold cell
to the output of the last one.

The classes are taken in this order: input ports, output ports, partition
boundary (a partition pin at the top), macro clocks (a macro pin in the
partition), scan hops on one leaf or on different leaves (SI endpoints
launched by a register), and the other register paths by whether a clock
gate lies on the launch and capture branches. Every scan hop of the layout is
also counted, with the hold cells between the launching register and SI,
whatever its slack.

Results
-------

Figures are the median and the 90th percentile in ps. Skew is the capture's
late arrival less the launch's early arrival, derates included. Credit is the
common path pessimism removal. Cells counts the distinct hold cells on the
endpoints' worst paths. Partition (``mcr_part``), 5,663 endpoints:

=======================  =====  =====  ===========  ===========  ===========  ==========  ===========
class                    count  cells  slack        skew         credit       net skew    non-common
=======================  =====  =====  ===========  ===========  ===========  ==========  ===========
scan, one leaf           2,259  204    25.0, 33.4   25.1, 26.4   24.4, 25.7   0.6, 1.0    2.4, 3.8
scan, different leaves   3,139  3,092  29.8, 33.5   25.5, 27.6   16.5, 17.7   9.2, 15.9   45.3, 77.3
input ports              112    444    31.2, 33.0   30.6, 31.4   0, 0         30.6, 31.4  154.7, 155.6
output ports             0
macro clocks             88     89     32.1, 34.3   21.3, 31.9   11.9, 16.6   12.2, 17.5  75.7, 99.8
gated against free       0
free against free        40     3      32.5, 34.1   24.3, 26.9   22.8, 25.7   0.7, 15.2   1.5, 100.7
gated against gated      25     1      33.9, 34.6   26.5, 28.3   12.4, 12.4   15.2, 19.3  74.8, 106.4
=======================  =====  =====  ===========  ===========  ===========  ==========  ===========

The partition's boundary is its ports, which the two port rows give. Top
(``mcr_top``, partitions by their FF timing views), 6,521 endpoints:

=======================  =====  =====  ===========  ============  ===========  ============  ============
class                    count  cells  slack        skew          credit       net skew      non-common
=======================  =====  =====  ===========  ============  ===========  ============  ============
scan, one leaf           2,097  200    26.3, 33.8   37.6, 38.5    37.3, 38.1   0.2, 0.6      1.0, 2.4
scan, different leaves   3,950  4,033  31.7, 34.5   37.6, 39.9    29.3, 30.4   8.7, 16.7     56.2, 128.1
input ports              2      2      21.9, 21.9   19.1, 19.1    0, 0         19.1, 19.1    146.9, 146.9
output ports             0
partition boundary       6      0      34.1, 34.9   171.3, 171.8  15.8, 15.8   155.5, 156.0  165.2, 165.6
gated against free       18     0      33.7, 34.8   40.4, 41.4    26.0, 29.9   14.3, 20.2    80.8, 120.1
free against free        0
gated against gated      448    75     33.2, 34.7   37.4, 40.5    18.1, 21.1   18.7, 20.8    141.7, 144.0
=======================  =====  =====  ===========  ============  ===========  ============  ============

The derate on the non-common latency is 4.3 ps (median) for the partition's
cross-leaf hops and 5.5 ps at the top, 10% of that latency. The whole
launch and capture branches carry 6.9 and 7.5 ps of derate in the partition
and 14.4 and 14.8 ps at the top. Without any derate, the early and late
arrival at one clock pin still differ by about 10 ps in the partition, which
is the rest of a one-leaf hop's 25 ps skew, and the credit removes it there.
The top's two input endpoints are the bus reset's port to port paths to
``ahb_hresp`` and ``ahb_hreadyout``. At a partition boundary the launch sits
at the partition's clock pin, and the partition's own tree lies inside the
view's clock to output delay, so skew there counts only the top's branches.

Every scan hop of each layout, by its native slack:

=========  ================  =====  ==========  ==========  ===============  ==============  ===========
level      hops              count  native p10  native p50  cells, below 0   cells, 0 to 20  cells, 20 up
=========  ================  =====  ==========  ==========  ===============  ==============  ===========
partition  one leaf          2,617  22.0        24.7        0                237             6
partition  different leaves  4,025  7.6         12.5        119              4,065           89
top        one leaf          2,448  19.7        25.6        0                281             42
top        different leaves  9,664  5.3         13.1        985              11,766          134
=========  ================  =====  ==========  ==========  ===============  ==============  ===========

On one leaf no hop needs a hold cell at sign-off: the 281 cells at the top
and 237 in the partition were asked for only by the 20 ps margin, and 42 and
6 more sit on hops that sign-off reads at 20 ps or above without them, which
the earlier stages' wire estimates asked for. Of the 13,208 hold cells on the
top's scan hops, 985 are needed for sign-off's limit. The partition holds
4,516 on scan hops, of which 119 are.

Paths
-----

Read at FF in functional mode with the level's constraints on sign-off's
parasitics, the clock tree's middle levels left out. A cross-leaf hop at the
top, where the two registers share a leaf buffer but hang behind different
clock gates::

  Startpoint: u_egress3.east_data[33]$_DFF_P_
  Endpoint: u_egress2.u_copy_buffer.g_entry[4].stored[40]$_DFF_P_
   21.58  222.45 ^ clkbuf_leaf_33_core_clk/Y (BUFx12_ASAP7_75t_L)
   11.17  233.62 ^ u_egress3.u_east_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    0.77  271.58 ^ u_egress3.east_data[33]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   35.65  307.22 v u_egress3.east_data[33]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   14.42  321.64 v hold19551/Y (BUFx2_ASAP7_75t_R)
   25.38  251.73 ^ clkbuf_leaf_33_core_clk/Y (BUFx12_ASAP7_75t_L)
   15.64  267.37 ^ u_egress2.u_copy_buffer.g_entry[4].u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    1.15  307.91 ^ u_egress2.u_copy_buffer.g_entry[4].stored[40]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   -29.28  286.64   clock reconvergence pessimism
          26.86   slack (MET)

An input port in the partition, timed from the reference register
``u_bank2.h1_write`` with no common path credit::

  Startpoint: desc_handle[3] (input port clocked by core_clk)
  Endpoint: u_intake.pin_handle[3]$_DFF_P_
    1.26  131.91 ^ u_bank2.h1_write$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
    0.00  131.91 v input external delay
   16.16  149.25 v hold3361/Y (BUFx4_ASAP7_75t_R)
   16.39  165.64 v hold3362/Y (BUFx4_ASAP7_75t_R)
   11.85  177.49 v hold3363/Y (BUFx2_ASAP7_75t_R)
   11.84  189.33 v input38/Y (BUFx2_ASAP7_75t_R)
   11.76  201.10 v hold7225/Y (BUFx2_ASAP7_75t_R)
    1.21  157.35 ^ u_intake.pin_handle[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    0.00  165.35   clock reconvergence pessimism
          28.30   slack (MET)

A partition boundary path at the top, the copy output of ``u_part7`` into
the spine's column register::

  Startpoint: u_part7 (rising edge-triggered flip-flop clocked by core_clk)
  Endpoint: u_column3.g_row[1].stored[35]$_DFF_P_
    1.87  141.53 ^ u_part7/core_clk (mcr_part)
  192.38  333.91 v u_part7/copy_data[35] (mcr_part)
    0.81  313.16 ^ u_column3.g_row[1].stored[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -15.80  305.35   clock reconvergence pessimism
          31.41   slack (MET)

A hop on one leaf at the top whose hold cell only the margin asked for. It
would meet hold by about 18 ps without the cell::

  Startpoint: u_egress3.u_unicast_queue.g_entry[5].stored[54]$_DFF_P_
  Endpoint: u_egress3.u_unicast_queue.g_entry[5].stored[58]$_DFF_P_
    1.79  272.37 ^ u_egress3.u_unicast_queue.g_entry[5].stored[54]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   34.31  306.67 v u_egress3.u_unicast_queue.g_entry[5].stored[54]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   14.93  321.61 v hold21377/Y (HB1xp67_ASAP7_75t_R)
    2.24  310.65 ^ u_egress3.u_unicast_queue.g_entry[5].stored[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -37.84  280.81   clock reconvergence pessimism
          32.71   slack (MET)

Margins
-------

``scripts/parasitic_gap.tcl`` times every endpoint of run 022's routed
layouts under each stage's wire model and under sign-off's extraction of the
same layout, with the flow's constraints (scan enable free). The table gives
the stage's slack less sign-off's, over endpoints within 40 ps of the hold
limit at FF or 150 ps of the setup limit at SS. A positive gap means that the
stage reads more slack than sign-off will. These gaps derive the flow's
margins in the design plan, section Clock distribution.

=========  ===========  ===============================  =========  ======  ======
level      check        stage and wire model             endpoints  p95     p99
=========  ===========  ===============================  =========  ======  ======
partition  hold, FF     clock tree, placement estimate   14,155     +6.9    +12.5
partition  hold, FF     global route estimate            14,155     +3.6    +6.3
partition  hold, FF     routed, extraction               14,155     +1.5    +2.1
partition  setup, SS    clock tree, placement estimate   6,605      -7.1    -4.3
partition  setup, SS    global route estimate            6,605      -1.5    +0.8
partition  setup, SS    routed, extraction               6,605      +0.7    +1.4
top        hold, FF     clock tree, placement estimate   23,672     +3.6    +8.7
top        hold, FF     global route estimate            23,672     +3.7    +8.0
top        hold, FF     routed, extraction               23,672     +2.2    +5.4
top        setup, SS    clock tree, placement estimate   108        +16.6   +17.1
top        setup, SS    global route estimate            108        +10.6   +20.1
top        setup, SS    routed, extraction               108        +4.5    +8.7
=========  ===========  ===============================  =========  ======  ======

Fix
---

The cross-leaf hops cost the cells, and the margin decides how many. Both
are addressed in the flow since run 022 (the design plan, section Clock
distribution): the chains are ordered along the built tree, so that most
hops stay on one leaf, and each stage's margin is the sign-off target plus
the gap above, in place of 20 ps. Neither was
built or timed in this run. With run 022's layouts, the hold cells on scan
hops split as follows by what asked for them:

==========================================  =========  ======
hold cells on scan hops                     partition  top
==========================================  =========  ======
all (run 022)                               4,516      13,208
needed for sign-off's limit (native < 0)    119        985
asked by the 20 ps margin (native 0 to 20)  4,302      12,047
native 20 ps or more                        95         176
==========================================  =========  ======

Commands
--------

Run on run 022's build folder with the scripts of this commit, at one
thread::

  make hold-causes HOLD_CAUSE_BUILD=/var/cache/mcr-final2 HOLD_CAUSE_GAPS=<folder of the gap files>
  make hold-causes-selftest HOLD_CAUSE_BUILD=/var/cache/mcr-final2

Inputs: the partition's ``6_final.odb`` and ``final.spef`` with the kit's FF
libraries and the macro's view, the top's ``final.odb`` and ``final.spef``
with the partition's FF timing view, ``constraints/mcr_part.sdc`` and
``constraints/mcr_top.sdc``, and the four gap files written earlier by
``scripts/parasitic_gap.tcl`` on the same layouts. The gap files were not
made again in this run. ``make hold-causes`` took 15 s for both levels and
the gap table, and the self-test 4 s. The self-test failed as expected on
both bad inputs::

  selftest-hold-causes-placed: failed as expected, ... hold causes: no clock tree, 0 of 6649 scan registers sit below two or more clock nets
  selftest-hold-causes-empty: failed as expected, ... hold causes: the endpoint list is empty, no endpoint within -1000 ps of the hold limit

Not checked
-----------

Only FF was read. Hold at SS and TT, and flat timing, in which the
partition's paths read a few ps worse, were not. The classes cover only
endpoints within 35 ps, which hold 4,310 of the top's hold cells and 3,833
of the partition's, and the scan hop count covers the rest of the SI cells.
Hold cells on D pins and output ports whose endpoints ended above 35 ps were
not classified. Native slack removes the hold cells' delay with the wire
into them, so it reads a little low. The difference between the timer's
early and late delay calculation without derates (about 10 ps at a
partition leaf) was measured but not traced to its source. Neither fix
above was built in this run, so no hold cell count after the fix is given
here.
