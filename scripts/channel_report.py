#!/usr/bin/env python3
"""Usage: channel_report.py DEF [CONGESTION_REPORT]

Per channel of the two SRAM columns: the nets that cross its mouth into the
central area (clock nets apart) against the horizontal tracks of Metal3 and
Metal5 left after the global router's 0.3 adjustment, and, with the global
router's congestion report, the overflowing gcells and tracks inside it.
For a routed DEF it also gives the routed length of the SRAM buses: nets at
the SRAM pins, read words from the capture registers, and the nets into the
SRAMs' input registers. Cell places are their lower left corners."""

import os
import re
import sys
from collections import Counter, defaultdict

# the SRAM of the form under report, the base's by default, with its size (um)
SRAM = os.environ.get("SRAM_NAME", "RM_IHPSG13_1P_512x64_c2_bm_bist")
SRAM_SIZES = {"RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34), "RM_IHPSG13_1P_1024x64_c2_bm_bist": (784.48, 336.46)}
TRACK_PITCH = 0.42
ADJUSTMENT = 0.3
STRIP_REGISTER = re.compile(r"u_sram_(?:lb|cd|cr)\d\.(rdata_q|din_q|addr_q|men_q|wen_q|ren_q)")


def read_def(path):
    dbu = None
    die = None
    rows = []
    cells = {}
    pins = {}
    nets = {}
    section = None
    statement = ""
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(v) for v in re.findall(r"-?\d+", line)]
            die = (numbers[2] / dbu, numbers[3] / dbu)
        elif line.startswith("ROW "):
            rows.append(int(line.split()[4]) / dbu)
        elif re.match(r"(COMPONENTS|PINS|NETS) ", line):
            section = line.split()[0]
            continue
        elif line.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        statement += line
        if not line.rstrip().endswith(";"):
            continue
        words = statement.split()
        name = words[1] if len(words) > 1 else ""
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if section == "COMPONENTS" and place:
            cells[name] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu, words[2])
        elif section == "PINS" and place:
            pins[name] = (int(place.group(1)) / dbu, int(place.group(2)) / dbu)
        elif section == "NETS":
            head, _, wiring = statement.partition("+ ROUTED")
            nets[name] = (re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0]), wiring)
        statement = ""
    if dbu is None or die is None or not rows:
        sys.exit(f"FAIL {path} has no units, die area or rows")
    return dbu, die, min(rows), cells, pins, nets


def wire_length(wiring, dbu):
    length = 0
    for part in re.split(r"\bNEW\b", wiring):
        last = None
        for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                length += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    return length / dbu


def main(argv):
    if len(argv) not in (2, 3):
        sys.exit(__doc__)
    dbu, die, core_lly, cells, pins, nets = read_def(argv[1])
    srams = sorted((x, y) for x, y, master in cells.values() if master == SRAM)
    if len(srams) != 10:
        sys.exit(f"FAIL found {len(srams)} SRAMs, the floorplan has 10")
    sram_width, sram_height = SRAM_SIZES[SRAM]
    west_x = min(x for x, _ in srams)
    east_x = max(x for x, _ in srams)
    tops = sorted({y for _, y in srams}, reverse=True)
    # channels below strips 0, 2 and 4 of each column, from the top
    bounds = [(tops[1] + sram_height, tops[0]), (tops[3] + sram_height, tops[2]), (core_lly, tops[4])]
    channels = {}
    for number, (bottom, top) in enumerate(bounds, 1):
        channels[f"W{number}"] = (0.0, west_x + sram_width, bottom, top)
        channels[f"E{number}"] = (east_x, die[0], bottom, top)

    points = {}
    for name, (pairs, _) in nets.items():
        where = []
        for instance, pin in pairs:
            if instance == "PIN" and pin in pins:
                where.append(pins[pin])
            elif instance in cells and cells[instance][2] != SRAM:
                where.append(cells[instance][:2])
        points[name] = where

    overflow = defaultdict(Counter)
    if len(argv) == 3:
        kind = amount = None
        for line in open(argv[2]):
            if line.startswith("violation type"):
                kind = "H" if "Horizontal" in line else "V"
                amount = None
            found = re.search(r"capacity:(\d+) usage:(\d+)", line)
            if found:
                amount = int(found.group(2)) - int(found.group(1))
            box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if box and amount is not None and amount > 0:
                x = (float(box.group(1)) + float(box.group(3))) / 2
                y = (float(box.group(2)) + float(box.group(4))) / 2
                place = "elsewhere"
                for channel, (left, right, bottom, top) in channels.items():
                    if left <= x <= right and bottom <= y <= top:
                        place = channel
                overflow[place][kind + " gcells"] += 1
                overflow[place][kind + " tracks"] += amount

    print("channel  height  nets across mouth  clock  usable tracks  use   overflow gcells/tracks H, V")
    for channel, (left, right, bottom, top) in channels.items():
        crossing = clock = 0
        for name, where in points.items():
            inside = [1 for x, y in where if left <= x <= right and bottom <= y <= top]
            if inside and len(inside) < len(where):
                crossing += 1
                clock += name.startswith("clknet")
        tracks = (top - bottom) / TRACK_PITCH * 2 * (1 - ADJUSTMENT)
        found = overflow[channel]
        print(f"{channel:7s} {top - bottom:7.2f} {crossing:18d} {clock:6d} {tracks:14.0f} {100 * crossing / tracks:4.0f} %"
              f"   {found['H gcells']}/{found['H tracks']}, {found['V gcells']}/{found['V tracks']}")
    if len(argv) == 3:
        found = overflow["elsewhere"]
        print(f"outside the channels: {found['H gcells']}/{found['H tracks']} H, {found['V gcells']}/{found['V tracks']} V")

    lengths = Counter()
    counts = Counter()
    for name, (pairs, wiring) in nets.items():
        if not wiring:
            continue
        kind = None
        if any(cells.get(instance, (0, 0, ""))[2] == SRAM for instance, _ in pairs):
            kind = "at the SRAM pins"
        else:
            for instance, pin in pairs:
                found = STRIP_REGISTER.match(instance.replace("\\", ""))
                if found and found.group(1) == "rdata_q" and pin == "Q":
                    kind = "read words from the capture registers"
                elif found and found.group(1) != "rdata_q" and pin == "D":
                    kind = "into the SRAMs' input registers"
        if kind:
            lengths[kind] += wire_length(wiring, dbu)
            counts[kind] += 1
    if lengths:
        for kind, length in lengths.items():
            print(f"SRAM buses, {kind}: {counts[kind]} nets, {length:.0f} um routed")
        print(f"SRAM buses in all: {sum(lengths.values()):.0f} um routed")


if __name__ == "__main__":
    main(sys.argv)
