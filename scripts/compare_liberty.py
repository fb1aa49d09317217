#!/usr/bin/env python3
# Timing arcs that moved between two Liberty views of the block

import argparse
import fnmatch
import re
import sys


def say(message):
    print(f"compare_liberty: {message}", flush=True)


def groups(text, start):
    """Yield (head, body) of each brace group directly inside text[start:]."""
    position = start
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    while True:
        match = pattern.search(text, position)
        if match is None:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index), text.find("}", index)
            if brace[1] < 0:
                raise ValueError("unbalanced braces")
            if 0 <= brace[0] < brace[1]:
                depth += 1
                index = brace[0] + 1
            else:
                depth -= 1
                index = brace[1] + 1
        yield match.group(1), match.group(2).strip().strip('"'), text[match.end():index - 1]
        position = index


def arcs(path):
    text = open(path).read()
    cell = next(body for kind, name, body in groups(text, text.index("{") + 1) if kind == "cell")
    found = {}
    pins = []
    for kind, name, body in groups(cell, 0):
        if kind == "pin":
            pins.append((name, body))
        elif kind == "bus":
            pins.extend((inner_name, inner) for inner_kind, inner_name, inner in groups(body, 0) if inner_kind == "pin")
    for pin, body in pins:
        for index, (inner, _, timing) in enumerate(group for group in groups(body, 0) if group[0] == "timing"):
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind_of = re.search(r"timing_type\s*:\s*(\w+)", timing)
            key = (pin, related.group(1) if related else "", kind_of.group(1) if kind_of else "combinational")
            for table, _, values in groups(timing, 0):
                if table not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                    continue
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                                 " ".join(re.findall(r'"([^"]*)"', values)))]
                found.setdefault(key, {}).setdefault(table, []).append(numbers)
    return found


# Port groups and clocks of the multi-view tables
PORT_GROUPS = [
    ("symbol input", ["sym_*"]),
    ("decision output", ["dec_*"]),
    ("control port", ["s_axi_*", "irq"]),
    ("scan", ["scan_*"]),
    ("clocks and resets", ["core_clk", "ctl_clk", "core_rst_n", "ctl_rst_n"]),
]
CLOCKS = ["core_clk", "ctl_clk"]

# Timing types by figure; recovery and removal count as setup and hold
FIGURES = {
    "rising_edge": "clock to output", "falling_edge": "clock to output",
    "setup_rising": "setup", "setup_falling": "setup",
    "recovery_rising": "setup", "recovery_falling": "setup",
    "hold_rising": "hold", "hold_falling": "hold",
    "removal_rising": "hold", "removal_falling": "hold",
    "combinational": "combinational delay",
    "minimum_period": "minimum period",
    "min_pulse_width": "minimum pulse width",
    "max_clock_tree_path": "clock tree latency, late",
    "min_clock_tree_path": "clock tree latency, early",
}
SLEW_VARIABLES = {"input_net_transition", "related_pin_transition", "constrained_pin_transition"}
LOAD_VARIABLES = {"total_output_net_capacitance"}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


class ViewError(Exception):
    pass


def numbers_in(text, where):
    values = []
    for field in re.findall(r'"([^"]*)"', text):
        for item in field.split(","):
            try:
                values.append(float(item))
            except ValueError:
                raise ViewError(f"{where}: cannot read number {item.strip()!r}") from None
    if not values:
        raise ViewError(f"{where}: no numbers")
    return values


def indices_in(body, where):
    return {int(number): numbers_in(values, f"{where} index_{number}")
            for number, values in re.findall(r"index_(\d)\s*\(([^)]*)\)", body)}


def templates_of(library, path):
    found = {}
    for kind, name, body in groups(library, 0):
        if kind != "lu_table_template":
            continue
        variables = {int(number): variable for number, variable in re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body)}
        indices = indices_in(body, f"{path} template {name}")
        if sorted(variables) != sorted(indices):
            raise ViewError(f"{path} template {name}: variables {sorted(variables)} but indices {sorted(indices)}")
        for variable in variables.values():
            if variable not in SLEW_VARIABLES | LOAD_VARIABLES:
                raise ViewError(f"{path} template {name}: unknown variable {variable}")
        found[name] = [[variables[number], indices[number]] for number in sorted(variables)]
    return found


