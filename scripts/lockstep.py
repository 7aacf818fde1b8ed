#!/usr/bin/env python3
"""Steps of the UHD derivative's lockstep run (uhd/lockstep.mk), in which
release 1.4's RTL and the gated RTL are simulated side by side under the
derivative's bench.

usage:
  lockstep.py rename --prefix P SRC DST
      Writes a copy of every .sv file of SRC into DST in which every module
      and package that SRC defines with a name starting with rccb is renamed
      P + name, in its definition and in every use. Fails where a name
      starting with rccb is left that SRC does not define.
  lockstep.py check-ports --gated G.sv --reference R.sv --prefix P --lockstep L.sv
      The engine's ports of both copies (module rccb in G, P + rccb in R)
      must agree in name, direction and width, and the lockstep module in L
      must connect every input of the reference and compare every output.
  lockstep.py mutate --find TEXT --replace TEXT SRC DST
      Copies SRC to DST with TEXT replaced; fails unless it occurs once.
  lockstep.py bench --design design.json --from DIR --to DIR --reference-rtl DIR
                    --lockstep L.sv --out DIR
      Writes the plain lists of a run from the design's bench: sources.txt
      (the reference copy, the gated copy, the bench and the lockstep
      module, in that order), include.txt, defines.txt (NAME=VALUE),
      tests.txt (the names of the bench's +test= plusargs), top.txt and
      timescale.txt. Design files under --from are taken from --to.
  lockstep.py judge --expect pass|mismatch RUN_DIR
      Reads RUN_DIR/tests.txt and each test's log and exit status; with
      pass, every test must end with the bench's pass line and the lockstep
      summary with no mismatch; with mismatch, at least one test must stop
      on a lockstep mismatch, with a non-zero exit status.
"""

import argparse
import json
import os
import re
import sys

