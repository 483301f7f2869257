#!/usr/bin/env python3
import argparse
import bisect
import csv
import gzip
import re
import sys
from pathlib import Path

LANES = 4
LINE = re.compile(r"sram duty: vperm_tb\.(\S+)\.u_duty_monitor (read|write) (\d+) of (\d+) edges, "
                  r"(\d+) changes, (\d+) late, ([0-9.]+) ns")
GATE_LINE = re.compile(r"sram gate: vperm_tb\.(\S+)\.u_macro\.u_gate_monitor (read|write) (\d+) edges, (\d+) idle")
TOP_SRAMS = [f"dut.u_tbuf.u_bank{bank}" for bank in range(4)]
LANE_SRAMS = ["u_staging.u_staging_ram", "u_write.u_queue_ram"]
UNIT_SRAMS = TOP_SRAMS + [f"dut.u_lane{lane}.{sram}" for lane in range(LANES) for sram in LANE_SRAMS]
PORTS = {"read": "rclk", "write": "wclk"}


class Failure(Exception):
    pass


# LIBERTY
def liberty_groups(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "library", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position + 2)
            stack[-1]["attrs"][name] = " ".join(tokens[position + 2:end]).strip('"')
            position = end + 1
        elif following == "(":
            end = tokens.index(")", position + 2)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = {"kind": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1]["attrs"].setdefault(name, args)
                position = end + 1 + (after == ";")
        else:
            position += 1
    if len(stack) != 1:
        raise Failure(f"{path}: unbalanced braces")
    return root["groups"][0]


def child(group, kind, name=None):
    for item in group["groups"]:
        if item["kind"] == kind and (name is None or (item["args"] and item["args"][0] == name)):
            return item
    raise Failure(f"no {kind} {name or ''} in {group['kind']} {' '.join(group['args'])}")


def numbers(values):
    return [float(value) for entry in values for value in entry.split(",") if value.strip()]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_left(axis, point), 1), len(axis) - 1)
    low, high = axis[index - 1], axis[index]
    share = (point - low) / (high - low)
    return values[index - 1] + share * (values[index] - values[index - 1])


def table_value(table, slew, load):
    values = numbers(table["attrs"]["values"])
    if len(values) == 1:
        return values[0]
    slews = numbers(table["attrs"]["index_1"])
    if "index_2" not in table["attrs"]:
        return interpolate(slews, values, slew)
    loads = numbers(table["attrs"]["index_2"])
    rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return interpolate(slews, [interpolate(loads, row, load) for row in rows], slew)


def holds(when, state):
    if not when:
        return True
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {}, dict(state)))


def pin_energy(cell, pin, state, slew, load):
    total = 0.0
    for group in child(cell, "pin", pin)["groups"]:
        if group["kind"] != "internal_power" or not holds(group["attrs"].get("when", ""), state):
            continue
        for item in group["groups"]:
            if item["kind"] in ("rise_power", "fall_power"):
                total += table_value(item, slew, load)
    return total


def energy_scale_fj(library):
    unit = library["attrs"]["capacitive_load_unit"]
    farads = float(unit[0]) * {"ff": 1.0, "pf": 1000.0}[unit[1].lower()]
    volts = {"1V": 1.0, "1mV": 1e-3}[library["attrs"]["voltage_unit"]]
    return farads * volts * volts


# MONITOR LOGS
def read_log(path, expected):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error}")
    verdicts = [line for line in lines if line.startswith("BENCH")]
    if not verdicts or verdicts[-1] != "BENCH PASS":
        raise Failure(f"{path}: the bench did not end with BENCH PASS ({verdicts[-1] if verdicts else 'no verdict'})")
    ports = {}
    gates = {}
    for line in lines:
        if line.startswith("sram gate:"):
            match = GATE_LINE.fullmatch(line.strip())
            if not match:
                raise Failure(f"{path}: unparsed line: {line}")
            if (match.group(1), match.group(2)) in gates:
                raise Failure(f"{path}: gate of {match.group(1)} {match.group(2)} printed twice")
            gates[match.group(1), match.group(2)] = (int(match.group(3)), int(match.group(4)))
            continue
        if not line.startswith("sram duty:"):
            continue
        match = LINE.fullmatch(line.strip())
        if not match:
            raise Failure(f"{path}: unparsed line: {line}")
        sram, port = match.group(1), match.group(2)
        if (sram, port) in ports:
            raise Failure(f"{path}: {sram} {port} printed twice")
        enabled, edges, changes, late = (int(match.group(number)) for number in range(3, 7))
        ports[sram, port] = {"enabled": enabled, "edges": edges, "changes": changes, "late": late,
                             "end_ns": float(match.group(7))}
    missing = [f"{sram} {port}" for sram in expected for port in PORTS if (sram, port) not in ports]
    if missing:
        raise Failure(f"{path}: no line for {', '.join(missing)}")
    extra = sorted(f"{sram} {port}" for sram, port in ports if sram not in expected)
    if extra:
        raise Failure(f"{path}: lines for SRAMs not expected: {', '.join(extra)}")
    if len({entry["edges"] for entry in ports.values()}) != 1:
        raise Failure(f"{path}: the ports counted different numbers of clock edges")
    late = [f"{sram} {port}" for (sram, port), entry in ports.items() if entry["late"]]
    if late:
        raise Failure(f"{path}: enable changed between the falling and the rising edge at {', '.join(late)}")

    # CLOCK GATES
    # Each macro pin gets exactly the edges at which its port is enabled, and none while it is idle.
    missing = [f"{sram} {port}" for sram, port in ports if (sram, port) not in gates]
    if missing:
        raise Failure(f"{path}: no gate line for {', '.join(missing)}")
    for (sram, port), entry in sorted(ports.items()):
        edges, idle = gates[sram, port]
        if idle:
            raise Failure(f"{path}: {sram} {port}: {idle} of {edges} clock edges reached the macro with the port idle")
        if edges != entry["enabled"]:
            raise Failure(f"{path}: {sram} {port}: {edges} clock edges reached the macro, {entry['enabled']} enabled")
    print(f"sram gates: {len(gates)} ports in {path}, every edge at the macro with its enable high, none idle")
    return ports


