#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

HOLD = re.compile(r"^(hold|shift_delay)")
SPARE = re.compile(r"^spare_\d+_")
FLOP = re.compile(r"^(SDF|DFF)")
MACRO_ENABLES = ("ce_in", "wen_in", "ren_in")
MACRO_CLOCKS = ("clk", "rclk", "wclk")
RESETS = ("rst_core_n", "rst_mem_n", "rst_reg_n")
VALIDS = ("s2m_ndr_valid", "s2m_bisnp_valid", "ha_req_valid", "ha_rwd_valid", "ha_fence_valid", "sf_req_valid",
          "drain_valid", "reg_ack")
GROUPS = ("macros", "clock network", "registers", "combinational", "hold cells", "spare cells")


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


# TESTBENCH LOG
def read_log(path, status):
    if not os.path.isfile(path):
        fail(f"no simulation log {path}")
    window = None
    failures = []
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            if line.startswith("IDLE FAIL"):
                failures.append(line[len("IDLE FAIL "):])
            match = re.match(r"^window ([0-9.]+) ns to ([0-9.]+) ns, (\d+) core cycles at ([0-9.]+) ns$", line)
            if match:
                window = (float(match.group(1)), float(match.group(2)), int(match.group(3)), float(match.group(4)))
            match = re.match(r"^idle checks: (\d+) failures$", line)
            if match:
                verdict = int(match.group(1))
    if failures:
        fail(f"{path}: " + "; ".join(failures[:10]))
    if verdict is None or window is None:
        fail(f"{path}: the idle testbench did not finish")
    if verdict != 0 or status != 0:
        fail(f"{path}: {verdict} idle check failures, simulator exit status {status}")
    return window


# VALUE CHANGE DUMP
class Bit:
    __slots__ = ("names", "value", "since", "high", "low", "toggles")

    def __init__(self):
        self.names = []
        self.value = "x"
        self.since = 0.0
        self.high = 0.0
        self.low = 0.0
        self.toggles = 0

    def settle(self, time):
        if self.value == "1":
            self.high += time - self.since
        elif self.value == "0":
            self.low += time - self.since
        self.since = time

    def change(self, value, time, counted):
        if value == self.value:
            return
        self.settle(time)
        if counted and {value, self.value} == {"0", "1"}:
            self.toggles += 1
        self.value = value


def read_vcd(path, start, end):
    """Toggles and time high of every dumped bit between start and end (ns)."""
    if not os.path.isfile(path):
        fail(f"no activity file {path}")
    codes = {}
    scale = None
    depth = 0
    with open(path) as handle:
        text = handle.read()
    head, marker, body = text.partition("$enddefinitions")
    if not marker:
        fail(f"{path}: no $enddefinitions")
    for statement in re.findall(r"\$(\w+)(.*?)\$end", head, re.S):
        keyword, words = statement[0], statement[1].split()
        if keyword == "timescale":
            match = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words))
            if not match:
                fail(f"{path}: unparsed timescale {words}")
            scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                            "fs": 1e-6}[match.group(2)]
        elif keyword == "scope":
            depth += 1
        elif keyword == "upscope":
            depth -= 1
        elif keyword == "var":
            if len(words) not in (4, 5) or depth != 2:
                fail(f"{path}: unparsed var {' '.join(words)}")
            width, code, name = int(words[1]), words[2], plain(words[3])
            if len(words) == 5:
                match = re.match(r"^\[(\d+):(\d+)\]$", words[4])
                if not match or abs(int(match.group(1)) - int(match.group(2))) + 1 != width:
                    fail(f"{path}: unparsed range {' '.join(words)}")
                high, low = int(match.group(1)), int(match.group(2))
                step = -1 if high >= low else 1
                names = [f"{name}[{index}]" for index in range(high, low + step, step)]
            elif width == 1:
                names = [name]
            else:
                fail(f"{path}: vector without a range {' '.join(words)}")
            bits = codes.setdefault(code, [Bit() for _ in range(width)])
            if len(bits) != width:
                fail(f"{path}: {code} dumped with two widths")
            for bit, bit_name in zip(bits, names):
                bit.names.append(bit_name)
        elif keyword not in ("date", "version", "comment"):
            fail(f"{path}: unparsed ${keyword}")
    if scale is None:
        fail(f"{path}: no timescale")

    time = None
    rises = []
    clock = None
    for code, bits in codes.items():
        if len(bits) == 1 and "clk_core" in bits[0].names:
            clock = bits[0]
    if clock is None:
        fail(f"{path}: clk_core is not dumped")
    for line_number, line in enumerate(body.splitlines()[1:], head.count("\n") + 2):
        line = line.strip()
        if not line or line in ("$dumpvars", "$end", "$dumpall"):
            continue
        if line[0] == "#":
            if not line[1:].isdigit():
                fail(f"{path}: unparsed line {line}")
            time = int(line[1:]) * scale
            if time > end + 1e-6:
                fail(f"{path}: changes at {time:.4f} ns, after the window ends at {end:.4f} ns")
            continue
        if time is None:
            fail(f"{path}: value before the first time step: {line}")
        if time < start - 1e-6:
            fail(f"{path}: changes at {time:.4f} ns, before the window opens at {start:.4f} ns")
        counted = time > start + 1e-6
        if line[0] in "01xzXZ" and len(line) > 1:
            bits = codes.get(line[1:])
            if bits is None or len(bits) != 1:
                fail(f"{path}:{line_number}: unparsed line {line}")
            if bits[0] is clock and line[0] == "1" and clock.value == "0" and counted:
                rises.append(time)
            bits[0].change(line[0].lower(), time, counted)
        elif line[0] in "bB":
            words = line[1:].split()
            bits = codes.get(words[1]) if len(words) == 2 else None
            if bits is None or not re.match(r"^[01xzXZ]+$", words[0]) or len(words[0]) > len(bits):
                fail(f"{path}:{line_number}: unparsed line {line}")
            value = words[0].lower()
            value = (value[0] if value[0] in "xz" else "0") * (len(bits) - len(value)) + value
            for bit, bit_value in zip(bits, value):
                bit.change(bit_value, time, counted)
        else:
            fail(f"{path}:{line_number}: unparsed line {line}")
    if time is None:
        fail(f"{path}: no value changes")
    nets = {}
    for bits in codes.values():
        for bit in bits:
            bit.settle(end)
            for name in bit.names:
                nets[name] = bit
    return nets, rises


