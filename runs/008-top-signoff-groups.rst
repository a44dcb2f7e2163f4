Top sign-off by groups
======================

No whole sign-off run of the top has finished on its final layout (run 006),
because the top's DRC takes hours: on the layout before the last grid change
it covered 105 of 404 windows in 59 minutes, and that run was stopped once its
IR check had failed. The other checks were therefore run in groups on the
final layout, each with its own output folder:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - checks run
     - verdict
   * - timing and layout: slack, clocks, electrical, sdc, constrained,
       exceptions, parasitics, corners, placement, macros, grid, routing,
       power, ir
     - all passed, 22 min
   * - logic: equiv, rtl, structure, crossings, size
     - all passed
   * - lock, design, size, lvs, bench, coverage, gatesim, mutants, goals,
       levels
     - all passed, 17 min

Excerpt of the last group::

  PASS  gatesim      20 of 20 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 9 (all): rtl/mcr_clock_gate.sv:12: '~rst_n' stuck at 0 in 'enable | ~rst_n', in the logic of u_part2.u_ring.g_slot[53].u_gate.clock_enable
          note: survivor 11 (all): rtl/mcr_top_dispatch.sv:50: u_dispatch.desc_credits[8] stuck at 0
          note: survivor 21 (all): rtl/mcr_part.sv:476: u_part6.read_abort[1] stuck at 0
          note: survivor 23 (all): rtl/mcr_part_intake.sv:183: u_part4.u_intake.desc_credit inverted
          note: survivor 90 (control): rtl/mcr_clock_gate.sv:12: '~rst_n' stuck at 0, in u_part4.u_intake.g_entry[4].u_result_gate.clock_enable
  PASS  lvs          7 of 7 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  levels       1 of 1 items passed
  PASS  goals        2 of 2 items passed
  SIGNOFF PARTIAL mcr_top (not signed off): 10 passed

What stays open at the top: drc (not finished; the markers seen in the first
105 windows, among them 1,882 of M4.S.5 and 326 of M5.S.5, are not yet judged
against a stock block's) and record (no whole run, so no row in
runs/signoff.csv). The mutant survivors are within the bar but each still
needs a better test; an inverted ``desc_credit`` in one partition surviving
the bench is the most telling of them.
