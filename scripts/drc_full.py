#!/usr/bin/env python3
"""Whole-die DRC of one GDS with the flow's ASAP7 KLayout deck.

Sign-off's drc check runs the same deck on a sample of 10 um windows, and
its draws favour windows with logic cells. This check covers the whole die:
it cuts the layout into tiles of TILE_UM (20 um by default), each clipped
with MARGIN_UM (2 um) of its neighbours around it, runs the deck on every
clip as a process of its own (JOBS at a time), and keeps each marker whose
centre lies in its tile's own area, so that a marker that the clip's edge
makes (a wire cut short) is dropped and a marker over a tile's edge is
counted once (one that reaches past a margin on both sides of that edge is
cut by both clips, and may be counted in both tiles). It runs the deck's metal and via rules (RULES=metal, the
default) or all its rules but the latch-up rule (RULES=all), and fails on
every marker outside the rule classes that sign-off counts as stock
(markers that stock ASAP7 blocks also have). A clip whose deck stops or
runs over TILE_MINUTES fails the check.

usage: drc_full.py GDS OUT_DIR [JOBS]
"""
import collections
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# the rule classes that sign-off's drc notes as stock on this design; the
# deck names the M1.S.2 output with two blanks. LIG.LISD.S.7 is among the
# classes that sign-off takes as stock for the kit's cells and their
# abutment; its markers here lie where a TIEHIx1 abuts a DECAPx10.
STOCK_RULES = {
    "  ", "LIG.S.4-5", "LIG.LISD.S.7", "M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5", "V0.S.1",
    "V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2",
}

TILE_UM = float(os.environ.get("TILE_UM", "20"))
MARGIN_UM = float(os.environ.get("MARGIN_UM", "2"))
TILE_MINUTES = float(os.environ.get("TILE_MINUTES", "90"))

# rules of the devices and local interconnect inside the cells
DEVICE_RULES = ("WELL", "FIN", "GATE", "ACTIVE", "SRAM", "GCUT", "NSELECT", "PSELECT", "VT", "SDT", "LISD", "LIG")


def deck_text():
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
    rules = os.environ.get("RULES", "metal")
    if rules == "metal":
        device = r'^[^\n]*\.output\("(?:%s)\.[^\n]*$' % "|".join(DEVICE_RULES)
        text, count = re.subn(device, "", text, flags=re.MULTILINE)
        if count < 50:
            raise SystemExit(f"{source}: only {count} device rules found")
    elif rules != "all":
        raise SystemExit(f"RULES={rules}: metal or all")
    return text


def cut_tiles(gds, folder):
    """Writes one clip for each tile; returns [(name, tile box in um, clip path)]."""
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"{gds}: {len(tops)} top cells, expected one")
    top = tops[0]
    die = top.dbbox()
    if die.empty():
        raise SystemExit(f"{gds}: empty layout")
    columns, rows = math.ceil(die.width() / TILE_UM), math.ceil(die.height() / TILE_UM)
    tiles = []
    for i in range(columns):
        for j in range(rows):
            left, bottom = die.left + i * TILE_UM, die.bottom + j * TILE_UM
            # the last column and row reach the die's edge
            right = die.right if i == columns - 1 else left + TILE_UM
            upper = die.top if j == rows - 1 else bottom + TILE_UM
            tile = db.DBox(left, bottom, right, upper)
            clip = tile.enlarged(MARGIN_UM, MARGIN_UM) & die
            index = layout.clip(top.cell_index(), clip)
            name = f"tile_{i:02d}_{j:02d}"
            layout.rename_cell(index, top.name + "_" + name)
            path = os.path.join(folder, name + ".gds")
            options = db.SaveLayoutOptions()
            options.select_cell(index)
            layout.write(path, options)
            layout.delete_cell(index)
            tiles.append((name, tile, path))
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


def markers(report, tile):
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
                (x == tile.right and tile.right >= DIE.right) or (y == tile.top and tile.top >= DIE.top):
            counts[rule_of(category)] += 1
        else:
            outside += 1
    return counts, outside


def run(deck, name, path, folder):
    report = os.path.join(folder, name + ".lyrdb")
    if os.path.exists(report):
        os.remove(report)
    log_path = os.path.join(folder, name + ".log")
    with open(log_path, "w") as log:
        try:
            done = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={path}", "-rd", f"report_file={report}"],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=TILE_MINUTES * 60)
        except subprocess.TimeoutExpired:
            return name, f"ran over {TILE_MINUTES:g} minutes"
    if done.returncode != 0 or not os.path.isfile(report):
        return name, f"the deck stopped (exit {done.returncode}); see {log_path}"
    return name, None


DIE = None


def main():
    global DIE
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    gds, out = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    jobs = int(sys.argv[3]) if len(sys.argv) == 4 else 4
    if not os.path.isfile(gds):
        raise SystemExit(f"{gds}: no such GDS")
    folder = os.path.join(out, "tiles")
    os.makedirs(folder, exist_ok=True)

    deck = os.path.join(out, "deck.lydrc")
    with open(deck, "w", newline="") as handle:
        handle.write(deck_text())
    tiles, columns, rows = cut_tiles(gds, folder)
    layout = db.Layout()
    layout.read(gds)
    DIE = layout.top_cells()[0].dbbox()
    print(f"{len(tiles)} tiles ({columns} x {rows}) of {TILE_UM:g} um with {MARGIN_UM:g} um margins, {jobs} at a time",
          flush=True)

    failed = []
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        futures = [pool.submit(run, deck, name, path, folder) for name, _, path in tiles]
        for future in concurrent.futures.as_completed(futures):
            name, error = future.result()
            if error:
                failed.append(f"{name}: {error}")
                print(f"{name}: {error}", flush=True)
    if failed:
        raise SystemExit(f"{len(failed)} of {len(tiles)} tiles did not finish")

    counts, outside = collections.Counter(), 0
    with open(os.path.join(out, "tiles.txt"), "w") as listing:
        for name, tile, _ in tiles:
            found, dropped = markers(os.path.join(folder, name + ".lyrdb"), tile)
            counts.update(found)
            outside += dropped
            listing.write(f"{name} {tile.left:.3f} {tile.bottom:.3f} {tile.right:.3f} {tile.top:.3f} "
                          f"{sum(found.values())} markers, {dropped} in the margin\n")

    judged = {rule: count for rule, count in counts.items() if rule not in STOCK_RULES}
    stock = sum(count for rule, count in counts.items() if rule in STOCK_RULES)
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        for rule, count in sorted(counts.items()):
            label = "stock" if rule in STOCK_RULES else "JUDGED"
            summary.write(f"{label} {rule.strip() or 'M1.S.2'} {count}\n")
    for rule, count in sorted(judged.items()):
        print(f"judged rule {rule}: {count} markers")
    print(f"drc whole die {os.path.basename(gds)} ({os.environ.get('RULES', 'metal')} rules, {len(tiles)} tiles): "
          f"{sum(judged.values())} judged markers in {len(judged)} rules, {stock} stock markers, "
          f"{outside} markers in the margins left to their own tiles")
    sys.exit(1 if judged else 0)


main()
