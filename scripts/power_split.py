#!/usr/bin/env python3
"""Power of a routed netlist by group, unit and register bank, with an
estimate at another line timing, from the sign-off's power per instance."""

import argparse
import json
import math
import os
import re
import statistics
import sys
from collections import defaultdict

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
BUFFER_CELL = re.compile(r"(buf|inv|dlygate|clkbuf|clkinv)_")
PHYSICAL_CELL = re.compile(r"(fill|decap|antenna|tap)", re.IGNORECASE)
REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
GROUPS = [
    ("registers", "Registers", "sequential_power_mw"),
    ("macros", "SRAM macros", "macro_power_mw"),
    ("clock", "Clock network", "clock_power_mw"),
    ("logic", "Other logic", "combinational_power_mw"),
]
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class InputError(Exception):
    pass


def need_file(path):
    if not path or not os.path.isfile(path):
        raise InputError(f"missing file: {path}")


def to_mw(watts):
    return watts * 1e3


# instances.tsv

def read_instances(path):
    need_file(path)
    power = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise InputError(f"{path}: header is not {' '.join(TSV_HEADER)}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER):
                raise InputError(f"{path}:{number}: unread line: {line.strip()[:80]}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: unread line: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: power is not a number")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9) + 1e-15:
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts")
            if fields[0] in power:
                raise InputError(f"{path}:{number}: instance {fields[0]} given twice")
            power[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not power:
        raise InputError(f"{path}: no instances")
    return power


# netlist

def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        need_file(path)
        with open(path) as handle:
            self.stream = list(tokens(handle.read()))
        self.position = 0
        self.path = path
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.pins = {}
        self.alias = {}
        self.parse()

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end" or (kind and token[0] != kind) or (value and token[1] != value):
            raise InputError(f"{self.path}: unexpected {token[1] or 'end of file'} near token {self.position}")
        self.position += 1
        return token[1]

    def skip_to(self, mark):
        while self.take() != mark:
            pass

    def parse(self):
        self.take("name", "module")
        self.take("name")
        self.skip_to(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("mark", "=")
                right = self.expression()
                self.take("mark", ";")
                for target, source in zip(left, right):
                    self.alias[target] = source
            else:
                self.instance(word)

    def declaration(self, kind):
        bits = None
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("number"))
            self.take("mark", ":")
            low = int(self.take("number"))
            self.take("mark", "]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.take("name")
            if bits is not None:
                self.buses[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if self.take("mark") == ";":
                return

    def expression(self):
        token = self.peek()
        if token == ("mark", "{"):
            self.take()
            nets = []
            while True:
                nets += self.expression()
                if self.take("mark") == "}":
                    return nets
        if token[0] == "number":
            return [f"<constant {self.take()}>"]
        name = self.take("name")
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("number"))
            low = high
            if self.peek() == ("mark", ":"):
                self.take()
                low = int(self.take("number"))
            self.take("mark", "]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in self.buses:
            return [f"{name}[{bit}]" for bit in self.buses[name]]
        return [name]

    def instance(self, cell):
        name = self.take("name")
        self.take("mark", "(")
        pins = {}
        while self.peek() != ("mark", ")"):
            self.take("mark", ".")
            pin = self.take("name")
            self.take("mark", "(")
            pins[pin] = [] if self.peek() == ("mark", ")") else self.expression()
            self.take("mark", ")")
            if self.peek() == ("mark", ","):
                self.take()
        self.take("mark", ")")
        self.take("mark", ";")
        if name in self.cells:
            raise InputError(f"{self.path}: instance {name} given twice")
        self.cells[name] = cell
        self.pins[name] = pins

    def net(self, name):
        seen = set()
        while name in self.alias and name not in seen:
            seen.add(name)
            name = self.alias[name]
        return name


def cell_kind(cell, pins, library):
    if not cell.startswith(library):
        return "macro"
    if "GCLK" in pins:
        return "gate"
    if BUFFER_CELL.match(cell[len(library):]):
        return "buffer"
    if any(pin in pins for pin in REGISTER_CLOCK_PINS):
        return "register"
    return "logic"


def gate_name(instance):
    return instance.rsplit(".", 1)[0] if "." in instance else instance


def trace_clocks(netlist, kinds, clocks):
    """Clock root and nearest gate of every register, macro and clock cell."""
    loads = defaultdict(list)
    for instance, pins in netlist.pins.items():
        for pin, nets in pins.items():
            for net in nets:
                loads[netlist.net(net)].append((instance, pin))

    reached = {}
    clock_cells = {}
    odd_loads = []
    queue = []
    for clock in clocks:
        if clock not in netlist.ports:
            raise InputError(f"{netlist.path}: no port {clock}")
        queue.append((netlist.net(clock), clock, None))
    visited = set()
    while queue:
        net, root, gate = queue.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin in loads[net]:
            kind = kinds[instance]
            pins = netlist.pins[instance]
            if kind == "buffer" and pin == "A":
                outputs = pins.get("X") or pins.get("Y") or []
                clock_cells[instance] = (root, gate)
                queue += [(netlist.net(out), root, gate) for out in outputs]
            elif kind == "gate" and pin == "CLK":
                clock_cells[instance] = (root, gate)
                queue += [(netlist.net(out), root, gate_name(instance)) for out in pins["GCLK"]]
            elif kind == "register" and pin in REGISTER_CLOCK_PINS:
                reached[instance] = (root, gate)
            elif kind == "macro" and "CLK" in pin:
                reached[instance] = (root, gate)
            elif kind in ("buffer", "gate") and pin in ("X", "Y", "GCLK"):
                continue
            else:
                odd_loads.append(f"{instance}/{pin}")
    return reached, clock_cells, odd_loads


# duty file of the clock gates

def read_duty(path):
    need_file(path)
    gates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                name, clock = fields[0], fields[1]
                cycles, on_active, on_blanking, active, blanking = (int(value) for value in fields[2:7])
            except (IndexError, ValueError):
                raise InputError(f"{path}:{number}: unread line: {line.strip()[:80]}")
            if active + blanking != cycles or on_active > active or on_blanking > blanking:
                raise InputError(f"{path}:{number}: counts do not add up")
            gates[name] = {"clock": clock, "cycles": cycles, "active_cycles": active, "blanking_cycles": blanking,
                           "active_share": on_active / active if active else 0.0,
                           "blanking_share": on_blanking / blanking if blanking else 0.0,
                           "workload_share": (on_active + on_blanking) / cycles if cycles else 0.0}
    if not gates:
        raise InputError(f"{path}: no gates")
    return gates


def read_report(args):
    path = args.report
    if path is None:
        folder = os.path.dirname(os.path.abspath(args.instances))
        for candidate in (os.path.join(folder, "report.json"), os.path.join(os.path.dirname(folder), "report.json")):
            if os.path.isfile(candidate):
                path = candidate
                break
    need_file(path)
    with open(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError):
            raise InputError(f"{path}: no figures")
    names = ["power_mw"] + [figure for _, _, figure in GROUPS]
    missing = [name for name in names if name not in figures]
    if missing:
        raise InputError(f"{path}: no figure {missing[0]}")
    return {name: float(figures[name]) for name in names + ["pad_power_mw"] if name in figures}


def bank_name(instance):
    name = re.sub(r"\$[^.\[\]]*$", "", instance)
    return re.sub(r"(\[\d+\])+$", "", name)


def unit_name(instance):
    return instance.split(".", 1)[0] if "." in instance else "top"


# the split

def split(args):
    power = read_instances(args.instances)
    netlist = Netlist(args.netlist)
    report = read_report(args)
    duty = read_duty(args.duty) if args.duty else None

    kinds = {}
    for instance, cell in netlist.cells.items():
        kinds[instance] = cell_kind(cell, netlist.pins[instance], args.library)
        if instance not in power:
            raise InputError(f"{args.instances}: no power for instance {instance} of the netlist")
        if power[instance]["cell"] != cell:
            raise InputError(f"{args.instances}: {instance} is a {power[instance]['cell']}, the netlist has {cell}")
    extra = [name for name in power if name not in netlist.cells]
    not_physical = [name for name in extra if not PHYSICAL_CELL.search(power[name]["cell"])]
    if not_physical:
        raise InputError(f"{args.instances}: {len(not_physical)} instances are not in the netlist, "
                         f"such as {not_physical[0]} ({power[not_physical[0]]['cell']})")

    reached, clock_cells, odd_loads = trace_clocks(netlist, kinds, args.clock)
    untraced = sorted(name for name, kind in kinds.items() if kind == "register" and name not in reached)
    if untraced:
        raise InputError(f"{len(untraced)} registers have no clock traced from {', '.join(args.clock)}, "
                         f"such as {untraced[0]}")
    untraced = sorted(name for name, kind in kinds.items() if kind == "gate" and name not in clock_cells)
    if untraced:
        raise InputError(f"clock gate {untraced[0]} has no clock traced from {', '.join(args.clock)}")

    def group_of(instance):
        if instance in clock_cells:
            return "clock"
        kind = kinds.get(instance, "logic")
        if kind == "register":
            return "registers"
        if kind == "macro":
            return "macros"
        return "logic"

    total = sum(entry["total"] for entry in power.values())
    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    for instance, entry in power.items():
        groups[group_of(instance)] += entry["total"]
        units[unit_name(instance)][group_of(instance)] += entry["total"]
    unit_total = sum(sum(parts.values()) for parts in units.values())
    for name, total_part in (("groups", sum(groups.values())), ("units", unit_total)):
        if abs(total_part - total) > 1e-9 * total:
            raise InputError(f"the {name} add up to {to_mw(total_part):.4f} mW, the instances to {to_mw(total):.4f} mW")
    if abs(to_mw(total) - report["power_mw"]) > args.tolerance / 100 * report["power_mw"]:
        raise InputError(f"the instances add up to {to_mw(total):.3f} mW, the report gives {report['power_mw']:.3f} mW")

    gates = sorted(gate_name(name) for name, kind in kinds.items() if kind == "gate")
    gate_roots = {gate_name(name): clock_cells[name][0] for name, kind in kinds.items() if kind == "gate"}
    if duty is not None:
        missing = [gate for gate in gates if gate not in duty]
        if missing:
            raise InputError(f"{args.duty}: no duty for clock gate {missing[0]}")
        crossed = [gate for gate in gates if duty[gate]["clock"] != gate_roots[gate]]
        if crossed:
            raise InputError(f"{args.duty}: clock gate {crossed[0]} is on {duty[crossed[0]]['clock']}, "
                             f"the netlist has it on {gate_roots[crossed[0]]}")

    # clock part of a free-running register: the median power of those whose
    # output never toggles, by cell and clock
    quiet = defaultdict(list)
    for instance, (root, gate) in reached.items():
        if kinds[instance] == "register" and gate is None and power[instance]["switching"] == 0.0:
            quiet[(power[instance]["cell"], root)].append(power[instance]["total"])
    clock_part = {key: statistics.median(values) for key, values in quiet.items()}
    if not any(root == args.clock[0] for _, root in clock_part):
        raise InputError(f"no free-running {args.clock[0]} register has a constant output, so its clock part is unknown")

    workload_active, workload_blanking = args.workload_line
    product_active, product_blanking = args.product_line
    workload_fraction = workload_active / (workload_active + workload_blanking)
    product_fraction = product_active / (product_active + product_blanking)
    line_scale = product_fraction / workload_fraction

    def gate_scale(gate):
        if gate is None or gate_roots[gate] != args.clock[0]:
            return 1.0
        if duty is None:
            return line_scale
        entry = duty[gate]
        if entry["workload_share"] == 0.0:
            return 1.0
        product_share = product_fraction * entry["active_share"] + (1 - product_fraction) * entry["blanking_share"]
        return product_share / entry["workload_share"]

    def product_power(instance):
        entry = power[instance]
        group = group_of(instance)
        if group == "clock":
            if kinds[instance] == "gate":
                return entry["total"]
            return entry["total"] * gate_scale(clock_cells[instance][1])
        if group == "registers":
            root, gate = reached[instance]
            if gate is not None:
                return entry["total"] * gate_scale(gate)
            if root != args.clock[0]:
                return entry["total"]
            fixed = clock_part.get((entry["cell"], root))
            if fixed is None:
                fixed = min(value for key, value in clock_part.items() if key[1] == root)
            fixed = min(fixed, entry["total"])
            return fixed + (entry["total"] - fixed) * line_scale
        return entry["leakage"] + (entry["total"] - entry["leakage"]) * line_scale

    product = {instance: product_power(instance) for instance in power}
    product_groups = defaultdict(float)
    product_units = defaultdict(float)
    for instance, value in product.items():
        product_groups[group_of(instance)] += value
        product_units[unit_name(instance)] += value

    banks = {}
    for instance, (root, gate) in reached.items():
        if kinds[instance] != "register":
            continue
        key = (bank_name(instance), root, gate or "free-running")
        bank = banks.setdefault(key, {"width": 0, "power": 0.0, "product": 0.0})
        bank["width"] += 1
        bank["power"] += power[instance]["total"]
        bank["product"] += product[instance]

    # The buffers below a gate would toggle in every cycle without it, so
    # their dynamic power is divided by the gate's share of enabled cycles.
    # Below a share of 1 % that power is too small to divide.
    subtrees = {gate: {"power": 0.0, "product": 0.0, "leakage": 0.0} for gate in gates}
    for instance, (root, gate) in clock_cells.items():
        if gate is not None and kinds[instance] != "gate":
            subtrees[gate]["power"] += power[instance]["total"]
            subtrees[gate]["leakage"] += power[instance]["leakage"]
            subtrees[gate]["product"] += product[instance]
    for gate, tree in subtrees.items():
        share = duty[gate]["workload_share"] if duty and gate_roots[gate] == args.clock[0] else 0.0
        tree["open"] = tree["leakage"] + (tree["power"] - tree["leakage"]) / share if share >= 0.01 else None

    result = {
        "title": args.title, "instances": args.instances, "netlist": args.netlist, "duty": args.duty,
        "total": total, "product_total": sum(product.values()), "report": report,
        "groups": groups, "product_groups": product_groups, "units": units, "product_units": product_units,
        "banks": banks, "subtrees": subtrees, "gates": gates, "gate_roots": gate_roots, "duty_gates": duty,
        "clock_part": clock_part, "gate_scale": {gate: gate_scale(gate) for gate in gates},
        "line_scale": line_scale, "workload_fraction": workload_fraction, "product_fraction": product_fraction,
        "workload_line": args.workload_line, "product_line": args.product_line, "odd_loads": odd_loads,
        "clock_cells": len(clock_cells), "registers": sum(1 for kind in kinds.values() if kind == "register"),
        "duty_elsewhere": sorted(set(duty) - set(gates)) if duty else [],
    }
    return result


# output

def figures_lines(result):
    lines = [("total_mw", to_mw(result["total"])), ("total.product_mw", to_mw(result["product_total"]))]
    for key, _, figure in GROUPS:
        lines.append((f"group.{key}_mw", to_mw(result["groups"][key])))
        lines.append((f"group.{key}.report_mw", result["report"][figure]))
        lines.append((f"group.{key}.product_mw", to_mw(result["product_groups"][key])))
    for unit in sorted(result["units"]):
        lines.append((f"unit.{unit}_mw", to_mw(sum(result["units"][unit].values()))))
        lines.append((f"unit.{unit}.product_mw", to_mw(result["product_units"][unit])))
    for (name, root, gate), bank in sorted(result["banks"].items()):
        key = f"bank.{name}" if gate == "free-running" else f"bank.{name}@{gate}"
        lines.append((f"{key}.width", bank["width"]))
        lines.append((f"{key}_mw", to_mw(bank["power"])))
        lines.append((f"{key}.product_mw", to_mw(bank["product"])))
    for gate in result["gates"]:
        tree = result["subtrees"][gate]
        lines.append((f"gate.{gate}.subtree_mw", to_mw(tree["power"])))
        lines.append((f"gate.{gate}.subtree.product_mw", to_mw(tree["product"])))
        if tree["open"] is not None:
            lines.append((f"gate.{gate}.subtree.open_mw", to_mw(tree["open"])))
        lines.append((f"gate.{gate}.scale", result["gate_scale"][gate]))
        if result["duty_gates"]:
            entry = result["duty_gates"][gate]
            for name in ("active_share", "blanking_share", "active_cycles", "blanking_cycles"):
                lines.append((f"gate.{gate}.{name}", entry[name]))
    for (cell, root), value in sorted(result["clock_part"].items()):
        lines.append((f"clock_part.{cell}.{root}_uw", value * 1e6))
    return lines


def write_figures(path, lines):
    with open(path, "w") as handle:
        for name, value in lines:
            text = f"{value:d}" if isinstance(value, int) else f"{value:.6g}"
            handle.write(f"{name} {text}\n")


def read_figures(path):
    need_file(path)
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError
                figures[fields[0]] = float(fields[1])
            except ValueError:
                raise InputError(f"{path}:{number}: unread line: {line.strip()[:80]}")
    for name in ("total_mw", "total.product_mw"):
        if name not in figures:
            raise InputError(f"{path}: no figure {name}")
    return figures


def table(title, header, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    out.append("")
    return out


def mw(value):
    return f"{to_mw(value):.3f}"


def share(value):
    return f"{100 * value:.1f} %"


def largest(items, count, fold):
    items = sorted(items, key=lambda item: -item[1]["power"])
    rows = items[:count]
    rest = items[count:]
    if rest:
        rows.append(fold(rest))
    return rows


def rst_lines(result):
    heading = f"Power of {result['title']}"
    out = [heading, "-" * len(heading), ""]
    report = result["report"]
    out.append(f"The sign-off power check gives {report['power_mw']:.3f} mW on the workload, and its instances "
               f"(``{result['instances']}``) add up to {mw(result['total'])} mW. The netlist "
               f"(``{result['netlist']}``) has {result['registers']} registers, each traced to a clock port, and "
               f"{result['clock_cells']} buffers, inverters and clock gates on the clock nets.")
    out.append("")

    rows = []
    worst = 0.0
    for key, label, figure in GROUPS:
        ours = to_mw(result["groups"][key])
        theirs = report[figure]
        difference = 100 * (ours - theirs) / theirs if theirs else 0.0
        worst = max(worst, abs(difference))
        rows.append([label, f"{ours:.3f}", f"{theirs:.3f}", f"{difference:+.2f} %", mw(result["product_groups"][key])])
    rows.append(["Total", mw(result["total"]), f"{report['power_mw']:.3f}",
                 f"{100 * (to_mw(result['total']) - report['power_mw']) / report['power_mw']:+.2f} %",
                 mw(result["product_total"])])
    out += table("Power by group (mW)", ["Group", "Traced", "Report", "Difference", "Product timing"], rows)
    if worst > 2.0:
        out.append(f"The traced groups differ from the report's by up to {worst:.1f} %. The report puts a cell in the "
                   "clock group when the timer finds it in a clock network, and in the register group when it has "
                   "a sequential function, so a cell that the trace does not reach, or one of another kind on a "
                   "clock net, moves between them.")
        out.append("")

    rows = []
    for unit, parts in sorted(result["units"].items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit] + [mw(parts.get(key, 0.0)) for key, _, _ in GROUPS]
                    + [mw(sum(parts.values())), mw(result["product_units"][unit])])
    out += table("Power by unit (mW)", ["Unit"] + [label for _, label, _ in GROUPS] + ["Total", "Product timing"], rows)

    duty = result["duty_gates"]
    gated = [(key, bank) for key, bank in result["banks"].items() if key[2] != "free-running"]
    free = [(key, bank) for key, bank in result["banks"].items() if key[2] == "free-running"]

    def bank_row(item):
        (name, root, gate), bank = item
        row = [f"``{name}``", bank["width"], root]
        if gate != "free-running":
            row.append(f"``{gate}``")
            if duty:
                row += [share(duty[gate]["active_share"]), share(duty[gate]["blanking_share"])]
        return row + [f"{to_mw(bank['power']):.4f}", f"{to_mw(bank['product']):.4f}"]

    def folded(columns):
        def fold(rest):
            row = [f"{len(rest)} other banks", sum(bank["width"] for _, bank in rest)] + [""] * columns
            return row + [f"{to_mw(sum(bank['power'] for _, bank in rest)):.4f}",
                          f"{to_mw(sum(bank['product'] for _, bank in rest)):.4f}"]
        return fold

    if gated:
        header = ["Bank", "Bits", "Clock", "Gate"] + (["Enabled, active", "Enabled, blanking"] if duty else [])
        header += ["Workload (mW)", "Product timing (mW)"]
        rows = [bank_row(item) if isinstance(item, tuple) else item
                for item in largest(gated, 40, folded(4 if duty else 2))]
        out += table("Gated register banks, largest first", header, rows)
    rows = [bank_row(item) if isinstance(item, tuple) else item for item in largest(free, 30, folded(1))]
    out += table("Free-running register banks, largest first",
                 ["Bank", "Bits", "Clock", "Workload (mW)", "Product timing (mW)"], rows)

    out += method_lines(result)
    return out


def method_lines(result):
    workload_active, workload_blanking = result["workload_line"]
    product_active, product_blanking = result["product_line"]
    parts = " and ".join(f"{value * 1e6:.2f} uW for {cell} on {root}" for (cell, root), value
                         in sorted(result["clock_part"].items()))
    out = ["The estimate at product timing takes lines of "
           f"{product_active} active and {product_blanking} blanking cycles "
           f"({100 * result['product_fraction']:.1f} % active) in place of the workload's {workload_active} and "
           f"{workload_blanking} ({100 * result['workload_fraction']:.1f} % active). "
           f"Activity that follows the pixels scales by {result['line_scale']:.3f}, the ratio of the two."]
    out.append("")
    if result["duty_gates"]:
        out.append("A gated bank and the clock buffers below its gate scale with the share of cycles in which the "
                   "gate is enabled. At product timing that share is p a + (1 - p) b, for an active fraction p and "
                   "shares a in active cycles and b in blanking, and it is set against the share measured over the "
                   "workload. The active cycles of a gate are those of the window in each line in which its own "
                   "stage handles the pairs of the line, as the duty file gives them.")
    else:
        out.append("With no duty file, a gated bank and the clock buffers below its gate scale like the pixel "
                   "activity, as if the gate were enabled in active cycles alone.")
    out.append("")
    out.append("A free-running pix_clk register keeps its clock part, and the rest of its power scales. The clock "
               "part is the median power of the free-running registers of the same cell whose output never "
               f"toggles ({parts}). The hclk registers and gates follow the register traffic, which does not depend "
               "on the line timing, so they stay as they are. So do the clock buffers above the gates and the gate "
               "cells, which are clocked in every cycle. Logic and the SRAM macros scale wholly, leakage aside, "
               "because no idle part of theirs was measured.")
    out.append("")
    if result["duty_elsewhere"]:
        out.append(f"The duty file also has {len(result['duty_elsewhere'])} gates that this netlist does not have.")
        out.append("")
    if result["odd_loads"]:
        out.append(f"The clock nets also reach {len(result['odd_loads'])} pins that are not clock pins, such as "
                   f"``{result['odd_loads'][0]}``.")
        out.append("")
    return out


def compare_lines(result, before, before_title):
    title = f"{before_title} against {result['title']}"
    out = [title, "-" * len(title), ""]
    after = dict(figures_lines(result))

    def row(label, key):
        old, new = before.get(f"{key}_mw", 0.0), after.get(f"{key}_mw", 0.0)
        old_product, new_product = before.get(f"{key}.product_mw", 0.0), after.get(f"{key}.product_mw", 0.0)
        return [label, f"{old:.3f}", f"{new:.3f}", f"{old - new:.3f}", f"{old_product:.3f}", f"{new_product:.3f}",
                f"{old_product - new_product:.3f}"]

    header = ["", "Before", "After", "Saving", "Before, product", "After, product", "Saving, product"]
    rows = [row(label, f"group.{key}") for key, label, _ in GROUPS]
    rows.append(row("Total", "total"))
    out += table("Power by group (mW), at the workload and at product timing", header, rows)

    units = sorted({key[5:-3] for key in list(before) + list(after)
                    if key.startswith("unit.") and key.endswith("_mw") and not key.endswith(".product_mw")})
    rows = sorted((row(unit, f"unit.{unit}") for unit in units), key=lambda item: -float(item[3]))
    out += table("Power by unit (mW), at the workload and at product timing", header, rows)

    # A bank behind a new gate is set against the same bank free-running
    # before, and the buffers below the gate against their power with the
    # gate open. The part of a saving due to blanking is the share of the
    # cycles with the gate closed that fall in blanking.
    duty = result["duty_gates"]
    by_gate = defaultdict(list)
    for (name, root, gate), bank in result["banks"].items():
        if gate != "free-running":
            by_gate[gate].append((name, bank))
    rows = []
    saving = saving_blanking = saving_product = 0.0
    for gate in sorted(by_gate):
        old = new = old_product = new_product = 0.0
        for name, bank in by_gate[gate]:
            key = f"bank.{name}@{gate}" if f"bank.{name}@{gate}_mw" in before else f"bank.{name}"
            old += before.get(f"{key}_mw", 0.0)
            old_product += before.get(f"{key}.product_mw", 0.0)
            new += to_mw(bank["power"])
            new_product += to_mw(bank["product"])
        tree = result["subtrees"][gate]
        existed = f"gate.{gate}.subtree_mw" in before
        if existed:
            old += before[f"gate.{gate}.subtree_mw"]
            old_product += before[f"gate.{gate}.subtree.product_mw"]
        else:
            opened = tree["open"] if tree["open"] is not None else tree["power"]
            old += to_mw(opened)
            old_product += to_mw(opened)
        new += to_mw(tree["power"])
        new_product += to_mw(tree["product"])

        blanking_part = None
        if duty and not existed:
            entry = duty[gate]
            closed_active = entry["active_cycles"] * (1 - entry["active_share"])
            closed_blanking = entry["blanking_cycles"] * (1 - entry["blanking_share"])
            if closed_active + closed_blanking > 0:
                blanking_part = closed_blanking / (closed_active + closed_blanking)
        names = sorted(name.split(".", 1)[-1] for name, _ in by_gate[gate])
        banks = ", ".join(f"``{name}``" for name in names) if len(names) <= 3 else f"{len(names)} banks"
        rows.append([f"``{gate}``" + (" (in both)" if existed else ""), banks, f"{old:.3f}", f"{new:.3f}",
                     f"{old - new:.3f}", share(blanking_part) if blanking_part is not None else "n/a",
                     f"{old_product - new_product:.3f}"])
        if existed:
            continue
        saving += old - new
        saving_blanking += (old - new) * (blanking_part or 0.0)
        saving_product += old_product - new_product
    rows.sort(key=lambda item: -float(item[4]))
    total_saving = before["total_mw"] - after["total_mw"]
    total_product = before["total.product_mw"] - after["total.product_mw"]
    rows.append(["New gates", "", "", "", f"{saving:.3f}", share(saving_blanking / saving) if saving else "n/a",
                 f"{saving_product:.3f}"])
    rows.append(["Elsewhere", "macros, logic, clock trunk, older gates", "", "", f"{total_saving - saving:.3f}", "n/a",
                 f"{total_product - saving_product:.3f}"])
    out += table("Saving by clock gate (mW), banks and the clock buffers below the gate",
                 ["Gate", "Banks", "Before", "After", "Saving", "From blanking", "Saving, product"], rows)

    out.append(f"The layouts differ by {total_saving:.3f} mW at the workload and by an estimated {total_product:.3f} mW "
               f"at product timing. The new gates account for {saving:.3f} mW at the workload, of which "
               f"{saving_blanking:.3f} mW comes from cycles of blanking, which are "
               f"{100 * (1 - result['workload_fraction']):.0f} % of the workload's lines and "
               f"{100 * (1 - result['product_fraction']):.1f} % of the product's. A gate whose saving comes from "
               "blanking keeps little of it at product timing.")
    out.append("")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of the sign-off power check")
    parser.add_argument("netlist", help="the final netlist that the power check ran on")
    parser.add_argument("--report", help="report.json of the same run; by default beside instances.tsv or above it")
    parser.add_argument("--duty", help="enable duty of the clock gates on the workload")
    parser.add_argument("--rst", required=True, help="reStructuredText fragment to write")
    parser.add_argument("--figures", required=True, help="'name value' figures file to write")
    parser.add_argument("--compare", help="figures file of an earlier layout, to set against this one")
    parser.add_argument("--compare-title", default="the earlier layout", help="name of the earlier layout")
    parser.add_argument("--title", default="the layout", help="name of the layout in the fragment")
    parser.add_argument("--clock", action="append", help="clock port, repeated; the first is the pixel clock "
                                                         "(default pix_clk and hclk)")
    parser.add_argument("--library", default="sg13g2_", help="name prefix of the standard cells")
    parser.add_argument("--workload-line", nargs=2, type=int, default=[128, 32], metavar=("ACTIVE", "BLANKING"))
    parser.add_argument("--product-line", nargs=2, type=int, default=[1920, 32], metavar=("ACTIVE", "BLANKING"))
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="percent by which the instances may miss the report's total")
    args = parser.parse_args()
    args.clock = args.clock or ["pix_clk", "hclk"]

    try:
        result = split(args)
        before = read_figures(args.compare) if args.compare else None
    except InputError as error:
        print(f"power_split: FAIL {error}", file=sys.stderr)
        sys.exit(1)

    lines = rst_lines(result)
    if before is not None:
        lines += compare_lines(result, before, args.compare_title)
    with open(args.rst, "w") as handle:
        handle.write("\n".join(lines))
    write_figures(args.figures, figures_lines(result))

    print(f"{result['title']}: {mw(result['total'])} mW at the workload, {mw(result['product_total'])} mW "
          "estimated at product timing")
    for key, label, figure in GROUPS:
        print(f"  {label:14s} {mw(result['groups'][key]):>8s} mW traced, {result['report'][figure]:8.3f} mW reported, "
              f"{mw(result['product_groups'][key]):>8s} mW at product timing")


if __name__ == "__main__":
    main()
