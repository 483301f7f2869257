#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_lines  # noqa: E402
from cell_shares import HOLD_PAD, HOLD_REPAIR  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = f"{FLOW_HOME}/platforms/asap7/lef"
CELL_LEFS = [f"{PLATFORM_LEF}/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
SRAM_LEF = f"{PLATFORM_LEF}/fakeregfile_64x64.lef"
LANE_LEF = "build/vperm_lane/flow/results/asap7/vperm_lane/base/vperm_lane.lef"
SYNTH_NETLIST = "build/vperm/synth/vperm.v"

KINDS = ["synthesized", "scan", "rebuilt logic", "tie", "clock", "port buffer", "hold", "repair", "spare", "tap",
         "fill", "macro"]
PLACES = ["west strip", "channel 0|1", "channel 1|top", "top region", "channel top|2", "channel 2|3",
          "east strip", "north strip", "south strip"]
PATHS = ["top to lane", "lane to top", "lane to lane", "port to top", "port to lane", "port to lane and top",
         "port and top to top", "top to port", "lane to port", "inside top", "scan"]
REPAIRS = ["rebuffer", "load slew", "wire", "long wire", "reset branch"]

# NAMES THAT THE FLOW GIVES
# pattern, kind, detail and the masters that the name allows
ADDED = [
    (r"FILLER_\d+_\d+", "fill", None, r"FILLER|DECAP"),
    (r"spare_g\d+_(\d+|tie\d+)", "spare", "spare groups", r"(?!FILLER|DECAP|TAPCELL)"),
    (r"TAP_TAPCELL_ROW_\d+(_\d+)*", "tap", "tap", r"TAPCELL"),
    (r"PHY_EDGE_ROW_\d+(_\d+)?_(Left|Right)_\d+", "tap", "row end", r"TAPCELL"),
    (r"STRIP_ROW_u_lane\d_\d+_TAP_\d+", "tap", "north strip tap", r"TAPCELL"),
    (r"u_lane\d_\d+", "tie", "at lane pins", r"TIE(HI|LO)"),
    (r"u_tbuf\.u_bank\d\.u_macro_\d+", "tie", "at SRAM pins", r"TIE(HI|LO)"),
    (r"clk_root|clk_branch_(own|gated|window|window_east|west|east|banks)", "clock", "H-tree root and branches", r"BUF"),
    (r"pad_\w+_\d+", "clock", "balance pads", r"BUF"),
    (r"sram_clkbuf_\d+", "clock", "SRAM clock buffers", r"BUF"),
    (r"clkbuf_\w+", "clock", "tree builder", r"BUF"),
    (r"input\d+", "port buffer", "input", r"BUF|HB"),
    (r"output\d+", "port buffer", "output", r"BUF|HB"),
    (r"scan_out_buffer_\d+", "scan", "chain end buffers", r"BUF|HB"),
    (HOLD_REPAIR, "hold", "hold buffers", r"BUF|HB"),
    (HOLD_PAD, "hold", "single-end pads", r"BUF|HB"),
    (r"rebuffer\d+", "repair", "rebuffer", r"BUF|HB|INV|CKINV"),
    (r"load_slew\d+", "repair", "load slew", r"BUF|HB"),
    (r"max_length\d+", "repair", "long wire", r"BUF|HB"),
    (r"wire\d+", "repair", "wire", r"BUF|HB"),
    # the buffer in front of the top's own loads of the reset's kept net (repair_procs.tcl), which hold
    # repair may make a delay cell
    (r"reset_branch\d+", "repair", "reset branch", r"BUF|HB"),
    (r"remap\d+", "rebuilt logic", "gates of cones rebuilt by repair", r"(?!BUF|HB|TIE|SDF|DFF|FILLER|DECAP|TAPCELL)"),
]


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# Function of a cell without drive and flavour, such as AO32 for AO32x2_ASAP7_75t_L
def base_function(master):
    return re.sub(r"(x\d+[a-z0-9]*|xp\d+[a-z0-9]*)?_ASAP7_75t_\w+$", "", master)


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_register(master):
    return master.startswith(("SDF", "DFF"))


def is_combinational(master):
    return not master.startswith(("SDF", "DFF", "ICG", "TIE", "vperm_lane", "fakeregfile"))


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
                    masters[name] = {"width": 0.0, "height": 0.0, "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3])
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1].rstrip(";")
                elif name and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_synthesized(path):
    if not os.path.isfile(path):
        raise Failure(f"missing synthesized netlist {path}")
    cells = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", line.rstrip())
            if match and match[1] not in ("module", "input", "output", "wire"):
                cells[unescape(match[2])] = match[1]
    if not cells:
        raise Failure(f"no instance read from {path}")
    return cells


# DESIGN

def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"missing DEF {path}")
    design = {"components": {}, "ports": {}, "nets": {}}
    try:
        for section, words, number in def_lines.statements(path):
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[index]) for index in (2, 3, 6, 7)]
            elif section == "COMPONENTS":
                store_component(design, words, path, number)
            elif section == "PINS":
                store_port(design, words, path, number)
            else:
                name, connections = def_lines.net_connections(words, path, number)
                design["nets"][name] = connections
    except def_lines.DefError as error:
        raise Failure(str(error)) from None
    for key in ("dbu", "die"):
        if key not in design:
            raise Failure(f"{path}: no {key} read")
    if not design["components"] or not design["nets"]:
        raise Failure(f"{path}: no components or nets read")
    return design


