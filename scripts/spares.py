#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from checksum import sha1  # noqa: E402
import def_lines  # noqa: E402
from pin_table import rst_table  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = f"{FLOW_HOME}/platforms/asap7/lef"
CELL_LEFS = [f"{PLATFORM_LEF}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
BLOCKS = ("vperm_lane", "fakeregfile_64x64")
LANES = [f"u_lane{index}" for index in range(4)]

SPARE = re.compile(r"spare_g(\d\d)_(\d\d)$")
TIE = re.compile(r"spare_g(\d\d)_tie(\d+)$")
TIE_NET = re.compile(r"spare_g(\d\d)_low(\d+)$")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# DEF orientation as a map of a cell's own coordinates
ORIENT = {
    "N": (1, 0, 0, 1),
    "S": (-1, 0, 0, -1),
    "W": (0, -1, 1, 0),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FS": (1, 0, 0, -1),
    "FW": (0, 1, 1, 0),
    "FE": (0, -1, -1, 0),
}
ORIENT_NAME = {matrix: name for name, matrix in ORIENT.items()}


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LIBRARY

def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing LEF {path}")
        with open(path) as lef:
            name = pin = None
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin]["direction"] = words[1].rstrip(";")
                elif name and pin and words[0] == "USE":
                    masters[name]["pins"][pin]["use"] = words[1].rstrip(";")
                elif name and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def physical_only(master, masters):
    kind = masters.get(master, {}).get("class", "")
    return kind in ("CORE WELLTAP", "CORE SPACER", "ENDCAP") or master.startswith(("TAPCELL", "FILLER", "DECAP"))


# DESIGN

def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    design = {"path": path, "components": {}, "ports": {}, "nets": {}}
    try:
        for section, words, number in def_lines.statements(path):
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(value) for value in re.findall(r"-?\d+", " ".join(words))[:4]]
            elif section == "COMPONENTS":
                store_component(design, words, path, number)
            elif section == "PINS":
                store_port(design, words, path, number)
            else:
                name, connections = def_lines.net_connections(words, path, number)
                design["nets"][name] = connections
    except def_lines.DefError as error:
        raise Failure(str(error)) from None
    for key in ("name", "dbu", "die"):
        if key not in design:
            raise Failure(f"{path}: no {key} read")
    if not design["components"]:
        raise Failure(f"{path}: no components read")
    return design


