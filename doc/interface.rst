Animas-MCR interface
====================

This manual gives what is seen at the ports and registers of the block
(``mcr_top``) and of its partition (``mcr_part``). Verification works from it.
Internal structure is in the plan.

Conventions
-----------

All ports are synchronous to the clock named for them. A pulse is one clock
cycle high. Bit 0 is the least significant. Resets are active low and
synchronous: a reset is seen at a rising edge of its own clock.

Data formats
------------

Descriptor (96 bits, ``ing_desc``)

=========  ============================================================
bits       field
=========  ============================================================
[95]       multicast (1) or unicast (0)
[94:84]    multicast: group number (0 to 2047)
[90:84]    unicast: egress port (0 to 127); [90:88] is its port group
[83:60]    packet handle
[59:57]    traffic class
[56:45]    unicast: VLAN ID
[44:25]    unicast: tunnel encapsulation pointer
[24:0]     reserved, not read
=========  ============================================================

For a multicast descriptor bits [56:25] are not read. For a unicast descriptor
bits [94:91] are not read.

Copy (64 bits, ``egr_data`` and ``copy_data``)

=========  ============================================================
bits       field
=========  ============================================================
[63:40]    packet handle
[39:37]    traffic class
[36]       1 for a multicast copy, 0 for a unicast descriptor
[35:32]    egress port within the port group
[31:20]    VLAN ID
[19:0]     tunnel encapsulation pointer
=========  ============================================================

Node (64 bits, node store word)

=========  ============================================================
bits       field
=========  ============================================================
[63]       parity: the XOR of all 64 bits is 0 (even parity)
[62:53]    next node number
[52:49]    egress port within the port group
[48:37]    VLAN ID
[36:17]    tunnel encapsulation pointer
[16:0]     reserved, must be written as zero; not checked except by parity
=========  ============================================================

Group entry (16 bits). Bits [15:6] hold the list head (a node number) and
bits [5:0] the copy count. A count of 0 means that the group has no copy in
this partition. A walk reads exactly ``count`` nodes and does not follow the
last node's next pointer. A group word of the group table holds four entries: group
``G`` is entry ``e = G[1:0]`` of word ``w = G[10:2]``, in word bits
``[16e+15:16e]``.

Each partition holds its own group table (512 words) and node store (1,024
nodes). Partition ``p`` serves port group ``p``, so its group table says how
many copies of each group go to ports of group ``p`` and where its list
starts.

A copy is made from a multicast descriptor and a node as follows: handle and
traffic class from the descriptor, bit 36 set, and egress port, VLAN ID and
tunnel pointer from the node. A unicast descriptor becomes a copy with bit 36
clear, egress port ``[87:84]``, VLAN ID ``[56:45]`` and tunnel pointer
``[44:25]``, on link ``[90:88]``.

Top-level ports (mcr_top)
-------------------------

=================  =====  =====  ========  =================================================
port               dir    width  clock     function
=================  =====  =====  ========  =================================================
core_clk           in     1                core clock, 900 MHz
core_rst_n         in     1      core_clk  core reset, active low, synchronous
hclk               in     1                AHB clock, 400 MHz, asynchronous to core_clk
hresetn            in     1      hclk      AHB reset, active low, synchronous
ing_valid          in     1      core_clk  a descriptor is on ing_desc
ing_desc           in     96     core_clk  descriptor
ing_credit         out    1      core_clk  pulse: one intake entry is free
egr_valid          out    8      core_clk  bit g: a copy is on link g
egr_data           out    512    core_clk  link g carries its copy in [64g+63:64g]
egr_credit         in     8      core_clk  bit g pulse: the receiver of link g freed one entry
ahb_hsel           in     1      hclk      AHB-Lite slave select
ahb_haddr          in     12     hclk      byte address within the block
ahb_htrans         in     2      hclk      transfer type
ahb_hwrite         in     1      hclk      write
ahb_hsize          in     3      hclk      transfer size
ahb_hwdata         in     32     hclk      write data
ahb_hready         in     1      hclk      previous transfer complete
ahb_hrdata         out    32     hclk      read data
ahb_hreadyout      out    1      hclk      transfer complete
ahb_hresp          out    1      hclk      0 OKAY, 1 ERROR
scan_en            in     1                scan shift enable
scan_in            in     19     see text  scan chain inputs
scan_out           out    19     see text  scan chain outputs
=================  =====  =====  ========  =================================================

