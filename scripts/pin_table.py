#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_lines  # noqa: E402
from checksum import sha1  # noqa: E402
import scan_chains  # noqa: E402

LANES = 4
LANE_CHAINS = 16
MODES = ("func", "shift")
PS_PER_NS = 1000  # SDC times are in ps, the limits' in ns

# Bus groups in table order, with the edge each must lie on. Supply pins are straps over the die.
GROUPS = [
    ("rf_*", "N"),
    ("uop_*", "S"),
    ("wakeup_*", "S"),
    ("s_axi_*", "S"),
    ("rst_n", "S"),
    ("axi_rst_n", "S"),
    ("scan_en", "S"),
    ("test_mode", "S"),
    ("scan_in", "S"),
    ("scan_out", "S"),
    ("clk", "S"),
    ("axi_clk", "S"),
    ("VDD", "over the die"),
    ("VSS", "over the die"),
]

# DEF orientation as a map of a shape's offset from the pin's origin
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

BIT = re.compile(r"^(.*?)(?:\[(\d+)\])?$")
RANGE = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
DELAY = re.compile(r"^(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+" + NUMBER + r"\s+(.+)$")
MULTICYCLE = re.compile(r"^set_multicycle_path -(setup|hold) (\d+)( -end)? -from (\[get_ports \{[^}]*\}\]) "
                        r"-to \[get_clocks (\w+)\]$")
FALSE_PATH = re.compile(r"^set_false_path -(setup|hold) -from (\[get_ports \S+\])$")
CHAIN = re.compile(r"^chain\s+(\d+)\s+(\d+) flops\s+(true|inverted)\s*$")
CHAIN_SUMMARY = re.compile(r"^scan chains: (\d+) chains, (\d+) flops")


class TableError(Exception):
    pass


def split_bit(name):
    base, index = BIT.match(name).groups()
    return base, None if index is None else int(index)


# DEF PINS
def read_pins(path):
    if not os.path.exists(path):
        raise TableError(f"no DEF at {path}")
    dbu = die = None
    pins = {}
    pending = []
    previous = None
    seen_end = False
    for section, owner, words, line in def_lines.lines(path, ("PINS",)):
        if section is None:
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif words[:2] == ["END", "DESIGN"]:
                seen_end = True
            continue
        if owner is None:
            continue
        if words[0] == "-":
            if pending:
                raise TableError(f"pin {previous} has a shape without a placement")
            pins[owner] = {"direction": None, "use": "SIGNAL", "shapes": []}
            previous = owner
        pin = pins[owner]
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
        if "LAYER" in words:
            at = words.index("LAYER")
            numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[at + 2:]))]
            if len(numbers) != 4:
                raise TableError(f"pin {owner}: cannot read the shape in '{line.strip()}'")
            pending.append((words[at + 1], numbers))
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                at = words.index(status)
                x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
                if orient not in ORIENT:
                    raise TableError(f"pin {owner}: unknown orientation {orient}")
                for layer, (x0, y0, x1, y1) in pending:
                    corners = [ORIENT[orient](cx, cy) for cx, cy in ((x0, y0), (x1, y1))]
                    xs = sorted(x + cx for cx, _ in corners)
                    ys = sorted(y + cy for _, cy in corners)
                    pin["shapes"].append((layer, (xs[0], ys[0], xs[1], ys[1])))
                pending = []
    if pending:
        raise TableError(f"pin {previous} has a shape without a placement")
    if dbu is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA line")
    if not seen_end:
        raise TableError(f"{path} ends before END DESIGN")
    if not pins:
        raise TableError(f"{path}: no PINS section")
    for name, pin in pins.items():
        if not pin["shapes"]:
            raise TableError(f"pin {name} has no placed shape")
    return dbu, die, pins


