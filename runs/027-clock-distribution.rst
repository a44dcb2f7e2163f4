Clock distribution and hold repair, trials towards release 1.1
==============================================================

Run 025 found that almost all of run 022's hold cells sat on scan hops
between registers on different leaves of the clock tree, and that most of
them were asked for only by the repair's 20 ps margin. The trials below
changed one part of the distribution or the repair at a time. Each built both
levels from synthesis with the flow of its commit on the design branch, read
flat timing with ``make mcr_top-flat-verdict`` and, where given, sign-off's
slack check alone (``signoff run ... --only slack`` with its own ``--out``).
Hold cells are the instances named ``hold*`` in the final database.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 10 13 13 14

   * - Trial
     - Change
     - Top hold cells
     - Partition hold cells
     - Top sign-off setup / hold (ps)
     - Partition sign-off setup / hold (ps)
     - Flat setup / hold (ps)
   * - run 022
     - release candidate before this work
     - 15,556
     - 5,194
     - +26.4 / +21.8
     - +61.3 / +20.6
     - +21.8 / +19.9
   * - 1
     - scan chains ordered along the tree, hold delay cells free at every
       stage, margins from the measured gaps
     - 1,230
     - 750
     - not run
     - +65.0 / +18.0
     - +21.2 / +4.8
   * - 2
     - chain ends kept at the scan ports; the builder given BUFx16f and
       BUFx24, a BUFx24 root and a 50 ps slew aim
     - 721
     - 583
     - not run
     - not run
     - +40.5 / -2.5
   * - 3
     - the builder's settings of trial 1 again, top routed setup margin 50
     - not counted
     - 583
     - +83.1 / +2.8
     - not run
     - +40.5 / -8.4
   * - 4
     - delay cells barred at placement; pin latencies built as skew, -12 ps
       at the link inputs' registers and +6 ps at the partition pins
     - 1,824
     - 583
     - +41.7 / +19.3
     - +45.8 / +16.6
     - +34.2 / +6.0
   * - 5
     - pin latencies dropped, partition setup target +52 ps, routed hold
       margins 16 ps (top) and 15 ps (partition)
     - 1,689
     - 685
     - +73.3 / +12.8
     - +81.4 / +14.9
     - +58.7 / -1.1
   * - 6
     - taps at the partition pins
     - 1,598
     - 685
     - +78.0 / +11.2
     - as trial 5
     - +60.7 / +7.2
   * - 7
     - the partition's two scan-out buffers marked dont-touch
     - 1,471
     - 878
     - +49.5 / +10.7
     - failed, see below
     - +32.2 / +8.3
   * - 8
     - 7 with the partition's tree built from the top's LVT buffers
     - not counted
     - not counted
     - not run
     - not run
     - +50.3 / +2.3
   * - 9
     - 6 with the partition's repairs keeping every buffer
     - 1,481
     - 568
     - not run
     - failed, see below
     - +44.7 / +5.4
   * - 10
     - 6 with the chain reorder's tail found again
     - see run 028
     - see run 028
     - see run 028
     - see run 028
     - see run 028

The chain order did most of the work: in trial 1 a partition chain changed
leaves about 165 times instead of about 2,000, and the partition's hold cells
fell from 5,194 to 750. The chain ends moved to the scan ports in trial 2
after trial 1's flat timing ran its worst setup path (+21.2 ps) from the last
register of a partition chain, which the order had left across the
partition, to ``scan_out[15]``.

Trial 2's slew aim of 50 ps shortened the builder's own estimate of the top's
tree by 50 ps at SS, but the routed tree came out 20 ps later at FF (top
register mean 328.9 ps against 308.3 ps). In trials 1 to 3 the ingress inputs
were the worst hold paths in flat timing. Their repair was held back by the
setup margins, and flat timing read them about 12 ps worse than sign-off,
whose port budgets count from a mean over the top's registers alone. Trial 4
asked the builder for skew instead, as the design review's findings C1 to C3
show: the whole tree moved later (FF top register mean 325.6 ps against
304.3 ps, SS all registers 553.1 ps against 509.7 ps), which cost setup at
both levels. Trial 4's partition also showed that flat timing reads the
partition's own paths about 12 ps worse in setup than the partition alone
(+34.2 ps against +45.8 ps), which set trial 5's partition target.

