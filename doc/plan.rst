Animas-MCR design plan
======================

Animas-MCR is the multicast replication engine of one ingress pipeline of the
switch. It takes one 96-bit descriptor per core_clk cycle, sends each unicast
descriptor straight to the egress link of its port group and broadcasts each
multicast descriptor to eight identical partitions. A partition serves one
group of 16 egress ports. It looks the group up in its own group table, walks
the group's copy list in its own node store and emits one 64-bit copy per
node, carrying the node's VLAN ID and tunnel pointer, in packet order. At the
top, a weighted arbiter per port group merges unicast descriptors and
multicast copies onto the egress link. Software programs the tables and the
arbiter weights over AHB-Lite.

The block is hardened at two levels. The partition ``mcr_part`` is placed
eight times as ``u_part0`` to ``u_part7``, and partition p serves port group
p. The top ``mcr_top`` holds the partitions and its own logic. Ports,
formats, registers, credit rules, ordering and reset outcomes of both levels
are given in the interface specification and are not repeated here.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Unit
     - Placement
     - Function
   * - intake
     - west end of the spine
     - ``ing_*`` is captured in flops at the pins with no logic in front of
       them and written into the 16-entry intake FIFO. ``ing_credit`` is
       driven from a flop at the pins.
   * - dispatcher
     - west end of the spine
     - Takes the FIFO head. A multicast descriptor leaves when all eight
       partitions hold an intake credit, a unicast descriptor when the
       unicast queue of its port group has room.
   * - broadcast
     - spine
     - A broadcast register, then one register above each partition column
       that drives the partition above and the partition below the spine.
   * - copy return
     - spine
     - The ``copy_*`` outputs of each partition are registered in the spine
       beside it and carried east, with further stages where placement
       needs them.
   * - egress
     - east column
     - Per port group an 8-entry unicast queue, an 8-entry copy buffer, the
       weighted arbiter, the egress register and the link's credit counter.
   * - AHB-Lite slave
     - east end of the spine, its pins on the south edge under the east
       column
     - 32-bit word accesses. TBL_ADDR, TBL_WDATA_LO and TBL_WDATA_HI are
       hclk registers.
   * - control and table sequencer
     - middle of the spine
     - The core_clk registers (weights, parity counts, core status) and the
       sequencer that runs one table operation at a time on the partitions'
       ``prog_*`` ports. The slave reaches it through a four-phase request
       and acknowledge handshake.

Each buffer announces its entries as credits, so a register stage added
between the dispatcher and a partition, or between a partition and the east
column, adds latency but can never lose a transfer. A credit loop keeps its
rate while its round trip, in cycles, is no longer than its entries divided
by that rate. The partition intake queue of 16 entries therefore allows a
round trip of 16 cycles at one descriptor per cycle. The copy buffer of 8
entries allows 8 / 0.9 = 8.9 cycles at 0.9 copies per cycle, so the copy
return of every partition, its credit return and the registers at both ends
must close within 8 cycles. This bounds the stages that the long copy
returns from the western partitions may add.

The weighted arbiter follows the turn rule of the interface specification.
It is work-conserving, so the link is never idle while it holds a credit and
a copy waits.

Partition
---------

A partition contains the intake queue (16 entries), the group table (four
macros), the walk contexts, four node banks of two macros each with one read
arbiter per bank, the reorder ring and the output register. The programming
port (``prog_*``) shares the group table and the bank arbiters with the
walks.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Stage
     - Work
   * - intake
     - ``desc_*`` registered at the pins and written into the intake queue.
       ``desc_credit`` returns one credit for each freed entry.
   * - lookup
     - Group address register, SRAM read, 4:1 macro mux into the read data
       register, entry select. A count of 0 drops the descriptor here.
   * - dispatch
     - A walk starts, in descriptor order, when a context and a walk record
       are free and the reorder ring has ``count`` free slots, which are
       allocated to it.
   * - hop H0
     - Bank arbiter. Programming goes first, then round robin over the
       contexts that request this bank.
   * - hop H1
     - Bank address register, which drives both macros of the bank.
   * - hop H2
     - SRAM read, 2:1 half mux, read data register.
   * - hop H3
     - Parity check. The tag returns the word to its context, the copy is
       written into its reorder slot and the next pointer into the
       context's request register.
   * - output
     - Reorder ring head, copy register, ``copy_*``.

