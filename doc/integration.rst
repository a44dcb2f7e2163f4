Animas-MCR integration notes
============================

Animas-MCR is delivered as one hardened block, ``mcr_top``, which contains
eight hardened instances of the partition ``mcr_part`` and 96
``fakeram7_128x64`` macros. The chip places four copies, one for each ingress
pipeline. Ports, formats and registers are given in the interface
specification, and the block's structure in the design plan.

Figures below name the run that measured them. Runs 010, 022, 028, 029 and
033 are recorded under ``runs/``. Figures marked "build 47a3321" were measured on a
clean build of commit 47a3321, which has the same RTL, constraints and flow
as run 010. Run 028 signed off release 1.1's layout, whose clock tree,
timing repair and scan chain order differ from run 022's; port positions and
supply points are as before. The port clock and slack tables below are run
028's layout, and the IR figures run 022's unless marked.

Hand-off views
--------------

``make handoff`` writes the views of each level into
``build/handoff/mcr_top/`` and ``build/handoff/mcr_part/``, from the routed
database of the same build, and ``MANIFEST.txt`` there lists every file with
its size, checksum, commit and build. ``make handoff-check`` reads the views
back (run 015). LEVEL stands for the level's name.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - ``LEVEL.gds``
     - The level's layout. The top's stream has the partitions merged in.
       The kit has no layout for ``fakeram7_128x64``, so every macro is an
       empty cell, and the chip merges its memory layout into it.
   * - ``LEVEL.odb``, ``LEVEL.def``
     - The routed database. The ``.odb`` is written in the router's own
       schema (revision 0.139), which OpenROAD 26Q2 cannot read (it reads up
       to 0.129). The DEF of the same layout serves OpenROAD.
   * - ``LEVEL.lef``
     - Abstract with the signal pins and the supply pins (M6 for the
       partition, the M9 straps for the top). The top's abstract blocks every
       layer from M1 to M9 over the whole die.
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing only, at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
       (0.77 V, 0 C), each written in a session of its own from the
       extracted parasitics and the built tree, with no driving cell on the
       clock port. Setup and hold arcs include the project's derates, and
       clock-to-output arcs do not, so the chip applies its own 5% to them.
       The views hold no power groups.
   * - ``LEVEL.v``, ``LEVEL_pg.v``
     - Final Verilog netlist with the scan chains stitched, and a second one
       with the supply pins of every instance.
   * - ``LEVEL.spef``
     - Parasitics extracted by the flow from the final layout. The kit has
       one set of RC rules, so one file serves the slow, typical and fast
       corners, and no maximum or minimum RC view exists. Sign-off extracts
       its own parasitics from the same rules, and reads the partition's
       setup at SS 13 ps better than this file does.
   * - ``LEVEL_func_ss.sdc`` and the other mode and corner pairs
     - One constraint set for each mode (``func``, ``shift``) and corner,
       written by the timer after the project's constraints were applied,
       with every number resolved. The port budgets count from the mean
       clock arrival through a reference register, which differs between
       corners, so each file names internal registers and needs the netlist.
       The top's files name the partition view of their own corner.
   * - ``MANIFEST.txt``
     - The list of the level's views, and which figures rest on the macro's
       typical-only view.

Timing of paths through the macros rests on their typical-only Liberty, with
a 10% derate, and is an estimate. So are the macro power, the IR drop and the
clock tree delays that reach the macros. Read against the routed database,
the timing views lose the credit for the clock path that a port shares with
the reference register, so outputs read 7 to 36 ps of slack less, and the
top's view drops the partitions' own 10% derate on the arcs through them
(``scan_in`` and ``scan_out`` 0 to 15, ``scan_en``), which read 16 to 20 ps
better at SS than the top's own timing. The views are written with scan_en
free, so they hold the arcs of both modes.

A view carries a port's net as the pin's capacitance alone, while the
database times the driving cell into the net's extracted RC, so the two read
the port's own stage apart where an input drives a long net. The top's flow
therefore moves the first cell behind each data input to the input's pin
wherever it lies more than 15 um away (design plan, section Floorplan). On
run 033's layout, where 46 inputs' first cells were moved, the view and the
database differ by at most 1.0 ps at any port (at ``egr_data[275]``, an
output, in setup at SS), and the hand-off check, which allows 3.0 ps,
passes. Release 1.1's layout predates the move: there ``scan_in[18]``
drives 9.8 fF to its first buffer, the view reads setup 3.8 ps worse and
hold 3.4 ps better than the database at FF, and the check fails on that port
(run 029).

