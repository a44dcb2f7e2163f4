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
upper macro, whose row bits are all 1, and which points to itself. That node
hides a next-pointer bit forced to 1, so the earlier burst of 4-copy and
3-copy walks in bank 0, whose four nodes have next pointers with low bits,
stays in the run. Without it a step of context 14 that takes a next-pointer
bit from bank 3's read data survived the partition's default draw.

.. list-table::
   :header-rows: 1
   :widths: 50 22 28

   * - check
     - expected
     - measured
   * - six 12-copy walks in one bank, rate
     - 1 copy per cycle
     - 1.000 on all eight links
   * - the same, copies of a walk apart
     - at most 21 cycles
     - 6
   * - eighteen 3-copy walks in one bank, four rounds, one node read per
       partition in the first, copies of a walk apart
     - at most 22 cycles
     - 19
   * - a walk alone in the bank, joined by another after an idle cycle,
       copy gaps of the first
     - 4 and 5 cycles
     - as expected, every link and round
   * - 40 walk records held while the FIFO wraps
     - no wrong copy
     - none

Each check was run on a copy of the RTL with one fault, kept outside the
repository, with the testbench of commit 43860a1. The record fault was run
again at commit fa12248, whose record test sends 120 walks instead of 100,
after it had passed with 100. The final testbench (commit fc1b06f) differs
from fa12248 only by the bank 0 burst:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault in the copy
     - banks run
   * - survivor 6, pointer moves in idle cycles (bank 1)
     - ``link 1, bank 1: copies 1 and 2 of a walk 4 cycles apart, expected 5``
   * - grant to context 11 when it does not wait, with no read (bank 1)
     - ``0.900 copies per cycle from one busy bank, expected 1``
   * - pointer set above the lowest request (all banks)
     - ``copies of a walk 50 cycles apart, more than the hop and the longest
       bank wait``
   * - context 8 granted with a lower one (bank 1)
     - ``link 1: 104 copies missing (0 unicast, 35 walks)``
   * - record 19 also written at tail 17
     - wrong handle on a copy (``handle fffd91 ... expected handle 248``)
   * - row bit 3 lost for context 5 (bank 1)
     - copies that the model does not expect
   * - handle bit 20 lost in intake entry 10
     - ``handle effde4 ... expected handle fffde4``
   * - pointer moves during a node operation (bank 3)
     - passes

The last fault makes the walk that a node operation meets wait a whole round
more. A port shows that only when the walk is the oldest in its partition,
and the bench cannot choose the core cycle in which a node operation arrives
from the AHB port, so this fault stays open. With 12 instead of 24 walks in
the six-walk phase the measured middle of the stream still drained copies
read while the ring filled, and the second fault gave 1.000.

Mutants
-------