A hop takes 4 cycles from H0 to the next pointer back at H0, which is the
requirements' limit. The loop has no spare stage, so a long path inside it
is fixed by moving logic out of the loop and never by adding a stage. A
context that loses arbitration keeps its request while other walks go on,
so a bank conflict stalls one walk and not the partition. A walk emits
``count`` copies and ignores the next pointer of its last node. A node with
bad parity gives no copy, ends its walk, frees the walk's remaining ring
slots and pulses ``err_parity``.

Memory map after the rebank
---------------------------

The memory release withdraws the 256x64 shape, so each former 256x64 table
is split into two ``fakeram7_128x64`` macros that hold its lower and upper
128 words. Each macro sits behind the wrapper ``mcr_sram_128x64``. The
macros of a pair share one address register and only the addressed macro
gets its chip enable. Their read data passes a 2:1 mux (4:1 for the group
table) into the read data register in the same cycle in which the old
macro's output reached it, so the latency from address to registered data
is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 10 34

   * - Table
     - Words
     - Macro select
     - Row
     - Macros
   * - node store, bank b = n[1:0]
     - 256 per bank
     - n[9]
     - n[8:2]
     - ``u_node_b<b>_lo``, ``u_node_b<b>_hi``
   * - group table, word w = g[10:2]
     - 512
     - w[8:7]
     - w[6:0]
     - ``u_group_m0`` to ``u_group_m3``

Here n is the node number and g the group number. Node 4, for example, is
row 1 of ``u_node_b0_lo`` and node 516 is row 1 of ``u_node_b0_hi``.
Consecutive node numbers fall in different banks, so software spreads a list
over the banks by numbering its nodes consecutively.

The mux select is registered at the edge at which the macros sample the
address and travels with the read's tag. It cannot be taken from the address
register, because that register already holds the next read when the data
arrives. Back-to-back reads of nodes 4 and 516 would then hand node 516's
word, with good parity, to the walk of node 4.

The build makes its own copy of the kit's memory list without the 256x64
shape, so an instance of it fails synthesis. A project script also fails on
any 256x64 name in a netlist, DEF or GDS.

Walk contexts
-------------

The number of walk contexts is the parameter ``WALK_CONTEXTS``, planned at
16 and accepted from 12 to 24. It moves the partition's size more than any
other choice, because it also sets the ring. A context holds the walk's node
and ring slot, and is free again in the cycle after the last node of its
walk has been read at H3 (or a bad node has ended it). The walk's handle,
traffic class and last ring slot wait in a walk record until the last copy
has left the partition. Records are a FIFO with one entry for each ring slot
(72), taken at dispatch and freed in descriptor order.

Holding the whole context until the last copy has left, as first built, cut
the copy rate for mixed list lengths. With one 16-copy list followed by
fifteen 1-copy lists, the short walks end early but their copies wait behind
the long list, and the next long list can start only when a context frees.
At 20 contexts a cycle model of dispatch, hops and ring
(scripts/walk_rate.py, which leaves out bank conflicts) gave 0.81 copies per
cycle. With the record FIFO the same model gives 0.95 at 32 records, 0.90 at
28 and 0.85 at 24 for this mix.

Records are freed in descriptor order, so a long walk keeps the records of
every walk behind it until its own last copy has left, and the 1-copy walks
behind a 16-copy walk take a record each cycle while it reads its nodes.
Every walk holds at least one ring slot from dispatch until its record is
freed, so with one record for each slot the records never stop a walk that
the ring has room for, and the ring alone sets the bound (section Reorder
ring and copy rate). The cycle model gives 1.000 for one list of 4, 8, 12
or 16 copies followed by 0 to 100 1-copy lists at 18 contexts with 72
records, and 0.847 with 40 records, at 39 1-copy lists. Between
lookup and the end of their walks there can be 16 descriptors in the intake
queue, one in the dispatch register and one for each record, 89 at 18
contexts and 113 at 24, so the fence counts them in 7 bits.

A walk of n copies holds its context for 4n cycles. At 0.9 copies per cycle,
walks of n copies start every n / 0.9 cycles, so 3.6 contexts are in use on
average, whatever the list length. Bank conflicts and lookup bubbles
lengthen some walks, so 12 contexts would sustain the copy rate for lists of
one length. For any mix of 1- to 16-copy lists the rate is planned on the
ring of 18 or more contexts (section Reorder ring and copy rate).