Scan chains: bits 2p and 2p+1 serve partition ``u_part<p>`` (p = 0 to 7),
bits 16 and 17 the top's core_clk registers and bit 18 the top's hclk
registers. In functional mode ``scan_en`` is 0 and ``scan_out`` is not
defined.

Ingress
~~~~~~~

The block owns a 16-entry intake queue. After ``core_rst_n`` is released the
block returns one ``ing_credit`` pulse for each of the 16 entries, and
afterwards one pulse for each entry that it frees. The first pulse is driven
in the cycle after the eighth rising edge that follows the first edge at
which ``core_rst_n`` is seen high, so that a sender whose reset ends later
than the block's still counts it (see Resets). The
sender holds a count of credits, starting at 0 with the reset. It may assert
``ing_valid`` only while it holds a credit, and each ``ing_valid`` cycle uses
one. A descriptor sent without a credit is outside this specification.
From the first rising edge at which ``core_rst_n`` is seen low until the
reset ends, ``ing_credit`` and ``egr_valid`` are 0 and ``ing_valid`` is
ignored.

Descriptors leave the intake queue in arrival order. A multicast descriptor
leaves when each of the eight partitions can take it; a unicast descriptor
leaves when the unicast queue of its port group has room. Each port group's
unicast queue holds 8 descriptors. The head of the
queue blocks those behind it.

Egress
~~~~~~

Link g carries the copies for port group g. The block sends on link g only
while it holds a credit for it: it starts with none after ``core_rst_n``, and
each ``egr_credit[g]`` pulse adds one, up to 63 outstanding. The receiver,
reset with ``core_rst_n``, returns one pulse for each entry of its buffer
after the reset and one for each entry that it frees. The block counts every
pulse that it samples from the second rising edge at which it sees
``core_rst_n`` high. The receiver must not drive its first pulse earlier than
8 cycles after the first edge at which it sees ``core_rst_n`` high. Each ``egr_valid[g]``
cycle uses one credit. ``egr_data`` bits of a link are defined only while its
``egr_valid`` bit is 1.

Ordering on link g:

- The copies made from one multicast descriptor leave in the order of its
  list, starting at the head.
- Copies of an earlier multicast descriptor leave before those of a later
  one.
- Unicast descriptors leave in arrival order.
- Between the unicast and the multicast stream the order is free, within the
  arbitration rule below.

Arbitration on link g. The arbiter alternates between a unicast turn and a
multicast turn. A unicast turn grants up to ``WEIGHT[g].UNICAST + 1`` copies
and a multicast turn up to ``WEIGHT[g].MULTICAST + 1``. The arbiter grants
one copy in each cycle in which the link holds a credit and some source
waits. A turn also ends when its own source is empty and the other waits, so
the link never idles while it holds a credit and a copy waits. While both
sources wait without pause, the link therefore sends the two streams in the
ratio (UNICAST + 1) to (MULTICAST + 1), counted over whole turns.

A turn ends, whether or not the link holds a credit, in any cycle in which its
own source is empty and the other waits. After ``core_rst_n`` the first turn
is a unicast turn. A weight written during a turn applies to its remaining
grants: a turn that has already granted at least the new number ends with its
next grant. Both weights are 0 after ``core_rst_n``, so until software writes
them the link alternates single unicast and multicast copies, and traffic
flows from the reset on.

Multicast throughput: with lists of 1 to 16 copies per partition, nodes
spread across the four banks so that the node reads of the workload, short
lists included, fall evenly on them, one descriptor offered each cycle and no
egress back-pressure, each partition sends at least 0.9 copies per cycle on
average. This holds for any mix of such lists, for example one 16-copy list
followed by fifteen 1-copy lists, over and over. Where the partitions' lists
differ, the partition with the most copies per descriptor sets the pace and
reaches this rate, and the others send fewer. Longer lists run at a lower
rate, set by the reorder ring, which holds max(64, 4 x WALK_CONTEXTS) copies
per partition.

Hop latency: a walk with no competing walk sends its copies 4 cycles apart.

Node bank arbitration
~~~~~~~~~~~~~~~~~~~~~

