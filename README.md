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

The picture shows the routed top level of run 033 (`make mcr_top-final`,
drawn by `scripts/readme_picture.tcl`): two rows of four partitions around the spine,
which carries the broadcast and the copy returns, ingress on the west edge,
egress links on the east edge and the AHB port on the south edge, with the
egress logic at the east end.

Targets and results
-------------------

Every figure comes from run 033, which rebuilt both levels with the top's
input cells at their pins and signed them off with recorded figures: `make
signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12` on a clean clone of
commit 65d2f6b with an empty `build/`, which ended with exit status 0
([runs/033-pin-cells.rst](runs/033-pin-cells.rst)). It wrote
`runs/signoff.csv`. The partition's figures equal run 030's. Later commits
change only documents, `runs/` and the comment at the head of
`flow/mcr_top/pin_buffers.tcl`. `make signoff` with no options then ran on
a clean clone of commit 8da58d2 and ended with exit status 0, with the same
figures and the record check passing at both levels. Hold cells and clock figures come from `make
clock-report` on the same build. Bench figures come from the runs of the
testbench named in the row, which that sign-off ran. SS is 0.63 V and 100 C, FF 0.77 V and 0 C.

| target | limit | partition (`mcr_part`) | top (`mcr_top`) |
|---|---|---|---|
| setup, core_clk, func, SS, 5% OCV | met; release 1.1: +45 ps at the top | +112.1 ps | +61.2 ps |
| setup, shift mode (100 MHz), SS | met | +3.668 ns | +1.838 ns |
| hold, SS and FF | met; release 1.1: +10 ps at each level | +42.8 ps SS, +16.1 ps FF | +44.3 ps SS, +10.6 ps FF |
| flat timing, both levels | met; release 1.1: +40 ps setup, +5 ps hold | | setup +46.7 ps SS, hold +5.145 ps FF, in both modes |
| cells added for hold, all stages | release 1.1: half of 5,194 (partition), 3,000 (top) | 784 | 1,095 |
| SLVT share of cells | at most 35% | 8.8% of 28,877 placed cells | 0% of 32,009 |
| static IR drop | 0.8% partition, 2.2% top | 0.21% | 1.98% |
| hop latency, uncontended | at most 4 cycles | 4 cycles (bench run `hop`) | same run |
| copy rate, sustained workload | at least 0.9 copies per cycle per partition | 0.998 (bench run `workload`) | same run |
| copy rate, one 16-copy list followed by 15, 30, 40, 56 or 80 1-copy lists | at least 0.9 | 1.000 for each (bench run `mix`) | same run |
| copy rate, walks confined to one bank | 1 copy per cycle from four walks on | 1.000 (bench run `banks`, run 012) | same run |
| copy rate, 24- and 63-copy lists | reported | 0.72 and 0.288 (bench run `long`) | same run |
| 256x64 instances | none | none in netlist, DEF and GDS | none in netlist, DEF and GDS |
| synthesized cells | at most 44,000 / 30,000 | 22,945 | 23,898 of its own |
| block | about 191,000 cells, 96 macros | | 207,422 logic cells as sign-off counts them (8 x 22,941 + 23,894), 96 macros |
| outline | 52% at the start, top about 2:1 | 122.688 x 133.92 um, made at 52% and frozen; 54.8% at the floorplan with the walk records added after the freeze | 626 x 312.12 um, channels 9.936 um |
| mutants caught (default draw) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 30 of 30, 18 of 20 |
| DRC markers judged | none | 0 (37 of 182 windows); own whole-die check of the metal and via rules: 0 judged | 0 (404 of 2,016 windows); own check of the metal and via rules outside the partitions' interiors: 0 judged |
| sign-off verdict | SIGNOFF PASS | PASS (28 checks, with `--record`) | PASS (29 checks, with `--record`) |

All timing is with extracted parasitics and propagated clocks on the routed
databases. The macro has a typical-only view, so its timing and power, and
the IR figures, are estimates. Every target of release 1.1 is met on this
layout, flat hold at FF by 0.145 ps.

Walk records
------------