The value was first set after the first synthesis of the partition at 12,
16, 20 and 24 contexts, with the same settings (slow corner, RVT, LVT and
SLVT cells, 1.111 ns). The planned 16 gave 18,544 cells, 3,456 under the
estimate, and 20 came nearest the 22,000-cell estimate. With 32 walk
records added, 20 contexts gave 22,343 cells and 53.1% utilization in the
frozen outline, over the 52% target, and 18 contexts gave 20,725 cells and
51.3%. ``WALK_CONTEXTS`` is therefore 18, and the ring has 72 slots. With
one record for each of the 72 slots the partition has 22,945 cells and fills
the frozen outline to 54.8% at the floorplan, above the 52% at which the
outline was made. The first counts are recorded in runs/ as the first
synthesis run.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - WALK_CONTEXTS
     - Synthesized partition cells
     - Run
   * - 12
     - 17,366
     - first synthesis
   * - 16
     - 18,544
     - first synthesis
   * - 20
     - 22,380
     - first synthesis
   * - 24
     - 25,881
     - first synthesis
   * - 20
     - 22,343
     - with 32 walk records
   * - 18
     - 20,725
     - with 32 walk records
   * - 18
     - 20,969
     - with 40 walk records
   * - 18
     - 22,945
     - with 72 walk records, in use

Reorder ring and copy rate
--------------------------

The reorder ring has max(64, 4 x WALK_CONTEXTS) slots, which is 64 at the
planned 16 contexts and 72 at the chosen 18. Slots are allocated at dispatch
in descriptor order and freed as copies leave, so copies leave in packet
order for every egress port. The walk record at the head of the record FIFO
gives the handle and traffic class of the copies at the ring head.

A walk of n copies reads its nodes over 4n cycles and holds its n slots
until its copies leave. At 0.9 copies per cycle a new walk starts every
n / 0.9 cycles, so 4n / (n / 0.9) = 3.6 walks are in flight whatever the
list length. They hold up to 3.6n slots, which is 3.6 slots per copy of the
list. A 64-slot ring therefore holds the rate for lists of one length up to
16 copies (3.6 x 16 = 57.6 slots), which is why the sustained workload uses
lists of 1 to 16 copies per partition with nodes spread over the banks.

Mixed lengths need more slots. The k-th copy of a 16-copy walk is read about
5 + 4k cycles after dispatch, so the ring sends one copy a cycle through the
walk only if it reaches the walk's first copy at least 50 cycles after the
dispatch. About 50 copies of earlier walks must therefore be waiting when a
16-copy walk starts, and with its own 16 the ring holds about 66 of its 72
slots, and up to 51 records, when one 16-copy list follows many 1-copy
lists. The testbench's mix run sends one 16-copy list followed by 15, 30,
40, 56 and 80 1-copy lists and reaches 1.000 copies per cycle for each.
For any mix of 1- to 16-copy lists the ring therefore has 72 slots or more
(18 or more contexts). With 64 slots (12 to 16 contexts) one 16-copy list
among 48 to 92 1-copy lists falls to as little as 0.864 copies per cycle in
some bank layouts, so a 64-slot ring does not hold the rate for mixed
lengths. With 72 slots the same lists gave 0.939 or more in every bank
layout that was run (run 032).

Longer lists are limited by the ring. With R slots, R / n walks fit, and each
delivers n copies in 4n cycles, so the rate falls to about R / (4n) copies
per cycle. For R = 72 that is about 0.75 for 24-copy lists and 0.29 for
63-copy lists, the longest that the 6-bit count allows (0.74 and 0.29 in the
cycle model). These figures are estimates, and the testbench run with long
lists reports the rate reached.

Table programming and the fence
-------------------------------

Table operations are posted. Software stages the address and data in the
hclk registers, writes TBL_CMD and then polls TBL_STATUS.busy. The sequencer
passes one operation at a time to the addressed partition over ``prog_*``,
with full 64-bit words. In the partition the operation takes the bank slot
at H0 ahead of the walks, or the group table ahead of the lookup. A walk
that reads a node in the cycle in which it is rewritten sees either the old
or the new word.

A descriptor that was looked up before a group write may still hold the old
list head, and under egress back-pressure it can wait at dispatch for an
unbounded time. The fence (table operation 4) closes this hazard. It does not
stop lookups or walks. The partition marks the last descriptor looked up
when the fence arrives and answers ``prog_done`` once that descriptor and
every one before it have ended their walks. A list is therefore changed in
this order:

