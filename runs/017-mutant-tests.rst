Tests for the mutant survivors
==============================

The seed 1 and seed 2 mutant draws of run 012 left survivors at both levels
that no test had been written for. Each was traced from the sign-off note
to the behaviour that the interface specification gives at the ports, and
the testbench now checks that behaviour where a port can show it. The RTL
did not change, so every draw picks the same mutants as in run 012.

Causes and checks
-----------------

Unicast queue room (top seed 1, mutant 5, and seed 2, mutant 19). With the
dispatcher's unicast pop inverted, a link's unicast credit count also falls
in cycles with no unicast pop and wraps, and with bit 6 of the unicast free
count set at reset, link 6 starts with 9 credits for its 8 entries. Both let
a unicast descriptor leave the intake while its queue is full. The core
reset run now holds every link with its unicast queue full and sends one
more unicast descriptor per link. It must wait at the head of the intake,
so no ``ing_credit`` may come until that link returns credits::

  link 5: 2 ing_credit pulses while a unicast descriptor waited for its full queue
  link 6: 2 ing_credit pulses while a unicast descriptor waited for its full queue

Turn after an empty source (top seed 2, mutant 18). With the turn stuck as
the select of the other source's weight, a multicast turn that finds its
source empty while unicast copies wait and a credit is there takes the
multicast weight for the unicast side. The arbiter run now sets unicast
turns of three and multicast turns of one after a core reset, lets the
multicast turn meet its empty source during a stream of six credits, and
after a pause expects the unicast turn's last copy ahead of the multicast
copy that arrived in the pause::

  link 3, turns around an empty multicast source: copies muuuuuuum, expected muuuuuumu (u unicast, m multicast)

Turn kept while idle (top seed 2, mutant 102). With ``own_waiting`` stuck at
1 in the grant term, a link that idles with a credit counts grants that
never happen and moves its turn. The arbiter run now lets every link idle
with one credit before a unicast copy, then fills both sources and expects
the rest of the unicast turn, the multicast turn and a new unicast copy in
that order. The turn moves through five states while idle, and two of them
look alike afterwards, so the check runs twice with every link's idle spell
two cycles longer in the second pass. Each link failed in at least one pass
on the faulty copy::

  link 4, turns after an idle spell with a credit, pass 0: copies uumuu, expected uuumu (u unicast, m multicast)

Fence with a walk pending (top seed 2, mutant 5). A fence target bit stuck
at 1 after its first cycle changes nothing when the fence ends at once. A
fence that must wait for a walk, issued when bit 2 of the count of walks
looked up is 0, then waits for four walks more. The fence run's
count test now holds a 63-copy walk behind the links at the 21st and the
42nd walk after a reset, issues the fence of each partition in turn, checks
that it stays busy while its walk is held and that it ends within 40 polls
after the link is released::

  the fence of partition 0 never ended after walk 42 left

Node operation in a busy bank (top seed 1, mutant 102). With ``!hold``
stuck at 1, a bank arbiter moves its pointer in the cycle that a node
operation takes, as if the waiting walk had been granted. Four 18-copy
walks in one bank read a node in every cycle, and their oldest walk's copies
leave 4 cycles apart. A node read issued once that walk's first copy has
left must hold every walk back by one cycle, so its copies span 69 cycles on
that link and 68 on the others. The faulty copy gives 72 when the read meets
the oldest walk and 68 otherwise. The banks run does this for every bank of
every partition::

  link 0, bank 0: the oldest of four walks spans 72 cycles, expected 69 with a node read
  link 1, bank 1: the oldest of four walks spans 68 cycles, expected 69 with a node read

Each check was seen to fail on a copy of the RTL with the fault, kept
outside the repository, and to pass on the RTL. In the copies the fault
covers every instance of its module (the pop term of link 5 only, and the
fence target of partition 0 only), so every link or partition fails, not
only the drawn one.

Survivors that stay
-------------------

No port of the block shows the following, and no test was written for them:

- Node read decode (partition seed 1, mutant 24, and seed 2, mutant 102).
  ``read_op`` only opens the clock of the partition's read data register,
  so with either term stuck at 1 the register also takes the word that a
  node or group write returns. ``prog_rdata`` is defined only with the
  ``prog_done`` of a read, and the top loads TBL_RDATA only then, in the
  same cycle in which the read reloads the register.
- Fence delay reset value (partition seed 1, mutant 100). With bit 2
  inverted, the partition starts a fence by itself as it leaves reset, and
  ``prog_done`` pulses about 6 cycles later with nothing counted. The top
  takes ``prog_done`` only while a table command is busy. In a faulty copy,
  a node read issued in the first hclk cycle after each of eight core
  resets of 16 to 23 cycles was started by the core 2 to 4 cycles after the
  pulse and returned its own word, so that test was dropped.