Ports
-----

The pins lie on the die edges as the design plan places them (section
Floorplan). The table was read from the top's final layout of build 47a3321
by ``scripts/port_table.tcl``, run with OpenROAD on the final DEF. Positions
are pin centres along the edge, from the die's south-west corner (y on the
west and east edges, x on the south edge). The die is 626 by 312.12 um.

.. list-table::
   :header-rows: 1
   :widths: 10 48 10 32

   * - Edge
     - Ports
     - Layer
     - Span (um)
   * - west
     - ``ing_desc[95:0]``
     - M4
     - 137.292 to 174.060
   * - west
     - ``ing_valid``, ``ing_credit``
     - M4
     - 174.444 and 174.828
   * - east
     - link 0
     - M4
     - 272.748 to 308.700
   * - east
     - link 1
     - M4
     - 234.300 to 270.204
   * - east
     - link 2
     - M4
     - 195.804 to 231.756
   * - east
     - link 3
     - M4
     - 157.356 to 193.260
   * - east
     - link 4
     - M4
     - 118.860 to 154.764
   * - east
     - link 5
     - M4
     - 80.364 to 116.316
   * - east
     - link 6
     - M4
     - 41.916 to 77.820
   * - east
     - link 7
     - M4
     - 3.420 to 39.372
   * - south
     - ``scan_in`` and ``scan_out`` bits 0, 1, 8 and 9
     - M5
     - 126.348 to 133.308
   * - south
     - ``scan_in`` and ``scan_out`` bits 2, 3, 10, 11, 16 and 17, with
       ``core_rst_n`` (261.900), ``core_clk`` (262.428) and ``scan_en``
       (262.956) among them
     - M5
     - 258.732 to 266.124
   * - south
     - ``scan_in`` and ``scan_out`` bits 4 to 7 and 12 to 15
     - M5
     - 391.356 to 398.796
   * - south
     - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - M5
     - 525.276 to 580.284
   * - south
     - ``hclk``, ``hresetn``
     - M5
     - 581.340 and 582.444
   * - south
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - M5
     - 583.500 to 619.116
   * - south
     - ``scan_in[18]``, ``scan_out[18]``
     - M5
     - 620.172 and 621.276

Link g holds ``egr_data[64g+63:64g]``, ``egr_valid[g]`` and
``egr_credit[g]``. The north edge has no pins.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Ports
     - Clock
     - Budget outside the block, each way
   * - ``ing_*``
     - core_clk
     - 722 ps
   * - ``egr_*``
     - core_clk
     - 500 ps
   * - ``ahb_*``
     - hclk
     - 1.0 ns
   * - ``core_rst_n``
     - core_clk
     - 50% of the period
   * - ``hresetn``
     - hclk
     - 50% of the period
   * - ``scan_*``
     - core_clk, ``scan_in[18]`` and ``scan_out[18]`` on hclk
     - 50% of the period in functional mode

In shift mode every port is constrained at 40% of the 10 ns period. The
minimum input and output delays are 0.

Ingress and egress flow by credits. The block's 16-entry intake queue lets
the sender keep one descriptor per cycle while the credit round trip, from a
freed entry through ``ing_credit``, the sender and ``ing_desc`` back into the
queue, is at most 16 core_clk cycles. On link g the block holds up to
63 credits. The receiver announces its own buffer after reset, and the link
runs at one copy per cycle only if that buffer covers the whole round trip,
the registers inside the block included.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Functional mode
     - Notes
   * - ``core_clk``
     - 900 MHz
     - 100 MHz in shift mode. Setup uncertainty 33 ps, hold 8 ps.
   * - ``hclk``
     - 400 MHz
     - Asynchronous to core_clk. 100 MHz in shift mode. Setup uncertainty
       75 ps, hold 8 ps.

