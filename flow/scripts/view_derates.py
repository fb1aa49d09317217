#!/usr/bin/env python3
# Block derates on the clock-to-output and clock tree arcs of a timing view

import argparse
import re
import sys

# Arcs whose tables the model writer leaves without derates, and the side of each. A clock-to-output
# arc comes as a pair: the group with an sdf_cond holds the earliest path, the other the latest.
EDGE_TYPES = {"rising_edge", "falling_edge"}
TREE_TYPES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
CHECK_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
               "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width", "minimum_period"}
DELAY_TABLES = {"cell_rise": "rise", "cell_fall": "fall"}
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
GROUP_HEAD = re.compile(r"([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


class ViewError(Exception):
    pass


def say(message):
    print(f"view derates: {message}", flush=True)


def skip_to_close(text, position, end):
    """Return the index of the brace that closes the group whose body starts at position."""
    depth = 1
    while position < end:
        character = text[position]
        if text.startswith("/*", position):
            close = text.find("*/", position + 2)
            if close < 0:
                break
            position = close + 2
            continue
        if character == '"':
            close = text.find('"', position + 1)
            if close < 0:
                break
            position = close + 1
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
        position += 1
    raise ViewError("unbalanced braces")


def children(text, start, end):
    """Yield (kind, name, body start, body end) of each group directly inside text[start:end]."""
    position = start
    while True:
        match = GROUP_HEAD.search(text, position, end)
        if match is None:
            return
        close = skip_to_close(text, match.end(), end)
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), close
        position = close + 1


