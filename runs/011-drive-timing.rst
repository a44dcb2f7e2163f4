Testbench inputs after the clock edge
=====================================

The testbench drove the AHB inputs 0.1 ns (``SKEW``) after the hclk edge,
but wrote ``core_rst_n``, ``ing_valid``, ``ing_desc`` and ``egr_credit``
with nonblocking assignments at the core_clk edge. When the core inputs
were also moved to 0.1 ns after the edge, every run that sends descriptors
failed in Verilator 5.046, which sign-off's bench check uses, while the
four-state simulator passed. A zero-delay race between core_clk and the
gated macro clocks had been suspected.

Failure
-------

Sign-off's lock, design and bench checks on the top, with the six core
input assignments changed to ``<= #(SKEW)`` and nothing else::

  FAIL  bench        5 of 16 items passed, 298 s
          fail run/test=hop: BENCH FAIL (20 errors in test hop), after: error in core cycle 8277: link 0: 16 copies missing (0 unicast, 1 walks)
          fail run/test=fence: BENCH FAIL (watchdog: test fence still running at 800000000 ns), after: error in core cycle 77333: TBL_STATUS stays busy
  figures: bench_cycles=3967

Eleven runs failed with copies missing on links 0 to 6. Only the
``registers`` run, which sends no descriptor, passed. The partition's
configuration, which runs the same bench, failed the same eleven runs.

Cause
-----

Waveforms of the ``hop`` run with edge-aligned and with skewed core inputs
were compared at every core_clk edge from the first descriptor on. The
first signals of the design that differ are the link credit counters of
egress links 0 to 6 (``u_egress0.link_credits`` to
``u_egress6.link_credits``), at 32 with edge-aligned inputs and at 0 with
skewed ones. Link 7 agreed. Without link credits the arbiters never grant,
the copy buffers and reorder rings fill, and every walk stops.

The counters were right. With the skewed drive ``egr_credit`` pulsed 32
times on link 7 and never on links 0 to 6, while the bench's receivers
counted their credits as sent. The bench wrote ``egr_credit[g] <=
#(SKEW) ...`` in a loop over the eight links. Verilator keeps the value and
the bit position of a delayed assignment in one variable per statement, and
each pass of the loop overwrote them before the 0.1 ns had passed, so only
link 7's bit was ever written. The four-state simulator keeps every write
and passed. A module of a few lines shows it:

.. code-block:: systemverilog

   always @(posedge clk) begin
     cycle++;
     for (int g = 0; g < 4; g++) begin
       a[g] <= #1 cycle[0];
       b[g] <= cycle[0];
     end
   end

After an odd cycle Verilator gives ``a=1000 b=1000`` where Icarus Verilog
gives ``a=1111 b=1111``. A plain nonblocking assignment in the same loop is
lost as well. In a loop of its own it is kept (``b=1111``), and a delayed
assignment to the whole vector is kept.

The cause is in the testbench, not in the RTL, the clock gate wrapper, the
cell model or the macro model. The clock gate model that sign-off gives the
bench is the cell's Liberty function, a latch open while ``CLK`` is low and
``GCLK = CLK & latch``. Its text is the same as in the gate-level runs'
models, where the netlist carries the same function flattened. In small
modules with this model (and with the kit's own Verilog model in Icarus
Verilog), a register behind the gate with a random enable always took the
value that a register on the ungated clock held before the edge, and a
gated and an ungated register loaded from the bench agreed in every cycle.

A second deviation of Verilator came up in the same tests. A nonblocking
write made at a clock edge by a process that had waited on that edge
(``@(posedge clk)`` in an initial block or in a task that it calls) is
taken by the design's registers at that same edge, one cycle early, where
Icarus Verilog takes it at the next edge. The reset tasks write ``hresetn``
that way. With every input written 0.1 ns after its edge, neither deviation
can reach the design.

Fix
---

Every input of both clock domains now changes ``SKEW`` after its own
clock's edge. The core_clk process builds ``egr_credit`` and the receivers'
resets in local variables and assigns each once as a whole vector, and a
comment at that place gives the reason. The RTL, the clock gate wrapper and
the macro model are unchanged.

Results
-------

Sign-off's lock, design and bench checks, each with its own output folder,
and the same runs in the four-state simulator:

==============================================  ============  ============  ==========================
testbench                                       top           partition     four-state simulator (top)
==============================================  ============  ============  ==========================
core inputs at the edge (47a3321)               16 of 16      not run       not run
core inputs skewed, written bit by bit          5 of 16       4 of 15       2 of 2 (hop, workload)
core inputs skewed, whole vectors (24018e3)     16 of 16      15 of 15      12 of 12
==============================================  ============  ============  ==========================

The items are the twelve runs and the checks of clocks, reset and the
instance. Both levels passed again at 4cf843b, which rewords the comment
and changes no code. The figures that the bench prints are unchanged:

===================  ============  ============  ======================
figure               at the edge   skewed        four-state, skewed
===================  ============  ============  ======================
copy_rate            0.998         0.998         0.998
copy_rate_mix        1.000         1.000         1.000
hop_cycles           4             4             4
copy_rate_24         0.720         0.720         0.720
copy_rate_63         0.288         0.288         0.288
cycles (workload)    20,348        20,348        17,526
===================  ============  ============  ======================

Eight runs gave the same cycle counts and copy totals with both drives.
Four (``hop``, ``arbiter``, ``core_reset`` and ``reset_skew``) ended up to 9
cycles earlier or later, and in ``core_reset`` and ``reset_skew`` a
different number of copies left around the core reset (3,107 and 3,115 in
``core_reset``), each one checked against the model. The test steps wait on
core_clk edges in processes of their own, and their order against the
core_clk process within one edge is free. The delayed writes may have
changed that order in Verilator, which was not traced.

The cycle counts differ between the two simulators because an AHB transfer
takes one hclk cycle more in Verilator (the ``registers`` run, 224
transfers, took 3,967 core cycles against 3,450). This fits a transfer that
the register process queues at an hclk edge starting at that edge or at the
next, depending on the order in which the simulator runs the two processes,
which was not traced further. The checked figures do not depend on it. The
twelve runs took about 35 s of processor time together, with either drive.

With every input of both domains written at the edge, in a scratch copy,
eleven runs passed in Verilator. ``ahb_reset`` failed with the AHB slave's
responses out of step with the bench's view of ``hresetn`` (``ahb_hreadyout
low or ahb_hresp ERROR during hresetn``), as the second deviation above
predicts.

The other testbench checks of sign-off ran on the new testbench at
24018e3:

=========  ===================================  ===================================
check      partition                            top
=========  ===================================  ===================================
gatesim    24 of 24                             24 of 24
coverage   lines 100%, branches 100%            lines 99.7%, branches 99.6%
mutants    29 of 30, control 20 of 20           30 of 30, control 18 of 20
=========  ===================================  ===================================

The gate-level runs used the synthesized and final netlists of a build of
47a3321, whose RTL is that of this change. The top's coverage misses the
same two lines and one branch as on 47a3321 (``mcr_top_control.sv`` lines
88 and 89, the arm for a request that fell during the execute cycle). The
surviving mutants are those of run 010: bank 1's arbiter request bit 11
stuck at 1 in the partition, and two reset terms of clock gates whose
registers have no reset at the top.

Nothing was run for timing, layout or power, since no RTL, constraint or
netlist changed. The partition's bench with edge-aligned inputs was not
run again.
