#!/usr/bin/env python3
# Merged and derated timing view

import argparse
import re
import sys

CHECKS = {"setup": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
          "hold": ("hold_rising", "hold_falling", "removal_rising", "removal_falling")}
CONSTRAINTS = {"rise_constraint": "rise", "fall_constraint": "fall"}
TOLERANCE_NS = 0.0005
# Delay arcs of a registered block depend on the clock's slew alone, so the
# views at other data slews must agree with the first one within this.
DATA_SLEW_TOLERANCE_NS = 0.002

PIN = re.compile(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', re.S)
ARC = re.compile(r"\n      timing\(\) \{\n(.*?)\n      \}", re.S)
TABLE = re.compile(r"\n        (\w+)\((\w+)\) \{\n(.*?)\n        \}", re.S)


def fail(message):
    print(f"view liberty: ERROR {message}", flush=True)
    sys.exit(2)


def read_offsets(path):
    offsets = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9:
                fail(f"unparsed line in {path}: {line.strip()}")
            name, side, edge, _, clock_slew, data_slew, _, _, offset = fields
            value = float(offset)
            # A derate can only lower a slack, so a negative offset means a
            # path that the two timings did not share.
            if value < -TOLERANCE_NS:
                fail(f"{name} {side} {edge} gains {-value:.4f} ns from the derates in {path}")
            offsets[(name, side, edge, clock_slew, data_slew)] = max(value, 0.0)
    if not offsets:
        fail(f"no offset in {path}")
    return offsets


def read_driver_errors(loads_path, pins_path):
    # How much later each pin's driver reads into the view's lumped pin than
    # into the block's own net, over the net's loads: {(port, edge, side): (least, most)}.
    pins = {}
    with open(pins_path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                fail(f"unparsed line in {pins_path}: {line.strip()}")
            pins[tuple(fields[:3])] = float(fields[3])
    errors = {}
    with open(loads_path) as stream:
        for line in stream:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"unparsed line in {loads_path}: {line.strip()}")
            port, _, edge, side, wire, driven = fields
            key = (port, edge, side)
            if key not in pins:
                fail(f"{port} has no pin arrival in {pins_path}")
            error = pins[key] + float(wire) - float(driven)
            least, most = errors.get(key, (error, error))
            errors[key] = (min(least, error), max(most, error))
    if not errors:
        fail(f"no load in {loads_path}")
    return errors


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def read_model(path):
    # Each pin's arcs in order, each with its type and tables.
    text = open(path).read()
    pins = {}
    for pin in PIN.finditer(text):
        arcs = []
        for arc in ARC.finditer(pin.group(2)):
            kind = re.search(r"timing_type : (\w+);", arc.group(1))
            related = re.search(r'related_pin : "([^"]+)";', arc.group(1))
            if kind is None:
                fail(f"an arc of {pin.group(1)} has no timing_type in {path}")
            tables = {}
            for table in TABLE.finditer("\n" + arc.group(1)):
                values = re.search(r'values\(([^)]*)\)', table.group(3))
                if values is None:
                    fail(f"a {table.group(1)} of {pin.group(1)} has no values in {path}")
                tables[table.group(1)] = (table.group(2), numbers(values.group(1)))
            arcs.append((kind.group(1), related.group(1) if related else "", tables))
        pins[pin.group(1)] = arcs
    if not pins:
        fail(f"no pin in {path}")
    return text, pins


def row(values):
    return ", ".join(f"{value:.5f}" for value in values)


def table_text(name, template, indices, rows):
    lines = [f"        {name}({template}) {{"]
    for number, index in enumerate(indices, 1):
        lines.append(f'          index_{number}("{row(index)}");')
    body = ", \\\n                 ".join(f'"{row(values)}"' for values in rows)
    lines += [f"          values({body});", "        }"]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--offsets", required=True, help="offsets written by write_derate_offsets")
    parser.add_argument("--output", required=True)
    parser.add_argument("--loads", help="arrivals at the loads of each input, from write_load_arrivals")
    parser.add_argument("--pins", help="arrivals at the view's pins behind the same driver, from write_pin_arrivals")
    parser.add_argument("models", nargs="+", help="CLOCK_SLEW DATA_SLEW LIBERTY ..., or one LIBERTY")
    args = parser.parse_args()
    offsets = read_offsets(args.offsets)
    errors = read_driver_errors(args.loads, args.pins) if args.loads and args.pins else {}
    if bool(args.loads) != bool(args.pins):
        fail("give both --loads and --pins, or neither")

    def driver_error(pin, edge, side, bound):
        # A pin without an entry (a clock of a tile, a pin held constant) is
        # left as it is.
        if not errors:
            return 0.0
        if (pin, edge, side) not in errors:
            fail(f"no driver error for {pin} {edge} {side}")
        return errors[(pin, edge, side)][0 if bound == "least" else 1]

    # read the views and their slews
    if len(args.models) == 1:
        grid = {("-", "-"): args.models[0]}
    elif len(args.models) % 3 == 0:
        grid = {(args.models[index], args.models[index + 1]): args.models[index + 2]
                for index in range(0, len(args.models), 3)}
    else:
        fail("give one view, or a clock slew, a data slew and a view for each")
    clock_slews = sorted({key[0] for key in grid}, key=lambda value: float(value) if value != "-" else 0.0)
    data_slews = sorted({key[1] for key in grid}, key=lambda value: float(value) if value != "-" else 0.0)
    if len(grid) != len(clock_slews) * len(data_slews):
        fail(f"{len(grid)} views do not fill a grid of {len(clock_slews)} clock and {len(data_slews)} data slews")
    first = (clock_slews[0], data_slews[0])
    base_text, base_pins = read_model(grid[first])
    models = {key: read_model(path)[1] for key, path in grid.items()}
    for key, pins in models.items():
        shape = {name: [(kind, related, sorted(tables)) for kind, related, tables in arcs] for name, arcs in pins.items()}
        if shape != {name: [(kind, related, sorted(tables)) for kind, related, tables in arcs]
                     for name, arcs in base_pins.items()}:
            fail(f"the view at clock slew {key[0]} and data slew {key[1]} has other pins or arcs than {grid[first]}")
    tabled = len(grid) > 1

    # rewrite every table of every arc
    used = set()
    nonlocal_shifts = []
    shifted = 0
    spread = (0.0, "")
    templates = {}

    def new_arc(name, index, arc_text):
        nonlocal shifted, spread
        kind, related, tables = base_pins[name][index]
        side = next((side for side, kinds in CHECKS.items() if kind in kinds), None)

        # correct for the lumped pin the chip sees
        # A later clock at the pin gives a check more margin than the block
        # has and an output a later arrival, a later data pin the reverse.
        # Each bound is taken on the side that keeps the view from being
        # optimistic at any of the net's loads.
        correction = {}
        if errors and side == "setup":
            for edge in ("rise", "fall"):
                correction[edge] = driver_error(related, "rise", "max", "most") - driver_error(name, edge, "max", "least")
        elif errors and side == "hold":
            for edge in ("rise", "fall"):
                correction[edge] = driver_error(name, edge, "min", "most") - driver_error(related, "rise", "min", "least")
        elif errors and kind in ("rising_edge", "falling_edge"):
            shift = -max(driver_error(related, "rise", "max", "most"), driver_error(related, "rise", "min", "most"))
            correction = {"rise": shift, "fall": shift}

        def new_table(match):
            nonlocal shifted, spread
            table, template = match.group(1), match.group(2)
            if side is not None and table in CONSTRAINTS:
                edge = CONSTRAINTS[table]
                rows = []
                for data_slew in data_slews:
                    values = []
                    for clock_slew in clock_slews:
                        key = (name, side, edge, clock_slew, data_slew)
                        if key not in offsets:
                            fail(f"{name} has a {kind} arc for the {edge} edge but no offset at clock slew "
                                 f"{clock_slew} and data slew {data_slew} in {args.offsets}")
                        used.add(key)
                        model_values = models[(clock_slew, data_slew)][name][index][2][table][1]
                        if len(model_values) != 1:
                            fail(f"the {kind} {table} of {name} is not one number")
                        values.append(model_values[0] + offsets[key] + correction.get(edge, 0.0))
                    rows.append(values)
                shifted += 1
                if not tabled:
                    return "\n" + table_text(table, "scalar", [], rows)
                templates["check_template"] = ("constrained_pin_transition", "related_pin_transition")
                return "\n" + table_text(table, "check_template",
                                         [[float(value) for value in data_slews], [float(value) for value in clock_slews]], rows)
            if not tabled:
                if table in ("cell_rise", "cell_fall") and correction:
                    nonlocal_shifts.append(correction["rise"])
                    return re.sub(r'values\(([^)]*)\)', lambda values: "values(" + ", ".join(
                        '"' + row([value + correction["rise"] for value in numbers(group)]) + '"'
                        for group in re.findall(r'"([^"]*)"', values.group(1))) + ")", match.group(0))
                return match.group(0)

            # take delays and slews from each clock slew's views
            base_template, base_values = tables[table]
            rows = []
            for clock_slew in clock_slews:
                values = models[(clock_slew, data_slews[0])][name][index][2][table][1]
                for data_slew in data_slews[1:]:
                    other = models[(clock_slew, data_slew)][name][index][2][table][1]
                    difference = max(abs(a - b) for a, b in zip(values, other))
                    if difference > spread[0]:
                        spread = (difference, f"{name} {kind} {table}")
                rows.append(values)
            if spread[0] > DATA_SLEW_TOLERANCE_NS:
                fail(f"{spread[1]} changes by {spread[0] * 1000:.1f} ps with the data slew")
            if base_template == "scalar":
                templates["clock_template"] = ("input_net_transition",)
                return "\n" + table_text(table, "clock_template", [[float(value) for value in clock_slews]],
                                         [[values[0] for values in rows]])
            index_text = re.search(r'index_1\("([^"]*)"\)', match.group(3))
            if index_text is None:
                fail(f"the {table} of {name} has no index")
            loads = numbers(index_text.group(1))
            template_name = f"delay_{base_template}"
            templates[template_name] = ("input_net_transition", "total_output_net_capacitance", loads)
            return "\n" + table_text(table, template_name, [[float(value) for value in clock_slews], loads], rows)

        return TABLE.sub(new_table, arc_text)

    pieces = []
    position = 0
    for pin in PIN.finditer(base_text):
        name, body = pin.group(1), pin.group(2)
        parts = []
        cursor = 0
        for index, arc in enumerate(ARC.finditer(body)):
            parts.append(body[cursor:arc.start(1)] + new_arc(name, index, "\n" + arc.group(1))[1:])
            cursor = arc.end(1)
        parts.append(body[cursor:])
        pieces.append(base_text[position:pin.start(2)] + "".join(parts))
        position = pin.end(2)
    pieces.append(base_text[position:])
    result = "".join(pieces)

    # declare the new templates after the first one
    declarations = []
    for template, variables in sorted(templates.items()):
        lines = [f"  lu_table_template({template}) {{"]
        names = [value for value in variables if isinstance(value, str)]
        for number, variable in enumerate(names, 1):
            lines.append(f"    variable_{number} : {variable};")
        indices = {"check_template": [data_slews, clock_slews], "clock_template": [clock_slews]}.get(
            template, [clock_slews, variables[2] if len(variables) > 2 else []])
        for number, index in enumerate(indices, 1):
            lines.append(f'    index_{number}("{row([float(value) for value in index])}");')
        lines.append("  }")
        declarations.append("\n".join(lines))
    if declarations:
        anchor = re.search(r"\n  lu_table_template\(\w+\) \{.*?\n  \}", result, re.S)
        if anchor is None:
            fail(f"no table template in {grid[first]}")
        result = result[:anchor.end()] + "\n" + "\n".join(declarations) + result[anchor.end():]

    # An offset without an arc is only noted: the timing of an asynchronous
    # input drops its hold check, which the view then does not hold.
    unused = sorted({key[:3] for key in set(offsets) - used} - {key[:3] for key in used})
    if unused:
        print(f"view liberty: {len(unused)} offsets without a check arc: "
              f"{', '.join(' '.join(key) for key in unused[:6])}", flush=True)
    result = re.sub(r'comment\s*: "[^"]*";',
                    'comment : "check arcs carry the block\'s own derates; written by scripts/view_liberty.py";',
                    result, count=1)
    with open(args.output, "w") as stream:
        stream.write(result)
    if errors:
        largest_error = max(errors.items(), key=lambda item: abs(item[1][1]))
        print(f"view liberty: driver errors of {len(errors)} pin edges, largest {largest_error[1][1] * 1000:.1f} ps at "
              f"{' '.join(largest_error[0])}, {len(nonlocal_shifts)} delay tables moved by "
              f"{min(nonlocal_shifts, default=0) * 1000:.1f} to {max(nonlocal_shifts, default=0) * 1000:.1f} ps", flush=True)
    largest = max(offsets.items(), key=lambda item: item[1])
    print(f"view liberty: {len(grid)} views merged, {shifted} check tables derated, largest offset "
          f"{largest[1] * 1000:.1f} ps at {' '.join(largest[0][:3])}, delay spread over data slews "
          f"{spread[0] * 1000:.1f} ps, wrote {args.output}", flush=True)


if __name__ == "__main__":
    main()
