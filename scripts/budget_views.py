#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# Share of each budget that the top keeps in hand, for the lane's mean clock arrival that the view's
# tree paths only bound, in ps. Hold takes it at the inputs alone, so that a link between two lanes
# does not pay it twice.
SETUP_MARGIN = 10.0
HOLD_MARGIN = 5.0
# Load that the lane's own sign-off puts on each output, in fF
LANE_LOAD = 5.0


class ViewError(Exception):
    pass


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def interpolate(index, values, point):
    if point <= index[0]:
        step = 0
    elif point >= index[-1]:
        step = len(index) - 2
    else:
        step = max(position for position in range(len(index) - 1) if index[position] <= point)
    x0, x1 = index[step], index[step + 1]
    y0, y1 = values[step], values[step + 1]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def lane_constraints(path):
    period = None
    uncertainty = {}
    delays = []
    variables = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            text = line.split("#", 1)[0].strip()
            match = re.match(r"create_clock .*-period (\d+(?:\.\d+)?)", text)
            if match:
                period = float(match.group(1))
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\d+(?:\.\d+)?)", text)
            if match:
                uncertainty[match.group(1)] = float(match.group(2))
            match = re.fullmatch(r"set (\w+) \[get_ports \{?([^}\]]+)\}?\]", text)
            if match:
                variables[match.group(1)] = match.group(2).split()
                continue
            if not re.match(r"set_(input|output)_delay\b", text):
                continue
            match = re.fullmatch(r"set_(input|output)_delay .*-(max|min) (-?\d+(?:\.\d+)?) "
                                 r"(?:\$(\w+)|\[get_ports \{?([^}\]]+)\}?\])", text)
            if not match or (match.group(4) and match.group(4) not in variables):
                raise ViewError(f"{path}:{number}: unparsed delay line: {text}")
            ports = variables[match.group(4)] if match.group(4) else match.group(5).split()
            delays.append((match.group(1), match.group(2), float(match.group(3)), ports))
    if period is None or set(uncertainty) != {"setup", "hold"} or not delays:
        raise ViewError(f"{path}: no period, uncertainty or port delays")
    return period, uncertainty, delays


def port_delay(delays, direction, kind, pin):
    name = pin.split("[", 1)[0]
    found = [value for delay_direction, delay_kind, value, ports in delays
             if delay_direction == direction and delay_kind == kind
             and any(fnmatch.fnmatchcase(name, port) for port in ports)]
    # A later line that names the port alone replaces the earlier ones, as in SDC.
    named = [value for delay_direction, delay_kind, value, ports in delays
             if delay_direction == direction and delay_kind == kind and ports == [name]]
    if len(found) > 1 and named:
        return named[-1]
    if len(found) != 1:
        raise ViewError(f"{direction} {pin}: {len(found)} {kind} delays in the lane's constraints")
    return found[0]


# LIBERTY GROUPS
def group_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ViewError(f"unclosed group at offset {start}")


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)", text):
        body = text[match.start():group_end(text, match.start())]
        indexes = {int(key): numbers(value) for key, value in re.findall(r'index_(\d)\("([^"]*)"\)', body)}
        variables = dict(re.findall(r"variable_(\d) : (\w+);", body))
        found[match.group(1)] = (variables, indexes)
    return found


def table_body(group):
    match = re.search(r'values\((.*?)\);', group, re.S)
    if not match:
        raise ViewError("table without values")
    rows = re.findall(r'"([^"]*)"', match.group(1))
    return match, [numbers(row) for row in rows]


def write_values(rows):
    lines = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in rows)
    return f'values({lines});'


def tree_insertion(clock_pin, tables, mean=None):
    paths = {}
    for match in re.finditer(r"timing\(\)", clock_pin):
        body = clock_pin[match.start():group_end(clock_pin, match.start())]
        kind = re.search(r"timing_type : (\w+);", body).group(1)
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            table = re.search(r"cell_rise\((\w+)\)", body)
            _, rows = table_body(body[table.start():])
            paths[kind] = (tables[table.group(1)][1][1], rows[0])
    if len(paths) != 2:
        raise ViewError("the clk pin has no min and max clock tree path")

    def middle(slew):
        return sum(interpolate(index, values, slew) for index, values in paths.values()) / 2

    # Moved to the mean register arrival that the routed lane gives at an ideal clock edge
    shift = 0.0 if mean is None else mean - middle(0.0)
    return (lambda slew: middle(slew) + shift), shift


def rewrite_table(group, tables, transform):
    name = re.match(r"\w+\((\w+)\)", group).group(1)
    variables, indexes = tables[name]
    match, rows = table_body(group)
    rows = transform(variables, indexes, rows)
    return group[:match.start()] + write_values(rows) + group[match.end():]


