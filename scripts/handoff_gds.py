#!/usr/bin/env python3
"""Cell tree of the hand-off GDS as JSON, read with KLayout's Python module."""

import argparse
import collections
import json
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--cells", nargs="+", default=["vperm_lane", "fakeregfile_64x64"],
                        help="cells whose placements and own shapes are counted")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    facts = {"dbu": layout.dbu, "cells": layout.cells(), "tops": [cell.name for cell in tops]}
    if len(tops) == 1:
        top = tops[0]
        box = top.dbbox()
        facts["bbox"] = [box.left, box.bottom, box.right, box.top]

        # Placements through the whole hierarchy, so an SRAM inside a lane counts once for each lane.
        placed = collections.Counter()
        instances = top.begin_instances_rec()
        while not instances.at_end():
            placed[instances.inst_cell().name] += 1
            instances.next()
        for name in args.cells:
            cell = layout.cell(name)
            shapes = None
            if cell is not None:
                shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
            facts[name] = {"placed": placed[name], "own_shapes": shapes,
                           "children": len(list(cell.each_child_cell())) if cell is not None else None}

        # A cell that two merged files both hold ends up with each of its shapes twice.
        doubled = 0
        for cell in layout.each_cell():
            seen = collections.Counter()
            for layer in layout.layer_indexes():
                info = layout.get_info(layer)
                for shape in cell.shapes(layer).each():
                    seen[(info.layer, info.datatype, str(shape))] += 1
            if seen and all(count == 2 for count in seen.values()):
                doubled += 1
        facts["doubled_cells"] = doubled
    json.dump(facts, sys.stdout)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
