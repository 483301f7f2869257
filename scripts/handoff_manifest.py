#!/usr/bin/env python3
"""Notes and manifest of the hand-off folder, after checking that the layouts held still."""

import argparse
import csv
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checksum import sha1  # noqa: E402

ORIGINS = ("top", "lane", "unit", "repository")
UNLISTED = ("manifest.csv", "readback.txt")
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")


class ManifestError(Exception):
    pass


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        raise ManifestError(f"git: {head.stderr.strip() or status.stderr.strip()}")
    return head.stdout.strip() + ("+modified" if status.stdout.strip() else "")


def layout_run(definition, records="runs"):
    """Name of the route run whose record gives this final DEF's sha1, or 'unrecorded'.

    A route record names its layout as 'its final DEF has sha1 ``<first 12 digits>``'. A layout
    built since the last record has none."""
    found = []
    for path in sorted(glob.glob(os.path.join(records, "route_*.rst"))):
        with open(path) as record:
            text = " ".join(record.read().split())
        if re.search(r"final DEF has sha1 ``" + definition[:12] + "``", text):
            found.append(os.path.basename(path)[:-len(".rst")])
    return " ".join(found) if found else "unrecorded"


def read_layouts(path):
    """{path: sha1} as sha1sum wrote them before the views were made."""
    taken = {}
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split(None, 1)
            if len(words) != 2 or len(words[0]) != 40:
                raise ManifestError(f"{path}:{number}: unparsed line")
            taken[words[1].strip()] = words[0]
    if not taken:
        raise ManifestError(f"{path}: empty")
    return taken


def check_layouts(taken, args):
    problems = []
    for path, digest in sorted(taken.items()):
        if not os.path.exists(path):
            problems.append(f"{path} is gone")
        elif sha1(path) != digest:
            problems.append(f"{path} changed while the views were made")

    definitions = {}
    for level, folder in (("top", args.top), ("lane", args.lane)):
        path = os.path.join(folder, "6_final.def")
        if path not in taken:
            raise ManifestError(f"{path} is not among the layout checksums")
        definitions[level] = taken[path]

    # The flat reports count only if their session read the layouts that the other views come from.
    for level, name in (("top", "vperm"), ("lane", "vperm_lane")):
        path = os.path.join(args.flat, "inputs", name, "6_final.def")
        if taken.get(path) != definitions[level]:
            problems.append(f"flat timing read another {level} layout ({path}); rerun make flat-inputs flat-timing")
    stamps = os.path.join(args.flat, "inputs", "stamps.txt")
    for path in taken:
        if path.startswith(os.path.join(args.flat, "")) and path.endswith("summary.txt") \
                and os.path.getmtime(path) < os.path.getmtime(stamps):
            problems.append(f"{path} is older than the flat inputs; rerun make flat-timing")

    # The tap reports name no layout, so they must at least be newer than the top's DEF.
    top_def = os.path.getmtime(os.path.join(args.top, "6_final.def"))
    for corner in ("slow", "fast"):
        path = os.path.join(args.taps, f"clock_taps_{corner}.txt")
        if os.path.getmtime(path) < top_def:
            problems.append(f"{path} is older than the top's 6_final.def; rerun the tap reports")
    if problems:
        raise ManifestError("; ".join(problems))
    return definitions


def model_records(work):
    """{corner: {key: value}} from the record that each unit model session left."""
    records = {}
    for corner in ("slow", "typical", "fast"):
        path = os.path.join(work, f"vperm_{corner}.txt")
        with open(path) as record:
            records[corner] = dict(line.rstrip("\n").split(" ", 1) for line in record if " " in line)
        if records[corner].get("corner") != corner or "liberty" not in records[corner]:
            raise ManifestError(f"{path}: not the record of the {corner} model")
    return records