#. Write the new list into free nodes, each word with its parity bit.
#. Rewrite the group word that holds the group's entry.
#. Issue a fence to the partition and wait for TBL_STATUS.busy to fall.
#. Only then reuse the old nodes.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Clock
     - Functional mode
     - Shift mode
     - Domain
   * - core_clk
     - 900 MHz (1.111 ns)
     - 100 MHz (10 ns)
     - datapath, partitions, control registers
   * - hclk
     - 400 MHz (2.5 ns)
     - 100 MHz (10 ns)
     - AHB-Lite slave and its staging registers

The two clocks are asynchronous. They meet only in the handshake between the
AHB slave and the control unit. The request and the acknowledge each pass an
``mcr_sync``. The access's address and data, and its read data on the way
back, cross as held data that is stable from before the request rises until
after the acknowledge. The slave also sees ``core_rst_n`` through an
``mcr_sync``. The partitions run on core_clk alone.

core_clk enters on the south edge in the middle channel and runs north to
the centre of the spine, from where it feeds the top's registers and the
``core_clk`` pin of each partition on its spine side. hclk enters on the
south edge beside the AHB pins, under the east column, and serves only the AHB
slave, which is placed at the spine's east end.

Clock distribution
------------------

Each clock is distributed by a buffered tree that the router's tree builder
builds from the clock's port after placement. Clock gates drive subtrees of
their own, which the builder balances against the free branches. Four parts
of the distribution are the design's own: taps that balance the partitions to
the top, a scan chain order that follows the tree, a repair margin for each
stage and the cells that hold repair may use.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Level
     - Clock
     - Sinks
     - Structure
   * - top
     - core_clk
     - 12,040 registers behind 172 clock gates, the eight partitions' core_clk
       pins
     - A repeated trunk from the port on the south edge runs north in the
       middle channel to the spine. Branches run along the spine and into the
       east column. Each partition pin is driven through its own tap of one to
       four buffers placed at the pin.
   * - top
     - hclk
     - 217 registers behind 3 clock gates
     - The AHB slave is placed at the spine's east end, near the control unit
       that it talks to, so the trunk runs about 250 um from the port under
       the east column.
   * - partition
     - core_clk
     - about 6,650 registers behind 195 clock gates, 12 macros behind their
       chip-enable gates
     - The tree runs from the pin on the south edge. Leaves drive at most 64
       pins.

The tree script of each level finds the clock ports, the partitions, the
clock gates and the register groups by query. Nothing in it names an
instance.

Balancing to the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partition's timing view carries its clock-tree path from the pin to its
registers. The builder balances each partition pin so that the view's path
meets the top's registers, but the bulk of the partition's registers lie
below that path. Port budgets count from the mean arrival over all registers,
so in flat timing the mean falls below the top's own and the inputs' hold
reads worse than at the top alone. The partition's flow therefore writes the
mean late latency of its registers and macros at SS and FF with its views.
After the tree is built the top moves each partition pin behind a tap of
buffers, one at a time and sized from a short list, until the partition's
registers meet the top registers' mean within 3 ps at both corners in the
tree stage's estimate, or four buffers are placed. Routed, the release's
partitions stand 16 to 33 ps after the top's registers at SS and within 4 ps
of them at FF, because a buffer's delay grows from FF to SS by more than the
partitions' shortfall does.

Scan chain order
~~~~~~~~~~~~~~~~

A shift path from QN to the next register's SI has a natural hold slack at FF
of about +19 ps: clock to QN about 22 ps with the early derate, SI's hold time
about -5 ps, and 8 ps of uncertainty. Where the two registers hang on
different branches, the timer adds 10% of the clock latency that they do not
share to the skew. On one leaf the common path removes it. Chains stitched by
location alone change leaves on about four hops in five, which took 13,062
hold cells at the top and 4,515 in each partition.

After the tree is built and before the tree's hold repair, each chain is
therefore ordered again. It keeps its registers and its ports, and its
registers follow the tree's leaves depth first, the nearest branch next, with
the registers of one leaf in nearest-neighbour order. The registers nearest
the chain's scan-in and scan-out ports stay at its two ends, so that the port
paths stay short in functional mode. A synchronizer's first stage is always
followed by its second stage.

Repair margins
~~~~~~~~~~~~~~

