Hand-off views and their check
==============================

``make handoff`` wrote the views of both levels from the build of a clean
``make signoff`` of commit 47a3321, made in a separate clone whose build was
only read (``HANDOFF_FROM`` and ``HANDOFF_SOURCE`` named that clone). The
scripts were those of commit b7594ff. The partition took 20 s and the top
about a minute, at 4 threads. Each level's folder under ``build/handoff/``
holds the files below, and its ``MANIFEST.txt`` gives the size, checksum
and contents of each, the commit, the build folder and the time of the
final step.

======================================  ==========================================================
file                                    contents
======================================  ==========================================================
``LEVEL.gds``                           layout stream (the top's with the partitions merged)
``LEVEL.odb``, ``LEVEL.def``            routed database of the layout tool, and the same as DEF
``LEVEL.lef``                           abstract with signal and supply pins
``LEVEL_ss.lib`` (``tt``, ``ff``)       timing views, one session a corner
``LEVEL.v``, ``LEVEL_pg.v``             netlist, and netlist with supply pins and every instance
``LEVEL.spef``                          parasitics of the final extraction, for every corner
``LEVEL_func_ss.sdc`` (6 per level)     constraints of each mode and corner, written by the timer
======================================  ==========================================================

The kit's extraction rules hold one RC model, and sign-off's parasitics
check notes that one set of RC rules serves the slow and the fast corner
(its SS, TT and FF parasitics of the partition are identical files). No
minimum or maximum RC file can therefore be written, and each level gets the
flow's final extraction with the kit's rules as one SPEF for every corner.
The partition's timing views were written from the same file. Sign-off's
own extraction gives the layout a little more slack: with it in place of
the hand-off SPEF, the partition's worst setup at SS went from +47.1 to
+60.2 ps in the same session.

The constraints are written once for each mode and corner, because the port
budgets count from the register nearest the mean clock arrival, and that is
not the same register at every corner (in the partition,
``u_ring.g_slot[45].entry[34]`` at SS and ``u_ring.g_slot[13].entry[21]``
at FF). At FF the SS register is clocked 0.6 to 1.4 ps later than the FF
one, which a single file per mode would have added to port slack. The
written files read no variable and source no file. They name the partition's
timing view of their own corner in the top's 10% derate
(``mcr_part_ss/mcr_part``).

Constraints read alone
----------------------

``make handoff-check`` reads each hand-off constraint file in a fresh
session with the libraries, the final database and the hand-off SPEF, and
compares the worst slacks with those of the project's constraints on the
same database and SPEF. The limit is 1 ps.

==================  ===========  ===========  ===========  ===========
case                setup        hand-off     hold         hand-off
==================  ===========  ===========  ===========  ===========
mcr_part func SS    +47.109      +47.109      +44.607      +44.607
mcr_part func FF    +251.334     +251.334     +14.094      +14.094
mcr_part shift SS   +3639.542    +3639.542    +44.607      +44.607
mcr_part shift FF   +3806.935    +3806.935    +14.094      +14.094
mcr_top func SS     +30.167      +30.167      +36.303      +36.303
mcr_top func FF     +98.417      +98.417      +12.396      +12.396
mcr_top shift SS    +1780.167    +1780.167    +36.303      +36.303
mcr_top shift FF    +1848.417    +1848.417    +12.396      +12.396
==================  ===========  ===========  ===========  ===========

All figures are in ps. The top's worst setup in both modes is the
combinational path from ``hresetn`` to ``ahb_hreadyout``, whose budgets
outside take 2250 of its 2500 ps (1250 ps before ``hresetn`` and 1000 ps
after ``ahb_hreadyout``).

Timing views at their ports
---------------------------

Each level's timing view was placed in a harness with the clock periods,
uncertainties, port budgets, drivers and loads of its sign-off
configuration. The budgets count from the reference register's clock
arrival, early for hold and late for setup at inputs and the other way at
outputs, as the database session found it. The database was timed under the
project's constraints three times: as it is, without the credit for clock
paths that a launching register shares with the reference register, and
then also with the macros at the common 5% derate. A view can carry neither
the credit nor a derate of its own for the partitions inside the top,
because write_timing_model writes clock-to-output arcs without derate and
the view is derated as a whole. The view is held to the last figure within
3 ps.

The top in functional mode, worst slack of each port group in ps:

==========  ======  =====================================  =====================================
ports       corner  setup: database, no credit, view       hold: database, no credit, view
==========  ======  =====================================  =====================================
ing in      SS      48.3, 48.3, 48.3                       89.9, 89.9, 89.9
egr in      SS      254.2, 254.2, 253.9                    58.2, 58.2, 59.6
ahb in      SS      597.5, 597.5, 596.3                    115.4, 115.4, 115.3
ahb out     SS      30.2, 30.2, 30.0                       36.3, 36.3, 36.3
ing out     SS      126.3, 115.4, 115.0                    88.0, 77.2, 76.9
egr out     SS      141.9, 131.0, 130.3                    107.2, 71.2, 70.9
scan out    SS      113.6, 91.8 (108.5), 108.2             160.5, 138.6 (158.6), 158.5
egr out     FF      326.2, 319.7, 319.7                    50.8, 26.3, 26.2
scan in     FF      315.2, 315.2, 314.9                    64.8, 64.8, 67.0
==========  ======  =====================================  =====================================

Figures in brackets are those with the partitions at 5%. The partitions'
share of the scan arcs takes 10% in the top's constraints and only the
common derate in the view, so the top's view is 16.4 ps (setup) and
19.9 ps (hold) better than the database on the scan outputs at SS, and
10.9 ps (hold) at FF. Across all ports of
both levels in both modes at SS and FF, the largest difference between the
view and the database without the credit and with the common derate was
2.6 ps (``ahb_hwdata[27]`` setup at FF), and in the partition 2.0 ps
(``scan_in[0]`` setup at FF).

Against sign-off
----------------

The whole sign-off of the top in that build was stopped before it wrote its
report, so ``signoff run signoff/mcr_top.toml --only slack`` was run on
copies of the build's top files, and its report was given to the check
through ``HANDOFF_SIGNOFF``. It gave setup +52.3 ps and hold +8.9 ps, as in
run 010. The table sets its figures beside the same ports in the database
(hand-off SPEF), in the database with sign-off's own parasitics in place of
the hand-off SPEF (run by hand), and in the view, all in ps.

=========  ==============================================  ========  ========  =========  ========
case       sign-off item                                   sign-off  database  sign-off   view
                                                                               SPEF
=========  ==============================================  ========  ========  =========  ========
func SS    setup, ``ing_desc[47]``                         52.3      48.3      51.6       48.3
func SS    output setup, ``hresetn`` to ``ahb_hreadyout``  68.2      30.2      29.9       30.0
func SS    output hold, ``hresetn`` to ``ahb_hresp``       73.9      36.3      35.6       36.3
func FF    setup, ``ing_desc[33]``                         209.1     210.7     208.6      210.8
func FF    output setup, ``hresetn`` to ``ahb_hreadyout``  119.3     98.4      98.3       98.3
func FF    output hold, ``hresetn`` to ``ahb_hresp``       36.5      15.9      15.6       15.9
shift SS   setup, ``ahb_hready``                           5126.4    5097.5    5116.3     5096.3
shift FF   setup, ``ahb_hready``                           5517.3    5504.7    5512.5     5503.5
=========  ==============================================  ========  ========  =========  ========

The differences are of three kinds.

- Parasitics. Sign-off extracts the layout afresh, and its parasitics moved
  the database by -2.1 to +18.9 ps on these ports. On the ingress ports the
  rest is 0.7 ps at SS and 0.5 ps at FF.
- Paths from port to port. ``hresetn`` reaches ``ahb_hreadyout`` and
  ``ahb_hresp`` through logic alone. Sign-off counts both budgets of such a
  path from one clock arrival, while the timer under the project's
  constraints launches it at the reference register's late arrival and
  captures it at the early one, which on hclk lie 38.3 ps apart at SS and
  21.0 ps apart at FF. That spread is the whole difference, within
  0.02 ps, and the hand-off constraints and the views carry the same
  pessimism.
- Not explained: ``ahb_hready`` in shift mode stays 10.1 ps (SS) and 4.8 ps
  (FF) under sign-off's figure with sign-off's parasitics and the same
  reference register. It was not analysed further.

The partition's sign-off report of the same build lists its outputs 25.6 ps
(SS) and 17.8 ps (FF) above the database with sign-off's parasitics, at
setup and hold alike, while its internal and input figures agree within
1.3 ps. That difference was not analysed further either. Except for
``ing_desc[33]`` at FF (1.7 ps more), the views and the hand-off
constraints give less slack than sign-off.

Bad inputs
----------

``make handoff-check-selftest`` runs both comparisons on bad inputs of the
partition, and both failed as they must::

  handoff-check-selftest: the sdc comparison failed as expected: hand-off constraints: 1 of 2 worst slacks differ from the project's by more than 1.0 ps
  handoff-check-selftest: the ports comparison failed as expected: timing views: 0 ports timed on one side only, largest difference 237.453 ps against 3.0 ps allowed

The first input is the functional SS constraints with the core_clk period
changed from 1111 to 1100 ps (setup read +36.1 against +47.1 ps), and the
second is the FF view timed as the SS one.

Not checked
-----------

The TT constraints and views were written but not compared. The streams,
abstracts, DEF and netlists were checked only to exist and to be non-empty,
and neither netlist was run through LVS. The database is the layout tool's
own, which OpenROAD 26Q2 cannot read (schema 0.139 against 0.129), so the
DEF stands beside it. Both DEFs were read by OpenROAD 26Q2 with the kit's
LEFs and, for the top, the partition's hand-off abstract, without a warning.
The memories are empty cells in both streams, because the kit has no layout
of them. The top's views leave out the crossing exceptions that end at a
clock, so their ``minimum_period`` may be tighter than the constraints
allow.