# The slow view takes the setup checks and the outputs' latest times from the budgets, and the fast
# view the hold checks and the outputs' least times. The slowhold view does what the fast view does
# on the slow view, so that the top's hold repair keeps to the budgets at SS as well, where its
# clock tree's early and late arrivals lie further apart.
def budget_view(text, corner, period, uncertainty, delays, mean):
    tables = templates(text)
    clock_start = text.index('pin("clk")')
    clock_end = group_end(text, clock_start)
    insertion, shift = tree_insertion(text[clock_start:clock_end], tables, mean)

    # The clock tree paths move with the mean, so that the top's clock balance reads it too.
    clock_pin = text[clock_start:clock_end]
    for timing in reversed(list(re.finditer(r"timing\(\)", clock_pin))):
        timing_end = group_end(clock_pin, timing.start())
        arc = clock_pin[timing.start():timing_end]
        if not re.search(r"timing_type : (min|max)_clock_tree_path;", arc):
            continue
        for table in reversed(list(re.finditer(r"cell_(rise|fall)\(\w+\)", arc))):
            table_end = group_end(arc, table.start())
            rewritten = rewrite_table(arc[table.start():table_end], tables,
                                      lambda variables, indexes, rows: [[value + shift for value in row] for row in rows])
            arc = arc[:table.start()] + rewritten + arc[table_end:]
        clock_pin = clock_pin[:timing.start()] + arc + clock_pin[timing_end:]
    text = text[:clock_start] + clock_pin + text[clock_end:]
    buses = []
    for match in re.finditer(r'(?<!\w)bus\("([^"]+)"\)', text):
        end = group_end(text, match.start())
        head = text[match.start():text.find("pin(", match.start())]
        buses.append((match.start(), end, re.search(r"direction : (\w+);", head).group(1)))
    pieces = []
    position = 0
    changed = {"setup": 0, "hold": 0, "output": 0}
    for match in re.finditer(r'(?<!\w)pin\("([^"]+)"\)', text):
        if match.start() < position:
            continue
        pin = match.group(1)
        end = group_end(text, match.start())
        body = text[match.start():end]
        own = re.search(r"direction : (\w+);", body)
        outer = [bus_direction for start, stop, bus_direction in buses if start < match.start() < stop]
        if own is None and len(outer) != 1:
            raise ViewError(f"pin {pin} has no direction")
        direction = own.group(1) if own else outer[0]
        if pin == "clk" or direction not in ("input", "output"):
            continue
        new_body = body
        for timing in reversed(list(re.finditer(r"timing\(\)", body))):
            timing_end = group_end(body, timing.start())
            arc = body[timing.start():timing_end]
            kind = re.search(r"timing_type : (\w+);", arc).group(1)
            if direction == "input" and kind == "setup_rising" and corner == "slow":
                budget = port_delay(delays, "input", "max", pin)
                required = lambda slew: period - uncertainty["setup"] - insertion(slew) - budget + SETUP_MARGIN
                tags = ("rise_constraint", "fall_constraint")
                changed["setup"] += 1
            elif direction == "input" and kind == "hold_rising" and corner in ("fast", "slowhold"):
                budget = port_delay(delays, "input", "min", pin)
                required = lambda slew: insertion(slew) + budget - uncertainty["hold"] + HOLD_MARGIN
                tags = ("rise_constraint", "fall_constraint")
                changed["hold"] += 1
            elif direction == "output" and kind == "rising_edge":
                if corner == "slow":
                    budget = port_delay(delays, "output", "max", pin)
                    late = lambda slew: insertion(slew) + period - uncertainty["setup"] - budget + SETUP_MARGIN
                else:
                    budget = port_delay(delays, "output", "min", pin)
                    late = lambda slew: insertion(slew) + uncertainty["hold"] - budget
                tags = ("cell_rise", "cell_fall")
                changed["output"] += 1
            else:
                continue

            def constraint(variables, indexes, rows, required=required):
                if variables.get("1") != "related_pin_transition":
                    raise ViewError(f"input {pin}: unexpected table variables {variables}")
                return [[required(indexes[1][row])] * len(values) for row, values in enumerate(rows)]

            def delay(variables, indexes, rows, late=late if direction == "output" else None):
                # The load's share of the delay stays as the view has it, counted from the lane's own load.
                if variables.get("1") != "input_net_transition" or variables.get("2") != "total_output_net_capacitance":
                    raise ViewError(f"output {pin}: unexpected table variables {variables}")
                return [[value - interpolate(indexes[2], values, LANE_LOAD) + late(indexes[1][row]) for value in values]
                        for row, values in enumerate(rows)]

            for tag in tags:
                for table in reversed(list(re.finditer(tag + r"\(\w+\)", arc))):
                    table_end = group_end(arc, table.start())
                    rewritten = rewrite_table(arc[table.start():table_end], tables,
                                              delay if direction == "output" else constraint)
                    arc = arc[:table.start()] + rewritten + arc[table_end:]
            new_body = new_body[:timing.start()] + arc + new_body[timing_end:]
        pieces.append(text[position:match.start()])
        pieces.append(new_body)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("view")
    parser.add_argument("constraints")
    parser.add_argument("--corner", choices=("slow", "fast", "slowhold"), required=True)
    parser.add_argument("--insertion", required=True, help="the lane's mean register clock arrival, from its view session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        period, uncertainty, delays = lane_constraints(args.constraints)
        fields = open(args.insertion).read().split()
        if len(fields) != 2 or int(fields[1]) < 1:
            raise ViewError(f"{args.insertion}: expected the mean arrival and the register count")
        text = open(args.view).read()
        view, changed = budget_view(text, args.corner, period, uncertainty, delays, float(fields[0]))
    except (ViewError, OSError, KeyError, AttributeError) as error:
        print(f"budget view: {error}")
        return 1
    view = re.sub(r"library\s*\((\w+)\)", r"library (\1_budget)", view, count=1)
    expected = "setup" if args.corner == "slow" else "hold"
    if changed[expected] == 0 or changed["output"] == 0:
        print(f"budget view: no {expected} or output arc changed in {args.view}")
        return 1
    with open(args.out, "w") as out:
        out.write(view)
    print(f"budget view {args.corner}: {changed[expected]} {expected} arcs and {changed['output']} output arcs "
          f"from {args.constraints}, mean clock arrival {float(fields[0]):.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
