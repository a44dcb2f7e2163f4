Animas-MCR
==========

Animas-MCR is the multicast replication engine of one ingress pipeline of a
51.2 Tb/s switch. It takes one 96-bit descriptor per cycle, sends unicast
descriptors to their port group and broadcasts multicast descriptors to eight
identical partitions. Each partition looks up the group, walks its copy list
through four interleaved node banks and sends one 64-bit copy per node, in
packet order, with the copy's VLAN ID and tunnel pointer. Per port group, a
weighted arbiter merges unicast and multicast copies onto the egress link.
Tables are programmed over AHB-Lite. The block is built in ASAP7 at 900 MHz
with 96 fakeram7_128x64 macros, as a top level (`mcr_top`) holding eight
hardened copies of one partition (`mcr_part`).

![placed top level](doc/images/mcr_top.png)

The picture shows the routed top level (`make mcr_top-final`, drawn by
`scripts/readme_picture.tcl`): two rows of four partitions around the spine,
which carries the broadcast and the copy returns, ingress on the west edge,
egress links on the east edge and the AHB port on the south edge, with the
egress logic at the east end.

Targets and results
-------------------

Figures come from the runs recorded in [runs/](runs/index.rst), named in
each row, on the commit named in the status below. SS is 0.63 V and 100 C,
FF the fast corner.

| target | limit | partition (`mcr_part`) | top (`mcr_top`) |
|---|---|---|---|
| setup, core_clk, func, SS, 5% OCV | met | +61.5 ps (run 010) | +52.3 ps (run 010) |
| setup, shift mode (100 MHz), SS | met | +3.642 ns (run 010) | +1.818 ns (run 010) |
| hold, SS and FF | met | +44.2 ps SS, +12.4 ps FF (run 010) | +41.2 ps SS, +8.9 ps FF (run 010) |
| flat timing, both levels | met | | setup +30.2 ps SS, hold +8.9 ps FF in both modes (run 010) |
| SLVT share of cells | at most 35% | 2.3% of 27,699 placed cells (run 010) | 0% of 41,241 (run 010) |
| static IR drop | 0.8% partition, 2.2% top | 0.27% (run 010) | 1.95% (13.7 mV, run 010) |
| hop latency, uncontended | at most 4 cycles | 4 cycles (bench run `hop`) | same run |
| copy rate, sustained workload | at least 0.9 copies per cycle per partition | 0.998 (bench run `workload`) | same run |
| copy rate, one 16-copy list in every 16 | at least 0.9 | 1.000 (bench run `mix`) | same run |
| copy rate, 24- and 63-copy lists | reported | 0.72 and 0.288 (bench run `long`) | same run |
| 256x64 instances | none | none in netlist, DEF and GDS | none in netlist, DEF and GDS |
| synthesized cells | at most 44,000 / 30,000 | 20,969 | 23,347 of its own |
| block | about 191,000 cells, 96 macros | | 191,063 logic cells as sign-off counts them (8 x 20,965 + 23,343), 96 macros |
| outline | 52% at the start, top about 2:1 | 122.688 x 133.92 um, 52.0% at the floorplan | 626 x 312.12 um, channels 9.936 um |
| sign-off verdict | SIGNOFF PASS | PASS (run 010) | PASS (run 010) |

All timing is with extracted parasitics and propagated clocks on the routed
databases. The macro has a typical-only view, so its timing and power, and
the IR figures, are estimates.

Status
------

The layouts and sign-off figures come from run 010, a clean `make signoff`
of commit eb0cea7, which built both levels from an empty `build/`. Later
commits change only the testbench (aeb80c3 and 38dfade, tests that catch
more mutants), the equivalence job (05b5cf9), the pending list (2f963d5) and
the documents. The top's whole sign-off ran again at 2f963d5 on the same
build, and the partition's testbench checks (design, bench, coverage,
gatesim, mutants) ran again at that commit and passed. CI (`make ci`, 7 of 7
steps) passed on a clean clone of 7398b80.

Closed:

- `mcr_part` is signed off: SIGNOFF PASS with 27 checks passed in run 010,
  figures in `runs/signoff.csv`.
- `mcr_top` is signed off: its whole sign-off at commit 2f963d5, on the
  layout that the clean `make signoff` of eb0cea7 built, gave SIGNOFF PASS
  with 28 checks passed, DRC among them (404 windows, no marker outside
  the rules that stock ASAP7 blocks also break). Figures are in
  `runs/signoff.csv`, and flat timing across both levels is met.
- `make signoff` ran from a clean checkout (run 010). It stopped at the
  top's sign-off on a stale row of the pending list, and the top's whole
  sign-off, flat timing and the project's own checks were then run on the
  same build, after the row was removed.