# MACRO ENABLES
def macro_pins(netlist, masters):
    """Nets on the enable pins and on the clock pins of each macro instance in the netlist."""
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")
    with open(netlist) as handle:
        text = handle.read()
    pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, masters)) + r")\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    macros = {}
    for match in pattern.finditer(text):
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3))}
        enables = {pin: pins[pin] for pin in MACRO_ENABLES if pin in pins}
        if not enables:
            fail(f"{netlist}: macro {plain(match.group(2))} has no enable pin")
        clocks = {pin: pins[pin] for pin in MACRO_CLOCKS if pin in pins}
        if not clocks:
            fail(f"{netlist}: macro {plain(match.group(2))} has no clock pin")
        macros[plain(match.group(2))] = (match.group(1), enables, clocks)
    if not macros:
        fail(f"{netlist}: no macro instance of {', '.join(masters)}")
    return macros


def activity(args):
    start, end, cycles, period = read_log(args.log, args.status)
    nets, rises = read_vcd(args.vcd, start, end)
    duration = end - start

    # The window must hold the stated core cycles, no reset and no valid.
    if len(rises) != cycles:
        fail(f"{args.vcd}: {len(rises)} clk_core rising edges in the window, the testbench counted {cycles}")
    for name in RESETS:
        bit = nets.get(name)
        if bit is None:
            fail(f"{args.vcd}: {name} is not dumped")
        if bit.toggles or bit.high < duration - 1e-6:
            fail(f"{args.vcd}: {name} is not high through the window ({bit.high:.3f} of {duration:.3f} ns)")
    for name in VALIDS:
        bit = nets.get(name)
        if bit is None or bit.toggles or bit.low < duration - 1e-6:
            fail(f"{args.vcd}: {name} is not low through the window")

    # Enables sampled just ahead of each clk_core rise, where the macros sample them. Flop outputs in the
    # netlist models change 10 ps after the edge, so the dump's value at the edge time is the one sampled.
    masters = sorted(args.macro_masters)
    macros = macro_pins(args.netlist, masters)
    wanted = {net for _, enables, _ in macros.values() for net in enables.values()}
    for net in wanted:
        if net not in nets:
            fail(f"{args.vcd}: macro enable net {net} is not dumped")
    samples = sample_at(args.vcd, start, end, rises, wanted)
    access = {}
    for name, (master, enables, clocks) in sorted(macros.items()):
        enabled = sum(1 for index in range(len(rises)) if any(samples[net][index] == "1" for net in enables.values()))
        unknown = sum(1 for index in range(len(rises)) if any(samples[net][index] not in "01" for net in enables.values()))
        if unknown:
            fail(f"macro {name}: enable unknown at {unknown} clk_core edges")
        # Edges at the macro's clock pins in the window; a pin unknown for part of it counts as not known.
        edges = 0
        known = True
        for net in clocks.values():
            bit = nets.get(net)
            if bit is None:
                fail(f"{args.vcd}: macro clock net {net} is not dumped")
            edges += bit.toggles
            known = known and bit.high + bit.low >= duration - 1e-6
        access[name] = {"master": master, "enables": sorted(enables), "cycles": len(rises), "enabled": enabled,
                        "clock_pins": sorted(clocks), "clock_edges": edges, "clock_known": known}

    # Transitions per ns and the share of the window high, for every dumped bit.
    unknown = 0
    with open(args.activity, "w") as handle:
        for name, bit in sorted(nets.items()):
            known = bit.high + bit.low
            if known < duration - 1e-6:
                unknown += 1
            duty = bit.high / known if known > 0 else 0.5
            handle.write(f"{name} {bit.toggles / duration:.9g} {duty:.6f}\n")
    summary = {"window_start_ns": start, "window_end_ns": end, "core_cycles": cycles, "period_ns": period,
               "nets": len(nets), "nets_partly_unknown": unknown, "macros": access}
    with open(args.summary, "w") as handle:
        json.dump(summary, handle, indent=1)
    enabled = sum(1 for entry in access.values() if entry["enabled"])
    print(f"idle activity: {len(nets)} nets over {cycles} core cycles ({duration:.1f} ns), {unknown} partly "
          f"unknown, {enabled} of {len(access)} macros enabled")
    return 0


