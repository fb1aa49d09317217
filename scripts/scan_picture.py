#!/usr/bin/env python3
# Layout picture with the scan chains drawn

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_views_layout import (ReadError, def_components, def_nets, def_pins, def_sections,  # noqa: E402
                                plain, read_cell_directions)
from check_views_layout import trace_scan_chains  # noqa: E402

COLOURS = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2, 0x17becf]


def say(message):
    print(f"scan_picture: {message}", flush=True)


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                macro = None
    return sizes


def placements(statements, sizes, units):
    """Each placed component's master and box in microns."""
    boxes = {}
    for tokens in statements:
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
                x, y = int(tokens[index + 2]) / units, int(tokens[index + 3]) / units
                master = tokens[2]
                width, height = sizes.get(master, (0.0, 0.0))
                if tokens[index + 5] in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes[plain(tokens[1])] = (master, (x, y, x + width, y + height))
                break
    return boxes


def pin_centre(pin, units):
    shapes = pin["shapes"][0]
    x0 = min(shape[1] for shape in shapes)
    y0 = min(shape[2] for shape in shapes)
    x1 = max(shape[3] for shape in shapes)
    y1 = max(shape[4] for shape in shapes)
    return ((x0 + x1) / 2 / units, (y0 + y1) / 2 / units)


def port_groups(names, centres):
    """Ports side by side on the edge, as runs of one bus with a label each."""
    groups = []
    for name in sorted(names, key=lambda name: centres[name][0]):
        bus, index = re.fullmatch(r"(\w+)\[(\d+)\]", name).groups()
        if groups and groups[-1]["bus"] == bus and centres[name][0] - groups[-1]["x"][-1] < 30:
            groups[-1]["x"].append(centres[name][0])
            groups[-1]["indices"].append(int(index))
        else:
            groups.append({"bus": bus, "x": [centres[name][0]], "indices": [int(index)], "y": centres[name][1]})
    for group in groups:
        low, high = min(group["indices"]), max(group["indices"])
        group["label"] = f"{group['bus']}[{low}]" if low == high else f"{group['bus']}[{low}..{high}]"
    return groups


def main():
    parser = argparse.ArgumentParser(description="Draw a DEF's scan chains over its placement.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1600)
    arguments = parser.parse_args()

    # Read the DEF and trace the chains
    try:
        say(f"reading {arguments.def_file}")
        header, sections = def_sections(arguments.def_file)
        components = def_components(sections["COMPONENTS"], arguments.def_file)
        pins = def_pins(sections["PINS"], arguments.def_file)
        nets = def_nets(sections["NETS"], arguments.def_file)
    except (ReadError, OSError, IndexError, ValueError) as error:
        say(f"FAIL, cannot read the DEF: {error}")
        return 1
    units = int(header["units"][0])
    die = [int(value) / units for value in header["die"]]
    sizes = read_sizes(arguments.lef)
    boxes = placements(sections["COMPONENTS"], sizes, units)
    chains = trace_scan_chains(components, pins, nets, read_cell_directions(arguments.lef))
    faults = [f"{chain['start']} {chain['fault']}" for chain in chains if chain["fault"]]
    unplaced = sorted({flop for chain in chains for flop in chain["flops"] if flop not in boxes or boxes[flop][0] not in sizes})
    if not chains or faults or unplaced:
        say(f"FAIL, {len(chains)} chains, faults {faults[:2]}, {len(unplaced)} flip-flops without a place or size")
        return 1

    # Measure each chain from its scan_in pin through the flip-flops to its scan_out pin
    centres = {name: pin_centre(pin, units) for name, pin in pins.items()
               if re.fullmatch(r"scan_(in|out)\[\d+\]", name) and pin["shapes"]}
    for chain in chains:
        points = [centres[chain["start"]]]
        for flop in chain["flops"]:
            x0, y0, x1, y1 = boxes[flop][1]
            points.append(((x0 + x1) / 2, (y0 + y1) / 2))
        points.append(centres[chain["stop"]])
        chain["points"] = points
        chain["wire"] = sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))
        chain["clock"] = ", ".join(sorted(str(clock) for clock in chain["clocks"]))
        say(f"{chain['start']}: {len(chain['flops'])} flip-flops on {chain['clock']}, wire {chain['wire']:.0f} um")
    total = sum(chain["wire"] for chain in chains)
    say(f"{len(chains)} chains, {total:.0f} um of wire")

    # Draw cells, macros, chains and ports
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    names = ["die", "cell", "macro", "text"] + [f"chain{index}" for index in range(len(chains))]
    layers = {name: layout.layer(index, 0) for index, name in enumerate(names)}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    for master, box in boxes.values():
        if master.startswith("RM_"):
            top.shapes(layers["macro"]).insert(db.DBox(*box))
        elif not (master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")):
            top.shapes(layers["cell"]).insert(db.DBox(*box))
    marker = 0.006 * (die[2] - die[0])
    for index, chain in enumerate(chains):
        layer = layers[f"chain{index}"]
        top.shapes(layer).insert(db.DPath([db.DPoint(x, y) for x, y in chain["points"]], 0.0))
        for x, y in (chain["points"][0], chain["points"][-1]):
            top.shapes(layer).insert(db.DBox(x - marker, y - marker, x + marker, y + marker))
    for group in port_groups(list(centres), centres):
        x = sum(group["x"]) / len(group["x"])
        row = 4 if group["bus"] == "scan_in" else 8
        label = db.DText(group["label"], db.DTrans(db.DVector(x, die[1] - row * marker)))
        label.halign = 1
        top.shapes(layers["text"]).insert(label)

    # Legend beside the die: each chain's clock, length and wire
    left = die[2] + 0.04 * (die[2] - die[0])
    step = (die[3] - die[1]) / 14
    for index, chain in enumerate(chains):
        y = die[3] - (index + 1) * step
        top.shapes(layers[f"chain{index}"]).insert(db.DBox(left, y - marker, left + 6 * marker, y + marker))
        label = f"chain {index} ({chain['clock']}): {len(chain['flops'])} flip-flops, {chain['wire'] / 1000:.1f} mm"
        top.shapes(layers["text"]).insert(db.DText(label, db.DTrans(db.DVector(left + 9 * marker, y))))
    label = f"total wire {total / 1000:.1f} mm"
    top.shapes(layers["text"]).insert(db.DText(label, db.DTrans(db.DVector(left, die[3] - (len(chains) + 1.5) * step))))
    right = left + 0.45 * (die[2] - die[0])

    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.clear_layers()
    styles = {"cell": (0xdcdcdc, 0xdcdcdc, 0), "macro": (0x505050, 0x505050, 1), "die": (0x404040, 0x000000, 1),
              "text": (0x000000, 0x000000, 1)}
    for index in range(len(chains)):
        colour = COLOURS[index % len(COLOURS)]
        styles[f"chain{index}"] = (colour, colour, 0)
    for name in ["cell", "macro"] + [f"chain{index}" for index in range(len(chains))] + ["die", "text"]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = names.index(name)
        properties.source_datatype = 0
        frame, fill, hollow = styles[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if name.startswith("chain") else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.max_hier()
    frame = db.DBox(die[0] - 0.02 * (die[2] - die[0]), die[1] - 0.11 * (die[3] - die[1]), right, die[3] + 0.02 * (die[3] - die[1]))
    view.zoom_box(frame)
    height = int(arguments.width * frame.height() / frame.width())
    view.save_image(arguments.image, arguments.width, height)
    say(f"wrote {arguments.image}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
