#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")

UTILIZATION_TOLERANCE = 1.5   # points of the planned utilization at the start
CHANNEL_MAX = 10.0            # um between lanes 0 and 1, and 2 and 3
DIE_TOLERANCE = 0.01          # um of a die edge from its planned length
PITCH_TOLERANCE = 0.1         # um of a lane pitch or the top region from its plan, and of a channel
                              # short of it: the lanes land on the M5 pitch, a few hundredths off each
STRIP_MIN = 2.0               # um of top area at every die edge
STRIP_MAX = 2.1
MACRO_ORIENTATIONS = {"N", "FN"}          # R0 and MY in DEF terms
LANE_MASTER = "vperm_lane"    # the lane partition's module and macro in both products
TOP_LAYER = {"lane": "M5", "top": "M7"}
SUPPLY_LAYER = {"lane": "M5", "top": "M9"}
CHAIN_MAX = 250
LANE_CHAINS = 16
TOP_CHAINS = 12
ALIGN_TOLERANCE = 0.05        # um between a north unit pin and the lane pin below it

# Edge of each signal pin, by the first pattern that its name matches
LANE_SIDES = [
    (r"rf_", "N"),
    (r"spill_outer_", "E"),
    (r"(seq_|win_|src_|stat_|spill_inner_|rst_n$|scan_|test_mode$|lane_index)", "W"),
    (r"clk$", "S"),
]
# The wide lane's inner edge is too short for every pin of the lane's west edge, so the groups that
# the top's south half serves move to the south edge, on M5 within a reach of the inner (west)
# corner, with the reset first at the corner (the plan's corner_group).
WIDE_LANE_SOUTH = r"(seq_|stat_|rst_n$|test_mode$|scan_en$|lane_index|scan_in|scan_out)"
WIDE_LANE_SIDES = [
    (r"rf_", "N"),
    (r"spill_outer_", "E"),
    (r"(spill_inner_|win_|src_)", "W"),
    (WIDE_LANE_SOUTH, "S"),
    (r"clk$", "S"),
]
UNIT_SIDES = [
    (r"rf_", "N"),
    (r".", "S"),
]

# PLANNED OUTLINES
# Each level's planned figures, stated once. A lane level is held to its die, and to its rows and
# sites inside the margin at its south-west corner. A top names the lane level whose abstract it
# places; its die and lane pitches follow from that lane's die, the edge strip, the channel and the
# top region, as its config.mk computes them: west to east a strip, lanes 0 and 1 (MY) with a channel
# between them, a channel, the top region, a channel, lanes 2 and 3 (R0) with a channel, a strip. The
# current product's figures are those of the integration notes (Outline); the wide-pitch product's
# lane keeps the lane's area with 222 rows, and its top region keeps the unit's area. A lane starts at
# its utilization, a top's core outside the lanes at most at it.
PLANS = {
    "vperm_lane": {"die": (77.706, 79.38), "margin": 1.08, "sites": 1399, "rows": 286,
                   "utilization": 54.0, "sides": LANE_SIDES},
    "vperm_wide_lane": {"die": (99.306, 62.1), "margin": 1.08, "sites": 1799, "rows": 222,
                        "utilization": 54.0, "sides": WIDE_LANE_SIDES,
                        "corner_group": {"pattern": WIDE_LANE_SOUTH, "reach": 25.0, "first": "rst_n", "layer": "M5"}},
    "vperm": {"lane_level": "vperm_lane", "strip": 2.016, "channel": 9.96, "top_region": 68.0,
              "utilization": 54.0, "sides": UNIT_SIDES},
    "vperm_wide": {"lane_level": "vperm_wide_lane", "strip": 2.016, "channel": 9.96, "top_region": 92.0,
                   "utilization": 54.0, "sides": UNIT_SIDES},
}


