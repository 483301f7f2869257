#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from sram_duty import PORTS, UNIT_SRAMS

MODES = ["func before", "capture", "shift", "func after"]
FIGURES = ["cycles", "enabled", "edges", "landed", "changed", "unknown"]
RUN_LINE = re.compile(r"sram test run: seed (\d+), stream ([0-9a-f]{8}), (\d+) func before, (\d+) capture, "
                      r"(\d+) shift, (\d+) func after cycles")
PORT_LINE = re.compile(r"sram test port: (\S+) (read|write) "
                       r"(func before|capture|shift|func after): (\d+) cycles, (\d+) enabled, (\d+) edges, "
                       r"(\d+) landed, (\d+) changed, (\d+) unknown")


# LOG
def read_log(path):
    lines = Path(path).read_text().splitlines()
    cycles = None
    stream = None
    counts = {}
    problems = []
    for line in lines:
        line = line.strip()
        if line.startswith("sram test run:"):
            match = RUN_LINE.fullmatch(line)
            if not match or cycles is not None:
                problems.append(f"unparsed or repeated line: {line}")
                continue
            stream = (int(match.group(1)), match.group(2))
            cycles = dict(zip(MODES, (int(value) for value in match.groups()[2:])))
        elif line.startswith("sram test port:"):
            match = PORT_LINE.fullmatch(line)
            if not match:
                problems.append(f"unparsed line: {line}")
                continue
            key = (match.group(1), match.group(2), match.group(3))
            if key in counts:
                problems.append(f"repeated line: {line}")
                continue
            counts[key] = dict(zip(FIGURES, (int(value) for value in match.groups()[3:])))
    if cycles is None:
        problems.append("no run line, so the bench did not finish")
    extra = sorted({sram for sram, _, _ in counts if sram not in UNIT_SRAMS})
    if extra:
        problems.append(f"lines for SRAMs not expected: {', '.join(extra)}")
    return cycles, stream, counts, problems


# RULES
def port_failures(cycles, modes, port):
    failures = []
    for mode in MODES:
        entry = modes.get(mode)
        if entry is None:
            failures.append(f"{mode}: no line")
            continue
        if entry["cycles"] != cycles[mode]:
            failures.append(f"{mode}: {entry['cycles']} cycles, the bench ran {cycles[mode]}")
        if entry["unknown"]:
            failures.append(f"{mode}: {entry['unknown']} unknown enables, modes or clock values")
        if entry["enabled"] == 0:
            failures.append(f"{mode}: the enable was never high")

        # Func: an edge for each enabled cycle, each of which lands
        if mode.startswith("func"):
            if entry["edges"] != entry["enabled"] or entry["landed"] != entry["enabled"]:
                failures.append(f"{mode}: {entry['edges']} edges and {entry['landed']} landed, "
                                f"{entry['enabled']} enabled")
            if entry["changed"] == 0:
                failures.append(f"{mode}: no {'read data' if port == 'read' else 'word'} changed")
            continue

        # Capture passes no edge and shift every edge, and in both nothing lands and nothing changes
        if mode == "capture" and entry["edges"]:
            failures.append(f"capture: {entry['edges']} clock edges reached the macro")
        if mode == "shift":
            if entry["edges"] != cycles[mode]:
                failures.append(f"shift: {entry['edges']} clock edges reached the macro of {cycles[mode]}")
            if entry["enabled"] == cycles[mode]:
                failures.append("shift: the enable never fell")
        if entry["landed"]:
            failures.append(f"{mode}: {entry['landed']} {port}s landed")
        if entry["changed"]:
            failures.append(f"{mode}: {entry['changed']} {'read data changes' if port == 'read' else 'words changed'}")
    return failures


# TABLE
def table(counts):
    print(f"{'':38s} {'':5s} {'func before':>13s}  {'capture':^23s}  {'shift':^23s}  {'func after':>13s}")
    print(f"{'SRAM':38s} {'port':5s} {'edges':>6s} {'landed':>6s}  " + f"{'enable':>6s} {'edges':>5s} {'landed':>6s} "
          f"{'change':>6s}  " * 2 + f"{'edges':>6s} {'landed':>6s}")
    blank = dict.fromkeys(FIGURES, "-")
    for sram in UNIT_SRAMS:
        for port in PORTS:
            before, capture, shift, after = (counts.get((sram, port, mode), blank) for mode in MODES)
            print(f"{sram:38s} {port:5s} {before['edges']:>6} {before['landed']:>6}  "
                  f"{capture['enabled']:>6} {capture['edges']:>5} {capture['landed']:>6} {capture['changed']:>6}  "
                  f"{shift['enabled']:>6} {shift['edges']:>5} {shift['landed']:>6} {shift['changed']:>6}  "
                  f"{after['edges']:>6} {after['landed']:>6}")
    print()


def main():
    parser = argparse.ArgumentParser(description="Clock edges and landed accesses at every SRAM port of the unit "
                                     "in func, capture and shift cycles")
    parser.add_argument("log", help="the test-mode bench's log")
    parser.add_argument("--exit-status", type=int, default=0, help="the simulator's exit status")
    parser.add_argument("--seed", type=int, required=True, help="the seed that the run was given")
    args = parser.parse_args()

    try:
        cycles, stream, counts, problems = read_log(args.log)
    except OSError as error:
        cycles, stream, counts, problems = None, None, {}, [f"cannot read {args.log}: {error}"]
    if args.exit_status != 0:
        problems.append(f"the run exited {args.exit_status}")
    if stream:
        print(f"seed {stream[0]}, stream {stream[1]}")
        if stream[0] != args.seed:
            problems.append(f"the bench ran seed {stream[0]}, not {args.seed}")

    if cycles:
        print(f"cycles: {cycles['func before']} func before, {cycles['capture']} capture, {cycles['shift']} shift, "
              f"{cycles['func after']} func after")
    table(counts)

    # A problem with the run fails every port, so that no port passes on counts it can not be held to.
    passed = 0
    failed = 0
    for problem in problems:
        print(f"FAIL {args.log}: {problem}")
    for sram in UNIT_SRAMS:
        for port in PORTS:
            modes = {mode: counts[sram, port, mode] for mode in MODES if (sram, port, mode) in counts}
            failures = ["run not judged"] if problems else port_failures(cycles, modes, port)
            if failures:
                failed += 1
                if not problems:
                    print(f"FAIL {sram} {port}: {'; '.join(failures)}")
            else:
                passed += 1
    print(f"sram test mode: {passed} ports passed, {failed} failed")
    return 0 if failed == 0 and passed == len(UNIT_SRAMS) * len(PORTS) else 1


if __name__ == "__main__":
    sys.exit(main())
