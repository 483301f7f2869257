#!/usr/bin/env python3

import argparse
import re
import sys

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LANES = 4


def summary_lines(path, prefix):
    figures = {}
    with open(path) as summary:
        for line in summary:
            match = re.match(r"(\S+)\s+(setup|hold)\s+([-+]?\d+\.\d+) ps", line)
            if match and match.group(1).startswith(prefix):
                figures[(match.group(1), match.group(2))] = float(match.group(3))
    return figures


def tied_values(netlist):
    text = open(netlist).read()
    ties = {}
    for cell, net in re.findall(r"^\s*(TIEHI|TIELO)\w*\s+\S+\s*\(\s*\.[HL]\(([^)]+)\)\s*\);", text, re.M):
        ties[net.strip()] = 1 if cell == "TIEHI" else 0
    values = {}
    for lane, nets in re.findall(r"vperm_lane\s+(u_lane\d)\s*\(.*?\.lane_index\(\{([^}]*)\}\)", text, re.S):
        bits = [net.strip() for net in nets.split(",")]
        if len(bits) != 2 or any(bit not in ties for bit in bits):
            raise SystemExit(f"lane placements: {lane}'s lane_index is not tied by cells ({nets.strip()})")
        values[lane] = ties[bits[0]] * 2 + ties[bits[1]]
    if sorted(values) != [f"u_lane{index}" for index in range(LANES)]:
        raise SystemExit(f"lane placements: found lanes {sorted(values)} in {netlist}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/flat", help="folder of the flat and the lane sessions")
    parser.add_argument("--netlist", default="build/flat/inputs/vperm/6_final.v")
    parser.add_argument("--tolerance", type=float, default=3.0, help="ps")
    args = parser.parse_args()

    values = tied_values(args.netlist)
    failed = 0
    print(f"{'mode':6} {'corner':6} {'lane':8} {'index':5} {'check':5} {'flat':>8} {'alone':>8} {'diff':>7}")
    for mode in MODES:
        for corner in CORNERS:
            flat = summary_lines(f"{args.flat}/{mode}_{corner}/summary.txt", "inside_u_lane")
            alone = summary_lines(f"{args.flat}/lane_{mode}_{corner}/summary.txt", "lane_index_")
            for lane in sorted(values):
                for check in ("setup", "hold"):
                    flat_key = (f"inside_{lane}", check)
                    alone_key = (f"lane_index_{values[lane]}", check)
                    if flat_key not in flat or alone_key not in alone:
                        print(f"{mode:6} {corner:6} {lane:8} {values[lane]:5} {check:5} missing in a summary")
                        failed += 1
                        continue
                    difference = flat[flat_key] - alone[alone_key]
                    verdict = "" if abs(difference) <= args.tolerance else "  MISS"
                    failed += bool(verdict)
                    print(f"{mode:6} {corner:6} {lane:8} {values[lane]:5} {check:5} {flat[flat_key]:8.1f} "
                          f"{alone[alone_key]:8.1f} {difference:+7.1f}{verdict}")
    total = len(MODES) * len(CORNERS) * LANES * 2
    print(f"lane placements: {total - failed} of {total} within {args.tolerance} ps of the lane alone, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
