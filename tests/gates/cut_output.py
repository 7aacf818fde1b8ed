#!/usr/bin/env python3
"""Write a copy of a netlist whose out_valid port has lost its driver.

usage: cut_output.py NETLIST OUT

The cell that drives out_valid drives a new, unused net instead, so the port
floats. The four-state reset bench must fail on the copy.
"""

import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    pattern = re.compile(r"\.(X|Y|Q)\(out_valid\)")
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit(f"expected one driver of out_valid, found {len(found)}")
    text = pattern.sub(lambda m: f".{m.group(1)}(out_valid_cut)", text)
    text = text.replace(" wire ", " wire out_valid_cut;\n wire ", 1)
    open(target, "w").write(text)
    print("out_valid left undriven")


if __name__ == "__main__":
    main()
