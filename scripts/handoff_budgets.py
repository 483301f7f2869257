#!/usr/bin/env python3
"""Lane port budget table from the integration notes, held against the lane's SDC of each mode."""

import argparse
import csv
import fnmatch
import re
import sys

SECTION = "Lane port budgets"
DIRECTIONS = {"in": {"input"}, "out": {"output"}, "both": {"input", "output"}}


class BudgetError(Exception):
    pass


def section_lines(path, title):
    """Lines of the section or subsection under the heading, up to the next heading of its level or
    above. Levels follow the order in which the underline characters first appear."""
    with open(path) as document:
        lines = document.read().splitlines()

    def underline(index):
        line = lines[index + 1].strip() if index + 1 < len(lines) else ""
        if lines[index].strip() and not lines[index].startswith(" ") \
                and re.fullmatch(r"([-=~^])\1{2,}", line) and len(line) >= len(lines[index].strip()):
            return line[0]
        return None

    levels = []
    for index in range(len(lines)):
        character = underline(index)
        if character and character not in levels:
            levels.append(character)
    for index in range(len(lines)):
        if lines[index].strip() == title and underline(index):
            level = levels.index(underline(index))
            end = next((later for later in range(index + 2, len(lines))
                        if underline(later) and levels.index(underline(later)) <= level), len(lines))
            return lines[index + 2:end]
    raise BudgetError(f"{path}: no section '{title}'")


def simple_tables(lines):
    """Each simple table of the lines as (header cells, rows of cells), rows joined across
    continuation lines whose later columns are empty."""
    tables = []
    index = 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+", lines[index].strip()):
            index += 1
            continue
        border = lines[index]
        spans = [match.span() for match in re.finditer(r"=+", border)]
        borders = [index]
        index += 1
        while index < len(lines) and len(borders) < 3:
            if lines[index] == border:
                borders.append(index)
            index += 1
        if len(borders) < 3:
            raise BudgetError("unclosed table")

        def cells(line):
            padded = line.ljust(len(border))
            return [padded[start:(spans[number + 1][0] if number + 1 < len(spans) else len(padded))].strip()
                    for number, (start, _) in enumerate(spans)]

        header = cells(lines[borders[0] + 1])
        rows = []
        for line in lines[borders[1] + 1:borders[2]]:
            if not line.strip():
                continue
            row = cells(line)
            if rows and not any(row[1:]):
                rows[-1][0] = f"{rows[-1][0]} {row[0]}"
            else:
                rows.append(row)
        tables.append((header, rows))
    return tables


def budget_rows(path, section=SECTION):
    tables = [table for table in simple_tables(section_lines(path, section)) if table[0][0] == "lane ports"]
    if len(tables) != 1:
        raise BudgetError(f"{path}: expected one 'lane ports' table under '{section}', found {len(tables)}")
    header, rows = tables[0]
    if header[:5] != ["lane ports", "dir", "max (ns)", "min (ns)", "made of"]:
        raise BudgetError(f"{path}: unexpected columns {header}")
    budgets = []
    for row in rows:
        ports = re.findall(r"``([^`]+)``", row[0])
        mode = "func"
        if not ports:
            if "shift mode" not in row[0]:
                raise BudgetError(f"{path}: row names no ports: {row[0]}")
            mode = "shift"
            ports = ["*"]
        if row[1] not in DIRECTIONS:
            raise BudgetError(f"{path}: direction '{row[1]}' in row {row[0]}")
        try:
            delay = float(row[2])
            least = None if mode == "shift" and row[3] == "as func" else float(row[3])
        except ValueError:
            raise BudgetError(f"{path}: delay '{row[2]}' or '{row[3]}' in row {row[0]}")
        budgets.append({"mode": mode, "ports": ports, "direction": row[1], "max_ns": delay, "min_ns": least,
                        "made_of": row[4]})
    return budgets


def sdc_delays(path):
    """(direction, max or min, value in ps, port patterns) of each port delay line of an SDC."""
    variables = {}
    delays = []
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            text = line.split("#", 1)[0].strip()
            match = re.fullmatch(r"set (\w+) \[get_ports \{?([^}\]]+)\}?\]", text)
            if match:
                variables[match.group(1)] = match.group(2).split()
                continue
            if not re.match(r"set_(input|output)_delay\b", text):
                continue
            match = re.fullmatch(r"set_(input|output)_delay .*-(max|min) (-?\d+(?:\.\d+)?) (.+)", text)
            if not match:
                raise BudgetError(f"{path}:{number}: unparsed delay line: {text}")
            target = match.group(4).strip()
            if target.startswith("$") and target[1:] in variables:
                ports = variables[target[1:]]
            elif re.fullmatch(r"\[get_ports \{?[^}\]]+\}?\]", target):
                ports = target[len("[get_ports "):-1].strip("{}").split()
            elif target in ("[all_inputs -no_clocks]", "[all_outputs]"):
                ports = ["*"]
            else:
                raise BudgetError(f"{path}:{number}: unknown ports {target}")
            delays.append((match.group(1), match.group(2), float(match.group(3)), ports))
    if not delays:
        raise BudgetError(f"{path}: no port delays")
    return delays