def planned_top(plan):
    """A top's die and lane pitches (centre to centre), from its lane level's die."""
    lane_width, lane_height = PLANS[plan["lane_level"]]["die"]
    die = (2 * plan["strip"] + 4 * lane_width + 4 * plan["channel"] + plan["top_region"], lane_height + 2 * plan["strip"])
    outer = lane_width + plan["channel"]
    inner = lane_width + 2 * plan["channel"] + plan["top_region"]
    return die, outer, inner


def read_lef(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = pin = layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "LAYER" and pin:
                    layer = words[1]
                elif words[0] == "RECT" and pin and layer:
                    box = [float(value) for value in words[1:5]]
                    pins[macro].setdefault(pin, []).append((layer, box))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = layer = None
                    elif words[1] == macro:
                        macro = None
    return sizes, pins


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "rows": []}
    section = None
    entry = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] == "ROW":
                x, y, count, step = float(words[3]), float(words[4]), int(words[7]), float(words[11])
                design["rows"].append((x, y, x + count * step))
                design["row_step"] = step
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section in ("COMPONENTS", "PINS", "NETS"):
                entry.extend(words)
                if words[-1] == ";":
                    parse_entry(design, section, entry)
                    entry = []
    return design


def parse_entry(design, section, words):
    if words[0] != "-":
        return
    name = words[1]
    if section == "COMPONENTS":
        component = {"cell": words[2], "status": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                component["status"] = word
                component["x"] = float(words[index + 2])
                component["y"] = float(words[index + 3])
                component["orient"] = words[index + 5]
        design["components"][name] = component
    elif section == "PINS":
        pin = {"direction": None, "use": "SIGNAL", "layer": None, "status": None}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER" and pin["layer"] is None:
                pin["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED", "FIRM") and pin["status"] is None:
                pin["status"] = word
                pin["x"] = float(words[index + 2])
                pin["y"] = float(words[index + 3])
        design["pins"][name] = pin
    elif section == "NETS":
        # Connections come before the first option; a routed DEF's wiring follows it.
        connections = words[2:]
        if "+" in connections:
            connections = connections[:connections.index("+")]
        text = " ".join(connections)
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def config_files(level):
    """The level's settings files in the order of the Makefile's CONFIGS_<level> list."""
    lists = {}
    with open(os.path.join(ROOT, "Makefile")) as makefile:
        for line in makefile:
            match = re.match(r"CONFIGS_(\w+)\s*=\s*(.*)$", line.strip())
            if match:
                lists[match.group(1)] = match.group(2).split()

    def expand(name, depth):
        if name not in lists or depth > 4:
            raise SystemExit(f"the Makefile has no list CONFIGS_{name}")
        files = []
        for word in lists[name]:
            reference = re.fullmatch(r"\$\(CONFIGS_(\w+)\)", word)
            files.extend(expand(reference.group(1), depth + 1) if reference else [word])
        return files

    return [os.path.join(ROOT, path) for path in expand(level, 0)]


def read_config(level):
    """Exported settings of the level, a later file's overriding an earlier one's."""
    settings = {}
    for path in config_files(level):
        with open(path) as config:
            for line in config:
                match = re.match(r"export\s+(\w+)\s*\??=\s*(.*)$", line.strip())
                if match:
                    settings[match.group(1)] = match.group(2).strip()
    return settings


def netlist_instances(path):
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                instances.append(match.group(1))
    return instances


def box_of(component, size, dbu):
    x = component["x"] / dbu
    y = component["y"] / dbu
    width, height = size
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + width, y + height)


