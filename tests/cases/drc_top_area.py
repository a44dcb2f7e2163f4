#!/usr/bin/env python3
# a top of 130 by 60 um with one stand-in partition placed at (24, 8) um,
# whose own M2 spacing fault lies in its interior and is left to the
# partition's check; each variant adds one fault of the top's
#   channel   two M2 wires 10 nm apart in the channel east of the partition
#   band      a top M2 wire 10 nm from the partition's pin across its west edge
#   over      two M7 wires 10 nm apart over the partition's interior
#   unplaced  the stand-in under another cell name
# usage: drc_top_area.py VARIANT OUT.gds
import sys

import klayout.db as db

variant, path = sys.argv[1], sys.argv[2]
if variant not in ("channel", "band", "over", "unplaced"):
    raise SystemExit(f"unknown variant {variant}")

layout = db.Layout()
layout.dbu = 0.00025
boundary = layout.layer(235, 0)
m2 = layout.layer(20, 0)
m7 = layout.layer(70, 0)

partition = layout.create_cell("mcr_part_old" if variant == "unplaced" else "mcr_part")
partition.shapes(boundary).insert(db.DBox(0, 0, 64, 44))
partition.shapes(m2).insert(db.DBox(0.2, 20.0, 3.0, 20.040))
partition.shapes(m2).insert(db.DBox(18.0, 20.0, 20.0, 20.040))
partition.shapes(m2).insert(db.DBox(18.0, 20.050, 20.0, 20.090))

top = layout.create_cell("drc_top_case")
top.shapes(boundary).insert(db.DBox(0, 0, 130, 60))
top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DVector(24, 8))))

if variant in ("channel", "unplaced"):
    top.shapes(m2).insert(db.DBox(104.0, 30.0, 106.0, 30.040))
    top.shapes(m2).insert(db.DBox(104.0, 30.050, 106.0, 30.090))
elif variant == "band":
    top.shapes(m2).insert(db.DBox(20.0, 28.050, 25.0, 28.090))
elif variant == "over":
    top.shapes(m7).insert(db.DBox(50.0, 20.0, 50.032, 30.0))
    top.shapes(m7).insert(db.DBox(50.042, 20.0, 50.074, 30.0))
layout.write(path)