- AHB guard (top seed 1, mutant 103). After ``hresetn`` the synchronizer of
  the core's reset state starts at 1, so the request stays low for two hclk
  cycles without the guard, and the synchronized acknowledge holds back a
  new request while an old acknowledge is seen. The first access then
  completes up to two hclk cycles sooner, within the specification's wait
  states. A check that cut a core-register read by ``hresetn`` in each of
  14 hclk cycles and read another register in the first cycle after it
  passed on a copy without the guard and on a copy that also ignored the
  acknowledge at launch, so it was dropped.
- First turn after a core reset (top seed 2, mutant 103). Link 7's turn
  keeps its value through the reset. The first source to reach the arbiter
  alone takes the turn whatever it was, so only copies of both sources
  arriving in one cycle would show it, and the latencies of the two paths
  are not specified.
- Clock gate terms (partition seed 1, mutant 0, and seed 2, mutant 96; top
  seed 1, mutant 104, and seed 2, mutants 95, 98 and 99). The registers
  behind these gates take no reset and are written before they are read:
  walk records 19 and 5, ring slots 37 and 42, copy buffer entry 6 of link
  5, and the east data register of link 6, whose enable stuck at 1 loads it
  in every cycle while the copy buffer takes it only with its valid bit.

The specification defines ``prog_rdata`` only with the ``prog_done`` of a
read. A partition owner may expect it to hold the last word read, as
TBL_RDATA does, but the testbench works at the top and cannot see partition
ports, so the specification was left as it is.

Mutants
-------

The bars are 26 of 30 over all modules and 14 of 20 in control logic. The
"before" counts are those of run 012 (release testbench, default draws on
the merge). The "after" runs were ``signoff run signoff/NAME.toml --only
mutants`` with ``--seed N`` where given, ``-j 3`` and an ``--out`` of
their own, on commit baefc02.

==========  ========  ==============  ==============  ================================================
level       draw      before          after           survivors after
==========  ========  ==============  ==============  ================================================
partition   default   30 and 20       30 and 20       none
partition   seed 1    28 and 19       28 and 19       0 (clock gate reset term), 24 (node read
                                                      decode), 100 (fence delay reset value)
partition   seed 2    30 and 18       30 and 18       96 (clock gate reset term), 102 (node read
                                                      decode)
top         default   30 and 18       not run
top         seed 1    29 and 17       30 and 18       103 (AHB guard), 104 (egress clock gate enable)
top         seed 2    27 and 15       30 and 16       95, 98 and 99 (clock gate reset terms), 103
                                                      (first turn of link 7)
==========  ========  ==============  ==============  ================================================

Every draw that was run meets both bars.

The survivors that the new checks were written for, as ``mutants.csv``
gives them after (hung counts as caught)::

  5,all,caught,test=core_reset,"rtl/mcr_top_dispatch.sv:52: 'pop & ~head_multicast' inverted, ..."
  102,control,caught,test=banks,"rtl/mcr_part_arbiter.sv:47: '!hold' stuck at 1 in '!hold && request != '0', ..."
  5,all,caught,test=fence,"rtl/mcr_part_prog.sv:136: u_part0.u_prog.fence_target[2] stuck at 1 ..."
  18,all,caught,test=arbiter,"rtl/mcr_top_arbiter.sv:24: u_egress3.u_arbiter.multicast_turn stuck at 0 ..."
  19,all,hung,test=core_reset,"rtl/mcr_top_unicast.sv:22: bit 6 of the value after 'if (!rst_n) begin' stuck at 1 ..."
  102,control,caught,test=arbiter,"rtl/mcr_top_arbiter.sv:44: u_egress4.u_arbiter.own_waiting stuck at 1 ..."

The first two lines are from the top's seed 1 draw, the others from seed 2.

Bench time
----------

The new checks add core cycles to four runs, all in the top's testbench,
which the partition's sign-off runs too. The seconds are the simulator's
CPU time for each run in the top's sign-off bench check:

==========  ================  ==============  ==================================
run         cycles            seconds         added by
==========  ================  ==============  ==================================
arbiter     11,006 to 13,563  3.8 to 4.8      turn after an empty source, turn
                                              kept while idle
banks       13,684 to 19,057  5.1 to 6.7      node read in a busy bank
core_reset  7,207 to 8,419    2.8 to 3.0      full unicast queues
fence       11,984 to 14,145  4.5 to 5.2      fences with a walk pending
==========  ================  ==============  ==================================

Sign-off printed 50 s for the twelve runs at the top and 45 s at the
partition before, and 54 s and 57 s after, against the 40 s that it
advises. The machine was running DRC beside these runs, and at the
partition runs that did not change took up to a third longer the second
time, so the totals carry that noise. The four checks add about 3.5 s.

Not run
-------

The top's default draw was not rerun on the new testbench, for lack of
time. Coverage, gate-level simulation and equivalence were not run. The
faulty copies were simulated with Verilator outside sign-off, one test run
each.