def lane_terms(design, cells, macros, net):
    """Lane pins on a net, also behind buffers that repair put next to a port."""
    pins_of = design["pins_of"]
    seen = {net}
    frontier = [net]
    for _ in range(4):
        found = [(inst, term) for current in frontier for inst, term in design["nets"].get(current, []) if inst in macros]
        if found:
            return found
        following = []
        for current in frontier:
            for inst, term in design["nets"].get(current, []):
                if inst in cells and re.match(r"(BUF|HB)", cells[inst]["cell"]):
                    other = pins_of.get((inst, "Y" if term == "A" else "A"))
                    if other and other not in seen:
                        seen.add(other)
                        following.append(other)
        frontier = following
    return []


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, passed, text):
        print(("pass  " if passed else "FAIL  ") + text)
        if not passed:
            self.failures += 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(PLANS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--netlist")
    args = parser.parse_args()

    level = args.level
    plan = PLANS[level]
    role = "top" if "lane_level" in plan else "lane"
    level_dir = os.path.join(args.build, level)
    def_file = args.def_file or os.path.join(level_dir, "placed.def")
    netlist = args.netlist or os.path.join(level_dir, "flow", "results", "asap7", level, "base", "1_2_yosys.v")

    cell_lefs = glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs = cell_lefs + [os.path.join(PLATFORM_LEF, "fakeregfile_64x64.lef")]
    if role == "top":
        lane_level = plan["lane_level"]
        lefs.append(os.path.join(args.build, lane_level, "flow", "results", "asap7", lane_level, "base", f"{LANE_MASTER}.lef"))
    # A check that can not read its inputs has not passed.
    missing = [path for path in [def_file, netlist] + lefs if not os.path.isfile(path)]
    if missing or not cell_lefs:
        print(f"{level}: cannot run, missing {' '.join(missing) or 'the kit cell LEFs'}")
        return 2
    sizes, macro_pins = read_lef(lefs)
    design = read_def(def_file)
    settings = read_config(level)
    dbu = design["dbu"]
    design["pins_of"] = {(inst, term): net for net, terms in design["nets"].items() for inst, term in terms}
    die = [value / dbu for value in design["die"]]
    report = Report()
    print(f"{level}: {def_file}")

    # OUTLINE
    width, height = die[2] - die[0], die[3] - die[1]
    if role == "lane":
        planned_die = plan["die"]
    else:
        planned_die, outer_pitch, inner_pitch = planned_top(plan)
    report.check(abs(width - planned_die[0]) <= DIE_TOLERANCE and abs(height - planned_die[1]) <= DIE_TOLERANCE,
                 f"die {width:.3f} x {height:.3f} um, planned {planned_die[0]:.3f} x {planned_die[1]:.3f}")
    if role == "lane":
        step = design["row_step"] / dbu
        row_ys = sorted({row[1] for row in design["rows"]})
        west = min(row[0] for row in design["rows"]) / dbu
        sites = round((max(row[2] for row in design["rows"]) / dbu - west) / step)
        south = row_ys[0] / dbu
        margin = plan["margin"]
        report.check(len(row_ys) == plan["rows"] and sites == plan["sites"],
                     f"{len(row_ys)} rows of {sites} sites, planned {plan['rows']} of {plan['sites']}")
        report.check(abs(west - die[0] - margin) <= DIE_TOLERANCE and abs(south - die[1] - margin) <= DIE_TOLERANCE,
                     f"rows from ({west - die[0]:.3f}, {south - die[1]:.3f}) um of the die's corner, margin {margin}")

    macros = {name: component for name, component in design["components"].items()
              if component["cell"] in ("fakeregfile_64x64", LANE_MASTER)}
    cells = {name: component for name, component in design["components"].items() if name not in macros}

    # UTILIZATION AT THE START
    # The rows span the core, less the SRAMs' cuts.
    row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
    core = [min(row[0] for row in design["rows"]) / dbu, min(row[1] for row in design["rows"]) / dbu,
            max(row[2] for row in design["rows"]) / dbu, max(row[1] for row in design["rows"]) / dbu + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    # Flops count as the scan twins that replace them at the floorplan.
    start_cells = [re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", cell) for cell in netlist_instances(netlist)]
    cell_area = sum(sizes[cell][0] * sizes[cell][1] for cell in start_cells
                    if cell in sizes and cell not in ("fakeregfile_64x64", LANE_MASTER))
    sram_area = sum(sizes[cell][0] * sizes[cell][1] for cell in start_cells if cell == "fakeregfile_64x64")
    lane_area = sum(sizes[cell][0] * sizes[cell][1] for cell in start_cells if cell == LANE_MASTER)
    utilization = 100.0 * (cell_area + sram_area) / (core_area - lane_area)
    target = plan["utilization"]
    if role == "lane":
        report.check(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                     f"utilization at the start {utilization:.1f}% ({cell_area:.0f} um2 cells, {sram_area:.0f} um2 SRAMs, "
                     f"core {core_area:.0f} um2), target {target}%")
    else:
        report.check(utilization <= target + UTILIZATION_TOLERANCE,
                     f"top utilization at the start {utilization:.1f}% of the core outside the lanes, at most {target}%")

    # MACROS
    for name, macro in sorted(macros.items()):
        report.check(macro["status"] in ("FIXED", "FIRM", "PLACED") and macro["orient"] in MACRO_ORIENTATIONS,
                     f"{name} ({macro['cell']}) placed {macro['orient']}, allowed R0 (N) or MY (FN)")
        box = box_of(macro, sizes[macro["cell"]], dbu)
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        report.check(inside, f"{name} inside the die")

    # KEEP-OUTS
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    for name, macro in sorted(macros.items()):
        box = box_of(macro, sizes[macro["cell"]], dbu)
        keep_out = (box[0] - halo_x + 0.001, box[1] - halo_y + 0.001, box[2] + halo_x - 0.001, box[3] + halo_y - 0.001)
        intruders = []
        for cell_name, cell in cells.items():
            if cell["status"] is None or cell["cell"] not in sizes:
                continue
            cell_box = box_of(cell, sizes[cell["cell"]], dbu)
            if cell_box[0] < keep_out[2] and cell_box[2] > keep_out[0] and cell_box[1] < keep_out[3] and cell_box[3] > keep_out[1]:
                intruders.append(cell_name)
        report.check(not intruders, f"no cell within {halo_x} x {halo_y} um of {name}"
                     + (f" ({len(intruders)}, such as {intruders[0]})" if intruders else ""))

    # LANES IN THE UNIT
    if role == "top":
        lanes = sorted((component["x"], name) for name, component in macros.items() if component["cell"] == LANE_MASTER)
        boxes = [box_of(macros[name], sizes[LANE_MASTER], dbu) for _, name in lanes]
        names = [name for _, name in lanes]
        report.check(len(boxes) == 4, f"four lanes, found {len(boxes)}")
        expected = {"u_lane0": "FN", "u_lane1": "FN", "u_lane2": "N", "u_lane3": "N"}
        report.check(names == sorted(expected), f"lanes from west to east: {' '.join(names)}")
        for name, orient in expected.items():
            if name in macros:
                report.check(macros[name]["orient"] == orient, f"{name} is {macros[name]['orient']}, planned {orient}")
        lane_plan = PLANS[plan["lane_level"]]["die"]
        lane_size = sizes[LANE_MASTER]
        report.check(abs(lane_size[0] - lane_plan[0]) <= DIE_TOLERANCE and abs(lane_size[1] - lane_plan[1]) <= DIE_TOLERANCE,
                     f"lane abstract {lane_size[0]:.3f} x {lane_size[1]:.3f} um, planned ({plan['lane_level']}) "
                     f"{lane_plan[0]:.3f} x {lane_plan[1]:.3f}")
        if len(boxes) == 4:
            centres = [(box[0] + box[2]) / 2 for box in boxes]
            for left, right, planned in ((0, 1, outer_pitch), (2, 3, outer_pitch), (1, 2, inner_pitch)):
                pitch = centres[right] - centres[left]
                report.check(abs(pitch - planned) <= PITCH_TOLERANCE,
                             f"lane pitch {names[left]} to {names[right]} {pitch:.3f} um, planned {planned:.3f} +- {PITCH_TOLERANCE}")
            channel_floor = plan["channel"] - PITCH_TOLERANCE
            for left, right in ((0, 1), (2, 3)):
                channel = boxes[right][0] - boxes[left][2]
                report.check(channel_floor <= channel <= CHANNEL_MAX,
                             f"channel between {names[left]} and {names[right]} {channel:.3f} um, "
                             f"{channel_floor:.2f} to {CHANNEL_MAX} (planned {plan['channel']})")
            # The top region lies between the channels beside lanes 1 and 2.
            region = boxes[2][0] - boxes[1][2] - 2 * plan["channel"]
            report.check(abs(region - plan["top_region"]) <= PITCH_TOLERANCE,
                         f"top region {region:.3f} um (lanes 1 to 2 less two channels of {plan['channel']}), "
                         f"planned {plan['top_region']} +- {PITCH_TOLERANCE}")
            strips = {
                "west": boxes[0][0] - die[0],
                "east": die[2] - boxes[3][2],
                "south": min(box[1] for box in boxes) - die[1],
                "north": die[3] - max(box[3] for box in boxes),
            }
            for side, strip in strips.items():
                report.check(STRIP_MIN <= strip <= STRIP_MAX, f"{side} strip {strip:.3f} um, {STRIP_MIN} to {STRIP_MAX}")

    # PINS
    sides = plan["sides"]
    misplaced = []
    supply_layers = set()
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supply_layers.add(pin["layer"])
            continue
        if pin["status"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["x"] / dbu, pin["y"] / dbu
        side = {"W": abs(x - die[0]) < 0.5, "E": abs(x - die[2]) < 0.5,
                "S": abs(y - die[1]) < 0.5, "N": abs(y - die[3]) < 0.5}
        wanted = next((edge for pattern, edge in sides if re.match(pattern, name)), None)
        if wanted is None:
            misplaced.append(f"{name} has no planned edge")
        elif not side[wanted]:
            misplaced.append(f"{name} not on the {wanted} edge")
    report.check(not misplaced, "every signal pin on its edge" + (f" ({len(misplaced)}, such as {misplaced[0]})" if misplaced else ""))
    group = plan.get("corner_group")
    if group:
        members = {name: pin for name, pin in design["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND") and re.match(group["pattern"], name)}
        away = []
        for name, pin in sorted(members.items()):
            if pin["status"] is None:
                away.append(f"{name} unplaced")
            elif abs(pin["y"] / dbu - die[1]) >= 0.5:
                away.append(f"{name} not on the S edge")
            elif pin["x"] / dbu - die[0] > group["reach"]:
                away.append(f"{name} {pin['x'] / dbu - die[0]:.3f} um from the corner")
            elif pin["layer"] != group["layer"]:
                away.append(f"{name} on {pin['layer']}")
        spread = sorted(pin["x"] / dbu - die[0] for pin in members.values() if pin["status"])
        report.check(members and not away,
                     f"{len(members)} pins of the south groups on the S edge on {group['layer']} within {group['reach']} um "
                     f"of the inner (west) corner" + (f", {spread[0]:.3f} to {spread[-1]:.3f} um" if spread else "")
                     + (f" ({len(away)} not, such as {away[0]})" if away else ""))
        first = members.get(group["first"])
        placed = sorted((pin["x"] / dbu, name) for name, pin in members.items() if pin["status"])
        report.check(first is not None and first["status"] is not None and abs(first["y"] / dbu - die[1]) < 0.5
                     and placed[0][1] == group["first"] and (len(placed) == 1 or placed[1][0] > placed[0][0]),
                     f"{group['first']} nearest the inner corner of the south groups"
                     + (f": {placed[0][1]} at {placed[0][0] - die[0]:.3f} um" if placed else "")
                     + (f", then {placed[1][1]} at {placed[1][0] - die[0]:.3f} um" if len(placed) > 1 else ""))
    clock = design["pins"].get("clk")
    if role == "lane" and clock and clock["status"]:
        offset = clock["x"] / dbu - (die[0] + die[2]) / 2
        report.check(abs(offset) <= 1.0, f"clk {offset:+.3f} um from the middle of the south edge")

    # North unit pins stand above the lane pins that they feed.
    if role == "top":
        lane_pins = macro_pins.get(LANE_MASTER, {})
        width = sizes[LANE_MASTER][0]
        off_line = []
        for name, pin in design["pins"].items():
            if not name.startswith("rf_"):
                continue
            loads = lane_terms(design, cells, macros, name)
            if not loads:
                off_line.append(f"{name} reaches no lane")
                continue
            inst, term = loads[0]
            layer, box = lane_pins[term][0]
            centre = (box[0] + box[2]) / 2
            if macros[inst]["orient"] == "FN":
                centre = width - centre
            lane_x = macros[inst]["x"] / dbu + centre
            if abs(lane_x - pin["x"] / dbu) > ALIGN_TOLERANCE:
                off_line.append(f"{name} {pin['x'] / dbu - lane_x:+.3f} um from {inst}/{term}")
        report.check(not off_line, "north pins straight above their lane pins"
                     + (f" ({len(off_line)}, such as {off_line[0]})" if off_line else ""))

    # LAYERS
    layer_number = lambda layer: int(layer[1:]) if layer and layer[0] == "M" else 0
    top_layer = TOP_LAYER[role]
    report.check(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"signal routing up to {settings.get('MAX_ROUTING_LAYER')}, planned {top_layer}")
    high_pins = [name for name, pin in design["pins"].items()
                 if pin["use"] not in ("POWER", "GROUND") and layer_number(pin["layer"]) > layer_number(top_layer)]
    report.check(not high_pins, f"no signal pin above {top_layer}" + (f" ({high_pins[0]})" if high_pins else ""))
    report.check(supply_layers == {SUPPLY_LAYER[role]},
                 f"supply pins on {' '.join(sorted(supply_layers)) or 'no layer'}, planned {SUPPLY_LAYER[role]}")

    # SCAN
    plain = [name for name, cell in cells.items() if re.match(r"(DFF|DHL|DLL)", cell["cell"])]
    scan = [name for name, cell in cells.items() if cell["cell"].startswith("SDF")]
    report.check(not plain and scan, f"{len(scan)} scan flops, {len(plain)} others" + (f" (such as {plain[0]})" if plain else ""))

    pins_of = design["pins_of"]

    def next_link(net, scan_out):
        """The next scan input or the scan_out pin behind a net, through buffers and inverters."""
        frontier = [net]
        for _ in range(6):
            following = []
            for current in frontier:
                terms = design["nets"].get(current, [])
                if ("PIN", scan_out) in terms:
                    return "end", current
                for inst, term in terms:
                    if inst in cells and cells[inst]["cell"].startswith("SDF") and term == "SI":
                        return inst, current
                for inst, term in terms:
                    if inst in cells and re.match(r"(BUF|INV|HB)", cells[inst]["cell"]) and term == "A":
                        following.append(pins_of.get((inst, "Y")))
            frontier = [current for current in following if current]
        return None, None

    chains = LANE_CHAINS if role == "lane" else TOP_CHAINS
    first = 0 if role == "lane" else 64
    lengths = []
    broken = []
    for index in range(first, first + chains):
        net = pins_of.get(("PIN", f"scan_in[{index}]"))
        length = 0
        link = None
        while net and length <= len(scan):
            link, _ = next_link(net, f"scan_out[{index}]")
            if link in (None, "end"):
                break
            length += 1
            net = pins_of.get((link, "QN"))
        if link != "end":
            broken.append(index)
        lengths.append(length)
    report.check(not broken, f"{chains} chains from scan_in to scan_out" + (f", broken: {broken}" if broken else ""))
    report.check(lengths and max(lengths) <= CHAIN_MAX and sum(lengths) == len(scan),
                 f"chains of {min(lengths)} to {max(lengths)} flops, at most {CHAIN_MAX}, {sum(lengths)} of {len(scan)} scan flops")

    print(f"{report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