def edge_of(name, pin, die):
    if pin["use"] in ("POWER", "GROUND"):
        return "over the die"
    touched = set()
    for _, (x0, y0, x1, y1) in pin["shapes"]:
        if y1 == die[3]:
            touched.add("N")
        if y0 == die[1]:
            touched.add("S")
        if x0 == die[0]:
            touched.add("W")
        if x1 == die[2]:
            touched.add("E")
    if len(touched) != 1:
        where = ", ".join(sorted(touched)) or "no edge"
        raise TableError(f"pin {name} lies on {where}, not on one edge of the die")
    return touched.pop()


def group_of(name):
    base, _ = split_bit(name)
    matches = [(pattern, edge) for pattern, edge in GROUPS if fnmatch.fnmatchcase(base, pattern)]
    if len(matches) != 1:
        found = ", ".join(pattern for pattern, _ in matches) or "no group"
        raise TableError(f"pin {name} falls into {found}")
    return matches[0]


# SDC
def expand(text, names):
    text = text.strip()
    match = re.fullmatch(r"\[get_ports\s+(?:\{(.*)\}|(\S+))\]", text)
    if not match:
        raise TableError(f"cannot read the port list {text}")
    found = set()
    for token in (match.group(1) or match.group(2)).split():
        bits = RANGE.match(token)
        if bits:
            base, low, high = bits.group(1), int(bits.group(2)), int(bits.group(3))
            chosen = {f"{base}[{index}]" for index in range(min(low, high), max(low, high) + 1)}
            chosen &= names
            if len(chosen) != abs(high - low) + 1:
                raise TableError(f"{token} names bits that the DEF lacks")
        elif re.fullmatch(r"\w+\[\d+\]", token):
            chosen = {token} & names
        else:
            chosen = {name for name in names
                      if fnmatch.fnmatchcase(name, token) or fnmatch.fnmatchcase(split_bit(name)[0], token)}
        if not chosen:
            raise TableError(f"port {token} matches no pin of the DEF")
        found |= chosen
    return found


def read_sdc(path, names):
    if not os.path.exists(path):
        raise TableError(f"no SDC at {path}")
    sdc = {"periods": {}, "delays": {}, "held": {}, "driver": None, "load": None, "multicycle": {}, "false": {}}
    references = {}
    port_sets = {}
    conditional = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            where = f"{path}:{number}"
            if not text or text.startswith("#"):
                continue
            if text.startswith("if ") and text.endswith("{"):
                conditional += 1
                continue
            if text == "}":
                conditional -= 1
                continue
            words = text.split()
            command = words[0]
            if command in ("set_clock_uncertainty", "set_timing_derate", "source"):
                continue
            if command == "create_clock":
                match = re.match(r"create_clock -name (\w+) -period " + NUMBER + r" \[get_ports (\w+)\]$", text)
                if not match:
                    raise TableError(f"{where}: cannot read '{text}'")
                sdc["periods"][match.group(1)] = (float(match.group(2)), match.group(3))
            elif command == "set" and "[at_mean_arrival" in text:
                match = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", text)
                if not match:
                    raise TableError(f"{where}: cannot read '{text}'")
                references[match.group(1)] = match.group(2)
            elif command == "set" and "[get_ports" in text:
                port_sets[words[1]] = expand(text.split(None, 2)[2], names)
            elif command == "set_case_analysis":
                for port in expand(text.split(None, 2)[2], names):
                    sdc["held"][port] = (words[1], conditional > 0)
            elif command == "set_multicycle_path":
                match = MULTICYCLE.match(text)
                if not match:
                    raise TableError(f"{where}: cannot read '{text}'")
                for port in expand(match.group(4), names):
                    sdc["multicycle"].setdefault(port, []).append(
                        f"{match.group(1)} {match.group(2)}" + (" at the end" if match.group(3) else "") + f" to {match.group(5)}")
            elif command == "set_false_path":
                match = FALSE_PATH.match(text)
                if not match:
                    raise TableError(f"{where}: cannot read '{text}'")
                for port in expand(match.group(2), names):
                    sdc["false"].setdefault(port, []).append(match.group(1))
            elif command == "set_driving_cell":
                sdc["driver"] = words[words.index("-lib_cell") + 1]
            elif command == "set_load":
                sdc["load"] = float(words[1])
            elif command in ("set_input_delay", "set_output_delay"):
                match = DELAY.match(text)
                if not match or match.group(2) not in references:
                    raise TableError(f"{where}: cannot read '{text}'")
                kind = "input" if command == "set_input_delay" else "output"
                clock = references[match.group(2)]
                ports = match.group(5)
                ports = port_sets[ports[1:]] if ports.startswith("$") and ports[1:] in port_sets else expand(ports, names)
                for port in ports:
                    delay = sdc["delays"].setdefault((port, kind), {"clock": clock})
                    if delay["clock"] != clock or match.group(3) in delay:
                        raise TableError(f"{where}: {port} gets a second {kind} delay")
                    delay[match.group(3)] = float(match.group(4))
            else:
                raise TableError(f"{where}: cannot read '{text}'")
    if conditional != 0:
        raise TableError(f"{path}: unbalanced braces")
    return sdc