A partition reads node ``n`` from bank ``n[1:0]``, and each of its four banks
reads at most one node per cycle. The partition runs up to 18 walks at once
(``WALK_CONTEXTS``), each in a walk context numbered 0 to 17. A walk takes the
lowest-numbered free context at dispatch and holds it until its last node has
been read. It asks for the bank of its first node in the cycle after dispatch,
and for the bank of each further node 4 cycles after its previous read was
granted, which is the hop of the hop latency rule above. Where walks and the
programming port want one bank in the same cycle, the bank serves them by
these rules.

================  ==========================================================
case              outcome
================  ==========================================================
any request       The bank grants a read in every cycle in which a walk or a
                  node operation waits for it, and never grants a walk that
                  does not wait.
node operation    The operation takes the bank ahead of every walk (see
                  Requests that meet on one resource).
waiting walks     Round robin in increasing context number, starting above
                  the context that the bank granted last and wrapping from 17
                  to 0. The starting point is kept through cycles in which
                  nothing waits and through node operations.
longest wait      A waiting walk is granted before any other context is
                  granted twice, so it waits at most 17 cycles, plus one cycle
                  for each node operation on the bank in that time.
================  ==========================================================

Consecutive reads of one walk therefore lie at most 4 + 17 = 21 cycles apart
without node operations. While the walk's link holds credits and carries no
unicast copies, its copies leave no further apart.

When k walks read all their nodes from one bank and no other walk uses it,
each walk is granted once in every max(4, k) cycles, and the bank reads
min(k, 4) nodes in 4 cycles. Four walks are enough to read a node in every
cycle, and the partition then sends one copy per cycle, the link's own limit.
With all 18 contexts in one bank, each walk waits 14 cycles after every hop.
The ring bounds k, because a walk is dispatched only when the ring has room
for all its copies. Six 12-copy walks fill its 72 slots (see the design plan,
section Reorder ring and copy rate). A partition whose walks stay in one bank
therefore reaches the multicast throughput above only while at least four of
them are in progress.

AHB-Lite slave
--------------

The slave follows AHB-Lite for a 32-bit data bus. Accesses must be 32-bit
words (``ahb_hsize`` = 2) on word addresses (``ahb_haddr[1:0]`` = 0). A
transfer of another size, at an unaligned or unlisted address, a write to a
read-only register or a write to TBL_CMD while a table operation is busy
ends with a two-cycle ERROR response and has no other effect. IDLE and BUSY
transfers get a zero-wait OKAY. A transfer with ``ahb_hsel`` low is ignored. ``ahb_hburst`` and ``ahb_hprot`` are not
ports of the block, since every access is answered alike.

Registers marked hclk answer with no wait state. Registers marked core live in
the core_clk domain: the slave passes the access to the core by a request and
acknowledge handshake and inserts 5 to 12 wait states until it completes,
more when the previous core access is still finishing its handshake.

Register map

======  ================  =====  =======  =====  =======================================================
offset  name              clock  access   reset  fields
======  ================  =====  =======  =====  =======================================================
0x000   TBL_ADDR          hclk   RW       0      [9:0] node number, or group word address w
0x004   TBL_WDATA_LO      hclk   RW       0      [31:0] bits [31:0] of the table word to write
0x008   TBL_WDATA_HI      hclk   RW       0      [31:0] bits [63:32] of the table word to write
0x00C   TBL_CMD           core   WO       0      [2:0] partition, [6:4] operation; reads as 0
0x010   TBL_STATUS        core   RO       0      [0] busy
0x014   TBL_RDATA_LO      core   RO       0      [31:0] bits [31:0] of the last word read
0x018   TBL_RDATA_HI      core   RO       0      [31:0] bits [63:32] of the last word read
0x01C   CORE_STATUS       core   RW1C     1      [0] core reset seen; write 1 to clear
0x020   WEIGHT0..7        core   RW       0      [3:0] UNICAST, [11:8] MULTICAST; link g at 0x020 + 4g
0x040   PARITY_COUNT0..7  core   RW       0      [15:0] bad nodes read by walks of partition p, at 0x040 + 4p;
                                                 stops at 0xFFFF; any write clears it
======  ================  =====  =======  =====  =======================================================

Unused fields read as 0 and ignore writes.

Table operations
~~~~~~~~~~~~~~~~

