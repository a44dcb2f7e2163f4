Animas-MCR design review
========================

The design plan was reviewed before any design work. The reviewers had no
part in the plan and were given only the requirements and the plan. They
worked concrete cases through it, recomputed its budgets and reported only
faults that they could show with a failing case. Each fault was fixed in the
plan. A later change to the architecture gets the same review, and its
findings are added to this table.

Testbench runs are named by their plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - R1
     - Node 4 (bank 0, lower macro) is read and node 516 (bank 0, upper
       macro) is read in the next cycle. A half-mux select taken from the
       address register already follows node 516, so node 4's walk gets
       node 516's word with good parity. Group lookups fail the same way
       through the 4:1 mux, and group entries have no parity.
     - high
     - The select (n[9], or w[8:7] for the group table) is registered when
       the macros sample the address and travels with the read's tag. No
       stage is added.
     - ``+test=banks``, ``+test=hop``
   * - R2
     - A descriptor looked up with the old head waits at dispatch under
       egress back-pressure while software moves the group to a new list
       and reuses the old nodes for another group. The waiting walk then
       sends copies with the other group's ports, VLANs and tunnels.
     - high
     - A fence per partition (table operation 4) that completes once every
       descriptor looked up before it has ended its walk. Old nodes are
       reused only after the fence.
     - ``+test=fence``
   * - R3
     - With 24-copy lists, 3.6 walks in flight need about 86 ring slots, so
       a 64-slot ring holds the rate to about 0.67 copies per cycle.
     - medium
     - The ring has max(64, 4 x WALK_CONTEXTS) slots. The sustained
       workload uses lists of 1 to 16 copies per partition, and the plan
       gives the rate for longer lists.
     - ``+test=long``, ``+test=workload``
   * - R4
     - ``hresetn`` pulses during a table read in the core, and a write
       starts in the first hclk cycle after the reset. The slave takes the
       read's acknowledge as the write's, answers OKAY, and the write is
       never done.
     - high
     - The core withholds the acknowledge of an operation during which it
       saw the request fall. After its reset the slave holds the request
       low for at least two hclk cycles.
     - ``+test=ahb_reset``
   * - R5
     - ``core_rst_n`` pulses between the staging writes of a node and the
       TBL_CMD write. Staging registers on core_clk would be cleared, and
       the command would write a zero word with good parity. Weights would
       return to reset values unseen, and an access could be accepted into
       a domain in reset.
     - high
     - Address and data are staged on hclk and cross as held data. A sticky
       core-reset bit in CORE_STATUS tells software that core registers were
       reset. An access waiting on the core when the slave sees the core
       reset ends with ERROR.
     - ``+test=core_reset``
   * - R6
     - A core reset with the egress stalled leaves ten reorder slots marked
       full, because their flags sit behind a clock gate that is closed
       during reset. The partition sends ten stale copies after the reset.
     - medium
     - ``mcr_clock_gate`` is held open while its reset is asserted.
     - ``+test=core_reset``, the four-state reset simulation
   * - R7
     - Partitions are 110 by 132 um, so two rows and a 40 um spine need
       304 um against the 290 um first planned. The spine cannot shrink,
       because it carries about 800 east-west wires.
     - medium
     - The top is about 580 by 310 um, with a 100 um east column. With the
       partition outline derived from its netlist (122.688 by 133.92 um) the
       top became 626 by 312.12 um, with 10 um channels.
     - the floorplan check, the top's first global route
   * - R8
     - The macro's Liberty charges 1.345 pJ per clock edge, 2.4 mW for an
       ungated macro, on top of the 1.5 mW that sign-off adds. Twelve
       ungated macros draw about 47 mW per partition against the 18 mW on
       which the IR split was sized.
     - medium
     - Each macro's clock is gated by its chip enable. Bumps are given as
       several source points over each pad. The split stays at 0.8% for the
       partition and 2.2% for the top.
     - sign-off's power and ir checks at both levels
   * - R9
     - With the cells limit read as the planned size, the default ratio
       allowed 66,000 synthesized cells for a 22,000-cell partition, three
       times the estimate.
     - medium
     - The limits set ``size_ratio = 1.0``, so at most 44,000 cells for the
       partition and 30,000 for the top.
     - sign-off's size check at both levels
