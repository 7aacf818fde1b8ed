#!/usr/bin/env python3
"""Spare cells for metal-only ECOs: what a change needs, where, and which
spare takes each mapped cell.

usage:
  spare_eco.py need PATCH.json DEF NETLIST LIBERTY... --out NEED.txt
      the place that each mapped cell of a patch wants: the mean of the
      pins it joins on the routed layout, found by relaxation
  spare_eco.py plan NEED.txt --out PLAN.txt
      register and arithmetic spare groups: twice the need of each master
      and clock, in tiles near where it is needed (the layout step adds the
      generic grid)
  spare_eco.py assign PATCH.json DEF NETLIST LIBERTY... --out ASSIGN.json [--tcl ASSIGN.tcl]
      each mapped cell and register of a patch on a free spare of its master
      near its fan-in and fan-out, with the distances

A patch is the JSON form that scripts/eco_changes.py writes: cells with
their master and pins, registers with their clock, and the pins that take
a new net. Net references are 'old:NAME' for a net of the routed base and
'new:NAME' for a net of the patch.
"""

import argparse
import json
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_changes import Netlist, read_liberty  # noqa: E402

# The spares' own masters. A mapped register is the synthesis twin of the
# layout's scan flop.
FLOP_MASTER = "sg13g2_sdfrbpq_1"
SYNTH_FLOP = "sg13g2_dfrbpq_1"

# kinds of group (specification: spare cells)
REGISTER_GROUP_FLOPS = 4
REGISTER_GROUP_MUXES = 6          # three MUX2 for each pair of flops
ARITHMETIC_GROUP_CELLS = 16
# generic groups: the layout step's composition, for the record here
GENERIC_GROUP = [("sg13g2_sdfrbpq_1", 2), ("sg13g2_nand2_1", 2), ("sg13g2_nor2_1", 2), ("sg13g2_inv_1", 2),
                 ("sg13g2_mux2_1", 1), ("sg13g2_xor2_1", 1), ("sg13g2_xnor2_1", 1), ("sg13g2_a21oi_1", 1),
                 ("sg13g2_o21ai_1", 1), ("sg13g2_nand3_1", 1), ("sg13g2_buf_4", 1), ("sg13g2_dlygate4sd3_1", 1)]
# every group with a buffer and a delay cell for repair by rewiring
REPAIR_CELLS = [("sg13g2_buf_4", 1), ("sg13g2_dlygate4sd3_1", 1)]
# reach within which a need counts a spare as near (um)
REACH = 150.0
# The need is binned into tiles of this size (um) and each tile's groups
# stand at the mean of its need, so that no need lies further from them
# than the tile's diagonal and a ring or two of groups.
TILE = 80.0
# groups of one cluster stand on a ring of this pitch (um)
GROUP_PITCH = 25.0


def layout_master(master):
    return FLOP_MASTER if master == SYNTH_FLOP else master


