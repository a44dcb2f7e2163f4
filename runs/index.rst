Runs
====

One row per run that reached a stage worth recording. Timing is at the slow
corner (SS, 0.63 V, 100 C) in functional mode, setup on core_clk unless the
row says otherwise. Placed figures use ideal clocks and placement parasitics;
routed figures use extracted parasitics and propagated clocks. The record of
each run that decided something is linked in the first column.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 10 10 10 10 8 12

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um²)
   * - `001-first-synthesis <001-first-synthesis.rst>`_
     - partition
     - synthesis
     - estimate only
     - 
     - 
     - 
     - 
     - 2,870 to 3,920
   * - `002-partition-placement <002-partition-placement.rst>`_
     - partition
     - detailed placement
     - +59.7
     - 0
     - -6.9
     - 
     - 
     - 3,627 (LEF, at the floorplan)
   * - `003-top-placement <003-top-placement.rst>`_
     - top
     - detailed placement
     - +112.5
     - 0
     - +11.8
     - 
     - 
     - 
   * - `004-partition-route <004-partition-route.rst>`_
     - partition
     - routed, GDS
     - +79.2
     - 0
     - +38.5 (SS), +14.0 (FF)
     - 0
     - 0
     - 4,712
   * - `005-partition-signoff <005-partition-signoff.rst>`_
     - partition
     - sign-off, PASS
     - +79.2
     - 0
     - +14.0 (FF)
     - 0
     - 0
     - 4,712
   * - `006-top-route <006-top-route.rst>`_
     - top
     - routed, GDS
     - +37.2
     - 0
     - +31.7 (SS), +5.95 (FF)
     - 0
     - 0
     - 7,357
   * - `007-clean-rebuild <007-clean-rebuild.rst>`_
     - partition
     - routed, GDS
     - as 005 (same DEF)
     - as 005
     - as 005
     - as 005
     - as 005
     - as 005
   * - `008-top-signoff-groups <008-top-signoff-groups.rst>`_
     - top
     - sign-off by groups, DRC open
     - +37.2
     - 0
     - +5.95 (FF)
     - 0
     - 0
     - 7,357
   * - `009-review-changes <009-review-changes.rst>`_
     - partition
     - routed, GDS
     - +47.1 (flow's report)
     - 0
     - +14.1 (FF)
     - 0
     - 0
     - 
   * - `009-review-changes <009-review-changes.rst>`_
     - top
     - routed, GDS
     - flat +30.2
     - 0
     - flat +8.9 (FF)
     - 1 track into the reserve, 0 edges short
     - 0
     - 
   * - `010-clean-signoff <010-clean-signoff.rst>`_
     - partition
     - sign-off, PASS
     - +61.5
     - 0
     - +12.4 (FF)
     - 0
     - 0
     - 4,775
   * - `010-clean-signoff <010-clean-signoff.rst>`_
     - top
     - sign-off, PASS
     - +52.3
     - 0
     - +8.9 (FF)
     - 1 track into the reserve, 0 edges short
     - 0
     - 7,182
   * - `011-drive-timing <011-drive-timing.rst>`_
     - both
     - testbench, RTL and gate level
     - 
     - 
     - 
     - 
     - 
     - 
   * - `012-bank-arbitration <012-bank-arbitration.rst>`_
     - both
     - testbench and mutants
     -
     -
     -
     -
     -
     -
   * - `013-hold-and-spine <013-hold-and-spine.rst>`_
     - both
     - routed, hold read at FF
     -
     -
     - +12.4 / +8.9 (FF)
     - 1 track (top)
     -
     -
   * - `014-drc-samples <014-drc-samples.rst>`_
     - both
     - DRC, further draws
     -
     -
     -
     -
     - 0 judged
     -
   * - `015-handoff-views <015-handoff-views.rst>`_
     - partition
     - hand-off views, checked
     - +47.1 (hand-off SPEF)
     - 0
     - +14.1 (FF)
     - 
     - 
     - 
   * - `015-handoff-views <015-handoff-views.rst>`_
     - top
     - hand-off views, checked
     - +30.2 (hand-off SPEF)
     - 0
     - +12.4 (FF)
     - 
     - 
     - 
   * - `016-release <016-release.rst>`_
     - both
     - release sign-off, clean checkout
     - +61.5 / +52.3
     - 0
     - +12.4 / +8.9 (FF)
     - 1 track (top)
     - 0 judged
     - 4,775 / 7,182
   * - `017-mutant-tests <017-mutant-tests.rst>`_
     - both
     - testbench and mutants
     -
     -
     -
     -
     -
     -
   * - `018-drc-coverage <018-drc-coverage.rst>`_
     - both
     - further DRC draws, whole-die partition DRC
     -
     -
     -
     -
     - 0 judged
     -
   * - `019-record <019-record.rst>`_
     - both
     - sign-off with recorded figures, clean checkout
     - +61.5 / +52.3
     - 0
     - +12.4 / +8.9 (FF)
     - 1 track (top)
     - 0 judged
     - 4,775 / 7,182
   * - `020-routed-repair <020-routed-repair.rst>`_
     - both
     - timing repair on the routed wires, trial build
     - +61.3 / +26.4
     - 0
     - +20.6 / +21.8 (FF)
     - 1 track (top)
     -
     - 4,809 / 7,470
   * - `021-drc-whole-die <021-drc-whole-die.rst>`_
     - partition
     - whole-die DRC in tiles
     -
     -
     -
     -
     - 0 judged
     -
   * - `022-record <022-record.rst>`_
     - both
     - sign-off with recorded figures and the routed repair, clean checkout
     - +61.3 / +26.4
     - 0
     - +20.6 / +21.8 (FF)
     - 1 track (top)
     - 0 judged
     - 4,809 / 7,470
   * - `023-top-drc-seed <023-top-drc-seed.rst>`_
     - top
     - two further DRC draws of run 022's layout
     -
     -
     -
     -
     - 0 judged
     -
   * - `024-clock-report <024-clock-report.rst>`_
     - both
     - cell origin by stage and clock tree of run 022's layout
     -
     -
     -
     -
     -
     -
   * - `025-hold-cause <025-hold-cause.rst>`_
     - both
     - hold endpoints of run 022's layout by clock branch, FF
     -
     -
     -
     -
     -
     -
   * - `026-top-drc-area <026-top-drc-area.rst>`_
     - top
     - DRC outside the partitions, six tiles timed, whole run not made
     -
     -
     -
     -
     - 0 judged (six tiles)
     -
   * - `027-clock-distribution <027-clock-distribution.rst>`_
     - both
     - clock distribution and hold repair, ten trials
     - +44.7 (flat)
     -
     - +5.4 (flat, FF)
     -
     -
     -
   * - `028-record <028-record.rst>`_
     - both
     - sign-off of release 1.1's layout with recorded figures
     - +84.3 / +57.5
     - 0
     - +17.8 / +19.8 (FF)
     - 10 edges of 1 track each (top, read in run 029)
     - 0 judged
     - 4,559 / 6,406
   * - `029-release <029-release.rst>`_
     - both
     - release run of release 1.1, clean clone, release bars
     - +84.3 / +57.5
     - 0
     - +17.8 / +19.8 (FF)
     - 10 edges of 1 track each (top)
     - 0 judged
     - 4,559 / 6,406
   * - `030-record <030-record.rst>`_
     - both
     - walk records for every ring slot; both levels rebuilt and signed off with recorded figures, clean clone
     - +112.1 / +63.3
     - 0
     - +16.1 / +9.1 (FF)
     - 2 edges of 1 track each at each level
     - 0 judged
     - 5,174 / 6,412
   * - `031-ring-64 <031-ring-64.rst>`_
     - both
     - simulation at 12, 16, 17 and 18 contexts; lowest mixed-list rate 0.915 with a 64-slot ring
     - 
     - 
     - 
     - 
     - 
     - 
   * - `032-ring-banks <032-ring-banks.rst>`_
     - partition
     - simulation of the partition alone with the 16-copy list in each bank; lowest mixed-list rate 0.864 with a 64-slot ring, 0.939 with 72
     - 
     - 
     - 
     - 
     - 
     - 
   * - `033-pin-cells <033-pin-cells.rst>`_
     - both
     - the top's input cells moved to their pins; both levels signed off with recorded figures and the hand-off check passing, clean clone
     - +112.1 / +61.2
     - 0
     - +16.1 / +10.6 (FF)
     - 2 edges of 1 track each (partition), none (top)
     - 0 judged
     - 5,174 / 6,412
