#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import fail, write_cell_models


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    models = write_cell_models(args.cell_models, os.path.join(args.out, "cells"))
    if args.design == "rtl":
        with open(args.rtl_list) as handle:
            design = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    else:
        if not os.path.isfile(args.design):
            fail(f"no netlist {args.design}")
        design = [args.design]
    top = os.path.join(args.out, "dut_module.svh")
    with open(top, "w") as handle:
        handle.write(f"`define DUT_MODULE {args.top}\n")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for name in [top] + models + sorted(args.macro_models) + design + [args.testbench]:
            if not os.path.isfile(name):
                fail(f"missing source {name}")
            handle.write(os.path.abspath(name) + "\n")


def report(args):
    unknown = []
    summary = None
    other = []
    try:
        with open(args.log) as handle:
            for line in handle:
                line = line.rstrip()
                if line.startswith("unknown "):
                    unknown.append(line[len("unknown "):])
                elif re.match(r"^checked \d+ outputs in \d+ samples, \d+ failures$", line):
                    summary = line
                elif line.startswith(("wrong ID", "forwarded", "time-out")):
                    other.append(line)
    except OSError:
        pass

    failures = [f"unknown or floating: {entry}" for entry in unknown] + other
    if summary is None:
        failures.append("the simulation did not finish")
    else:
        samples = int(re.search(r"in (\d+) samples", summary).group(1))
        if samples < 100:
            failures.append(f"only {samples} samples")
    if args.status != 0:
        failures.append(f"simulator exit status {args.status}")

    verdict = f"four-state reset check: {'FAIL' if failures else 'PASS'}, {summary or 'no result'}"
    lines = [f"design   {args.design}", f"log      {os.path.abspath(args.log)}", ""]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(verdict)
    for failure in failures[:20]:
        print(f"  {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--design", required=True, help="a netlist, or rtl for the sources in --rtl-list")
    first.add_argument("--rtl-list", default="rtl/files.f")
    first.add_argument("--cell-models", required=True)
    first.add_argument("--macro-models", nargs="+", required=True)
    first.add_argument("--testbench", required=True)
    first.add_argument("--top", default="bise", help="module name of the design under test")
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--design", required=True)
    second.add_argument("--log", required=True)
    second.add_argument("--status", type=int, required=True)
    second.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