The partition's walk record FIFO has one record for each ring slot (72, from
40), and the fence counts walks in 7 bits (from 6). With 40 records the
testbench's `mix` run fell to 0.778 copies per cycle at both levels when one
16-copy list was followed by 40 1-copy lists, because the short walks behind
the long one took every record and stopped dispatch (design plan, section
Walk contexts). The change adds 1,976 synthesized cells to each partition,
which now fills its frozen outline to 54.8% at the floorplan. Both levels
were laid out again and signed off with recorded figures (run 030). This is
the last change under `rtl/`. No release run has been made of it or of run
033's layout, and the port tables of the integration notes describe release
1.1.

| figure | partition, release 1.1 | partition, run 030 | top, release 1.1 | top, run 030 |
|---|---|---|---|---|
| copy rate, one 16-copy list and 40 / 56 / 80 1-copy lists | 0.778 / 0.818 / 0.857 | 1.000 / 1.000 / 1.000 | same | same |
| synthesized cells | 20,969 | 22,945 | 23,245 | 23,898 |
| utilization at the floorplan | 52.0% | 54.8% | | |
| placed cells (sign-off's count) | 24,797 | 28,877 | 31,456 | 32,009 |
| cell area | 4,559 um² | 5,174 um² | 6,406 um² | 6,412 um² |
| cells added for hold | 827 | 784 | 1,636 | 1,095 |
| power | 23.31 mW | 23.57 mW | 192.60 mW | 194.75 mW |
| setup at SS / hold at FF, sign-off | +84.3 / +17.8 ps | +112.1 / +16.1 ps | +57.5 / +19.8 ps | +63.3 / +9.1 ps |
| flat setup at SS / hold at FF | | | +37.6 / +4.1 ps | +50.8 / +4.985 ps |
| core_clk skew of the top's registers at SS, 1st to 99th percentile | | | 37.1 ps | 20.8 ps |

Input pins
----------

The first cell behind each of the top's data inputs, a port buffer or a
hold delay cell on the port's net, stands at the input's pin. After the
repair at global route, the top's flow moves to its pin every such cell
that lies more than 15 um away (`flow/mcr_top/pin_buffers.tcl`; design
plan, section Floorplan): 46 cells in run 033, from 18.5 to 82.7 um away.
The hand-off's timing view carries an input's net as the pin's capacitance
and the database as extracted RC, so that with short nets the two agree:
the hand-off check finds every port within 1.0 ps, against 3.0 ps allowed.
The move adds no cell. A moved hold delay cell drives the long wire itself,
which costs its port setup at SS: in the top's own timing `egr_credit[0]`
has 120.9 ps (47.0 ps less than unmoved) and `ing_desc[25]` 62.2 ps (43.2
ps less). A new buffer at each pin instead would cost the ingress valid
input 42 ps and leave flat setup at +43.0 ps (run 033). The top without
the move (run 030) and with it (run 033):

| figure | top, run 030 | top, run 033 |
|---|---|---|
| hand-off check, largest difference between view and database | 4.282 ps at `egr_credit[1]`, FAIL | 1.006 ps at `egr_data[275]`, PASS |
| `make signoff` exit status | 2 | 0 |
| setup at SS / hold at FF, sign-off | +63.3 / +9.1 ps | +61.2 / +10.6 ps |
| flat setup at SS / hold at FF | +50.8 / +4.985 ps | +46.7 / +5.145 ps |
| final global route, tracks over the adjusted capacity | 2 | 0 |
| power | 194.75 mW | 194.76 mW |
| wire length | 618,897 um | 619,239 um |
| core_clk skew of the top's registers at SS, 1st to 99th percentile | 20.8 ps | 22.3 ps |

Release 1.1
-----------

Release 1.1 is commit 817f747. Its release run, run 029, is `make signoff
SIGNOFF_FLAGS=--release SIGNOFF_THREADS=12` on a clean clone with an empty
`build/`: SIGNOFF PASS at both levels with the release bars and nothing
pending (`mcr_part` 29 checks, `mcr_top` 30 checks, the record check
included), flat timing met in both modes at SS and FF, every own check and
the partition's whole-die DRC passing and the hand-off written, in 111
minutes. The run ended with exit status 2, because the hand-off check of
the timing views fails on one port by 0.8 ps (open below). On the same
build, `make check-drc-top-area` then found 0 judged markers over the top
outside the partitions' interiors. The release designs the clock
distribution from the floorplan and meets hold at its cause (design plan,
section Clock distribution; runs 024 to 027).

Changes since release 1.0 (commit 38d847f, run 016):

- Timing repair on the routed wires of both levels (run 020), now with the
  cell list of the other hold repair stages.
- Scan chains follow the clock tree. After the tree is built, each chain is
  ordered depth first over the tree's leaves, with its ends at its scan
  ports, so that chain neighbours share a leaf and the common clock path
  leaves a shift path its natural hold slack (run 025).
- Repair margins per stage, each the sign-off target plus the measured gap
  between the stage's wire model and sign-off's extraction, in place of
  20 ps at every stage (run 025, design plan).
- The hold delay cells HB1xp67 to HB4xp67 are free at every stage that
  repairs hold and barred at placement.
- A tap of buffers at each partition's clock pin, sized from the partition's
  own register latency, so that the partitions' registers are clocked with
  the top's (run 027).
- The partition's setup target is +52 ps, because flat timing reads its own
  paths about 12 ps worse than the partition alone.
- DRC of the top outside the partitions (`make check-drc-top-area`, run
  026), the stage and clock report (`make clock-report`, run 024) and the
  hold cause analysis (`make hold-causes`, run 025).

Before and after, from sign-off's figures (power on the workload run) of runs
022 and 029 and from `make clock-report` on their builds:

| figure | partition, run 022 | partition, release 1.1 | top, run 022 | top, release 1.1 |
|---|---|---|---|---|
| cells added for hold | 5,194 | 827 | 15,556 | 1,636 |
| placed cells (sign-off's count) | 28,537 | 24,797 | 46,077 | 31,456 |
| cell area | 4,809 um² | 4,559 um² | 7,470 um² | 6,406 um² |
| power | 23.28 mW | 23.31 mW | 192.75 mW | 192.60 mW |
| core_clk register mean latency, SS / FF | 283 / 157 ps | 348 / 187 ps | 524 / 312 ps | 556 / 329 ps |
| setup at SS / hold at FF, sign-off | +61.3 / +20.6 ps | +84.3 / +17.8 ps | +26.4 / +21.8 ps | +57.5 ps / +19.8 ps |
| flat setup at SS / hold at FF | | | +21.8 / +19.9 ps | +37.6 / +4.1 ps |

Status
------

Closed:

- `make signoff` on a clean clone ends with exit status 0: both levels
  SIGNOFF PASS with recorded figures, flat timing, every own check, the
  partition's whole-die DRC, the hand-off views and their check all passing
  (run 033: with `--record` on commit 65d2f6b in 51 minutes, and with no
  options on commit 8da58d2 in 93 minutes). Every input's first cell stands at
  its pin, so that every port of the timing views lies within 1.0 ps of the
  database, against 3.0 ps allowed.
- Every target of release 1.1 is met on run 033's layout: the top's hold at
  FF is +10.6 ps in sign-off (target +10; +9.1 ps on run 030's layout) and
  flat hold at FF +5.145 ps (target +5; +4.985 ps), on `hresetn` to
  `ahb_hreadyout`, whose hold demand follows hclk's latency (design review,
  finding C6).
- The copy rate with mixed list lengths holds when many short lists follow
  a long one: with a walk record for each ring slot the `mix` run gives
  1.000 copies per cycle at both levels for one 16-copy list followed by
  15, 30, 40, 56 or 80 1-copy lists (0.778 to 0.857 before). Both levels
  were rebuilt and signed off with recorded figures, flat timing met in both
  modes, every own check and the partition's whole-die DRC passing (run 030,
  commit 8e50c8a).
- Both levels of release 1.1 were signed off by one uninterrupted `make
  signoff` from a clean clone with the release bars (run 029, commit
  817f747), every figure equal to those recorded in `runs/signoff.csv` by
  run 028, flat timing met in both modes at SS and FF, and every own check
  and the partition's whole-die DRC passing. Release 1.0 (run 016, commit
  38d847f) was the last such run before.
