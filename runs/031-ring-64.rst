Copy rate of a 64-slot ring with mixed list lengths
===================================================

The design plan said that 12 contexts would sustain the copy rate and that a
64-slot ring holds it for lists of up to 16 copies. Its own count for one
16-copy list behind many 1-copy lists is about 66 slots, so the two
statements could not both hold for mixed lengths. This run measured the
rate at 12, 16 and 17 contexts beside the chosen 18. It changed the plan's
text and nothing in the design.

Method
------

The RTL of commit a7200ce was simulated with ``WALK_CONTEXTS`` set to 12,
16, 17 and 18 in a copy of ``rtl/mcr_part.sv`` outside the repository (ring
of 64, 64, 68 and 72 slots, one walk record per slot). Three forms of the
stimulus were run, each with the simulator in four states and every copy
checked.

- The testbench's ``mix`` run as committed (one 16-copy list followed by 30,
  40, 56 and 80 1-copy lists, eight rounds each, all eight partitions
  through the top).
- The same run with the lists of 1-copy lists changed to 20, 28, 36, 44, 48,
  52, 60, 68, 76, 84, 92, 108 and 120 and the rounds raised to
  ``8000 / (16 + N) + 1``, so that each count runs for about 8,000 copies.
  This is a three-line edit of ``test_mix`` in a copy of the testbench.
- The partition alone, in a harness kept outside the repository: one
  16-copy list on nodes 0 to 15 followed by N 1-copy lists on consecutive
  nodes (so in the four banks in turn), a descriptor offered in every cycle
  that holds an intake credit, every copy credit returned in the next
  cycle, and the rate taken over 6,000 cycles after 800 of warm-up, for
  N = 20 to 200. Order and content of every copy were checked (no error in
  any run). The same harness was also run with the intake credits used 2, 4
  and 8 cycles late, which did not lower the rate.

Results
-------

Lowest copies per cycle of the eight links (testbench) or of the partition
(harness):

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14

   * - Stimulus
     - 12 contexts, 64 slots
     - 16 contexts, 64 slots
     - 17 contexts, 68 slots
     - 18 contexts, 72 slots
   * - mix run, 30 to 80
     - 0.923
     - 0.923
     - 0.970
     - 1.000
   * - mix run, 20 to 120
     - 0.915 (at 48)
     - 0.915 (at 48)
     - 0.962 (at 60)
     - 1.000
   * - partition alone, 20 to 200
     - 0.916 (at 44)
     - 0.916 (at 44)
     - 0.981 (at 36)
     - 1.000

From the longer mix run at 16 contexts::

  copy rate 0.935 with one 16-copy list and 20 1-copy lists
  copy rate 0.953 with one 16-copy list and 44 1-copy lists
  copy rate 0.915 with one 16-copy list and 48 1-copy lists
  copy rate 0.916 with one 16-copy list and 60 1-copy lists
  copy rate 0.950 with one 16-copy list and 120 1-copy lists

12 and 16 contexts gave the same figures in every run, which points to the
ring, not the contexts, as the bound at these counts. At 24 contexts (96 slots)
the partition alone gave 1.000 for every N.

Change
------

The plan now limits both statements to lists of one length, plans the rate
for any mix of 1- to 16-copy lists on the ring of 18 or more contexts (72
slots or more), and gives the 64-slot figures from the longer mix run.

Not checked
-----------

A rate under 0.9 with 64 slots was not seen in these runs. The lowest
figures are 0.915 and 0.916, and other node layouts, bank phases or
descriptor timings may give less. No layout was run, since the delivered
configuration is unchanged.

Run 032 ran the partition alone with the 16-copy list in each of the four
banks.
