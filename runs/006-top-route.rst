Top clock tree and routing
==========================

The top was taken from placement through the clock tree, repair, global and
detailed routing, fill and a GDS with the partition's GDS merged, with the
partition's views written from its routed database (run 004). Five runs
decided the result.

1. Views from the placed partition, with an ideal clock. The partition's
   clock pin then looked like 880 fF, which gave 1,039 ps of clock slew,
   6,607 hold buffers and -32.8 ps of setup at global route. The run was
   dropped, and the top waited for the routed views.
2. Routed views. Global route overflowed on 34 gcell edges (45 in all) at the
   spine's east end, with setup +28.7 ps and hold +11.2 ps.
3. Detailed routing could not reach 1,536 partition pins, because the
   partition columns stood on a pitch of 132.678 um, off the M5 track grid.
   The column pitch became a multiple of 0.432 um (channels 9.936 um), and
   the router then finished with no violation.
4. Overflow. Rows stop 3.24 um short of the partition pin edges, the layers
   keep reserves (M2 and M3 0.20, M4 and M5 0.12, M6 0.05, M7 0.10),
   placement density is 0.40 and the design is routed once more after the
   repairs. Overflow fell from 37 edges to 1.
5. A whole sign-off run on that layout passed every check that finished but
   the static drop on VSS: 2.36% (16.5 mV at ``u_part7``) against 2.2%. The
   cause was the wide spacing of the M7 straps over the partitions, which
   feed the partitions' M6 pins. Halving their pitch to 5.4 um brought VSS
   to 1.96% and VDD to 1.61%, with no overflow.

The clock tree balances the top's registers to the partitions' own latency:
the top's registers are clocked about 600 ps after the root and the partition
clock pins about 275 ps, to which the partition adds its own 297 to 368 ps.

==================  ===========  ===========  ===========
sign-off (SS)       setup        hold         note
==================  ===========  ===========  ===========
placement           +78.2 ps                  ideal clocks
clock tree, repair  +37.5 ps     +10.0 ps     2,603 hold buffers
global route        +28.1 ps     +4.4 ps      7,387 repair, 3,763 hold buffers
routed, extracted   +37.2 ps     +31.7 ps     FF hold +5.95 ps
==================  ===========  ===========  ===========

Final layout, from sign-off's timing and layout checks: setup at TT +103.8 ps
and at FF +121.8 ps; shift mode setup +1,820.6 ps at SS; TNS 0 in every mode
and corner. Clock skew 43.6 ps, latency 578 ps at SS, port-register skew
24.5 ps, clock slew 25.6 ps. No router violation, 605,150 um of wire and
448,852 vias, 43,754 placed cells of 7,357 um². Power 193.5 mW, each
partition counted at its own run's 23.37 mW.

Flat timing across both levels (all 61,605 registers, each partition copy
with its own parasitics): func setup +34.0 ps at SS, hold +32.2 ps at SS and
+5.3 ps at FF; shift setup +1,784 ps at SS. The core_clk port registers lie
at 575.6 to 613.0 ps of insertion at SS (skew 37.4 ps, at most 24.9 ps from
the mean).

Open: about 7,400 buffers of the repair at global route come from its
crosstalk fixing, which no limit asks for; a trial with it off added 3
instead of 7,309, with the same overflow, and was not applied. FF hold is
+5.95 ps at sign-off and +5.3 ps flat, which leaves little margin, and the
spine's east end stays the tightest routing area (111% on two gcell edges in
the report, with no overflow).
