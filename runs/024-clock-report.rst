Cell origin and clock tree of run 022's layouts
===============================================

``make clock-report`` lists every cell of each level's stage databases and
classifies the cells that each stage added by the name that the place-and-route
tool gave them and by their place in the clock network, which is traced from
the clock ports. It then reads the routed layout one corner a session, with the
level's constraints on the built tree and clocks propagated as the flow reads
them after clock tree synthesis, and gives the late arrival of the rising
clock edge at every register, macro, partition and clock gate clock pin. The
top is read twice, once alone with the partition's timing views and once with
both levels flat as in the project's flat timing. It ran on run 022's build
folder, which holds the layouts of commit d4797ec, with the scripts of commit
45e5155::

  make clock-report REPORT_BUILD=/var/cache/mcr-final2

The target ended with exit 0 in 118 s at 4 threads, and in 94 to 146 s in three
other runs while other work shared the machine. Two runs gave byte for byte
the same tables and CSV files. The floorplan database is the base that
placement adds to, so the few cells that the floorplan stage itself adds (4
``rebuffer`` cells and 3 tie cells in the partition, 3 tie cells at the top)
are not listed.

Cells added by each stage
-------------------------

Each added cell is put in the first group whose rule matches it. Clock tree
cells must be named ``clkbuf*``, ``clkinv*``, ``clkload*`` or ``delaybuf*``
and be a buffer or inverter on the clock network. Hold cells are named
``hold*``. Setup and design repair names its cells ``rebuffer*``, ``split*``,
``clone*``, ``remap*``, ``load_slew*``, ``max_cap*``, ``max_length*``,
``fanout*`` or ``wire*``, and port buffers are ``input*``, ``output*`` or
``scan_out_buffer*``. Filler and tap cells count as physical. A repair name on
the clock network is counted apart, and an added cell that no rule matches
stops the report. Removed cells are those of the stage before that the stage
lacks, and resized cells keep their name with another cell type.

Partition (``mcr_part``):

================  =======  =====  ===  =====  ======  ======
group             place    cts    grt  route  final   total
================  =======  =====  ===  =====  ======  ======
clock tree        0        419    0    0      0       419
hold              0        4,098  258  838    0       5,194
setup and design  1,863    425    0    0      0       2,288
port buffers      254      0      0    0      0       254
physical          0        0      0    0      40,186  40,186
removed           15       574    0    0      0       589
resized           1,197    1,311  175  1,408  0       4,091
================  =======  =====  ===  =====  ======  ======

Top (``mcr_top``):

================  =======  =====  =====  =====  =======  =======
group             place    cts    grt    route  final    total
================  =======  =====  =====  =====  =======  =======
clock tree        0        1,145  0      0      0        1,145
hold              0        8,462  3,878  3,216  0        15,556
setup and design  4,781    0      274    0      0        5,055
port buffers      498      0      0      0      0        498
physical          0        0      0      0      198,023  198,023
removed           6        0      134    0      0        140
resized           1,016    991    1,470  5,855  0        9,332
================  =======  =====  =====  =====  =======  =======

The hold cells are most of what the stages add after placement. The clock
tree stage adds more than half of them at both levels, in the repair that
follows the tree builder in that stage, and every hold cell that the
detailed route stage adds is one of the kit's delay cells (HB1xp67, HB2xp67,
HB3xp67 at the top, HB1xp67 in the partition). The same stage resized 5,855
cells at the top and 1,408 in the partition, the figures that run 020
recorded for the routed repair. The tables give the cell type that the
adding stage left, so later resizes (such as hold buffers turned into delay
cells) do not show in them. A separate listing of the databases' cell names
by prefix gave the same hold counts (15,556 at the top, of which 8,462 were
already in ``cts.odb`` and 12,340 in ``grt.odb``, and 5,194 in the partition).

Clock network of the final databases
------------------------------------

=========  ==================================================================  ===========
level      tree buffers                                                        clock gates
=========  ==================================================================  ===========
partition  419, all RVT, in 12 sizes (97 BUFx5, 61 BUFx12, 51 BUFx2 the most)  195 ICGx1
top        1,145, all LVT (760 BUFx8, 314 BUFx4, 71 BUFx12)                    172 ICGx1
=========  ==================================================================  ===========

Neither tree holds an inverter, and no repair cell lies on the clock network.
The top's tree buffers are the three of its tree builder's buffer list, and
every clock gate is the RTL's own, at RVT.

Clock arrival
-------------