def store_component(design, words, path, number):
    if words[0] != "-" or len(words) < 3:
        raise Failure(f"{path}:{number}: unreadable component: {' '.join(words[:6])}")
    component = {"master": words[2], "status": None, "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            component["status"] = word
            component["x"] = int(words[index + 2]) / design["dbu"]
            component["y"] = int(words[index + 3]) / design["dbu"]
            component["orient"] = words[index + 5]
    design["components"][unescape(words[1])] = component


def store_port(design, words, path, number):
    if words[0] != "-":
        raise Failure(f"{path}:{number}: unreadable pin: {' '.join(words[:6])}")
    port = {"direction": None, "x": None, "y": None}
    for index, word in enumerate(words):
        if word == "DIRECTION":
            port["direction"] = words[index + 1]
        elif word in ("PLACED", "FIXED", "FIRM", "COVER") and port["x"] is None:
            port["x"] = int(words[index + 2]) / design["dbu"]
            port["y"] = int(words[index + 3]) / design["dbu"]
    design["ports"][unescape(words[1])] = port


def box(component, masters):
    master = masters[component["master"]]
    width, height = master["width"], master["height"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# SPARES

def find_spares(design):
    """Groups by number, each with its members and tie cells; names that follow neither pattern are returned apart."""
    groups = collections.defaultdict(lambda: {"members": [], "ties": []})
    strays = []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        member = SPARE.match(name)
        tie = TIE.match(name)
        if member:
            groups[member[1]]["members"].append(name)
        elif tie:
            groups[tie[1]]["ties"].append(name)
        else:
            strays.append(name)
    for group in groups.values():
        group["members"].sort()
        group["ties"].sort(key=lambda name: int(TIE.match(name)[2]))
    return dict(sorted(groups.items())), sorted(strays)


def group_box(design, masters, names):
    boxes = [box(design["components"][name], masters) for name in names if design["components"][name]["status"]]
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_recipe(path):
    if not os.path.isfile(path):
        raise Failure(f"missing recipe {path}")
    kinds = collections.defaultdict(collections.Counter)
    with open(path) as recipe:
        for number, line in enumerate(recipe, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 3 or not words[2].isdigit() or int(words[2]) == 0:
                raise Failure(f"{path}:{number}: expected KIND MASTER COUNT, read '{line.strip()}'")
            kinds[words[0]][words[1]] += int(words[2])
    if not kinds:
        raise Failure(f"{path}: no group kind")
    for kind, entries in kinds.items():
        if len({bool(FLAVOUR.search(master)) for master in entries}) > 1:
            raise Failure(f"{path}: kind {kind} names some masters with their threshold flavour and some without")
    return dict(kinds)


def describe(counts):
    return ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))


def group_kinds(groups, design, recipe):
    """The kind that each group's members match exactly, and for the others how they differ from the nearest kind."""
    kinds = {}
    faults = {}
    for number, group in groups.items():
        masters = collections.Counter(design["components"][name]["master"] for name in group["members"])
        nearest = None
        for kind, entries in recipe.items():
            # A recipe that leaves out the flavour (NAND2xp5) takes the master in R, L or SL.
            if not any(FLAVOUR.search(master) for master in entries):
                found = collections.Counter(FLAVOUR.sub("", master) for master in masters.elements())
            else:
                found = masters
            missing = entries - found
            extra = found - entries
            if not missing and not extra:
                kinds[number] = kind
                break
            difference = sum(missing.values()) + sum(extra.values())
            if nearest is None or difference < nearest[0]:
                nearest = (difference, kind, missing, extra)
        else:
            _, kind, missing, extra = nearest
            text = [f"missing {describe(missing)}"] if missing else []
            text += [f"extra {describe(extra)}"] if extra else []
            faults[number] = f"matches no kind of the recipe, nearest {kind}: {'; '.join(text)}"
    return kinds, faults


def check_masters(design, masters):
    unknown = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in masters and component["master"] not in BLOCKS})
    if unknown:
        raise Failure(f"{design['path']}: masters in no LEF: {' '.join(unknown[:5])}")


# TABLE

def lane_placements(unit):
    placements = {}
    for name in LANES:
        component = unit["components"].get(name)
        if component is None or component["master"] != "vperm_lane":
            raise Failure(f"{unit['path']}: no instance {name} of vperm_lane")
        if component["status"] is None:
            raise Failure(f"{unit['path']}: {name} is not placed")
        placements[name] = component
    return placements


def to_unit(cell_box, orient, lane, lane_size):
    """Lower-left corner and orientation in the unit of a box given in the lane's own coordinates."""
    matrix = ORIENT[lane["orient"]]

    def turn(x, y):
        return (matrix[0] * x + matrix[1] * y, matrix[2] * x + matrix[3] * y)

    width, height = lane_size
    outline = [turn(x, y) for x in (0, width) for y in (0, height)]
    shift_x = lane["x"] - min(x for x, _ in outline)
    shift_y = lane["y"] - min(y for _, y in outline)
    corners = [turn(x, y) for x in (cell_box[0], cell_box[2]) for y in (cell_box[1], cell_box[3])]
    own = ORIENT[orient]
    combined = (matrix[0] * own[0] + matrix[1] * own[2], matrix[0] * own[1] + matrix[1] * own[3],
                matrix[2] * own[0] + matrix[3] * own[2], matrix[2] * own[1] + matrix[3] * own[3])
    return (min(x for x, _ in corners) + shift_x, min(y for _, y in corners) + shift_y, ORIENT_NAME[combined])


def spare_rows(design, masters, groups, unit):
    die = [value / design["dbu"] for value in design["die"]]
    lane_size = (die[2] - die[0], die[3] - die[1])
    rows = []
    for number, group in groups.items():
        for name in group["members"] + group["ties"]:
            component = design["components"][name]
            row = {"instance": name, "master": component["master"], "group": f"g{number}"}
            if component["status"] is None:
                row.update(x="", y="", orient="unplaced")
            else:
                row.update(x=f"{component['x']:.3f}", y=f"{component['y']:.3f}", orient=component["orient"])
            for lane_name, lane in unit.items():
                if component["status"] is None:
                    row[lane_name] = ("", "", "unplaced")
                    continue
                cell_box = box(component, masters)
                local = (cell_box[0] - die[0], cell_box[1] - die[1], cell_box[2] - die[0], cell_box[3] - die[1])
                x, y, orient = to_unit(local, component["orient"], lane, lane_size)
                row[lane_name] = (f"{x:.3f}", f"{y:.3f}", orient)
            rows.append(row)
    return rows


