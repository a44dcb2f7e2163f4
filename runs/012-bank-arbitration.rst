Bank arbitration and mutants of three draws
===========================================

The specification set no rule for walks that meet on one node bank, and the
partition's mutant run left one survivor there, bank 1's arbiter with
``request[11]`` stuck at 1, which had been taken to reorder walks only. The
rule now stands in the interface specification (section Node bank
arbitration), read from ``mcr_part_arbiter`` and ``mcr_part_bank``. A bank
grants a read in every cycle in which a walk or a node operation waits, and
never a walk that does not wait. Node operations go first, and waiting walks
are served round robin in context order from above the last grant, a place
that the bank keeps through idle cycles and node operations. A waiting walk
therefore waits at most 17 cycles (``WALK_CONTEXTS`` - 1) plus one per node
operation, and consecutive reads of a walk lie at most 4 + 17 = 21 cycles
apart. With k walks confined to one bank each is granted once in max(4, k)
cycles, so four walks keep the bank reading a node in every cycle, and all 18
contexts in one bank wait 14 cycles after each hop.

The survivor is not a grant to a walk that does not wait. The stuck bit sits
in the any-request term of the pointer update, not in the grant::

  note: survivor 6 (all): rtl/mcr_part_arbiter.sv:47: u_bank1.u_arbiter.request[11] stuck at 1
        in 'request != '0', in the logic of u_bank1.u_arbiter.priority_mask

The pointer then also moves in idle cycles, back to context 0. The bank
never idles and no rate is lost, and only the order after an idle cycle
changes, which the rule now fixes.

Checks in the banks run
-----------------------

Partition p walks in bank (p + r) % 4 in round r, so that each of the 32
bank arbiters of the top meets the checks, since the top's mutants are drawn
per instance. The walks of the new checks read a node in the last row of the
upper macro, whose row bits are all 1. The release (commit 38d847f) holds
the banks run of commit 223da1d:

==============================================  ====================  ==================================
check                                           expected              measured
==============================================  ====================  ==================================
six 12-copy walks in one bank, rate             1 copy per cycle      1.000 on all eight links
the same, copies of a walk apart                at most 21 cycles     6
eighteen 4-copy walks and a node read, four     at most 22 cycles     19
rounds, copies of a walk apart
a walk alone in the bank, joined by another     4, 5 and 4 cycles     as expected, every link and round
after an idle cycle, copy gaps of the first
40 walk records held while the FIFO wraps       no wrong copy         none
==============================================  ====================  ==================================

Each check was run on a copy of the RTL with one fault, kept outside the
repository, with that testbench:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault in the copy
     - banks run
   * - survivor 6, pointer moves in idle cycles (bank 1)
     - ``link 1, bank 1: copies 1 and 2 of a walk 4 cycles apart, expected 5``
   * - grant to context 11 when it does not wait, with no read (bank 1)
     - ``0.960 copies per cycle from one busy bank, expected 1``
   * - pointer set above the lowest request (all banks)
     - ``copies of a walk 50 cycles apart, more than the hop and the longest bank wait``
   * - context 8 granted with a lower one (bank 1)
     - ``link 1: 175 copies missing (0 unicast, 44 walks)``
   * - record 19 also written at tail 17
     - wrong handle on copy 0 of a walk
   * - row bit 3 lost for context 5 (bank 1)
     - copies that the model does not expect
   * - handle bit 20 lost in intake entry 10
     - ``handle effda4 ... expected handle fffda4``
   * - pointer moves during a node operation (bank 3)
     - passes

The last fault makes the walk that a node operation meets wait a whole round
more. A port shows that only when the walk is the oldest in its partition,
and the bench cannot choose the core cycle in which a node operation arrives
from the AHB port, so this fault stays open.

The banks run grew from 9,547 to about 14,000 core cycles, and the twelve
runs took 40 s at the partition's sign-off and 51 s at the top's in the
release run, against the 40 s that sign-off advises for gatesim and
mutants. A shorter banks run was drafted afterwards and is not in the
release.

Mutants
-------

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
draws depend on the RTL alone, which did not change, so each seed drew the
same mutants at every commit. On the release's testbench:

