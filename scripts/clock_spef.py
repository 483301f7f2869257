#!/usr/bin/env python3
"""Write the clock nets of an estimated SPEF with their capacitances scaled.

Reads a SPEF written by the layout flow's wire estimates and a list of nets, each with a factor
(one "name factor" per line), and writes a SPEF of those nets alone: its header and name map as
read, and each listed net with its total and every capacitance times the net's factor. The flow
reads it back over the estimates (flow/clock_rc.tcl), so that the nets it lacks keep theirs.
A listed net that the SPEF lacks, or a line it cannot read, stops the script with an error.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("nets")
    parser.add_argument("out")
    arguments = parser.parse_args()

    factors = {}
    with open(arguments.nets) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if len(words) != 2:
                sys.exit(f"{arguments.nets}:{number}: expected a net and a factor")
            factors[words[0]] = float(words[1])

    with open(arguments.spef) as spef:
        text = spef.read()
    if "*D_NET" not in text:
        sys.exit(f"{arguments.spef}: no *D_NET")
    head, _, rest = text.partition("*D_NET")
    names = {}
    for match in re.finditer(r"^\*(\d+)\s+(\S+)\s*$", head, re.M):
        names["*" + match.group(1)] = match.group(2).replace("\\", "")

    out = [head]
    found = set()
    for block in ("*D_NET" + rest).split("*D_NET")[1:]:
        lines = block.split("\n")
        words = lines[0].split()
        if len(words) != 2:
            sys.exit(f"{arguments.spef}: unreadable *D_NET line: {lines[0]}")
        name = names.get(words[0], words[0].replace("\\", ""))
        if name not in factors:
            continue
        factor = factors[name]
        found.add(name)
        lines[0] = f" {words[0]} {float(words[1]) * factor:.6g}"
        section = None
        for index in range(1, len(lines)):
            line = lines[index]
            if line.startswith("*"):
                section = line.split()[0]
                continue
            if section == "*CAP" and line.strip():
                fields = line.split()
                if len(fields) not in (3, 4):
                    sys.exit(f"{arguments.spef}: unreadable *CAP line of {name}: {line}")
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                lines[index] = " ".join(fields)
        out.append("*D_NET" + "\n".join(lines))
    missing = sorted(set(factors) - found)
    if missing:
        sys.exit(f"{arguments.spef}: {len(missing)} listed nets missing, {missing[0]} first")
    with open(arguments.out, "w") as written:
        written.write("".join(out))
    print(f"clock_spef: {len(found)} nets scaled into {arguments.out}")


if __name__ == "__main__":
    main()
