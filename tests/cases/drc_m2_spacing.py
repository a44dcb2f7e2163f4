#!/usr/bin/env python3
# two 40 nm M2 wires 10 nm apart, which the deck's M2 spacing rule for
# edges over 36 nm (18 nm) must mark; they lie across the edge between the
# first two 20 um tiles of the whole-die check, which a lone 40 um wire
# further up spans; usage: drc_m2_spacing.py OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("drc_case")
m2 = layout.layer(20, 0)
top.shapes(m2).insert(db.DBox(19.0, 0.0, 21.0, 0.040))
top.shapes(m2).insert(db.DBox(19.0, 0.050, 21.0, 0.090))
top.shapes(m2).insert(db.DBox(0.0, 3.0, 40.0, 3.040))
layout.write(sys.argv[1])
