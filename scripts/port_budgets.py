#!/usr/bin/env python3
"""Lane port budgets in each of the four placements, judged on the flat timing of both levels."""
import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checksum import sha1  # noqa: E402

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
END_LANES = ("u_lane0", "u_lane3")

# BUDGETS
# Integration notes, Lane port budgets, in ps: ports, input budget, output budget. None means the
# group has no port of that direction. In shift mode every port has the same budget, and the least
# delays of func mode.
GROUPS = (
    (("rf_*",), 440, 440),
    (("seq_*", "win_*"), 500, None),
    (("src_*", "stat_*"), None, 650),
    (("spill_*_rx_*",), 500, None),
    (("spill_*_tx_*",), None, 650),
    (("rst_n", "lane_index", "scan_*", "test_mode"), 650, 650),
)
# Least input delay of the register-file inputs, scan_in and rst_n, 0 at the others, and of every
# output
LEAST_INPUTS = ((("rf_*", "scan_in"), -50), (("rst_n",), -15))
LEAST_OUTPUT = -40
SHIFT_BUDGET = 3400

# PINS WITHOUT A PATH
# lanes, port, modes, status, value and source of a constant, reason. The value "lane" is the
# lane's own number.
IDLE = (
    (LANES, "lane_index", MODES, "constant", "lane", "tie", "tied to the lane's number in the top"),
    (LANES, "scan_en", ("func",), "constant", "0", "case", "held at 0 by case analysis"),
    (LANES, "test_mode", ("func",), "constant", "0", "case", "held at 0 by case analysis"),
    (LANES, "scan_en", ("shift",), "constant", "1", "case", "held at 1 by case analysis"),
    (LANES, "test_mode", ("shift",), "constant", "1", "case", "held at 1 by case analysis"),
    (LANES, "rst_n", ("shift",), "constant", "1", "case", "held inactive by case analysis"),
    (END_LANES, "spill_outer_rx_*", MODES, "constant", "0", "tie", "outer link tied idle at the ends of the row"),
    (END_LANES, "spill_outer_tx_*", MODES, "open", None, None, "outer link left open at the ends of the row"),
    (LANES, "src_valid", MODES, "open", None, None, "read only by an assertion in the top"),
    (LANES, "scan_in", ("func",), "untimed", "-", "-", "setup timed in shift mode alone, where SI is read"),
)

PORT_LINE = re.compile(r"port (u_lane\d) (\S+) (input|output) (timed|constant|open|untimed|unconnected) "
                       r"(\S+) (\S+) (\S+) (\S+)")
REFERENCE_LINE = re.compile(r"reference (u_lane\d) (\S+) (-?[0-9.]+) (-?[0-9.]+) (\d+) (-?[0-9.]+) (-?[0-9.]+)")
DECLARATION = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;")


class CheckError(Exception):
    pass


def base_name(pin):
    return pin.split("[", 1)[0]


def group_of(name, direction):
    """Index of the one budget group that holds the port, or None."""
    owners = [index for index, (patterns, input_budget, output_budget) in enumerate(GROUPS)
              if (input_budget if direction == "input" else output_budget) is not None
              and any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in patterns)]
    return owners[0] if len(owners) == 1 else None


def group_label(group):
    return " ".join(GROUPS[group][0])


def budget_of(group, direction, mode, name="", reset_budget=None):
    if mode == "shift":
        return SHIFT_BUDGET
    if reset_budget is not None and base_name(name) == "rst_n":
        return reset_budget
    return GROUPS[group][1] if direction == "input" else GROUPS[group][2]


def reset_budget_of(paths):
    """rst_n's largest input delay, in ps, from the last SDC of a product that moves it."""
    budget = None
    for path in paths:
        with open(path) as sdc:
            for line in sdc:
                match = re.match(r"set_input_delay \{\*\}\$outside -max ([0-9.]+) \[get_ports rst_n\]\s*$", line)
                if match:
                    budget = float(match[1])
    if budget is None:
        raise CheckError(f"no largest input delay of rst_n in {', '.join(paths)}")
    return int(budget) if budget.is_integer() else budget


def least_delay(name, direction):
    if direction == "output":
        return LEAST_OUTPUT
    for patterns, least in LEAST_INPUTS:
        if any(fnmatch.fnmatchcase(base_name(name), pattern) for pattern in patterns):
            return least
    return 0


def idle_entry(lane, name, mode):
    """(status, value, source, reason) of a pin that is expected to carry no path, or None."""
    for lanes, pattern, modes, status, value, source, reason in IDLE:
        if lane in lanes and mode in modes and fnmatch.fnmatchcase(base_name(name), pattern):
            if value == "lane":
                bit = int(name[name.index("[") + 1:-1]) if "[" in name else 0
                value = str((int(lane[-1]) >> bit) & 1)
            return status, value, source, reason
    return None