Trial 5's higher setup target made the partition's own tree longer (its
view's clock tree path at FF rose from 124 to 149 ps to 155 to 179 ps), and
the builder, which balances a partition pin to the latest register of the
view, then left the partition's registers 20 ps ahead of the top's at FF
(flat means 342.8 ps against 363.0 ps). Flat timing's mean fell below the
top's, and the ingress hold read -1.1 ps flat against +12.8 ps in sign-off.
Trial 6 puts a tap of buffers in front of each partition pin, sized from the
partition's own register latency (179.4 ps at FF and 335.1 ps at SS, written
with its views), which brought the flat means within 5 ps (358.0 ps over all
registers, 363.1 ps over the top's) and flat hold to +7.2 ps.

Trial 6 failed sign-off's port buffer check on the partition's scan outputs,
and its netlist failed the structure and equivalence checks, which were only
run later. The chain reorder compared a port's name with a Tcl list, which
quotes a bus bit's brackets, so it missed the scan-out buffer at the chain's
end and moved the scan-out port itself onto the new last register's output.
The port then had two drivers, and the repairs removed the idle scan-out
buffer. Trials 7 and 9 treated the symptom, a dont-touch mark on the buffers
and buffer removal turned off in the repairs, and failed the same checks:
trial 7 with a loop through ``scan_out_buffer_0`` as well. Trial 10 finds the
buffer and is the design of release 1.1.

Trial 7's partition had also come out with another repair, and the
partitions' registers stood 18 ps after the top's at SS (flat means 626.8 ps
against 609.1 ps), so the ingress inputs read +32.2 ps of setup flat against
+49.5 ps in sign-off. The taps are sized on the tree stage's estimate, and a
buffer's delay grows from FF to SS by more than the gap that it closes, so no
tap size brings a partition to the top's mean at both corners.

Trial 8 gave the partition's tree the top's LVT buffers, whose latency scales
from FF to SS as the top's does (the partition's mean rose from 153.4 ps at
FF to 260.9 ps at SS, against 182.9 ps and 343.1 ps with the kit's RVT
buffers). Flat setup reached +50.3 ps, but the builder then gave hclk eight
levels instead of six (184 ps at FF against 148 ps), and the bus reset's port
to port paths to ``ahb_hreadyout`` and ``ahb_hresp`` fell to +2.3 ps of hold.
Those paths start and end at ports whose budgets count from hclk's mean, so
10% of hclk's latency is their hold demand, and their setup at SS (+52.5 ps)
leaves no room for delay cells. Trial 8 was not kept.

Trial 10 is built at the thread counts of ``make signoff``. Trial 6's top,
built at eight threads and again at the default four, gave an identical DEF
and GDS files that are equal by a layout comparison in KLayout.

Tree-stage trials that did not reach a layout:

- Own tap nets with the builder below them (``clock_tree_synthesis -clk_nets
  core_clk``): 201 buffers, the nets behind the 172 clock gates left unbuilt,
  and 1,354 ps of slew at gated registers.
- A hand-built hclk tree (four repeaters over 246 um, a hub, a balance buffer
  for the 62 free registers, leaves of 24 registers): 300 ps at SS to the free
  registers and 365 ps to the gated ones, against the builder's 282 ps. The
  three ICGx1 gates drive their leaves too slowly.

Not checked here: the trials were judged by flat timing and sign-off's slack
check only, with two exceptions: sign-off's clocks and electrical checks
passed on trial 6's top, and every check but DRC ran on the partitions of
trials 7 and 9, which failed as above. Trial 10's sign-off is runs 028 and
029.
