#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import sys

from xtalk_nets import BUSES

CORNERS = (("slow", "setup", "SS"), ("fast", "hold", "FF"))
STATES = ("nominal", "clock_same", "clock_other")
SHOWN = 2

SUMMARY_LINES = (
    ("mode", re.compile(r"mode (func)$")),
    ("corner", re.compile(r"corner (slow|fast)$")),
    ("scope", re.compile(r"scope (long|all)$")),
    ("factor", re.compile(r"factor (\d+(?:\.\d+)?)$")),
    ("inputs", re.compile(r"inputs (\S+)$")),
    ("clock", re.compile(r"clock (\S+) ([-+]?\d+\.\d+) ps$")),
    ("worst", re.compile(r"worst (\S+)\s+(setup|hold)\s+([-+]?\d+\.\d+) ps  (\S+) -> (\S+)$")),
    ("moved", re.compile(r"moved (data|clock)\s+(\d+) nets, couplings times (\S+)$")),
    ("sinks", re.compile(r"sinks (same|other)\s+(\d+) clock pins, clock nets times (\S+), "
                         r"arrival moved ([-+]?\d+\.\d+) to ([-+]?\d+\.\d+) ps$")),
    ("end", re.compile(r"end$")),
)
NET_LINE = re.compile(r"net (\S+) long (yes|no) kind (data|clock) buses (\S+) ratio (\d+\.\d+) "
                      r"cap (\S+) (\S+) stage (\S+) (\S+) slack (\S+) (\S+) pins (\S+)$")
LOG_FAULT = re.compile(r"^\[(WARNING|ERROR)|^Error")