def as_expected(row, expected):
    if expected is None or row["status"] != expected[0]:
        return False
    return row["status"] == "open" or (row["low"] == expected[1] and row["extra"] == expected[2])


def lane_clock(path):
    """(clock port, period, setup uncertainty, hold uncertainty) from the lane's SDC of one mode."""
    with open(path) as sdc:
        text = sdc.read()
    clock = re.search(r"^create_clock -name (\w+) -period ([0-9.]+) \[get_ports \{?(\w+)\}?\]", text, re.M)
    setup = re.search(r"^set_clock_uncertainty -setup ([0-9.]+) \[get_clocks \{?(\w+)\}?\]", text, re.M)
    hold = re.search(r"^set_clock_uncertainty -hold ([0-9.]+) \[get_clocks \{?(\w+)\}?\]", text, re.M)
    if not clock or not setup or not hold or not clock[1] == setup[2] == hold[2]:
        raise CheckError(f"{path}: no clock with its period and setup and hold uncertainty")
    return clock[3], float(clock[2]), float(setup[1]), float(hold[1])


def lane_ports(path):
    """{pin: direction} of the lane module, one entry for each bit."""
    ports = {}
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == "vperm_lane"
            elif inside and line.startswith("endmodule"):
                break
            elif inside and (match := DECLARATION.match(line)):
                if match[1] == "inout":
                    raise CheckError(f"{path}: inout port {match[4]}")
                if match[2] is None:
                    ports[match[4]] = match[1]
                    continue
                high, low = int(match[2]), int(match[3])
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{match[4]}[{bit}]"] = match[1]
    if not ports:
        raise CheckError(f"{path}: no ports of vperm_lane")
    return ports


def read_table(path, mode, corner):
    """(inputs folder, clock references by lane, pin rows by (lane, pin)) of one session."""
    header = {}
    references = {}
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if match := PORT_LINE.fullmatch(line):
                if (match[1], match[2]) in rows:
                    raise CheckError(f"{path}:{number}: {match[1]}/{match[2]} listed twice")
                if match[4] == "timed" and not all(re.fullmatch(r"-?[0-9.]+", field) for field in match.group(6, 7)):
                    raise CheckError(f"{path}:{number}: timed pin without figures: {line}")
                rows[(match[1], match[2])] = {"direction": match[3], "status": match[4], "leaf": match[5],
                                              "low": match[6], "high": match[7], "extra": match[8]}
            elif match := REFERENCE_LINE.fullmatch(line):
                references[match[1]] = {"pin_early": float(match[3]), "pin_late": float(match[4]),
                                        "mean_early": float(match[6]), "mean_late": float(match[7])}
            elif (words := line.split()) and words[0] in ("mode", "corner", "inputs", "clocks"):
                header[words[0]] = words[1:]
            else:
                raise CheckError(f"{path}:{number}: line not understood: {line}")
    if header.get("mode") != [mode] or header.get("corner") != [corner]:
        raise CheckError(f"{path}: written for {header.get('mode')} {header.get('corner')}, not {mode} {corner}")
    if header.get("clocks") != ["clk"]:
        raise CheckError(f"{path}: lane pins timed on clocks {header.get('clocks')}, clk alone expected")
    if sorted(references) != list(LANES):
        raise CheckError(f"{path}: clock references for {sorted(references)}")
    if len(header.get("inputs", [])) != 1:
        raise CheckError(f"{path}: no inputs line")
    return header["inputs"][0], references, rows


def figures(row, reference, clock):
    """Setup and hold figure of one timed pin in ps, in the terms of the lane's SDC.

    An input is captured by the lane's registers on the early clock at the lane's clock pin, so
    it counts from the lane's late mean arrival less the early-to-late spread at that pin. An
    output is launched on the late clock, so the external delay needed after the late mean
    arrival is the period less the setup uncertainty and the required time, and the spread
    cancels. Hold is the mirror image."""
    _, period, setup_uncertainty, hold_uncertainty = clock
    spread = reference["pin_late"] - reference["pin_early"]
    low, high = float(row["low"]), float(row["high"])
    if row["direction"] == "input":
        return high - (reference["mean_late"] - spread), low - (reference["mean_early"] + spread)
    return (period + reference["mean_late"] - setup_uncertainty - high,
            reference["mean_early"] + hold_uncertainty - low)


