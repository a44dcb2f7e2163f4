#!/usr/bin/env python3
"""Whole-die DRC of one GDS with the flow's ASAP7 KLayout deck.

Sign-off's drc check runs the same deck on a sample of 10 um windows, and
its draws favour windows with logic cells. This check runs the deck's metal
and via rules (RULES=metal, the default) or all its rules but the latch-up
rule (RULES=all) once over the whole die, and fails on every marker outside
the rule classes that sign-off counts as stock (markers that stock ASAP7
blocks also have).

usage: drc_full.py GDS OUT_DIR [THREADS]
"""
import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# the rule classes that sign-off's drc notes as stock on this design; the
# deck names the M1.S.2 output with two blanks
STOCK_RULES = {
    "  ", "LIG.S.4-5", "M4.S.3", "M4.S.4", "M4.S.5", "M5.S.5", "V0.S.1",
    "V2.M3.AUX.2", "V4.M5.AUX.2", "V5.M6.AUX.2",
}

TILE_UM = 20

# rules of the devices and local interconnect inside the cells
DEVICE_RULES = ("WELL", "FIN", "GATE", "ACTIVE", "SRAM", "GCUT", "NSELECT", "PSELECT", "VT", "SDT", "LISD", "LIG")


def deck_for(threads):
    source = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/drc/asap7.lydrc")
    with open(source, newline="") as handle:
        text = handle.read()

    # hierarchical mode runs these rules on one core; flat tiles spread them
    edits = [
        (r"^deep\r?$", "flat"),
        (r"^tiles\(1000\.um\)", f"tiles({TILE_UM}.um)"),
        (r"^threads\(8\)", f"threads({threads})"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            raise SystemExit(f"{source}: '{pattern}' found {count} times, expected once")

    # the latch-up rule grows every device's active by 30 um, which over the
    # whole die ran for over 40 minutes on one core without ending; it is
    # left out, and sign-off's drc checks the taps between row cells
    text, count = re.subn(r'^.*\.output\("ACTIVE\.LUP\.1".*$', "", text, flags=re.MULTILINE)
    if count != 2:
        raise SystemExit(f"{source}: {count} lines of ACTIVE.LUP.1, expected 2")

    # the device rules ran on one core for hours over the whole die; the
    # metal and via rules are what routing can break between the cells
    if os.environ.get("RULES", "metal") == "metal":
        device = r'^[^\n]*\.output\("(?:%s)\.[^\n]*$' % "|".join(DEVICE_RULES)
        text, count = re.subn(device, "", text, flags=re.MULTILINE)
        if count < 50:
            raise SystemExit(f"{source}: only {count} device rules found")
    return text


def markers(report):
    tree = ElementTree.parse(report)
    items = tree.getroot().find("items")
    if items is None:
        raise SystemExit(f"{report}: no items section")
    counts = collections.Counter()
    for item in items.findall("item"):
        category = item.findtext("category")
        if category is None:
            raise SystemExit(f"{report}: an item without a category")
        counts[category.strip("'")] += 1
    return counts


def main():
    if len(sys.argv) not in (3, 4):
        raise SystemExit(__doc__)
    gds, out = os.path.abspath(sys.argv[1]), os.path.abspath(sys.argv[2])
    threads = int(sys.argv[3]) if len(sys.argv) == 4 else 4
    if not os.path.isfile(gds):
        raise SystemExit(f"{gds}: no such GDS")
    os.makedirs(out, exist_ok=True)

    deck = os.path.join(out, "deck.lydrc")
    with open(deck, "w", newline="") as handle:
        handle.write(deck_for(threads))
    report = os.path.join(out, "markers.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    with open(os.path.join(out, "klayout.log"), "w") as log:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}",
                              "-rd", f"report_file={report}"], stdout=log, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not os.path.isfile(report):
        raise SystemExit(f"the deck stopped (exit {run.returncode}); see {out}/klayout.log")

    counts = markers(report)
    judged = {rule: count for rule, count in counts.items() if rule not in STOCK_RULES}
    stock = sum(count for rule, count in counts.items() if rule in STOCK_RULES)
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        for rule, count in sorted(counts.items()):
            label = "stock" if rule in STOCK_RULES else "JUDGED"
            summary.write(f"{label} {rule.strip() or 'M1.S.2'} {count}\n")
    for rule, count in sorted(judged.items()):
        print(f"judged rule {rule}: {count} markers")
    print(f"drc whole die {os.path.basename(gds)}: {sum(judged.values())} judged markers "
          f"in {len(judged)} rules, {stock} stock markers")
    sys.exit(1 if judged else 0)


main()