Each stage's margin is the sign-off target plus the 95th percentile of how
much the stage's wire model reads slack above sign-off's extraction on the
same endpoints, rounded up. The routed stage is the last, so its hold margin
takes the 99th percentile. The gaps were measured on the layouts of the
release before this one (scripts/parasitic_gap.tcl). Flat timing at the top
reads the partition's own paths 4 to 6 ps worse in hold and about 12 ps worse
in setup than the partition alone, so the partition's targets carry those
amounts above the flat targets of +5 ps hold and +40 ps setup.

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 12 12 30

   * - Stage and wire model
     - Partition hold
     - Partition setup
     - Top hold
     - Top setup
     - Gaps (partition hold and setup, top hold and setup)
   * - sign-off target
     - 12
     - 52
     - 10
     - 45
     -
   * - clock tree, placement estimate
     - 19
     - 45
     - 14
     - 62
     - +6.9, -7.1, +3.6, +16.6
   * - global route, route estimate
     - 16
     - 51
     - 14
     - 56
     - +3.6, -1.5, +3.7, +10.6
   * - routed, extraction
     - 15
     - 53
     - 16
     - 50
     - +2.1, +0.7, +5.4, +4.5

Margins and gaps are in ps. Hold is read at FF and setup at SS.

Hold delay cells
~~~~~~~~~~~~~~~~

The kit's hold delay cells HB1xp67 to HB4xp67 are free at every stage that
repairs hold (the tree, global route and routed stages) and barred at
placement, whose repairs are for setup and design rules. One HB2xp67 gives
about 30 ps at FF where a BUFx2 gives about 12, so hold is met with a fraction
of the cells. With the cells free at placement, its setup repair placed an
HB1xp67 as a buffer on an ingress input.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - Figure
     - Bound
     - SS
     - FF
   * - top core_clk insertion, register mean
     - at most
     - 680 ps
     - 400 ps
   * - top core_clk skew, 1st to 99th percentile
     - at most
     - 35 ps
     - 30 ps
   * - partition insertion, register mean
     - at most
     - 380 ps
     - 210 ps
   * - partition registers' mean against the top's, flat
     - within
     - 20 ps
     - 20 ps
   * - port registers against the mean
     - within
     - 30 ps
     - 30 ps

The insertion bounds come from the ingress inputs, the paths with the least
room at the top. They take hold at FF against a minimum input delay of 0 and
setup at SS against 722 ps outside, both counted from the mean arrival, so the
5% derates on the reference's and the capture's latency cost them 0.1 ps of
hold per ps of insertion at FF and 0.1 ps of setup per ps at SS. A delay cell
that gives 1 ps of hold at FF costs about 2.5 ps of setup at SS. In the
release the inputs have about 35 ps of setup at SS beyond their target once
their hold target is met, so the tree may grow by about 10% before that room
is gone. The skew bounds keep the cross-leaf scan hops, one in 10 to 20 after
the chain order, within the natural +19 ps of a shift path. The partitions'
registers must stay near the top's, because flat timing's mean counts all of
them and moves its port budgets by about 0.8 ps for each ps by which the
partitions are off. The port registers' bound is sign-off's. The figures are
measured by ``make clock-report`` and by sign-off's clocks check.

Trees that were tried
~~~~~~~~~~~~~~~~~~~~~

Three other structures were built and measured, and none is used.

- Own taps with the builder below them (``clock_tree_synthesis -clk_nets``)
  left the nets behind clock gates unbuilt, with 1.35 ns of slew at gated
  registers.
- A hand-built hclk tree (a trunk of four repeaters over 246 um, a hub, a
  balance buffer for the free registers, leaves of 24 registers) clocked the
  free registers at 300 ps and the gated ones at 365 ps at SS, against the
  builder's 282 ps.
- Pin latencies built as skew by the builder, -12 ps at the link inputs'
  registers and +6 ps at the partition pins, made the whole tree 21 ps later
  at FF and 43 ps later at SS, which cost more setup than it gave hold.
- The partition's tree from the top's LVT buffers scaled from FF to SS as the
  top's does, but the builder then gave hclk two more levels, and the bus
  reset's port to port paths lost their hold margin.

Resets
------

