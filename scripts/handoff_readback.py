#!/usr/bin/env python3
"""Read the hand-off folder back in fresh sessions and record what was read and what was not."""

import argparse
import csv
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import handoff_budgets  # noqa: E402
from checksum import sha1  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
FLOW = os.path.join(os.path.dirname(HERE), "flow", "handoff")
CORNERS = ("slow", "typical", "fast")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
UNLISTED = ("manifest.csv", "readback.txt")
SESSION_SECONDS = 1200
NOT_READ = [
    "htree/*.tcl: scripts of the router's clock tree hooks, copied, not run",
    "htree/clock_taps_*.txt and flat/*/*.txt: reports, copied; only their layouts were checked",
    "vperm.gds: layers and shapes are not compared with the LEF or the DEF, and no rule deck is run",
    "vperm_*.lib: arcs are not compared with the flat timing; only their order across corners is",
]


class Failure(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise Failure(message)


# MANIFEST
def read_manifest(folder):
    path = os.path.join(folder, "manifest.csv")
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    expect(rows, "manifest.csv lists no file")
    listed = set()
    for row in rows:
        name = row["file"]
        target = os.path.join(folder, name)
        expect(os.path.isfile(target), f"{name} is listed but missing")
        expect(int(row["bytes"]) == os.path.getsize(target), f"{name} has another size than listed")
        expect(sha1(target) == row["sha1"], f"{name} has another sha1 than listed")
        listed.add(name)
    present = set()
    for root, _, files in os.walk(folder):
        relative = os.path.relpath(root, folder)
        if relative == "work" or relative.startswith("work" + os.sep):
            continue
        present.update(os.path.normpath(os.path.join(relative, name)) for name in files)
    stray = sorted(present - listed - set(UNLISTED))
    expect(not stray, f"files not in the manifest: {', '.join(stray[:5])}")
    top = {row["top_def_sha1"] for row in rows if row["top_def_sha1"]}
    lane = {row["lane_def_sha1"] for row in rows if row["lane_def_sha1"]}
    commits = {row["commit"] for row in rows}
    expect(len(top) == 1 and len(lane) == 1 and len(commits) == 1, "files of several layouts or commits")
    return {"files": len(rows), "top": top.pop(), "lane": lane.pop(), "commit": commits.pop()}


# SESSIONS
def run(command, log, environment=None, timeout=SESSION_SECONDS):
    try:
        with open(log, "w") as output:
            status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=environment).returncode
    except subprocess.TimeoutExpired:
        raise Failure(f"timed out after {timeout} s, see {log}")
    except OSError as error:
        raise Failure(f"could not start {command[0]}: {error}")
    if status != 0:
        with open(log) as output:
            tail = [line.strip() for line in output.readlines()[-3:] if line.strip()]
        raise Failure(f"exit {status}: {' | '.join(tail)} (see {log})")


def router_session(args, work, name):
    facts_path = os.path.join(work, f"readback_{name}.txt")
    if os.path.exists(facts_path):
        os.remove(facts_path)
    environment = dict(os.environ, HANDOFF_DIR=args.dir, HANDOFF_FACTS=facts_path,
                       HANDOFF_PROCS=os.path.join(FLOW, "readback_procs.tcl"),
                       HANDOFF_LEF=args.lef, HANDOFF_LIBERTY=args.liberty)
    environment.pop("SIGNOFF_MODE", None)
    run([args.router, "-exit", "-no_init", "-threads", str(args.threads), os.path.join(FLOW, f"readback_{name}.tcl")],
        os.path.join(work, f"readback_{name}.log"), environment)
    facts = {}
    with open(facts_path) as listing:
        for line in listing:
            key, _, value = line.rstrip("\n").partition(" ")
            facts[key] = value
    expect(facts.get("done") == "1", f"session {name} stopped before its end, see readback_{name}.log")
    return facts


def number(facts, key):
    if key not in facts:
        raise Failure(f"no {key} in the session's facts")
    return float(facts[key])


def check_views(facts):
    expect(number(facts, "lane_instances") == 4 and number(facts, "lane_views") == 4,
           f"{facts.get('lane_views')} of {facts.get('lane_instances')} lanes linked to the lane's views")
    expect(number(facts, "unannotated_loaded") == 0 and number(facts, "partially_unannotated") == 0,
           f"{facts['unannotated_loaded']} loaded nets without parasitics")
    expect(facts.get("clocks") == "axi_clk clk", f"clocks after the func SDC: {facts.get('clocks')}")
    ports = number(facts, "netlist_ports")
    expect(facts.get("lef_macro", "").startswith("BLOCK "), "no block vperm in the unit LEF")
    expect(facts.get("lef_supplies") == "VDD:2 VSS:2", f"supply ports {facts.get('lef_supplies')}")
    for corner in ("typical", "fast"):
        expect(facts.get(f"lane_liberty_{corner}") == "1", f"no cell vperm_lane in lane/vperm_lane_{corner}.lib")
    for name in ["lef"] + [f"liberty_{corner}" for corner in CORNERS]:
        expect(number(facts, f"{name}_pins") == ports and number(facts, f"{name}_differing") == 0,
               f"{name}: {facts[f'{name}_differing']} of {facts[f'{name}_pins']} pins differ from the {ports:.0f} ports")


