#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

AXI = "rtl/vperm_axi.sv"
ISSUE = "rtl/vperm_issue.sv"
TOP = "rtl/vperm.sv"
MAX_JOBS = 4

# MUTANTS
# Each edit replaces text that must occur exactly once in the file as it stands after the mutant's
# earlier edits. Anchors span two lines where the first line alone is not unique.
TAKE = "if (data_take) begin\n      serial_data <="
WRITE_BIT = "serial_data <= s_axi_wdata[MODE_BITS];"
SERIAL_D = "serial <= serial_data;"
RESET = "if (!axi_rst_q) begin\n      serial <= 1'b0;"
RESET_VALUE = "serial <= 1'b0;"
LOAD = "end else if (s_axi_bvalid && !s_axi_bresp[1]) begin"
READ = "ADDR_MODE: read_data = 32'({serial, mode});"
HOLD = "assign serial_hold = serial & (accept | busy);"
READY = "tag_room & !serial_hold;"
ISSUE_SERIAL = ".serial          (serial),"
BUSY = ".busy            (status_busy),"
SERIAL_DATA_CLOCK = "always_ff @(posedge clk) begin\n    if (data_take) begin\n      serial_data"
SERIAL_CLOCK = "always_ff @(posedge clk) begin\n    if (!axi_rst_q) begin\n      serial <="


def take(condition):
    return [(AXI, TAKE, f"if ({condition}) begin\n      serial_data <=")]


def load(condition):
    return [(AXI, LOAD, f"end else if ({condition}) begin")]


def read(value):
    return [(AXI, READ, f"ADDR_MODE: read_data = 32'({value});")]


def hold(term):
    return [(ISSUE, HOLD, f"assign serial_hold = {term};")]


def busy(term):
    return [(TOP, BUSY, f".busy            ({term}),")]