def port_ranges(ports):
    """Ports written as ``bus[low..high]`` where their bits run without a gap."""
    buses = {}
    for port in ports:
        match = BIT.match(port)
        buses.setdefault(match.group(1), []).append(None if match.group(2) is None else int(match.group(2)))
    parts = []
    for bus, bits in sorted(buses.items()):
        if bits == [None]:
            parts.append(f"``{bus}``")
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            parts.append(f"``{bus}[{start}]``" if start == previous else f"``{bus}[{start}..{previous}]``")
            if bit is not None:
                start = previous = bit
    return ", ".join(parts)


# LIMITS
def port_limit(limits, name, mode):
    for entry in limits["timing"]["port"]:
        if mode in entry.get("modes", MODES) and fnmatch.fnmatchcase(name, entry["name"]):
            return entry
    raise TableError(f"no [[timing.port]] entry of the limits covers {name} in {mode}")


def clock_period(limits, name, mode):
    for entry in limits["timing"]["clock"]:
        if mode in entry.get("modes", MODES) and fnmatch.fnmatchcase(name, entry["name"]):
            return entry["period_ns"]
    raise TableError(f"no [[timing.clock]] entry of the limits covers {name} in {mode}")


def budget(name, pin, sdcs, limits, clocks):
    kind = {"INPUT": "input", "OUTPUT": "output"}.get(pin["direction"])
    if kind is None:
        raise TableError(f"pin {name} has direction {pin['direction']}")
    entry = {}
    for mode in MODES:
        sdc = sdcs[mode]
        held = sdc["held"].get(name)
        if held and not held[1]:
            entry[mode] = ("held", held[0], None)
            continue
        delay = sdc["delays"].get((name, kind))
        if delay is None or "max" not in delay or "min" not in delay:
            raise TableError(f"{mode} SDC gives {name} no -max and -min {kind} delay")
        largest, least = delay["max"] / PS_PER_NS, delay["min"] / PS_PER_NS
        low, high = port_limit(limits, name, mode)[f"{kind}_ns"]
        if largest < high - 1e-9 or least > low + 1e-9:
            raise TableError(f"{mode} SDC gives {name} {least:g} to {largest:g} ns, the limits ask "
                             f"at most {low:g} and at least {high:g}")
        if delay["clock"] not in clocks:
            raise TableError(f"{name} is timed from {delay['clock']}, which no create_clock makes")
        entry[mode] = (delay["clock"], largest, least)
    return entry


