First cells at the input pins, both levels signed off with recorded figures
===========================================================================

``make signoff`` on a clean clone of commit ce824a5 ends with exit status 2,
because the hand-off check of the timing views fails on one port of the top
(run 030's layout)::

  largest difference at a port between the view and the database without credit and with a uniform derate: 4.282 ps (mcr_top_func_ff egr_credit[1] hold)
  timing views: 0 ports timed on one side only, largest difference 4.282 ps against 3.0 ps allowed

Both levels laid out from ce824a5 on this machine, and ``make handoff
handoff-check`` on them, gave the same figure; the whole ``make signoff``
was not run on ce824a5 here.

Cause
-----

A session on that build's top database and SPEF at FF listed, for every
input port, the distance from the pin to each cell on the port's net. The
port's net has one cell, its port buffer or a hold delay cell that hold
repair hung on the port's net, and placement had put it where the cell's own
loads pull it: 46 data inputs had it 18.5 to 82.7 um from the pin
(``egr_credit[1]`` 69 um, the ``ahb_hwdata`` bits up to 82.7 um,
``scan_in[18]`` 72.6 um). The timing view carries such a net as the pin's
capacitance, the database as extracted RC behind the driving cell, so the
two read the port's own stage apart. The ports whose view and database
differed most were the ones with the longest nets: ``egr_credit[1]`` 4.3 ps
in hold at FF, ``ahb_hwdata[31]`` 2.9 ps, ``ahb_hwdata[7]`` and
``scan_in[18]`` 2.4 ps.

Fix
---

``flow/mcr_top/pin_buffers.tcl`` runs in the top's global route stage, after
the repair there and before the final global route. Each data input whose
nearest cell lies more than 15 um from its pin (pin centre to cell origin)
has that cell moved to the pin, or, where the port's net has several loads,
a buffer put at the pin in front of them; detailed placement then gives the
cell a legal site. Clock ports are left to the tree. In this layout all 46
ports have one load, so 46 cells were moved and no buffer was added.

Trials on the same build, each the top laid out again from its clock tree
database (about 70 s) and read by ``make handoff handoff-check`` and flat
timing:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - run 030's layout
     - new buffer at each pin
     - first cell moved to the pin
   * - inputs changed
     -
     - 46 buffers added
     - 46 cells moved
   * - largest difference, view and database (ps)
     - 4.282 (``egr_credit[1]``)
     - 0.975 (``egr_data[176]``, an output)
     - 1.006 (``egr_data[275]``, an output)
   * - flat setup at SS (ps)
     - +50.8
     - +43.0, at ``ing_valid``
     - +46.7, at ``ing_desc[25]``
   * - flat hold at FF (ps)
     - +4.985
     - +5.2
     - +5.1
   * - sign-off setup at SS / hold at FF, top (ps)
     - +63.3 / +9.1
     - +55.7 / +8.2
     - +61.2 / +10.6

A first version of the script took a port for a clock port when one of its
loads had a clock pin. After the tree, a clock port drives a clock buffer,
whose input is no clock pin, so that version also put a buffer in front of
``hclk``'s tree (13 ps later at its registers at FF); it is not in the table.

A new buffer at the pin adds its own delay, 42 ps at SS on ``ing_valid``,
whose ingress budget leaves no room for logic in front of the capture flop.
Moving the existing cell adds no cell, but the moved cell then drives the
long wire. Where that cell is a hold delay cell (7 of the 46 ports), the
port's path grows: in the top's own timing at SS, ``egr_credit[0]`` lost
47.0 ps of setup (167.9 to 120.9 ps), ``ing_desc[25]``, whose delay cell
now drives 39 um, 43.2 ps (105.4 to 62.2 ps), and ``ing_valid`` 23.2 ps;
hold at FF is 17.7 and 14.6 ps better at the first two. At the 39 ports with
a buffer first, setup at SS changed by -11.2 to +42.2 ps, with the rest of
the route. The worst input setup at SS stays the ``hresetn`` path, +50.4
ps, and the flow keeps the move.

Run
---

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=12`` ran on a clean
clone of commit 65d2f6b with ``build/`` a link to an empty folder and an
empty ``HOME``, from 14:30 to 15:22 UTC (51 min 20 s, 15.2 GB peak memory),
and ended with exit status 0::

  PASS part_layout (85 s)
  PASS part_signoff (603 s)
  PASS part_checks (5 s)
  PASS part_drc_full (398 s)
  PASS top_layout (129 s)
  PASS top_signoff (1768 s)
  PASS top_flat (30 s)
  PASS top_checks (14 s)
  PASS handoff (24 s)
  PASS handoff_check (24 s)

  mcr_part: SIGNOFF PASS mcr_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record; flat timing: the hierarchy is timed flat at mcr_top; own checks PASS; whole-die DRC PASS
  mcr_top: SIGNOFF PASS mcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record; flat timing FLAT PASS: func SS setup +46.7, func SS hold +15.3, func FF setup +109.7, func FF hold +5.1, shift SS setup +1800.4, shift SS hold +15.3, shift FF setup +1859.7, shift FF hold +5.1 ps; own checks PASS
  hand-off: views PASS; check PASS

The hand-off check::

  hand-off constraints: every worst slack within 1.0 ps of the project's
  largest difference at a port between the view and the database without credit and with a uniform derate: -1.006 ps (mcr_top_func_ss egr_data[275] setup)
  timing views: every port within 3.0 ps of the database

The layout log gives ``pin cells: 46 inputs' first cells moved to their pins
and 0 inputs buffered there``; the final global route ends with no overflow
and detailed routing with 0 violations. ``runs/signoff.csv`` changed only in
the top's hold and setup slack, power and wire length; the partition's
figures equal run 030's, since its layout did not change.

Figures
-------

Sign-off's figures of the top, hold cells and clock arrivals from ``make
clock-report`` on the same build (``REPORT_BUILD`` set to it). Flat hold at
FF to three decimals comes from a copy of the flat timing script that prints
them, run on the same build.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - top, run 030
     - top, run 033
   * - placed cells / cell area (um²)
     - 32,009 / 6,412
     - 32,009 / 6,412
   * - cells added for hold, all stages
     - 1,095
     - 1,095
   * - setup at SS (ps)
     - +63.3
     - +61.2
   * - hold at SS / FF (ps)
     - +41.8 / +9.1
     - +44.3 / +10.6
   * - flat setup at SS / hold at FF (ps)
     - +50.8 / +4.985
     - +46.7 / +5.145
   * - power (mW)
     - 194.75
     - 194.76
   * - static IR drop
     - 1.98%
     - 1.98%
   * - wire length (um)
     - 618,897
     - 619,239
   * - DRC, sign-off's windows
     - 0 judged, 404 of 2,016 windows
     - 0 judged, 404 of 2,016 windows (290,583 stock markers)
   * - core_clk skew of the top's registers at SS, 1st to 99th percentile (ps)
     - 20.8
     - 22.3
   * - partitions' registers after the top's at SS / FF (ps)
     - 8.9 to 21.5 / -1.3 to 8.6
     - 9.0 to 20.2 / -1.6 to 7.8

Every target of release 1.1 is met on this layout: the top's hold at FF is
+10.6 ps against +10 ps, and flat hold at FF +5.145 ps against +5 ps, on
``hresetn`` to ``ahb_hreadyout``. The hold cells and the clock tree are
those of run 030, since the move comes after the last hold repair and the
tree; the routed repair added no cell at the top. The partitions' offset
against the top's registers still exceeds the design plan's 20 ps at
``u_part0`` (20.2 ps), with ``u_part4`` at 20.0 ps.

DRC of the top outside the partitions
-------------------------------------

``make check-drc-top-area CHECK_DRC_THREADS=14`` ran on the same build after
the sign-off run, from 15:40 to 16:20 UTC (31,215 processor-seconds)::

  drc top area around 8 x mcr_part final.gds (metal rules, 322 full tiles, 190 M6 and up): 0 judged markers in 0 rules, 468397 stock markers, 492678 markers in the margins left to their own tiles

Without --record
----------------

``make signoff``, with no options and so with sign-off's default of 6
threads, then ran on a clean clone of commit 8da58d2, which adds this record,
``runs/signoff.csv`` from the run above and documents, with ``build/`` a link
to an empty folder and an empty ``HOME``, from 16:21 to 17:54 UTC (1 h 33
min, 13.9 GB peak memory). It ended with exit status 0::

  PASS part_layout (91 s)
  PASS part_signoff (989 s)
  PASS part_checks (6 s)
  PASS part_drc_full (720 s)
  PASS top_layout (133 s)
  PASS top_signoff (3546 s)
  PASS top_flat (32 s)
  PASS top_checks (13 s)
  PASS handoff (25 s)
  PASS handoff_check (23 s)

  mcr_part: SIGNOFF PASS mcr_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults; flat timing: the hierarchy is timed flat at mcr_top; own checks PASS; whole-die DRC PASS
  mcr_top: SIGNOFF PASS mcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults; flat timing FLAT PASS: func SS setup +46.7, func SS hold +15.3, func FF setup +109.7, func FF hold +5.1, shift SS setup +1800.4, shift SS hold +15.3, shift FF setup +1859.7, shift FF hold +5.1 ps; own checks PASS
  hand-off: views PASS; check PASS

The record check passed at both levels against the figures above, and the
hand-off check gave the same largest difference, 1.006 ps at
``egr_data[275]``.

Not run
-------

``--release`` was not run on this layout, and no release was cut from it.
The port clock and slack tables of the integration
notes were not measured again, and describe release 1.1's layout.