MUTANTS = [
    # serial_data load
    ("take_inverted", "inverted", take("!data_take")),
    ("take_stuck_0", "stuck at 0", take("1'b0")),
    ("take_stuck_1", "stuck at 1", take("1'b1")),
    ("take_without_wvalid", "operand dropped", take("s_axi_wready")),
    ("take_without_wready", "operand dropped", take("s_axi_wvalid")),
    ("take_wvalid_inverted", "operand inverted", take("!s_axi_wvalid && s_axi_wready")),
    ("take_wready_inverted", "operand inverted", take("s_axi_wvalid && !s_axi_wready")),
    ("take_or", "operator", take("s_axi_wvalid || s_axi_wready")),

    # serial_data input
    ("write_bit_inverted", "inverted", [(AXI, WRITE_BIT, "serial_data <= !s_axi_wdata[MODE_BITS];")]),
    ("write_bit_stuck_0", "stuck at 0", [(AXI, WRITE_BIT, "serial_data <= 1'b0;")]),
    ("write_bit_stuck_1", "stuck at 1", [(AXI, WRITE_BIT, "serial_data <= 1'b1;")]),
    ("write_bit_1", "constant", [(AXI, WRITE_BIT, "serial_data <= s_axi_wdata[MODE_BITS-1];")]),
    ("write_bit_3", "constant", [(AXI, WRITE_BIT, "serial_data <= s_axi_wdata[MODE_BITS+1];")]),

    # serial_data register
    ("serial_data_inverted", "inverted", [(AXI, SERIAL_D, "serial <= !serial_data;")]),
    ("serial_data_stuck_1", "stuck at 1", [(AXI, SERIAL_D, "serial <= 1'b1;")]),
    ("serial_data_on_axi_clk", "register clock",
     [(AXI, SERIAL_DATA_CLOCK, "always_ff @(posedge axi_clk) begin\n    if (data_take) begin\n      serial_data")]),

    # serial clear
    ("reset_lost", "lost reset", [(AXI, RESET, "if (1'b0) begin\n      serial <= 1'b0;")]),
    ("reset_inverted", "inverted", [(AXI, RESET, "if (axi_rst_q) begin\n      serial <= 1'b0;")]),
    ("reset_stuck_1", "stuck at 1", [(AXI, RESET, "if (1'b1) begin\n      serial <= 1'b0;")]),
    ("reset_from_pin", "operand replaced", [(AXI, RESET, "if (!axi_rst_n) begin\n      serial <= 1'b0;")]),
    ("reset_value_1", "constant", [(AXI, RESET_VALUE, "serial <= 1'b1;")]),

    # serial load
    ("load_inverted", "inverted", load("!(s_axi_bvalid && !s_axi_bresp[1])")),
    ("load_stuck_0", "stuck at 0", load("1'b0")),
    ("load_stuck_1", "stuck at 1", load("1'b1")),
    ("load_without_bvalid", "operand dropped", load("!s_axi_bresp[1]")),
    ("load_without_okay", "operand dropped", load("s_axi_bvalid")),
    ("load_bvalid_inverted", "operand inverted", load("!s_axi_bvalid && !s_axi_bresp[1]")),
    ("load_okay_inverted", "operand inverted", load("s_axi_bvalid && s_axi_bresp[1]")),
    ("load_or", "operator", load("s_axi_bvalid || !s_axi_bresp[1]")),
    ("load_bresp_bit_0", "constant", load("s_axi_bvalid && !s_axi_bresp[0]")),

    # serial register
    ("serial_inverted", "inverted",
     [(AXI, RESET_VALUE, "serial <= 1'b1;"), (AXI, SERIAL_D, "serial <= !serial_data;")]),
    ("serial_stuck_0", "stuck at 0", [(AXI, SERIAL_D, "serial <= 1'b0;")]),
    ("serial_stuck_1", "stuck at 1", [(AXI, RESET_VALUE, "serial <= 1'b1;"), (AXI, SERIAL_D, "serial <= 1'b1;")]),
    ("serial_on_axi_clk", "register clock",
     [(AXI, SERIAL_CLOCK, "always_ff @(posedge axi_clk) begin\n    if (!axi_rst_q) begin\n      serial <=")]),

    # MODE read of bit 2
    ("read_inverted", "inverted", read("{!serial, mode}")),
    ("read_stuck_0", "stuck at 0", read("mode")),
    ("read_stuck_1", "stuck at 1", read("{1'b1, mode}")),
    ("read_bit_3", "constant", read("{serial, 1'b0, mode}")),

    # serial into the issue logic
    ("issue_serial_inverted", "inverted", [(TOP, ISSUE_SERIAL, ".serial          (!serial),")]),
    ("issue_serial_stuck_0", "stuck at 0", [(TOP, ISSUE_SERIAL, ".serial          (1'b0),")]),
    ("issue_serial_stuck_1", "stuck at 1", [(TOP, ISSUE_SERIAL, ".serial          (1'b1),")]),

    # ready term
    ("hold_inverted", "inverted", hold("!(serial & (accept | busy))")),
    ("hold_stuck_0", "stuck at 0", hold("1'b0")),
    ("hold_stuck_1", "stuck at 1", hold("1'b1")),
    ("hold_without_serial", "operand dropped", hold("(accept | busy)")),
    ("hold_serial_inverted", "operand inverted", hold("!serial & (accept | busy)")),
    ("hold_without_wait", "operand dropped", hold("serial")),
    ("hold_without_accept", "operand dropped", hold("serial & busy")),
    ("hold_accept_inverted", "operand inverted", hold("serial & (!accept | busy)")),
    ("hold_without_busy", "operand dropped", hold("serial & accept")),
    ("hold_busy_inverted", "operand inverted", hold("serial & (accept | !busy)")),
    ("hold_and_to_or", "operator", hold("serial | (accept | busy)")),
    ("hold_or_to_and", "operator", hold("serial & (accept & busy)")),
    ("ready_hold_inverted", "inverted", [(ISSUE, READY, "tag_room & serial_hold;")]),

    # STATUS[1] into the issue logic
    ("busy_inverted", "inverted", busy("!status_busy")),
    ("busy_stuck_0", "stuck at 0", busy("1'b0")),
    ("busy_stuck_1", "stuck at 1", busy("1'b1")),
    ("busy_without_wakeup", "operand dropped", busy("in_flight")),
    ("busy_without_in_flight", "operand dropped", busy("wakeup_valid")),
    ("busy_in_flight_inverted", "operand inverted", busy("!in_flight | wakeup_valid")),
    ("busy_wakeup_inverted", "operand inverted", busy("in_flight | !wakeup_valid")),
    ("busy_or_to_and", "operator", busy("in_flight & wakeup_valid")),
]


# EDITS
LEADING = {"end", "else", "if", "assign", "ADDR_MODE:"}