def check_flat(facts):
    cells = [int(count) for count in facts.get("lane_cells", "").split()]
    expect(len(cells) == 4 and min(cells) > 0 and len(set(cells)) == 1, f"lane cells {cells}")
    expect(number(facts, "unannotated_loaded") == 0 and number(facts, "partially_unannotated") == 0,
           f"{facts['unannotated_loaded']} loaded nets without parasitics")
    expect(facts.get("clocks") == "axi_clk clk", f"clocks after the shift SDC: {facts.get('clocks')}")


# NETLIST COUNTS
def instances(path, cell):
    with open(path) as netlist:
        return sum(1 for line in netlist if re.match(rf"\s*{cell}\s", line))


# LIBERTY
def liberty_summary(path):
    with open(path) as library:
        text = library.read()
    name = re.search(r"^library \((\w+)\)", text, re.M)
    cells = re.findall(r'^\s*cell \("?(\w+)"?\)', text, re.M)
    voltage = re.search(r"nom_voltage : ([0-9.]+);", text)
    delays = []
    arcs = {}
    for block in text.split("timing() {")[1:]:
        kind = re.search(r"timing_type : (\w+);", block)
        if kind:
            arcs[kind.group(1)] = arcs.get(kind.group(1), 0) + 1
        if not kind or kind.group(1) != "rising_edge":
            continue
        table = re.search(r"cell_rise\([^)]*\)\s*\{\s*values\(([^;]*)\);", block)
        if table:
            delays += [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table.group(1))]
    expect(name and cells == ["vperm"] and voltage and delays, f"{path}: unparsed library")
    return {"library": name.group(1), "voltage": float(voltage.group(1)), "arcs": arcs,
            "mean": sum(delays) / len(delays)}


def check_liberty(folder):
    summaries = {corner: liberty_summary(os.path.join(folder, f"vperm_{corner}.lib")) for corner in CORNERS}
    for corner in CORNERS:
        expect(summaries[corner]["library"] == f"vperm_{corner}", f"vperm_{corner}.lib names {summaries[corner]['library']}")
    means = [summaries[corner]["mean"] for corner in CORNERS]
    expect(means[0] > means[1] > means[2], f"clock-to-output means not slow > typical > fast: {means}")
    arcs = [summaries[corner]["arcs"] for corner in CORNERS]
    expect(arcs[0] == arcs[1] == arcs[2], f"corners hold different arcs: {arcs}")
    return summaries


