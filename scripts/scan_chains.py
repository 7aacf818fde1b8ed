#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist of rccb.

usage: scan_chains.py NETLIST PLUSARGS_OUT

Each chain starts at scan_in[i], runs through buffers and inverters to the
scan data pin (SCD) of a scan flop, from its Q the same way to the next
flop's SCD, and ends at scan_out[i]. The script writes one plusarg per chain
(+chain_length_I=N) for the scan shift bench, prints the lengths and exits 1
if a chain forks, loops, stops short, holds no flop or passes an odd number
of inverters between two stops.
"""

import re
import sys

CHAINS = 9
BUFFER_PREFIXES = ("sg13g2_buf_", "sg13g2_dlygate")
INVERTER_PREFIX = "sg13g2_inv_"
SCAN_FLOP_PREFIX = "sg13g2_sdf"


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index("module rccb"):]
    loads = {}
    outputs = {}
    aliases = {}
    cells = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "assign":
            left, right = statement.split("assign", 1)[1].split("=")
            aliases.setdefault(norm(right), []).append(norm(left))
            continue
        if words[0] in ("module", "input", "output", "wire", "endmodule", "inout"):
            continue
        match = re.match(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, inst, pins = match.groups()
        cells[inst] = cell
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
            net = norm(net)
            if pin in ("Q", "X", "Y", "GCLK", "L_HI", "L_LO"):
                outputs[(inst, pin)] = net
            else:
                loads.setdefault(net, []).append((inst, pin))
    return cells, loads, outputs, aliases


def norm(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def next_stops(net, cells, loads, outputs, aliases):
    """Scan flops (by SCD) and scan outputs reached from net through buffers
    and inverters, each with the parity of the inverters passed."""
    stops = []
    todo = [(net, 0)]
    seen = set()
    while todo:
        current, parity = todo.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            stops.append(("port", current, parity))
        todo.extend((alias, parity) for alias in aliases.get(current, []))
        for inst, pin in loads.get(current, []):
            cell = cells[inst]
            if cell.startswith(BUFFER_PREFIXES) and pin == "A":
                todo.append((outputs[(inst, "X")], parity))
            elif cell.startswith(INVERTER_PREFIX) and pin == "A":
                todo.append((outputs[(inst, "Y")], parity ^ 1))
            elif cell.startswith(SCAN_FLOP_PREFIX) and pin == "SCD":
                stops.append(("flop", inst, parity))
    return stops


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    cells, loads, outputs, aliases = read_netlist(sys.argv[1])
    flops_total = sum(1 for cell in cells.values() if cell.startswith(SCAN_FLOP_PREFIX))
    failures = []
    lengths = []
    on_chain = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = port
        length = 0
        while True:
            stops = next_stops(net, cells, loads, outputs, aliases)
            if len(stops) != 1:
                failures.append(f"chain {chain}: after {length} flops the path reaches {len(stops)} scan "
                                f"data pins or outputs: {stops[:4]}")
                break
            kind, name, parity = stops[0]
            if parity:
                failures.append(f"chain {chain}: an odd number of inverters before {name}")
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {name}")
                break
            if name in on_chain:
                failures.append(f"chain {chain} reaches {name} a second time")
                break
            on_chain.add(name)
            length += 1
            net = outputs[(name, "Q")]
        if length == 0:
            failures.append(f"chain {chain} holds no flop")
        lengths.append(length)
        print(f"chain {chain}: {length} flops")
    if len(on_chain) != flops_total:
        failures.append(f"{flops_total - len(on_chain)} of {flops_total} scan flops are on no chain")
    with open(sys.argv[2], "w") as out:
        for chain, length in enumerate(lengths):
            out.write(f"+chain_length_{chain}={length}\n")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print(f"{flops_total} scan flops on {CHAINS} chains")


if __name__ == "__main__":
    main()