def attributes(text, start, end):
    """Simple attributes of a group, its inner groups left out."""
    own = []
    position = start
    for _, _, body_start, body_end in children(text, start, end):
        own.append(text[position:body_start])
        position = body_end + 1
    own.append(text[position:end])
    return dict(re.findall(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", "".join(own), re.M))


def numbers(text, where):
    found = [float(value) for value in NUMBER.findall(text)]
    if not found:
        raise ViewError(f"{where}: no numbers")
    return found


def read_figures(path):
    factors = {}
    figures = {}
    registers = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}") from None
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "derate" and len(fields) == 3 and fields[1] in ("early", "late"):
                factors[fields[1]] = float(fields[2])
            elif fields[0] == "output" and len(fields) == 6 and fields[3] in ("rise", "fall") \
                    and fields[4] in ("early", "late"):
                figures[(fields[1], fields[2], fields[3], fields[4])] = float(fields[5])
            elif fields[0] == "registers" and len(fields) == 3:
                registers[fields[1]] = int(fields[2])
            else:
                raise ValueError
        except ValueError:
            raise ViewError(f"{path} line {number}: cannot read {line!r}") from None
    if sorted(factors) != ["early", "late"]:
        raise ViewError(f"{path}: no early and late derate")
    if not figures:
        raise ViewError(f"{path}: no output figures")
    if not 0 < factors["early"] <= factors["late"]:
        raise ViewError(f"{path}: early derate {factors['early']} above late derate {factors['late']}")
    return factors, figures, registers


def read_templates(text, start, end):
    templates = {}
    for kind, name, body_start, body_end in children(text, start, end):
        if kind != "lu_table_template":
            continue
        body = text[body_start:body_end]
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        indices = {key: numbers(value, f"template {name} index_{key}")
                   for key, value in re.findall(r"index_(\d)\s*\(([^)]*)\)", body)}
        templates[name] = [(variables[key], indices[key]) for key in sorted(variables)]
    return templates


def look_up(axes, values, slew, load):
    """Interpolate a table of one or two axes at a slew and a total load."""
    weights = []
    for variable, index in axes:
        if variable in SLEW_VARIABLES:
            target = slew
        elif variable in LOAD_VARIABLES:
            target = load
        else:
            raise ViewError(f"unknown table variable {variable}")
        if len(index) == 1:
            weights.append([(0, 1.0)])
            continue
        segment = 0
        while segment < len(index) - 2 and target > index[segment + 1]:
            segment += 1
        fraction = (target - index[segment]) / (index[segment + 1] - index[segment])
        weights.append([(segment, 1.0 - fraction), (segment + 1, fraction)])
    if len(axes) == 1:
        return sum(values[position] * weight for position, weight in weights[0])
    columns = len(axes[1][1])
    return sum(values[row * columns + column] * row_weight * column_weight
               for row, row_weight in weights[0] for column, column_weight in weights[1])


def scaled(text, factor):
    return NUMBER.sub(lambda match: f"{float(match.group(0)) * factor:.5f}".rstrip("0").rstrip("."), text)


def derate_view(model, factors, figures, registers, tolerance):
    library = GROUP_HEAD.search(model)
    if library is None or library.group(1) != "library":
        raise ViewError("no library group")
    library_end = skip_to_close(model, library.end(), len(model))
    templates = read_templates(model, library.end(), library_end)
    cells = [group for group in children(model, library.end(), library_end) if group[0] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{len(cells)} cells, expected one")
    _, _, cell_start, cell_end = cells[0]

    # Collect the pins, bus members included
    pins = []
    for kind, name, body_start, body_end in children(model, cell_start, cell_end):
        if kind == "pin":
            pins.append((name, body_start, body_end))
        elif kind == "bus":
            pins.extend((inner, inner_start, inner_end)
                        for inner_kind, inner, inner_start, inner_end in children(model, body_start, body_end)
                        if inner_kind == "pin")

    edits = []
    counts = {"early": 0, "late": 0}
    tables = {}
    for pin, pin_start, pin_end in pins:
        pin_attributes = attributes(model, pin_start, pin_end)
        pairs = {}
        for kind, _, timing_start, timing_end in children(model, pin_start, pin_end):
            if kind != "timing":
                continue
            timing = attributes(model, timing_start, timing_end)
            timing_type = timing.get("timing_type", "combinational")
            related = timing.get("related_pin", "")
            if timing_type in CHECK_TYPES:
                continue
            if timing_type in EDGE_TYPES:
                side = "early" if "sdf_cond" in timing else "late"
                pairs.setdefault((related, timing_type), []).append(side)
            elif timing_type in TREE_TYPES:
                side = TREE_TYPES[timing_type]
            else:
                raise ViewError(f"pin {pin}: timing type {timing_type}, which this script cannot derate")
            counts[side] += 1
            for table, template, table_start, table_end in children(model, timing_start, timing_end):
                if table not in DELAY_TABLES:
                    continue
                body = model[table_start:table_end]
                values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
                if values is None:
                    raise ViewError(f"pin {pin} {timing_type} {table}: no values")
                where = f"pin {pin} {timing_type} {table}"
                axes = [list(axis) for axis in templates.get(template, [])]
                if template != "scalar" and template not in templates:
                    raise ViewError(f"{where}: unknown template {template}")
                for key, index in re.findall(r"index_(\d)\s*\(([^)]*)\)", body):
                    axes[int(key) - 1][1] = numbers(index, f"{where} index_{key}")
                edits.append((table_start + values.start(1), table_start + values.end(1),
                              scaled(values.group(1), factors[side])))
                if timing_type in EDGE_TYPES:
                    own = pin_attributes.get(f"{DELAY_TABLES[table]}_capacitance", pin_attributes.get("capacitance"))
                    if own is None:
                        raise ViewError(f"pin {pin}: no capacitance")
                    tables[(pin, related, DELAY_TABLES[table], side)] = (
                        axes, [value * factors[side] for value in numbers(values.group(1), where)], float(own))
        for (related, timing_type), sides in pairs.items():
            if sorted(sides) != ["early", "late"]:
                raise ViewError(f"pin {pin}: {timing_type} from {related} has groups {sides}, expected one early "
                                f"(with an sdf_cond) and one late")

    # Compare each derated arc with the session's own path at no external load and an ideal clock edge
    misses = []
    worst = (0.0, "")
    for key, figure in sorted(figures.items()):
        port, source, transition, side = key
        if (port, source, transition, side) not in tables:
            misses.append(f"{port}: no {side} {transition} arc from {source} for the session's path")
            continue
        axes, values, own = tables[(port, source, transition, side)]
        value = look_up(axes, values, 0.0, own)
        difference = value - figure
        if abs(difference) > abs(worst[0]):
            worst = (difference, f"{port} {side} {transition}")
        if abs(difference) > tolerance:
            misses.append(f"{port}: {side} {transition} arc gives {value:.4f} ns, the session's path "
                          f"{figure:.4f} ns ({difference:+.4f})")
    for port, source, transition, side in sorted(tables):
        if (port, source, transition, side) not in figures:
            misses.append(f"{port}: {side} {transition} arc from {source} but no path in the session")
    shared = sorted(port for port, count in registers.items() if count > 1)
    return edits, counts, worst, misses, shared


def main():
    parser = argparse.ArgumentParser(description="Scale the clock-to-output and clock tree arcs of a timing "
                                     "view by the block's early and late derates, and check them against "
                                     "the paths of the session that wrote the view.")
    parser.add_argument("--model", required=True, help="the view as the model writer wrote it")
    parser.add_argument("--figures", required=True, help="derates and output paths of the same session")
    parser.add_argument("--out", required=True, help="the derated view")
    parser.add_argument("--tolerance-ns", type=float, default=0.010,
                        help="largest difference between a derated arc and the session's path")
    arguments = parser.parse_args()
    try:
        factors, figures, registers = read_figures(arguments.figures)
        try:
            model = open(arguments.model).read()
        except OSError as error:
            raise ViewError(f"{arguments.model}: {error.strerror}") from None
        try:
            edits, counts, worst, misses, shared = derate_view(model, factors, figures, registers,
                                                               arguments.tolerance_ns)
        except ViewError as error:
            raise ViewError(f"{arguments.model}: {error}") from None
    except ViewError as error:
        say(f"FAIL: {error}")
        sys.exit(1)
    say(f"{arguments.model}: early {factors['early']} on {counts['early']} groups, "
        f"late {factors['late']} on {counts['late']} groups")
    say(f"{len(registers)} outputs, {len(shared)} launched by several registers"
        + (f" ({', '.join(shared[:5])})" if shared else ""))
    say(f"largest difference from the session's paths {worst[0]:+.4f} ns ({worst[1]}), "
        f"tolerance {arguments.tolerance_ns} ns")
    for line in misses:
        say(f"FAIL: {line}")
    if misses:
        say(f"FAIL: {len(misses)} arcs disagree with the session; {arguments.out} not written")
        sys.exit(1)

    # Write the view with the scaled tables and a note of the scaling
    for start, end, replacement in sorted(edits, reverse=True):
        model = model[:start] + replacement + model[end:]
    head = GROUP_HEAD.search(model).start()
    note = (f"/* Clock-to-output and clock tree arcs carry the block's derates: early {factors['early']} "
            f"(groups with an sdf_cond, min_clock_tree_path), late {factors['late']} (the others); "
            f"scaled by flow/scripts/view_derates.py. */\n")
    with open(arguments.out, "w") as handle:
        handle.write(model[:head] + note + model[head:])
    say(f"wrote {arguments.out}")


if __name__ == "__main__":
    main()
