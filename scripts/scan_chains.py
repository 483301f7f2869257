#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def  # noqa: E402

CHAIN_MAX = 250
LANE_CHAINS = 16
UNIT_CHAINS = 76
SEARCH_DEPTH = 24             # buffers and inverters between two links


class ChainError(Exception):
    pass


def links_behind(design, net, scan_out, lane_chains):
    """Every scan input, lane scan input or the scan_out pin that a net reaches through buffers and inverters."""
    components = design["components"]
    pins_of = design["pins_of"]
    found = []
    frontier = [(net, 0)]
    seen = {net}
    for _ in range(SEARCH_DEPTH):
        following = []
        for current, inverted in frontier:
            for inst, term in design["nets"].get(current, []):
                if inst == "PIN":
                    if term == scan_out:
                        found.append(("end", None, inverted))
                    continue
                cell = components[inst]["cell"]
                if cell.startswith("SDF") and term == "SI":
                    found.append((inst, pins_of.get((inst, "QN")), inverted ^ 1))
                elif cell == "vperm_lane" and term.startswith("scan_in["):
                    index = int(term[8:-1])
                    length, flip = lane_chains[index]
                    found.append(((inst, index, length), pins_of.get((inst, f"scan_out[{index}]")), inverted ^ flip))
                elif re.match(r"(BUF|HB|CKBUF)", cell) and term == "A":
                    following.append((pins_of.get((inst, "Y")), inverted))
                elif re.match(r"(INV|CKINV)", cell) and term == "A":
                    following.append((pins_of.get((inst, "Y")), inverted ^ 1))
        frontier = [(current, inverted) for current, inverted in following if current and current not in seen]
        seen.update(current for current, _ in frontier)
    return found


def trace(design, index, lane_chains):
    """Flops and inversion from scan_in[index] to scan_out[index], with the lane chains passed."""
    scan_out = f"scan_out[{index}]"
    net = design["pins_of"].get(("PIN", f"scan_in[{index}]"))
    flops = []
    lanes = []
    length = 0
    inverted = 0
    while True:
        if net is None:
            raise ChainError(f"chain {index} ends in an open net after {length} flops")
        links = links_behind(design, net, scan_out, lane_chains)
        if len(links) != 1:
            names = ", ".join(str(link[0]) for link in links) or "nothing"
            raise ChainError(f"chain {index} reaches {names} after {length} flops, not one link")
        link, net, inverted = links[0][0], links[0][1], inverted ^ links[0][2]
        if link == "end":
            return length, inverted, flops, lanes
        if isinstance(link, tuple):
            lanes.append(link[:2])
            length += link[2]
        else:
            flops.append(link)
            length += 1
        if length > 10 * CHAIN_MAX:
            raise ChainError(f"chain {index} loops")


def lane_from_def(path):
    design = load(path)
    return [trace(design, index, {})[:2] for index in range(LANE_CHAINS)], design


def load(path):
    if not os.path.exists(path):
        raise ChainError(f"no placed design at {path}")
    design = read_def(path)
    design["pins_of"] = {(inst, term): net for net, terms in design["nets"].items() for inst, term in terms}
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["vperm_lane", "vperm"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lane-def")
    parser.add_argument("--package", required=True)
    args = parser.parse_args()

    try:
        lane_chains, lane_design = lane_from_def(args.lane_def or args.def_file)
        if args.level == "vperm_lane":
            design = lane_design
            chains = LANE_CHAINS
        else:
            design = load(args.def_file)
            chains = UNIT_CHAINS

        lengths = []
        inversions = []
        stitched = []
        for index in range(chains):
            length, inverted, flops, lanes = trace(design, index, lane_chains)

            # The unit's chains 0 to 63 are the lanes' own, lane by lane.
            if args.level == "vperm":
                expected = [(f"u_lane{index // LANE_CHAINS}", index % LANE_CHAINS)] if index < 4 * LANE_CHAINS else []
                if lanes != expected:
                    raise ChainError(f"chain {index} passes lane chains {lanes}, planned {expected}")
            if not 0 < length <= CHAIN_MAX:
                raise ChainError(f"chain {index} holds {length} flops, 1 to {CHAIN_MAX} allowed")
            lengths.append(length)
            inversions.append(inverted)
            stitched.extend(flops)
    except ChainError as error:
        print(f"scan chains: {error}")
        return 1

    # Every scan flop of the level sits on exactly one chain.
    scan_flops = {name for name, component in design["components"].items() if component["cell"].startswith("SDF")}
    if len(stitched) != len(set(stitched)) or set(stitched) != scan_flops:
        print(f"scan chains: {len(set(stitched))} of {len(scan_flops)} scan flops on the chains, {len(stitched)} links")
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.package)), exist_ok=True)
    with open(args.package, "w") as package:
        package.write("`timescale 1ns/1ps\n\npackage scan_chains_pkg;\n")
        package.write(f"  localparam int CHAINS = {chains};\n")
        package.write(f"  localparam int LONGEST = {max(lengths)};\n")
        package.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        package.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        package.write("endpackage\n")

    for index in range(chains):
        print(f"chain {index:2d}  {lengths[index]:3d} flops  {'inverted' if inversions[index] else 'true'}")
    print(f"scan chains: {chains} chains, {sum(lengths)} flops, {len(stitched)} of them at this level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