def read_table(template, body, templates, where):
    if template == "scalar":
        axes = []
    elif template in templates:
        axes = [[variable, list(index)] for variable, index in templates[template]]
    else:
        raise ViewError(f"{where}: unknown template {template}")

    # Apply the table's own indices over the template's
    for number, index in indices_in(body, where).items():
        if not 1 <= number <= len(axes):
            raise ViewError(f"{where}: index_{number} without a variable")
        axes[number - 1][1] = index

    for variable, index in axes:
        if any(later <= earlier for earlier, later in zip(index, index[1:])):
            raise ViewError(f"{where}: {variable} index not ascending")
    match = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
    if match is None:
        raise ViewError(f"{where}: no values")
    values = numbers_in(match.group(1), where)
    size = 1
    for _, index in axes:
        size *= len(index)
    if len(values) != size:
        raise ViewError(f"{where}: {len(values)} values for a table of {size}")
    return axes, values


def look_up(table, point):
    """Interpolate a table at point, a (slew, external load) pair; None takes each axis's first index."""
    axes, values, own_load = table
    weights = []
    for variable, index in axes:
        if variable in SLEW_VARIABLES:
            target = point[0]
        else:
            target = None if point[1] is None else own_load + point[1]
        if target is None or len(index) == 1:
            weights.append([(0, 1.0)])
            continue
        segment = 0
        while segment < len(index) - 2 and target > index[segment + 1]:
            segment += 1
        fraction = (target - index[segment]) / (index[segment + 1] - index[segment])
        weights.append([(segment, 1.0 - fraction), (segment + 1, fraction)])
    if not axes:
        return values[0]
    if len(axes) == 1:
        return sum(values[position] * weight for position, weight in weights[0])
    columns = len(axes[1][1])
    return sum(values[row * columns + column] * row_weight * column_weight
               for row, row_weight in weights[0] for column, column_weight in weights[1])


