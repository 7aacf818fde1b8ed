#!/usr/bin/env python3
"""Write a copy of a netlist with one flop of scan chain 0 bypassed.

usage: break_chain.py NETLIST OUT

The tenth flop of chain 0 takes its scan data from the input of the ninth,
so the chain is one flop short and the ninth flop's input forks. The scan
checks must fail on the copy.
"""

import re
import sys

sys.path.insert(0, __file__.rsplit("/", 3)[0] + "/scripts")
import scan_chains  # noqa: E402


def main():
    source, target = sys.argv[1:3]
    cells, loads, outputs, aliases = scan_chains.read_netlist(source)
    net = "scan_in[0]"
    flops = []
    while len(flops) < 10:
        stops = scan_chains.next_stops(net, cells, loads, outputs, aliases)
        kind, name, _ = stops[0]
        assert kind == "flop", stops
        flops.append(name)
        net = outputs[(name, "Q")]
    ninth, tenth = flops[8], flops[9]
    text = open(source).read()
    ninth_in = re.search(re.escape(ninth) + r"\s*\((.*?)\);", text, re.S).group(1)
    ninth_scd = re.search(r"\.SCD\((.*?)\)", ninth_in).group(1)
    start = text.index(tenth)
    end = text.index(");", start)
    block = re.sub(r"\.SCD\((.*?)\)", lambda m: f".SCD({ninth_scd})", text[start:end], count=1)
    open(target, "w").write(text[:start] + block + text[end:])
    print(f"chain 0: {tenth} now takes {ninth_scd.strip()}, bypassing {ninth}")


if __name__ == "__main__":
    main()