def read_def(path):
    """Instance places (um, lower left corner) and masters, and port places."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    masters = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        masters[name] = match.group(2)
    ports = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0].replace("\\", "")
            placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if placed:
                ports[name] = (int(placed.group(1)) / units, int(placed.group(2)) / units)
    return places, masters, ports


class Layout:
    """Routed base: pin places of each net."""

    def __init__(self, def_path, netlist_path, liberty):
        self.places, self.masters, self.ports = read_def(def_path)
        self.netlist = Netlist(netlist_path)
        self.netlist.index(liberty)

    def place(self, instance):
        if instance == "port":
            return None
        return self.places.get(instance)

    def net_pins(self, net):
        pins = []
        driver = self.netlist.drivers.get(net)
        if driver:
            pins.append(driver)
        pins.extend(self.netlist.loads.get(net, []))
        return pins

    def net_centre(self, net, skip=()):
        points = []
        for instance, pin in self.net_pins(net):
            if instance in skip:
                continue
            point = self.ports.get(pin) if instance == "port" else self.places.get(instance)
            if point:
                points.append(point)
        if net in self.ports and net not in self.netlist.drivers:
            points.append(self.ports[net])
        if net in self.netlist.outputs and net in self.ports:
            points.append(self.ports[net])
        if not points:
            return None
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def patch_items(patch):
    """Every mapped cell and register: name, layout master, clock or '', pins."""
    items = []
    for cell in patch["cells"]:
        items.append((cell["name"], layout_master(cell["master"]), "", cell["pins"]))
    for flop in patch["flops"]:
        pins = {p: r for p, r in flop["pins"].items() if r != "tie_high"}
        items.append((flop["name"], layout_master(flop["master"]), flop["clock"], pins))
    return items


def relax(patch, layout, fixed=None, rounds=60):
    """Place of each mapped item: the mean of the places of the nets it
    joins, where an old net stands at its pins' mean and a new net at the
    mean of its items and of the base pins that take it. Items in FIXED
    keep their place."""
    fixed = fixed or {}
    items = patch_items(patch)
    new_net_fixed = defaultdict(list)
    for change in patch["reconnect"]:
        kind, net = change["net"].split(":", 1)
        point = layout.places.get(change["instance"])
        if point and kind == "new":
            new_net_fixed[net].append(point)
    old_centres = {}
    members = defaultdict(list)
    for name, _, _, pins in items:
        for pin, reference in pins.items():
            kind, net = reference.split(":", 1)
            if kind == "old":
                if net not in old_centres:
                    old_centres[net] = layout.net_centre(net)
            else:
                members[net].append(name)
    places = {}
    for name, _, _, pins in items:
        points = [old_centres[r.split(":", 1)[1]] for r in pins.values()
                  if r.startswith("old:") and old_centres.get(r.split(":", 1)[1])]
        for r in pins.values():
            if r.startswith("new:"):
                points.extend(new_net_fixed.get(r[4:], []))
        places[name] = fixed.get(name) or (mean(points) if points else None)
    known = [p for p in places.values() if p]
    centre = mean(known)
    for name in places:
        if places[name] is None:
            places[name] = centre
    for _ in range(rounds):
        net_places = {}
        for net, names in members.items():
            points = [places[n] for n in names] + new_net_fixed.get(net, [])
            net_places[net] = mean(points)
        updated = {}
        for name, _, _, pins in items:
            if name in fixed:
                updated[name] = fixed[name]
                continue
            points = []
            for reference in pins.values():
                kind, net = reference.split(":", 1)
                point = old_centres.get(net) if kind == "old" else net_places.get(net)
                if point:
                    points.append(point)
            updated[name] = mean(points) if points else places[name]
        places = updated
    return items, places


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def command_need(arguments):
    liberty = read_liberty(arguments.liberty)
    layout = Layout(arguments.defin, arguments.netlist, liberty)
    patch = json.load(open(arguments.patch))
    items, places = relax(patch, layout)
    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/spare_eco.py need: the place each mapped cell of the\n"
                  "# patch wants on the routed base (um), from its fan-in and fan-out\n")
        out.write("# item master clock x y\n")
        for name, master, clock, _ in items:
            x, y = places[name]
            out.write(f"{name} {master} {clock or '-'} {x:.1f} {y:.1f}\n")
    counts = Counter((m, c) for _, m, c, _ in items)
    for (master, clock), count in sorted(counts.items()):
        print(f"need {master} {clock or '-'} {count}")
    return 0


def read_need(path):
    need = []
    for line in open(path):
        line = line.split("#")[0].split()
        if line:
            name, master, clock, x, y = line
            need.append((name, master, "" if clock == "-" else clock, (float(x), float(y))))
    if not need:
        raise SystemExit(f"{path}: no need listed")
    return need


def tiles(points, size):
    """Points binned into square tiles of SIZE um, as lists of indices."""
    result = defaultdict(list)
    for index, (x, y) in enumerate(points):
        result[(int(x // size), int(y // size))].append(index)
    return [result[key] for key in sorted(result)]


def ring(centre, count):
    """Places for COUNT groups around CENTRE, nearest first."""
    places = []
    step = 0
    while len(places) < count:
        if step == 0:
            places.append(centre)
        else:
            around = 6 * step
            for index in range(around):
                angle = 2 * math.pi * index / around
                places.append((centre[0] + step * GROUP_PITCH * math.cos(angle),
                               centre[1] + step * GROUP_PITCH * math.sin(angle)))
        step += 1
    return places[:count]


def command_plan(arguments):
    need = read_need(arguments.need)
    groups = []

    def add(kind, clock, centre, cells):
        tag = f"{kind}_{clock_key(clock)}" if clock else kind
        number = len([g for g in groups if g[0].rsplit("_", 1)[0] == f"spare_{tag}"])
        groups.append((f"spare_{tag}_{number}", kind, clock, centre, cells))

    # register groups: each clock's registers, near where they are needed
    for clock in sorted({c for _, _, c, _ in need if c}):
        wanted = [p for _, m, c, p in need if c == clock]
        for members in tiles(wanted, TILE):
            count = 2 * len(members)
            centre = mean([wanted[i] for i in members])
            number = math.ceil(count / REGISTER_GROUP_FLOPS)
            for index, place in enumerate(ring(centre, number)):
                flops = min(REGISTER_GROUP_FLOPS, count - index * REGISTER_GROUP_FLOPS)
                muxes = REGISTER_GROUP_MUXES * flops // REGISTER_GROUP_FLOPS
                add("register", clock, place, [(FLOP_MASTER, flops), ("sg13g2_mux2_1", muxes)] + REPAIR_CELLS)

    # arithmetic groups: the gates, twice over, near where they are needed
    gates = [(m, p) for _, m, c, p in need if not c]
    for members in tiles([p for _, p in gates], TILE):
        counts = Counter()
        for i in members:
            counts[gates[i][0]] += 2
        centre = mean([gates[i][1] for i in members])
        pool = [m for m, n in sorted(counts.items()) for _ in range(n)]
        number = math.ceil(len(pool) / ARITHMETIC_GROUP_CELLS)
        shares = [Counter() for _ in range(number)]
        for index, master in enumerate(pool):
            shares[index % number][master] += 1
        for share, place in zip(shares, ring(centre, number)):
            add("arithmetic", "", place, sorted(share.items()) + REPAIR_CELLS)

    with open(arguments.out, "w") as out:
        out.write("# generated by scripts/spare_eco.py plan from the trial's need: one spare\n"
                  "# group a line, with its name, kind, the clock of its flops, its place (um)\n"
                  "# and its cells; each group also gets a tie-high, a tie-low and an antenna\n"
                  "# diode, and the layout step adds the generic groups\n")
        for name, kind, clock, (x, y), cells in groups:
            text = " ".join(f"{m}:{n}" for m, n in cells if n)
            out.write(f"{name} {kind} {clock or '-'} {x:.1f} {y:.1f} {text}\n")
    totals = Counter()
    for _, kind, _, _, cells in groups:
        for master, count in cells:
            totals[master] += count
    print(f"{len(groups)} groups: " + ", ".join(f"{k} {n}" for k, n in
                                                 sorted(Counter(g[1] for g in groups).items())))
    print(f"{sum(totals.values())} spare cells and {3 * len(groups)} tie and diode cells")
    return 0


def spare_pool(layout, liberty):
    """Free spares of the routed base by master: a spare is free when no
    output pin of it drives a net with a load other than scan."""
    pool = defaultdict(list)
    for name, master in layout.masters.items():
        if not name.startswith("spare_") or master in ("sg13g2_tiehi", "sg13g2_tielo", "sg13g2_antennanp"):
            continue
        cell = layout.netlist.instances.get(name)
        if cell is None:
            continue
        used = False
        for pin, net in cell[1].items():
            if liberty.get(master, {"pins": {}})["pins"].get(pin) != "output" or net is None:
                continue
            if any(p != "SCD" for _, p in layout.netlist.loads.get(net, [])):
                used = True
        if not used:
            pool[master].append(name)
    return pool


def wanted_places(patch, layout, positions):
    """Wanted place of each item with every other item held at POSITIONS:
    the mean of the nets it joins, each net at the mean of its other pins."""
    items = patch_items(patch)
    fixed_points = defaultdict(list)
    for change in patch["reconnect"]:
        kind, net = change["net"].split(":", 1)
        point = layout.places.get(change["instance"])
        if point and kind == "new":
            fixed_points[net].append(point)
    members = defaultdict(list)
    for name, _, _, pins in items:
        for reference in pins.values():
            if reference.startswith("new:"):
                members[reference[4:]].append(name)
    old_centres = {}
    result = {}
    for name, _, _, pins in items:
        points = []
        for reference in pins.values():
            kind, net = reference.split(":", 1)
            if kind == "old":
                if net not in old_centres:
                    old_centres[net] = layout.net_centre(net)
                if old_centres[net]:
                    points.append(old_centres[net])
            else:
                others = [positions[n] for n in members[net] if n != name] + fixed_points.get(net, [])
                if others:
                    points.append(mean(others))
        result[name] = mean(points) if points else positions[name]
    return result


def command_assign(arguments):
    liberty = read_liberty(arguments.liberty)
    layout = Layout(arguments.defin, arguments.netlist, liberty)
    patch = json.load(open(arguments.patch))
    pool = spare_pool(layout, liberty)
    items, first = relax(patch, layout)
    wanted = dict(first)
    chosen = {}
    # Registers choose first, then the gates with the fewest spares of their
    # master near them. Each round takes the wanted places again with every
    # other item on its spare of the round before.
    for _ in range(4):
        taken = set()
        chosen = {}

        def candidates(name, master, clock):
            found = [s for s in pool.get(master, []) if s not in taken]
            if clock:
                found = [s for s in found if spare_clock(s) == clock_key(clock)]
            return found

        def choice(item):
            name, master, clock, _ = item
            near = [s for s in candidates(name, master, clock)
                    if distance(layout.places[s], wanted[name]) <= REACH]
            return (0 if clock else 1, len(near), name)

        for name, master, clock, _ in sorted(items, key=choice):
            found = candidates(name, master, clock)
            if not found:
                raise SystemExit(f"no free spare {master} {clock or ''} for {name}")
            best = min(found, key=lambda s: (distance(layout.places[s], wanted[name]), s))
            chosen[name] = best
            taken.add(best)
        wanted = wanted_places(patch, layout, {n: layout.places[s] for n, s in chosen.items()})
    result = {"assign": chosen, "distances": {}, "from_trial_place": {}}
    for name, master, clock, _ in items:
        spare = chosen[name]
        result["distances"][name] = round(distance(layout.places[spare], wanted[name]), 1)
        result["from_trial_place"][name] = round(distance(layout.places[spare], first[name]), 1)
    with open(arguments.out, "w") as out:
        json.dump(result, out, indent=1, sort_keys=True)
    if arguments.tcl:
        # the same as a Tcl dictionary, keyed as the patch's Tcl form names
        # its cells and registers, in the database's escaped names
        instance_of = {flop["name"]: flop["instance"] for flop in patch["flops"]}
        with open(arguments.tcl, "w") as out:
            out.write("# generated by scripts/spare_eco.py assign: the spare of each cell and register\n")
            out.write("set eco_assign {\n")
            for name in sorted(chosen):
                key = database_name(instance_of.get(name, name))
                out.write(f"  {{{key}}} {chosen[name]}\n")
            out.write("}\n")
    values = sorted(result["distances"].values())
    trial = sorted(result["from_trial_place"].values())
    used = Counter(layout.masters[s] for s in chosen.values())
    print(f"{len(values)} items on spares: " + ", ".join(f"{m} {n}" for m, n in sorted(used.items())))
    print(f"distance from the place its fan-in and fan-out want: median {values[len(values) // 2]:.0f} um, "
          f"90 % {values[int(0.9 * (len(values) - 1))]:.0f} um, largest {values[-1]:.0f} um")
    print(f"distance from the place the patch alone wants: median {trial[len(trial) // 2]:.0f} um, "
          f"largest {trial[-1]:.0f} um")
    left = Counter()
    for master, spares in pool.items():
        for spare in spares:
            if spare not in set(chosen.values()):
                left[master] += 1
    print("spares left: " + ", ".join(f"{m} {n}" for m, n in sorted(left.items())))
    return 0


CLOCK_KEYS = {"hclk": "hclk", "pix_clk": "pix_clk"}


def clock_key(clock):
    return CLOCK_KEYS.get(clock, "gated")


def database_name(text):
    return text.replace("[", "\\[").replace("]", "\\]")


def spare_clock(name):
    """Clock domain of a spare flop, from its group's name."""
    match = re.match(r"spare_register_(hclk|pix_clk|gated)_\d+_", name)
    if match:
        return match.group(1)
    if name.startswith("spare_generic_"):
        return "pix_clk"
    return ""


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    need = sub.add_parser("need")
    need.add_argument("patch")
    need.add_argument("defin")
    need.add_argument("netlist")
    need.add_argument("liberty", nargs="+")
    need.add_argument("--out", required=True)
    plan = sub.add_parser("plan")
    plan.add_argument("need")
    plan.add_argument("--out", required=True)
    assign = sub.add_parser("assign")
    assign.add_argument("patch")
    assign.add_argument("defin")
    assign.add_argument("netlist")
    assign.add_argument("liberty", nargs="+")
    assign.add_argument("--out", required=True)
    assign.add_argument("--tcl")
    arguments = parser.parse_args()
    return {"need": command_need, "plan": command_plan, "assign": command_assign}[arguments.command](arguments)


if __name__ == "__main__":
    sys.exit(main())