# SCAN CHAINS
def read_chains(path, count):
    if not os.path.exists(path):
        raise TableError(f"no chain report at {path}")
    chains = {}
    total = None
    with open(path) as report:
        for line in report:
            if not line.strip():
                continue
            match = CHAIN.match(line)
            summary = CHAIN_SUMMARY.match(line)
            if match:
                chains[int(match.group(1))] = (int(match.group(2)), match.group(3) == "inverted")
            elif summary:
                total = (int(summary.group(1)), int(summary.group(2)))
            else:
                raise TableError(f"{path}: cannot read '{line.strip()}'")
    if total is None or sorted(chains) != list(range(count)) or total[0] != count:
        raise TableError(f"{path}: expected {count} chains and a summary line")
    if total[1] != sum(length for length, _ in chains.values()):
        raise TableError(f"{path}: the summary's flop count is not the sum of the chains")
    return chains


def stitching(def_path, unit, lane):
    try:
        design = scan_chains.load(def_path)
        for index in range(len(unit)):
            length, inverted, _, passed = scan_chains.trace(design, index, lane)
            planned = [(f"u_lane{index // LANE_CHAINS}", index % LANE_CHAINS)] if index < LANES * LANE_CHAINS else []
            if passed != planned:
                raise TableError(f"chain {index} passes lane chains {passed} in the DEF, planned {planned}")
            if (length, inverted) != unit[index]:
                raise TableError(f"chain {index} holds {length} flops in the DEF, {unit[index][0]} in the report")
    except scan_chains.ChainError as error:
        raise TableError(str(error))


def lengths_text(lengths):
    counts = {}
    for length in lengths:
        counts[length] = counts.get(length, 0) + 1
    return ", ".join(f"{count} of {length}" for length, count in sorted(counts.items(), key=lambda item: -item[0]))


def chain_rows(unit, lane, sdc):
    for index, (length, _) in lane.items():
        for number in range(LANES):
            if unit[number * LANE_CHAINS + index][0] != length:
                raise TableError(f"unit chain {number * LANE_CHAINS + index} differs from lane chain {index}")
    clocks = []
    for index in range(len(unit)):
        start = sdc["delays"].get((f"scan_in[{index}]", "input"), {}).get("clock")
        end = sdc["delays"].get((f"scan_out[{index}]", "output"), {}).get("clock")
        if start is None or start != end:
            raise TableError(f"scan_in[{index}] and scan_out[{index}] are not timed from one clock")
        clocks.append(start)

    spans = []
    for number in range(LANES):
        first = number * LANE_CHAINS
        spans.append((first, first + LANE_CHAINS - 1, f"``u_lane{number}``, its chains 0 to {LANE_CHAINS - 1}"))
    first = LANES * LANE_CHAINS
    for index in range(first, len(unit)):
        if index == len(unit) - 1 or clocks[index + 1] != clocks[index]:
            spans.append((first, index, "top"))
            first = index + 1

    rows = []
    for low, high, level in spans:
        if len(set(clocks[low:high + 1])) != 1:
            raise TableError(f"chains {low} to {high} run on more than one clock")
        chains = str(low) if low == high else f"{low} to {high}"
        ports = f"[{low}]" if low == high else f"[{low}:{high}]"
        inverted = sum(unit[index][1] for index in range(low, high + 1))
        rows.append([chains, ports, level, clocks[low], lengths_text(unit[index][0] for index in range(low, high + 1)),
                     str(inverted)])
    return rows


# OUTPUT
def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def span_text(edge, centres, widths):
    axis = "y" if edge in ("W", "E") else "x"
    low, high = min(centres), max(centres)
    text = f"{axis} {low:.3f}" if low == high else f"{axis} {low:.1f} to {high:.1f}"
    if edge == "over the die":
        steps = sorted({round(b - a, 3) for a, b in zip(sorted(centres), sorted(centres)[1:])})
        pitch = f"every {steps[0]:g}" if len(steps) == 1 else f"{steps[0]:g} to {steps[-1]:g} apart"
        text = f"{len(centres)} straps, {text}, {'/'.join(f'{width:g}' for width in sorted(widths))} wide, {pitch}"
    return text