def baseline(path, name):
    with open(path, newline="") as source:
        rows = [row for row in csv.DictReader(source) if row["name"] == name and row["figure"] == "power_mw"]
    if len(rows) != 1:
        raise Failure(f"{path}: expected one power_mw row for {name}, found {len(rows)}")
    return float(rows[0]["value"])


# PREDICTION
def gate_model(args):
    macro_library = liberty_groups(Path(args.liberty_dir) / "fakeregfile_64x64.lib")
    macro = child(macro_library, "cell", "fakeregfile_64x64")
    scale = energy_scale_fj(macro_library)
    edge_fj = {}
    for port, pin in PORTS.items():
        energies = {number for group in child(macro, "pin", pin)["groups"] if group["kind"] == "internal_power"
                    for item in group["groups"] if item["kind"] in ("rise_power", "fall_power")
                    for number in numbers(item["attrs"]["values"])}
        if len(energies) != 1:
            raise Failure(f"{pin} of fakeregfile_64x64: edge energy not one value ({sorted(energies)})")
        edge_fj[port] = energies.pop() * scale

    paths = sorted(Path(args.liberty_dir).glob("asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib*"))
    if not paths:
        raise Failure(f"no asap7sc7p5t_SEQ_RVT_TT library in {args.liberty_dir}")
    library = liberty_groups(paths[0])
    cell = child(library, "cell", args.gate)
    scale = energy_scale_fj(library)
    volts = float(library["attrs"]["nom_voltage"])
    clock_cap = float(child(cell, "pin", "CLK")["attrs"]["capacitance"])
    enable_cap = float(child(cell, "pin", "ENA")["attrs"]["capacitance"])
    cycle_fj = {}
    for enabled in (0, 1):
        state = {"CLK": 0, "ENA": enabled, "SE": 0, "GCLK": 0}
        cycle_fj[enabled] = scale * (pin_energy(cell, "GCLK", state, args.slew_ps, args.load_ff)
                                     + pin_energy(cell, "CLK", state, args.slew_ps, args.load_ff)) \
            + clock_cap * volts ** 2
    # The enable moves while the clock is high, after the edge that launches it.
    change_fj = scale * pin_energy(cell, "ENA", {"CLK": 1, "ENA": 0, "SE": 0, "GCLK": 0},
                                   args.slew_ps, args.load_ff) / 2 + enable_cap * volts ** 2 / 2
    leakages = [float(group["attrs"]["value"]) for group in cell["groups"] if group["kind"] == "leakage_power"]
    leakage_uw = max(leakages) * 1e-6 if leakages else 0.0
    return {"edge_fj": edge_fj, "cycle_fj": cycle_fj, "change_fj": change_fj, "leakage_uw": leakage_uw,
            "clock_cap": clock_cap, "enable_cap": enable_cap, "volts": volts, "library": paths[0].name}


def predict(entry, port, model, gigahertz):
    duty = entry["enabled"] / entry["edges"]
    saving = (1 - duty) * 2 * model["edge_fj"][port] * gigahertz * 1e-3
    gate = (duty * model["cycle_fj"][1] + (1 - duty) * model["cycle_fj"][0]
            + entry["changes"] / entry["edges"] * model["change_fj"]) * gigahertz * 1e-3 + model["leakage_uw"] * 1e-3
    return duty, saving, gate


