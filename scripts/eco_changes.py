#!/usr/bin/env python3
"""Changes of a revision against the routed base, and the patch that adds
them.

usage: eco_changes.py BASE_SYNTH ECO_SYNTH BASE_FINAL EXPECTED LIBERTY... --list OUT --patch OUT.tcl [--json OUT.json]

The JSON form holds the same patch for the scripts of the metal-only ECO.

Exits 1 where the new registers and changed cones differ from EXPECTED.
"""

import argparse
import ast
import hashlib
import json
import random
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[(){},.;\[\]:]")


def tcl_word(text):
    return "{" + text + "}"


# liberty

def read_liberty(paths):
    """Pin directions of each cell, and whether the cell holds state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                opening = text.find("{", index)
                closing = text.find("}", index)
                if opening != -1 and opening < closing:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = closing + 1
            body = text[start:index]
            pins = {}
            functions = {}
            for pin in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(3))
                if direction:
                    pins[pin.group(2)] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(3))
                if function:
                    functions[pin.group(2)] = function.group(1)
            state = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            cells[name] = {"pins": pins, "state": state, "functions": functions}
    return cells


# netlist

class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.read(path)
        self.drivers = {}
        self.loads = {}

    def read(self, path):
        text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        tokens = TOKEN.findall(text)
        position = tokens.index("module")
        position = tokens.index(";", position) + 1
        ranges = {}
        while tokens[position] != "endmodule":
            statement = []
            while tokens[position] != ";":
                statement.append(tokens[position])
                position += 1
            position += 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire"):
                names, width = self.declaration(statement[1:])
                if keyword == "wire":
                    continue
                for name in names:
                    bits = [name] if width is None else [f"{name}[{bit}]" for bit in width]
                    (self.inputs if keyword == "input" else self.outputs).extend(bits)
                    if width is not None:
                        ranges[name] = width
            elif keyword == "assign":
                raise SystemExit(f"{path}: assign statements are not expected")
            else:
                self.instance(statement, ranges)

    @staticmethod
    def declaration(words):
        width = None
        if words and words[0] == "[":
            high, low = int(words[1]), int(words[3])
            step = -1 if high >= low else 1
            width = list(range(high, low + step, step))
            words = words[5:]
        return [norm(word) for word in words if word != ","], width

    def instance(self, words, ranges):
        cell, name = words[0], norm(words[1])
        connections = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ",":
                index += 1
                continue
            assert words[index] == ".", (name, words[index:index + 5])
            pin = words[index + 1]
            depth = 0
            index += 2
            expression = []
            while True:
                word = words[index]
                if word == "(":
                    depth += 1
                    if depth == 1:
                        index += 1
                        continue
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        index += 1
                        break
                expression.append(word)
                index += 1
            bits = expand(expression)
            if len(bits) == 1:
                connections[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        self.instances[name] = (cell, connections)

    def index(self, liberty):
        for name, (cell, connections) in self.instances.items():
            pins = liberty.get(cell, {"pins": {}})["pins"]
            for pin, net in connections.items():
                if net is None:
                    continue
                if pins.get(pin.split("[")[0]) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.drivers[port] = ("port", port)


def norm(word):
    return word[1:] if word.startswith("\\") else word


def expand(words):
    """Bits of a connection, most significant first; constants stay as text."""
    if not words:
        return [None]
    if words[0] == "{":
        bits = []
        item = []
        for word in words[1:-1]:
            if word == ",":
                bits.extend(expand(item))
                item = []
            else:
                item.append(word)
        bits.extend(expand(item))
        return bits
    if len(words) == 4 and words[1] == "[":
        return [f"{norm(words[0])}[{words[2]}]"]
    if len(words) == 1:
        return [norm(words[0])]
    raise SystemExit(f"connection not understood: {' '.join(words)}")


# structural keys, supports and simulated values

def register_name(instance):
    return instance.split("$")[0]


def family(cell):
    return re.sub(r"_\d+$", "", cell)


PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1


def pattern(name):
    """Random values of a boundary signal, the same in both revisions."""
    seed = hashlib.sha256(name.encode()).digest()
    return random.Random(seed).getrandbits(PATTERN_BITS)


def python_function(text):
    """A Liberty function as a Python expression over integers, where a
    constant 1 means every pattern bit set."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile("-1" if text.strip() == "1" else text, text, "eval")


