#!/usr/bin/env python3
"""Whole-die DRC of one GDS with the flow's ASAP7 KLayout deck, in tiles.

With --partition, the GDS is a top with that cell placed in it. Tiles inside
a partition's interior then run only M6 and the layers above it, which the
top draws there, and the partition's own whole-die check covers the rest.
"""
import argparse
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# the rule classes that sign-off's drc notes as stock on this design's
# partition and top; the deck names the M1.S.2 output with two blanks.
# LIG.LISD.S.7 is among the classes that sign-off takes as stock for the
# kit's cells and their abutment; its markers here lie where a TIEHIx1
# abuts a DECAPx10.
STOCK_RULES = {
    "  ", "GATE.S.1", "LIG.S.4-5", "LIG.LISD.S.7", "M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5", "V0.S.1",
    "V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2", "V6.M7.AUX.2", "V7.M8.AUX.2",
}

TILE_UM = float(os.environ.get("TILE_UM", "20"))
MARGIN_UM = float(os.environ.get("MARGIN_UM", "2"))
TILE_MINUTES = float(os.environ.get("TILE_MINUTES", "90"))

# A marker that a top shape at a partition's edge takes part in lies within
# the deck's longest reach of that edge (2 um, as M8.W.5 and M9.W.5 shrink a
# wire by 1 um twice). The band adds the clip margin, so that every shape
# within reach of such a marker also lies in a checked tile.
REACH_UM = 2.0
BAND_UM = REACH_UM + MARGIN_UM

# rules of the devices and local interconnect inside the cells
DEVICE_RULES = ("WELL", "FIN", "GATE", "ACTIVE", "SRAM", "GCUT", "NSELECT", "PSELECT", "VT", "SDT", "LISD", "LIG")

# M6 and the layers above it, which the top draws over its partitions
UPPER_LAYERS = (60, 65, 70, 75, 80, 85, 90, 95, 96)


