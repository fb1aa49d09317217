#!/usr/bin/env python3
# Layout picture with the ECO's cells marked

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def say(message):
    print(f"eco_picture: {message}", flush=True)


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


def main():
    parser = argparse.ArgumentParser(description="Draw a routed DEF's cells with the ECO's cells marked.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--marked", required=True, help="regular expression of the instance names to mark")
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    text = open(arguments.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\d+)\s+(\d+)\s*\)\s*\(\s*(\d+)\s+(\d+)\s*\)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    marked = re.compile(arguments.marked)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(["die", "cell", "macro", "new", "mark"])}
    top.shapes(layers["die"]).insert(db.DBox(*die))
    counts = {"cell": 0, "macro": 0, "new": 0}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if place is None or master not in sizes:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        name = name.replace("\\", "")
        if marked.search(name):
            kind = "new"
        elif master.startswith("RM_"):
            kind = "macro"
        elif master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap"):
            continue
        else:
            kind = "cell"
        counts[kind] += 1
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
        if kind == "new":
            top.shapes(layers["mark"]).insert(db.DBox(x - 6, y - 6, x + width + 6, y + height + 6))
    say(f"{counts['cell']} cells, {counts['macro']} macros, {counts['new']} marked")
    if counts["new"] == 0:
        say("FAIL, no instance matches the marked pattern")
        sys.exit(1)

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colours = {"die": (0x404040, 0x000000, 1), "cell": (0x9fb8c8, 0x9fb8c8, 0), "macro": (0x707070, 0x505050, 0),
               "new": (0xe00000, 0xe00000, 0), "mark": (0xe00000, 0xe00000, 1)}
    view.clear_layers()
    for name in ["cell", "macro", "mark", "new", "die"]:
        properties = lay.LayerPropertiesNode()
        properties.source_layer = list(layers).index(name)
        properties.source_datatype = 0
        frame, fill, hollow = colours[name]
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = 1 if hollow else 0
        properties.width = 2 if name == "mark" else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_box(db.DBox(*die))
    height = int(arguments.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(arguments.image, arguments.width, height)
    say(f"wrote {arguments.image}")


if __name__ == "__main__":
    main()
