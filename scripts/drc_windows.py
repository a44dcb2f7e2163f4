#!/usr/bin/env python3
# Windows of the die that sign-off's DRC runs checked, from the clips that
# each run leaves in its drc folder; sign-off tiles the die into
# ceil(width / 10 um) x ceil(height / 10 um) windows and names none of them
import collections
import glob
import math
import re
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


# standard cells that are not filler, decap or tap, counted in the window of their origin
def logic_cells(path, columns, rows, width, height):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start, end = text.find("\nCOMPONENTS"), text.find("END COMPONENTS")
    if not units or start < 0 or end < 0:
        raise SystemExit(f"{path}: no units or components")
    scale = int(units.group(1))
    counts = collections.Counter()
    placed = re.finditer(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end])
    for match in placed:
        master = match.group(1)
        if "_ASAP7_75t_" not in master or re.search("FILLER|DECAP|TAPCELL", master):
            continue
        x, y = int(match.group(2)) / scale, int(match.group(3)) / scale
        counts[(min(int(x / (width / columns)), columns - 1), min(int(y / (height / rows)), rows - 1))] += 1
    if not counts:
        raise SystemExit(f"{path}: no logic cells found")
    return counts


# usage: drc_windows.py WIDTH HEIGHT [--def DEF] FOLDER...
def main():
    width, height = float(sys.argv[1]), float(sys.argv[2])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    folders = sys.argv[3:]
    logic = None
    if folders[:1] == ["--def"]:
        logic = logic_cells(folders[1], columns, rows, width, height)
        folders = folders[2:]
    covered = set()
    draws = collections.Counter()
    for folder in folders:
        clips = sorted(glob.glob(folder + "/window*.gds"))
        if not clips:
            raise SystemExit(f"{folder}: no window clips")
        found = [window_of(path, columns, rows, width, height) for path in clips]
        windows = {window for window, _ in found}
        draws.update(window for window, _ in found)
        unsure = sum(1 for _, sure in found if not sure)
        new = len(windows - covered)
        covered |= windows
        print(f"{folder}: {len(clips)} clips, {len(windows)} windows ({unsure} placed by their centre alone), "
              f"{new} new, {len(covered)} of {columns * rows} covered ({100.0 * len(covered) / (columns * rows):.1f}%)")
    if logic is not None:
        with_logic = set(logic)
        without = {(i, j) for i in range(columns) for j in range(rows)} - with_logic
        print(f"windows with logic cells: {len(covered & with_logic)} of {len(with_logic)} covered; "
              f"without: {len(covered & without)} of {len(without)} covered")
        ranked = sorted(with_logic, key=lambda window: logic[window])
        quarter = max(1, len(ranked) // 4)
        for name, part in (("fewest", ranked[:quarter]), ("most", ranked[-quarter:])):
            share = sum(draws[window] for window in part) / len(part)
            print(f"quarter of windows with the {name} logic cells: {share:.2f} draws a window")


main()
