#!/usr/bin/env python3
"""Unit LEF for the hand-off, from the router's abstract of the routed top and its supply straps."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_lines  # noqa: E402

SUPPLIES = ("VDD", "VSS")
SUPPLY_USE = {"VDD": "POWER", "VSS": "GROUND"}
OBSTRUCTED = [f"M{level}" for level in range(1, 8)]
SUPPLY_LAYERS = ("M8", "M9")


class LefError(Exception):
    pass


def read_straps(path):
    """{net: {layer: [(x0, y0, x1, y1) in microns]}} from the list that the abstract session wrote."""
    straps = {net: {layer: [] for layer in SUPPLY_LAYERS} for net in SUPPLIES}
    units = None
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
                continue
            if units is None or len(words) != 6 or words[0] not in straps or words[1] not in SUPPLY_LAYERS:
                raise LefError(f"{path}:{number}: unexpected line: {line.strip()}")
            corners = tuple(int(word) / units for word in words[2:])
            straps[words[0]][words[1]].append(corners)
    for net in SUPPLIES:
        for layer in SUPPLY_LAYERS:
            if not straps[net][layer]:
                raise LefError(f"{path}: no {layer} strap of {net}")
    return straps


def parse(lines):
    """Size, pins {name: (direction, [(layer, rect)])} and obstructions {layer: [rect]} of the one macro."""
    size = None
    pins = {}
    obstructions = {}
    macros = 0
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        elif words[0] == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and not in_obs:
            pin = words[1]
            pins[pin] = ["", []]
        elif words[0] == "OBS":
            in_obs = True
            layer = None
        elif words[0] == "DIRECTION" and pin is not None:
            pins[pin][0] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                obstructions.setdefault(layer, [])
        elif words[0] == "RECT":
            try:
                rect = tuple(float(word) for word in words[1:5])
            except (ValueError, IndexError):
                raise LefError(f"line {number}: unparsed RECT: {line.strip()}")
            if in_obs:
                obstructions[layer].append(rect)
            elif pin is not None and layer is not None:
                pins[pin][1].append((layer, rect))
            else:
                raise LefError(f"line {number}: RECT outside a pin or obstruction")
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "END" and len(words) == 1 and in_obs:
            in_obs = False
    if macros != 1 or size is None:
        raise LefError(f"expected one macro with a SIZE, found {macros}")
    return size, pins, obstructions


def on_edge(rect, size, tolerance=0.0005):
    x0, y0, x1, y1 = rect
    width, height = size
    return x0 <= tolerance or y0 <= tolerance or x1 >= width - tolerance or y1 >= height - tolerance


def check(size, pins, obstructions, straps):
    """Problems with the abstract that the rewrite cannot mend, and a count of signal pins by layer."""
    problems = []
    layers = {}
    for name, (direction, shapes) in sorted(pins.items()):
        if name in SUPPLIES:
            continue
        if not shapes:
            problems.append(f"pin {name} has no shape")
            continue
        if not any(on_edge(rect, size) for _, rect in shapes):
            problems.append(f"pin {name} lies off the die edge")
        if direction not in ("INPUT", "OUTPUT", "INOUT"):
            problems.append(f"pin {name} has no direction")
        for layer in {layer for layer, _ in shapes}:
            layers[layer] = layers.get(layer, 0) + 1
    for net in SUPPLIES:
        if net not in pins:
            problems.append(f"no {net} pin in the abstract")
            continue
        listed = {tuple(round(value, 3) for value in rect) for rect in straps[net]["M9"]}
        for layer, rect in pins[net][1]:
            if layer != "M9" or tuple(round(value, 3) for value in rect) not in listed:
                problems.append(f"{net} shape on {layer} {rect} is not one of the M9 straps")
    die = (0.0, 0.0, size[0], size[1])
    for layer in OBSTRUCTED:
        if not any(rect == die for rect in obstructions.get(layer, [])):
            problems.append(f"no obstruction over the die on {layer}")
    return problems, layers


def signal_wiring(path, layers):
    """Nets of the DEF's NETS section routed on any of the layers."""
    found = set()
    for section, owner, words, _ in def_lines.lines(path, sections=("NETS",)):
        if section == "NETS" and owner and set(words) & set(layers):
            found.add(owner)
    return sorted(found)


def supply_block(net, straps):
    lines = [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {SUPPLY_USE[net]} ;"]
    for layer in SUPPLY_LAYERS:
        lines.append("    PORT")
        lines.append(f"      LAYER {layer} ;")
        for x0, y0, x1, y1 in sorted(straps[net][layer]):
            lines.append(f"        RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
        lines.append("    END")
    lines.append(f"  END {net}")
    return lines


def rewrite(lines, straps):
    """The abstract with the supply pins on M8 and M9 and no obstruction on those two layers."""
    out = []
    skipping_pin = None
    in_obs = False
    obs_layer = None
    for line in lines:
        words = line.replace(";", " ").split()
        if skipping_pin:
            if words[:2] == ["END", skipping_pin]:
                out.extend(supply_block(skipping_pin, straps))
                skipping_pin = None
            continue
        if words[:1] == ["PIN"] and len(words) > 1 and words[1] in SUPPLIES and not in_obs:
            skipping_pin = words[1]
            continue
        if words[:1] == ["OBS"]:
            in_obs = True
        elif in_obs and words[:1] == ["LAYER"]:
            obs_layer = words[1]
        elif in_obs and words == ["END"]:
            in_obs = False
            obs_layer = None
        if in_obs and obs_layer in SUPPLY_LAYERS:
            continue
        out.append(line.rstrip("\n"))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="LEF written by write_abstract_lef")
    parser.add_argument("--straps", required=True, help="M8 and M9 supply straps of the routed top")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's final DEF, for its signal wiring")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.abstract) as source:
            lines = source.readlines()
        straps = read_straps(args.straps)
        size, pins, obstructions = parse(lines)
        problems, layers = check(size, pins, obstructions, straps)
        # The rewrite leaves M8 and M9 open outside the supply ports, so no signal may run there.
        wired = signal_wiring(args.def_path, SUPPLY_LAYERS)
        if wired:
            problems.append(f"{len(wired)} signal nets routed on M8 or M9, such as {wired[0]}")
        if problems:
            raise LefError("; ".join(problems[:10]) + (f" and {len(problems) - 10} more" if len(problems) > 10 else ""))
        result = rewrite(lines, straps)
        size_out, pins_out, obstructions_out = parse(result)
        for net in SUPPLIES:
            found = {layer for layer, _ in pins_out[net][1]}
            if found != set(SUPPLY_LAYERS):
                raise LefError(f"rewritten {net} has ports on {sorted(found)}")
        if set(obstructions_out) & set(SUPPLY_LAYERS) or set(pins_out) != set(pins):
            raise LefError("rewrite lost pins or kept obstructions on M8 and M9")
    except (OSError, LefError) as error:
        print(f"handoff LEF: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as lef:
        lef.write("\n".join(result) + "\n")
    signals = len(pins) - len(SUPPLIES)
    by_layer = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    print(f"vperm LEF: {size[0]:g} x {size[1]:g} um, {signals} signal pins on the edge ({by_layer})")
    for net in SUPPLIES:
        counts = ", ".join(f"{len(straps[net][layer])} on {layer}" for layer in SUPPLY_LAYERS)
        print(f"vperm LEF: {net} ports {counts}")
    print("vperm LEF: no signal net routed on M8 or M9")
    print(f"vperm LEF: obstructions on {', '.join(sorted(obstructions_out, key=lambda name: (len(name), name)))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
