#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from pathlib import Path

from sram_duty import TOP_SRAMS, UNIT_SRAMS

MACRO = "fakeregfile_64x64"
UNIT = "vperm"
LANE = "vperm_lane"
BENCH = "sram_test_mode_tb"
BACKSLASH = "\\"
ENABLES = {"read": ("ren_in", "rclk", "read_enable"), "write": ("wen_in", "wclk", "write_enable")}
BUSES = [("raddr_in", "read_address", "control"), ("waddr_in", "write_address", "control"),
         ("wdata_in", "write_data", "data")]
BUFFER_DEPTH = 64             # buffers and inverters between a gate and a macro pin


class Failure(Exception):
    pass


# LIBERTY
def read_liberty(paths):
    """Pin directions and output functions of every cell, and which cells are integrated clock gates."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "functions": {}, "clock_gate": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin and pin not in cell["pins"]:
                    cell["pins"][pin] = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pin and pin not in cell["functions"]:
                    cell["functions"][pin] = match.group(1).strip()
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["clock_gate"] = True
    return cells


def evaluate(function, values):
    expression = re.sub(r"[A-Za-z_]\w*", lambda name: str(int(values[name.group(0)])), function)
    expression = expression.replace("!", " 1 ^ ").replace("*", " & ").replace("+", " | ")
    return bool(eval(expression, {"__builtins__": {}}))


# NETLIST
class Module:
    def __init__(self, name, ports, vectors, instances):
        self.name = name
        self.ports = ports
        self.vectors = vectors
        self.instances = instances
        self.drivers = {}

    def bits(self, value, width):
        value = value.strip()
        if value.startswith("{"):
            return [item.strip() for item in value[1:-1].split(",")][::-1]
        if value in self.vectors:
            high, low = self.vectors[value]
            step = 1 if high >= low else -1
            return [f"{value}[{index}]" for index in range(low, high + step, step)]
        return [value] if width == 1 else [None] * width


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        vectors = {}
        instances = {}
        for statement in body.split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                declared = re.match(r"\s*\w+\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
                for net in declared.group(3).split(","):
                    net = net.strip()
                    if declared.group(1) is not None:
                        vectors[net] = (int(declared.group(1)), int(declared.group(2)))
                    if words[0] != "wire":
                        ports[net] = words[0]
            elif words[0] == "assign":
                raise Failure(f"{path}: assign statements are not read ({statement.strip()[:60]})")
            else:
                instance = re.match(r"\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
                if not instance:
                    raise Failure(f"{path}: unparsed statement in {name}: {statement.strip()[:80]}")
                cell, inst, connections = instance.groups()
                pins = dict(re.findall(r"\.([\w$]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections, re.S))
                instances[inst] = (cell, pins)
        modules[name] = Module(name, ports, vectors, instances)
    return modules


def index(module, cells, modules):
    """Driver and loads of every net, with the pin directions of the library or of a module below."""
    for inst, (cell, pins) in module.instances.items():
        if cell in cells:
            directions = cells[cell]["pins"]
        elif cell in modules:
            directions = modules[cell].ports
        else:
            raise Failure(f"{module.name}: no library cell or module {cell} for {inst}")
        for pin, value in pins.items():
            if pin not in directions:
                raise Failure(f"{module.name}: {cell} has no pin {pin} ({inst})")
            width = 1
            if cell in modules and pin in modules[cell].vectors:
                high, low = modules[cell].vectors[pin]
                width = abs(high - low) + 1
            bits = module.bits(value, width) if value else []
            for bit, net in enumerate(bits):
                if net is None:
                    continue
                if directions[pin] == "output":
                    if net in module.drivers:
                        raise Failure(f"{module.name}: {net} has two drivers, {module.drivers[net][0]} and {inst}")
                    module.drivers[net] = (inst, pin if len(bits) == 1 else f"{pin}[{bit}]")


# TRACING
def single_input(cells, cell):
    inputs = [pin for pin, direction in cells[cell]["pins"].items() if direction == "input"]
    return inputs[0] if len(inputs) == 1 else None


def behind_buffers(module, cells, net):
    """The net and cell in front of a chain of buffers and inverters: (net, instance or None, inverted)."""
    inverted = False
    for _ in range(BUFFER_DEPTH):
        driver = module.drivers.get(net)
        if driver is None or module.instances[driver[0]][0] not in cells:
            return net, None, inverted
        inst, pin = driver
        cell, pins = module.instances[inst]
        source = single_input(cells, cell)
        function = cells[cell]["functions"].get(pin, "").replace("(", "").replace(")", "").replace(" ", "")
        if source is None or function not in (source, f"!{source}"):
            return net, inst, inverted
        inverted ^= function.startswith("!")
        net = pins[source]
    raise Failure(f"{module.name}: more than {BUFFER_DEPTH} buffers behind {net}")


def enable_source(module, cells, net, where):
    """The net that carries a port's enable into its test-mode gate, and whether it is inverted there.

    The gate is the first cell behind the pin that is neither a buffer nor an inverter, with one
    input from the test_mode port. Where that cell takes no test_mode, the enable is driven at its
    output instead, so that the missing gate shows in the run rather than stopping it.
    """
    head, inst, inverted = behind_buffers(module, cells, net)
    if inst is None:
        return head, inverted, f"no gate, driven at {head}"
    cell, pins = module.instances[inst]
    output = module.drivers[head][1]
    inputs = [pin for pin, direction in cells[cell]["pins"].items() if direction == "input"]
    test_pins = {}
    for pin in inputs:
        source, driver, flipped = behind_buffers(module, cells, pins[pin])
        if driver is None and source == "test_mode" and module.ports.get(source) == "input":
            test_pins[pin] = flipped
    if not test_pins:
        return head, inverted, f"{cell} {inst} takes no test_mode, driven at {head}"
    if len(test_pins) != 1 or len(inputs) != 2 or output not in cells[cell]["functions"]:
        raise Failure(f"{where}: gate {cell} {inst} has inputs {', '.join(inputs)}, of which "
                      f"{', '.join(test_pins)} take test_mode; one enable and one test_mode input are read")
    test_pin, test_flipped = next(iter(test_pins.items()))
    enable_pin = next(pin for pin in inputs if pin != test_pin)
    function = cells[cell]["functions"][output]
    passed = [evaluate(function, {test_pin: test_flipped, enable_pin: value}) ^ inverted for value in (False, True)]
    if passed[0] == passed[1]:
        raise Failure(f"{where}: gate {cell} {inst} does not pass {enable_pin} with test_mode low")
    return pins[enable_pin], passed[0], f"{cell} {inst}, enable on {enable_pin} ({pins[enable_pin]})"


def clock_gate(module, cells, net, where):
    head, inst, inverted = behind_buffers(module, cells, net)
    if inst is None or not cells[module.instances[inst][0]]["clock_gate"] or inverted:
        raise Failure(f"{where}: no clock gate in front of the pin (first cell behind it: {inst or head})")
    return inst


# BENCH MODULE
def reference(path, name):
    return f"{path}.{name} " if name.startswith(BACKSLASH) else f"{path}.{name}"


class Forces:
    def __init__(self):
        self.values = {}

    def add(self, net, value, where):
        if net is None or re.fullmatch(r"\d*'[bBhHdD]\w+|\d+", net):
            raise Failure(f"{where}: the pin is tied, not driven by a net")
        if self.values.setdefault(net, value) != value:
            raise Failure(f"{where}: {net} is driven as {self.values[net]} and as {value}")


def srams(unit, lane):
    """Every macro of the unit with its scope in the bench and its module."""
    lanes = sorted(inst for inst, (cell, _) in unit.instances.items() if cell == LANE)
    found = []
    for module, scopes in ((unit, ["dut"]), (lane, [f"dut.{inst}" for inst in lanes])):
        for inst, (cell, _) in module.instances.items():
            if cell != MACRO:
                continue
            if not inst.endswith(".u_macro"):
                raise Failure(f"{module.name}: macro {inst} is not the u_macro of an SRAM wrapper")
            wrapper = inst.lstrip(BACKSLASH)[:-len(".u_macro")]
            for scope in scopes:
                found.append((f"{scope}.{wrapper}", f"{BENCH}.{scope}", module, inst))
    names = sorted(name for name, *_ in found)
    if names != sorted(UNIT_SRAMS):
        raise Failure(f"macros found: {', '.join(names) or 'none'}; expected {', '.join(UNIT_SRAMS)}")
    return sorted(found, key=lambda entry: UNIT_SRAMS.index(entry[0]))


def write_bench(args, cells, modules):
    unit, lane = modules[UNIT], modules[LANE]
    forces = {}
    monitors = []
    notes = []
    for number, (name, scope, module, macro) in enumerate(srams(unit, lane)):
        control = 0 if name in TOP_SRAMS else number - len(TOP_SRAMS) + 1
        pins = module.instances[macro][1]
        module_forces = forces.setdefault(scope, Forces())
        gates = {}
        for port, (enable_pin, clock_pin, variable) in ENABLES.items():
            where = f"{name} {port}"
            gate = clock_gate(module, cells, pins[clock_pin], f"{where} {clock_pin}")
            gates[port] = gate
            found = {}
            gate_pin = f"{gate.lstrip(BACKSLASH)}/ENA"
            for net, label in ((pins[enable_pin], enable_pin), (module.instances[gate][1]["ENA"], gate_pin)):
                source, inverted, note = enable_source(module, cells, net, f"{where} {label}")
                module_forces.add(source, f"{'!' if inverted else ''}{BENCH}.{variable}[{control}]", where)
                found.setdefault(note, []).append(label)
            for note, labels in found.items():
                notes.append(f"{where}: {note}, behind {' and '.join(labels)}")
        for pin, variable, kind in BUSES:
            for bit, net in enumerate(module.bits(pins[pin], 64 if pin == "wdata_in" else 6)):
                row = control if kind == "control" else number
                module_forces.add(net, f"{BENCH}.{variable}[{row}][{bit}]", f"{name} {pin}[{bit}]")
        macro_path = reference(scope, macro)
        clock = reference(scope, module.instances[gates["read"]][1]["CLK"])
        monitors.append((name, clock, macro_path, control))

    lines = [f"// Written by scripts/sram_test_nets.py from {args.unit} and {args.lane}", "",
             "module sram_test_netlist;", ""]
    lines.append("  initial begin")
    for scope, module_forces in forces.items():
        for net, value in module_forces.values.items():
            lines.append(f"    force {reference(scope, net)} = {value};")
    lines += ["  end", ""]
    for number, (name, clock, macro_path, control) in enumerate(monitors):
        lines += [f'  sram_test_mode_monitor #(.NAME("{name}")) u_monitor_{number} (',
                  f"    .clk       ({clock}),",
                  f"    .test_mode ({BENCH}.test_mode),",
                  f"    .scan_en   ({BENCH}.scan_en),",
                  f"    .rd_en     ({BENCH}.read_enable[{control}]),",
                  f"    .wr_en     ({BENCH}.write_enable[{control}]),",
                  f"    .rclk      ({macro_path}.rclk),",
                  f"    .wclk      ({macro_path}.wclk),",
                  f"    .ren_in    ({macro_path}.ren_in),",
                  f"    .wen_in    ({macro_path}.wen_in),",
                  f"    .rdata     ({macro_path}.rdata_out),",
                  f"    .words     ({macro_path}.mem)",
                  "  );", ""]
    lines.append("endmodule")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    return notes, sum(len(module_forces.values) for module_forces in forces.values())


def main():
    parser = argparse.ArgumentParser(description="Nets in front of every SRAM macro's gating in the unit's "
                                     "netlists, written as the forces and monitors of the test-mode bench")
    parser.add_argument("--unit", required=True, help="netlist of the top, with vperm_lane instances")
    parser.add_argument("--lane", required=True, help="netlist of vperm_lane")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="bench module to write")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        modules = {}
        for path in (args.lane, args.unit):
            modules.update(read_netlist(path))
        for top in (LANE, UNIT):
            if top not in modules:
                raise Failure(f"no module {top} in {args.unit} or {args.lane}")
            index(modules[top], cells, modules)
        notes, forced = write_bench(args, cells, modules)
    except (Failure, OSError, KeyError) as error:
        print(f"FAIL sram test nets: {error}")
        return 1
    for note in dict.fromkeys(notes):
        print(note)
    print(f"sram test nets: {len(UNIT_SRAMS)} SRAMs, {forced} nets forced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