Software stages the address and the data in the hclk registers, then writes
TBL_CMD. The write of TBL_CMD carries the staged TBL_ADDR, TBL_WDATA_LO and
TBL_WDATA_HI with it to the core, which copies them, so the staging registers
may be rewritten as soon as the TBL_CMD write has completed. The write
completes once the core has taken the command, not when the operation ends.
TBL_STATUS.busy is 1 from the completion of the TBL_CMD write until the
operation has ended in the partition. While it is 1, every other register
can be read and written as usual, so a fence that waits for walks under
egress back-pressure holds no bus access.

=========  ===========  ===============================================================
operation  name         effect in partition TBL_CMD[2:0]
=========  ===========  ===============================================================
0          node write   node TBL_ADDR[9:0] := {TBL_WDATA_HI, TBL_WDATA_LO}
1          group write  group word TBL_ADDR[8:0] := {TBL_WDATA_HI, TBL_WDATA_LO}
2          node read    TBL_RDATA := node TBL_ADDR[9:0]
3          group read   TBL_RDATA := group word TBL_ADDR[8:0]
4          fence        ends once every multicast descriptor that the partition looked up
                        before the fence has ended its walk
5 to 7     (none)       the TBL_CMD write ends with ERROR
=========  ===========  ===============================================================

The node write stores the word as given: software computes the parity bit.
Table contents are not defined after power-up, so software writes, in every
partition, the word of each group before that group's first multicast
descriptor, and every node that its lists reach.
For group operations TBL_ADDR[9] is ignored.

A descriptor's walk has ended once its last copy has left the partition, or
once the partition dropped it (count 0). A walk ended on a bad node has ended
once its copies before the bad node have left the partition.

At the partition's ports (section Partition ports), a descriptor sampled on
``desc_valid`` at least 18 cycles before the fence's ``prog_valid`` is always
looked up before the fence. Its lookup completes 5 cycles after
``desc_valid``, or up to 17 cycles later when it waits behind the other 15
entries of the intake queue and for the at most two group operations (1 or
3) that can start meanwhile, each of which takes the group table for one
cycle. The fence takes its mark from the lookups completed 4 cycles after
its ``prog_valid``, which gives the 18 cycles (5 + 17 - 4). Whether the
fence also waits for a descriptor sampled later is free. Every descriptor
that read a group word before a group write is looked up before a fence
whose ``prog_valid`` follows that write's ``prog_done``.

Requests that meet on one resource
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Programming against walks on a node bank: the programming operation takes
  the bank in the next cycle ahead of every walk, and the walks wait. Table
  operations are done one at a time.
- Programming against group lookups: the operation takes the group table in
  the next cycle and the lookup waits one cycle.
- A walk that reads a node in the cycle in which the node is rewritten gets
  either the old or the new word, and the order is free. A walk that reads it
  later gets the new word.
- A descriptor looked up before a group write completes may use the old
  entry, for as long as it waits, which under egress back-pressure is not
  bounded. The list-update procedure is therefore: write the new list into
  free nodes, write the group word, issue a fence to the partition and wait
  for TBL_STATUS.busy to fall, and only then reuse the old nodes.
- A node with bad parity gives no copy and ends its walk; the walk's
  remaining copies are not sent, ``err_parity`` pulses in the partition and
  PARITY_COUNT of that partition counts one.
- A TBL_CMD write while TBL_STATUS.busy is 1 ends with ERROR.
- A PARITY_COUNT write in the cycle in which a bad node is counted clears the
  count, and the count of that node is lost.

Resets
~~~~~~

``core_rst_n`` must be held low for at least 16 core_clk cycles. It may
reach the block and its link partners up to 4 cycles apart, and a credit
pulse may take up to 4 cycles to reach its counter. Every credit owner
therefore waits 8 cycles after its reset before its first credit (the block
for ``ing_credit``, the receivers for ``egr_credit``), and every counter counts
from at most 4 cycles after its reset. A pulse sent before a reset reaches
its counter while that counter is still in reset, so no old credit is counted
after it.
``hresetn`` may be low for a single hclk cycle.

A reset of the core alone (``core_rst_n`` low, ``hresetn`` high):

- clears every core_clk register: intake queue, credits, dispatch, partition
  queues and walks, reorder rings, copy buffers, unicast queues, egress
  credits, weights, parity counts, TBL_STATUS and TBL_RDATA. Copies and
  descriptors in the block are lost, and no copy is sent after the reset that
  was made from a descriptor accepted before it. Table contents in the SRAMs
  are kept. A table operation in flight may or may not take effect.