def store_component(design, words, path, number):
    if words[0] != "-" or len(words) < 4:
        raise Failure(f"{path}:{number}: unreadable component: {' '.join(words[:6])}")
    name, master = unescape(words[1]), words[2]
    place = None
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER"):
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if place is None:
        raise Failure(f"{path}:{number}: {name} is not placed")
    design["components"][name] = (master, *place)


def store_port(design, words, path, number):
    if words[0] != "-" or "DIRECTION" not in words:
        raise Failure(f"{path}:{number}: unreadable pin: {' '.join(words[:6])}")
    design["ports"][unescape(words[1])] = words[words.index("DIRECTION") + 1]


# CONNECTIVITY

class Netlist:
    def __init__(self, design, masters):
        self.components = design["components"]
        self.masters = masters
        self.pin_net = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for net, connections in design["nets"].items():
            for owner, pin in connections:
                if owner == "PIN":
                    direction = design["ports"].get(pin)
                    if direction is None:
                        raise Failure(f"net {net} names port {pin}, which the DEF does not list")
                    if direction == "INPUT":
                        self.driver[net] = (owner, pin)
                    else:
                        self.loads[net].append((owner, pin))
                    continue
                if owner not in self.components:
                    raise Failure(f"net {net} names {owner}, which is no component")
                master = self.components[owner][0]
                direction = masters[master]["pins"].get(pin)
                if direction is None:
                    raise Failure(f"{master} has no pin {pin} ({owner})")
                self.pin_net[(owner, pin)] = net
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def master(self, inst):
        return self.components[inst][0]

    def pins(self, inst, wanted):
        return [self.pin_net[(inst, pin)] for pin, direction in self.masters[self.master(inst)]["pins"].items()
                if direction == wanted and (inst, pin) in self.pin_net]

    # Registers, lane pins, SRAM pins and ports on either side of a buffer, through buffers and logic
    def buffer_ends(self, inst):
        return self.launch_points(self.pin_net.get((inst, "A"))), self.capture_points(self.pin_net.get((inst, "Y")))

    def launch_points(self, net, limit=20000):
        found = set()
        queue = [net]
        seen = {net}
        while queue:
            net = queue.pop()
            driver = self.driver.get(net)
            if driver is None:
                found.add(("undriven", net))
                continue
            if driver[0] == "PIN" or not is_combinational(self.master(driver[0])):
                found.add(driver)
                continue
            for input_net in self.pins(driver[0], "INPUT"):
                if input_net not in seen:
                    seen.add(input_net)
                    queue.append(input_net)
            if len(seen) > limit:
                raise Failure(f"logic cone before net {net} has more than {limit} nets")
        return sorted(found)

    def capture_points(self, net, limit=20000):
        found = set()
        queue = [net]
        seen = {net}
        while queue:
            net = queue.pop()
            for load in self.loads[net]:
                if load[0] == "PIN" or not is_combinational(self.master(load[0])):
                    found.add(load)
                    continue
                for output_net in self.pins(load[0], "OUTPUT"):
                    if output_net not in seen:
                        seen.add(output_net)
                        queue.append(output_net)
            if len(seen) > limit:
                raise Failure(f"logic cone after net {net} has more than {limit} nets")
        return sorted(found)


# KINDS

