#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys

COUNTERS = "bise_counters.sv"
DRAIN = "bise_drain.sv"
REGS = "bise_regs.sv"

ENABLE = ".enable      (narrow_increment[index] & ~saturated),"
SATURATED = "assign saturated = &count;"
POISON = "{read_line[638] | line_uncorrectable | meta_error,"
REVISION = "METAL_REV = 4'd2;"

ECC_RUN = "test=ecc,seed=1"
REGISTERS_RUN = "test=registers,seed=1"

# MUTANTS
# name, file, text of the revision 2 RTL, its replacement, check. A check is "counters" for the unit bench or
# "bench" followed by bench runs.
MUTANTS = [
    ("enable_ungated", COUNTERS, ENABLE, ".enable      (narrow_increment[index]),", "counters"),
    ("enable_inverted", COUNTERS, ENABLE, ".enable      (narrow_increment[index] & saturated),", "counters"),
    ("enable_or", COUNTERS, ENABLE, ".enable      (narrow_increment[index] | ~saturated),", "counters"),
    ("saturated_stuck_0", COUNTERS, SATURATED, "assign saturated = 1'b0;", "counters"),
    ("saturated_stuck_1", COUNTERS, SATURATED, "assign saturated = 1'b1;", "counters"),
    ("saturated_at_fffe", COUNTERS, SATURATED, "assign saturated = count == 16'hFFFE;", "counters"),
    ("saturated_without_bit_15", COUNTERS, SATURATED, "assign saturated = &count[14:0];", "counters"),
    ("poison_without_logged", DRAIN, POISON, "{line_uncorrectable | meta_error,", f"bench {ECC_RUN}"),
    ("poison_without_uncorrectable", DRAIN, POISON, "{read_line[638] | meta_error,", f"bench {ECC_RUN}"),
    ("poison_without_meta_error", DRAIN, POISON, "{read_line[638] | line_uncorrectable,", f"bench {ECC_RUN}"),
    ("poison_as_logged", DRAIN, POISON, "{read_line[638],", f"bench {ECC_RUN}"),
    ("poison_and_of_flags", DRAIN, POISON, "{read_line[638] | (line_uncorrectable & meta_error),",
     f"bench {ECC_RUN}"),
    ("metal_rev_1", REGS, REVISION, "METAL_REV = 4'd1;", f"bench {REGISTERS_RUN}"),
]

# The unchanged copy runs every check and must pass them all.
BASELINE = "none"


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def prepare(args):
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    with open(args.rtl_list) as handle:
        listed = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    rows = []
    checks = sorted({mutant[4] for mutant in MUTANTS})
    for name, file, original, replacement, check in [(BASELINE, None, None, None, None)] + MUTANTS:
        folder = os.path.join(args.out, name)
        shutil.copytree(args.rtl, os.path.join(folder, "rtl"))
        if file:
            path = os.path.join(folder, "rtl", file)
            with open(path) as handle:
                text = handle.read()
            if text.count(original) != 1:
                fail(f"mutant {name}: '{original}' found {text.count(original)} times in {file}, expected once")
            with open(path, "w") as handle:
                handle.write(text.replace(original, replacement))
        with open(os.path.join(folder, "files.f"), "w") as handle:
            for line in listed:
                handle.write(os.path.abspath(os.path.join(folder, "rtl", os.path.basename(line))) + "\n")
        for row in checks if name == BASELINE else [check]:
            rows.append(f"{name} {row}")
    with open(os.path.join(args.out, "list.txt"), "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print(f"{len(MUTANTS)} mutants and the unchanged copy in {args.out}")


def first_error(lines):
    for line in lines:
        if re.search(r"ERROR|FATAL|\$error", line):
            return re.sub(r"^\[\d+\] ", "", line.strip())[:110]
    return ""


def judge(log, kind):
    """Returns pass, caught or broken, and the first error line."""
    try:
        with open(log) as handle:
            lines = [line.rstrip() for line in handle]
    except OSError:
        return "broken", "no log"
    verdict_fail = f"{kind} FAIL"
    verdict_pass = f"{kind} PASS"
    if any(verdict_fail in line for line in lines):
        return "caught", first_error(lines)
    body = [line for line in lines if line]
    if verdict_pass in body and not first_error(lines):
        return "pass", ""
    return "broken", first_error(lines) or "no verdict in the log"


def report(args):
    with open(os.path.join(args.out, "list.txt")) as handle:
        rows = [line.split() for line in handle if line.strip()]
    changes = {mutant[0]: (mutant[1], mutant[3]) for mutant in MUTANTS}
    table = []
    problems = 0
    for words in rows:
        name, check, runs = words[0], words[1], words[2:]
        folder = os.path.join(args.out, name)
        if check == "counters":
            results = [("unit bench",) + judge(os.path.join(folder, "counters", "sim.log"), "COUNTERS")]
        else:
            results = [(run,) + judge(os.path.join(folder, f"{run}.log"), "BENCH") for run in runs]
        verdicts = {result[1] for result in results}
        if name == BASELINE:
            outcome = "pass" if verdicts == {"pass"} else "FAIL"
        elif "broken" in verdicts:
            outcome = "BROKEN"
        elif "caught" in verdicts:
            outcome = "caught"
        else:
            outcome = "SURVIVED"
        if outcome not in ("pass", "caught"):
            problems += 1
        file, change = changes.get(name, ("", "unchanged"))
        detail = "; ".join(f"{result[0]}: {result[2]}" for result in results if result[2])
        table.append(f"{outcome:8} {name:30} {', '.join(result[0] for result in results):22} {file:17} {change}")
        if detail:
            table.append(f"{'':8} {detail}")
    caught = sum(1 for line in table if line.startswith("caught"))
    verdict = (f"metal revision 2 mutants: {'FAIL' if problems else 'PASS'}, {caught} of {len(MUTANTS)} caught, "
               f"unchanged copy {'passes' if not any(line.split()[:2] == ['FAIL', BASELINE] for line in table) else 'fails'}")
    with open(os.path.join(args.out, "report.txt"), "w") as handle:
        handle.write("\n".join(table + ["", verdict]) + "\n")
    print("\n".join(table + ["", verdict]))
    if caught != len(MUTANTS):
        problems += 1
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Hand-listed mutants of the metal revision 2 RTL changes.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--rtl", required=True)
    first.add_argument("--rtl-list", required=True)
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return report(args)


if __name__ == "__main__":
    sys.exit(main())
