#!/usr/bin/env python3
"""Fails on any cell of a DEF whose master the flow's dont-use list names."""
import argparse
import fnmatch
import os
import re
import sys
from collections import Counter

from cell_shares import CELL_LEFS, PHYSICAL_CLASSES, read_masters
from def_lines import DefError, statements

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def dont_use_patterns(makefile):
    with open(makefile) as lines:
        for line in lines:
            match = re.fullmatch(r"DONT_USE\s*=\s*(.*\S)\s*", line)
            if match:
                return match[1].split()
    return []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--makefile", default=os.path.join(ROOT, "Makefile"))
    arguments = parser.parse_args()

    patterns = dont_use_patterns(arguments.makefile)
    if not patterns:
        print(f"FAIL no DONT_USE line in {arguments.makefile}")
        return 1
    masters = read_masters(CELL_LEFS)

    # COMPONENTS
    # The section's header is read apart, since the statement reader consumes it.
    declared = None
    try:
        with open(arguments.def_file) as design:
            for line in design:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match[1])
                    break
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    listed = Counter()
    unknown = Counter()
    cells = 0
    try:
        for section, words, number in statements(arguments.def_file, sections=("COMPONENTS",)):
            if section is None:
                continue
            if words[0] != "-" or len(words) < 3:
                print(f"FAIL {arguments.def_file}:{number}: unreadable component: {' '.join(words[:4])}")
                return 1
            cells += 1
            master = words[2]
            if master not in masters:
                unknown[master] += 1
                continue
            # Fill and tap cells are placed by name, outside the repair's choice.
            if masters[master]["class"] in PHYSICAL_CLASSES:
                continue
            if any(fnmatch.fnmatchcase(master, pattern) for pattern in patterns):
                listed[master] += 1
    except (DefError, OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    if declared is None or declared != cells:
        print(f"FAIL {arguments.def_file}: read {cells} components, the header declares {declared}")
        return 1

    # Macros are the only masters outside the cell libraries.
    strange = sorted(master for master in unknown if not master.startswith("fakeregfile") and master != "vperm_lane")
    if strange:
        print(f"FAIL masters not in the cell libraries: {' '.join(strange[:5])}")
        return 1

    print(f"dont-use list: {' '.join(patterns)}")
    for master, count in listed.most_common(10):
        print(f"  {count:6d}  {master}")
    if len(listed) > 10:
        print(f"  {sum(count for _, count in listed.most_common()[10:]):6d}  {len(listed) - 10} other masters")
    verdict = "FAIL" if listed else "pass"
    print(f"{verdict}  {sum(listed.values())} listed cells of {cells} components in {arguments.def_file}")
    return 1 if listed else 0


if __name__ == "__main__":
    sys.exit(main())