The port budgets count from the mean clock arrival at the block's registers,
at each corner, and not from the clock pin. The first table gives that mean
and the arrival at the registers behind each interface, after the edge at the
block's clock pin, on the final layout with its extracted parasitics. The
second gives the worst slack of the port paths in functional mode.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Registers
     - Clock
     - Arrival at SS (ps)
     - Arrival at FF (ps)
   * - mean that the budgets count from
     - core_clk
     - 521.1
     - 309.6
   * - ingress (73 registers)
     - core_clk
     - 496.7 to 502.0
     - 293.9 to 296.8
   * - egress (66 registers a link)
     - core_clk
     - 507.5 to 532.3
     - 307.5 to 313.7
   * - ``core_rst_n`` (15 registers)
     - core_clk
     - 501.2 to 529.9
     - 296.8 to 311.6
   * - mean that the budgets count from
     - hclk
     - 244.1
     - 146.2
   * - AHB-Lite (128 registers)
     - hclk
     - 242.8 to 245.1
     - 143.5 to 148.9
   * - ``hresetn`` (120 registers)
     - hclk
     - 242.8 to 245.1
     - 143.5 to 148.9

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup at SS, in (ps)
     - Setup at SS, out (ps)
     - Hold at FF, in (ps)
     - Hold at FF, out (ps)
   * - ingress
     - +50.0
     - +123.2
     - +28.5
     - +81.4
   * - egress, worst link
     - +181.4
     - +196.2
     - +25.0
     - +62.0
   * - AHB-Lite
     - +635.7
     - +92.9
     - +57.2
     - +24.0
   * - ``core_rst_n``
     - +67.4
     -
     - +44.8
     -
   * - ``hresetn``
     - +92.9
     -
     - +24.0
     -

Both tables were measured on the layout of release 1.1 (runs 028 and 029) by
``scripts/port_clocks.tcl``, run with OpenROAD on the top's final netlist and
parasitics, with each partition timed by its Liberty view as in the top's
sign-off. An arrival is taken midway between the early and the late derate,
as the mean is. The worst AHB-Lite output paths start at ``hresetn``, which
reaches ``ahb_hreadyout`` and ``ahb_hresp`` without a register (interface
specification, section Resets). The slacks are what this layout leaves
beyond the budgets. They are not part of the budgets and change with every
layout. Flat timing of both levels takes the mean over the registers of both
levels and reads the ``hresetn`` paths tighter, down to +4.1 ps of hold at FF
to ``ahb_hresp``, and the ingress inputs down to +37.6 ps of setup at SS. The
release's clock tree is longer than release 1.0's (the mean rose from 491.5
to 521.1 ps at SS and from 292.9 to 309.6 ps at FF on core_clk), because the
partitions' own trees grew with their setup target (design plan, section
Clock distribution).

A link partner must clock its interface registers at the mean of the
block's clock in the first table. The constraints give each interface exactly the
specification's input and output delay as its outside budget B, so no part of
the block's own share is held back for clock skew between the block and its
partners. A skew s, the arrival at the partner's register less the block's
mean, must fit the partner's side of every path:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - Setup, at SS
     - Hold, at FF
   * - into the block (``ing_valid``, ``ing_desc``, ``egr_credit``,
       ``ahb_*`` inputs)
     - d\ :sub:`max` + s ≤ B
     - d\ :sub:`min` + s ≥ 0
   * - out of the block (``ing_credit``, ``egr_valid``, ``egr_data``,
       ``ahb_*`` outputs)
     - w\ :sub:`max` + t\ :sub:`setup` − s ≤ B
     - w\ :sub:`min` − t\ :sub:`hold` − s ≥ 0

Here d is the partner's clock to output plus the wire to the block's pin, w
the wire from the block's pin to the partner's register, and t\ :sub:`setup`
and t\ :sub:`hold` are the partner register's own. Every interface carries
data both ways, so s is bounded on both sides, and with the minimum delays at
0 the hold rows leave the skew entirely to the partner's shortest paths.
Note that the mean falls by 212 ps on core_clk and by 98 ps on hclk from SS
to FF. A chip clock tree that matches it at SS with other cells or with wire
must be checked at FF too, where the difference becomes skew.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Polarity and clock
     - Notes
   * - ``core_rst_n``
     - active low, synchronous to core_clk
     - Held low for at least 16 core_clk cycles.
   * - ``hresetn``
     - active low, synchronous to hclk
     - May be low for a single hclk cycle.

