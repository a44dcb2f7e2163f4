Animas-MCR integration notes
============================

Animas-MCR is delivered as one hardened block, ``mcr_top``, which contains
eight hardened instances of the partition ``mcr_part`` and 96
``fakeram7_128x64`` macros. The chip places four copies, one for each ingress
pipeline. Ports, formats and registers are given in the interface
specification, and the block's structure in the design plan.

Hand-off
--------

Every view below is built by the Makefile from a clean checkout and the
installed tools.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Contents
   * - layout databases
     - The signed-off routed databases of ``mcr_part`` and ``mcr_top``, as
       DEF.
   * - GDS
     - ``mcr_top`` with the eight partitions and all macros merged.
   * - LEF
     - Abstracts of ``mcr_top`` and ``mcr_part``, with the signal pins and
       the supply pins (M6 for the partition, the M8 and M9 mesh for the
       top).
   * - Liberty
     - Timing models of both levels at each corner, SS 0.63 V 100 C and
       FF 0.77 V 0 C.
   * - netlist
     - Final Verilog netlists of both levels, with the scan chains stitched.
   * - SPEF
     - Parasitics of both levels, maximum RC for the slow corner and minimum
       RC for the fast one.
   * - SDC
     - One constraint set per mode (``func`` and ``shift``) for each level.
   * - memory map
     - The rebank's memory map, given in the design plan, section Memory map
       after the rebank. No netlist or GDS contains a 256x64 macro.

Timing figures of paths through the macros rest on their typical-only
Liberty, with a 10% derate, and are estimates.

Clocks and resets
-----------------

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
them. After a core reset
CORE_STATUS bit 0 is set and the weights and parity counts are back at their
reset values. Software rewrites the weights and then clears the bit by
writing 1. Table contents survive a core reset, but a table operation in
flight at the reset may or may not have taken effect and is repeated.

Ports and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Ports
     - Place
     - Budget outside the block, each way
   * - ``ing_*``
     - west edge, within the spine
     - 722 ps on core_clk
   * - ``egr_*``
     - east edge, links 0 to 7 from north to south, 0 to 3 in the northern
       half
     - 500 ps on core_clk
   * - ``ahb_*``
     - south edge, under the east column
     - 1.0 ns on hclk
   * - ``hclk``, ``hresetn``
     - south edge, beside the AHB pins
     - ``hresetn`` 50% of the hclk period
   * - ``core_clk``, ``core_rst_n``
     - south edge, in the middle channel
     - ``core_rst_n`` 50% of the core_clk period
   * - ``scan_*``
     - south edge, in the middle channel
     - 50% of the period in functional mode

In shift mode every port is constrained at 40% of the 10 ns period.

Ingress and egress flow by credits. The block's 16-entry intake queue lets
the sender keep one descriptor per cycle while the credit round trip, from a
freed entry through ``ing_credit``, the sender and ``ing_desc`` back into the
queue, is at most 16 core_clk cycles. On link g the block holds up to
63 credits. The receiver announces its own buffer after reset, and the link
runs at one copy per cycle only if that buffer covers the whole round trip,
the registers inside the block included.

Power
-----

The block is powered from its M8 and M9 mesh, which the chip connects to the
bumps above it. At sign-off each bump over the block is given as several
source points over its pad. The static drop from the bumps to any cell is
held to 3% on VDD and on VSS, of which 2.2% is the top's and 0.8% the
partitions'. The drop in the package and the bumps is not included. If the
chip's bump positions over the block differ from those used at sign-off, the
IR-drop analysis is repeated with the chip's positions. Macro power counts
the 1.5 mW per macro that the specification's limits add to the
Liberty figures.

Scan
----

The block has 19 scan chains, each on one clock domain, with a common
``scan_en``. Their mapping to ``scan_in`` and ``scan_out`` is given in the
interface specification, section Top-level ports. In shift mode ``scan_en``
is 1 and both clocks run at 100 MHz. The chain on scan bit 18 shifts on hclk
and the others on core_clk. Every clock gate opens on ``scan_en``, so all
registers shift. In functional mode ``scan_en`` must be held at 0. Chain
order and length are those of the stitched netlist.

Table programming
-----------------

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

Sign-off status
---------------

The state of sign-off at each level, with the targets against the measured
results and the items still open, is kept in the README. The block is not
signed off until the README says so.