def merged_delays(paths):
    """Port delays of SDC files read in order, one port a line. As in SDC, a later delay replaces an
    earlier one of the same port, direction and bound."""
    merged = {}
    for path in paths:
        for direction, kind, value, ports in sdc_delays(path):
            for port in ports:
                merged[(direction, kind, port)] = value
    return [(direction, kind, value, [port]) for (direction, kind, port), value in merged.items()]


def check(budgets, mode, delays, path):
    problems = []
    rows = [row for row in budgets if row["mode"] == mode]
    used = set()
    func_rows = [row for row in budgets if row["mode"] == "func"]
    for direction, kind, value, ports in delays:
        for port in ports:
            if kind == "min":
                # A shift row takes its least delays from the func row of the same port.
                owners = [row for row in (rows if rows[0]["min_ns"] is not None else func_rows)
                          if direction in DIRECTIONS[row["direction"]]
                          and any(fnmatch.fnmatchcase(port, pattern) for pattern in row["ports"])]
                if len(owners) != 1 and port != "*":
                    problems.append(f"{path}: min {direction} {port} falls in {len(owners)} budget rows")
                elif port == "*":
                    leasts = {row["min_ns"] for row in func_rows if direction in DIRECTIONS[row["direction"]]}
                    if leasts != {value / 1000}:
                        problems.append(f"{path}: min {direction} delay {value:g} ps on every port, budgets {leasts}")
                elif abs(value - owners[0]["min_ns"] * 1000) > 0.5:
                    problems.append(f"{path}: min delay {value:g} ps on {port}, budget "
                                    f"{owners[0]['min_ns'] * 1000:g} ps")
                continue
            owners = [number for number, row in enumerate(rows) if direction in DIRECTIONS[row["direction"]]
                      and any(fnmatch.fnmatchcase(port, pattern) for pattern in row["ports"])]
            if len(owners) != 1:
                problems.append(f"{path}: {direction} {port} falls in {len(owners)} budget rows")
                continue
            budget = rows[owners[0]]["max_ns"] * 1000
            if abs(value - budget) > 0.5:
                problems.append(f"{path}: {direction} {port} has {value:g} ps, budget {budget:g} ps")
            used.add((owners[0], direction))
    for number, row in enumerate(rows):
        for direction in DIRECTIONS[row["direction"]]:
            if (number, direction) not in used:
                problems.append(f"{path}: budget row {' '.join(row['ports'])} ({direction}) has no delay")
    return problems


# CSV OF THE TABLE
# The hand-off folder carries the table as budgets.csv; the read-back reads it back with read_csv.
def write_csv(budgets, path):
    with open(path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["mode", "ports", "direction", "max_ns", "min_ns", "made_of"])
        for row in budgets:
            writer.writerow([row["mode"], " ".join(row["ports"]), row["direction"], f"{row['max_ns']:g}",
                             "as func" if row["min_ns"] is None else f"{row['min_ns']:g}", row["made_of"]])


def read_csv(path):
    budgets = []
    with open(path, newline="") as table:
        for row in csv.DictReader(table):
            budgets.append({"mode": row["mode"], "ports": row["ports"].split(), "direction": row["direction"],
                            "max_ns": float(row["max_ns"]),
                            "min_ns": None if row["min_ns"] == "as func" else float(row["min_ns"]),
                            "made_of": row["made_of"]})
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--doc", default="doc/integration.rst")
    parser.add_argument("--section", default=SECTION, help="section or subsection that holds the table")
    parser.add_argument("--func", required=True, nargs="+",
                        help="lane SDC files of the func mode, in the order that they are read")
    parser.add_argument("--shift", required=True, help="lane SDC of the shift mode")
    parser.add_argument("--out", help="CSV of the table; without it, the table is only checked")
    args = parser.parse_args()

    func_name = " then ".join(args.func)
    try:
        budgets = budget_rows(args.doc, args.section)
        problems = check(budgets, "func", merged_delays(args.func), func_name) \
            + check(budgets, "shift", sdc_delays(args.shift), args.shift)
    except (OSError, BudgetError) as error:
        print(f"lane budgets: {error}", file=sys.stderr)
        return 1
    for problem in problems:
        print(f"lane budgets: {problem}", file=sys.stderr)
    if problems:
        return 1

    if args.out:
        write_csv(budgets, args.out)
    modes = {mode: sum(row["mode"] == mode for row in budgets) for mode in ("func", "shift")}
    print(f"lane budgets: {modes['func']} func rows and {modes['shift']} shift row of '{args.section}' "
          f"match {func_name} and {args.shift}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
