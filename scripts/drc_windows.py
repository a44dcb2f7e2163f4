#!/usr/bin/env python3
# Windows of the die that sign-off's DRC runs checked, from the clips that
# each run leaves in its drc folder; sign-off tiles the die into
# ceil(width / 10 um) x ceil(height / 10 um) windows and names none of them
import glob
import math
import sys

import klayout.db as db

WINDOW_UM = 10.0
CELL_LAYERS = [(18, 0), (21, 0), (1, 0)]
HALO_UM = 3.0


def window_of(path, columns, rows, width, height):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    for layer, datatype in CELL_LAYERS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.is_empty():
            continue
        box = region.bbox().to_dtype(layout.dbu)
        step_x, step_y = width / columns, height / rows
        # the windows that hold the clip's cells with a cell's width to spare
        fitting = [(i, j) for i in range(columns) for j in range(rows)
                   if box.left >= i * step_x - HALO_UM and box.right <= (i + 1) * step_x + HALO_UM
                   and box.bottom >= j * step_y - HALO_UM and box.top <= (j + 1) * step_y + HALO_UM]
        x = (box.left + box.right) / 2
        y = (box.bottom + box.top) / 2
        central = (min(int(x / step_x), columns - 1), min(int(y / step_y), rows - 1))
        return central, len(fitting) == 1 and fitting[0] == central
    raise SystemExit(f"{path}: no shapes on the cell layers, window unknown")


def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    covered = set()
    for folder in sys.argv[3:]:
        clips = sorted(glob.glob(folder + "/window*.gds"))
        if not clips:
            raise SystemExit(f"{folder}: no window clips")
        found = [window_of(path, columns, rows, width, height) for path in clips]
        windows = {window for window, _ in found}
        unsure = sum(1 for _, sure in found if not sure)
        new = len(windows - covered)
        covered |= windows
        print(f"{folder}: {len(clips)} clips, {len(windows)} windows ({unsure} placed by their centre alone), "
              f"{new} new, {len(covered)} of {columns * rows} covered ({100.0 * len(covered) / (columns * rows):.1f}%)")


main()