Both resets are active low and synchronous. ``core_rst_n`` is registered at
its pin and once more before it reaches the top's logic, and through a
register above each partition column before it reaches the partitions. This
spreads its fanout, every core_clk flop of the block, over two stages, and
is possible because the reset is held for at least 16 cycles. Two outputs
that face the link partners take ``core_rst_n`` straight from the pin: the
egress register clears ``egr_valid`` with it, and ``ing_credit`` is held low
through its enable. Through the registered copy they would send a credit or
a copy in the first cycles of a reset. The egress credit counters are reset
by the second stage, like the rest of the top. After the reset the top holds
back the partitions' copy credits for a few cycles, so that they arrive
after the partitions have left reset.

A reset of the core alone clears every core_clk register, including queues,
walks, credits, weights and parity counts, and sets the sticky core-reset bit
in CORE_STATUS. Table contents in the SRAMs and the hclk staging registers
are kept. The link partners are reset with ``core_rst_n``, so credits restart
from zero on both sides. A core-register access that waits on the core when
the slave sees the core enter reset ends with ERROR, and an access that
starts while the core is in reset waits until the reset has ended.

A reset of hclk alone clears the slave and its side of the handshake, and
traffic goes on. The core completes an operation in flight but withholds its
acknowledge if it saw the request fall during the operation. After its reset
the slave holds the request low for at least two hclk cycles, so the core
always sees the fall and a stale acknowledge can never complete a new
access. The exact outcomes of both resets are given in the interface
specification, section Resets.

Clock gating
------------

All clock gates are instances of ``mcr_clock_gate``, which wraps an ICG cell
with its test enable on ``scan_en``. The gate is held open while its reset is
asserted, because registers behind a closed gate would otherwise miss the
synchronous reset. Wide storage (queues, the reorder ring and the context
registers) is gated by its write enable.

Each macro's clock is gated by its chip enable inside ``mcr_sram_128x64``. The
macro's Liberty charges 1.345 pJ on each clock edge, which at 900 MHz and two
edges per cycle is 2 x 1.345 pJ x 0.9 GHz = 2.4 mW for an ungated macro. The
specification's limits add 1.5 mW to each macro, so twelve ungated macros would
draw 12 x (2.4 + 1.5) = 47 mW per partition, against the 12 x 1.5 = 18 mW on
which the IR split was sized. At 0.9 copies per cycle the node macros are read
0.9 / 8 = 0.11 times a cycle, which brings their clock power to about 0.3 mW
each. The group macros are read at most once per looked-up descriptor over four
macros, so at most 0.25 times a cycle and 0.6 mW each. These figures rest on
the macro's typical-only Liberty and are estimates.

Scan
----

The block has full scan with 19 chains, each on one clock domain. Every
partition has two core_clk chains, and the top has two core_clk chains and
one hclk chain. Their mapping to the ``scan_in`` and ``scan_out`` bits is
given in the interface specification, section Top-level ports. Flops are
replaced by scan flops after the floorplan and the chains are stitched by
location after the first global placement, and ordered again along the
clock tree once it is built (section Clock distribution). A chain never ends
on the first stage of a synchronizer, so that a flop that can go metastable
drives its second stage and no port. Clock gates open on ``scan_en``, so all registers
shift in shift mode. Scan ports lie on the south edge with the clock and
reset pins.

Floorplan
---------

The fakeram7_128x64 macro is 16.72 um wide and 21.6 um high, with its pins
on its west edge. A partition places its twelve macros in two columns of
six, so its core is 6 x 21.6 = 129.6 um high and its outline about 132 um
with the row margins. The west column holds ``u_group_m0``, ``u_group_m1``
and banks 0 and 1, the east column ``u_group_m2``, ``u_group_m3`` and banks 2
and 3. The group macros sit at the pin end of each column and the node banks
above them, with the two macros of a bank adjacent. The columns are flush
with the west and east core edges, the west column at MY and the east column
at R0, so the macro pins face inward.

The partition's core was sized for 52% of cells and macros at the floorplan.
At a width of 110 um the outline is 110 x 132 = 14,520 um², of which 52% is
7,550 um². The macros take 12 x 16.72 x 21.6 = 4,334 um², which leaves about
3,200 um² for cells, about 0.15 um² for each of the 22,000 estimated cells.
The width is recomputed from the synthesized cell area and frozen at RTL
freeze. The partition netlist at 20 contexts holds 21,303 cells of 3,627 um²
(LEF area, 7,961 um² with the macros), so 52% needs a core of 15,309 um². At
the fixed core height of 129.6 um that is a core 118.37 um wide, and with
2.16 um margins a die of 122.688 by 133.92 um. Between the macro columns,
118.37 - 2 x 16.72 = 84.9 um remain for logic. All partition ports lie on its south edge, which faces the spine.
The walk records added after the freeze fill the core to 54.8% (section RTL
freeze).