def deck_text(rules):
    source = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/drc/asap7.lydrc")
    with open(source, newline="") as handle:
        text = handle.read()

    # each clip runs flat as one tile on one core; the jobs run side by side
    edits = [
        (r"^deep\r?$", "flat"),
        (r"^threads\(8\)", "threads(1)"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise SystemExit(f"{source}: '{pattern}' found {count} times, expected once")

    # the latch-up rule grows every device's active by 30 um, more than a
    # tile's margin; sign-off's drc checks the taps between row cells
    text, count = re.subn(r'^.*\.output\("ACTIVE\.LUP\.1".*$', "", text, flags=re.MULTILINE)
    if count != 2:
        raise SystemExit(f"{source}: {count} lines of ACTIVE.LUP.1, expected 2")

    # the metal and via rules are what routing can break between the cells
    if rules == "metal":
        device = r'^[^\n]*\.output\("(?:%s)\.[^\n]*$' % "|".join(DEVICE_RULES)
        text, count = re.subn(device, "", text, flags=re.MULTILINE)
        if count < 50:
            raise SystemExit(f"{source}: only {count} device rules found")
    elif rules != "all":
        raise SystemExit(f"RULES={rules}: metal or all")
    return text


def partition_boxes(layout, top, name):
    """The outline of every placement of the partition's cell, in the top's um."""
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"no cell {name} in the layout")
    found = db.RecursiveInstanceIterator(layout, top)
    found.targets = [cell.cell_index()]
    boxes = [item.dtrans() * item.current_inst_element().inst().dbbox() for item in found.each()]
    if not boxes:
        raise SystemExit(f"no instance of {name} in {top.name}")
    return boxes


def cut_tiles(layout, top, die, folder, interiors):
    """Writes one clip a tile; returns [(name, tile box in um, clip path, interior)]."""
    columns, rows = math.ceil(die.width() / TILE_UM), math.ceil(die.height() / TILE_UM)
    upper = [index for index in layout.layer_indexes() if layout.get_info(index).layer in UPPER_LAYERS]
    tiles = []
    for i in range(columns):
        for j in range(rows):
            left, bottom = die.left + i * TILE_UM, die.bottom + j * TILE_UM
            # the last column and row reach the die's edge
            right = die.right if i == columns - 1 else left + TILE_UM
            top_edge = die.top if j == rows - 1 else bottom + TILE_UM
            tile = db.DBox(left, bottom, right, top_edge)
            interior = any(box.contains(tile.p1) and box.contains(tile.p2) for box in interiors)
            clip = tile.enlarged(MARGIN_UM, MARGIN_UM) & die
            index = layout.clip(top.cell_index(), clip)
            name = f"tile_{i:02d}_{j:02d}"
            layout.rename_cell(index, top.name + "_" + name)
            path = os.path.join(folder, name + ".gds")
            options = db.SaveLayoutOptions()
            options.select_cell(index)
            # over a partition's interior only the top's own layers are new
            if interior:
                options.deselect_all_layers()
                for layer in upper:
                    options.add_layer(layer, layout.get_info(layer))
            layout.write(path, options)
            layout.prune_cell(index, -1)
            tiles.append((name, tile, path, interior))
    return tiles, columns, rows


NUMBER = r"-?\d+(?:\.\d+)?(?:e-?\d+)?"


def centre(text, report):
    """The centre of a marker's box, from its polygon, edge, box or edge pair in um."""
    kind = text.split(":", 1)[0]
    if kind not in ("polygon", "edge", "box", "edge-pair"):
        raise SystemExit(f"{report}: a marker of unknown kind: {text[:80]}")
    values = [float(number) for number in re.findall(NUMBER, text.split(":", 1)[1])]
    if len(values) < 4 or len(values) % 2:
        raise SystemExit(f"{report}: a marker without coordinates: {text[:80]}")
    xs, ys = values[0::2], values[1::2]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def rule_of(category):
    """The rule's name: the deck gives LIG.LISD.S.7 its name and its description as one string."""
    name = category.strip("'").split(" : ", 1)[0]
    half = len(name) // 2
    if name.strip() and len(name) % 2 == 0 and name[:half] == name[half:]:
        name = name[:half]
    return name


def markers(report, tile, die):
    """Markers of one clip's report whose centre lies in its tile: {rule: count}, and those left out."""
    tree = ElementTree.parse(report)
    items = tree.getroot().find("items")
    if items is None:
        raise SystemExit(f"{report}: no items section")
    counts, outside = collections.Counter(), 0
    for item in items.findall("item"):
        category = item.findtext("category")
        value = item.findtext("values/value")
        if category is None or value is None:
            raise SystemExit(f"{report}: an item without a category or a value")
        x, y = centre(value.strip(), report)
        if tile.left <= x < tile.right and tile.bottom <= y < tile.top or \
                (x == tile.right and tile.right >= die.right) or (y == tile.top and tile.top >= die.top):
            counts[rule_of(category)] += 1
        else:
            outside += 1
    return counts, outside


def run(deck, name, path, folder):
    report = os.path.join(folder, name + ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log_path = os.path.join(folder, name + ".log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=TILE_MINUTES * 60)
        except subprocess.TimeoutExpired:
            return name, f"ran over {TILE_MINUTES:g} minutes", time.monotonic() - start
    if done.returncode != 0 or not os.path.isfile(report):
        return name, f"the deck stopped (exit {done.returncode}); see {log_path}", time.monotonic() - start
    return name, None, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds", metavar="GDS")
    parser.add_argument("out", metavar="OUT_DIR")
    parser.add_argument("jobs", metavar="JOBS", nargs="?", type=int, default=4)
    parser.add_argument("--partition", metavar="CELL")
    arguments = parser.parse_args()
    gds, out = os.path.abspath(arguments.gds), os.path.abspath(arguments.out)
    rules = os.environ.get("RULES", "metal")
    if not os.path.isfile(gds):
        raise SystemExit(f"{gds}: no such GDS")
    started = time.monotonic()
    folder = os.path.join(out, "tiles")
    os.makedirs(folder, exist_ok=True)

    deck = os.path.join(out, "deck.lydrc")
    with open(deck, "w", newline="") as handle:
        handle.write(deck_text(rules))

    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{gds}: {len(tops)} top cells, expected one")
    top = tops[0]
    die = top.dbbox()
    if die.empty():
        raise SystemExit(f"{gds}: empty layout")
    partitions = partition_boxes(layout, top, arguments.partition) if arguments.partition else []
    interiors = [box.enlarged(-BAND_UM, -BAND_UM) for box in partitions]
    tiles, columns, rows = cut_tiles(layout, top, die, folder, interiors)
    inner = sum(1 for tile in tiles if tile[3])
    for box in partitions:
        print(f"{arguments.partition} at ({box.left:g}, {box.bottom:g}) to ({box.right:g}, {box.top:g}) um")
    print(f"{len(tiles)} tiles ({columns} x {rows}) of {TILE_UM:g} um with {MARGIN_UM:g} um margins, {inner} inside "
          f"partitions with M6 and up only, {arguments.jobs} at a time", flush=True)

    failed, seconds = [], {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        futures = [pool.submit(run, deck, name, path, folder) for name, _, path, _ in tiles]
        for future in concurrent.futures.as_completed(futures):
            name, error, seconds[name] = future.result()
            if error:
                failed.append(f"{name}: {error}")
                print(f"{name}: {error}", flush=True)
    if failed:
        raise SystemExit(f"{len(failed)} of {len(tiles)} tiles did not finish")

    counts, places, outside = collections.Counter(), collections.defaultdict(list), 0
    with open(os.path.join(out, "tiles.txt"), "w") as listing:
        for name, tile, _, interior in tiles:
            found, dropped = markers(os.path.join(folder, name + ".lyrdb"), tile, die)
            counts.update(found)
            outside += dropped
            for rule in found:
                places[rule].append(name)
            listing.write(f"{name} {tile.left:.3f} {tile.bottom:.3f} {tile.right:.3f} {tile.top:.3f} "
                          f"{'interior' if interior else 'full'} {seconds[name]:.0f} s "
                          f"{sum(found.values())} markers, {dropped} in the margin\n")

    judged = {rule: count for rule, count in counts.items() if rule not in STOCK_RULES}
    stock = sum(count for rule, count in counts.items() if rule in STOCK_RULES)
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write(f"gds {gds}\n")
        summary.write(f"rules {rules}\n")
        summary.write(f"tiles {len(tiles)} ({columns} x {rows}) of {TILE_UM:g} um, margin {MARGIN_UM:g} um\n")
        summary.write(f"tiles checked with the full deck {len(tiles) - inner}\n")
        if partitions:
            summary.write(f"partitions {len(partitions)} of {arguments.partition}, band {BAND_UM:g} um\n")
            summary.write(f"tiles inside partitions, M6 and up only {inner}\n")
        summary.write(f"time {time.monotonic() - started:.0f} s, {sum(seconds.values()):.0f} s in the deck\n")
        summary.write(f"markers {sum(judged.values())} judged, {stock} stock, {outside} in the margins\n")
        for rule, count in sorted(counts.items()):
            label = "stock" if rule in STOCK_RULES else "JUDGED"
            summary.write(f"{label} {rule.strip() or 'M1.S.2'} {count}\n")
    for rule, count in sorted(judged.items()):
        print(f"judged rule {rule}: {count} markers in {', '.join(places[rule][:8])}")
    scope = f"top area around {len(partitions)} x {arguments.partition}" if partitions else "whole die"
    print(f"drc {scope} {os.path.basename(gds)} ({rules} rules, {len(tiles) - inner} full tiles, "
          f"{inner} M6 and up): {sum(judged.values())} judged markers in {len(judged)} rules, {stock} stock markers, "
          f"{outside} markers in the margins left to their own tiles")
    sys.exit(1 if judged else 0)


if __name__ == "__main__":
    main()
