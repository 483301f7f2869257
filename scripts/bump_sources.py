#!/usr/bin/env python3
"""Feed points of the top's drop run: the supply bumps over the unit, on its M9 straps.

The bump map is the specification's (Floorplan and sizes): two rows of bumps at one quarter and
three quarters of the die's height, 25 um apart along each row and centred on the die, VDD and
VSS alternating, the second row starting with the other net, so that each rail has a bump every
50 um in each row. A bump joins the M9 straps of its net that lie under its 16 um pad, and each
such strap is fed at points 2 um apart along the pad. Reads the routed top's DEF and writes the
points as [power] sources for the top's sign-off configuration.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_lines  # noqa: E402
import power_sources  # noqa: E402

NETS = ("VDD", "VSS")
BUMP_STEP_UM = 25.0           # between neighbouring bumps of a row, VDD and VSS alternating
PAD_UM = 16.0                 # side of a bump's pad
POINT_STEP_UM = 2.0           # between feed points along a strap under a pad
ROW_FRACTIONS = (0.25, 0.75)  # rows, as parts of the die's height
STRAP = re.compile(r"^\s*(?:\+ ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")


def read_def(path):
    dbu = None
    die = None
    straps = {net: [] for net in NETS}
    for section, owner, words, line in def_lines.lines(path, ("SPECIALNETS",)):
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
        elif owner in straps:
            match = STRAP.match(line)
            if match:
                x0, y0 = int(match.group(2)), int(match.group(3))
                x1 = x0 if match.group(4) == "*" else int(match.group(4))
                y1 = y0 if match.group(5) == "*" else int(match.group(5))
                if x0 != x1:
                    sys.exit(f"bump sources: an M9 strap of {owner} is not vertical at ({x0}, {y0})")
                straps[owner].append((x0, min(y0, y1), max(y0, y1)))
    if dbu is None or die is None:
        sys.exit("bump sources: no UNITS or DIEAREA line")
    for net in NETS:
        if not straps[net]:
            sys.exit(f"bump sources: no M9 strap of {net}")
    return dbu, die, straps


def bumps(width, height):
    count = int(width // BUMP_STEP_UM)
    start = (width - (count - 1) * BUMP_STEP_UM) / 2
    placed = []
    for row, fraction in enumerate(ROW_FRACTIONS):
        y = height * fraction
        for index in range(count):
            net = NETS[(index + row) % 2]
            placed.append((net, start + index * BUMP_STEP_UM, y))
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--out", required=True, help="TOML file to write")
    args = parser.parse_args()

    dbu, die, straps = read_def(args.def_path)
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    points = {net: [] for net in NETS}
    pads = {net: 0 for net in NETS}
    for net, bx, by in bumps(width, height):
        under = [(x / dbu, low / dbu, high / dbu) for x, low, high in straps[net]
                 if abs(x / dbu - bx) <= PAD_UM / 2]
        if not under:
            sys.exit(f"bump sources: the {net} bump at ({bx:.3f}, {by:.3f}) has no M9 strap under its pad")
        pads[net] += 1
        steps = int(PAD_UM // POINT_STEP_UM)
        for x, low, high in under:
            for step in range(steps + 1):
                y = by - PAD_UM / 2 + step * POINT_STEP_UM
                if low <= y <= high:
                    points[net].append((x, y))

    power_sources.write(args.out, "scripts/bump_sources.py", [
        "The top's drop run is fed at the supply bumps of the specification's bump map, on",
        "the M9 straps under each bump's pad.",
    ], "M9", {net: sorted(points[net]) for net in NETS})
    print("bump sources: " + ", ".join(
        f"{pads[net]} {net} bumps with {len(points[net])} points" for net in NETS))


if __name__ == "__main__":
    main()
