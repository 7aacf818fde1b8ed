#!/usr/bin/env python3
"""Scale every capacitance of a SPEF file by one factor.

usage: spef_scale.py IN OUT FACTOR

The extraction rules of the kit are nominal only, so the slow and fast
corners take the nominal extraction with its capacitance scaled: the net
totals of *D_NET and every entry of the *CAP sections, ground and coupling
alike. Resistance is left as extracted. The script exits 1 on a file
without nets or on a line of a *CAP section that it cannot read.
"""

import sys


def scale(value, factor, where):
    try:
        return "%.6g" % (float(value) * factor)
    except ValueError:
        sys.exit("%s: capacitance %s is no number" % (where, value))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    in_path, out_path, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

    nets = 0
    in_cap = False
    with open(in_path) as source, open(out_path, "w") as out:
        for number, line in enumerate(source, 1):
            words = line.split()
            if words and words[0] == "*D_NET":
                if len(words) != 3:
                    sys.exit("%s:%d: unreadable *D_NET line" % (in_path, number))
                line = "*D_NET %s %s\n" % (words[1], scale(words[2], factor, "%s:%d" % (in_path, number)))
                nets += 1
            elif words and words[0].startswith("*"):
                in_cap = words[0] == "*CAP"
            elif in_cap and words:
                if len(words) not in (3, 4):
                    sys.exit("%s:%d: unreadable capacitance" % (in_path, number))
                line = " ".join(words[:-1] + [scale(words[-1], factor, "%s:%d" % (in_path, number))]) + "\n"
            out.write(line)

    if not nets:
        sys.exit("%s: no *D_NET" % in_path)
    print("%s: %d nets, capacitance times %g" % (out_path, nets, factor))


if __name__ == "__main__":
    main()