class Keys:
    """Structural keys, numbered in one table for both netlists so that
    equal numbers mean equal structure; the boundary signals that each net
    depends on, as a bit set over one table of names; and each net's values
    under random patterns of the boundary signals."""

    def __init__(self, liberty):
        self.liberty = liberty
        self.table = {}
        self.boundaries = {}
        self.functions = {}
        for cell, data in liberty.items():
            for pin, text in data["functions"].items():
                if not data["state"]:
                    self.functions[(cell, pin)] = python_function(text)

    def number(self, item):
        return self.table.setdefault(item, len(self.table))

    def boundary(self, cell):
        return cell not in self.liberty or self.liberty[cell]["state"] or not cell.startswith("sg13g2_")

    def leaf(self, name):
        index = self.boundaries.setdefault(name, len(self.boundaries))
        return self.number(("boundary", name)), 1 << index, pattern(name)

    def compute(self, netlist):
        """Key, support and value of every net."""
        result = {}
        for net in list(netlist.drivers) + list(netlist.loads):
            stack = [net]
            while stack:
                current = stack[-1]
                if current in result:
                    stack.pop()
                    continue
                driver = netlist.drivers.get(current)
                if driver is None:
                    result[current] = self.leaf("undriven " + current)
                    stack.pop()
                    continue
                instance, pin = driver
                if instance == "port":
                    result[current] = self.leaf(pin)
                    stack.pop()
                    continue
                cell, connections = netlist.instances[instance]
                if self.boundary(cell):
                    result[current] = self.leaf(f"{register_name(instance)}/{pin}")
                    stack.pop()
                    continue
                inputs = sorted((p, n) for p, n in connections.items() if p != pin and n is not None)
                missing = [n for p, n in inputs if n not in result]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                if cell.startswith("sg13g2_buf_"):
                    result[current] = result[inputs[0][1]]
                    continue
                key = self.number((family(cell), pin, tuple((p, result[n][0]) for p, n in inputs)))
                support = 0
                for _, n in inputs:
                    support |= result[n][1]
                values = {p: result[n][2] for p, n in inputs}
                value = eval(self.functions[(cell, pin)], {}, values) & MASK
                result[current] = (key, support, value)
        return result


def endpoints(netlist, nets, keymaker):
    """Key and value of every endpoint: register and macro input pins,
    output ports."""
    result = {}
    for name, (cell, connections) in netlist.instances.items():
        if not keymaker.boundary(cell):
            continue
        pins = keymaker.liberty.get(cell, {"pins": {}})["pins"]
        for pin, net in connections.items():
            if pins.get(pin.split("[")[0]) == "output":
                continue
            result[(register_name(name), pin)] = nets.get(net)
    for port in netlist.outputs:
        result[("output", port)] = nets.get(port)
    return result


def endpoint_text(endpoint):
    name, pin = endpoint
    if name == "output":
        return pin
    return name if pin == "D" else f"{name}/{pin}"


# expected changes

def bit_names(pattern):
    match = re.fullmatch(r"(.*)\[(\d+):(\d+)\](.*)", pattern)
    if not match:
        return [pattern]
    head, high, low, tail = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4)
    return [f"{head}[{bit}]{tail}" for bit in range(high, low - 1, -1)]


def read_expected(path):
    expected = {"new": set(), "changed": set()}
    for line in open(path):
        line = line.split("#")[0].strip()
        if line:
            kind, pattern = line.split()
            expected[kind].update(bit_names(pattern))
    return expected


# resolving nets in the routed netlist

class Routed:
    def __init__(self, netlist, boundary):
        self.netlist = netlist
        self.registers = {}
        for name, (cell, _) in netlist.instances.items():
            if boundary(cell):
                self.registers[register_name(name)] = name

    def pin_net(self, instance, pin):
        return self.netlist.instances[instance][1].get(pin)

    def port_net(self, port):
        """An input port's net after its input buffer, where it has one."""
        loads = self.netlist.loads.get(port, [])
        if len(loads) == 1:
            instance, pin = loads[0]
            cell = self.netlist.instances[instance][0]
            if cell.startswith("sg13g2_buf_") and pin == "A":
                return self.pin_net(instance, "X")
        return port

    def output_buffer(self, port):
        driver = self.netlist.drivers.get(port)
        if driver is None:
            raise SystemExit(f"output {port} has no driver in the routed netlist")
        instance, pin = driver
        cell = self.netlist.instances[instance][0]
        if not cell.startswith("sg13g2_buf_"):
            raise SystemExit(f"output {port} is driven by {instance} ({cell}), not by a buffer")
        return instance