def fail(message):
    raise SystemExit(f"xtalk report: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    return path


def number(text):
    return None if text == "-" else float(text)


def read_summary(path):
    summary = {"clock": {}, "worst": {}, "moved": [], "sinks": {}}
    with open(need(path)) as lines:
        for count, line in enumerate(lines, 1):
            line = line.rstrip("\n")
            for kind, pattern in SUMMARY_LINES:
                match = pattern.match(line)
                if match:
                    break
            else:
                fail(f"unparsed line {count} of {path}: {line}")
            if kind == "clock":
                summary["clock"][match.group(1)] = float(match.group(2))
            elif kind == "worst":
                state, check, slack, start, end = match.groups()
                summary["worst"][(state, check)] = (float(slack), start, end)
            elif kind == "moved":
                summary["moved"].append((match.group(1), int(match.group(2)), match.group(3)))
            elif kind == "sinks":
                state, count, factor, low, high = match.groups()
                summary["sinks"][state] = (int(count), factor, float(low), float(high))
            else:
                summary[kind] = match.group(1) if match.groups() else True
    if "end" not in summary:
        fail(f"{path} ends early")
    for state in STATES:
        for check in ("setup", "hold"):
            if (state, check) not in summary["worst"]:
                fail(f"no {state} {check} in {path}")
    moved = sorted(kind for kind, count, _ in summary["moved"] if count > 0)
    if moved != ["clock", "clock", "data"] or sorted(summary["sinks"]) != ["other", "same"]:
        fail(f"{path} does not show the data nets and both passes of the clock nets moved")
    return summary


def read_nets(path):
    nets = []
    with open(need(path)) as lines:
        for count, line in enumerate(lines, 1):
            match = NET_LINE.match(line.rstrip("\n"))
            if not match:
                fail(f"unparsed line {count} of {path}: {line.strip()}")
            name, long, kind, buses, ratio, _, _, stage, bound_stage, slack, bound_slack, pins = match.groups()
            nets.append({
                "name": name,
                "long": long == "yes",
                "buses": buses.split(","),
                "ratio": float(ratio),
                "stage": (number(stage), number(bound_stage)),
                "slack": (number(slack), number(bound_slack)),
                "label": f"{name} ({pins.split(',')[0]})",
            })
    if not nets:
        fail(f"no net in {path}")
    return nets


def check_log(path):
    with open(need(path)) as lines:
        for count, line in enumerate(lines, 1):
            if LOG_FAULT.match(line):
                fail(f"{path} line {count}: {line.strip()}")


def sdc_period(path, clock):
    with open(need(path)) as sdc:
        for line in sdc:
            match = re.match(rf"\s*create_clock\s+-name\s+{clock}\s+-period\s+(\d+(?:\.\d+)?)\s", line)
            if match:
                return float(match.group(1))
    fail(f"no period of {clock} in {path}")


def sha1(path):
    with open(need(path), "rb") as data:
        return hashlib.sha1(data.read()).hexdigest()[:12]


def signed(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the two sessions")
    parser.add_argument("--inputs", required=True)
    parser.add_argument("--unit-sdc", required=True)
    parser.add_argument("--lane-sdc", required=True)
    parser.add_argument("--min-length", type=float, required=True)
    parser.add_argument("--judge", action="store_true", help="fail on negative setup at SS or hold at FF")
    parser.add_argument("--title", default="xtalk bound")
    args = parser.parse_args()
    title = args.title

    summaries = {}
    nets = {}
    for corner, _, _ in CORNERS:
        check_log(f"{args.dir}/{corner}/xtalk_bound.log")
        summaries[corner] = read_summary(f"{args.dir}/{corner}/summary.txt")
        nets[corner] = read_nets(f"{args.dir}/{corner}/nets.txt")
    scopes = {summary["scope"] for summary in summaries.values()}
    if len(scopes) != 1:
        fail(f"sessions of different scopes {sorted(scopes)}")
    scope = scopes.pop()

    # CLOCKS
    # The unit's periods as the timer read them, which the lane's constraints must share.
    clocks = summaries["slow"]["clock"]
    unit_period = sdc_period(args.unit_sdc, "clk")
    lane_period = sdc_period(args.lane_sdc, "clk")
    if "clk" not in clocks or abs(clocks["clk"] - unit_period) > 0.05 or abs(lane_period - unit_period) > 0.05:
        fail(f"clk is {clocks.get('clk', 0.0):.1f} ps in the timer, {unit_period:.1f} ps in {args.unit_sdc}"
             f" and {lane_period:.1f} ps in {args.lane_sdc}")
    which = f"the nets longer than {args.min_length:g} um" if scope == "long" else "every net"
    print(f"{title}: couplings of {which} times {summaries['slow']['factor']} at SS"
          f" and {summaries['fast']['factor']} at FF")
    periods = ", ".join(f"{name} {period:.1f} ps" for name, period in clocks.items())
    print(f"{title}: clocks {periods} ({args.unit_sdc}), lane clk {lane_period:.1f} ps ({args.lane_sdc})")
    top = sha1(f"{args.inputs}/vperm/6_final.def")
    lane = sha1(f"{args.inputs}/vperm_lane/6_final.def")
    print(f"{title}: layouts top {top}, lane {lane} (6_final.def sha1)")
    for corner, _, label in CORNERS:
        moved = ", ".join(f"{count} {kind} nets times {factor}" for kind, count, factor in summaries[corner]["moved"])
        print(f"{title}: {label} moved {moved}")
        for state in ("same", "other"):
            count, factor, low, high = summaries[corner]["sinks"][state]
            print(f"{title}: {label} clock nets times {factor}: {count} sinks moved {low:+.1f} to {high:+.1f} ps")
    print()

    # WORST SLACK
    # The bound is the worse of the two passes of the clock nets.
    bound = {}
    print(f"{'check':12} {'nominal':>8} {'clock same':>11} {'clock other':>12} {'bound':>8}  worst path under the bound")
    for corner, check, label in CORNERS:
        worst = summaries[corner]["worst"]
        state = min(STATES[1:], key=lambda state: worst[(state, check)][0])
        bound[check] = worst[(state, check)][0]
        slacks = " ".join(f"{signed(worst[(state, check)][0]):>{width}}" for state, width in zip(STATES, (8, 11, 12)))
        print(f"{check + ' at ' + label:12} {slacks} {signed(bound[check]):>8}"
              f"  {worst[(state, check)][1]} -> {worst[(state, check)][2]}")
    print()

    # BUSES
    # Worst share of coupling in a net's capacitance as extracted, and worst slack through the
    # bus, nominal and with the data nets bounded.
    print(f"{'bus':7} {'pins':8} {'nets':>5} {'long':>5} {'ratio':>6}  {'net (lane pin)':42}"
          f" {'setup at SS':>17} {'hold at FF':>17}")
    for bus, pattern in BUSES:
        members = {corner: [net for net in nets[corner] if bus in net["buses"]] for corner, _, _ in CORNERS}
        if not members["slow"] or not members["fast"]:
            fail(f"no {bus} net in a session")
        coupled = max(members["slow"], key=lambda net: net["ratio"])
        worst = []
        for corner, _, _ in CORNERS:
            slacks = [net["slack"] for net in members[corner] if None not in net["slack"]]
            if not slacks:
                fail(f"no timed {bus} net at {corner}")
            worst.append(f"{signed(min(slack[0] for slack in slacks))} > {signed(min(slack[1] for slack in slacks))}")
        print(f"{bus:7} {pattern:8} {len(members['slow']):5} {sum(net['long'] for net in members['slow']):5}"
              f" {coupled['ratio']:6.3f}  {coupled['label']:42} {worst[0]:>17} {worst[1]:>17}")
    print()

    # COSTLIEST NETS
    # The change of each net's own stage delay under the bound: later at SS, earlier at FF.
    print(f"{'bus':7} {'corner':6} {'net (lane pin)':42} {'ratio':>5} {'stage delay ps':>23} {'slack ps':>17}")
    for bus, _ in BUSES:
        for corner, _, label in CORNERS:
            sign = 1.0 if corner == "slow" else -1.0
            timed = [net for net in nets[corner] if bus in net["buses"] and None not in net["stage"]]
            timed.sort(key=lambda net: -sign * (net["stage"][1] - net["stage"][0]))
            for net in timed[:SHOWN]:
                before, after = net["stage"]
                print(f"{bus:7} {label:6} {net['label']:42} {net['ratio']:5.3f}"
                      f" {before:6.1f} > {after:6.1f} ({after - before:+6.1f})"
                      f" {signed(net['slack'][0]):>7} > {signed(net['slack'][1]):>7}")
    print()

    figures = f"setup {bound['setup']:+.1f} ps at SS, hold {bound['hold']:+.1f} ps at FF"
    if not args.judge:
        print(f"{title}: record, {figures}")
        return 0
    if min(bound.values()) < 0:
        print(f"{title}: FAIL, {figures}")
        return 1
    print(f"{title}: PASS, {figures}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