- Hold is met at its cause. Chain neighbours share a clock leaf, the margins
  follow the measured gaps, and the delay cells are free wherever hold is
  repaired: the top adds 1,095 hold cells in all stages in run 033 (1,636 in
  release 1.1, 15,556 in run 022, target at most 3,000) and the partition 784
  (827 and 5,194, target at most 2,597).
- The top's setup at SS is +61.2 ps in sign-off in run 033 (+63.3 ps in
  run 030, +57.5 ps in release 1.1, +26.4 ps in run 022, target +45 ps), and
  flat setup at SS +46.7 ps (+50.8 ps in run 030, +37.6 ps in release 1.1,
  target +40 ps).
- The routed repair's cell list is decided: the hold delay cells are free at
  every stage that repairs hold and barred at placement, with the reason in
  the flow's settings (`flow/common/cells.mk`) and the design plan.
- The clock distribution is specified (design plan, section Clock
  distribution) and built by the flow's tree scripts: the builder's tree from
  each clock port, the partition taps (`flow/mcr_top/partition_taps.tcl`)
  and the chain order (`flow/common/scan_order.tcl`). Its review's six
  findings (design review, C1 to C6) each have a fix and a run.
- DRC of the top outside the partitions: `make check-drc-top-area` runs the
  flow's deck on every 20 um tile of the top that is not inside a
  partition's interior, and the top's own layers above M6 over the
  interiors. It fails on faults in a channel, across a partition's edge and
  over an interior, and on a layout without the partition (run 026). On
  release 1.1's top it found 0 judged markers in 322 full tiles and 190
  interior tiles (463,643 stock markers), in 87 minutes at 14 processes
  (run 029), on run 030's top 0 judged markers in the same tiles
  (470,112 stock markers), in 83 minutes at 13 processes, and on run 033's
  top 0 judged markers (468,397 stock markers), in 40 minutes at 14
  processes.