def brief(old, new):
    old_words = old.split()
    new_words = new.split()
    while len(old_words) > 1 and old_words[0] == new_words[0] and old_words[0] in LEADING:
        old_words.pop(0)
        new_words.pop(0)
    if old_words[-1] == new_words[-1] == "begin":
        old_words.pop()
        new_words.pop()
    return " ".join(old_words) + " -> " + " ".join(new_words)


def apply_edits(sources, edits):
    """Returns the edited texts by file, the first edit's line and a one-line view of each edit."""
    texts = {}
    line = None
    views = []
    for path, old, new in edits:
        text = texts.get(path, sources[path])
        count = text.count(old)
        if count != 1:
            raise ValueError(f"{path}: {old.splitlines()[0].strip()!r} occurs {count} times, not once")
        if old == new:
            raise ValueError(f"{path}: the edit of {old.splitlines()[0].strip()!r} changes nothing")
        start = text.index(old)
        old_lines = old.split("\n")
        new_lines = new.split("\n")
        changed = next(i for i in range(len(old_lines)) if old_lines[i] != new_lines[i])
        if line is None:
            line = text.count("\n", 0, start) + 1 + changed
        views.append(f"{brief(old_lines[changed], new_lines[changed])}")
        texts[path] = text.replace(old, new)
    return texts, line, views


# RUNS
def run_bench(files, plusargs, log):
    command = ["make", "--no-print-directory", "-s", "sim-mutant", "SIM_RTL=" + " ".join(files),
               "PLUSARGS=" + plusargs, f"SIM_LOG={log}"]
    status = subprocess.run(command, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT).returncode
    verdicts = [l.strip() for l in log.read_text(errors="replace").splitlines() if l.startswith("BENCH ")] \
        if log.exists() else []
    last = verdicts[-1] if verdicts else ""
    if status == 0 and last == "BENCH PASS":
        return "pass", last
    if status != 0 and last.startswith("BENCH FAIL"):
        return "fail", last
    return "none", f"exit {status}, {'last verdict ' + last if last else 'no bench verdict'}, see {log}"


def run_label(plusargs):
    return plusargs.replace("+test=", "")


def run_mutant(name, files, runs, folder):
    """Runs the bench entries in order up to the first failing one."""
    started = time.monotonic()
    (folder / "logs").mkdir(parents=True, exist_ok=True)
    for plusargs in runs:
        log = folder / "logs" / (plusargs.replace("+", "").replace(" ", "_").replace("=", "-") + ".log")
        outcome, line = run_bench(files, plusargs, log)
        if outcome != "pass":
            return name, outcome, plusargs, line, time.monotonic() - started
    return name, "survived", "", "", time.monotonic() - started


# SURVIVORS
def read_survivors(path):
    survivors = {}
    name = None
    for raw in path.read_text().splitlines():
        if not raw.strip():
            continue
        if raw[0].isspace():
            if name is None:
                raise ValueError(f"{path}: reason before any mutant name")
            survivors[name] += " " + raw.strip()
            continue
        name, _, reason = raw.partition(" ")
        survivors[name] = reason.strip()
    for name, reason in survivors.items():
        if not reason:
            raise ValueError(f"{path}: {name} has no reason")
    return survivors


