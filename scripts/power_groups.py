#!/usr/bin/env python3
"""Power on the workload by group, from one sign-off run's power figures and its per-instance table.

The sign-off command reports total, macro, clock network, sequential and combinational power at TT on its
workload. This script reads those figures from the run's report.json and adds two groups that sign-off does not
give, summed from the same run's per-instance table (power/instances.tsv): the cells that the layout added for
hold (instances named hold* or shift_delay*), taken out of the combinational group, and the spare cells
(instances named spare_NN_*), whose flops are taken out of the sequential group and the rest out of the
combinational one.
Nothing is computed anew: the activity and the parasitics are sign-off's.

Usage: power_groups.py --run DIR [--run DIR ...] [--label NAME ...] --report FILE
"""
import argparse
import csv
import json
import os
import re
import sys

HOLD = re.compile(r"^(hold|shift_delay)")
SPARE = re.compile(r"^spare_\d+_")
FLOP = re.compile(r"^(SDF|DFF)")
FIGURES = [("macros", "macro_power_mw"), ("clock network", "clock_power_mw"), ("registers", "sequential_power_mw"),
           ("combinational", "combinational_power_mw")]


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def read_run(folder):
    report_path = os.path.join(folder, "report.json")
    table_path = os.path.join(folder, "power", "instances.tsv")
    for path in (report_path, table_path):
        if not os.path.isfile(path):
            fail(f"no {path}")
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    missing = [key for _, key in FIGURES + [("total", "power_mw")] if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{report_path} has no figure {', '.join(missing)}")
    period = figures.get("period_clk_core_ns")
    hold_w = 0.0
    hold_cells = 0
    spare_flop_w = 0.0
    spare_gate_w = 0.0
    spare_cells = 0
    rows = 0
    with open(table_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header is None or header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            fail(f"{table_path}: unexpected header {header}")
        for row in reader:
            if len(row) != len(header):
                fail(f"{table_path}: unparsed line {row}")
            try:
                total = float(row[-1])
            except ValueError:
                fail(f"{table_path}: unparsed power in {row}")
            rows += 1
            if HOLD.match(row[0]):
                hold_w += total
                hold_cells += 1
            elif SPARE.match(row[0]):
                spare_cells += 1
                if FLOP.match(row[1]):
                    spare_flop_w += total
                else:
                    spare_gate_w += total
    if rows == 0:
        fail(f"{table_path} lists no instance")
    groups = {name: figures[key] for name, key in FIGURES}
    groups["hold cells"] = hold_w * 1000.0
    groups["spare cells"] = (spare_flop_w + spare_gate_w) * 1000.0
    groups["combinational"] -= groups["hold cells"] + spare_gate_w * 1000.0
    groups["registers"] -= spare_flop_w * 1000.0
    if groups["combinational"] < 0 or groups["registers"] < 0:
        fail(f"{folder}: hold or spare cells draw more than their sign-off group")
    return {"name": report.get("name", folder), "period": period, "groups": groups, "total": figures["power_mw"],
            "hold_cells": hold_cells, "spare_cells": spare_cells}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", action="append", required=True, help="a sign-off run's output folder")
    parser.add_argument("--label", action="append", default=[], help="a column heading for each run")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    if args.label and len(args.label) != len(args.run):
        fail("give one --label for each --run, or none")
    runs = [read_run(folder) for folder in args.run]
    labels = args.label or [f"{run['name']} {run['period']} ns" for run in runs]
    names = [name for name, _ in FIGURES[:-1]] + ["combinational", "hold cells", "spare cells"]
    lines = ["# power on sign-off's workload at TT by group, mW (scripts/power_groups.py); registers and combinational",
             "# without the hold and spare cells, which are summed from sign-off's per-instance table",
             f"{'group':<16}" + "".join(f"{label:>22}" for label in labels)]
    for name in names:
        lines.append(f"{name:<16}" + "".join(f"{run['groups'][name]:>22.2f}" for run in runs))
    lines.append(f"{'total':<16}" + "".join(f"{run['total']:>22.2f}" for run in runs))
    lines.append(f"{'hold cells (n)':<16}" + "".join(f"{run['hold_cells']:>22d}" for run in runs))
    lines.append(f"{'spare cells (n)':<16}" + "".join(f"{run['spare_cells']:>22d}" for run in runs))
    for run in runs:
        if abs(sum(run["groups"].values()) - run["total"]) > 0.01 * run["total"]:
            fail(f"{run['name']}: groups add to {sum(run['groups'].values()):.2f} mW against {run['total']:.2f}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")


if __name__ == "__main__":
    main()
