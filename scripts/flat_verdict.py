#!/usr/bin/env python3
import re
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")

worst = {}
problems = []
for name in sys.argv[1:]:
    try:
        lines = open(name).read().splitlines()
    except OSError as error:
        problems.append(f"cannot read {name}: {error.strerror}")
        continue
    header = re.fullmatch(r"mode (\w+), corner (\w+)", lines[0]) if lines else None
    if not header:
        problems.append(f"{name}: no mode and corner line")
        continue
    mode, corner = header.groups()
    for line in lines[1:]:
        found = re.match(r"(setup|hold)\s+worst\s+(-?[0-9.]+) ps, total\s+(-?[0-9.]+) ps, (\d+) failing endpoints", line)
        if found:
            worst[(mode, corner, found[1])] = (float(found[2]), int(found[4]))
        elif line.startswith(("setup", "hold")):
            problems.append(f"{name}: unread line '{line}'")

parts = []
for mode in MODES:
    for corner in CORNERS:
        for check in CHECKS:
            if (mode, corner, check) not in worst:
                problems.append(f"no {check} figure for {mode} at {corner}")
                continue
            slack, failing = worst[(mode, corner, check)]
            if slack < 0 or failing:
                problems.append(f"{mode} {corner} {check} {slack:+.1f} ps, {failing} failing endpoints")
            parts.append(f"{mode} {corner} {check} {slack:+.1f}")

for problem in problems:
    print(problem)
print(("FLAT PASS" if not problems else "FLAT FAIL") + ": " + ", ".join(parts) + " ps")
sys.exit(1 if problems else 0)
