Partition placement
===================

The partition netlist at 20 walk contexts (21,303 cells, 12 macros; RVT
93.6%, LVT 5.8%, SLVT 0.6%) was placed from a floorplan at 51.9%
utilization of cells and macros: a 122.688 by 133.92 um die, the macros in
two columns of six (west MY, east R0, group macros at the south end), all
257 ports on the south edge, scan flops swapped in after the floorplan and two
chains of 3,092 flops stitched by location.

Placed timing at the slow corner with ideal clocks, 5% derates and 33 ps
setup uncertainty met with +59.7 ps, TNS 0. The worst hold was -6.9 ps on
``scan_in[1]``, left to the hold repair after the clock tree. Utilization
after placement was 56.5%.

The two worst setup paths::

  u_bank3.h2_upper -> u_bank3.h3_good       10 cells, arrives 962 ps
  u_walk.bank_request[41] -> u_bank2.h1_row  23 cells, arrives 967 ps, +70.0 ps

The first is the H2 half select, which fans out to about 104 mux bits and
then feeds the parity tree. The second is the round-robin chain of the H0
arbiter inside the hop loop. Both met, so no RTL change followed. The second
is the one to watch once the clock tree and wires are real, because the hop
loop cannot take another stage.

Not checked in this run: clock tree, routing and anything after them.