def group_rows(design, masters, groups, kinds=None):
    rows = []
    for number, group in groups.items():
        bounds = group_box(design, masters, group["members"])
        rows.append({
            "group": f"g{number}",
            "kind": (kinds or {}).get(number, ""),
            "members": len(group["members"]),
            "ties": len(group["ties"]),
            "box": "unplaced" if bounds is None else
                   f"({bounds[0]:.3f}, {bounds[1]:.3f}) to ({bounds[2]:.3f}, {bounds[3]:.3f})",
        })
    return rows


# With an ECO's report the tables gain a column that tells the spares it took from those still free.
def write_csv(path, rows, lanes, with_use=False):
    header = ["instance", "master", "group", "clock", "x_um", "y_um", "orient"] + (["use"] if with_use else [])
    for lane in lanes:
        header += [f"{lane}_x_um", f"{lane}_y_um", f"{lane}_orient"]
    with open(path, "w", newline="") as table:
        writer = csv.writer(table)
        writer.writerow(header)
        for row in rows:
            line = [row["instance"], row["master"], row["group"], row["clock"], row["x"], row["y"], row["orient"]]
            line += [row["use"]] if with_use else []
            for lane in lanes:
                line += list(row[lane])
            writer.writerow(line)


def write_rst(path, rows, summary, lanes, sources, with_use=False):
    command = " ".join(shlex.quote(word) for word in ["python3"] + sys.argv)
    header = ["instance", "master", "group", "clock", "x (um)", "y (um)", "orient"] + (["use"] if with_use else [])
    header += [f"{lane} (um)" for lane in lanes]
    body = []
    for row in rows:
        line = [f"``{row['instance']}``", row["master"], row["group"], row["clock"] or "-", row["x"], row["y"], row["orient"]]
        line += [row["use"]] if with_use else []
        for lane in lanes:
            x, y, orient = row[lane]
            line.append(f"{x}, {y} {orient}" if x else orient)
        body.append(line)
    groups = [[row["group"], row["kind"], row["members"], row["ties"], row["box"]] for row in summary]
    with open(path, "w") as table:
        table.write(f".. Generated by ``{command}``\n")
        table.write("   from " + " and ".join(f"{source} (sha1 {sha1(source)[:12]})" for source in sources) + ".\n\n")
        table.write(rst_table(["group", "kind", "spares", "ties", "spares' box (um)"], groups) + "\n\n")
        table.write(rst_table(header, body) + "\n")


def table(args, design, masters):
    groups, strays = find_spares(design)
    if not groups:
        raise Failure(f"{design['path']}: no spare cells (spare_gNN_MM)")
    unit = {}
    if args.unit_def:
        if design["name"] != "vperm_lane":
            raise Failure(f"--unit-def places lane spares, but {design['path']} holds {design['name']}")
        unit = lane_placements(read_def(args.unit_def))
    rows = spare_rows(design, masters, groups, unit)
    used = read_used(args.used, groups)
    clocks = flop_clocks(Netlist(design, masters), design, set(row["instance"] for row in rows))
    for row in rows:
        row["use"] = "ECO" if row["instance"] in used else "spare"
        row["clock"] = clocks.get(row["instance"], "")
    kinds = group_kinds(groups, design, read_recipe(args.recipe))[0] if os.path.isfile(args.recipe) else {}
    summary = group_rows(design, masters, groups, kinds)

    for row in summary:
        print(f"group {row['group']:4} {row['kind'] or '-':10} {row['members']:3} spares {row['ties']:2} ties  {row['box']}")
    for name in strays:
        print(f"note: {name} is named like a spare but is neither spare_gNN_MM nor spare_gNN_tieK")
    print(f"table: {len(groups)} groups, {len(rows)} cells" + (f", placed in {', '.join(unit)}" if unit else ""))

    if args.csv:
        write_csv(args.csv, rows, list(unit), bool(args.used))
    if args.rst:
        sources = [args.def_file] + ([args.unit_def] if args.unit_def else [])
        write_rst(args.rst, rows, summary, list(unit), sources, bool(args.used))
    return 0