def sample_at(path, start, end, rises, nets):
    """Value of each named net just after each clk_core rise, before the flop outputs change."""
    codes = {}
    with open(path) as handle:
        text = handle.read()
    head, _, body = text.partition("$enddefinitions")
    scale = None
    for keyword, words in re.findall(r"\$(\w+)(.*?)\$end", head, re.S):
        words = words.split()
        if keyword == "timescale":
            match = re.match(r"^(\d+)\s*(s|ms|us|ns|ps|fs)$", " ".join(words))
            scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                            "fs": 1e-6}[match.group(2)]
        elif keyword == "var" and len(words) == 4 and plain(words[3]) in nets:
            codes.setdefault(words[2], []).append(plain(words[3]))
    value = {net: "x" for net in nets}
    samples = {net: [] for net in nets}
    next_rise = 0
    time = None
    for line in body.splitlines()[1:]:
        line = line.strip()
        if line.startswith("#"):
            time = int(line[1:]) * scale
            while next_rise < len(rises) and rises[next_rise] < time - 1e-6:
                for net in nets:
                    samples[net].append(value[net])
                next_rise += 1
        elif line and line[0] in "01xzXZ" and line[1:] in codes:
            for net in codes[line[1:]]:
                value[net] = line[0].lower()
    while next_rise < len(rises):
        for net in nets:
            samples[net].append(value[net])
        next_rise += 1
    return samples


# POWER BY GROUP
def read_grade(instances_path, summary_path, limits_path):
    for path in (instances_path, summary_path, limits_path):
        if not os.path.isfile(path):
            fail(f"no {path}")
    with open(summary_path) as handle:
        summary = json.load(handle)
    with open(limits_path, "rb") as handle:
        planning = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not planning:
        fail(f"{limits_path} has no [power] macro_mw")
    groups = {name: 0.0 for name in GROUPS}
    rows = 0
    macro_cells = {}
    with open(instances_path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "group", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances_path}: unexpected header {header}")
        for row in reader:
            if len(row) != len(header):
                fail(f"{instances_path}: unparsed line {row}")
            try:
                total = float(row[-1]) * 1000.0
            except ValueError:
                fail(f"{instances_path}: unparsed power in {row}")
            if not math.isfinite(total) or total < 0:
                fail(f"{instances_path}: power {row[-1]} of {row[0]}")
            name, cell, group = row[0], row[1], row[2]
            rows += 1
            if group == "macro":
                groups["macros"] += total
                macro_cells[name] = cell
            elif group == "clock":
                groups["clock network"] += total
            elif HOLD.match(name):
                groups["hold cells"] += total
            elif SPARE.match(name):
                groups["spare cells"] += total
            elif group == "register":
                groups["registers"] += total
            elif group == "other":
                groups["combinational"] += total
            else:
                fail(f"{instances_path}: unknown group {group} of {name}")
    if rows == 0:
        fail(f"{instances_path} lists no instance")

    # Planning figures at each macro's access rate in the window
    access = summary["macros"]
    if sorted(access) != sorted(macro_cells):
        fail(f"macros of the power run ({len(macro_cells)}) and of the activity ({len(access)}) differ")
    liberty_mw = groups["macros"]
    planning_mw = 0.0
    planning_full = 0.0
    for name, entry in access.items():
        if entry["master"] not in planning:
            fail(f"{limits_path} has no planning figure for {entry['master']}")
        planning_full += planning[entry["master"]]
        planning_mw += planning[entry["master"]] * entry["enabled"] / entry["cycles"]
    groups["macros"] += planning_mw
    return {"summary": summary, "groups": groups, "total": sum(groups.values()), "liberty_mw": liberty_mw,
            "planning_mw": planning_mw, "planning_full_mw": planning_full,
            "enabled": sum(1 for entry in access.values() if entry["enabled"]), "macro_count": len(access)}