The top was planned at about 580 by 310 um (1.9:1) for 110 um partitions.
Its height is two partition rows and the spine, 2 x 133.92 + 40 = 307.8 um,
plus the core margins, which gives 312.12 um. Its width is four partitions,
three channels and the east column, 4 x 122.688 + 3 x 10 + 100.9 = 621.7 um,
plus the core margins, which gives 626 um (2.0:1). The channels are 10 um,
under the 12 um limit. The top row holds
``u_part0`` to ``u_part3`` from west to east at R0 and the bottom row
``u_part4`` to ``u_part7`` at MX, so the pins of all partitions face the
spine. The channels between partitions are plain and hold only wires and
their repeaters.

The spine cannot be made narrower. M7, the only top signal layer over the
partitions, is vertical, so every east-west wire runs in the spine. At the
middle column it carries about 800 of them, mostly the copy returns and
table read data of the four western partitions (4 x 65 and 4 x 64), the
programming bus (78), the broadcast (39) and the unicast path. A 40 um spine
has 40 / 0.048 = 833 M4 tracks and 40 / 0.064 = 625 M6 tracks, so the wires
take 55% of them. The east column, about 100 um wide, holds the top's
largest logic (unicast queues, copy buffers and arbiters).

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pins
     - Side
   * - ``ing_*``
     - west edge, within the spine
   * - ``egr_*``
     - east edge, links 0 to 7 in order from north to south, 0 to 3 in the
       northern half
   * - ``ahb_*``, ``hclk``, ``hresetn``
     - south edge, under the east column
   * - ``core_clk``, ``core_rst_n``, ``scan_*``
     - south edge, in the middle channel
   * - partition ports
     - south edge of the partition, facing the spine

The first cell behind each of the top's data inputs stands at the input's
pin, so that no input drives a long net. The hand-off's timing views carry an
input's net as the pin's capacitance, while the routed database times it as
extracted RC, and the two read a long net's stage apart. After the repair at
global route, the top's flow moves to its pin every such cell that lies more
than 15 um away; placement alone leaves some up to 83 um away (run 033).

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signal layers
     - Power layers
   * - partition
     - M2 to M6
     - M1 and M2 rails, M5 and M6 straps
   * - top
     - M2 to M7, only M7 over the partitions
     - M7 straps, M8 and M9 mesh

Power grid and IR drop
----------------------

The partition grid has M1 and M2 rails and M5 and M6 straps, with its supply
pins on M6. The top grid adds M7 straps over the partitions, which connect
to those pins, and an M8 and M9 mesh fed at the bump positions. Each bump is
given to sign-off as several source points over its pad, so that the
analysis does not force a whole bump's current into one point.

The static drop limit of 3% on VDD and on VSS is shared between the levels.
The partition is analysed with its sources at its own M6 pins, so its drop
runs from those pins to its cells. The top is analysed with each partition as
a load at its pins, so its drop runs from the bumps to the partition pins and
to its own cells. A cell in a partition sees both drops in series, so they
add. The partition gets 0.8% and the top 2.2%, because the top's grid carries
the current of the whole block over the longer distances.

Timing budgets
--------------

