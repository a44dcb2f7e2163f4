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

The picture shows the routed top level of run 022 (`make mcr_top-final`, drawn by
`scripts/readme_picture.tcl`): two rows of four partitions around the spine,
which carries the broadcast and the copy returns, ingress on the west edge,
egress links on the east edge and the AHB port on the south edge, with the
egress logic at the east end.

Targets and results
-------------------

Every figure comes from run 022: `make signoff SIGNOFF_FLAGS=--record` on a
clean checkout of commit d4797ec with an empty `build/`
([runs/022-record.rst](runs/022-record.rst)). Its layout has the timing
repair on the routed wires of run 020 and so differs from release 1.0's
(run 016). Later commits change the whole-die DRC script's reading of one
rule's name and its list of stock classes, which only its every-rule run
reaches (run 021), and documents. Bench figures come from the runs of the testbench named in the
row, which that sign-off ran. SS is 0.63 V and 100 C, FF 0.77 V and 0 C.

| target | limit | partition (`mcr_part`) | top (`mcr_top`) |
|---|---|---|---|
| setup, core_clk, func, SS, 5% OCV | met | +61.3 ps | +26.4 ps |
| setup, shift mode (100 MHz), SS | met | +3.642 ns | +1.818 ns |
| hold, SS and FF | met | +50.0 ps SS, +20.6 ps FF | +62.3 ps SS, +21.8 ps FF |
| flat timing, both levels | met | | setup +21.8 ps SS, hold +19.9 ps FF, in both modes |
| SLVT share of cells | at most 35% | 2.3% of 28,537 placed cells | 0% of 46,077 |
| static IR drop | 0.8% partition, 2.2% top | 0.27% | 1.95% (13.7 mV, VSS) |
| hop latency, uncontended | at most 4 cycles | 4 cycles (bench run `hop`) | same run |
| copy rate, sustained workload | at least 0.9 copies per cycle per partition | 0.998 (bench run `workload`) | same run |
| copy rate, one 16-copy list in every 16 | at least 0.9 | 1.000 (bench run `mix`) | same run |
| copy rate, walks confined to one bank | 1 copy per cycle from four walks on | 1.000 (bench run `banks`, run 012) | same run |
| copy rate, 24- and 63-copy lists | reported | 0.72 and 0.288 (bench run `long`) | same run |
| 256x64 instances | none | none in netlist, DEF and GDS | none in netlist, DEF and GDS |
| synthesized cells | at most 44,000 / 30,000 | 20,969 | 23,961 of its own |
| block | about 191,000 cells, 96 macros | | 191,677 logic cells as sign-off counts them (8 x 20,965 + 23,957), 96 macros |
| outline | 52% at the start, top about 2:1 | 122.688 x 133.92 um, 52.0% at the floorplan | 626 x 312.12 um, channels 9.936 um |
| mutants caught (default draw) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 18 of 20 |
| DRC markers judged | none | 0 (37 of 182 windows); own whole-die check of every rule but latch-up: 0 (run 021) | 0 (404 of 2,016 windows; 702 over three draws, run 023) |
| sign-off verdict | SIGNOFF PASS | PASS | PASS |

All timing is with extracted parasitics and propagated clocks on the routed
databases. The macro has a typical-only view, so its timing and power, and
the IR figures, are estimates.

Release 1.0
-----------

Release 1.0 is commit 38d847f, signed off by run 016. Both levels gave
SIGNOFF PASS with the release bars (nothing open: `mcr_part` 29 checks, `mcr_top` 30 checks), flat
timing is met in both modes at SS and FF, every own check passed, and the
hand-off views were written and checked. The run took 123 minutes. Later
commits add testbench checks (run 017), the whole-die DRC check of the
partition (runs 018 and 021) and a timing repair on the routed wires of
both levels (run 020), which changes the layout and its hand-off. Run 022
signed that layout off with `--record` (SIGNOFF PASS at both levels, the
standard bars); no run since release 1.0 has applied the release bars, so
release 1.0 stays the released hand-off, and the layout at commit d4797ec
is the candidate for the next release.

The hand-off is built by `make signoff`, or by `make handoff` once both
levels are laid out (`make mcr_part-final mcr_part-views mcr_top-final`).
It writes each level's GDS, database and DEF, LEF, Liberty at SS, TT and FF,
netlist with and without supply pins, SPEF, SDC for each mode and corner,
and a manifest with checksums under `build/handoff/LEVEL/`. `make
handoff-check` reads the SDC alone and the timing views back against the
database and sign-off (run 015). The views, their corners and their limits
are described in the integration notes ([doc/integration.rst](doc/integration.rst)).

Closed:

