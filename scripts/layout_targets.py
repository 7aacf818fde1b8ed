#!/usr/bin/env python3
"""Hold the layout to the floorplan targets that the sign-off command does not judge.

usage: layout_targets.py FLOORPLAN_LOG REPORT_JSON OUT

FLOORPLAN_LOG is the floorplan step's log (its effective utilization),
REPORT_JSON the sign-off report of the routed design. The script writes each
figure to OUT, one 'name value' per line, prints it with its target, and
exits 1 when a figure is missing or off target:

- starting utilization (cells, taps and macros over the core) 54 % +- 1;
- final utilization, reported, with no bound;
- outline ratio, die width over height, 1.6 +- 0.05;
- clock insertion delay and skew at every corner of every mode, reported,
  each of which must be present.
"""

import json
import re
import sys

START_UTILIZATION = (53.0, 55.0)
RATIO = (1.55, 1.65)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    log_path, report_path, out_path = sys.argv[1:]
    failures = []
    figures = {}

    found = re.findall(r"Effective utilization:\s+([0-9.]+)", open(log_path).read())
    if not found:
        failures.append(f"no effective utilization in {log_path}")
    else:
        figures["start_utilization_pct"] = 100.0 * float(found[-1])

    report = json.load(open(report_path))
    numbers = report.get("figures", {})
    for name in ("utilisation_pct", "die_width_um", "die_height_um"):
        if name not in numbers:
            failures.append(f"sign-off report has no figure {name}")
    if "utilisation_pct" in numbers:
        figures["final_utilization_pct"] = float(numbers["utilisation_pct"])
    if "die_width_um" in numbers and "die_height_um" in numbers:
        figures["outline_ratio"] = float(numbers["die_width_um"]) / float(numbers["die_height_um"])

    clock_figures = {name: value for name, value in numbers.items()
                     if re.match(r"clock_(latency|skew)_ns_\w+|clock_(latency|skew)_\w+_ns$", name)}
    if not clock_figures:
        failures.append("sign-off report has no clock latency or skew by mode and corner")
    figures.update(clock_figures)

    if "start_utilization_pct" in figures:
        value = figures["start_utilization_pct"]
        if not START_UTILIZATION[0] <= value <= START_UTILIZATION[1]:
            failures.append(f"starting utilization {value:.1f} % lies outside {START_UTILIZATION}")
    if "outline_ratio" in figures:
        value = figures["outline_ratio"]
        if not RATIO[0] <= value <= RATIO[1]:
            failures.append(f"outline ratio {value:.3f} lies outside {RATIO}")

    with open(out_path, "w") as out:
        for name, value in figures.items():
            out.write(f"{name} {value}\n")
            print(f"{name} {value}")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print("layout targets met")


if __name__ == "__main__":
    main()