def notes(args, definitions, runs, version):
    records = model_records(args.work)
    corners = {"slow": "SS (0.63 V, 100 C)", "typical": "TT", "fast": "FF"}
    lines = [
        "Agassiz-VPERM hand-off views",
        "",
        f"Top layout:  6_final.def sha1 {definitions['top']} (run {runs['top']})",
        f"Lane layout: 6_final.def sha1 {definitions['lane']} (run {runs['lane']})",
        f"Commit:      {version}",
        "",
        "vperm.gds is the routed top with the four lanes merged. fakeregfile_64x64 is an empty cell in it,",
        "because the kit's SRAM has no layout, so the SRAM's own GDS must be merged in its place.",
        "",
        "vperm.lef is the router's abstract of the routed top. Every signal pin lies on the die edge. The",
        "supply pins VDD and VSS are the M8 and M9 straps of the top's grid, and M1 to M7 are obstructed",
        "over the whole die. M8 and M9 carry no signal wiring.",
        "",
        "vperm_slow.lib, vperm_typical.lib and vperm_fast.lib are timing models of the routed unit, each",
        "written in a session of its own from both levels' netlists and parasitics, with the lane's SPEF",
        "on each lane instance. The constraints are sdc/vperm_func.sdc without its set_driving_cell line,",
        "with scan_en and test_mode left free, so the scan paths are in the models, as in the lane's views.",
        "The arcs include the SDC's derates (cells and wires 1.05 late and 0.95 early, the SRAM 1.10 and",
        "0.90). The minimum period of each clock is also taken with scan_en and test_mode free. Under the",
        "func case analysis some paths inside a lane are slower, and flat/func_*/summary.txt gives them.",
        "The models were written from these Liberty files of the kit, which are not in the folder:",
    ]
    for corner in ("slow", "typical", "fast"):
        lines.append(f"  {corner} corner, {corners[corner]}:")
        lines += [f"    {name}" for name in records[corner]["liberty"].split()]
    lines += [
        "fakeregfile_64x64.lib has one view, which every corner reads.",
        "",
        "netlist/vperm.v holds the top, with u_lane0 to u_lane3 as instances of vperm_lane, and",
        "netlist/vperm_lane.v holds the lane. spef/vperm.spef belongs to the top. spef/vperm_lane.spef",
        "belongs to each of the four lane instances and is read once for each of them:",
        "  read_spef spef/vperm.spef",
    ]
    lines += [f"  read_spef -path {lane} spef/vperm_lane.spef" for lane in LANES]
    lines += [
        "",
        "sdc/vperm_func.sdc and sdc/vperm_shift.sdc are the unit's constraints. They source the sign-off",
        "command's /opt/signoff/sdc.tcl, whose at_mean_arrival puts the port delays on the mean clock",
        "arrival of the built tree, so set ::clock_tree_built 1 before reading them. The func file holds",
        "scan_en and test_mode at 0 only when SIGNOFF_MODE is set in the environment.",
        "",
        "lane/ holds the lane's port budgets, its SDC of each mode and budgets.csv (the table of the",
        "integration notes, checked against both SDCs), and the lane's LEF and timing views, which the",
        "top reads in place of the lane.",
        "",
        "spares_vperm.csv and spares_vperm_lane.csv list every spare cell of each level with its group,",
        "master, place and orientation, the lane's also at its place in each of u_lane0 to u_lane3. The",
        "two .rst files give the same tables as the integration notes show them.",
        "",
        "htree/ holds the scripts that build and balance the top's clock H-tree and its tap reports at SS",
        "and FF. flat/ holds the flat timing of both routed levels in each mode at SS and FF, with the",
        "clock arrivals at the end of each summary.",
        "",
        "manifest.csv lists every file with its sha1, the layouts and layout runs that it comes from, and",
        "the commit. readback.txt records the read-back of the folder, and work/ holds the sessions' logs;",
        "neither is listed.",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--work", required=True, help="folder of the checksums and the sessions' records")
    parser.add_argument("--top", required=True, help="top's results folder")
    parser.add_argument("--lane", required=True, help="lane's results folder")
    parser.add_argument("--flat", required=True, help="flat timing folder")
    parser.add_argument("--taps", required=True, help="folder of the top's tap reports")
    parser.add_argument("--copy", action="append", default=[], help="FILE:SOURCE:ORIGIN of each copied view")
    parser.add_argument("--view", action="append", default=[], help="FILE:ORIGIN of each view made here")
    args = parser.parse_args()

    try:
        origins = {}
        sources = {}
        for item in args.copy + args.view:
            fields = item.split(":")
            if len(fields) not in (2, 3) or fields[-1] not in ORIGINS:
                raise ManifestError(f"unparsed view '{item}'")
            origins[fields[0]] = fields[-1]
            if len(fields) == 3:
                sources[fields[0]] = fields[1]
        origins["notes.txt"] = "repository"

        definitions = check_layouts(read_layouts(os.path.join(args.work, "layouts.txt")), args)
        version = commit()
        runs = {level: layout_run(definitions[level]) for level in ("top", "lane")}
        with open(os.path.join(args.dir, "notes.txt"), "w") as text:
            text.write(notes(args, definitions, runs, version))

        present = set()
        for folder, subfolders, files in os.walk(args.dir):
            relative = os.path.relpath(folder, args.dir)
            if relative == "work" or relative.startswith("work" + os.sep):
                continue
            for name in files:
                path = os.path.normpath(os.path.join(relative, name))
                if path not in UNLISTED:
                    present.add(path)
        missing = sorted(set(origins) - present)
        stray = sorted(present - set(origins))
        if missing or stray:
            raise ManifestError(f"missing {missing}, not made by the rules {stray}")
        differing = [name for name, source in sorted(sources.items())
                     if sha1(os.path.join(args.dir, name)) != sha1(source)]
        if differing:
            raise ManifestError(f"copies differ from their sources: {differing}")
    except (OSError, ManifestError) as error:
        print(f"handoff manifest: {error}", file=sys.stderr)
        return 1

    layout_columns = {"top": (definitions["top"], "", runs["top"]), "lane": ("", definitions["lane"], runs["lane"]),
                      "unit": (definitions["top"], definitions["lane"], f"{runs['top']} {runs['lane']}"),
                      "repository": ("", "", "")}
    rows = []
    for name in sorted(origins):
        path = os.path.join(args.dir, name)
        top_def, lane_def, layout_runs = layout_columns[origins[name]]
        rows.append([name, os.path.getsize(path), sha1(path), origins[name], top_def, lane_def, layout_runs,
                     version])
    with open(os.path.join(args.dir, "manifest.csv"), "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(["file", "bytes", "sha1", "origin", "top_def_sha1", "lane_def_sha1", "layout_runs",
                         "commit"])
        writer.writerows(rows)
    print(f"handoff manifest: {len(rows)} files, top {definitions['top'][:12]} ({runs['top']}), "
          f"lane {definitions['lane'][:12]} ({runs['lane']}), {version}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