def classify(name, master, synthesized):
    if master in ("vperm_lane", "fakeregfile_64x64"):
        return "macro", "lane" if master == "vperm_lane" else "SRAM"
    if name in synthesized:
        original = synthesized[name]
        if master.startswith("TIE"):
            return "tie", "from synthesis"
        if master.startswith("SDF") and original.startswith("DFF"):
            return "scan", "flops swapped to scan"
        if master == original:
            return "synthesized", "as synthesized"
        if base_function(master) == base_function(original):
            return "synthesized", "resized or flavour swapped"
        return "synthesized", f"{original} became {master}"
    for pattern, kind, detail, allowed in ADDED:
        if re.fullmatch(pattern, name):
            if not re.match(allowed, master):
                raise Failure(f"{name} is named as {kind} but is a {master}")
            if kind == "fill":
                detail = "decap" if master.startswith("DECAP") else "filler"
            return kind, detail
    raise Failure(f"unknown instance name pattern: {name} ({master})")


# PLACES

def lane_boxes(design, masters):
    boxes = {}
    for name, (master, x, y, orient) in design["components"].items():
        if master == "vperm_lane":
            size = masters[master]
            boxes[name] = (x, y, x + round(size["width"] * design["dbu"]), y + round(size["height"] * design["dbu"]))
    if sorted(boxes) != ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]:
        raise Failure(f"expected lanes u_lane0 to u_lane3, found {sorted(boxes)}")
    return [boxes[f"u_lane{index}"] for index in range(4)]


# The channel width is the gap between lanes 0 and 1. The top region lies one channel inside
# lanes 1 and 2 on either side.
def place_of(x, y, lanes):
    channel = lanes[1][0] - lanes[0][2]
    if x < lanes[0][0]:
        return "west strip"
    if x >= lanes[3][2]:
        return "east strip"
    for box in lanes:
        if box[0] <= x < box[2]:
            if y >= box[3]:
                return "north strip"
            if y < box[1]:
                return "south strip"
            return "inside a lane"
    if x < lanes[1][0]:
        return "channel 0|1"
    if x < lanes[1][2] + channel:
        return "channel 1|top"
    if x < lanes[2][0] - channel:
        return "top region"
    if x < lanes[2][0]:
        return "channel top|2"
    return "channel 2|3"


# PATHS

def family(pin):
    stem = pin.split("[")[0]
    if stem.startswith("spill_"):
        return "spill_*"
    for prefix in ("win_", "seq_", "src_", "stat_", "rf_", "uop_", "wakeup_", "s_axi_"):
        if stem.startswith(prefix):
            return prefix + "*"
    return stem


# Side (port, lane, top, scan, tie) and label of one end of a path
def end_of(netlist, end, capture):
    owner, pin = end
    if owner == "undriven":
        return "undriven", pin
    if owner == "PIN":
        return "port", "port " + family(pin)
    master = netlist.master(owner)
    if master == "vperm_lane":
        return "lane", "lane " + family(pin)
    if master.startswith("TIE"):
        return "tie", "constant"
    if master == "fakeregfile_64x64":
        return "top", "SRAM " + pin.split("[")[0]
    stem = re.split(r"[\[$]", owner)[0]
    if capture and pin == "SI":
        return "scan", stem + " SI"
    return "top", stem


def path_of(netlist, sources, sinks):
    starts = {end_of(netlist, source, False) for source in sources}
    starts = {start for start in starts if start[0] != "tie"} or starts
    ends = {end_of(netlist, sink, True) for sink in sinks}
    if not ends:
        return "unloaded", "no loads"
    labels = []
    for side in (starts, ends):
        names = sorted({label for _, label in side})
        labels.append(", ".join(names) if len(names) <= 3 else f"{len(names)} groups")
    label = " to ".join(labels)
    if any(side == "scan" for side, _ in ends) or re.search(r"(lane|port) scan_(in|out)", label):
        return "scan", label
    start = " and ".join(sorted({side for side, _ in starts}))
    end = " and ".join(sorted({side for side, _ in ends}))
    if start == "top" and end == "top":
        return "inside top", label
    return f"{start} to {end}", label


def bus_of(netlist, sources, sinks):
    ends = [end_of(netlist, end, False) for end in sources] + [end_of(netlist, end, True) for end in sinks]
    families = sorted({label.split()[-1] for side, label in ends if side in ("lane", "port")})
    if families:
        return ", ".join(families)
    modules = sorted({label.split(".")[0].split()[0] for side, label in ends[:len(sources)] if side == "top"})
    return "inside top, from " + (", ".join(modules) if modules else "constants")


