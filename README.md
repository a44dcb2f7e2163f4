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

Figures come from the runs recorded in [runs/](runs/index.rst), on the
commit named in the status below. SS is 0.63 V and 100 C, FF the fast corner.

| target | limit | partition (`mcr_part`) | top (`mcr_top`) |
|---|---|---|---|
| setup, core_clk, func, SS, 5% OCV | met | +79.2 ps | +37.2 ps |
| setup, hclk, func, SS | met | no hclk | met (within the +37.2 ps worst) |
| setup, shift mode (100 MHz), SS | met | +3.643 ns | +1.821 ns |
| hold, SS and FF | met | +38.5 ps SS, +14.0 ps FF | +31.7 ps SS, +5.95 ps FF |
| flat timing, both levels | met | | setup +34.0 ps SS, hold +5.3 ps FF |
| SLVT share of cells | at most 35% | 3.3% | 0% |
| static IR drop | 0.8% partition, 2.2% top | 0.21% | 1.61% VDD, 1.96% VSS |
| hop latency, uncontended | at most 4 cycles | 4 cycles (bench run `hop`) | same run |
| copy rate, sustained workload | at least 0.9 copies per cycle per partition | 0.998 (bench run `workload`) | same run |
| copy rate, 24- and 63-copy lists | reported | 0.828 and 0.337 (bench run `long`) | same run |
| 256x64 instances | none | none in netlist, DEF and GDS | none in netlist, DEF and GDS |
| synthesized cells | at most 44,000 / 30,000 | 21,303 | 23,302 of its own |
| block | about 191,000 cells, 96 macros | | 193,726 synthesized cells (8 x 21,303 + 23,302), 96 macros |
| outline | 52% at the start, top about 2:1 | 122.688 x 133.92 um, 51.7% at the floorplan | 626 x 312.12 um, channels 9.936 um |
| sign-off verdict | SIGNOFF PASS | PASS (run 005) | not signed off, see Status |

All timing is with extracted parasitics and propagated clocks on the routed
databases (runs 004 and 006). The macro has a typical-only view, so its
timing and power, and the IR figures, are estimates.

Status
------

The figures above come from the layouts built at commit 3afe8b2 and the runs
recorded under `runs/`.

Closed:

- `mcr_part` is signed off: a whole sign-off run on the routed partition gave
  SIGNOFF PASS with 28 checks passed (run 005). Its figures are recorded in
  `runs/signoff.csv`.
- The testbench passes all ten runs at both levels, with coverage and mutants
  within their bars, and gives the copy rate (0.998) and the hop latency
  (4 cycles).
- The project's own checks pass on the final netlists of both levels: scan
  shift through every chain (two in the partition, nineteen at the top), no unknown control output after reset (RTL,
  synthesized and final netlists), SLVT share, and no 256x64 name.
- RTL freeze is declared at commit 17e34bb (the last change under `rtl/`).
  The partition outline is frozen with it: die 122.688 x 133.92 um, core
  118.368 x 130.14 um at (2.16, 2.16), from 52% of the frozen netlist's cells
  and macros (7,961 um² of 15,309 um² of core width at the floorplan).

Not closed:

- `mcr_top` is not signed off. On its final layout every sign-off group
  but DRC passes, run by groups (runs 006 and 008): timing, layout with IR,
  logic, LVS, gate-level simulation, bench, coverage, mutants, goals and
  levels. DRC at the top did not finish: on the layout before the last grid
  change it covered 105 of 404 windows in 59 minutes, and the markers seen
  there (among them 1,882 of M4.S.5 and 326 of M5.S.5) have not yet been
  judged against a stock block's. With no whole run, the top has no row in
  `runs/signoff.csv`. Both stand in `signoff/pending`.
- `make signoff` has not been run as one command from a clean checkout. Its
  stages were run one by one in the working tree, and the partition's flow,
  rebuilt from a clean checkout, gave the same DEF and netlist as the
  signed-off ones.

Open:

- Mutants survive within the bar and still need better tests. In the
  partition's run: bit 11 of bank 1's arbiter request stuck at 1, and bit 2
  of the fence target inverted. In the top's run: a clock gate's reset term
  stuck at 0 (two draws, a ring slot and an intake entry), a dispatcher
  descriptor credit stuck at 0, a read-abort bit stuck at 0, and one
  partition's `desc_credit` inverted.
- The testbench drives the core inputs at the clock edge. With them driven
  0.1 ns after the edge, walks produced no copies in one simulator while the
  four-state simulator passed; the cause was not found, and gate-level runs
  in sign-off pass as the bench stands.
- The macro has a typical-only timing and power view, so every figure that
  touches it (H2 timing, macro power, IR drop) is an estimate.
- DRC in sign-off runs on a sample of windows and leaves out the rule classes
  that stock ASAP7 blocks also break.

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

The last line of `make ci` counts the steps that passed and failed. Other
targets: `make mcr_part-place`, `make mcr_top-place`, `make checks`.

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
