#!/usr/bin/env python3
# two 40 nm M2 wires 10 nm apart, which the deck's M2 spacing rule for
# edges over 36 nm (18 nm) must mark; usage: drc_m2_spacing.py OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("drc_case")
m2 = layout.layer(20, 0)
top.shapes(m2).insert(db.DBox(0.0, 0.0, 2.0, 0.040))
top.shapes(m2).insert(db.DBox(0.0, 0.050, 2.0, 0.090))
layout.write(sys.argv[1])