def read_view(path):
    """Return the pins and the arcs of a view; arcs map (pin, related pin, type) to tables."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ViewError(f"{path}: {error.strerror}") from None
    start = re.match(r"\s*(?:/\*.*?\*/\s*)*library\s*\([^)]*\)\s*\{", text, re.S)
    if start is None:
        raise ViewError(f"{path}: no library group")
    try:
        library = next(body for kind, _, body in groups(text, start.start()) if kind == "library")
        templates = templates_of(library, path)
        cells = [(name, body) for kind, name, body in groups(library, 0) if kind == "cell"]
    except (StopIteration, ValueError) as error:
        raise ViewError(f"{path}: cannot read the library ({error})") from None
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, expected one")

    # Collect the pins, bus members included
    pins = []
    for kind, name, body in groups(cells[0][1], 0):
        if kind == "pin":
            pins.append((name, body))
        elif kind == "bus":
            members = list(groups(body, 0))
            if any(inner_kind == "timing" for inner_kind, _, _ in members):
                raise ViewError(f"{path}: bus {name} has timing of its own, which this script does not read")
            pins.extend((inner_name, inner) for inner_kind, inner_name, inner in members if inner_kind == "pin")

    arcs_found = {}
    for pin, body in pins:
        for kind, _, timing in groups(body, 0):
            if kind != "timing":
                continue
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            timing_type = re.search(r"timing_type\s*:\s*(\w+)", timing)
            timing_type = timing_type.group(1) if timing_type else "combinational"
            if timing_type not in FIGURES:
                raise ViewError(f"{path} pin {pin}: unknown timing type {timing_type}")
            key = (pin, related.group(1) if related else pin, timing_type)
            tables = [read_table(template, table_body, templates, f"{path} pin {pin} {timing_type} {table}")
                      for table, template, table_body in groups(timing, 0) if table in TABLES]

            # Add the pin's own capacitance to the external load, as a chip-level timer does
            own_load = re.search(r"^\s*capacitance\s*:\s*([-\d.eE+]+)\s*;", body, re.M)
            if any(variable in LOAD_VARIABLES for axes, _ in tables for variable, _ in axes) and own_load is None:
                raise ViewError(f"{path} pin {pin}: load-dependent table but no pin capacitance")
            own_load = float(own_load.group(1)) if own_load else 0.0
            tables = [(axes, values, own_load) for axes, values in tables]
            if not tables:
                raise ViewError(f"{path} pin {pin} {timing_type}: no delay or constraint table")
            arcs_found.setdefault(key, []).extend(tables)
    return [pin for pin, _ in pins], arcs_found


def figure_value(tables, figure, point):
    """Worst value of one arc at a point: the smallest for early figures, the largest otherwise.

    Parallel groups of one clock-to-output arc are read as a timer reads them: the larger for max
    and the smaller for min analysis."""
    values = [look_up(table, point) for table in tables]
    return min(values) if figure.endswith("early") else max(values)


def arc_figures(key, tables):
    """Yield (figure, tables) of an arc; clock-to-output gives a late and an early figure."""
    figure = FIGURES[key[2]]
    if figure == "clock to output":
        yield "clock to output, late", tables
        yield "clock to output, early", tables
    else:
        yield figure, tables


def group_of(pin):
    base = pin.split("[")[0]
    names = [name for name, patterns in PORT_GROUPS if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
    return names


def formatted(value):
    return "none" if value is None else f"{value:.3f}"


def change(first, last):
    if first is None or last is None:
        return ""
    difference = last - first
    return "0.000" if abs(difference) < 0.0005 else f"{difference:+.3f}"


def text_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    numeric = [all(re.fullmatch(r"[-+]?\d+\.\d+|none|", str(row[column])) for row in rows)
               for column in range(len(header))]
    lines = [title]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) if numeric[column] else str(cell).ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))))
    return "\n".join(line.rstrip() for line in lines) + "\n"


def rst_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def compare_views(arguments):
    views = []
    for entry in arguments.view:
        label, separator, path = entry.partition("=")
        if not separator or not label or not path:
            raise ViewError(f"--view {entry}: expected LABEL=PATH")
        if label in [view[0] for view in views]:
            raise ViewError(f"--view {entry}: label {label} given twice")
        views.append((label, path))
    if len(views) < 2:
        raise ViewError("give at least two views")

    # Read every view
    pins = {}
    arcs_of = {}
    for label, path in views:
        pins[label], arcs_of[label] = read_view(path)
        if not arcs_of[label]:
            raise ViewError(f"{path}: no timing arcs")
        say(f"{label}: {path}: {len(pins[label])} pins, {len(arcs_of[label])} arcs")
        for pin in pins[label]:
            names = group_of(pin)
            if len(names) != 1:
                raise ViewError(f"{path}: pin {pin} falls in {len(names)} port groups, expected one")
        for name, _ in PORT_GROUPS:
            if not any(group_of(pin) == [name] for pin in pins[label]):
                raise ViewError(f"{path}: port group {name} has no pins")

        # Refuse a view whose pins differ from the first view's, since its missing arcs would go unlisted
        missing = sorted(set(pins[views[0][0]]) - set(pins[label]))
        extra = sorted(set(pins[label]) - set(pins[views[0][0]]))
        if missing or extra:
            raise ViewError(f"{path}: {len(missing)} pins of {views[0][1]} missing ({' '.join(missing[:5])}), "
                            f"{len(extra)} pins added ({' '.join(extra[:5])})")

    labels = [label for label, _ in views]
    first, last = labels[0], labels[-1]
    points = [("smallest", (None, None)), ("reference", (arguments.slew_ns, arguments.load_pf))]
    output = []
    rst = []
    output.append(f"Views: {', '.join(f'{label}={path}' for label, path in views)}\n"
                  f"Points: smallest is the first index of every table axis; reference is "
                  f"{arguments.slew_ns} ns transition on clock and data pins and {arguments.load_pf} pF "
                  f"external load on top of the pin's own capacitance.\n"
                  f"Worst is the largest value, except for early figures, where it is the smallest.\n")

    def worst_in_group(name, figure, point):
        """The worst value of a figure over a port group in each view, with its pin."""
        worst = {}
        for label in labels:
            for key, tables in arcs_of[label].items():
                if group_of(key[0]) != [name] or key[0] in CLOCKS:
                    continue
                for arc_figure, figure_tables in arc_figures(key, tables):
                    if arc_figure != figure:
                        continue
                    value = figure_value(figure_tables, figure, point)
                    better = label in worst and (value >= worst[label][0] if figure.endswith("early")
                                                 else value <= worst[label][0])
                    if not better:
                        worst[label] = (value, key[0])
        return worst

    # Tabulate the figures that a chip's hold check reads, group by group
    header = ["port group", "figure"] + labels + [f"{last} - {first}", f"worst pin in {last}"]
    rows = []
    for name, _ in PORT_GROUPS:
        for figure in ("clock to output, late", "clock to output, early", "hold"):
            worst = worst_in_group(name, figure, points[0][1])
            if not worst:
                continue
            values = [worst[label][0] if label in worst else None for label in labels]
            rows.append([name, figure] + [formatted(value) for value in values]
                        + [change(values[0], values[-1]), worst[last][1] if last in worst else ""])
    title = "clock to output, early and late, and worst hold by port group, at the smallest index"
    output.append(text_table(title, header, rows))
    rst.append(rst_table(title, header, rows))

    # Tabulate the worst figure of each port group
    header = ["figure", "point"] + labels + [f"{last} - {first}", f"worst pin in {last}"]
    order = list(FIGURES.values())
    order[order.index("clock to output")] = "clock to output, late"
    order.insert(order.index("clock to output, late") + 1, "clock to output, early")
    for name, patterns in PORT_GROUPS:
        figures = []
        for label in labels:
            for key, tables in arcs_of[label].items():
                if group_of(key[0]) != [name] or key[0] in CLOCKS:
                    continue
                for figure, _ in arc_figures(key, tables):
                    if figure not in figures:
                        figures.append(figure)
        figures.sort(key=order.index)
        rows = []
        for figure in figures:
            for point_name, point in points:
                worst = worst_in_group(name, figure, point)
                values = [worst[label][0] if label in worst else None for label in labels]
                rows.append([figure, point_name] + [formatted(value) for value in values]
                            + [change(values[0], values[-1]), worst[last][1] if last in worst else ""])
        title = f"{name} ({' '.join(patterns)})"
        if not rows:
            rows.append(["no timing arcs", ""] + [""] * (len(labels) + 2))
        output.append(text_table(title, header, rows))
        rst.append(rst_table(title, header, rows))

    # Tabulate the clocks' own figures
    header = ["clock", "figure", "point"] + labels + [f"{last} - {first}"]
    rows = []
    for clock in CLOCKS:
        for timing_type in ("minimum_period", "min_pulse_width", "max_clock_tree_path", "min_clock_tree_path"):
            figure = FIGURES[timing_type]
            for point_name, point in points[:1] if timing_type == "minimum_period" else points:
                values = []
                for label in labels:
                    tables = [table for key, arc_tables in arcs_of[label].items()
                              if key[0] == clock and key[2] == timing_type for table in arc_tables]
                    values.append(figure_value(tables, figure, point) if tables else None)
                rows.append([clock, figure, "any" if timing_type == "minimum_period" else point_name]
                            + [formatted(value) for value in values] + [change(values[0], values[-1])])
    output.append(text_table("clocks", header, rows))
    rst.append(rst_table("clocks", header, rows))

    # List the arcs of the last view that are worse than in the first
    worse = []
    for key in sorted(set(arcs_of[first]) & set(arcs_of[last])):
        for figure, _ in arc_figures(key, arcs_of[first][key]):
            if figure.startswith("clock tree latency"):
                continue
            before = [figure_value(arcs_of[first][key], figure, point) for _, point in points]
            after = [figure_value(arcs_of[last][key], figure, point) for _, point in points]
            sign = -1.0 if figure.endswith("early") else 1.0
            loss = max(sign * (new - old) for old, new in zip(before, after))
            if loss > arguments.worse_ns:
                worse.append((loss, key, figure, before, after))
    worse.sort(key=lambda item: (-item[0], item[1]))
    header = ["pin", "related pin", "type", "figure",
              f"{first} smallest", f"{last} smallest", f"{first} reference", f"{last} reference", "worse by"]
    rows = [[pin, related, timing_type, figure, formatted(before[0]), formatted(after[0]), formatted(before[1]), formatted(after[1]),
             f"{loss:.3f}"]
            for loss, (pin, related, timing_type), figure, before, after in worse]
    title = f"arcs of {last} worse than {first} by more than {arguments.worse_ns} ns"
    if not rows:
        rows.append(["none", "", "", "", "", "", "", "", ""])
    output.append(text_table(title, header, rows))
    rst.append(rst_table(title, header, rows))

    # List the arcs that only one of the two views has
    only = [(f"only in {first}" if key in arcs_of[first] else f"only in {last}",) + key
            for key in sorted(set(arcs_of[first]) ^ set(arcs_of[last]))]
    if only:
        output.append(text_table(f"arcs in one of {first} and {last} only", ["view", "pin", "related pin", "type"],
                                 [list(row) for row in only]))
        rst.append(rst_table(f"arcs in one of {first} and {last} only", ["view", "pin", "related pin", "type"],
                             [list(row) for row in only]))

    print("\n".join(output), end="", flush=True)
    if arguments.rst:
        with open(arguments.rst, "w") as handle:
            handle.write(f".. Generated by scripts/compare_liberty.py from "
                         f"{', '.join(f'{label}={path}' for label, path in views)}; "
                         f"reference point {arguments.slew_ns} ns, {arguments.load_pf} pF external load.\n\n")
            handle.write("\n".join(rst))
        say(f"wrote {arguments.rst}")
    say(f"{len(worse)} arcs of {last} worse than {first} by more than {arguments.worse_ns} ns, "
        f"{len(only)} arcs in one view only")

    # Fail on an arc that one view lacks, which no figure above compares
    partial = sorted(key for key in set().union(*arcs_of.values()) if not all(key in arcs for arcs in arcs_of.values()))
    if partial:
        raise ViewError(f"{len(partial)} arcs missing from at least one view, first {partial[0]}")


def main():
    parser = argparse.ArgumentParser(description="Compare the timing arcs of two Liberty views of one block, "
                                     "or tabulate several views by port group.")
    parser.add_argument("before", nargs="?")
    parser.add_argument("after", nargs="?")
    parser.add_argument("--threshold-ns", type=float, default=0.001, help="smallest change reported")
    parser.add_argument("--view", action="append", metavar="LABEL=PATH",
                        help="a labelled view for the port group tables, oldest first")
    parser.add_argument("--worse-ns", type=float, default=0.05,
                        help="list the arcs of the last view that are worse than the first by more than this")
    parser.add_argument("--slew-ns", type=float, default=0.174, help="transition of the reference point")
    parser.add_argument("--load-pf", type=float, default=0.020,
                        help="external output load of the reference point, added to the pin's own capacitance")
    parser.add_argument("--rst", metavar="FILE", help="also write the tables as reStructuredText")
    arguments = parser.parse_args()
    if arguments.view:
        if arguments.before or arguments.after:
            parser.error("give either two files or --view options")
        try:
            compare_views(arguments)
        except (ViewError, ValueError) as error:
            say(f"FAIL: {error}")
            sys.exit(1)
        return
    if not arguments.after:
        parser.error("give two files or --view options")
    compare_pair(arguments)


def compare_pair(arguments):
    before = arcs(arguments.before)
    after = arcs(arguments.after)
    say(f"{arguments.before}: {len(before)} arcs; {arguments.after}: {len(after)} arcs")
    problems = 0
    for key in sorted(set(before) ^ set(after)):
        print(f"only in {'before' if key in before else 'after'}: {key[0]} from {key[1]} ({key[2]})")
        problems += 1
    moved = []
    for key in sorted(set(before) & set(after)):
        largest = 0.0
        for table in set(before[key]) | set(after[key]):
            old = before[key].get(table, [])
            new = after[key].get(table, [])
            if [len(values) for values in old] != [len(values) for values in new]:
                print(f"table shape changed: {key[0]} from {key[1]} ({key[2]}) {table}")
                problems += 1
                continue
            for old_values, new_values in zip(old, new):
                for a, b in zip(old_values, new_values):
                    if abs(b - a) > abs(largest):
                        largest = b - a
        if abs(largest) >= arguments.threshold_ns:
            moved.append((key, largest))
    print(f"{'pin':<24} {'related':<10} {'type':<16} {'largest change ns':>18}")
    for (pin, related, kind), change in moved:
        print(f"{pin:<24} {related:<10} {kind:<16} {change:>+18.4f}")
    say(f"{len(moved)} of {len(set(before) & set(after))} arcs moved by {arguments.threshold_ns} ns or more, "
        f"{problems} arcs added, removed or reshaped")


if __name__ == "__main__":
    main()
