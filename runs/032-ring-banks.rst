Copy rate of a 64-slot ring in each bank phase of the long list
===============================================================

Run 031 measured the rate of a 64-slot ring with mixed list lengths for one
node layout only: the 16-copy list began in bank 0. Its lowest figure was
0.916, and its record listed other bank phases as not checked. This run
moved the 16-copy list's first node to each of the four banks. It changed
the design plan's text and nothing in the design.

Method
------

The RTL of commit e0c9f7f (the same RTL as a7200ce) was simulated with the
partition alone, in the harness of run 031 kept outside the repository, with
``WALK_CONTEXTS`` set by parameter to 12, 16, 17, 18 and 24 (ring of 64,
64, 68, 72 and 96 slots, one walk record per slot). The harness was changed
in two places only: the node of the 16-copy list's first copy and the node
of the first 1-copy list became parameters.

- One 16-copy list on 16 consecutive nodes starting at node 0, 21, 42 or 63
  (bank 0, 1, 2 or 3; a node's bank is its address modulo 4), followed by N
  1-copy lists on consecutive nodes from node 200 (bank 0, then 1, 2, 3 in
  turn), the whole pattern repeated. Every pattern reads each bank equally
  often.
- A descriptor offered in every cycle that holds an intake credit, every
  copy credit returned in the cycle after its copy.
- The rate taken over 6,000 cycles after 800 of warm-up, for N = 20, 36,
  44, 48, 52, 56, 60, 64, 68, 76, 92 and 120.
- Order and content of every copy checked against the node written for it.

240 simulations, one thread each, twelve at a time, 25 s in all. Every run
ended with exit status 0 and no copy error or missing copy.

Results
-------

Lowest copies per cycle over N, with the N at which it fell:

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Contexts (slots)
     - first node in bank 0
     - bank 1
     - bank 2
     - bank 3
   * - 12 (64)
     - 0.916 (44)
     - 0.904 (60)
     - 0.864 (60)
     - 0.929 (44)
   * - 16 (64)
     - 0.916 (44)
     - 0.904 (60)
     - 0.864 (60)
     - 0.929 (44)
   * - 17 (68)
     - 0.981 (36)
     - 0.944 (68)
     - 0.902 (68)
     - 0.945 (36)
   * - 18 (72)
     - 1.000
     - 0.974 (48)
     - 0.939 (76)
     - 0.989 (48)
   * - 24 (96)
     - 1.000
     - 1.000
     - 1.000
     - 1.000

With the first node in bank 2 and 64 slots, by N::

  N     20    36    44    48    52    56    60    64    68    76    92    120
  rate  0.900 0.963 0.929 0.876 0.872 0.867 0.864 0.868 0.875 0.884 0.900 0.918

and at 18 contexts (72 slots), the delivered configuration::

  N     20    36    44    48    52    56    60    64    68    76    92    120
  rate  0.980 0.981 0.992 0.985 0.986 0.960 0.950 0.953 0.944 0.939 0.948 0.958

Bank 0 is run 031's layout, and its 0.916 at N = 44 is run 031's figure for
the partition alone. 12 and 16 contexts gave the same figure in every run.

Change
------

The design plan's section Reorder ring and copy rate no longer says that the
64-slot figures leave a margin over 0.9. It says that with 64 slots one
16-copy list among 48 to 92 1-copy lists falls to as little as 0.864 copies
per cycle in some bank layouts, so a 64-slot ring does not hold the rate
for mixed lengths, and that 72 slots gave 0.939 or more in every layout run
here.

Not checked
-----------

- Only the bank of the 16-copy list's first node was varied. The 1-copy
  lists always began in bank 0, the node table held no other lists, and
  descriptors were offered in every cycle with a credit. Other layouts,
  gaps between descriptors or list mixes (for example two long lists in a
  row, or lists of 2 to 15 copies among the 1-copy lists) were not run, and
  may give less at 72 slots than the 0.939 found here.
- The testbench's ``mix`` run, which sends all eight partitions through the
  top, was not changed and was not run in the other bank phases.
- No layout was run, since the delivered configuration is unchanged.
