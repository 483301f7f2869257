#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

LEVELS = ("vperm", "vperm_lane")
LANE_MASTER = "vperm_lane"

# Lane pins of each bus, as the report names them
BUSES = (
    ("window", "win_*"),
    ("source", "src_*"),
    ("spill", "spill_*"),
    ("status", "stat_*"),
    ("result", "rf_wr_*"),
)

NET_LINE = re.compile(r"net (\S+) (SIGNAL|CLOCK|RESET|SCAN|TIEOFF|ANALOG) (\d+\.\d+) ports (\S+) blocks (\S+)$")


def fail(message):
    raise SystemExit(f"xtalk nets: {message}")


def read_nets(path):
    nets = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            match = NET_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed line {number} of {path}: {line.strip()}")
            name, kind, length, ports, blocks = match.groups()
            nets[name] = {
                "kind": kind,
                "length": float(length),
                "ports": [] if ports == "-" else ports.split(","),
                "blocks": [] if blocks == "-" else [tuple(pin.split(":")) for pin in blocks.split(",")],
            }
    if not nets:
        fail(f"no net in {path}")
    return nets


# Lines of a SPEF, the range of each net's entry and its capacitance to ground, in couplings and in all
class Spef:

    def __init__(self, path, keep_lines):
        self.path = path
        self.names = {}
        self.ranges = {}
        self.ground = {}
        self.coupling = {}
        self.total = {}
        self.lines = [] if keep_lines else None
        self.header_end = None
        net = None
        section = None
        with open(path) as spef:
            for index, line in enumerate(spef):
                if keep_lines:
                    self.lines.append(line)
                if line.startswith("*D_NET"):
                    if self.header_end is None:
                        self.header_end = index
                    fields = line.split()
                    if len(fields) != 3:
                        fail(f"unparsed line {index + 1} of {path}: {line.strip()}")
                    net = self.names.get(fields[1], fields[1])
                    self.ranges[net] = [index, None]
                    self.total[net] = float(fields[2])
                    self.ground[net] = 0.0
                    self.coupling[net] = 0.0
                    section = None
                elif line.startswith("*END"):
                    if net is None:
                        fail(f"*END outside a net at line {index + 1} of {path}")
                    self.ranges[net][1] = index + 1
                    net = None
                    section = None
                elif line.startswith("*CAP"):
                    section = "cap"
                elif line.startswith("*RES") or line.startswith("*CONN"):
                    section = None
                elif self.header_end is None:
                    fields = line.split()
                    if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
                        self.names[fields[0]] = fields[1]
                elif section == "cap" and line.strip():
                    fields = line.split()
                    if len(fields) == 3:
                        self.ground[net] += float(fields[2])
                    elif len(fields) == 4:
                        self.coupling[net] += float(fields[3])
                    else:
                        fail(f"unparsed capacitance at line {index + 1} of {path}: {line.strip()}")
        if not self.ranges:
            fail(f"no net in {path}")
        if any(end is None for _, end in self.ranges.values()):
            fail(f"a net of {path} has no *END")

    # A SPEF of the given nets alone, with the couplings of the nets in scale times their factor
    def write(self, path, nets, scale=None):
        with open(path, "w") as out:
            out.writelines(self.lines[: self.header_end])
            for net in sorted(nets):
                start, end = self.ranges[net]
                section = None
                for line in self.lines[start:end]:
                    if line.startswith("*CAP"):
                        section = "cap"
                    elif line.startswith("*RES") or line.startswith("*END"):
                        section = None
                    elif section == "cap" and scale and net in scale and len(line.split()) == 4:
                        index, first, second, value = line.split()
                        line = f"{index} {first} {second} {float(value) * scale[net]:.6g}\n"
                    out.write(line)
                out.write("\n")