# SPARES IN USE
# An ECO stage frees each spare that it takes and says so in its report.
USED = re.compile(r"^\s*free spare (spare_g\d+_\d+)\s*$")


def read_used(path, groups):
    if not path:
        return set()
    used = set()
    with open(path) as report:
        for line in report:
            match = USED.match(line)
            if match:
                used.add(match[1])
    if not used:
        raise Failure(f"{path}: no 'free spare' line")
    members = {name for group in groups.values() for name in group["members"]}
    missing = sorted(used - members)
    if missing:
        raise Failure(f"{path}: {' '.join(missing)} taken but no spare of the layout")
    return used


# CONNECTIVITY

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, connections in design["nets"].items():
            blocks = []
            for owner, pin in connections:
                if owner == "PIN":
                    direction = design["ports"].get(pin, {}).get("direction")
                    if direction == "INPUT":
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                component = design["components"].get(owner)
                if component is None:
                    raise Failure(f"{design['path']}: net {net} names {owner}, which is no component")
                self.pin_net[(owner, pin)] = net
                if component["master"] in BLOCKS:
                    blocks.append((owner, pin))
                    continue
                direction = masters[component["master"]]["pins"].get(pin, {}).get("direction")
                if direction is None:
                    raise Failure(f"{design['path']}: net {net} names pin {pin} of {owner}, "
                                  f"which {component['master']} does not have")
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))
            # Block pins carry no direction here, so one stands in as the driver of a net that has none.
            if net not in self.driver and blocks:
                self.driver[net] = blocks.pop(0)
            self.loads[net] += blocks

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def pins(self, inst, direction):
        master = self.masters[self.master(inst)]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == direction and info["use"] not in ("POWER", "GROUND")]

    def trace_back(self, net, through):
        """The port or cell pin that drives a net, seen through cells whose master begins with a key of through,
        from the input pin that the key gives."""
        passed = []
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN":
                return driver, passed
            prefix = next((key for key in through if self.master(driver[0]).startswith(key)), None)
            if prefix is None:
                return driver, passed
            passed.append(driver[0])
            net = self.pin_net.get((driver[0], through[prefix]))
            if net is None:
                return None, passed
        return None, passed

    def position(self, owner, pin):
        if owner == "PIN":
            port = self.design["ports"][pin]
            return (port["x"], port["y"]) if port["x"] is not None else None
        component = self.design["components"][owner]
        if component["status"] is None or component["master"] in BLOCKS:
            return None
        cell_box = box(component, self.masters)
        return ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)


# INTEGRITY

# The tree builder may drive a branch through a pair of inverters, so a clock path passes them too,
# and a flop's clock must pass an even number of them.
CLOCK_PATH = {"BUF": "A", "HB": "A", "ICG": "CLK", "INV": "A", "CKINV": "A"}


def inversions(netlist, passed):
    return sum(netlist.master(inst).startswith(("INV", "CKINV")) for inst in passed)


def flop_clocks(netlist, design, names):
    """The clock port that each flop among names leads back to, through buffers, inverter pairs and clock
    gates."""
    clocks = {}
    for name in names:
        component = design["components"].get(name)
        if component is None or not is_flop(component["master"]) or (name, "CLK") not in netlist.pin_net:
            continue
        root, passed = netlist.trace_back(netlist.pin_net[(name, "CLK")], CLOCK_PATH)
        if root and root[0] == "PIN" and inversions(netlist, passed) % 2 == 0:
            clocks[name] = root[1]
    return clocks