Setup is met at SS, 0.63 V, 100 C with 5% OCV and an uncertainty of 33 ps on
core_clk and 75 ps on hclk. Hold is met with 8 ps of uncertainty at SS and
at FF. SLVT cells are at most 35% of the cells at each level.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Path
     - Budget
   * - ingress
     - 722 ps outside, each way. 1,111 - 722 = 389 ps are left inside, and
       after the 33 ps uncertainty about 356 ps for the pin buffer, the wire
       and the capture flop's setup, or for the credit flop's clock to
       output and its wire. No logic fits in front of the capture flops, so
       the broadcast starts from the registers after the intake FIFO.
   * - egress
     - 500 ps outside, each way. 1,111 - 500 - 33 = 578 ps inside for the
       egress register's clock to output and its wire, or for the wire to the
       credit flop. The registers sit at the east edge.
   * - AHB-Lite
     - 1.0 ns outside, each way, on hclk. 2,500 - 1,000 - 75 = 1,425 ps
       inside for the slave's decode and read mux.
   * - partition ports
     - Registered on both sides, about 60% outside and 40% inside. The
       outside share, 667 ps, covers the top's launching flop, the spine
       wire and its repeaters to the partition pin. The inside share, 444 ps,
       covers the wire from the pin to the port register, which is placed at
       the pin.
   * - hop H2
     - 1,111 - 33 = 1,078 ps per cycle. The macro's clock to output is
       218 ps, plus the 10% derate for its typical-only view, 240 ps. About
       838 ps remain for the half mux, the wire to the read data register
       and its setup. The registered select settles long before the data.
       This budget is an estimate.
   * - crossings
     - The handshake's held data is bounded by set_max_delay to one
       core_clk period, 1.111 ns. The request passes two synchronizer flops
       before the core uses the data, which leaves it at least one core_clk
       period to settle. In the hclk direction the acknowledge takes two
       hclk cycles, so the same bound is conservative.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 16 26 14 44

   * - Level
     - Own cells (estimate)
     - Macros
     - Synthesized cells, at most
   * - partition
     - about 22,000
     - 12
     - 44,000
   * - top
     - about 15,000
     - 8 partitions
     - 30,000
   * - block
     - 8 x 22,000 + 15,000 = 191,000
     - 8 x 12 = 96
     -

The ceilings are twice the estimates. The top's queues alone hold 9,728
flops (16 x 96 in the intake FIFO and 8 x 8 x 64 each in the unicast queues
and copy buffers), and its broadcast, copy return and egress registers add
about 1,200 more (39 x 5, 8 x 65 and 8 x 65). Its own count will probably
exceed the estimate and must stay within the ceiling. Counts are corrected
after the first synthesis, never padded or cut.

The first syntheses gave 21,303 cells for the partition at 20 walk contexts
(6,184 flops) and 23,302 for the top's own logic (12,254 flops), so the block
holds 8 x 21,303 + 23,302 = 193,726 synthesized cells and 96 macros. The
top's own count is above its estimate because of its queues, as expected, and
within its ceiling.

RTL freeze
----------

The RTL was frozen at commit 17e34bb. The
partition outline is frozen with it and typed into the partition's flow
settings: a die of 122.688 by 133.92 um and a core of 118.368 by 130.14 um
at (2.16, 2.16). The core width is the one that 52% utilization of the frozen
netlist's cells and macros gave (7,961 um² on a core 129.6 um high, rounded up
to whole sites). The core height is six macros and five gaps of 0.096 um
between them, rounded up to whole rows. A later RTL change needs a reason
from a report, a review finding or a failing test.

Four changes followed the freeze, each for a failing testbench run. Three
answer findings of the second review (design review R12 and R14): walk
contexts that free at the last node with a FIFO of walk records (commit
0743fc6), the wait before the first ``ing_credit`` (commit 62888fc), and 40
walk records with 18 contexts (commit 321c394). The fourth gives the FIFO one
record for each ring slot and the fence count 7 bits, for the mix run's
16-copy list followed by 40 or more 1-copy lists (section Walk contexts), and
is the last change under ``rtl/``. The outline was kept, and the partition
fills it to 54.8% at the floorplan with 22,945 synthesized cells.

Checks of the targets
---------------------

The sign-off command checks timing, electrical rules, size, power, IR drop,
DRC and LVS at each level. The targets below are measured by the testbench
or by the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Check
   * - hop latency, at most 4 cycles
     - A directed testbench run with one uncontended walk prints
       ``FIGURE hop_cycles``, the largest interval between its consecutive
       copies at the egress port. The sign-off goals hold it to 4.
   * - copy rate, at least 0.9
     - The workload run prints ``FIGURE copy_rate``, the lowest partition's
       copies per cycle over the measurement window. The sign-off goals hold
       it to 0.9.
   * - no 256x64 macro
     - A script searches every netlist, DEF and GDS for the shape's name.
   * - SLVT share
     - A script counts the SLVT cells of each level's final netlist.
   * - reset
     - A short four-state simulation in which no control output is unknown
       after reset.
   * - scan
     - A shift simulation through all 19 chains in shift mode.
   * - flat timing
     - Both levels' final netlists and parasitics are timed together, with
       the partitions' parasitics under their instance paths.
   * - floorplan and scan settings
     - A script in CI holds the placed design to the utilization,
       keep-outs, pin sides, macro orientations, chains and routing layers
       above.