- Both levels are signed off by one uninterrupted `make signoff` from a clean
  checkout: SIGNOFF PASS at `mcr_part` and `mcr_top` with the release bars
  (run 016, commit 38d847f) and, on the layout with the routed repair, with
  `--record` (run 022, commit d4797ec), flat timing met in both modes at SS
  and FF, every own check and the partition's whole-die DRC passing, and the
  hand-off written and checked. `runs/signoff.csv` holds run 022's figures.
- Hold at FF is repaired on the extracted wires after detailed routing, at
  both levels (run 020): the earlier stages repair on estimated wires, which
  on short paths are slower than the extracted ones, and had left +8.9 ps at
  the top and +12.4 ps in the partition. Sign-off now reads +21.8 ps and
  +20.6 ps, and flat timing +19.9 ps. The ten worst hold paths of each level
  and of flat timing are listed in run 020: bus reset to slave output port
  paths, scan shift paths and one macro address pin; none is a partition
  boundary path.
- Whole-die DRC of the partition: `scripts/drc_full.py` runs the flow's deck
  over every window of the die in 20 um tiles as processes side by side, and
  fails on every marker outside the stock rule classes. `make signoff` runs
  its metal and via rules (0 judged markers in run 022), and every rule but
  latch-up ran over run 022's partition with 0 judged markers (run 021).
  It fails on its bad input, two M2 wires across a tile edge.
- Mutant survivors of the seed draws have tests where a port can show the
  fault (run 017): arbiter turns around an empty source and while a link
  idles, a full unicast queue holding the intake, fences with a walk
  pending, and a node read in a busy bank. Six survivors of run 012 are now
  caught, each check was seen to fail on a faulty copy of the RTL, and every
  draw that was rerun meets both bars.
- `make signoff` (`scripts/make_signoff.sh`) runs every step whose inputs
  were made, so that one run shows every failure, and ends with one line a
  level. Flat timing has a verdict of its own, seen to fail on a hold miss
  and on a missing summary (`make checks-selftest`).
- The locked limits hold the partition's frozen outline as a goal on
  `die_area_um2`, and the lock check passes.
- The testbench drives every input 0.1 ns after its clock edge in both
  domains (run 011). Walks had produced no copies with the core inputs
  driven that way, in Verilator only: it keeps one pending value for each
  delayed assignment, so the bench's delayed write of `egr_credit` in a loop
  over the links reached link 7 alone. The bench now writes the vector
  whole. No race of the gated macro clocks was found.
- Node bank arbitration is specified (interface specification, section Node
  bank arbitration): a bank grants a read in every cycle in which a walk or
  a node operation waits, waiting walks are served round robin by context,
  and a walk waits at most 17 cycles. The `banks` run checks the copy rate
  and the gap between a walk's copies through the ports (run 012).
- The hand-off views and their check (run 015), and the integration notes
  with ports by edge, supplies, clocks, scan, memory map and views.
- The top's 570 supply points are generated by `scripts/bump_points.py` from
  the bump array, checked in CI against it and against the M9 straps.
  `.ci/run` installs the Debian packages that CI needs.
- The second review's five cases (design review, findings R10 to R14) each
  have a directed testbench check, and the two that failed on the design
  were fixed before this release (walk records, the first `ing_credit` 8
  cycles after reset).
- RTL freeze was declared at commit 17e34bb with the partition outline (die
  122.688 x 133.92 um, core 118.368 x 130.14 um at (2.16, 2.16)). Three RTL
  changes followed for the review findings R12 and R14, the last at commit
  321c394, and none since.

Open, with the reason each stays:

- The routed repair is given no dont-use list, so it uses the kit's hold
  delay cells (9,071 at the top, 2,246 in each partition), which the earlier
  stages bar with every fractional-drive cell as the platform does. Routing,
  DRC and sign-off's electrical checks pass with them, but the choice was
  not made on purpose. A trial with the list (run 020) kept the top's setup
  at +46.1 ps in sign-off, with hold alike at both levels in sign-off, but
  flat hold fell to +11.0 ps on the bus reset's port to port path to
  `ahb_hresp`, which the repair could not mend without delay cells. Which
  to keep, or a list that frees only the delay cells, was not decided. The
  partition's 570 fractional-drive inverters and gates were in release 1.0
  already, and the stage that places them was not traced.
- The top's setup margin went to hold: +26.4 ps at SS in sign-off (from
  +52.3) and +21.8 ps flat (from +30.2). The worst setup paths are the
  ingress descriptor inputs, which took up to six hold buffers each against
  their minimum input delay of 0 (run 020).