# LANE BUDGETS
def check_budgets(folder, func_names):
    rows = handoff_budgets.read_csv(os.path.join(folder, "lane", "budgets.csv"))
    expect(rows, "budgets.csv is empty")
    func = [os.path.join(folder, "lane", name) for name in func_names]
    shift = os.path.join(folder, "lane", "vperm_lane_shift.sdc")
    problems = []
    try:
        problems += handoff_budgets.check(rows, "func", handoff_budgets.merged_delays(func), " then ".join(func))
        problems += handoff_budgets.check(rows, "shift", handoff_budgets.sdc_delays(shift), shift)
    except handoff_budgets.BudgetError as error:
        problems.append(str(error))
    expect(not problems, "; ".join(problems[:3]))
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--router", required=True, help="router executable")
    parser.add_argument("--python", required=True, help="Python with the klayout module")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lef", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--liberty", required=True, help="SS Liberty files of the cells and the SRAM")
    parser.add_argument("--lane-func", nargs="+", default=["vperm_lane_func.sdc"],
                        help="lane SDC files of the func mode in lane/, in the order that they are read")
    parser.add_argument("--layouts", nargs=2, metavar=("TOP_DEF", "LANE_DEF"),
                        help="current 6_final.def of each level, which the manifest must name")
    args = parser.parse_args()

    work = os.path.join(args.dir, "work")
    os.makedirs(work, exist_ok=True)
    results = []
    found = {}

    def step(name, action):
        try:
            detail = action()
            results.append((name, "pass", detail))
        except Failure as error:
            results.append((name, "FAIL", str(error)))
        except (OSError, KeyError, ValueError) as error:
            results.append((name, "FAIL", f"{type(error).__name__}: {error}"))

    def manifest():
        listed = read_manifest(args.dir)
        found["manifest"] = listed
        if args.layouts:
            for level, path in zip(("top", "lane"), args.layouts):
                expect(sha1(path) == listed[level], f"the folder holds another {level} layout than {path}; "
                       "remake it (remove the folder if the layout's time stamps went back)")
        return f"{listed['files']} files match their size and sha1" + \
            (", made from the current layouts" if args.layouts else "")

    def views():
        facts = router_session(args, work, "views")
        found["views"] = facts
        check_views(facts)
        return (f"top linked with {facts['lane_views']} lane views and {facts['top_srams']} SRAMs; "
                f"{facts['unannotated']} drivers without parasitics, all on nets without load; "
                f"func SS setup {facts['setup_slack']} ps, hold {facts['hold_slack']} ps; "
                f"{facts['netlist_ports']} ports match the LEF and the three Liberty cells")

    def flat():
        facts = router_session(args, work, "flat")
        found["flat"] = facts
        check_flat(facts)
        return (f"both netlists linked, {facts['lane_cells'].split()[0]} cells a lane, {facts['srams']} SRAMs; "
                f"SPEF on the top and on each lane, {facts['unannotated']} drivers without parasitics, "
                f"all on nets without load; shift SS setup {facts['setup_slack']} ps, hold {facts['hold_slack']} ps")

    def gds():
        output = os.path.join(work, "readback_gds.json")
        run([args.python, os.path.join(HERE, "handoff_gds.py"), os.path.join(args.dir, "vperm.gds")], output)
        with open(output) as text:
            facts = json.loads(text.read())
        expect(facts["tops"] == ["vperm"], f"top cells {facts['tops']}")
        lanes = facts["vperm_lane"]
        srams = facts["fakeregfile_64x64"]
        netlist = os.path.join(args.dir, "netlist")
        expected = instances(os.path.join(netlist, "vperm.v"), "fakeregfile_64x64") \
            + 4 * instances(os.path.join(netlist, "vperm_lane.v"), "fakeregfile_64x64")
        expect(lanes["placed"] == 4 and lanes["own_shapes"], f"vperm_lane placed {lanes['placed']} times")
        expect(srams["placed"] == expected, f"{srams['placed']} SRAMs placed, the netlists hold {expected}")
        if "flat" in found:
            expect(int(found["flat"]["srams"]) == expected, "the flat netlist holds another SRAM count")
        if "views" in found:
            width, height = (float(value) for value in found["views"]["lef_macro"].split()[1:3])
            expect(facts["bbox"] == [0.0, 0.0, width, height], f"GDS box {facts['bbox']}, LEF {width} x {height}")
        empty = "holds no shapes" if srams["own_shapes"] == 0 else f"holds {srams['own_shapes']} shapes"
        return (f"top cell vperm, {facts['bbox'][2]} x {facts['bbox'][3]} um, vperm_lane placed 4 times, "
                f"fakeregfile_64x64 placed {srams['placed']} times (netlists: {expected}); "
                f"fakeregfile_64x64 {empty}; {facts['doubled_cells']} of {facts['cells']} cells hold each of "
                "their shapes twice")

    def liberty():
        summaries = check_liberty(args.dir)
        means = ", ".join(f"{corner} {summaries[corner]['mean']:.1f}" for corner in CORNERS)
        arcs = summaries["slow"]["arcs"]
        return (f"three libraries of one cell vperm with the same arcs ({arcs.get('rising_edge', 0)} clock to output, "
                f"{arcs.get('setup_rising', 0)} setup, {arcs.get('hold_rising', 0)} hold); "
                f"mean clock to output in ps: {means}")

    def spares():
        counts = []
        for level in ("vperm", "vperm_lane"):
            with open(os.path.join(args.dir, f"spares_{level}.csv")) as table:
                rows = list(csv.DictReader(table))
            netlist = os.path.join(args.dir, "netlist", f"{level}.v")
            with open(netlist) as text:
                names = set(re.findall(r"^\s*\S+\s+\\?(spare_g\d+_(?:\d+|tie\d+))\s*\(", text.read(), re.M))
            listed = {row["instance"] for row in rows}
            expect(listed == names, f"spares_{level}.csv lists {len(listed)} spares, {netlist} holds {len(names)}"
                   + (f", such as {sorted(listed ^ names)[0]}" if listed ^ names else ""))
            if level == "vperm_lane":
                expect(all(row.get(f"{lane}_x_um") for row in rows for lane in LANES),
                       "spares_vperm_lane.csv lacks a lane's place")
            counts.append(f"{level} {len(rows)}")
        return "every spare of the netlists listed, " + ", ".join(counts)

    def budgets():
        func = " then ".join(f"lane/{name}" for name in args.lane_func)
        return f"{check_budgets(args.dir, args.lane_func)} rows of budgets.csv match {func} and lane/vperm_lane_shift.sdc"

    step("manifest", manifest)
    step("netlist, LEF, Liberty, SPEF, func SDC", views)
    step("flat netlist, SPEF per lane, shift SDC", flat)
    step("GDS cell tree", gds)
    step("Liberty corners", liberty)
    step("lane budgets", budgets)
    step("spare tables", spares)

    passed = sum(result == "pass" for _, result, _ in results)
    failed = len(results) - passed
    lines = [f"Read-back of {os.path.abspath(args.dir)}", ""]
    if "manifest" in found:
        lines += [f"commit {found['manifest']['commit']}", f"top 6_final.def sha1 {found['manifest']['top']}",
                  f"lane 6_final.def sha1 {found['manifest']['lane']}", ""]
    for name, result, detail in results:
        lines.append(f"{result:4s}  {name}: {detail}")
    lines += ["", "Not read:"] + [f"  {item}" for item in NOT_READ]
    lines += ["", f"readback: {passed} passed, {failed} failed"]
    with open(os.path.join(args.dir, "readback.txt"), "w") as record:
        record.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