# proofs with the SMT solver

def smt_expression(text, inputs):
    """A Liberty function as an SMT-LIB term over the terms of its inputs."""
    text = text.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    if text in ("0", "1"):
        return "false" if text == "0" else "true"
    operators = {ast.BitAnd: "and", ast.BitOr: "or", ast.BitXor: "xor"}

    def term(node):
        if isinstance(node, ast.BinOp):
            return f"({operators[type(node.op)]} {term(node.left)} {term(node.right)})"
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
            return f"(not {term(node.operand)})"
        if isinstance(node, ast.Name):
            return inputs[node.id]
        raise SystemExit(f"function not understood: {text}")

    return term(ast.parse(text, mode="eval").body)


class Formula:
    """Definitions of nets of several netlists as SMT-LIB terms, with the
    boundary signals shared by name."""

    def __init__(self, keymaker):
        self.keymaker = keymaker
        self.lines = []
        self.leaves = {}
        self.symbols = {}

    def leaf(self, name):
        if name not in self.leaves:
            self.leaves[name] = f"b{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[name]} Bool)")
        return self.leaves[name]

    def net(self, netlist, tag, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.symbols:
                stack.pop()
                continue
            driver = netlist.drivers.get(current)
            if driver is None:
                self.symbols[(tag, current)] = self.leaf(f"undriven {tag} {current}")
                stack.pop()
                continue
            instance, pin = driver
            if instance == "port":
                self.symbols[(tag, current)] = self.leaf(pin)
                stack.pop()
                continue
            cell, connections = netlist.instances[instance]
            if self.keymaker.boundary(cell):
                self.symbols[(tag, current)] = self.leaf(f"{register_name(instance)}/{pin}")
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if p != pin and n is not None}
            missing = [n for n in inputs.values() if (tag, n) not in self.symbols]
            if missing:
                stack.extend(missing)
                continue
            stack.pop()
            symbol = f"{tag}{len(self.symbols)}"
            text = self.keymaker.liberty[cell]["functions"][pin]
            body = smt_expression(text, {p: self.symbols[(tag, n)] for p, n in inputs.items()})
            self.lines.append(f"(define-fun {symbol} () Bool {body})")
            self.symbols[(tag, current)] = symbol
        return self.symbols[(tag, net)]