# Nets of both levels joined at the lane pins, each a list of parts (top or lane instance, net)
def flat_nets(nets, lanes):
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def join(first, second):
        parent[find(first)] = find(second)

    port_nets = {}
    for name, net in nets[LANE_MASTER].items():
        for port in net["ports"]:
            port_nets[port] = name
    for name, net in nets["vperm"].items():
        find(("vperm", name))
        for instance, master, pin in net["blocks"]:
            if master != LANE_MASTER:
                continue
            if pin not in port_nets:
                fail(f"{instance}/{pin} of top net {name} is on no lane net")
            join(("vperm", name), (instance, port_nets[pin]))
    for lane in lanes:
        for name in nets[LANE_MASTER]:
            find((lane, name))

    groups = {}
    for node in parent:
        groups.setdefault(find(node), []).append(node)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inputs", required=True, help="folder that make xtalk-inputs fills")
    parser.add_argument("--min-length", type=float, required=True, help="um, summed over both levels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--all", action="store_true", help="also split both whole extractions by kind of net")
    parser.add_argument("--fault-bus", help="bus whose couplings the long-net SPEFs scale")
    parser.add_argument("--fault-scale", type=float, default=1.0)
    args = parser.parse_args()

    for level in LEVELS:
        for name in ("6_final_nets.txt", "6_final_cc.spef", "6_final.spef"):
            if not os.path.isfile(f"{args.inputs}/{level}/{name}"):
                fail(f"missing input {args.inputs}/{level}/{name}")
    if args.fault_bus and args.fault_bus not in dict(BUSES):
        fail(f"no bus {args.fault_bus}")

    nets = {level: read_nets(f"{args.inputs}/{level}/6_final_nets.txt") for level in LEVELS}
    lanes = sorted({instance for net in nets["vperm"].values() for instance, master, _ in net["blocks"]
                    if master == LANE_MASTER})
    if not lanes:
        fail("the top's nets reach no lane")
    coupled = {level: Spef(f"{args.inputs}/{level}/6_final_cc.spef", True) for level in LEVELS}
    flow = {level: Spef(f"{args.inputs}/{level}/6_final.spef", False) for level in LEVELS}

    def level_of(part):
        return "vperm" if part[0] == "vperm" else LANE_MASTER

    # FLAT NETS
    # A net that crosses a lane's boundary counts the top's wire and the wire inside every lane it
    # reaches; each lane instance holds its own copy of the lane's nets.
    records = []
    kinds = {}
    for parts in flat_nets(nets, lanes):
        parts.sort(key=lambda part: (part[0] != "vperm", part))
        length = sum(nets[level_of(part)][part[1]]["length"] for part in parts)
        pins = sorted(f"{part[0]}/{port}" for part in parts if part[0] != "vperm"
                      for port in nets[LANE_MASTER][part[1]]["ports"])
        buses = [bus for bus, pattern in BUSES
                 if any(fnmatch.fnmatchcase(pin.split("/", 1)[1], pattern) for pin in pins)]
        kind = "clock" if any(nets[level_of(part)][part[1]]["kind"] == "CLOCK" for part in parts) else "data"
        for part in parts:
            kinds.setdefault((level_of(part), part[1]), set()).add(kind)
        if length <= args.min_length and not buses:
            continue
        coupling = 0.0
        total = 0.0
        for part in parts:
            level = level_of(part)
            name = part[1]
            if name not in coupled[level].ranges:
                if nets[level][name]["length"] > 0.0:
                    fail(f"routed net {part[0]}/{name} is not in {coupled[level].path}")
                continue
            if name not in flow[level].total:
                fail(f"net {part[0]}/{name} is not in {flow[level].path}")
            # Both extractions are of one layout: each net's total must agree.
            ours = coupled[level].total[name]
            theirs = flow[level].total[name]
            if abs(ours - theirs) > 1e-6 + 1e-3 * theirs:
                fail(f"net {part[0]}/{name}: {ours * 1e3:.4f} fF in {coupled[level].path}"
                     f" against {theirs * 1e3:.4f} fF in {flow[level].path}")
            coupling += coupled[level].coupling[name]
            total += coupled[level].total[name]
        records.append({
            "parts": parts,
            "length": length,
            "long": length > args.min_length,
            "kind": kind,
            "buses": buses,
            "pins": pins,
            "coupling": coupling,
            "total": total,
        })

    # LONG-NET SPEFS
    # One file for the top and one for each lane instance, data and clock nets apart.
    os.makedirs(args.out, exist_ok=True)
    for kind in ("data", "clock"):
        chosen = {}
        scale = {}
        for record in records:
            if not record["long"] or record["kind"] != kind:
                continue
            for part in record["parts"]:
                if part[1] in coupled[level_of(part)].ranges:
                    chosen.setdefault(part[0], set()).add(part[1])
                    if args.fault_bus in record["buses"]:
                        scale[part] = args.fault_scale
        for owner in ["vperm"] + lanes:
            level = "vperm" if owner == "vperm" else LANE_MASTER
            owned = {name: factor for (part_owner, name), factor in scale.items() if part_owner == owner}
            coupled[level].write(f"{args.out}/long_{kind}_{owner}.spef", chosen.get(owner, set()), owned)

    # WHOLE EXTRACTIONS
    # The same split of every net, for the record with all couplings bounded. The lanes share one
    # file, so a lane net must be of one kind in every instance.
    if args.all:
        for (level, name), found in kinds.items():
            if len(found) > 1:
                fail(f"lane net {name} is a clock net in one lane and a data net in another")
        for level in LEVELS:
            for kind in ("data", "clock"):
                chosen = {name for name in coupled[level].ranges if kinds.get((level, name)) == {kind}}
                coupled[level].write(f"{args.out}/all_{kind}_{level}.spef", chosen)
            missing = [name for name in coupled[level].ranges if (level, name) not in kinds]
            if missing:
                fail(f"{len(missing)} nets of {coupled[level].path}, as {missing[0]}, are in no net table")

    # NET TABLE
    # One line a flat net, its couplings as extracted and as the long-net SPEFs hold them, in fF
    with open(f"{args.out}/nets.txt", "w") as table:
        for record in sorted(records, key=lambda record: record["parts"]):
            owner, name = record["parts"][0]
            label = name if owner == "vperm" else f"{owner}/{name}"
            scaled = args.fault_scale if record["long"] and args.fault_bus in record["buses"] else 1.0
            parts = ",".join(f"{owner}:{name}" for owner, name in record["parts"])
            table.write(
                f"flat {label} length {record['length']:.3f} long {'yes' if record['long'] else 'no'}"
                f" kind {record['kind']} buses {','.join(record['buses']) or '-'}"
                f" coupling {record['coupling'] * 1e3:.4f} file_coupling {record['coupling'] * scaled * 1e3:.4f}"
                f" total {record['total'] * 1e3:.4f} pins {','.join(record['pins']) or '-'} parts {parts}\n")

    long_records = [record for record in records if record["long"]]
    clocks = sum(record["kind"] == "clock" for record in long_records)
    parts = sum(len(record["parts"]) for record in long_records)
    print(f"xtalk nets: {len(long_records)} flat nets longer than {args.min_length:g} um ({clocks} of them clock"
          f" nets), {parts} nets of the two levels; lanes {','.join(lanes)}")
    for bus, pattern in BUSES:
        members = [record for record in records if bus in record["buses"]]
        if not members:
            fail(f"no net on the {bus} pins ({pattern})")
        print(f"xtalk nets: {bus} ({pattern}) {len(members)} flat nets, {sum(record['long'] for record in members)} long")
    if args.fault_bus:
        scaled = [record for record in long_records if args.fault_bus in record["buses"]]
        if not scaled:
            fail(f"no long net on the {args.fault_bus} bus to scale")
        print(f"xtalk nets: couplings of {len(scaled)} long {args.fault_bus} nets times {args.fault_scale:g}"
              " in the long-net SPEFs")


if __name__ == "__main__":
    sys.exit(main())