SCAN_ENABLE_PATH = {"BUF": "A", "HB": "A", "INV": "A"}


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def integrity(args, design, masters):
    groups, strays = find_spares(design)
    if not groups:
        raise Failure(f"{design['path']}: no spare cells (spare_gNN_MM)")
    recipe = read_recipe(args.recipe)
    netlist = Netlist(design, masters)
    components = design["components"]
    faults = []

    def where(name):
        component = components[name]
        if component["status"] is None:
            return f"{name} ({component['master']}, unplaced)"
        return f"{name} ({component['master']} at {component['x']:.3f}, {component['y']:.3f} um)"

    def fault(name, text):
        faults.append(f"{where(name)}: {text}" if name in components else f"{name}: {text}")

    for name in strays:
        fault(name, "named like a spare but neither spare_gNN_MM nor spare_gNN_tieK")

    # Clock ports are the roots of the functional flops' clocks.
    spares = {name for group in groups.values() for name in group["members"] + group["ties"]}
    clock_ports = set(flop_clocks(netlist, design, [name for name in components if name not in spares]).values())

    # Leaf nets of each clock port: nets that drive a functional flop's clock pin from a buffer and
    # lead back to the port through buffers alone, with no clock gate, as the flow takes them.
    leaf_buffers = collections.defaultdict(set)
    for name, component in components.items():
        if name in spares or not is_flop(component["master"]) or (name, "CLK") not in netlist.pin_net:
            continue
        net = netlist.pin_net[(name, "CLK")]
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "PIN" or not netlist.master(driver[0]).startswith("BUF"):
            continue
        root, passed = netlist.trace_back(net, CLOCK_PATH)
        if root and root[0] == "PIN" and not any(netlist.master(inst).startswith("ICG") for inst in passed):
            leaf_buffers[root[1]].add(driver[0])

    # KINDS
    kinds, kind_faults = group_kinds(groups, design, recipe)
    for number, text in kind_faults.items():
        fault(f"g{number}", text)

    # TIE CELLS
    tie_nets = {}
    for number, group in groups.items():
        if not group["members"]:
            fault(f"g{number}", f"tie cells {' '.join(group['ties'])} but no spare")
        for tie in group["ties"]:
            if components[tie]["status"] is None:
                fault(tie, "not placed")
            if not components[tie]["master"].startswith("TIELOx1_"):
                fault(tie, "is no TIELOx1")
                continue
            outputs = [netlist.pin_net.get((tie, pin)) for pin in netlist.pins(tie, "OUTPUT")]
            net = outputs[0] if outputs else None
            wanted = f"spare_g{number}_low{TIE.match(tie)[2]}"
            if net is None:
                fault(tie, f"drives no net, {wanted} expected")
                continue
            if net != wanted:
                fault(tie, f"drives {net}, {wanted} expected")
            tie_nets[net] = (number, tie)
            loads = netlist.loads[net]
            if len(loads) > args.tie_loads:
                fault(tie, f"drives {len(loads)} pins on {net}, at most {args.tie_loads}")
            for owner, pin in loads:
                match = SPARE.match(owner)
                if owner == "PIN" or not match or match[1] != number:
                    fault(tie, f"{net} reaches {owner}/{pin}, outside g{number}")

    for net, (owner, pin) in netlist.driver.items():
        match = TIE_NET.match(net)
        tie = TIE.match(owner)
        if match and net not in tie_nets and not (tie and tie[1] == match[1]):
            fault(f"net {net}", f"named as a tie net of g{match[1]} but driven by {owner}/{pin}")

    def off_own_tie(name, number, pins):
        """Pins of a spare that are not on a tie net of its group, as one text for each net."""
        nets = collections.defaultdict(list)
        for pin in pins:
            net = netlist.pin_net.get((name, pin))
            if tie_nets.get(net, (None,))[0] != number:
                nets[net].append(pin)
        problems = []
        for net, found in nets.items():
            if net is None:
                problems.append(f"{' '.join(found)} unconnected, a tie net of g{number} expected")
                continue
            driver = netlist.driver.get(net)
            source = f"driven by {driver[0]}/{driver[1]}" if driver else "undriven"
            problems.append(f"{' '.join(found)} on {net}, {source} and not by a TIELOx1 of g{number}")
        return problems

    # SPARES
    # A spare that an ECO took keeps its place, and a flop its scan and clock connections; only its
    # own inputs and outputs leave the ties, and at least one of them must have.
    used = read_used(args.used, groups)
    leaves = []
    flops = 0
    for number, group in groups.items():
        for name in group["members"]:
            master = components[name]["master"]
            if components[name]["status"] is None:
                fault(name, "not placed")
            if name in used:
                pins = ["D"] if is_flop(master) else netlist.pins(name, "INPUT")
                if len(off_own_tie(name, number, pins)) == 0:
                    fault(name, "named as taken by the ECO, but its inputs are all on ties of its group")
            if not is_flop(master):
                if name in used:
                    continue
                for problem in off_own_tie(name, number, netlist.pins(name, "INPUT")):
                    fault(name, f"input {problem}")
                for pin in netlist.pins(name, "OUTPUT"):
                    net = netlist.pin_net.get((name, pin))
                    others = [f"{owner}/{term}" for owner, term in design["nets"].get(net, []) if owner != name]
                    if others:
                        fault(name, f"output {pin} on {net}, which reaches {' '.join(others[:3])}"
                              + (f" and {len(others) - 3} more" if len(others) > 3 else ""))
                continue

            flops += 1
            for problem in ([] if name in used else off_own_tie(name, number, ["D"])):
                fault(name, problem)

            net = netlist.pin_net.get((name, "SE"))
            root, passed = netlist.trace_back(net, SCAN_ENABLE_PATH) if net else (None, [])
            inverters = sum(netlist.master(inst).startswith("INV") for inst in passed)
            if root != ("PIN", "scan_en"):
                fault(name, f"SE on {net or 'no net'}, which " + (f"comes from {root[0]}/{root[1]}" if root else "has no driver")
                      + (f" behind {' '.join(passed)}" if passed else "") + ", not from scan_en")
            elif inverters % 2:
                fault(name, f"SE on {net}, which carries scan_en inverted, through {' '.join(passed)}")

            net = netlist.pin_net.get((name, "CLK"))
            driver = netlist.driver.get(net) if net else None
            root, passed = netlist.trace_back(net, CLOCK_PATH) if net else (None, [])
            if driver is None:
                fault(name, f"CLK on {net or 'no net'}, which has no driver")
            elif driver[0] == "PIN" and driver[1] not in clock_ports:
                fault(name, f"CLK on {net} from port {driver[1]}, which clocks no functional flop")
            elif driver[0] != "PIN" and not netlist.master(driver[0]).startswith("BUF"):
                fault(name, f"CLK on {net} from {driver[0]} ({netlist.master(driver[0])}), not a clock buffer")
            elif not root or root[0] != "PIN" or root[1] not in clock_ports:
                fault(name, f"CLK on {net} from {driver[0]}, which leads back to "
                      + (f"{root[0]}/{root[1]}" if root else "no driver") + ", not a clock port")
            elif inversions(netlist, passed) % 2:
                fault(name, f"CLK on {net}, which carries {root[1]} inverted, through {' '.join(passed)}")
            else:
                here = netlist.position(name, "CLK")
                there = netlist.position(*driver)
                gap = abs(here[0] - there[0]) + abs(here[1] - there[1]) if here and there else None
                gates = [inst for inst in passed if netlist.master(inst).startswith("ICG")]
                source = f"port {driver[1]}" if driver[0] == "PIN" else f"{driver[0]} ({netlist.master(driver[0])})"
                leaves.append(f"leaf  {name} CLK on {net} from {source}"
                              + (f", {gap:.2f} um Manhattan" if gap is not None else "")
                              + (f", behind the clock gate {gates[0]}" if gates else ""))
                # The nearest leaf of the same port, by cell centres; the margin allows for the
                # pins' places inside the cells, which the flow measures from.
                if gates:
                    fault(name, f"CLK on {net}, behind the clock gate {gates[0]}, not on a leaf of {root[1]}")
                elif driver[0] == "PIN":
                    # Before the clock tree every flop hangs on the port; after it, none should.
                    if leaf_buffers[root[1]]:
                        fault(name, f"CLK on the port net {net}, where {len(leaf_buffers[root[1]])} leaf buffers of "
                              f"{root[1]} clock the functional flops")
                elif here and gap is not None:
                    def reach(buffer):
                        place = netlist.position(buffer, "")
                        return abs(here[0] - place[0]) + abs(here[1] - place[1]) if place else float("inf")
                    nearest = min(leaf_buffers[root[1]], key=lambda buffer: (reach(buffer), buffer), default=None)
                    if nearest is None:
                        fault(name, f"no leaf buffer of {root[1]} clocks a functional flop")
                    elif driver[0] != nearest and reach(driver[0]) > reach(nearest) + args.leaf_margin:
                        fault(name, f"CLK on {net} from {driver[0]}, {reach(driver[0]):.2f} um away, where the leaf "
                              f"buffer {nearest} of {root[1]} lies {reach(nearest):.2f} um away "
                              f"(margin {args.leaf_margin:g} um)")

            net = netlist.pin_net.get((name, "SI"))
            driver = netlist.driver.get(net) if net else None
            if driver is None:
                fault(name, f"SI on {net or 'no net'}, which has no driver")
            elif driver[0] != "PIN" and netlist.master(driver[0]).startswith("TIE"):
                fault(name, f"SI on {net}, tied by {driver[0]} and so in no scan chain")
            net = netlist.pin_net.get((name, "QN"))
            if net is None or not netlist.loads[net]:
                fault(name, f"QN on {net or 'no net'}, which reaches no pin")

    for line in leaves:
        print(line)
    for line in faults:
        print(f"FAIL  {line}")
    members = sum(len(group["members"]) for group in groups.values())
    ties = sum(len(group["ties"]) for group in groups.values())
    kind_count = collections.Counter(kinds.values())
    print(f"integrity: {len(groups)} groups ({', '.join(f'{count} {kind}' for kind, count in sorted(kind_count.items()))}), "
          f"{members} spares of which {flops} flops, {ties} ties, clock ports {' '.join(sorted(clock_ports)) or 'none'}"
          + (f", {len(used)} taken by the ECO" if args.used else "") + f"; {len(faults)} fault" + ("" if len(faults) == 1 else "s"))
    return 1 if faults else 0