def prove(candidates, eco, routed, keymaker):
    """The candidates whose two nets the solver proves equal."""
    if not candidates:
        return {}
    formula = Formula(keymaker)
    pairs = [(net, other, formula.net(eco, "e", net), formula.net(routed, "r", other))
             for net, other in sorted(candidates.items())]
    script = formula.lines + ["(set-option :timeout 20000)"]
    for _, _, left, right in pairs:
        script += ["(push 1)", f"(assert (not (= {left} {right})))", "(check-sat)", "(pop 1)"]
    result = subprocess.run(["z3", "-in", "-smt2"], input="\n".join(script), capture_output=True, text=True)
    answers = result.stdout.split()
    if len(answers) != len(pairs) or any(a not in ("sat", "unsat", "unknown") for a in answers):
        raise SystemExit(f"the solver gave no answer for each pair: {result.stdout[:200]} {result.stderr[:200]}")
    return {net: other for (net, other, _, _), answer in zip(pairs, answers) if answer == "unsat"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("final")
    parser.add_argument("expected")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--list", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--json")
    arguments = parser.parse_args()

    liberty = read_liberty(arguments.liberty)
    base = Netlist(arguments.base)
    eco = Netlist(arguments.eco)
    for netlist in (base, eco):
        netlist.index(liberty)
    keymaker = Keys(liberty)
    base_keys = keymaker.compute(base)
    eco_keys = keymaker.compute(eco)
    base_ends = endpoints(base, base_keys, keymaker)
    eco_ends = endpoints(eco, eco_keys, keymaker)

    # A cone that differs in structure has changed only if its values differ
    # too, since synthesis restructures much of the unchanged logic.
    base_registers = {register_name(n): c for n, (c, _) in base.instances.items() if keymaker.boundary(c)}
    eco_registers = {register_name(n): (n, c) for n, (c, _) in eco.instances.items() if keymaker.boundary(c)}
    new = sorted(r for r in eco_registers if r not in base_registers)
    removed = sorted(r for r in base_registers if r not in eco_registers)
    changed = []
    restructured = 0
    for endpoint, (key, _, value) in sorted(eco_ends.items()):
        if endpoint[0] in new:
            continue
        if endpoint not in base_ends:
            changed.append(endpoint)
        elif base_ends[endpoint][0] != key:
            if base_ends[endpoint][2] == value:
                restructured += 1
            else:
                changed.append(endpoint)

    required = read_expected(arguments.expected)
    found_changed = {endpoint_text(e) for e in changed}
    problems = []
    for name in removed:
        problems.append(f"register removed: {name}")
    for name in sorted(set(new) ^ required["new"]):
        problems.append(f"register {'not expected' if name in new else 'missing'}: {name}")
    for name in sorted(found_changed - required["changed"]):
        problems.append(f"cone changed, not expected: {name}")
    for name in sorted(required["changed"] - found_changed):
        problems.append(f"cone expected to change, unchanged: {name}")

    with open(arguments.list, "w") as listing:
        for name in new:
            listing.write(f"new {name} {eco_registers[name][1]}\n")
        for endpoint in changed:
            listing.write(f"changed {endpoint_text(endpoint)}\n")
        listing.write(f"restructured {restructured}\n")
        for problem in problems:
            listing.write(f"FAIL {problem}\n")
    print(f"{len(new)} new registers, {len(changed)} changed cones, "
          f"{restructured} cones restructured with the same values on {PATTERN_BITS} patterns")
    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        return 1

    # A net of the routed base is reused where it has the same structure, or
    # the same values once the solver proves it equal: comparisons of wide
    # words agree on every random pattern and still differ.
    routed = Routed(Netlist(arguments.final), keymaker.boundary)
    routed.netlist.index(liberty)
    routed_nets = keymaker.compute(routed.netlist)
    by_structure = {}
    by_value = {}
    for net, (key, support, value) in routed_nets.items():
        driver = routed.netlist.drivers.get(net)
        if driver is None or net in routed.netlist.outputs:
            continue
        instance, pin = driver
        if instance == "port":
            net = routed.port_net(pin)
            rank = 0
        else:
            cell = routed.netlist.instances[instance][0]
            if cell.startswith("sg13g2_tie"):
                continue
            rank = 1 if cell.startswith("sg13g2_buf_") else 0
        for table, index in ((by_structure, key), (by_value, (support, value))):
            if index not in table or rank < table[index][0]:
                table[index] = (rank, net)

    new_register_q = {}
    for name in new:
        instance, cell = eco_registers[name]
        for pin, net in eco.instances[instance][1].items():
            if liberty[cell]["pins"].get(pin) == "output":
                new_register_q[net] = net

    roots = []
    for name in new:
        instance, cell = eco_registers[name]
        roots.extend(n for p, n in eco.instances[instance][1].items()
                     if p != "CLK" and liberty[cell]["pins"].get(p) != "output")
    for name, pin in changed:
        if name == "output":
            roots.append(pin)
        else:
            instance = next(n for n in eco.instances if register_name(n) == name)
            roots.append(eco.instances[instance][1][pin])

    candidates = {}
    seen = set()
    todo = list(roots)
    while todo:
        net = todo.pop()
        if net in seen or net in new_register_q:
            continue
        seen.add(net)
        key, support, value = eco_keys[net]
        if key in by_structure:
            continue
        if (support, value) in by_value:
            candidates[net] = by_value[(support, value)][1]
        instance, pin = eco.drivers[net]
        if instance == "port" or keymaker.boundary(eco.instances[instance][0]):
            continue
        todo.extend(n for p, n in eco.instances[instance][1].items() if p != pin and n is not None)
    proven = prove(candidates, eco, routed.netlist, keymaker)
    print(f"reuse by value: {len(proven)} of {len(candidates)} candidates proved equal")

    # the cones to copy
    new_nets = list(new_register_q)
    new_cells = []
    resolved = {net: "new:" + net for net in new_register_q}

    def resolve(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in resolved:
                stack.pop()
                continue
            key = eco_keys[current][0]
            known = by_structure[key][1] if key in by_structure else proven.get(current)
            if known:
                resolved[current] = "old:" + known
                stack.pop()
                continue
            instance, pin = eco.drivers[current]
            if instance == "port":
                raise SystemExit(f"input port {pin} not found in the routed netlist")
            cell, connections = eco.instances[instance]
            if keymaker.boundary(cell):
                raise SystemExit(f"register {instance} is neither new nor in the routed netlist")
            inputs = [(p, n) for p, n in sorted(connections.items()) if p != pin and n is not None]
            missing = [n for p, n in inputs if n not in resolved]
            if missing and not cell.startswith("sg13g2_tie"):
                stack.extend(missing)
                continue
            if cell.startswith("sg13g2_buf_"):
                resolved[current] = resolved[inputs[0][1]]
            else:
                net_name = f"eco_net_{len(new_nets)}"
                new_nets.append(net_name)
                new_cells.append((f"eco_cell_{len(new_cells)}", cell,
                                  [(p, resolved[n]) for p, n in inputs] + [(pin, "new:" + net_name)]))
                resolved[current] = "new:" + net_name
            stack.pop()
        return resolved[net]

    flops = []
    for name in new:
        instance, cell = eco_registers[name]
        connections = eco.instances[instance][1]
        clock = connections["CLK"]
        if clock in eco.inputs:
            domain = clock
        else:
            gate, _ = eco.drivers[clock]
            if "lgcp" not in eco.instances[gate][0]:
                raise SystemExit(f"{instance}: clock {clock} is neither a port nor a clock gate output")
            domain = register_name(gate)
        pins = []
        for pin, net in sorted(connections.items()):
            if pin == "CLK" or liberty[cell]["pins"].get(pin) == "output":
                continue
            driver = eco.drivers.get(net)
            if pin == "RESET_B" and driver and eco.instances.get(driver[0], ("",))[0] == "sg13g2_tiehi":
                pins.append((pin, "tie_high"))
            else:
                pins.append((pin, resolve(net)))
        flops.append((instance, cell, domain, pins + [("Q", resolved[connections["Q"]])]))

    reconnect = []
    for endpoint in changed:
        name, pin = endpoint
        if name == "output":
            net = resolve(pin)
            reconnect.append((routed.output_buffer(pin), "A", net))
            continue
        instance = next(n for n in eco.instances if register_name(n) == name)
        if pin == "CLK":
            raise SystemExit(f"clock of {name} changed; the patch does not rebuild clocks")
        net = resolve(eco.instances[instance][1][pin])
        routed_instance = routed.registers.get(name)
        if routed_instance is None:
            raise SystemExit(f"register {name} not found in the routed netlist")
        reconnect.append((routed_instance, pin, net))

    # database names keep escaped brackets
    def database_name(text):
        return text.replace("[", "\\[").replace("]", "\\]")

    def net_reference(reference):
        kind, name = reference.split(":", 1)
        return [kind, database_name(name)]

    with open(arguments.patch, "w") as patch:
        patch.write(f"set eco_nets {{{' '.join(tcl_word(database_name(n)) for n in new_nets)}}}\n")
        patch.write("set eco_cells {\n")
        for name, cell, pins in new_cells:
            connections = " ".join(f"{p} {{{' '.join(net_reference(r))}}}" for p, r in pins)
            patch.write(f"  {{{tcl_word(name)} {cell} {{{connections}}}}}\n")
        patch.write("}\n")
        patch.write("set eco_flops {\n")
        for name, cell, domain, pins in flops:
            connections = " ".join(
                f"{p} {{{r}}}" if r == "tie_high" else f"{p} {{{' '.join(net_reference(r))}}}" for p, r in pins)
            patch.write(f"  {{{tcl_word(database_name(name))} {cell} {tcl_word(database_name(domain))} {{{connections}}}}}\n")
        patch.write("}\n")
        patch.write("set eco_reconnect {\n")
        for instance, pin, reference in reconnect:
            patch.write(f"  {{{tcl_word(database_name(instance))} {pin} {{{' '.join(net_reference(reference))}}}}}\n")
        patch.write("}\n")
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"cells": [{"name": n, "master": c, "pins": dict(p)} for n, c, p in new_cells],
                       "flops": [{"name": register_name(n), "instance": n, "master": c, "clock": d, "pins": dict(p)}
                                 for n, c, d, p in flops],
                       "reconnect": [{"instance": i, "pin": p, "net": r} for i, p, r in reconnect]},
                      handle, indent=1)
    print(f"patch: {len(new_cells)} gates, {len(flops)} registers, {len(reconnect)} pins reconnected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
