#!/usr/bin/env python3
"""Logic, wire and clock shares of the worst path of each group in a flat timing run's paths.txt."""
import argparse
import re
import sys

LINE = re.compile(r"^\s*(?:(\d+\.\d+)\s+)?(?:(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([v^]?)\s*(\S+)\s+\((.+)\)\s*$")
TIMED = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[v^]\s+)?(.+?)\s*$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class ShareError(Exception):
    pass


def instance_of(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def split_paths(text):
    """Each GROUP's reports, one list of lines per path."""
    groups = []
    current = None
    for line in text.splitlines():
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3:
                raise ShareError(f"unparsed group line: {line}")
            current = (fields[1], fields[2], [])
            groups.append(current)
            continue
        if current is None:
            continue
        if line.startswith("Startpoint:"):
            current[2].append([])
        if current[2]:
            current[2][-1].append(line)
    return groups


def shares(lines):
    """Slack and its parts for one path report."""
    start = re.match(r"Startpoint: (\S+)", lines[0])
    if not start:
        raise ShareError(f"no startpoint in: {lines[0]}")
    start = start.group(1)
    arrival_end = next((i for i, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
    slack_line = next((SLACK.match(line) for line in lines if SLACK.match(line)), None)
    if arrival_end is None or slack_line is None:
        raise ShareError(f"path from {start}: no arrival or slack line")

    # LAUNCH SIDE
    edge = None
    launch = None
    external = 0.0
    data = []
    for line in lines[:arrival_end]:
        timed = TIMED.match(line)
        pin = LINE.match(line)
        if timed and re.match(r"clock \S+ \((rise|fall) edge\)", timed.group(3)) and edge is None:
            edge = float(timed.group(2))
            continue
        if timed and timed.group(3) == "input external delay":
            launch = previous - edge
            external = float(timed.group(1))
            continue
        if pin:
            name = pin.group(6)
            time = float(pin.group(4))
            if launch is None and instance_of(name) == start and "(in)" not in line:
                launch = time - edge
            elif launch is not None:
                data.append((name, float(pin.group(3)), pin.group(7)))
            previous = time
        elif timed:
            previous = float(timed.group(2))
    if edge is None or launch is None or not data:
        raise ShareError(f"path from {start}: launch clock or data path not found")

    logic = 0.0
    wire = 0.0
    for index, (name, delay, cell) in enumerate(data):
        following = data[index + 1][0] if index + 1 < len(data) else None
        is_input = index + 1 == len(data) or (cell not in ("in", "out") and instance_of(following) == instance_of(name))
        if cell == "in":
            is_input = False
        if is_input:
            wire += delay
        else:
            logic += delay

    # CAPTURE SIDE
    capture_edge = None
    capture = None
    check = 0.0
    uncertainty = 0.0
    previous = None
    for line in lines[arrival_end + 1:]:
        timed = TIMED.match(line)
        pin = LINE.match(line)
        if timed and re.match(r"clock \S+ \((rise|fall) edge\)", timed.group(3)) and capture_edge is None:
            capture_edge = float(timed.group(2))
            previous = capture_edge
            continue
        if pin:
            previous = float(pin.group(4))
            continue
        if not timed:
            continue
        label = timed.group(3)
        if label == "clock uncertainty":
            capture = previous - capture_edge
            uncertainty = float(timed.group(1))
        elif label in ("library setup time", "library hold time", "output external delay",
                       "clock gating setup time", "clock gating hold time"):
            check = float(timed.group(1))
            if capture is None:
                capture = previous - capture_edge
        elif label == "data required time":
            break
        else:
            previous = float(timed.group(2))
    if capture_edge is None or capture is None:
        raise ShareError(f"path from {start}: capture clock not found")
    return {"slack": float(slack_line.group(1)), "start": start, "logic": logic, "wire": wire,
            "launch": launch, "capture": capture, "external": external, "check": check,
            "uncertainty": uncertainty, "period": capture_edge - edge}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("paths", help="paths.txt of a flat timing run")
    parser.add_argument("--kind", default="setup", choices=["setup", "hold"])
    args = parser.parse_args()
    try:
        groups = split_paths(open(args.paths).read())
        if not groups:
            raise ShareError(f"{args.paths}: no GROUP section")
        print(f"{'group':<18} {'slack':>7} {'period':>7} {'logic':>7} {'wire':>7} {'skew':>7} {'extern':>7} "
              f"{'check':>7} {'uncert':>7}  startpoint")
        for name, kind, paths in groups:
            if kind != args.kind:
                continue
            if not paths:
                raise ShareError(f"group {name} {kind}: no path")
            worst = min((shares(lines) for lines in paths), key=lambda entry: entry["slack"])
            skew = worst["launch"] - worst["capture"]
            print(f"{name:<18} {worst['slack']:7.1f} {worst['period']:7.1f} {worst['logic']:7.1f} {worst['wire']:7.1f} "
                  f"{skew:7.1f} {worst['external']:7.1f} {worst['check']:7.1f} {worst['uncertainty']:7.1f}  {worst['start']}")
    except (OSError, ShareError) as error:
        print(f"path shares: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