def port_table(title, ports, srams, model, gigahertz):
    print(title)
    print(f"{'SRAM':40s} {'port':5s} {'enabled':>8s} {'edges':>6s} {'duty':>7s} {'saving mW':>9s} "
          f"{'gate mW':>8s} {'net mW':>7s}")
    total = 0.0
    for sram in srams:
        for port in PORTS:
            entry = ports[sram, port]
            duty, saving, gate = predict(entry, port, model, gigahertz)
            total += saving - gate
            print(f"{sram:40s} {port:5s} {entry['enabled']:8d} {entry['edges']:6d} {duty * 100:6.2f}% "
                  f"{saving:9.3f} {gate:8.4f} {saving - gate:7.3f}")
    print(f"net saving {total:.3f} mW")
    print()
    return total


def main():
    parser = argparse.ArgumentParser(description="SRAM port enable duties of the workload run and the saving "
                                     "that gating each port's clock with its enable predicts")
    parser.add_argument("--unit-log", required=True, help="duty run of the unit's bench")
    parser.add_argument("--lane-log", required=True, help="duty run of the lane's bench")
    parser.add_argument("--lane-instance", default="dut.u_lane0", help="the lane that the lane's bench judges")
    parser.add_argument("--signoff-csv", default="runs/signoff.csv")
    parser.add_argument("--unit-before-mw", type=float, help="the unit's sign-off power without the gates, in place of "
                        "the figure of runs/signoff.csv")
    parser.add_argument("--lane-before-mw", type=float, help="the lane's sign-off power without the gates")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--gate", default="ICGx8DC_ASAP7_75t_R")
    parser.add_argument("--slew-ps", type=float, default=20.0, help="clock and enable transition at the gate")
    parser.add_argument("--load-ff", type=float, default=25.0, help="gated clock load, the macro's clock pin")
    parser.add_argument("--period-ns", type=float, default=1.0)
    parser.add_argument("--unit-target-mw", type=float, required=True)
    parser.add_argument("--lane-target-mw", type=float, required=True)
    args = parser.parse_args()
    gigahertz = 1.0 / args.period_ns

    try:
        unit = read_log(args.unit_log, UNIT_SRAMS)
        lane = read_log(args.lane_log, UNIT_SRAMS)
        unit_now = args.unit_before_mw if args.unit_before_mw is not None else baseline(args.signoff_csv, "vperm")
        lane_now = args.lane_before_mw if args.lane_before_mw is not None else baseline(args.signoff_csv, "vperm_lane")
        model = gate_model(args)
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    for name, ports in (("unit", unit), ("lane", lane)):
        entry = next(iter(ports.values()))
        print(f"{name} run: window 0 to {entry['end_ns']:.1f} ns, {entry['edges']} rising clock edges")
    print(f"macro clock pin energy: {model['edge_fj']['read'] / 1000:.3f} pJ (rclk), "
          f"{model['edge_fj']['write'] / 1000:.3f} pJ (wclk) an edge")
    print(f"{args.gate} ({model['library']}, {args.slew_ps:g} ps, {args.load_ff:g} fF, {model['volts']:g} V): "
          f"{model['cycle_fj'][1]:.3f} fJ an enabled cycle, {model['cycle_fj'][0]:.3f} fJ a disabled one "
          f"(CLK {model['clock_cap']:.3f} fF among them), {model['change_fj']:.3f} fJ an enable change "
          f"(ENA {model['enable_cap']:.3f} fF), leakage at most {model['leakage_uw'] * 1000:.3f} nW")
    print()

    unit_lanes = [port_table(f"unit run, lane {number}", unit, [f"dut.u_lane{number}.{sram}" for sram in LANE_SRAMS],
                             model, gigahertz) for number in range(LANES)]
    top = port_table("unit run, transpose buffer", unit, TOP_SRAMS, model, gigahertz)
    lane_saving = port_table(f"lane run, {args.lane_instance}", lane,
                             [f"{args.lane_instance}.{sram}" for sram in LANE_SRAMS], model, gigahertz)

    lane_after = lane_now - lane_saving
    unit_after = unit_now - top - LANES * lane_saving
    unit_each = unit_now - top - sum(unit_lanes)
    print(f"lane: {lane_now:.2f} mW without the gates, {lane_after:.2f} mW predicted, target at most {args.lane_target_mw:.2f} mW: "
          f"{'meets' if lane_after <= args.lane_target_mw else 'misses'}")
    print(f"unit: {unit_now:.2f} mW without the gates, {unit_after:.2f} mW predicted with each lane at the lane's own run, "
          f"target at most {args.unit_target_mw:.2f} mW: {'meets' if unit_after <= args.unit_target_mw else 'misses'}")
    print(f"unit with each lane at its own duty in the unit run: {unit_each:.2f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
