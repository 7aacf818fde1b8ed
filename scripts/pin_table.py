#!/usr/bin/env python3
"""Write the pin order and the supply pins of a block from its DEF.

usage: pin_table.py DEF PINS_CSV SUPPLY_CSV

PINS_CSV has one row per signal pin (pin, direction, edge, layer, x_um,
y_um at the centre of its shape), in order round the block: the west edge
from the top, the south edge from the west, the east edge from the bottom
and the north edge from the east. SUPPLY_CSV has one row per shape of each
supply pin (net, use, layer, x_um, y_um at its centre, width_um,
height_um), in order of x. The script exits 1 if a signal pin has no
place, no shape or a shape off the die edge, or if there is no supply pin.
"""

import csv
import re
import sys

EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}

# DEF orientations as (x, y) -> (a x + b y, c x + d y)
ORIENTATIONS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        sys.exit("%s: no units, die area or PINS section" % path)
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    pins = []
    for statement in section.group(1).split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = statement.split()[1]
        words = dict(re.findall(r"\+ (DIRECTION|USE) (\w+)", statement))
        shapes = [(layer, [int(value) / scale for value in box])
                  for layer, *box in re.findall(
                      r"\+ LAYER (\S+)(?: \S+ \S+)*? \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      statement)]
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\) (\w+)", statement)
        pins.append({
            "name": name,
            "direction": words.get("DIRECTION", "").lower(),
            "use": words.get("USE", "SIGNAL").lower(),
            "shapes": shapes,
            "place": (int(place.group(1)) / scale, int(place.group(2)) / scale, place.group(3)) if place else None,
        })
    return die_box, pins


def placed_box(box, place):
    x, y, orientation = place
    a, b, c, d = ORIENTATIONS[orientation]
    corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((box[0], box[1]), (box[2], box[3]))]
    xs = sorted(point[0] for point in corners)
    ys = sorted(point[1] for point in corners)
    return xs[0], ys[0], xs[1], ys[1]


def edge_of(box, die, tolerance=0.005):
    llx, lly, urx, ury = box
    if abs(llx - die[0]) <= tolerance:
        return "west"
    if abs(urx - die[2]) <= tolerance:
        return "east"
    if abs(lly - die[1]) <= tolerance:
        return "south"
    if abs(ury - die[3]) <= tolerance:
        return "north"
    return None


def order_key(row):
    edge = EDGE_ORDER[row["edge"]]
    along = {"west": -row["y"], "south": row["x"], "east": row["y"], "north": -row["x"]}[row["edge"]]
    return edge, along, row["pin"]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, pins_path, supply_path = sys.argv[1:]
    die, pins = read_def(def_path)

    failures = []
    signal_rows = []
    supply_rows = []
    for pin in pins:
        if not pin["place"]:
            failures.append("pin %s has no place" % pin["name"])
            continue
        if not pin["shapes"]:
            failures.append("pin %s has no shape" % pin["name"])
            continue
        boxes = [(layer, placed_box(box, pin["place"])) for layer, box in pin["shapes"]]
        if pin["use"] in ("power", "ground"):
            for layer, box in boxes:
                supply_rows.append({
                    "net": pin["name"], "use": pin["use"], "layer": layer,
                    "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
                    "width": box[2] - box[0], "height": box[3] - box[1],
                })
            continue
        layer, box = boxes[0]
        edge = edge_of(box, die)
        if not edge:
            failures.append("pin %s at %.3f %.3f is on no edge of the die" % (pin["name"], box[0], box[1]))
            continue
        signal_rows.append({
            "pin": pin["name"], "direction": pin["direction"], "edge": edge, "layer": layer,
            "x": (box[0] + box[2]) / 2, "y": (box[1] + box[3]) / 2,
        })
    if not supply_rows:
        failures.append("no supply pin")
    if not signal_rows:
        failures.append("no signal pin")
    if failures:
        for failure in failures:
            print("FAIL " + failure)
        sys.exit(1)

    with open(pins_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["pin", "direction", "edge", "layer", "x_um", "y_um"])
        for row in sorted(signal_rows, key=order_key):
            writer.writerow([row["pin"], row["direction"], row["edge"], row["layer"],
                             "%.3f" % row["x"], "%.3f" % row["y"]])
    with open(supply_path, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["net", "use", "layer", "x_um", "y_um", "width_um", "height_um"])
        for row in sorted(supply_rows, key=lambda row: (row["x"], row["y"], row["net"])):
            writer.writerow([row["net"], row["use"], row["layer"], "%.3f" % row["x"], "%.3f" % row["y"],
                             "%.3f" % row["width"], "%.3f" % row["height"]])

    counts = {}
    for row in signal_rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + 1
    print("%d signal pins (%s), %d supply shapes" % (
        len(signal_rows), ", ".join("%s %d" % (edge, counts[edge]) for edge in sorted(counts, key=EDGE_ORDER.get)),
        len(supply_rows)))


if __name__ == "__main__":
    main()