class Results:
    def __init__(self):
        self.failures = []
        self.groups = {}
        self.idle = {}

    def fail(self, kind, text):
        self.failures.append((kind, text))

    def add(self, key, name, session, setup, budget, hold, least):
        group = self.groups.setdefault(key, {"pins": set(), "setup": None, "hold": None, "over": [], "under": []})
        group["pins"].add(name)
        if group["setup"] is None or budget - setup < group["setup"][3] - group["setup"][2]:
            group["setup"] = (name, session, setup, budget)
        if group["hold"] is None or hold - least < group["hold"][2] - group["hold"][3]:
            group["hold"] = (name, session, hold, least)
        if setup > budget:
            group["over"].append((name, session))
        if hold < least:
            group["under"].append((name, session))


def judge_session(path, mode, corner, ports, clock, results, reset_budget=None):
    """Judge one session's table and return the inputs folder that it names."""
    inputs, references, rows = read_table(path, mode, corner)
    session = f"{mode} {corner}"
    for lane in LANES:
        for name, direction in ports.items():
            if name == clock[0]:
                continue
            row = rows.pop((lane, name), None)
            if row is None:
                results.fail("missing", f"{lane}/{name} not in {path}")
                continue
            if row["direction"] != direction:
                results.fail("direction", f"{lane}/{name} is an {row['direction']} in {path}, an {direction} of the lane")
                continue
            group = group_of(name, direction)
            if group is None:
                results.fail("unclassified", f"{lane}/{name} ({direction}) falls in no budget group or in several")
                continue
            expected = idle_entry(lane, name, mode)
            status = row["status"]
            if status == "timed":
                if expected:
                    results.fail("expected idle", f"{lane}/{name} timed in {session}, listed as {expected[0]} "
                                 f"({expected[3]})")
                if row["extra"] != "clk^":
                    results.fail("clock", f"{lane}/{name} launched by {row['extra']} in {session}, clk^ expected")
                    continue
                setup, hold = figures(row, references[lane], clock)
                results.add((lane, group, direction), name, session, setup,
                            budget_of(group, direction, mode, name, reset_budget), hold,
                            least_delay(name, direction))
            elif as_expected(row, expected):
                results.idle.setdefault((lane, expected[3], status), {}).setdefault(session, set()).add(name)
            elif status in ("constant", "open"):
                found = "open" if status == "open" else f"constant {row['low']} ({row['extra']})"
                wanted = f"listed as {expected[0]} ({expected[3]})" if expected else "expected to be timed"
                results.fail("not timed", f"{lane}/{name} {found} in {session}, {wanted}")
            else:
                results.fail("not timed", f"{lane}/{name} {status} in {session}, no path at {row['leaf']}")
    for lane, name in sorted(rows):
        results.fail("unknown", f"{lane}/{name} in {path} is no port of the lane")
    return inputs