# COVERAGE

def distance(point, bounds):
    dx = max(bounds[0] - point[0], 0.0, point[0] - bounds[2])
    dy = max(bounds[1] - point[1], 0.0, point[1] - bounds[3])
    return (dx * dx + dy * dy) ** 0.5


def coverage(args, design, masters):
    groups, _ = find_spares(design)
    boxes = {number: group_box(design, masters, group["members"]) for number, group in groups.items()}
    boxes = {number: bounds for number, bounds in boxes.items() if bounds}
    if not boxes:
        raise Failure(f"{design['path']}: no placed spare group")
    spares = {name for group in groups.values() for name in group["members"] + group["ties"]}

    checked = 0
    worst = None
    misses = []
    for name, component in design["components"].items():
        master = component["master"]
        if name in spares or master in BLOCKS or physical_only(master, masters) or component["status"] is None:
            continue
        cell_box = box(component, masters)
        centre = ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)
        gap, number = min((distance(centre, bounds), number) for number, bounds in boxes.items())
        checked += 1
        if worst is None or gap > worst[0]:
            worst = (gap, name, master, centre, number)
        if gap > args.limit:
            misses.append((gap, name, master, centre, number))

    for gap, name, master, centre, number in sorted(misses, reverse=True):
        print(f"FAIL  {name} ({master}) centred at ({centre[0]:.3f}, {centre[1]:.3f}) um is {gap:.2f} um "
              f"from the nearest group, g{number}")
    gap, name, master, centre, number = worst
    print(f"worst: {name} ({master}) centred at ({centre[0]:.3f}, {centre[1]:.3f}) um, {gap:.2f} um from g{number}")
    print(f"coverage: {checked} cells checked against {len(boxes)} groups within {args.limit:g} um, "
          f"{len(misses)} beyond")

    # FLOPS BY CLOCK
    # Every functional flop has a spare flop of its own clock within the same reach, so that a
    # change of its register needs no crossing.
    netlist = Netlist(design, masters)
    flops = [name for name, component in design["components"].items()
             if is_flop(component["master"]) and component["status"] is not None]
    clocks = flop_clocks(netlist, design, flops)
    spare_flops = collections.defaultdict(list)
    functional = collections.defaultdict(list)
    for name in flops:
        if name not in clocks:
            continue
        (spare_flops if name in spares else functional)[clocks[name]].append(name)
    # Only the clocks that --flop-clocks names fail; the others' flops beyond reach are listed.
    required = set(args.flop_clocks.split(",")) if args.flop_clocks else set(functional)
    unknown = required - set(functional)
    if unknown:
        raise Failure(f"{design['path']}: --flop-clocks names {', '.join(sorted(unknown))}, which clocks no flop")
    flop_misses = 0
    for clock in sorted(set(functional) | set(spare_flops)):
        label = "FAIL " if clock in required else "beyond"
        places = [box(design["components"][name], masters) for name in spare_flops[clock]]
        if functional[clock] and not places:
            print(f"{label} clock {clock}: {len(functional[clock])} flops and no spare flop")
            flop_misses += len(functional[clock]) if clock in required else 0
            continue
        farthest = (0.0, "")
        beyond = 0
        for name in functional[clock]:
            cell_box = box(design["components"][name], masters)
            centre = ((cell_box[0] + cell_box[2]) / 2, (cell_box[1] + cell_box[3]) / 2)
            gap = min(distance(centre, place) for place in places)
            farthest = max(farthest, (gap, name))
            if gap > args.limit:
                print(f"{label} {name} on {clock} is {gap:.2f} um from the nearest spare flop of its clock")
                beyond += 1
        flop_misses += beyond if clock in required else 0
        print(f"flops: clock {clock}{'' if clock in required else ' (not required)'}, {len(functional[clock])} flops, "
              f"{beyond} beyond {args.limit:g} um of {len(spare_flops[clock])} spare flops, "
              f"farthest {farthest[0]:.2f} um ({farthest[1] or 'none'})")
    if not functional:
        raise Failure(f"{design['path']}: no flop traced to a clock port")
    return 1 if misses or flop_misses else 0