# RECORD
def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(c.ljust(w) for c, w in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Mutants of the SERIAL logic against the bench")
    parser.add_argument("--out", type=Path, default=Path("build/serial_mutants"))
    parser.add_argument("--survivors", type=Path, default=Path("tests/serial_survivors.txt"))
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--jobs", type=int, default=MAX_JOBS)
    parser.add_argument("--only", nargs="+", metavar="NAME", help="run these mutants alone")
    args = parser.parse_args()
    if not 1 <= args.jobs <= MAX_JOBS:
        parser.error(f"--jobs must lie between 1 and {MAX_JOBS}")
    started = time.monotonic()
    problems = []

    design = json.loads(args.design.read_text())
    runs = design["bench"]["plusargs"]
    rtl = design["files"]
    if not runs:
        sys.exit("serial mutants: design.json lists no bench run")

    # copy of the RTL
    # An earlier run's folder is cleared, and any other folder that holds files is refused.
    copy = args.out / "rtl"
    marker = args.out / ".serial_mutants"
    if marker.exists():
        shutil.rmtree(args.out)
    elif args.out.exists() and any(args.out.iterdir()):
        sys.exit(f"serial mutants: {args.out} holds files of another kind, give an empty or new folder")
    copy.mkdir(parents=True)
    marker.touch()
    sources = {}
    for path in rtl:
        shutil.copy(path, copy / Path(path).name)
        sources[path] = Path(path).read_text()
    base_files = [str(copy / Path(path).name) for path in rtl]

    # mutants and their edits
    names = [m[0] for m in MUTANTS]
    if len(set(names)) != len(names):
        sys.exit("serial mutants: a mutant name is used twice")
    selected = [m for m in MUTANTS if not args.only or m[0] in args.only]
    for name in args.only or []:
        if name not in names:
            problems.append(f"{name}: no such mutant")
    builds = {}
    for name, kind, edits in selected:
        try:
            texts, line, views = apply_edits(sources, edits)
        except ValueError as error:
            problems.append(f"{name}: {error}")
            continue
        folder = args.out / name
        folder.mkdir(parents=True)
        files = list(base_files)
        for path, text in texts.items():
            (folder / Path(path).name).write_text(text)
            files[rtl.index(path)] = str(folder / Path(path).name)
        builds[name] = (kind, f"{edits[0][0]}:{line}", "; ".join(views), files, folder)

    try:
        survivors = read_survivors(args.survivors)
    except (OSError, ValueError) as error:
        problems.append(f"survivor list: {error}")
        survivors = {}
    for name in survivors:
        if name not in names:
            problems.append(f"survivor list: {name} is no mutant")
    if problems:
        print("\n".join("ERROR " + p for p in problems))
        print(f"serial mutants: 0 caught, stopped before any run ({len(problems)} errors)")
        sys.exit(1)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        # unmutated copy
        base_logs = args.out / "unmutated"
        base_logs.mkdir()
        jobs = {pool.submit(run_bench, base_files, plusargs,
                            base_logs / (plusargs.replace("+", "").replace(" ", "_").replace("=", "-") + ".log")): plusargs
                for plusargs in runs}
        base_failed = 0
        for job in concurrent.futures.as_completed(jobs):
            outcome, line = job.result()
            if outcome != "pass":
                base_failed += 1
                print(f"ERROR unmutated copy, {run_label(jobs[job])}: {line}")
        if base_failed:
            print(f"serial mutants: 0 caught, stopped because the unmutated copy failed {base_failed} of {len(runs)} runs")
            sys.exit(1)
        print(f"unmutated copy: {len(runs)} of {len(runs)} runs passed, {time.monotonic() - started:.0f} s")

        # mutants
        jobs = [pool.submit(run_mutant, name, build[3], runs, build[4]) for name, build in builds.items()]
        results = {}
        for job in concurrent.futures.as_completed(jobs):
            name, outcome, plusargs, line, seconds = job.result()
            results[name] = (outcome, plusargs, line, seconds)
            if outcome == "fail":
                print(f"CAUGHT {name}: {run_label(plusargs)}, {line}")
            elif outcome == "survived":
                print(f"SURVIVED {name}" + (" (listed)" if name in survivors else ""))
            else:
                print(f"NO VERDICT {name}: {run_label(plusargs)}: {line}")

    # verdict
    caught = listed = 0
    rows = [("mutant", "line", "edit", "kind", "caught by", "first error", "s")]
    for name in builds:
        kind, where, view, _, _ = builds[name]
        outcome, plusargs, line, seconds = results[name]
        if outcome == "fail":
            caught += 1
            run = run_label(plusargs)
            first = line.split("first: ", 1)[-1]
            if name in survivors:
                problems.append(f"{name}: listed as a survivor but caught by {run}, take it off the list")
        elif outcome == "survived":
            run = "survives, listed" if name in survivors else "survives, not listed"
            first = ""
            if name in survivors:
                listed += 1
            else:
                problems.append(f"{name}: survives all {len(runs)} runs and is not on {args.survivors}")
        else:
            run = "no verdict"
            first = line
            problems.append(f"{name}: no verdict in {run_label(plusargs)}: {line}")
        rows.append((name, where, view, kind, run, first, f"{seconds:.0f}"))

    elapsed = time.monotonic() - started
    record = args.out / "record.rst"
    record.write_text(table(rows) + f"\n\n{len(builds)} mutants, {caught} caught, {listed} listed survivors, "
                      f"{len(problems)} errors, {elapsed:.0f} s with {args.jobs} jobs\n")
    for problem in problems:
        print("ERROR " + problem)
    print(f"record in {record}")
    print(f"serial mutants: {caught} caught, {listed} listed survivors, {len(problems)} errors, "
          f"{len(builds)} mutants in {elapsed:.0f} s")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
