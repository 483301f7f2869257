#!/usr/bin/env python3
"""SLVT share of the cells and hold-buffer share of the cell area in a placed or routed DEF."""
import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_LEFS = [f"{FLOW_HOME}/platforms/asap7/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
PHYSICAL_CLASSES = {"WELLTAP", "SPACER", "ENDCAP"}

# Hold repair names its buffers hold<number>, and the global-route stage names the buffer that it
# puts in front of a single register input hold_end<number>. Both count as hold buffers, and any
# other instance named hold... stops the check, since its share would go uncounted.
HOLD_REPAIR = r"hold\d+"
HOLD_PAD = r"hold_end\d+"


def read_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as lef:
            name = None
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                    masters[name] = {"area": 0.0, "class": ""}
                elif name and words[:1] == ["CLASS"]:
                    masters[name]["class"] = words[-2] if len(words) > 3 else words[1].rstrip(";")
                elif name and words[:1] == ["SIZE"]:
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return masters


def read_components(path):
    components = []
    with open(path) as design:
        inside = False
        for line in design:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if match:
                    components.append((match[1], match[2]))
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--slvt-max", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--hold-max", type=float, default=6.0, help="percent of cell area")
    arguments = parser.parse_args()

    masters = read_masters(CELL_LEFS)
    components = read_components(arguments.def_file)
    if not components:
        print(f"FAIL no components read from {arguments.def_file}")
        return 1

    cells = slvt = spares = pads = 0
    area = hold_area = spare_area = pad_area = 0.0
    unknown = set()
    odd_holds = []
    for name, master in components:
        if master not in masters:
            unknown.add(master)
            continue
        kind = masters[master]
        if kind["class"] in PHYSICAL_CLASSES or master.startswith(("FILLER", "DECAP")):
            continue
        # The spare groups are counted apart from the design's cells.
        if re.fullmatch(r"spare_g\d+_(\d+|tie\d+)", name):
            spares += 1
            spare_area += kind["area"]
            continue
        cells += 1
        area += kind["area"]
        if master.endswith("_ASAP7_75t_SL"):
            slvt += 1
        if re.fullmatch(HOLD_PAD, name):
            pads += 1
            pad_area += kind["area"]
            hold_area += kind["area"]
        elif re.fullmatch(HOLD_REPAIR, name):
            hold_area += kind["area"]
        elif name.startswith("hold"):
            odd_holds.append(name)

    # Macros are the only masters outside the cell libraries.
    strange = sorted(master for master in unknown if not master.startswith("fakeregfile") and master != "vperm_lane")
    if strange:
        print(f"FAIL masters not in the cell libraries: {' '.join(strange[:5])}")
        return 1
    if odd_holds:
        print(f"FAIL instances named like hold buffers that no hold step gives: {' '.join(odd_holds[:5])}")
        return 1

    slvt_share = 100.0 * slvt / cells
    hold_share = 100.0 * hold_area / area
    failed = 0
    for label, value, limit in (("SLVT share of cells", slvt_share, arguments.slvt_max),
                                ("hold buffers, share of cell area", hold_share, arguments.hold_max)):
        verdict = "pass" if value <= limit else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict}  {label}: {value:.1f}% (limit {limit:g}%)")
    print(f"cells {cells}, SLVT {slvt}, cell area {area:.1f} um2, hold buffers {hold_area:.1f} um2")
    print(f"single-end hold pads {pads} cells, {pad_area:.1f} um2, within the hold buffers above")
    print(f"spares {spares} cells, {spare_area:.1f} um2, apart from the cells above")
    print(f"cell shares: {2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
