#!/usr/bin/env python3
"""Draw a placed DEF as a PNG: die, macros, standard cells coloured by group, and pins."""

import argparse
import os
import re
import tempfile

import klayout.db as db
import klayout.lay as lay


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        macro = None
        for line in open(name):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section)
    pins = []
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for block in section.split("\n    - ")[1:]:
            if "SPECIAL" in block.split("\n")[0]:
                continue
            found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if found:
                pins.append((int(found.group(1)), int(found.group(2))))
    return units, die, components, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--group", action="append", default=[],
                        help="REGEX=RRGGBB: colour of the cells whose names match")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units, die, components, pins = read_def(args.def_file)
    groups = [(re.compile(item.split("=")[0]), int(item.split("=")[1], 16)) for item in args.group]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("picture")
    die_layer = layout.layer(1, 0)
    macro_layer = layout.layer(2, 0)
    cell_layers = [layout.layer(10 + index, 0) for index in range(len(groups) + 1)]
    pin_layer = layout.layer(3, 0)

    top.shapes(die_layer).insert(db.Box(*die))
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
        if master.startswith("fakeram") or master == "ofe_tile":
            top.shapes(macro_layer).insert(box)
            continue
        target = len(groups)
        for index, (pattern, _) in enumerate(groups):
            if pattern.search(name.replace("\\", "")):
                target = index
                break
        top.shapes(cell_layers[target]).insert(box)
    pin_size = round(1.0 * units)
    for x, y in pins:
        top.shapes(pin_layer).insert(db.Box(x - pin_size, y - pin_size, x + pin_size, y + pin_size))
    path = os.path.join(tempfile.mkdtemp(), "picture.gds")
    layout.write(path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(path, True)
    view.clear_layers()

    def add(layer, colour, pattern, frame=None):
        node = lay.LayerProperties()
        node.source = f"{layer}/0@1"
        node.fill_color = colour
        node.frame_color = colour if frame is None else frame
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)

    add(1, 0xf4f4f4, 0, 0x000000)
    for index in range(len(groups) + 1):
        add(10 + index, groups[index][1] if index < len(groups) else 0x9fb7d7, 0)
    add(2, 0x505050, 0, 0x202020)
    add(3, 0xd03020, 0)

    view.max_hier()
    margin = (die[2] - die[0]) * 0.02 / units
    view.zoom_box(db.DBox(die[0] / units - margin, die[1] / units - margin,
                          die[2] / units + margin, die[3] / units + margin))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height + int(args.width * 0.04))


if __name__ == "__main__":
    main()