def pin_ranges(names):
    """Pins of one bus written as name[low..high] where they run without a gap."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        buses.setdefault(match[1] if match else name, []).append(int(match[2]) if match else None)
    parts = []
    for bus, bits in sorted(buses.items()):
        if None in bits:
            parts.append(bus)
        elif len(bits) == 1:
            parts.append(f"{bus}[{bits[0]}]")
        elif max(bits) - min(bits) + 1 == len(bits):
            parts.append(f"{bus}[{min(bits)}..{max(bits)}]")
        else:
            parts.append(f"{bus}[{len(bits)} bits]")
    return " ".join(parts)


def count(misses):
    pins = len({pin for pin, _ in misses})
    return f"{pins} pin" if pins == 1 else f"{pins} pins"


def report(results):
    print(f"{'lane':8} {'ports':34} {'dir':3} {'pins':>4}  {'setup, worst pin':24} {'ps':>7} {'budget':>6}  "
          f"{'at':11} {'hold, worst pin':24} {'ps':>6}  {'at':11} verdict")
    for lane in LANES:
        for group, (patterns, input_budget, output_budget) in enumerate(GROUPS):
            for direction, budget in (("input", input_budget), ("output", output_budget)):
                if budget is None:
                    continue
                label = f"{lane:8} {group_label(group):34} {direction[:-3]:3}"
                figures = results.groups.get((lane, group, direction))
                if figures is None:
                    print(f"{label} {0:4}  no timed pin")
                    continue
                name, session, setup, limit = figures["setup"]
                hold_name, hold_session, hold, least = figures["hold"]
                verdict = "FAIL" if figures["over"] or figures["under"] else "pass"
                print(f"{label} {len(figures['pins']):4}  {name:24} {setup:+7.1f} {limit:6}  {session:11} "
                      f"{hold_name:24} {hold:+6.1f}  {hold_session:11} {verdict}")
                if figures["over"]:
                    results.fail("setup", f"{lane} {group_label(group)} {direction[:-3]}: "
                                 f"{count(figures['over'])} over budget in "
                                 f"{', '.join(sorted({at for _, at in figures['over']}))}, worst {name} "
                                 f"{setup:+.1f} ps against {limit} ({session})")
                if figures["under"]:
                    results.fail("hold", f"{lane} {group_label(group)} {direction[:-3]}: "
                                 f"{count(figures['under'])} below {least} in "
                                 f"{', '.join(sorted({at for _, at in figures['under']}))}, worst {hold_name} "
                                 f"{hold:+.1f} ps ({hold_session})")
    print()
    for (lane, reason, status), sessions in sorted(results.idle.items()):
        names = set().union(*sessions.values())
        held = "all sessions" if len(sessions) == len(MODES) * len(CORNERS) else ", ".join(sorted(sessions))
        print(f"{status:8} {lane:8} {pin_ranges(names)}: {reason} ({held})")
    print()


def write_table(results, path):
    """The worst pins of every group as a reStructuredText table, for the integration notes."""
    columns = ("lane", "ports", "dir", "setup, worst pin", "ps", "budget", "hold, worst pin", "ps", "least")
    rows = []
    for lane in LANES:
        for group, (patterns, input_budget, output_budget) in enumerate(GROUPS):
            for direction, budget in (("input", input_budget), ("output", output_budget)):
                figures = results.groups.get((lane, group, direction))
                if budget is None or figures is None:
                    continue
                name, _, setup, limit = figures["setup"]
                hold_name, _, hold, least = figures["hold"]
                rows.append((lane, ", ".join(f"``{pattern}``" for pattern in patterns), direction[:-3],
                             f"``{name}``", f"{setup:+.1f}", str(limit), f"``{hold_name}``", f"{hold:+.1f}",
                             str(least)))
    widths = [max(len(column), *(len(row[index]) for row in rows)) for index, column in enumerate(columns)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(path, "w") as table:
        table.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default="build/flat", help="folder of the flat-timing sessions")
    parser.add_argument("--constraints", default="constraints", help="folder of the lane's SDC files")
    parser.add_argument("--lane-netlist", help="lane netlist; by default the one that the sessions read")
    parser.add_argument("--rst", help="also write the worst pins of every group as a table to this file")
    parser.add_argument("--reset-sdc", nargs="+", help="a product's SDC files read after the lane's that move rst_n's budget")
    args = parser.parse_args()

    results = Results()
    reset_budget = None
    if args.reset_sdc:
        try:
            reset_budget = reset_budget_of(args.reset_sdc)
        except OSError as error:
            results.fail("unreadable", f"{error.filename}: {error.strerror}")
        except CheckError as error:
            results.fail("unreadable", str(error))
    inputs_read = set()
    ports = None
    for mode in MODES:
        for corner in CORNERS:
            path = f"{args.flat}/{mode}_{corner}/lane_ports.txt"
            try:
                clock = lane_clock(f"{args.constraints}/vperm_lane_{mode}.sdc")
                if ports is None:
                    ports = lane_ports(args.lane_netlist or f"{read_table(path, mode, corner)[0]}/vperm_lane/6_final.v")
                inputs_read.add(judge_session(path, mode, corner, ports, clock, results, reset_budget))
            except OSError as error:
                results.fail("unreadable", f"{error.filename}: {error.strerror}")
            except CheckError as error:
                results.fail("unreadable", str(error))
    if len(inputs_read) > 1:
        results.fail("inputs", f"the sessions read different inputs: {', '.join(sorted(inputs_read))}")
    for inputs in sorted(inputs_read):
        sums = [f"{level} {sha1(path)[:12]}" if os.path.exists(path := f"{inputs}/{level}/6_final.def")
                else f"{level} missing" for level in ("vperm", "vperm_lane")]
        print(f"flat timing in {args.flat}, inputs {inputs} (6_final.def sha1 {', '.join(sums)})")

    report(results)
    if args.rst and results.groups:
        write_table(results, args.rst)
    by_kind = {}
    for kind, text in results.failures:
        by_kind.setdefault(kind, []).append(text)
    for kind, texts in by_kind.items():
        shown = texts if kind in ("setup", "hold") else texts[:10]
        for text in shown:
            print(f"FAIL  {text}")
        if len(texts) > len(shown):
            print(f"FAIL  and {len(texts) - len(shown)} more of kind '{kind}'")
    passed = sum(not group["over"] and not group["under"] for group in results.groups.values())
    print(f"port budgets: {passed} of {len(results.groups)} lane port groups within budget, "
          f"{len(results.failures)} failures")
    return 1 if results.failures or not results.groups else 0


if __name__ == "__main__":
    sys.exit(main())