# REPORT

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    for row in [header] + rows:
        print("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                        for index, (cell, width) in enumerate(zip(row, widths))))
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--synth", default=SYNTH_NETLIST)
    parser.add_argument("--lane-lef", default=LANE_LEF)
    arguments = parser.parse_args()

    try:
        masters = read_lefs(CELL_LEFS + [SRAM_LEF, arguments.lane_lef])
        synthesized = read_synthesized(arguments.synth)
        design = read_def(arguments.def_file)
        unknown = sorted({master for master, *_ in design["components"].values() if master not in masters})
        if unknown:
            raise Failure(f"masters in no LEF: {' '.join(unknown[:5])}")
        netlist = Netlist(design, masters)
        lanes = lane_boxes(design, masters)

        # KIND AND PLACE
        dbu = design["dbu"]
        count = collections.Counter()
        area = collections.Counter()
        details = collections.Counter()
        detail_area = collections.Counter()
        kind_of = {}
        for name, (master, x, y, orient) in design["components"].items():
            kind, detail = classify(name, master, synthesized)
            size = masters[master]
            cell_area = size["width"] * size["height"]
            place = "lanes" if master == "vperm_lane" else \
                place_of(x + size["width"] * dbu / 2, y + size["height"] * dbu / 2, lanes)
            if place == "inside a lane":
                raise Failure(f"{name} ({master}) lies inside a lane at ({x / dbu:.3f}, {y / dbu:.3f})")
            kind_of[name] = (kind, detail)
            count[kind, place] += 1
            area[kind, place] += cell_area
            details[kind, detail] += 1
            detail_area[kind, detail] += cell_area
        total = sum(count.values())
        if total != len(design["components"]):
            raise Failure(f"{total} of {len(design['components'])} instances classified")

        # HOLD BUFFERS AND REPEATERS
        hold = collections.Counter()
        hold_area = collections.Counter()
        hold_labels = collections.Counter()
        repeaters = collections.Counter()
        for name, (kind, detail) in kind_of.items():
            if kind not in ("hold", "repair"):
                continue
            sources, sinks = netlist.buffer_ends(name)
            if kind == "hold":
                group, label = path_of(netlist, sources, sinks)
                size = masters[netlist.master(name)]
                hold[group] += 1
                hold_area[group] += size["width"] * size["height"]
                hold_labels[group, label] += 1
            else:
                repeaters[bus_of(netlist, sources, sinks), detail] += 1
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1

    # TABLES
    places = PLACES + ["lanes"]
    rows = []
    for kind in KINDS:
        row = [kind] + [count[kind, place] for place in places]
        rows.append(row + [sum(row[1:]), f"{sum(area[kind, place] for place in places):.1f}"])
    rows.append(["all"] + [sum(count[kind, place] for kind in KINDS) for place in places]
                + [total, f"{sum(area.values()):.1f}"])
    table(f"Instances of {arguments.def_file} by kind and place", ["kind"] + places + ["all", "um2"], rows)

    rows = [[kind] + [f"{area[kind, place]:.1f}" for place in PLACES] for kind in KINDS if kind not in ("fill", "macro")]
    table("Cell area by kind and place (um2)", ["kind"] + PLACES, rows)

    rows = [[kind, detail, number, f"{detail_area[kind, detail]:.1f}"] for (kind, detail), number in
            sorted(details.items(), key=lambda item: (KINDS.index(item[0][0]), -item[1]))]
    table("Kinds in detail", ["kind", "detail", "count", "um2"], rows)

    present = sum(1 for name in synthesized if name in design["components"])
    cells = sum(number for (kind, _), number in count.items() if kind not in ("tap", "fill", "macro"))
    print(f"synthesized instances {len(synthesized)}, {present} of them here under their own name, "
          f"{len(synthesized) - present} gone")
    print(f"cells without taps, fill and macros: {cells}")
    print()

    if hold:
        groups = PATHS + sorted(group for group in hold if group not in PATHS)
        rows = [[group, hold[group], f"{hold_area[group]:.1f}"] for group in groups if hold[group]]
        rows.append(["all", sum(hold.values()), f"{sum(hold_area.values()):.1f}"])
        table("Hold buffers by path", ["path", "count", "um2"], rows)
        rows = [[group, label, number] for (group, label), number in
                sorted(hold_labels.items(), key=lambda item: (groups.index(item[0][0]), -item[1]))]
        table("Hold buffers by path, from launch to capture", ["path", "launch to capture", "count"], rows)

    buses = collections.Counter()
    for (bus, _), number in repeaters.items():
        buses[bus] += number
    rows = [[bus] + [repeaters[bus, repair] for repair in REPAIRS] + [number] for bus, number in buses.most_common()]
    rows.append(["all"] + [sum(repeaters[bus, repair] for bus in buses) for repair in REPAIRS] + [sum(buses.values())])
    table("Repair buffers by bus", ["bus"] + REPAIRS + ["all"], rows)

    print(f"top cells: {total} instances in {len(KINDS)} kinds, none unclassified")
    return 0


if __name__ == "__main__":
    sys.exit(main())