- sets CORE_STATUS bit 0, so that software knows that weights and counts
  have returned to their reset values.
- leaves the hclk registers (TBL_ADDR, TBL_WDATA_LO and TBL_WDATA_HI) as
  they are.
- A core-register access whose acknowledge the slave has not seen when it
  sees the core enter reset ends with ERROR. One acknowledged before ends
  with OKAY, although the reset may have undone its write. The slave sees
  core_rst_n through a synchronizer, two to three hclk cycles late. A
  core-register access that starts while the slave sees the core in reset
  waits until the reset has ended and then completes normally. An access in
  the first cycle after the reset therefore waits for the handshake and
  completes with OKAY.

A reset of hclk alone (``hresetn`` low, ``core_rst_n`` high):

- clears the slave and the hclk registers, and ends any access in progress
  without a response. The AHB master is reset with ``hresetn``, and a
  transfer presented while ``hresetn`` is low is ignored. ``ahb_hreadyout``
  is 1 and ``ahb_hresp`` is OKAY in every cycle in which ``hresetn`` is low,
  without waiting for a clock edge.
- does not disturb traffic, the core registers or the table.
- An operation that the core had started when it saw the request fall is
  still completed, but not acknowledged. A TBL_CMD write cut short by the
  reset may therefore still be carried out, with the data that it carried.
  The reset does not clear the words that a request carries, so the write is
  done as issued or not at all, and never with cleared or mixed data.
- An access in the first cycle after the reset is accepted and, for a core
  register, waits for the handshake, which starts at least two hclk cycles
  later. It completes with OKAY and is never answered with the
  acknowledge of an earlier access.

Partition ports (mcr_part)
--------------------------

All are on core_clk. Every input but ``core_rst_n``, and every output, is
registered inside the partition, and the top registers them on its side too.

=============  =====  =====  =========================================================
port           dir    width  function
=============  =====  =====  =========================================================
core_clk       in     1      core clock
core_rst_n     in     1      core reset, active low, synchronous
desc_valid     in     1      a multicast descriptor is on desc_group, desc_handle, desc_tc
desc_group     in     11     group number
desc_handle    in     24     packet handle
desc_tc        in     3      traffic class
desc_credit    out    1      pulse: one entry of the 16-entry intake queue is free
copy_valid     out    1      a copy is on copy_data
copy_data      out    64     copy
copy_credit    in     1      pulse: the top freed one entry of this partition's copy buffer
prog_valid     in     1      pulse: start a table operation
prog_op        in     3      operation, coded as TBL_CMD[6:4]
prog_addr      in     10     node number, or group word address in [8:0]
prog_wdata     in     64     word to write
prog_done      out    1      pulse: the operation has ended
prog_rdata     out    64     word read, valid with prog_done of a read
err_parity     out    1      pulse: a walk read a node with bad parity (one pulse per node)
scan_en        in     1      scan shift enable
scan_in        in     2      scan chain inputs
scan_out       out    2      scan chain outputs
=============  =====  =====  =========================================================

Credits: the partition announces its 16 intake entries with ``desc_credit``
pulses in the 16 cycles after the second rising edge at which it sees
``core_rst_n`` high, and the top announces the 8 entries of the partition's
copy buffer with 8 ``copy_credit`` pulses. Each side then returns one pulse
per freed entry. The top sends its first ``copy_credit`` at least 4 cycles
after it releases the partition's ``core_rst_n``. ``copy_valid`` is asserted
only while the partition holds a copy credit.

``prog_valid`` is given only while no operation is in progress, that is
after the ``prog_done`` of the previous one. ``prog_op``, ``prog_addr`` and
``prog_wdata`` are sampled with ``prog_valid`` and need not be held after
it. Unknown operation codes (5 to 7) are never sent. A descriptor with a
count of 0 in this partition frees its intake entry, in queue order, and
sends nothing. Bad nodes read in the same cycle by different banks give
pulses in consecutive cycles. A node read by table operation 2 returns the
word as stored and gives no pulse.

From the second rising edge at which ``core_rst_n`` is seen low until the
reset ends, ``desc_credit``, ``copy_valid``, ``prog_done`` and ``err_parity``
are 0.
