#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

CLOCK_LAYERS = ("M6", "M7")

# Fill and frame of each part, drawn in this order
PARTS = {
    "top": (0x4a4a4a, 0x8a8a8a),
    "lane": (0x2a4f99, 0x8fb0ff),
    "sram": (0xe8962e, 0xffd38a),
    "clock": (0xff3cf0, 0xff3cf0),
    "die": (None, 0xffffff),
    "text": (0xffffff, 0xffffff),
}
LEGEND = [("die", "die"), ("top", "top region"), ("lane", "lane"), ("sram", "SRAM"), ("clock", "clock M6/M7")]

ORIENT = {
    "N": db.Trans.R0,
    "S": db.Trans.R180,
    "W": db.Trans.R90,
    "E": db.Trans.R270,
    "FN": db.Trans.M90,
    "FS": db.Trans.M0,
    "FW": db.Trans.M45,
    "FE": db.Trans.M135,
}

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(.*)")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)[^)]*\)")


# INPUTS

def read_def(path, masters, wires):
    design = {"rows": [], "components": [], "wires": []}
    section = None
    clock = False
    segments = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = db.Box(*numbers[:4])
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[:2] == ["END", section]:
                if section == "NETS" or not wires:
                    break
                section = None
                continue

            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orient = match.groups()
                    design["components"].append((name, master, int(x), int(y), orient))
                continue

            if words[0] == "-":
                clock, segments = "clk" in words[1], []
            clock = clock or "CLOCK" in words
            match = WIRE.search(line)
            if match and match.group(1) in CLOCK_LAYERS and "RECT" not in line and "VIRTUAL" not in line:
                points = []
                for x, y in POINT.findall(match.group(2)):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                segments += list(zip(points, points[1:]))
            if words[-1] == ";":
                if clock:
                    design["wires"] += segments
                clock, segments = False, []
    return design


def placement(size, x, y, orient):
    box = ORIENT[orient] * size
    return db.Trans(x - box.left, y - box.bottom) * ORIENT[orient]


# SHAPES

def shapes(top, lane, sizes):
    units = top["units"]
    lane_box = lane["die"].moved(-lane["die"].left, -lane["die"].bottom)
    sram_boxes = {name: db.Box(0, 0, round(width * units), round(height * units)) for name, (width, height) in sizes.items()}

    parts = {name: db.Region() for name in PARTS}
    labels = []
    for name, master, x, y, orient in top["components"]:
        if master in sram_boxes:
            parts["sram"].insert(placement(sram_boxes[master], x, y, orient) * sram_boxes[master])
            continue
        lane_placement = placement(lane_box, x, y, orient)
        parts["lane"].insert(lane_placement * lane_box)
        labels.append((name, lane_placement * lane_box))
        for _, inner, x, y, orient in lane["components"]:
            sram = placement(sram_boxes[inner], x - lane["die"].left, y - lane["die"].bottom, orient) * sram_boxes[inner]
            parts["sram"].insert(lane_placement * sram)

    # The rows of one site abut, so their pitch is their height; the DEF does not give the site.
    heights = sorted({y for _, y, _ in top["rows"]})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    for x0, y, x1 in top["rows"]:
        parts["top"].insert(db.Box(x0, y, x1, y + pitch))
    parts["top"].merge()
    return parts, labels


def text(string, height, x, y):
    generator = db.TextGenerator.default_generator()
    return generator.text(string, 1.0, height / generator.dheight()).moved(x, y)


# PICTURE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top_def")
    parser.add_argument("lane_def")
    parser.add_argument("--macro-lef", action="append", required=True, help="LEF giving the SRAM's size")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes = {name: (master["width"], master["height"]) for name, master in spares.read_lefs(args.macro_lef).items()}
    lane = read_def(args.lane_def, set(sizes), wires=False)
    top = read_def(args.top_def, set(sizes) | {lane["name"]}, wires=True)
    parts, labels = shapes(top, lane, sizes)
    if parts["lane"].is_empty() or parts["sram"].is_empty() or not top["wires"]:
        print(f"unit picture: no lanes ({lane['name']}), SRAMs ({', '.join(sizes)}) or clock wires on "
              f"{', '.join(CLOCK_LAYERS)} in {args.top_def}")
        return 1

    die = top["die"]
    pixel = die.width() / args.width

    # Clock wires are drawn 2.4 pixels wide, as their own width is a tenth of a pixel.
    half_width = round(1.2 * pixel)
    for (x0, y0), (x1, y1) in top["wires"]:
        parts["clock"].insert(db.Box(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(half_width))
    parts["die"].insert(die)
    summary = f"{len(labels)} lanes, {parts['sram'].count()} SRAMs, {len(top['wires'])} clock wires"

    # LABELS
    label_height = round(die.height() * 0.13)
    for name, box in labels:
        parts["text"] += text(name.removeprefix("u_"), label_height, box.left + label_height, box.bottom + label_height)

    # LEGEND
    key = round(0.8 * label_height)
    x, y = die.left + key, die.bottom - 2 * key
    for part, caption in LEGEND:
        parts[part].insert(db.Box(x, y, x + key, y + key))
        letters = text(caption, key, x + round(1.5 * key), y)
        parts["text"] += letters
        x = letters.bbox().right + 2 * key

    # VIEW
    layout = db.Layout()
    layout.dbu = 1.0 / top["units"]
    cell = layout.create_cell(top["name"])
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, (part, (fill, frame)) in enumerate(PARTS.items(), 1):
        cell.shapes(layout.layer(number, 0)).insert(parts[part])
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.frame_color = frame
        properties.fill_color = fill if fill is not None else 0
        properties.dither_pattern = 0 if fill is not None else 1
        properties.width = 2 if fill is None else 1
        view.insert_layer(view.end_layers(), properties)

    box = cell.dbbox().enlarged(4 * pixel * layout.dbu)
    height = round(args.width * box.height() / box.width())
    view.max_hier()
    view.zoom_box(box)
    view.save_image_with_options(args.out, args.width, height, 0, 2, 0)
    print(f"unit picture: {top['name']} {summary}, {args.width} x {height}, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
