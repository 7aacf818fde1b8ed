#!/usr/bin/env python3
"""Hold the layout to the floorplan targets that the sign-off command does not judge.

usage: layout_targets.py [--target base|compact|uhd] [--grade] [--clock-tree REPORT]
                         FLOORPLAN_LOG SIGNOFF_OUT OUT

FLOORPLAN_LOG is the floorplan step's log (its effective utilization),
SIGNOFF_OUT the folder of a sign-off run on the routed design: its
report.json and, for each mode and corner, timing/MODE/CORNER/sta.tsv, whose
'sink' rows give each register's clock arrival. The script writes each
figure to OUT, one 'name value' per line, prints it, and exits 1 when a
figure is missing or off target:

- starting utilization (cells, taps and macros over the core) 54 % +- 1,
  68 % +- 1 for the compact derivative, 50.2 % +- 1 for the UHD derivative;
- final utilization, reported, with no bound;
- outline ratio, die width over height, 1.6 +- 0.05;
- for the compact derivative, die area at most 80 % of the base's
  (3,197,834 um2); for the UHD derivative, at most its fixed outline's
  6,620,337 um2;
- for each clock, mode and corner: insertion delay (mean and largest clock
  arrival at the registers) and skew (largest less smallest arrival),
  reported; every corner of every mode must have them.

--target picks the form whose targets apply, the base by default.
--grade is for a speed grade synthesized at another period on the fixed
outline: its starting utilization is reported with no bound.
--clock-tree REPORT adds the clock tree report of the routed layout (flow
report_clock_tree.tcl): every SRAM clocked at least 0.45 ns ahead of the
mean clock of its capture registers, and no leaf with more than six loads,
so that two of the cells' eight places stay free; the free places are
reported for each clock. Each clock gate's enable must meet its setup, and
no SRAM may take its clock from below the gate of its capture registers;
in the UHD derivative every SRAM's capture registers sit behind a gate.
"""

import glob
import json
import os
import re
import sys

TARGETS = {
    "base": {"start_utilization_pct": (53.0, 55.0), "max_die_um2": None},
    "compact": {"start_utilization_pct": (67.0, 69.0), "max_die_um2": 0.8 * 3997292.0},
    "uhd": {"start_utilization_pct": (49.2, 51.2), "max_die_um2": 6620700.0},
}
RATIO = (1.55, 1.65)
SRAM_LEAD_NS = 0.45
LEAF_LOADS = 6