# COUNT

def count(args, design, masters):
    groups, _ = find_spares(design)
    spares = {name for group in groups.values() for name in group["members"] + group["ties"]}
    ties = sum(len(group["ties"]) for group in groups.values())
    spare_cells = other_cells = 0
    spare_area = other_area = 0.0
    for name, component in design["components"].items():
        master = component["master"]
        if component["status"] is None or master in BLOCKS or physical_only(master, masters):
            continue
        area = masters[master]["width"] * masters[master]["height"]
        if name in spares:
            spare_cells += 1
            spare_area += area
        else:
            other_cells += 1
            other_area += area
    cells = spare_cells + other_cells
    area = spare_area + other_area
    if not cells:
        raise Failure(f"{design['path']}: no placed standard cell")
    print(f"{design['name']}: {spare_cells} spare cells ({spare_cells - ties} spares, {ties} ties) of {spare_area:.1f} um2 "
          f"and {other_cells} other cells of {other_area:.1f} um2, without taps, fill and blocks; spares are "
          f"{100.0 * spare_cells / cells:.2f}% of the {cells} cells and {100.0 * spare_area / area:.2f}% of their area")
    return 0


# MAIN

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--recipe", default=os.path.join(ROOT, "flow", "spare_groups.txt"))
    commands = parser.add_subparsers(dest="command", required=True)

    table_command = commands.add_parser("table", help="every spare cell with its place, and a line for each group")
    table_command.add_argument("def_file")
    table_command.add_argument("--csv")
    table_command.add_argument("--rst")
    table_command.add_argument("--unit-def", help="the unit's DEF, to place the lane spares in u_lane0 to u_lane3")
    table_command.add_argument("--used", help="an ECO stage's report, whose 'free spare' lines name the spares it took")
    table_command.set_defaults(run=table)

    coverage_command = commands.add_parser("coverage", help="every placed cell within reach of a spare group")
    coverage_command.add_argument("def_file")
    coverage_command.add_argument("--limit", type=float, default=25.0, help="um from a cell's centre to a group's box")
    coverage_command.add_argument("--flop-clocks", help="clocks, comma-separated, whose every flop must have a spare flop "
                                  "of the same clock within the limit (default: every clock)")
    coverage_command.set_defaults(run=coverage)

    integrity_command = commands.add_parser("integrity", help="groups against the recipe, ties, outputs and flops")
    integrity_command.add_argument("def_file")
    integrity_command.add_argument("--tie-loads", type=int, default=16, help="input pins that one tie cell may drive")
    integrity_command.add_argument("--used", help="an ECO stage's report, whose 'free spare' lines name the spares it took")
    integrity_command.add_argument("--leaf-margin", type=float, default=2.0,
                                   help="um by which a nearer leaf buffer of the same clock may lie nearer")
    integrity_command.set_defaults(run=integrity)

    count_command = commands.add_parser("count", help="spare cells, their area and share of the level's cells")
    count_command.add_argument("def_file")
    count_command.set_defaults(run=count)

    args = parser.parse_args()
    try:
        masters = read_lefs(CELL_LEFS)
        design = read_def(args.def_file)
        check_masters(design, masters)
        return args.run(args, design, masters)
    except (Failure, OSError) as error:
        print(f"spares: FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