def report(args):
    if len(args.instances) != len(args.summary) or len(args.instances) != len(args.limits) \
            or len(args.instances) != len(args.label):
        fail("give --instances, --summary, --limits and --label once for each grade")
    grades = [read_grade(*paths) for paths in zip(args.instances, args.summary, args.limits)]
    width = max(len(label) for label in args.label) + 4
    lines = ["# idle power at TT by group, mW (scripts/idle_power.py, scripts/idle_tb.sv): resets released, epoch",
             "# registers written, no epoch, no traffic, every neighbour ready; macros are their Liberty power and",
             "# each planning figure times the share of core cycles with the macro's enable high",
             f"{'group':<16}" + "".join(f"{label:>{width}}" for label in args.label)]
    for name in GROUPS:
        lines.append(f"{name:<16}" + "".join(f"{grade['groups'][name]:>{width}.4f}" for grade in grades))
    lines.append(f"{'total':<16}" + "".join(f"{grade['total']:>{width}.4f}" for grade in grades))
    lines.append("")
    for label, grade in zip(args.label, grades):
        summary = grade["summary"]
        lines.append(f"{label}: window {summary['window_start_ns']:.3f} to {summary['window_end_ns']:.3f} ns, "
                     f"{summary['core_cycles']} core cycles at {summary['period_ns']} ns; macros "
                     f"{grade['liberty_mw']:.3f} mW by Liberty and {grade['planning_mw']:.3f} mW of "
                     f"{grade['planning_full_mw']:.3f} mW planning figures, {grade['enabled']} of "
                     f"{grade['macro_count']} macros enabled; {summary['nets']} nets annotated, "
                     f"{summary['nets_partly_unknown']} of them unknown for some or all of the window "
                     f"(duty 0.5 where never known)")
    failures = compare(args, grades, lines) if args.reference else 0
    failures += bounds(args, grades, lines)
    if args.reference or args.total_max or args.no_macro_edge:
        lines.append(f"IDLE POWER {'FAIL' if failures else 'PASS'}")
    text = "\n".join(lines) + "\n"
    with open(args.report, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failures else 0


# REFERENCE
# An earlier report of this script, read by its group and total rows; the named groups and the total must be
# below it at every grade.
def read_reference(path, labels):
    if not os.path.isfile(path):
        fail(f"no reference {path}")
    rows = {}
    header = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            if line.startswith("group"):
                header = line.split()[1:]
                continue
            if header is None or ":" in line:
                continue
            fields = line.rsplit(None, len(header))
            if len(fields) != len(header) + 1:
                fail(f"{path}: unparsed line {line.rstrip()}")
            try:
                rows[fields[0].strip()] = dict(zip(header, (float(value) for value in fields[1:])))
            except ValueError:
                fail(f"{path}: unparsed line {line.rstrip()}")
    for label in labels:
        if header is None or label not in header:
            fail(f"{path} has no column {label}")
    for name in GROUPS + ("total",):
        if name not in rows:
            fail(f"{path} has no row {name}")
    return rows


def pairs(entries, option, convert):
    """LABEL=VALUE entries of an option, by label."""
    result = {}
    for entry in entries:
        label, separator, value = entry.partition("=")
        if not separator or not label:
            fail(f"{option} {entry}: give LABEL=VALUE")
        try:
            result[label] = convert(value)
        except ValueError:
            fail(f"{option} {entry}: unparsed value")
    return result


def compare(args, grades, lines):
    columns = pairs(args.reference_column, "--reference-column", str)
    for label in columns:
        if label not in args.label:
            fail(f"--reference-column {label}: no such grade")
    reference = read_reference(args.reference, [columns.get(label, label) for label in args.label])
    failures = 0
    lines.append("")
    lines.append(f"against {os.path.basename(args.reference)}, mW (change); the total and {', '.join(args.below)} "
                 "must be below it")
    for name in GROUPS + ("total",):
        cells = []
        for label, grade in zip(args.label, grades):
            value = grade["total"] if name == "total" else grade["groups"][name]
            before = reference[name][columns.get(label, label)]
            cells.append(f"{before:>10.4f} {value - before:>+9.4f}")
            # The reference holds four decimals, so a figure equal to it at that precision is not below it.
            if (name == "total" or name in args.below) and not round(value, 4) < before:
                failures += 1
                cells[-1] += " FAIL"
        lines.append(f"{name:<16}" + "".join(f"{cell:>26}" for cell in cells))
    return failures


# ABSOLUTE BOUNDS
# The total of a grade at most its --total-max, and with --no-macro-edge no edge at any macro clock pin in the
# window (a pin unknown for part of the window fails too).
def bounds(args, grades, lines):
    failures = 0
    limits = pairs(args.total_max, "--total-max", float)
    for label in limits:
        if label not in args.label:
            fail(f"--total-max {label}: no such grade")
    if limits:
        lines.append("")
        lines.append("total against its bound, mW")
        for label, grade in zip(args.label, grades):
            if label not in limits:
                continue
            bad = not grade["total"] <= limits[label]
            failures += bad
            lines.append(f"{label:<24}{grade['total']:>10.4f}  at most {limits[label]:.2f}{'  FAIL' if bad else ''}")
    if args.no_macro_edge:
        lines.append("")
        lines.append("macro clock pins in the window: edges, and whether known throughout")
        for label, grade in zip(args.label, grades):
            macros = grade["summary"]["macros"]
            for name, entry in sorted(macros.items()):
                if "clock_edges" not in entry:
                    fail(f"{label}: no clock edges counted for macro {name}; run the activity step again")
            edges = sum(entry["clock_edges"] for entry in macros.values())
            unknown = [name for name, entry in macros.items() if not entry["clock_known"]]
            edged = [name for name, entry in macros.items() if entry["clock_edges"]]
            bad = bool(edges or unknown)
            failures += bad
            lines.append(f"{label}: {edges} edges at {len(edged)} of {len(macros)} macros, {len(unknown)} macros "
                         f"with a clock pin unknown{'  FAIL' if bad else ''}")
    return failures


def period(args):
    if not os.path.isfile(args.limits):
        fail(f"no {args.limits}")
    with open(args.limits, "rb") as handle:
        clocks = tomllib.load(handle).get("timing", {}).get("clock", [])
    periods = [clock["period_ns"] for clock in clocks if clock.get("name") == "clk_core" and "func" in clock.get("modes", [])]
    if len(periods) != 1:
        fail(f"{args.limits}: {len(periods)} clk_core periods in the func mode")
    print(periods[0])
    return 0


def main():
    parser = argparse.ArgumentParser(description="Idle power of the final netlist by group.")
    commands = parser.add_subparsers(dest="command", required=True)
    zeroth = commands.add_parser("period", help="the grade's clk_core period from its limits")
    zeroth.add_argument("--limits", required=True)
    first = commands.add_parser("activity")
    first.add_argument("--vcd", required=True)
    first.add_argument("--log", required=True)
    first.add_argument("--status", type=int, required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--macro-masters", nargs="+", required=True)
    first.add_argument("--activity", required=True, help="net, transitions per ns and duty, one a line")
    first.add_argument("--summary", required=True)
    second = commands.add_parser("report")
    second.add_argument("--instances", action="append", default=[])
    second.add_argument("--summary", action="append", default=[])
    second.add_argument("--limits", action="append", default=[])
    second.add_argument("--label", action="append", default=[])
    second.add_argument("--report", required=True)
    second.add_argument("--reference", help="an earlier report that the total and the --below groups must be under")
    second.add_argument("--below", nargs="*", default=[], choices=GROUPS)
    second.add_argument("--reference-column", action="append", default=[],
                        help="LABEL=COLUMN: the reference's column for a grade, where it has another name")
    second.add_argument("--total-max", action="append", default=[], help="LABEL=MW: a grade's total at most MW")
    second.add_argument("--no-macro-edge", action="store_true", help="no edge at any macro clock pin in the window")
    args = parser.parse_args()
    return {"period": period, "activity": activity, "report": report}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