Both resets must be driven synchronously to their own clock, since the block
samples them as ordinary inputs. They may be asserted alone, and the outcome
of each is given in the interface specification, section Resets. The ingress
sender and the eight egress receivers must be reset with ``core_rst_n``,
because the credits on both sides restart from zero. The reset may reach the
block and these partners up to 4 core_clk cycles apart, and a credit pulse
may take up to 4 cycles to reach its counter. A receiver must therefore send
its first ``egr_credit`` no earlier than 8 cycles after it sees the reset
end, and the sender must count ``ing_credit`` from at most 4 cycles after it
sees the reset end. The block sends its first ``ing_credit`` 8 cycles after
it sees the reset end. Both weights of every link are 0 after a core reset,
which alternates single unicast and multicast copies until software writes
them. After a core reset CORE_STATUS bit 0 is set and the weights and parity
counts are back at their reset values. Software first clears the bit by
writing 1, then rewrites the weights, then reads the bit and starts again
while it is set. Clearing the bit last would hide a core reset that fell
during the rewrite. Table contents survive a core reset, but a table
operation in flight at the reset may or may not have taken effect and is
repeated.

Power
-----

The block is powered from its M8 and M9 mesh, which the chip connects to the
bumps above it. The M9 straps are 1.6 um wide and run the height of the core,
VSS at x = 7.56 um + n x 21.6 um and VDD at x = 18.36 um + n x 21.6 um.
Sign-off assumes the bump array below and gives each pad to the static
IR-drop analysis as three source points on its strap. The points in
``signoff/mcr_top.toml`` are generated from the array by
``scripts/bump_points.py``, and ``make supply-points`` fails when the two
differ. On the top's final layout of build 47a3321 every point lies on a
strap of its own net (``scripts/bump_points.py --layout``).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Value
   * - pitch
     - 32.4 um along a row and between rows
   * - rows
     - 10, at y = 10.8 um to 302.4 um
   * - bumps in a row
     - 19, from x = 18.36 um in even rows and x = 29.16 um in odd rows, so
       odd rows are staggered 10.8 um east
   * - nets
     - VDD and VSS alternate along each row. Even rows start with VDD and
       odd rows with VSS, so the bumps of one net stand 64.8 um apart along
       a row, each over a strap of its own net.
   * - pad
     - 16 um, fed at three points 6 um apart along its M9 strap (y − 6,
       y and y + 6 um)
   * - count
     - 95 VDD and 95 VSS bumps, 285 points for each net

The static drop limit of 3% on VDD and on VSS is shared between the levels,
because a cell in a partition sees both drops in series. The partition is
analysed from its own M6 pins and the top from the bumps to its cells and the
partition pins.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 20 20

   * - Level
     - Share of the limit
     - Worst drop, VDD
     - Worst drop, VSS
     - Run
   * - partition (``mcr_part``)
     - 0.8%
     - 0.265% (1.85 mV)
     - 0.261% (1.82 mV)
     - build 47a3321, run 022
   * - top (``mcr_top``)
     - 2.2%
     - 1.60% (11.2 mV)
     - 1.95% (13.7 mV)
     - build 47a3321, run 022
   * - both in series
     - 3%
     - 1.87%
     - 2.21%
     - build 47a3321, run 022

The sum in the last row is an upper bound, since the worst points of the two
levels need not lie over each other. Run 010 gave the same worst drops to the
digits it recorded (0.27% and 1.95%, 13.7 mV), and run 022, after the repair
on the routed wires, the same figures as build 47a3321.

The drop in the package and the bumps is not included, and the analysis is
static, with ideal supplies at the source points. Macro power counts the
1.5 mW per macro that the specification's limits add to the Liberty figures.
If the chip's bumps over the block differ from the array above, the IR-drop
analysis must be repeated with the chip's positions.

Scan
----

The block has 19 scan chains with a common ``scan_en``. In shift mode
``scan_en`` is 1 and both clocks run at 100 MHz. Every clock gate opens on
``scan_en``, so all registers shift. In functional mode ``scan_en`` must be
held at 0. The chain lengths were traced through the final netlists of
build 47a3321 by ``checks/scan_trace.tcl``. An inverting chain shifts out the
complement of what was shifted in.