- DRC of the top is a sample: on the final layout, sign-off's default draw
  and seeds 1 and 2 checked 702 of its 2,016 windows (34.8%) with no judged
  marker (runs 022 and 023). On release 1.0's layout, three draws covered 694
  windows (34.4%) with none (run 018). The draws favour
  windows with logic cells, and on the partition nineteen draws reached
  63.2% of the windows, so sign-off's draws alone cannot reach 90%; the
  partition's whole-die check stands in there (run 021), and the top has no
  whole-die check: at the partition's rate its 512 tiles would take about
  30 hours of processor time for the metal and via rules alone.
- Mutants that no test catches (runs 012 and 017). In the default draws
  these are only terms of clock gates whose registers take no reset and are
  written before they are read. The seed draws also leave the partition's
  node read decode and fence delay reset value, the AHB guard, and link 7's
  first turn after a core reset: no port shows the first three, and the
  last shows only when copies of both sources reach the arbiter in one
  cycle, whose latencies the specification leaves free. The top's seed
  draws on the new testbench catch 30 of 30 and 30 of 30 (18 and 16 of 20
  in control logic). A fault that delays the walk a node operation meets by
  one round also passes the banks run, since the bench cannot place a node
  operation in a chosen core cycle.
- The twelve bench runs took 60 s at the partition's sign-off and 57 s
  at the top's in run 022, above the 40 s that sign-off advises for gatesim
  and mutants. The banks run grew to about 19,000 core cycles with the
  checks of runs 012 and 017, and the checks of run 017 add about 3.5 s in
  all. Shorter banks runs missed faults and were not kept (run 012).
- The top's global route ends over the router's adjusted capacity on one
  M4 gcell edge, with physical tracks free and the detailed route clean. On release 1.0's layout the edge lay where the spine meets
  the east column, and its nets were the eastbound egress data, one column
  row's registers and the AHB slave's write data (run 013). In run 022 it
  lies in the spine at (327.2, 144.8) um: the router's log counts 2 tracks
  over, its congestion report 20 used of 19 by ten nets, five of them clock
  nets. That edge was not analysed further.
  Widening the spine was not tried.
- The kit has one set of RC rules, so one SPEF serves every corner and the
  hand-off has no maximum or minimum RC view. The timing views lose the
  credit of a port's shared clock path and the partitions' own derate
  (run 015).
- The walk record FIFO has 40 entries under a 6-bit read pointer. Pointer
  values of 40 and above never occur, and synthesis and the equivalence
  reference treat a read there as undefined.
- The router's crosstalk buffering is off at the top, since no limit asks
  for it, and crosstalk is not analysed.
- The macro has a typical-only timing and power view, so every figure that
  touches it (macro timing, macro power, IR drop) is an estimate.
- Coverage does not reach the branch of the AHB slave's core interface in
  which a request falls in the one-cycle execute state (the withheld
  acknowledge of design review finding R4), and AHB transfers take one hclk
  cycle longer in Verilator than in the four-state simulator, which was not
  traced (run 011).

Building and testing
--------------------

The test command is `make ci`, which `.ci/run` calls on a clean checkout. It
runs, in order:

| step | what it checks |
|---|---|
| `supply-points` | the top's 570 supply points against the bump array that generates them, and both bad cases failing |
| `bench-top`, `bench-part` | sign-off's lock, design and testbench checks at both levels |
| `mcr_part-place` | synthesis, floorplan, scan, placement of the partition; fails on an unconstrained endpoint, a constraint that matches nothing, an illegal macro, an unconnected supply or a 256x64 name |
| `mcr_part-check` | utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers of the placed partition |
| `mcr_part-equiv` | the placed partition netlist against the RTL |
| `mcr_part-early` | sign-off's early constraint and tap check on the placed partition |
| `top-early` | sign-off's early check on the top's synthesized netlist |

The last line of `make ci` counts the steps that passed and failed.

`make signoff` builds both levels from synthesis to GDS, runs each level's
whole sign-off, flat timing with its verdict, the project's own checks
(`make checks-part`, `make checks-top` with `CHECK_STAGE=final`), the
partition's whole-die DRC (`make check-drc-full-part`), the hand-off views
and their check. A step runs whenever the steps that make its
inputs passed, its log goes to `build/signoff_logs/`, and the run ends with
one line a level and fails when any step failed. `SIGNOFF_THREADS=N` sets
sign-off's cores and `SIGNOFF_FLAGS` passes options such as `--release` or
`--record` (the sign-off command takes them only in separate runs). It
takes about two and a half hours, most of it in the top's DRC. `make
checks-selftest` shows each own check failing on its bad input under
`tests/cases/`. `make check-drc-full-part` checks the whole routed partition
with the flow's DRC deck in 20 um tiles, `CHECK_DRC_THREADS` at a time: its
metal and via rules by default, or every rule but latch-up with `RULES=all`
(run 021). The cycle model of a partition's copy rate is `scripts/walk_rate.py`.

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