def main():
    args = sys.argv[1:]
    grade = "--grade" in args
    args = [arg for arg in args if arg != "--grade"]
    options = {"--target": "base", "--clock-tree": None}
    for option in options:
        if option in args:
            at = args.index(option)
            if at + 1 >= len(args):
                sys.exit(__doc__)
            options[option] = args[at + 1]
            del args[at:at + 2]
    if len(args) != 3 or options["--target"] not in TARGETS:
        sys.exit(__doc__)
    target = TARGETS[options["--target"]]
    clock_tree = options["--clock-tree"]
    log_path, signoff_out, out_path = args
    report_path = os.path.join(signoff_out, "report.json")
    failures = []
    figures = {}

    found = re.findall(r"Effective utilization:\s+([0-9.]+)", open(log_path).read())
    if not found:
        failures.append(f"no effective utilization in {log_path}")
    if not os.path.exists(report_path):
        sys.exit(f"FAIL no sign-off report {report_path}")
    elif found:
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
        if target["max_die_um2"] is not None:
            figures["die_area_um2"] = float(numbers["die_width_um"]) * float(numbers["die_height_um"])

    corners = sorted(glob.glob(os.path.join(signoff_out, "timing", "*", "*", "sta.tsv")))
    if not corners:
        failures.append("sign-off run has no timing by mode and corner")
    for table in corners:
        mode, corner = table.split(os.sep)[-3:-1]
        arrivals = {}
        for line in open(table):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                arrivals.setdefault(fields[1], []).append(float(fields[3]))
        if not arrivals:
            failures.append(f"no clock arrivals at registers in {mode} {corner}")
        for clock, values in sorted(arrivals.items()):
            key = f"{clock}_{mode}_{corner}"
            figures[f"clock_insertion_mean_{key}_ns"] = sum(values) / len(values)
            figures[f"clock_insertion_max_{key}_ns"] = max(values)
            figures[f"clock_skew_{key}_ns"] = max(values) - min(values)

    if clock_tree is not None:
        tree = {}
        if os.path.exists(clock_tree):
            for line in open(clock_tree):
                words = line.split()
                if len(words) != 2:
                    failures.append(f"unread line in {clock_tree}: {line.strip()}")
                    continue
                tree[words[0]] = float(words[1])
        else:
            failures.append(f"no clock tree report {clock_tree}")
        leads = {name: value for name, value in tree.items() if name.endswith("_lead_capture_ns")}
        if len(leads) != 10:
            failures.append(f"the clock tree report gives {len(leads)} SRAM leads, the design has 10 SRAMs")
        for name, value in sorted(leads.items()):
            figures[name] = value
            if value < SRAM_LEAD_NS:
                failures.append(f"{name} {value:.3f} ns is less than {SRAM_LEAD_NS} ns")
        for clock in ("pix_clk", "hclk"):
            for name in (f"{clock}_leaf_loads_max", f"{clock}_free_leaf_places", f"{clock}_leaf_nets"):
                if name not in tree:
                    failures.append(f"the clock tree report has no {name}")
                else:
                    figures[name] = tree[name]
            if tree.get(f"{clock}_leaf_loads_max", LEAF_LOADS + 1) > LEAF_LOADS:
                failures.append(f"a {clock} leaf carries more than {LEAF_LOADS} loads")
        gates = sorted(name[len("gate_"):-len("_registers")] for name in tree
                       if name.startswith("gate_") and name.endswith("_registers"))
        figures["clock_gates"] = len(gates)
        for gate in gates:
            for figure in ("registers", "leaf_loads_max", "distance_um", "enable_slack_ns"):
                name = f"gate_{gate}_{figure}"
                if name not in tree:
                    failures.append(f"the clock tree report has no {name}")
                else:
                    figures[name] = tree[name]
            if tree.get(f"gate_{gate}_leaf_loads_max", 0) > LEAF_LOADS:
                failures.append(f"a leaf below clock gate {gate} carries more than {LEAF_LOADS} loads")
            if tree.get(f"gate_{gate}_enable_slack_ns", 0) < 0:
                failures.append(f"the enable of clock gate {gate} misses its setup by {-tree[f'gate_{gate}_enable_slack_ns']:.3f} ns")
        for name, value in sorted(tree.items()):
            if name.endswith("_clock_below_gate"):
                figures[name] = value
                if value != 0:
                    failures.append(f"{name[:-len('_clock_below_gate')]} takes its clock from below its capture registers' gate")
        if options["--target"] == "uhd":
            gated = [name for name, value in tree.items() if name.endswith("_capture_gated") and value == 1]
            if len(gated) != 10:
                failures.append(f"{len(gated)} of the 10 SRAMs have their capture registers behind a clock gate")

    if "start_utilization_pct" in figures and grade:
        pass
    elif "start_utilization_pct" in figures:
        value = figures["start_utilization_pct"]
        bounds = target["start_utilization_pct"]
        if not bounds[0] <= value <= bounds[1]:
            failures.append(f"starting utilization {value:.1f} % lies outside {bounds}")
    if "die_area_um2" in figures and figures["die_area_um2"] > target["max_die_um2"]:
        failures.append(f"die area {figures['die_area_um2']:.0f} um2 is more than {target['max_die_um2']:.0f} um2")
    if "outline_ratio" in figures:
        value = figures["outline_ratio"]
        if not RATIO[0] <= value <= RATIO[1]:
            failures.append(f"outline ratio {value:.3f} lies outside {RATIO}")

    with open(out_path, "w") as out:
        for name, value in figures.items():
            out.write(f"{name} {value:.4f}\n")
            print(f"{name} {value:.4f}")
    for failure in failures:
        print("FAIL", failure)
    if failures:
        sys.exit(1)
    print("layout targets met")


if __name__ == "__main__":
    main()
