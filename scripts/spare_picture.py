#!/usr/bin/env python3
"""Picture of the spare cells' places on a layout.

usage: spare_picture.py DEF LEF... --out PNG

Draws the die, the SRAMs, the logic cells in grey and the spare cells by
kind of group (register red, arithmetic blue, generic green; a spare that a
change has used in black), with KLayout's Python module. Fails on a layout
without spare cells.
"""

import argparse
import os
import re
import sys
import tempfile

import klayout.db as kdb
import klayout.lay as klay

KINDS = {"register": (10, 0xd62728), "arithmetic": (11, 0x1f77b4), "generic": (12, 0x2ca02c)}
FRAME = (1, 0x000000)
SRAM = (2, 0xc8c8c8)
LOGIC = (3, 0xe4e4e4)
USED = (13, 0x000000)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("defin")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used", help="file of spare instance names that a change has used")
    arguments = parser.parse_args()
    sizes = read_sizes(arguments.lef)
    text = open(arguments.defin).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    used = set()
    if arguments.used:
        used = {line.strip() for line in open(arguments.used) if line.strip()}

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("SPARES")
    layers = {}
    for name, (number, _) in list(KINDS.items()) + [("frame", FRAME), ("sram", SRAM), ("logic", LOGIC), ("used", USED)]:
        layers[name] = layout.layer(number, 0)
    top.shapes(layers["frame"]).insert(kdb.DBox(*die).enlarged(1, 1))
    counts = {kind: 0 for kind in KINDS}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master = match.group(1), match.group(2)
        if master.startswith("sg13g2_fill") or master not in sizes:
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = kdb.DBox(x, y, x + width, y + height)
        kind = re.match(r"spare_(register|arithmetic|generic)_", name)
        if kind and not re.search(r"_(tielo|tiehi|diode)$", name):
            counts[kind.group(1)] += 1
            layer = "used" if name in used else kind.group(1)
            # spares are drawn larger than they are, to be seen at this scale
            top.shapes(layers[layer]).insert(box.enlarged(4, 4))
        elif master.startswith("RM_"):
            top.shapes(layers["sram"]).insert(box)
        else:
            top.shapes(layers["logic"]).insert(box)
    if not sum(counts.values()):
        raise SystemExit(f"{arguments.defin}: no spare cells")

    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "spares.oas")
        layout.write(path)
        view = klay.LayoutView()
        view.load_layout(path, True)
        view.clear_layers()
        order = [("sram", SRAM), ("logic", LOGIC), ("frame", FRAME)] + [(k, v) for k, v in KINDS.items()] + [("used", USED)]
        for name, (number, colour) in order:
            node = klay.LayerPropertiesNode()
            node.source = f"{number}/0"
            node.fill_color = colour
            node.frame_color = colour
            node.dither_pattern = 0
            node.width = 0 if name != "frame" else 2
            if name == "frame":
                node.dither_pattern = 1
            view.insert_layer(view.end_layers(), node)
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.max_hier()
        view.zoom_fit()
        view.save_image(arguments.out, 1600, int(1600 * (die[3] - die[1]) / (die[2] - die[0])))
    print("spares drawn: " + ", ".join(f"{k} {n}" for k, n in counts.items()) + f", {len(used)} used")
    return 0


if __name__ == "__main__":
    sys.exit(main())
