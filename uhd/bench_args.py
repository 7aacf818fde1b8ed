#!/usr/bin/env python3
"""Build arguments and plusargs of one run of a design's bench, from its design.json."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design.json")
    parser.add_argument("run", help="text that names the run among the bench's plusargs, e.g. test=workload")
    parser.add_argument("build_args", help="file for the build arguments")
    parser.add_argument("run_args", help="file for the run's plusargs")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    runs = [entry for entry in bench["plusargs"] if args.run in entry]
    if len(runs) != 1:
        sys.exit(f"{args.design}: {len(runs)} bench runs match '{args.run}', expected one")

    lines = [f"--top-module {bench['top']}"]
    if bench.get("timescale"):
        lines.append(f"--timescale {bench['timescale']}")
    for folder in list(design.get("inc") or []) + list(bench.get("inc") or []):
        lines.append(f"+incdir+{folder}")
    for name, value in (bench.get("defines") or {}).items():
        lines.append(f"-D{name}={value}")
    lines += design["files"] + bench["files"]
    with open(args.build_args, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # the sign-off bench adds the first clock's period last
    period = design["clocks"][0]["period_ns"]
    with open(args.run_args, "w") as handle:
        handle.write(f"{runs[0]} +period_ns={period}\n")


if __name__ == "__main__":
    main()