Arrivals are the late arrival of the rising edge, so they carry the
constraints' 5% late derate. Skew is the largest less the smallest arrival,
and the spread runs from the 1st to the 99th percentile (nearest rank).
Figures at the macro clock pins rest on the macro's typical-only view, and
those at the partitions' clock pins on the partition's timing views, so both
are estimates.

=================================  ======  ======  ==============  =========  ===========
pins                               count   corner  arrival (ps)    skew (ps)  spread (ps)
=================================  ======  ======  ==============  =========  ===========
partition registers                6,649   SS      272.9 to 297.5  24.6       20.6
partition registers                6,649   FF      148.0 to 163.7  15.7       13.1
partition macros (estimate)        12      SS      275.9 to 294.3  18.4       18.4
partition clock gates              195     SS      181.3 to 234.4  53.1       49.6
top registers, core_clk            12,040  SS      499.4 to 535.4  36.0       29.7
top registers, core_clk            12,040  FF      299.3 to 322.7  23.3       18.7
top registers, hclk                217     SS      250.2 to 260.8  10.6       9.8
partition clock pins (estimate)    8       SS      250.1 to 258.8  8.7        8.7
partition clock pins (estimate)    8       FF      149.7 to 163.8  14.2       14.2
top clock gates, core_clk          169     SS      389.7 to 458.1  68.4       60.5
flat, registers of each partition  6,649   SS      514.8 to 546.0  24.6       20.6
flat, registers of each partition  6,649   FF      295.3 to 323.1  15.7       13.1
flat, macros of each partition     12      SS      517.9 to 542.9  18.4       18.4
=================================  ======  ======  ==============  =========  ===========

The flat rows give each partition copy's own skew and spread (the same in all
eight) and the range over all eight copies. In flat timing the partitions'
registers arrive at 514.8 to 546.0 ps at SS against 499.4 to 535.4 ps for the
top's own, so the whole core_clk domain spreads 46.6 ps at SS and 29.3 ps at
FF, macros included. The top's own figures equal those that run 022's flat
timing wrote (``flat/func_SS.txt``: 499.4 to 535.4 ps, mean 524.4 ps). Within
the partition the macros arrive inside the registers' range. The clock gates
sit above the last tree levels, and their mean arrival is 83 ps before the
registers' in the partition and 103 ps at the top. The partition's register
skew at SS (24.6 ps) lies within the bound given to its tree builder (30 ps),
and the top's (36.0 ps) exceeds its bound (25 ps). The builder holds that
bound on its own estimate before repair and routing, so the two are not the
same measure. The target writes the complete tables, with means and each
partition copy, to ``build/clock_report/mcr_part.txt`` and ``mcr_top.txt``,
each with a CSV file beside it.

Sign-off's recorded mean clock arrival at SS in run 022 is lower than this
report's mean at the registers: 257.4 ps against 283.3 ps in the partition and
498.0 ps against 524.4 ps at the top. Without the derate the partition's mean here is
269.8 ps. Sign-off extracts the wires afresh, and the rest of the difference
was not traced.

Bad inputs
----------

``make clock-report-selftest`` ran its four cases against run 022's build,
and each failed as expected::

  selftest-clock-report-missing: failed as expected, missing stage database .../tests/cases/clock_report_lists/5_2_route.odb
  selftest-clock-report-order: failed as expected, stage cts lacks 22 of the 36 cells of stage final: the stages are out of order or from different builds
  selftest-clock-report-unparsed: failed as expected, unparsed line 6 of .../tests/cases/clock_report_lists/layout_FF.arrivals: group core_clk {clock gates} 1
  selftest-clock-report-unclocked: failed as expected, no propagated clock arrival at 1 of 6661 register clock pins, such as u_group_m0.u_macro/clk

The order and unparsed cases read the short stage and arrival lists in
``tests/cases/clock_report_lists``. The unclocked case times the partition
with ``tests/cases/clock_gate_cut.sdc``, which cuts the clock gate of one
group table macro. On the real partition databases, with the final database
given in place of the clock tree stage, the report also stopped (``stage grt
lacks 41024 of the 70425 cells of stage cts``). In this worktree ``build/``
holds no layout, and ``make clock-report`` without ``REPORT_BUILD`` stopped
at the partition's first stage database as missing.

Not checked
-----------

Only the functional constraints were read (the flow's reading, without a
sign-off mode), and only the late arrival of the rising edge is given. Early
arrivals, the falling edge, the shift mode and the typical corner were not
read. The clock tree stage is one database, so the tree builder's own cells
and the repair after it are told apart by name only. Removed and resized
cells are counted, not classified. The name rules were checked against run
022's databases only, and a later tool version that names its cells
otherwise will stop the report at the first such cell.
