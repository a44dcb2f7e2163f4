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

Second review
-------------

A second reading of the plan and the requirements, with nothing run, gave
five more cases. Each was then tested on the design as built. Two of them
failed and were fixed in the design, and the specification now settles the
other three.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Outcome in the design
     - Covered by
   * - R10
     - ``hresetn`` falls after the slave has raised a table-write request
       but before the core has loaded the write. If the reset also cleared
       the address and data that the request carries, the core would write
       zeros or a mix of old and cleared bits into a live node or group
       word, and an all-zero node even has good parity.
     - high
     - Already handled. The words that a request carries sit in registers
       of their own with no reset, clocked only when a request starts, so
       the write is done as issued or not at all. The specification now
       says so.
     - ``+test=ahb_reset``
   * - R11
     - Under egress back-pressure a fence cannot end, and if it held the
       one request and acknowledge handshake, every later core-register
       access would keep HREADY low without bound.
     - high
     - Already handled. The TBL_CMD write completes when the core takes the
       command, and software polls TBL_STATUS.busy. Other core registers
       are read and written while the fence waits, and a second TBL_CMD
       write ends with ERROR.
     - ``+test=fence``
   * - R12
     - ``core_rst_n`` reaches the block and a link partner a few cycles
       apart. A receiver that leaves reset first announces credits that the
       block's counter, still in reset, never counts, and the link then
       runs short of credits or stops.
     - high
     - Fixed. The specification allows 4 cycles of reset skew and 4 of
       credit latency. The block counts egr_credit from the second edge
       after its reset, receivers wait 8 cycles before their first credit,
       and the block's own first ing_credit now comes 8 cycles after its
       reset instead of 2.
     - ``+test=reset_skew``
   * - R13
     - Both weights of a link are 0 after a core reset. An arbiter that
       grants WEIGHT copies per turn would grant nothing, so link 0 and
       then the shared intake queue would stop until software wrote the
       weights.
     - medium
     - Already handled. A turn grants up to WEIGHT + 1 copies, so weights
       of 0 alternate single unicast and multicast copies from the reset
       on. The specification now states this.
     - ``+test=arbiter``
   * - R14
     - A walk context was held until its last copy had left. With one
       16-copy list followed by fifteen 1-copy lists, the short walks
       finished but kept their contexts behind the long list, and the
       partition sent about 0.8 copies per cycle against the 0.9 required.
     - high
     - Fixed. A context is freed once its last node has been read, and a
       FIFO of walk records, one for each ring slot, keeps each walk's
       handle, traffic class and last slot until its copies have left.
       ``WALK_CONTEXTS`` is 18 (design plan, section Walk contexts).
     - ``+test=mix``, ``+test=workload``

The clock distribution of release 1.1 (design plan, section Clock
distribution) was reviewed in the same way before its release run. The
proposal then asked the tree builder for -12 ps of latency at the link
inputs' registers and +6 ps at the partition pins. The reviewer rebuilt the
tree on the earlier release's placement and timed it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - Finding
     - Failing case
     - Severity
     - Fix in the design
     - Covered by
   * - C1
     - With -12 ps asked at the 80 link input registers, their FF hold at
       the tree stage was still -39.7 ps (against -46.0 ps without). The
       input delay counts from a reference register at the mean, whose
       clock is taken early and the capture clock late, so about 40 ps of
       the demand is derate on the tree's latency, and the builder made
       only 8 to 11 ps of the skew at SS and 0 to 10 ps at FF.
     - high
     - The request was dropped. The inputs meet hold with delay cells from
       the tree stage on, and the partition taps below remove the 14 ps by
       which flat timing read the inputs worse than the top alone.
     - run 027 (trial without and with the requests), sign-off FF hold
       and flat timing of the release run
   * - C2
     - The latency requests made the whole core_clk tree later: the
       register mean at SS rose from 571 to 633 ps, 36 ps of it for the
       inputs alone, which costs 6 ps of derate at SS on every path.
     - medium
     - Both requests were dropped. Skew on purpose, where the design
       needs it, is built after the tree at the pin that needs it.
     - run 027, ``make clock-report``
   * - C3
     - In run 022 the partitions' registers were not 6 to 8 ps ahead of the
       top's at both corners, as the request assumed: at SS they were 0.8
       to 7.4 ps later, at FF between 8.0 ps ahead and 4.1 ps later, and
       their pins spread by 8.7 ps (SS) and 14.2 ps (FF). One offset for
       all partitions could not meet a 5 ps budget.
     - medium
     - Replaced by a tap at each partition pin, sized for that partition
       from the partition's measured register latency and the top's
       register mean at SS and FF after the tree is built.
     - run 027, flat rows of ``make clock-report``
   * - C4
     - The tree script's summary line passed both clock ports to a call
       that takes one object and stopped the top's tree stage.
     - medium
     - Fixed, then the script went back to its one setting when the
       latency requests were dropped.
     - ``make mcr_top-cts``
   * - C5
     - The routed stage's hold margins were rounded down (10 + 5.4 = 15.4
       to 15 at the top, 12 + 2.1 = 14.1 to 14 in the partition), the only
       margins below their own rule, at the only stage with no later
       repair.
     - low
     - Rounded up to 16 and 15.
     - sign-off FF hold at both levels
   * - C6
     - The plan placed the AHB slave, the only load of hclk, at the south
       end of the east column. In the layout its registers lie at the
       spine's east end, about 250 um from the hclk pin, which gives hclk
       250 to 261 ps of insertion at SS for 217 registers.
     - low
     - The plan now states where the slave is placed. Fencing it near its
       pins was not tried in this release.
     - ``make clock-report`` (hclk insertion)