def ns(value):
    return "0" if value == 0 else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--chains", help="the top's chain report of the routed level")
    parser.add_argument("--lane-chains", help="the lane's chain report of the routed level")
    args = parser.parse_args()

    try:
        dbu, die, pins = read_pins(args.def_path)
        names = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        sdcs = {"func": read_sdc(args.func_sdc, names), "shift": read_sdc(args.shift_sdc, names)}
        if not os.path.exists(args.limits):
            raise TableError(f"no limits file at {args.limits}")
        with open(args.limits, "rb") as source:
            limits = tomllib.load(source)

        clocks = set(sdcs["func"]["periods"])
        clock_ports = {port: clock for clock, (_, port) in sdcs["func"]["periods"].items()}
        # The SDC may time the clocks faster than the limits' grade, all by one factor. Port delays
        # are absolute and do not follow the period.
        core_period = sdcs["func"]["periods"]["clk"][0] / PS_PER_NS
        factor = core_period / clock_period(limits, "clk", "func")
        if factor > 1 + 1e-9:
            raise TableError(f"func SDC gives clk {core_period:g} ns, longer than the limits' "
                             f"{clock_period(limits, 'clk', 'func'):g} ns")
        for clock, (period, _) in sdcs["func"]["periods"].items():
            limit = clock_period(limits, clock, "func")
            if abs(period / PS_PER_NS - factor * limit) > 1e-9:
                raise TableError(f"func SDC gives {clock} {period / PS_PER_NS:g} ns, not {factor * limit:g} ns "
                                 f"(the limits' {limit:g} ns at clk's ratio {factor:g})")

        # every signal pin to one group, one edge and one budget
        rows = {}
        for name, pin in pins.items():
            pattern, expected = group_of(name)
            edge = edge_of(name, pin, die)
            if edge != expected:
                raise TableError(f"pin {name} of {pattern} lies on {edge}, expected {expected}")
            base, index = split_bit(name)
            label = f"``{pattern}``"
            if pattern == "rf_*":
                width = 1 + max(split_bit(other)[1] for other in names if split_bit(other)[0] == base)
                if index is None or width % LANES:
                    raise TableError(f"pin {name}: {base} does not split into {LANES} lanes")
                label = f"``rf_*``, lane {index // (width // LANES)}"
            if name in clock_ports:
                timing = (f"{clock_ports[name]} (source)", "none", "none", "none")
            elif pin["use"] in ("POWER", "GROUND"):
                timing = ("none", "none", "none", "none")
            else:
                entry = budget(name, pin, sdcs, limits, clocks)
                func_clock, largest, least = entry["func"]
                shift = entry["shift"]
                shift_text = f"held {shift[1]}" if shift[0] == "held" else ns(shift[1])
                if shift[0] not in ("held", func_clock):
                    func_clock += f" ({shift[0]} in shift)"
                timing = (func_clock, ns(largest), ns(least), shift_text)
            direction = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}[pin["direction"]]
            layers = "/".join(sorted({layer for layer, _ in pin["shapes"]}))
            key = (label, direction, edge, layers) + timing
            row = rows.setdefault(key, {"count": 0, "centres": [], "widths": set(), "order": None})
            row["count"] += 1
            for _, (x0, y0, x1, y1) in pin["shapes"]:
                along_x = edge in ("N", "S", "over the die")
                row["centres"].append(((x0 + x1) if along_x else (y0 + y1)) / 2 / dbu)
                row["widths"].add(((x1 - x0) if along_x else (y1 - y0)) / dbu)
            order = ([pattern for pattern, _ in GROUPS].index(pattern), label, direction != "in", not timing[0].startswith("clk"))
            row["order"] = order

        # lanes' register-file pins in lane order from west to east
        spans = {}
        for key, row in rows.items():
            if key[0].startswith("``rf_*``, lane "):
                lane = int(key[0].rsplit(" ", 1)[1])
                low, high = spans.get(lane, (float("inf"), float("-inf")))
                spans[lane] = (min(low, min(row["centres"])), max(high, max(row["centres"])))
        ordered = [spans[lane] for lane in sorted(spans)]
        for lane, (west, east) in enumerate(zip(ordered, ordered[1:])):
            if west[1] >= east[0]:
                raise TableError(f"the rf_* pins of lane {lane} reach x {west[1]:.3f}, east of lane {lane + 1}'s")

        table = []
        for key, row in sorted(rows.items(), key=lambda item: item[1]["order"]):
            label, direction, edge, layers = key[:4]
            table.append([label, direction, str(row["count"]), edge, layers,
                          span_text(edge, row["centres"], row["widths"])] + list(key[4:]))

        chains = None
        if args.chains or args.lane_chains:
            if not (args.chains and args.lane_chains):
                raise TableError("the chain table needs both --chains and --lane-chains")
            lane = read_chains(args.lane_chains, LANE_CHAINS)
            unit = read_chains(args.chains, len([name for name in names if split_bit(name)[0] == "scan_in"]))
            stitching(args.def_path, unit, lane)
            chains = chain_rows(unit, lane, sdcs["func"])

        drivers = {entry["driver"] for entry in limits["timing"]["port"]}
        loads = {entry["load_ff"] for entry in limits["timing"]["port"]}
        for mode, sdc in sdcs.items():
            if {sdc["driver"]} != drivers or {sdc["load"]} != loads:
                raise TableError(f"{mode} SDC drives inputs with {sdc['driver']} and loads outputs with "
                                 f"{sdc['load']} fF, the limits {sorted(drivers)} and {sorted(loads)}")
    except (TableError, OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"pin table: FAIL {error}", file=sys.stderr)
        return 1

    sources = [args.func_sdc, args.shift_sdc, args.limits] + ([args.chains, args.lane_chains] if chains else [])
    print(f".. Generated by scripts/pin_table.py from {args.def_path} (sha1 {sha1(args.def_path)[:12]}),")
    print(f"   {', '.join(sources[:-1])} and {sources[-1]}.")
    print()
    print(rst_table(["ports", "dir", "pins", "edge", "layer", "position (um)", "clock",
                     "func max (ns)", "func min (ns)", "shift max (ns)"], table))
    print()
    held = {}
    for mode, sdc in sdcs.items():
        for port, (value, conditional) in sdc["held"].items():
            held.setdefault(port, []).append(f"{value} in {mode}" + (" (sign-off only)" if conditional else ""))
    for port in sorted(held):
        print(f"- ``{port}`` is held at {' and '.join(held[port])}.")
    multicycle = {}
    for mode, sdc in sdcs.items():
        for port, paths in sdc["multicycle"].items():
            multicycle.setdefault(port, []).append(f"{', '.join(paths)} in {mode}")
    for port in sorted(multicycle):
        print(f"- ``{port}`` has a multicycle path, {' and '.join(multicycle[port])}.")
    for mode, sdc in sdcs.items():
        checks = {}
        for port, kinds in sdc["false"].items():
            checks.setdefault(" and ".join(kinds), []).append(port)
        for kind, ports in sorted(checks.items()):
            print(f"- {port_ranges(ports)} {'has' if len(ports) == 1 else 'have'} no {kind} check in {mode} mode "
                  f"(a false path from the port).")
    print(f"- Every input is driven by {drivers.pop()} and every output loaded with {loads.pop():g} fF.")
    if chains:
        print()
        print(rst_table(["chains", "ports", "level", "clock", "flops", "inverted"], chains))

    edges = {}
    for name, pin in pins.items():
        if name in names:
            edge = edge_of(name, pin, die)
            edges[edge] = edges.get(edge, 0) + 1
    print(f"pin table: {len(pins)} pins, {len(names)} on the edges ("
          + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items())) + f"), {len(table)} rows"
          + (f"; {len(chains)} chain rows, stitching traced in the DEF" if chains else ""), file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
