#!/usr/bin/env python3
"""What a level's spare cells add to its power at sign-off.

Reads the per-instance power table that the sign-off command's power check writes
(build/signoff/LEVEL/power/instances.tsv) and sums the spare groups' rows (spare_gNN_MM and
spare_gNN_tieK) apart from the other standard cells and from the macros (the SRAMs at their
Liberty power; the top's lanes stand in the table at zero). Sign-off adds the limits' own figure
for each SRAM to the level's total, which this table does not hold. A missing table, a missing
column or a table without spares fails.
"""
import argparse
import csv
import re
import sys

SPARE = re.compile(r"spare_g\d+_(\d+|tie\d+)")
STANDARD = re.compile(r".+_ASAP7_75t_(R|L|SL)")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="instances.tsv of a sign-off run's power check")
    args = parser.parse_args()
    try:
        with open(args.table, newline="") as source:
            rows = list(csv.DictReader(source, delimiter="\t"))
    except OSError as error:
        print(f"FAIL cannot read {args.table}: {error}")
        return 1
    if not rows or any(column not in rows[0] for column in ("instance", "cell") + COLUMNS):
        print(f"FAIL {args.table}: no rows, or not the columns instance, cell, {', '.join(COLUMNS)}")
        return 1

    sums = {"spares": [0.0] * 4, "flops": [0.0] * 4, "cells": [0.0] * 4, "macros": [0.0] * 4}
    counts = {"spares": 0, "flops": 0, "cells": 0, "macros": 0}
    for number, row in enumerate(rows, start=2):
        try:
            values = [float(row[column]) for column in COLUMNS]
        except ValueError:
            print(f"FAIL {args.table} line {number}: unreadable power figures")
            return 1
        kinds = ["cells"]
        if not STANDARD.fullmatch(row["cell"]):
            kinds = ["macros"]
        elif SPARE.fullmatch(row["instance"]):
            kinds = ["spares"] + (["flops"] if row["cell"].startswith("SDF") else [])
        for kind in kinds:
            counts[kind] += 1
            sums[kind] = [total + value for total, value in zip(sums[kind], values)]
    if counts["spares"] == 0:
        print(f"FAIL {args.table}: no spare cell in the table")
        return 1

    def line(kind, label):
        internal, switching, leakage, total = (value * 1e3 for value in sums[kind])
        return (f"{label}: {counts[kind]} cells, total {total:.4f} mW (internal {internal:.4f}, "
                f"switching {switching:.4f}, leakage {leakage * 1e3:.3f} uW)")

    print(line("macros", "macros"))
    print(line("cells", "other standard cells (fill and taps among them)"))
    print(line("spares", "spares"))
    print(line("flops", "of them spare flops"))
    share = sums["spares"][3] / (sums["spares"][3] + sums["cells"][3]) * 100
    leak = sums["spares"][2] / (sums["spares"][2] + sums["cells"][2]) * 100
    print(f"spares' share of the standard cells' power {share:.2f}%, of their leakage {leak:.3f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
