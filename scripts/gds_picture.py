#!/usr/bin/env python3
import argparse
import sys

import klayout.lay as lay

# Layers drawn, with their colours: M2 to M4 alone, so that the lanes' wires show. The supply straps
# on M5 and the top's buses on M6 and M7 would cover them.
SHOWN = {"M2": 0x4060ff, "M3": 0x30c040, "M4": 0xffb020}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--layers", required=True, help="KLayout layer properties of the kit")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds)
    view.load_layer_props(args.layers)
    view.max_hier()
    layout = view.cellview(index).layout()
    top = layout.top_cell()
    if top is None:
        print(f"gds picture: {args.gds} has no single top cell")
        return 1

    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current()
        words = (properties.name or "").split()
        visible = len(words) >= 2 and words[-2] in SHOWN and words[-1] == "drawing"
        properties.visible = visible
        if visible:
            properties.fill_color = SHOWN[words[-2]]
            properties.frame_color = SHOWN[words[-2]]
            properties.dither_pattern = 0
        shown += visible
        view.set_layer_properties(iterator, properties)
        iterator.next()
    if shown == 0:
        print(f"gds picture: none of the layers {', '.join(SHOWN)} found in {args.layers}")
        return 1

    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.zoom_box(box)
    view.save_image(args.out, args.width, height)
    print(f"gds picture: {top.name} {box.width():.1f} x {box.height():.1f} um, {shown} layers, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