- The second review's five cases (design review, findings R10 to R14) each
  have a directed testbench check. Two failed on the design and were fixed:
  walk contexts now free at the last node, with a FIFO of 40 walk records
  (the mixed-length run went from 0.744 to 1.000 copies per cycle), and the
  first `ing_credit` waits 8 cycles after reset so that a partner leaving
  reset up to 4 cycles apart loses no credit. The other three were already
  handled, and the specification now states them.
- The testbench passes all twelve runs at both levels, with line and branch
  coverage and mutants within their bars. Tests added for the earlier mutant
  survivors catch an inverted partition `desc_credit`, a stuck dispatcher
  credit bit, a stuck read-abort bit, every fence-target bit and the reset
  term of clock gates whose registers take a reset. Later tests fill all 18
  walk contexts at once and read back every node bit at both values from
  each bank, which catch faults in the highest contexts and in the node-read
  path. Each was seen to catch its fault on a copy of the RTL.
- The project's own checks pass on the final netlists of both levels: scan
  shift through every chain (two in the partition, nineteen at the top), no
  unknown control output after reset, SLVT share, and no 256x64 name.
- RTL freeze was declared at commit 17e34bb with the partition outline (die
  122.688 x 133.92 um, core 118.368 x 130.14 um at (2.16, 2.16)). Three RTL
  changes followed for the review findings R12 and R14, the last at commit
  321c394. The outline was kept, and the partition fills it to 52.0% at the
  floorplan.

Open:

- Mutants that no test catches, in draws of three seeds at each level
  (run 012). These change nothing that a port shows: the reset term of a
  clock gate whose registers have no reset (ring slots, intake results, walk
  records, copy buffer entries), which only keeps the gate shut during
  reset, a clock gate held open at the east stage of a link, whose register
  is read only with the valid bit of the same cycle, and the partition's
  read data register loaded by every table operation, which the top takes
  only with the done pulse of a read. A fence delay that starts at 4 after
  reset ends a fence that was never issued 5 cycles after the partition
  leaves reset, and the earliest command tried, one that waited through a
  core reset, reached the partition 5 cycles later still. A bank arbiter
  whose pointer moves during a node operation makes one walk wait a round
  more, which a port shows only when that walk is the oldest in its
  partition, and the testbench cannot choose the cycle in which a node
  operation arrives.
  Seven others need tests in other runs: the dispatcher's unicast credit
  count of one link (nine unicast descriptors for one held link), the
  slave's guard after hresetn, a fence target bit held at 1 after loading,
  a unicast freed pulse set by reset, and in the egress arbiter a turn
  weight taken from the wrong source, the own-source term of a grant and
  the first turn after reset.
- The testbench drives the core inputs at the clock edge. With them driven
  0.1 ns after the edge, walks produced no copies in one simulator while the
  four-state simulator passed. The cause was not found. A race in zero-delay
  simulation between core_clk and the gated macro clocks is suspected, not
  shown.
- The walk record FIFO has 40 entries under a 6-bit read pointer. Pointer
  values of 40 and above never occur, and synthesis and the equivalence
  reference treat a read there as undefined.
- The top's global route ends one track into the router's reserve on one
  gcell edge of the spine, with physical tracks still free. The route gate
  accepts that and fails on edges short of tracks or on router violations,
  and the detailed route is clean. The spine has little room to spare.
- The router's crosstalk buffering is off at the top, since no limit asks
  for it, and crosstalk is not analysed. Hold at FF is thin at the top
  (+8.9 ps at sign-off and flat) and in the partition (+12.4 ps).
- The macro has a typical-only timing and power view, so every figure that
  touches it (H2 timing, macro power, IR drop) is an estimate.
- DRC in sign-off runs on a sample of windows (404 of the top's) and leaves
  out the rule classes that stock ASAP7 blocks also break.

Building and testing
--------------------

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs, in order:

| step | what it checks |
|---|---|
| `bench-top`, `bench-part` | sign-off's lock, design and testbench checks at both levels |
| `mcr_part-place` | synthesis, floorplan, scan, placement of the partition; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply or a 256x64 name |
| `mcr_part-check` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed partition |
| `mcr_part-equiv` | the placed partition netlist against the RTL |
| `mcr_part-early` | sign-off's early constraint and tap check on the placed partition |
| `top-early` | sign-off's early check on the top's synthesized netlist |

The last line of `make ci` counts the steps that passed and failed.

`make signoff` builds both levels from synthesis to GDS, runs each level's
whole sign-off, flat timing and the project's own checks (`make checks
CHECK_STAGE=final`). `SIGNOFF_THREADS=N` sets sign-off's cores and
`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`. It takes
about two hours, most of it in the top's DRC. `make checks-selftest` shows
each own check failing on its bad input under `tests/cases/`. The cycle
model of a partition's copy rate is `scripts/walk_rate.py`.

Needed tools: the `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Verilator, KLayout, and the synthesis,
layout, simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step. `build/` is created on first use and is never committed.

Documents
---------

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, pipeline, memory map, clocking, resets, floorplan, power, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, formats, registers and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with the test or run that covers each |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