DEFINITION = re.compile(r"^\s*(module|package|interface|program)\s+(?:(?:automatic|static)\s+)?(rccb\w*)", re.M)
RCCB_NAME = re.compile(r"\brccb\w*")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:logic|wire|reg)?\s*(\[[^\]]+\])?\s*([\w\s,]+?)\s*,?\s*(?://.*)?$")


def fail(text):
    print(f"lockstep: {text}", file=sys.stderr)
    sys.exit(1)


# rename

def rename(args):
    sources = sorted(name for name in os.listdir(args.src) if name.endswith(".sv"))
    if not sources:
        fail(f"no .sv file in {args.src}")
    texts = {name: open(os.path.join(args.src, name)).read() for name in sources}
    defined = {}
    for name, text in texts.items():
        for match in DEFINITION.finditer(text):
            if match.group(2) in defined:
                fail(f"{match.group(2)} is defined twice ({defined[match.group(2)]} and {name})")
            defined[match.group(2)] = name
    if "rccb" not in defined or "rccb_pkg" not in defined:
        fail(f"{args.src} does not define the engine rccb and its package rccb_pkg")
    os.makedirs(args.dst, exist_ok=True)
    pattern = re.compile(r"\b(" + "|".join(sorted(defined, key=len, reverse=True)) + r")\b")
    left = []
    for name, text in texts.items():
        renamed = pattern.sub(lambda match: args.prefix + match.group(1), text)
        left += [f"{name}: {token}" for token in RCCB_NAME.findall(renamed)]
        with open(os.path.join(args.dst, name), "w") as out:
            out.write(renamed)
    if left:
        fail("names that the copy does not define are left: " + ", ".join(sorted(set(left))))
    modules = sum(1 for name in defined if not name.endswith("_pkg"))
    print(f"lockstep: {args.dst}: {modules} modules and {len(defined) - modules} package renamed "
          f"with the prefix {args.prefix} in {len(sources)} files")


# ports

def engine_ports(path, module):
    text = open(path).read()
    match = re.search(r"^\s*module\s+" + re.escape(module) + r"\b[^(]*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"no module {module} in {path}")
    ports = {}
    for line in match.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        port = PORT.match(line)
        if not port:
            fail(f"{path}: port line not understood: {line}")
        width = (port.group(2) or "").replace(" ", "")
        for name in port.group(3).split(","):
            if name.strip():
                ports[name.strip()] = (port.group(1), width)
    return ports


def check_ports(args):
    gated = engine_ports(args.gated, "rccb")
    reference = engine_ports(args.reference, args.prefix + "rccb")
    if gated != reference:
        differ = sorted(set(gated.items()) ^ set(reference.items()))
        fail(f"the engine's ports differ between the copies: {differ}")
    text = open(args.lockstep).read()
    missing = []
    for name, (direction, _) in gated.items():
        connected = re.search(r"\.\s*" + name + r"\s*\(\s*" + (name if direction == "input" else "ref_" + name) + r"\s*\)", text)
        if not connected:
            missing.append(f"{direction} {name} is not connected to the reference")
        if direction != "input" and not re.search(r"`RCCB_LOCKSTEP_PORT\(\s*" + name + r"\s*,\s*ref_" + name + r"\s*\)", text):
            missing.append(f"output {name} is not compared")
    if missing:
        fail(f"{args.lockstep}: " + "; ".join(missing))
    outputs = sorted(name for name, (direction, _) in gated.items() if direction != "input")
    print(f"lockstep: {len(gated) - len(outputs)} inputs shared and {len(outputs)} outputs compared: {' '.join(outputs)}")


# mutate

def mutate(args):
    text = open(args.src).read()
    count = text.count(args.find)
    if count != 1:
        fail(f"{args.src}: '{args.find}' occurs {count} times, not once")
    with open(args.dst, "w") as out:
        out.write(text.replace(args.find, args.replace))
    print(f"lockstep: {args.dst}: '{args.find}' replaced by '{args.replace}'")


# bench

def bench(args):
    design = json.load(open(args.design))
    run = design["bench"]
    prefix = args.source_from.rstrip("/") + "/"
    gated = []
    for path in design["files"]:
        if not path.startswith(prefix):
            fail(f"design file {path} does not lie under {prefix}")
        gated.append(os.path.join(args.source_to, path[len(prefix):]))
    reference = [os.path.join(args.reference_rtl, os.path.basename(path)) for path in design["files"]]
    # the reference copy holds the base's files: a file that the patches
    # add to the gated copy is not in it
    reference = [path for path in reference if os.path.exists(path)]
    sources = reference + gated + run["files"] + [args.lockstep]
    for path in sources:
        if not os.path.exists(path):
            fail(f"missing source {path}")
    tests = []
    for plusarg in run["plusargs"]:
        if not plusarg.startswith("+test="):
            fail(f"plusarg {plusarg} is not a +test=")
        tests.append(plusarg[len("+test="):])
    os.makedirs(args.out, exist_ok=True)
    lists = {
        "sources.txt": sources,
        "include.txt": run.get("inc", []),
        "defines.txt": [f"{name}={value}" for name, value in run.get("defines", {}).items()],
        "tests.txt": tests,
        "top.txt": [run["top"]],
        "timescale.txt": [run["timescale"]],
    }
    for name, lines in lists.items():
        with open(os.path.join(args.out, name), "w") as out:
            out.write("".join(line + "\n" for line in lines))
    print(f"lockstep: {len(reference)} reference, {len(gated)} gated and {len(run['files'])} bench files, "
          f"{len(tests)} tests: {' '.join(tests)}")


# judge

SUMMARY = re.compile(r"^LOCKSTEP (PASS|FAIL) test=(\S+): (\d+) pix_clk cycles, (\d+) hclk cycles, (\d+) edge samples, "
                     r"(\d+) edge compares, (\d+) settled compares, (\d+) mismatch", re.M)


def judge(args):
    tests = open(os.path.join(args.run_dir, "tests.txt")).read().split()
    if not tests:
        fail(f"{args.run_dir}/tests.txt names no test")
    passed = []
    failed = []
    mismatched = []
    print(f"{'test':<10} {'pix_clk':>8} {'hclk':>8} {'samples':>9} {'edge cmp':>10} {'settled':>9}  result")
    for test in tests:
        log_path = os.path.join(args.run_dir, f"{test}.log")
        status_path = os.path.join(args.run_dir, f"{test}.status")
        if not os.path.exists(log_path) or not os.path.exists(status_path):
            print(f"{test:<10} {'':>8} {'':>8} {'':>9} {'':>10} {'':>9}  FAIL: no log")
            failed.append(test)
            continue
        log = open(log_path, errors="replace").read()
        status = open(status_path).read().strip()
        summary = SUMMARY.search(log)
        mismatch = re.search(r"^LOCKSTEP MISMATCH .*$", log, re.M)
        lines = [line.strip() for line in log.splitlines() if line.strip()]
        bench_pass = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
        figures = summary.groups()[2:7] if summary else ("-",) * 5
        reasons = []
        if status != "0":
            reasons.append(f"exit status {status}")
        if mismatch:
            reasons.insert(0, mismatch.group(0))
            if status != "0":
                mismatched.append(test)
        if not bench_pass:
            bench_fail = [line for line in lines if line.startswith("BENCH FAIL")]
            reasons.append(bench_fail[0] if bench_fail else "no BENCH PASS line")
        if not summary:
            reasons.append("no lockstep summary")
        elif summary.group(1) != "PASS" or summary.group(2) != test or int(summary.group(8)) != 0:
            reasons.append(f"lockstep summary {summary.group(1)} for test {summary.group(2)}")
        elif min(int(summary.group(number)) for number in (3, 4, 6, 7)) == 0:
            reasons.append("a count of the summary is zero")
        if not reasons:
            result = "PASS"
        elif test in mismatched:
            result = "stopped, as it should: " + mismatch.group(0)
        else:
            result = "FAIL: " + "; ".join(reasons)
        print(f"{test:<10} {figures[0]:>8} {figures[1]:>8} {figures[2]:>9} {figures[3]:>10} {figures[4]:>9}  {result}")
        (failed if reasons else passed).append(test)
    if args.expect == "pass":
        print(f"lockstep: {len(passed)} passed, {len(failed)} failed")
        if failed:
            sys.exit(1)
    else:
        if not mismatched:
            fail(f"no test of {args.run_dir} stopped on a lockstep mismatch")
        print(f"lockstep: the broken copy mismatches in {len(mismatched)} of {len(tests)} tests "
              f"({' '.join(mismatched)}), as it should")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("rename")
    command.add_argument("--prefix", required=True)
    command.add_argument("src")
    command.add_argument("dst")
    command = commands.add_parser("check-ports")
    command.add_argument("--gated", required=True)
    command.add_argument("--reference", required=True)
    command.add_argument("--prefix", required=True)
    command.add_argument("--lockstep", required=True)
    command = commands.add_parser("mutate")
    command.add_argument("--find", required=True)
    command.add_argument("--replace", required=True)
    command.add_argument("src")
    command.add_argument("dst")
    command = commands.add_parser("bench")
    command.add_argument("--design", required=True)
    command.add_argument("--from", dest="source_from", required=True)
    command.add_argument("--to", dest="source_to", required=True)
    command.add_argument("--reference-rtl", required=True)
    command.add_argument("--lockstep", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--expect", choices=("pass", "mismatch"), required=True)
    command.add_argument("run_dir")
    args = parser.parse_args()
    {"rename": rename, "check-ports": check_ports, "mutate": mutate, "bench": bench, "judge": judge}[args.command](args)


if __name__ == "__main__":
    main()