.. list-table::
   :header-rows: 1
   :widths: 26 26 16 16 16

   * - ``scan_in`` and ``scan_out`` bit
     - Registers
     - Clock
     - Length
     - Polarity
   * - 2p (p = 0 to 7)
     - ``u_part<p>``
     - core_clk
     - 3,325
     - inverting
   * - 2p + 1 (p = 0 to 7)
     - ``u_part<p>``
     - core_clk
     - 3,324
     - true
   * - 16 and 17
     - top
     - core_clk
     - 6,020 each
     - true
   * - 18
     - top
     - hclk
     - 217
     - inverting

The chains hold all 65,449 scan flops of the block. The clock at the ends of
each chain was read by ``scripts/port_clocks.tcl``, and the partitions run on
core_clk alone. The longest chain takes 6,020 shift cycles, 60.2 us at
100 MHz.

Memory map and table programming
--------------------------------

The memory map after the rebank, with the macro that holds each node and
group word, is given in the design plan, section Memory map after the rebank.
The registers and table operations are given in the interface
specification, sections AHB-Lite slave and Table operations. No netlist or
GDS of the block contains a 256x64 macro.

Table contents are not defined at power-up. Before the first multicast
descriptor, software writes every group word of every partition, with a count
of 0 for each group that has no copy in that partition. Each table operation
follows the same steps:

#. Write TBL_ADDR, and for a write TBL_WDATA_LO and TBL_WDATA_HI.
#. Write TBL_CMD with the partition in [2:0] and the operation in [6:4].
#. Poll TBL_STATUS until busy is 0. For a read, then read TBL_RDATA_LO and
   TBL_RDATA_HI.

Operations run one at a time for the whole block, and a TBL_CMD write while
busy is 1 ends with ERROR.

A node write (operation 0) stores the 64-bit word as given, so software sets
bit 63 to make the XOR of all 64 bits 0, and writes the reserved bits [16:0]
as zero. Nodes of a list should be numbered consecutively, so that they fall
in different banks. Lists of 1 to 16 copies per partition sustain 0.9 copies
per cycle, and longer lists run slower (the design plan, section Reorder ring
and copy rate).

A group word (operation 1) holds the entries of four groups, so software
writes the whole word with the other three entries unchanged, from its own
copy or from a group read (operation 3).

A list is changed in a partition by writing the new list into free nodes,
rewriting the group word and then issuing a fence (operation 4) to that
partition. The old nodes may be reused only after the fence has completed.
The fence waits for every descriptor looked up before it, which under egress
back-pressure can take a long time, and it holds TBL_STATUS.busy for the
whole block meanwhile.

A node with bad parity ends its walk without the remaining copies and
increments PARITY_COUNT of its partition. Software repairs the node and
clears the count by writing it.

What was analysed
-----------------

Where an analysis covers less than the whole layout, or was not run, the
chip must cover the rest with its own data.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Analysis
     - Coverage
     - Run
   * - setup and hold
     - SS and FF, both modes, 5% OCV, extracted parasitics, at each level
       and flat across both levels
     - run 022
   * - paths through the macros
     - estimates, from the macro's typical-only view with a 10% derate
     - run 022
   * - static IR drop
     - estimates, with the macro power above and ideal supplies at the
       source points
     - run 022
   * - DRC, top
     - 404 of the die's 2,016 windows (20%), drawn by sign-off's default
       seed. 14 rule classes that stock ASAP7 blocks also break are not
       judged.
     - run 022
   * - DRC, top, further seeds
     - seeds 1 and 2 on this layout, 702 windows with the default draw (34.8%);
       seeds 1 and 2 on release 1.0's layout, 694 windows in all (34.4%)
     - runs 018 and 023
   * - DRC, partition
     - 37 of the die's 182 windows (20%), drawn by sign-off's default seed,
       and every window by the project's whole-die run of the flow's deck,
       every rule but latch-up. 11 rule classes that stock ASAP7 blocks also
       break are not judged.
     - runs 021 and 022
   * - LVS
     - The kit has no LVS deck. The layout's metal and vias were traced to
       the cells' pins, and no device was extracted.
     - build 47a3321
   * - macros in DRC and LVS
     - black boxes, taken as their LEF pins, because the kit has no layout
       for them
     - build 47a3321
   * - crosstalk
     - not analysed. The router's crosstalk buffering is off at the top.
     -
   * - dynamic IR drop
     - not analysed
     -

Sign-off status
---------------

The state of sign-off at each level, with the targets against the measured
results and the items still open, is kept in the README. The block is not
signed off until the README says so.
