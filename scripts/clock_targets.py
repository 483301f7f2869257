#!/usr/bin/env python3
"""Judge the clock and flat-timing targets that the sign-off command does not measure.

Reads the tap report of the routed top (one block for each corner, as flow/vperm/report_taps.tcl
writes it) and the summaries of the flat timing of both levels (flow/flat_timing.tcl, one for
each mode and corner), and checks, from the specification (Clocking):

- every slack in every flat summary is not negative;
- the unit's insertion delay is at most 595 ps and its skew at most 100 ps, in each session;
- the H-tree's tap arrivals at the four lanes' clk pins spread at most 10 ps at each corner;
- the top's axi_clk sinks arrive within 30 ps of the top's own clk sinks (means) at each corner.

Any missing file, missing section or line it cannot read fails the check.
"""
import argparse
import re
import sys

INSERTION_MAX_PS = 595.0
SKEW_MAX_PS = 100.0
TAP_SPREAD_MAX_PS = 10.0
AXI_OFFSET_MAX_PS = 30.0
MODES = ("func", "shift")
CORNERS = ("slow", "fast")

SLACK = re.compile(r"^(\S+)\s+(setup|hold)\s+(-?[0-9.]+) ps\s")
INSERTION = re.compile(r"^unit\s+insertion\s+(-?[0-9.]+) ps\s+skew\s+(-?[0-9.]+) ps\s*$")
ARRIVAL = re.compile(r"^(\S+)\s+arrival\s+(-?[0-9.]+) -\s+(-?[0-9.]+) ps\s+\((\d+) sinks\)\s*$")
TAP = re.compile(r"^(u_lane\d)/clk\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*$")
OWN = re.compile(r"^own (clk|axi_clk) \*\s+-\s+(-?[0-9.]+)\s+-\s+min")
CORNER = re.compile(r"^corner (slow|fast)\s*$")
SCAN_INPUTS = re.compile(r"^scan_inputs\s+\d+ endpoints from \S+, \d+ of them neither SI nor scan_out\s*$")


class Verdicts:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def judge(self, ok, text):
        print(f"{'pass' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def read_lines(path, verdicts):
    """The file's lines, or None after a failed verdict when it can't be read."""
    try:
        with open(path) as text:
            return text.read().splitlines()
    except OSError as error:
        verdicts.judge(False, f"{path}: {error.strerror}")
        return None


def read_summary(path, verdicts):
    lines = read_lines(path, verdicts)
    if lines is None:
        return
    slacks = []
    insertion = None
    for line in lines:
        if not line.strip() or line.split()[0] in ("mode", "corner", "inputs"):
            continue
        if match := SLACK.match(line):
            slacks.append((match[1], match[2], float(match[3])))
        elif match := INSERTION.match(line):
            insertion = (float(match[1]), float(match[2]))
        elif ARRIVAL.match(line) or SCAN_INPUTS.match(line):
            continue
        else:
            verdicts.judge(False, f"{path}: line not understood: {line.strip()}")
            return
    if not slacks:
        verdicts.judge(False, f"{path}: no slack figure")
        return
    worst = min(slacks, key=lambda item: item[2])
    verdicts.judge(worst[2] >= 0, f"{path}: worst slack {worst[2]:+.1f} ps ({worst[0]} {worst[1]}), "
                   f"{len(slacks)} figures")
    if insertion is None:
        verdicts.judge(False, f"{path}: no insertion and skew line")
        return
    verdicts.judge(insertion[0] <= INSERTION_MAX_PS,
                   f"{path}: insertion {insertion[0]:.1f} ps (at most {INSERTION_MAX_PS:g})")
    verdicts.judge(insertion[1] <= SKEW_MAX_PS,
                   f"{path}: skew {insertion[1]:.1f} ps (at most {SKEW_MAX_PS:g})")


def read_taps(path, verdicts):
    lines = read_lines(path, verdicts)
    if lines is None:
        return
    block = {"taps": {}, "own": {}}
    blocks = {}
    for line in lines:
        if match := CORNER.match(line):
            blocks[match[1]] = block
            block = {"taps": {}, "own": {}}
        elif match := TAP.match(line):
            block["taps"][match[1]] = float(match[2])
        elif match := OWN.match(line):
            block["own"][match[1]] = float(match[2])
    for corner in CORNERS:
        if corner not in blocks:
            verdicts.judge(False, f"{path}: no block for the {corner} corner")
            continue
        taps = blocks[corner]["taps"]
        own = blocks[corner]["own"]
        if len(taps) != 4:
            verdicts.judge(False, f"{path}: {len(taps)} lane taps at {corner}, expected 4")
        else:
            spread = max(taps.values()) - min(taps.values())
            verdicts.judge(spread <= TAP_SPREAD_MAX_PS,
                           f"{path}: tap spread {spread:.1f} ps at {corner} (at most {TAP_SPREAD_MAX_PS:g})")
        if set(own) != {"clk", "axi_clk"}:
            verdicts.judge(False, f"{path}: own clk and axi_clk sink lines missing at {corner}")
        else:
            offset = abs(own["axi_clk"] - own["clk"])
            verdicts.judge(offset <= AXI_OFFSET_MAX_PS,
                           f"{path}: axi_clk sinks {offset:.1f} ps from the top's clk sinks at {corner} "
                           f"(at most {AXI_OFFSET_MAX_PS:g})")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", default="build/vperm/clock_taps.txt")
    parser.add_argument("--flat", default="build/flat", help="folder of the flat-timing sessions")
    args = parser.parse_args()

    verdicts = Verdicts()
    read_taps(args.taps, verdicts)
    for mode in MODES:
        for corner in CORNERS:
            read_summary(f"{args.flat}/{mode}_{corner}/summary.txt", verdicts)
    print(f"clock targets: {verdicts.passed} passed, {verdicts.failed} failed")
    return 1 if verdicts.failed else 0


if __name__ == "__main__":
    sys.exit(main())