Every run below was ``signoff run signoff/NAME.toml --only mutants -j 2``
with its own ``--out``, on commit fc1b06f, which holds the merge of main
(1875970). The bars are 26 of 30 over all modules and 14 of 20 in control
logic. The draws depend on the RTL alone, which did not change, so each seed
drew the same mutants at every commit.

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 10 58

   * - level
     - draw
     - all
     - control
     - survivors (number, place, change)
   * - partition
     - default
     - 30 of 30
     - 20 of 20
     - none. Mutant 6, the earlier survivor, fails the banks run in all
       four rounds (``link 1, bank 1: copies 1 and 2 of a walk 4 cycles
       apart, expected 5``)
   * - partition
     - seed 1
     - 28 of 30
     - 19 of 20
     - 0, ``u_walk.g_record[19].u_record_gate``, reset term of the clock gate
       stuck at 0. 24, ``u_prog.read_op``, ``pin_op == 3'd3`` stuck at 1.
       100 (control), ``u_prog.fence_delay``, reset value 4 instead of 0
   * - partition
     - seed 2
     - 30 of 30
     - 18 of 20
     - 96 (control), ``u_ring.g_slot[37].u_gate``, reset term stuck at 0.
       102 (control), ``u_prog.read_op``, ``pin_op == 3'd2`` stuck at 1
   * - top
     - default
     - 30 of 30
     - 18 of 20
     - 90, ``u_part4.u_intake.g_entry[4].u_result_gate``, reset term stuck
       at 0. 92, ``u_part1.u_walk.g_record[25].u_record_gate``, reset term
       stuck at 0
   * - top
     - seed 1
     - 29 of 30
     - 17 of 20
     - 5, ``u_dispatch.unicast_pop[7]``, ``pop & ~head_multicast`` inverted.
       102 (control), ``u_part5.u_bank3.u_arbiter.priority_mask``, ``!hold``
       stuck at 1. 103 (control), ``u_ahb.guard_done`` stuck at 1. 104
       (control), ``u_egress6.u_east_gate``, enable stuck at 1
   * - top
     - seed 2
     - 27 of 30
     - 15 of 20
     - 5, ``u_part0.u_prog.fence_target[2]`` stuck at 1 after loading. 18,
       ``u_egress3.u_arbiter.other_weight``, its select stuck at 0. 19,
       ``u_unicast.freed[6]``, reset value 1. 95, 98, 99 (control), reset
       terms of the gates of ``u_egress5.u_copy_buffer.g_entry[6]``,
       ``u_part3.u_ring.g_slot[42]`` and ``u_part2.u_walk.g_record[5]``
       stuck. 102 (control), ``u_egress4.u_arbiter.granted``,
       ``own_waiting`` stuck at 1 in its count. 103 (control),
       ``u_egress7.u_arbiter.multicast_turn``, no reset

All six runs pass both bars. The reset term of a clock gate whose registers
have no reset, the held-open east gate of link 6 and the partition's read
data register loaded on every operation change nothing that a port shows.
The fence delay that starts at 4 ends a fence that was never issued 5
cycles after the partition leaves reset, and in a copy of the RTL with a
node read issued during a core reset the read arrived 5 cycles after that,
so the bench passed. The pointer moved during a node operation is the open
fault above. The other seven (top 5 and 103 of seed 1, top 5, 18, 19, 102
and 103 of seed 2) lie in the dispatcher, the unicast path, the AHB slave,
the fence and the egress arbiter, and need tests in the arbiter, reset and
fence runs. They
are listed in the README.

Runs on earlier commits found the survivors that the new tests catch:

==========  ========  ===========  ===========  =================================================
level       draw      commit       caught       survivors that led to a test
==========  ========  ===========  ===========  =================================================
partition   default   47a3321      29 and 20    6 (pointer update in idle cycles)
partition   seed 2    953babf      28 and 18    2 (double grant of context 8), 11 (record 19)
top         seed 2    c452281      25 and 15    0 (row bit of one context), 11 (handle bit 20)
==========  ========  ===========  ===========  =================================================

Run time
--------

=========================================  ==========  ==========
figure                                     before      after
=========================================  ==========  ==========
banks run, core cycles                     9,547       13,686
banks run, seconds in sign-off's check     2.8         2.8 and 3.1
all twelve runs, seconds                   39.4        31.6 and 34.9
=========================================  ==========  ==========

The figures after are the partition's and the top's bench checks at commit
fc1b06f. All were taken beside other work on the machine, with a load of
17 to 34 on its 15 cores, and the same binaries moved by several seconds
between runs. One partition check at commit 223da1d, with a longer banks
run, took 41 s and printed sign-off's note that over 40 s slows gatesim and
mutants.

Not run
-------

Gate-level simulation, equivalence and the whole sign-off were not run. The
longest wait of 17 cycles was not reached at the ports. It needs walks from
the three other banks to arrive in context order, and the runs reach
19-cycle gaps at most. A cycle model of the arbiter alone, not kept, reached
17 cycles with such arrivals and 16 with walks of one bank only.