==========  ========  ===========  ===========  =================================================
level       draw      run          caught       survivors
==========  ========  ===========  ===========  =================================================
partition   default   016          30 and 20    none
partition   seed 1    own          28 and 19    0 (reset term of a walk record's clock gate),
                                                24 (node read decode, ``pin_op == 3'd3`` stuck at
                                                1), 100 (reset value of the fence delay, bit 2)
partition   seed 2    own          30 and 18    96 (reset term of a ring slot's clock gate),
                                                102 (node read decode, ``pin_op == 3'd2`` stuck
                                                at 1)
top         default   016          30 and 18    90 and 92 (reset terms of clock gates over an
                                                intake result and a walk record)
top         seed 1    own          29 and 17    5 (dispatcher's unicast pop inverted), 102 (a
                                                bank arbiter's hold term), 103 (AHB guard done),
                                                104 (an egress clock gate's enable stuck at 1)
top         seed 2    own          27 and 15    5 (a fence target bit), 18 and 102 (egress
                                                arbiter's turn and grant terms), 19 (reset value
                                                of the unicast free count), 95, 98, 99 and 103
                                                (reset terms of clock gates)
==========  ========  ===========  ===========  =================================================

The seed runs ("own") were ``signoff run signoff/NAME.toml --only mutants
--seed N`` on the release's clean checkout, each with its own ``--out``.
Every level and draw meets both bars. The top's seed 2, which missed the
bar on an earlier testbench, now catches 27 of 30. The egress arbiter's
survivors of that draw (a turn stuck at multicast, a grant that ignores
whether its own source waits, a free count's reset value) and the top's
seed 1 survivors were not analysed, and no test was written for them. The
reset term of a clock gate whose
registers take no reset changes nothing that a port shows, since those
registers are written before they are read. The node read decode
(``read_op``) only opens the clock of the read data register, so with
either term stuck at 1 that register can also take a word that no read
asked for, and the bus shows the register only after a read, which takes it
again. With
bit 2 of its reset value inverted, the fence delay starts a fence by itself
four cycles after reset, which ends at once with nothing counted; no port
was found to show it. Tests for these three were not written.


Runs on earlier commits of the testbench, each ``signoff run
signoff/NAME.toml --only mutants`` with its own ``--out``, found the
survivors below; those of the default draw and of seed 2 led to the checks
above:

==========  ========  ===========  ===========  =================================================
level       draw      commit       caught       survivors
==========  ========  ===========  ===========  =================================================
partition   default   47a3321      29 and 20    6 (pointer update in idle cycles)
partition   seed 1    953babf      28 and 19    0 (clock gate reset term), 24 (node read decode),
                                                100 (reset value of the fence delay)
partition   seed 2    953babf      28 and 18    2 (double grant of context 8), 11 (record 19)
top         seed 1    953babf      29 and 17    5 (unicast pop), 102 (arbiter hold term),
                                                103 (AHB guard), 104 (egress clock gate enable)
top         seed 2    c452281      25 and 15    0 (row bit of one context), 11 (handle bit 20),
                                                5, 18, 19 and five in control logic
==========  ========  ===========  ===========  =================================================

The commits are those of the branch when each run ended, and the working
tree may have held later edits. The top's seed 2 on c452281 missed the bar
for all modules (25 of 30).

After the release
-----------------

The banks run was shortened after the release, on its own branch (commits
d1d843a to fc1b06f, merged with the release as 916d031). The crowded rounds
use 3-copy walks, which hold every context of a bank with ring slots to
spare, and send their node reads in the first round only. The six-walk
group shares the group word of group 516, and the six-walk phase sends 24
walks instead of 16. The order check after an idle cycle now sees copy gaps
of 4 and 5 cycles.

Three shorter versions were tried and dropped on the way:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change tried
     - what it missed
   * - 12 walks in the six-walk phase
     - the grant to a walk that does not wait gave 1.000 copies per cycle,
       since the measured middle of the stream still drained copies read
       while the ring filled (0.960 with 16 walks, 0.900 with 24)
   * - 100 walks and a shorter hold in the record test
     - record 19 written out of turn, since the FIFO no longer passed every
       record while all were taken
   * - the bank 0 burst left out
     - partition mutant 25 of the default draw, a next-pointer bit of
       context 14 taken from bank 3's read data, since the crowded node
       points to itself with every row bit at 1

============================================  ==============  ==============
figure                                        release         after
============================================  ==============  ==============
banks run, core cycles                        about 14,000    13,684
six-walk rate on the idle-grant fault         0.960           0.900
all twelve runs, partition and top, seconds   40 and 51       44 and 43
============================================  ==============  ==============

The six mutant runs of the table above were repeated on fc1b06f, before the
merge, and gave the same counts and survivors at every level and draw. On
the merge, the default draws gave 30 of 30 and 20 of 20 in the partition,
where mutants 6 and 25 fail the banks run, and 30 of 30 and 18 of 20 at
the top, with the same two clock gate reset terms left (90 and 92).

The bench time stays above 40 s because every run of the merged testbench
is slower, not only the banks run. Back to back, the merged binary took
1.71 s against 1.30 s for the mix run and 3.54 s against 2.93 s for the
parity run, which the branch did not change. The testbench's inputs change
0.1 ns after the edge since run 011, which adds a fifth to a third to each
run. Before the merge the twelve runs took 31.6 s and 34.9 s.

Not run
-------

Gate-level simulation and equivalence were run only in the release's
sign-off. The longest wait of 17 cycles was not reached at the ports: it
needs walks from three other banks to arrive in context order, and the runs
reach 19-cycle gaps between copies at most. The rule was read from the RTL,
not from the plan, which names only programming first and round robin.
Seeds 1 and 2 were not repeated on the merge, nor gate-level simulation and
coverage.
