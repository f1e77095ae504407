#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import fail, write_cell_models


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    with open(args.design_json) as handle:
        design = json.load(handle)
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]

    # FILE LIST
    models = write_cell_models(args.cell_models, os.path.join(args.out, "cells"))
    with open(args.rtl_list) as handle:
        rtl = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    sources = models + sorted(args.macro_models) + rtl + bench["files"]
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for name in sources:
            if not os.path.isfile(name):
                fail(f"missing source {name}")
            handle.write(os.path.abspath(name) + "\n")

    # RUNS
    # Each run of the design file, once for each seed when a seed count is given.
    runs = []
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        if args.seeds:
            if not any(word.startswith("+seed=") for word in words):
                fail(f"run '{plusargs}' has no seed to vary")
            for seed in range(1, args.seeds + 1):
                runs.append([w if not w.startswith("+seed=") else f"+seed={seed}" for w in words])
        else:
            runs.append(words)
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        for words in runs:
            name = ",".join(word.lstrip("+") for word in words)
            handle.write(f"{name} {' '.join(words)} +period_ns={period}\n")
    print(f"{len(runs)} runs")


def report(args):
    with open(os.path.join(args.out, "runs.txt")) as handle:
        entries = [line.split() for line in handle if line.strip()]
    names = [words[0] for words in entries]
    periods = sorted({word.split("=", 1)[1] for words in entries for word in words if word.startswith("+period_ns=")})
    at = f" at clk_core {'/'.join(periods)} ns" if periods else ""
    lines = []
    failed = 0
    for name in names:
        log = os.path.join(args.out, "logs", f"{name}.log")
        status_file = log + ".status"
        problems = []
        try:
            with open(status_file) as handle:
                status = int(handle.read().strip())
        except (OSError, ValueError):
            status = None
            problems.append("no exit status")
        try:
            with open(log) as handle:
                text = [line.rstrip() for line in handle]
        except OSError:
            text = []
            problems.append("no log")
        if status not in (None, 0):
            problems.append(f"exit status {status}")
        body = [line for line in text if line]
        if not body or body[-1] != "BENCH PASS":
            problems.append("last line is not BENCH PASS")
        errors = [line for line in text if re.search(r"BENCH FAIL|ERROR|\$error|[Aa]ssertion", line)]
        if errors:
            problems.append(errors[0].strip())
        if problems:
            failed += 1
            lines.append(f"FAIL {name}: {'; '.join(problems)}")
        else:
            lines.append(f"pass {name}")
    verdict = (f"four-state bench on the RTL{at}: {'FAIL' if failed else 'PASS'}, "
               f"{len(names) - failed} of {len(names)} runs passed")
    if not names:
        verdict = f"four-state bench on the RTL{at}: FAIL, no runs"
        failed = 1
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + ["", verdict]) + "\n")
    print(verdict)
    for line in lines:
        if line.startswith("FAIL"):
            print(f"  {line}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Bench runs on the RTL in the four-state simulator.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--design-json", required=True)
    first.add_argument("--rtl-list", required=True)
    first.add_argument("--cell-models", required=True)
    first.add_argument("--macro-models", nargs="+", required=True)
    first.add_argument("--seeds", type=int, default=0)
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--out", required=True)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