- Whole-die DRC of the partition: `scripts/drc_full.py` runs the flow's deck
  over every window of the die in 20 um tiles as processes side by side, and
  fails on every marker outside the stock rule classes. `make signoff` runs
  its metal and via rules (0 judged markers on run 033's layout), and every rule but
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
- The hand-off views and their check (runs 015 and 033), and the
  integration notes with ports by edge, supplies, clocks, scan, memory map
  and views.
- The top's 570 supply points are generated by `scripts/bump_points.py` from
  the bump array, checked in CI against it and against the M9 straps.
  `.ci/run` installs the Debian packages that CI needs.
- The second review's five cases (design review, findings R10 to R14) each
  have a directed testbench check, and the two that failed on the design
  were fixed before this release (walk records, the first `ing_credit` 8
  cycles after reset).
- RTL freeze was declared at commit 17e34bb with the partition outline (die
  122.688 x 133.92 um, core 118.368 x 130.14 um at (2.16, 2.16)). Four RTL
  changes followed, three for the review findings R12 and R14 and the last,
  at commit 6a75e39, for the `mix` run's many short lists behind a long one
  (walk records), and none since.


Open, with the reason each stays:

- Flat hold at FF is met by 0.145 ps on run 033's layout (+5.145 ps
  against the release's +5 ps), on the bus reset's port to port path from
  `hresetn` to `ahb_hreadyout`, and was missed by 0.015 ps on run 030's.
  The bus reset's paths start and end at ports whose budgets count from
  hclk's mean, so 10% of hclk's latency is their hold demand, and their
  setup leaves no room for delay cells; the AHB slave lies about 250 um from
  its pins (design review, finding C6), and a fence near the pins was not
  tried. Any layout change that lengthens hclk's tree can miss it again.
- A clock budget of the design plan is exceeded: at SS the partitions'
  registers stand 9.0 to 20.2 ps after the top's in flat timing against
  20 ps, `u_part0` over it and `u_part4` at 20.0 ps (at FF from 1.6 ps
  before to 7.8 ps after; run 033, 8.9 to 21.5 ps and two over it in run
  030). The top registers' skew at SS (1st to 99th percentile) is 22.3 ps,
  within its 35 ps (20.8 ps in run 030, 37.1 ps in release 1.1).
- The partition fills its frozen outline to 54.8% at the floorplan, above
  the 52% at which the outline was made, since the walk records came after
  the freeze; the block holds 207,422 logic cells against the plan's
  estimate of about 191,000. The floorplan check holds the partition to
  54.8% (`PART_FLOORPLAN_UTILIZATION`).
- The partition's setup target of +52 ps costs setup repair cells: 4,456
  buffers added for setup and design in the partition in runs 030 and 033 (3,965 in
  release 1.1, 2,288 in run 022).
- DRC of the top outside the partitions is a make target of its own, run
  after the sign-off runs on their builds (runs 029, 030 and 033), not a step of
  `make signoff`, which it would lengthen by about 90 minutes. It ran the
  metal and via rules only; every rule but latch-up was not run on the top.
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
- The twelve bench runs took 29 s at the partition's sign-off and 36 s
  at the top's in run 033, but 64 s and 61 s in run 030 with the same
  bench, above the 40 s that sign-off advises for gatesim and mutants; the
  machine's speed decides which side of it they fall. The banks run grew to about 19,000 core cycles with the
  checks of runs 012 and 017, and the checks of run 017 add about 3.5 s in
  all. Shorter banks runs missed faults and were not kept (run 012).
- The top's spine lies at the router's adjusted capacity. On run 033's
  layout the final global route ends with no edge over it; on run 030's it
  ended with 2 gcell edges, each one track over, with the tightest area on
  the spine's south edge at (521.0, 136.8) um, where the router reports free
  tracks, and the detailed route ended with 0 violations.
  On release 1.1's layout (run 029) there were 10 such edges in the spine
  between x = 374 and 417 um, and on release 1.0's the edge lay where the
  spine meets the east column (run 013). The edges were not analysed
  further, and widening the spine was not tried.
- The kit has one set of RC rules, so one SPEF serves every corner and the
  hand-off has no maximum or minimum RC view. The timing views lose the
  credit of a port's shared clock path and the partitions' own derate
  (run 015).
- The walk record FIFO has 72 entries under a 7-bit read pointer. Pointer
  values of 72 and above never occur, and synthesis and the equivalence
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

Release 1.0
-----------

Release 1.0 is commit 38d847f, signed off by run 016 with the release bars
(`mcr_part` 29 checks, `mcr_top` 30 checks), flat timing met in both modes,
every own check passing and the hand-off written and checked, in 123
minutes. Release 1.1 replaces its hand-off.

The hand-off is built by `make signoff`, or by `make handoff` once both
levels are laid out (`make mcr_part-final mcr_part-views mcr_top-final`).
It writes each level's GDS, database and DEF, LEF, Liberty at SS, TT and FF,
netlist with and without supply pins, SPEF, SDC for each mode and corner,
and a manifest with checksums under `build/handoff/LEVEL/`. `make
handoff-check` reads the SDC alone and the timing views back against the
database and sign-off (run 015). The views, their corners and their limits
are described in the integration notes ([doc/integration.rst](doc/integration.rst)).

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
took 51 minutes in run 033 with `SIGNOFF_THREADS=12`, 93 minutes with the
default of 6, and 114 minutes in run 030, most of it in the top's sign-off. `make
checks-selftest` shows each own check failing on its bad input under
`tests/cases/`. `make check-drc-full-part` checks the whole routed partition
with the flow's DRC deck in 20 um tiles, `CHECK_DRC_THREADS` at a time: its
metal and via rules by default, or every rule but latch-up with `RULES=all`
(run 021). `make check-drc-top-area` runs the same deck on the top outside
its partitions (runs 026 and 029); it takes about 19 processor-hours (87
minutes at 14 processes) and is not part of `make signoff`. `make clock-report` lists the cells that each stage added
and the clock arrival by register group at SS and FF (run 024), and `make
hold-causes` sorts the endpoints near their hold limit by clock branch (run
025). `scripts/parasitic_gap.tcl` measures each stage's wire model against
sign-off's extraction, which sets the repair margins. The cycle model of a
partition's copy rate is `scripts/walk_rate.py`.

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
