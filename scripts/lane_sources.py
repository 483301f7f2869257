#!/usr/bin/env python3
"""Feed points of the lane's own drop run: where the top's via stacks land on the lane's M5 straps.

Reads the routed top's DEF, takes every VIA56 cut on M5 inside each lane instance, turns it into
the lane's own coordinates (lanes 0 and 1 are mirrored), and writes them as [power] sources for
the lane's sign-off configuration. Fails unless all four lanes give the same points for each supply
net, so that one lane run stands for every instance.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_lines  # noqa: E402
import power_sources  # noqa: E402

LANE_MASTER = "vperm_lane"
LANES = 4
NETS = ("VDD", "VSS")
LANDING = re.compile(r"^\s*(?:\+ ROUTED|NEW) M5 \d+ \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (VIA56\S*)\s*$")
PLACED = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def read_lef_size(path):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % LANE_MASTER, text, re.S)
    if not match:
        sys.exit(f"lane sources: no SIZE for {LANE_MASTER} in {path}")
    return float(match.group(1)), float(match.group(2))


def read_def(path):
    dbu = None
    lanes = {}
    landings = {net: [] for net in NETS}
    for section, owner, words, line in def_lines.lines(path):
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
        elif section == "COMPONENTS":
            if words[0] == "-" and len(words) > 2 and words[2] == LANE_MASTER:
                match = PLACED.search(line)
                if not match:
                    sys.exit(f"lane sources: {words[1]} is not placed")
                lanes[words[1]] = (int(match.group(1)), int(match.group(2)), match.group(3))
        elif owner in landings:
            match = LANDING.match(line)
            if match:
                landings[owner].append((int(match.group(1)), int(match.group(2))))
    if dbu is None:
        sys.exit("lane sources: no UNITS line")
    return dbu, lanes, landings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed top DEF")
    parser.add_argument("--lef", required=True, help="the lane's abstract LEF, for its size")
    parser.add_argument("--out", required=True, help="TOML file to write")
    args = parser.parse_args()

    width_um, height_um = read_lef_size(args.lef)
    dbu, lanes, landings = read_def(args.def_path)
    if len(lanes) != LANES:
        sys.exit(f"lane sources: {len(lanes)} lanes in the DEF, expected {LANES}")
    width, height = round(width_um * dbu), round(height_um * dbu)

    points = {}
    for net in NETS:
        sets = {}
        for name, (x0, y0, orient) in sorted(lanes.items()):
            if orient not in ("N", "FN"):
                sys.exit(f"lane sources: {name} has orientation {orient}; only N and FN are handled")
            local = set()
            for x, y in landings[net]:
                if x0 <= x <= x0 + width and y0 <= y <= y0 + height:
                    local.add((x0 + width - x if orient == "FN" else x - x0, y - y0))
            if not local:
                sys.exit(f"lane sources: no {net} landing on {name}")
            sets[name] = local
        first = next(iter(sets.values()))
        for name, local in sets.items():
            if local != first:
                sys.exit(f"lane sources: {net} landings on {name} differ from the other lanes' "
                         f"({len(local)} against {len(first)})")
        points[net] = sorted(first)

    power_sources.write(args.out, "scripts/lane_sources.py", [
        "The lane's drop run is fed only where the top's M5-to-M8 via stacks land on its M5",
        "straps, the same points in every lane instance.",
    ], "M5", {net: [(x / dbu, y / dbu) for x, y in points[net]] for net in NETS})
    print(f"lane sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS landings, "
          f"equal in all {LANES} lanes")


if __name__ == "__main__":
    main()
