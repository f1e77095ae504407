#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CLOCK_GATE, Liberty, Netlist, fail, write_cell_models

# MACRO CLOCK PINS
# Wrapper instance, clock gate inside it, the macro's clock pin and the port enable that the pin clocks.
LOG_BANKS = ["u_log.g_data_bank[0].u_ram", "u_log.g_data_bank[1].u_ram", "u_log.g_data_bank[2].u_ram",
             "u_log.g_data_bank[3].u_ram", "u_log.u_check_bank", "u_log.u_metadata_bank"]
# The derivative's register files; a part with others names them with --register-files.
REGISTER_FILES = ["u_bi.u_hold_queue.u_address", "u_bi.u_hold_queue.u_fields", "u_bi.u_hold_queue.u_address_high",
                  "u_bi.u_hold_queue.u_fields_high", "u_bi.u_tracker.u_address"]


def macro_pins(register_files):
    pins = [(bank, "u_gate", "clk", "ce_in") for bank in LOG_BANKS]
    for register_file in register_files:
        pins += [(register_file, "u_write_gate", "wclk", "wen_in"), (register_file, "u_read_gate", "rclk", "ren_in")]
    return pins

RESULT_FIELDS = ("cycles", "enabled", "edges", "port", "idle", "shift", "edge", "enable", "idle_violations",
                 "unknown")
PIN_LINE = re.compile(r"^gating pin (\S+) cycles (\d+) enabled (\d+) edges (\d+) port (\d+) idle (\d+) shift (\d+) "
                      r"violations edge (\d+) enable (\d+) idle (\d+) unknown (\d+)$")
FIRST_LINE = re.compile(r"^gating first (edge|enable|idle|unknown) (\S+) (\d+\.\d+) ns$")
END_LINE = re.compile(r"^gating end (\d+\.\d+) ns$")
BENCH_LINE = re.compile(r"^(\[\d+(\.\d+)?\] cycle \d+ .*|FIGURE \w+ \S+|BENCH PASS|BENCH FAIL|error limit reached.*)$")
IDLE_LINE = re.compile(r"^(register \w+ [0-9a-f]{8}|IDLE FAIL .*|window \d+\.\d+ ns to \d+\.\d+ ns, \d+ core cycles at "
                       r"\d+\.\d+ ns|idle checks: \d+ failures)$")
PASS_LINES = ("BENCH PASS", "idle checks: 0 failures")


def reference(path, pin, netlist):
    """A hierarchical name of a pin below the design instance."""
    if netlist:
        return f"\\{path} .{pin}"
    return f"{path}.{pin}"


def find_gate(netlist, liberty, instance, pin):
    """The clock gate that drives a macro pin through buffers, or a reason why none is found."""
    if instance not in netlist.instances:
        return None, f"no instance {instance}"
    net = netlist.pin(instance, pin)
    if net is None:
        return None, f"pin {pin} of {instance} is not connected"
    inverters = 0
    for _ in range(64):
        driver = netlist.driver(net)
        if driver is None:
            return None, f"nothing drives {instance}/{pin}"
        name, output = driver
        cell = netlist.cell_name(netlist.master(name))
        if CLOCK_GATE.match(cell) and output == "GCLK":
            if inverters % 2:
                return None, f"{name} drives {instance}/{pin} inverted"
            for gate_pin in ("CLK", "ENA", "SE"):
                if netlist.pin(name, gate_pin) is None:
                    return None, f"pin {gate_pin} of {name} is not connected"
            return name, None
        repeater = liberty.repeaters.get(cell)
        if repeater is None:
            return None, f"{instance}/{pin} is driven by {name} ({cell}), not by a clock gate"
        net = netlist.pin(name, repeater[0])
        inverters += repeater[1] < 0
    return None, f"no clock gate within 64 cells of {instance}/{pin}"


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    with open(args.design_json) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    models = write_cell_models(args.cell_models, os.path.join(args.out, "cells"))

    # DESIGN AND PINS
    PINS = macro_pins(args.register_files)
    pins = []
    if args.design == "rtl":
        with open(args.rtl_list) as handle:
            sources = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
        for wrapper, gate, pin, enable in PINS:
            pins.append((f"{wrapper}.u_macro/{pin}", f"{wrapper}.u_macro", pin, enable, f"{wrapper}.{gate}.u_cell",
                         False))
    else:
        if not os.path.isfile(args.design):
            fail(f"no netlist {args.design}")
        sources = [args.design]
        netlist = Netlist(args.design)
        if netlist.top != args.top:
            fail(f"netlist top is {netlist.top}, expected {args.top}")
        liberty = Liberty(args.liberty)
        with open(args.design) as handle:
            text = handle.read()
        problems = []
        for wrapper, _, pin, enable in PINS:
            instance = f"{wrapper}.u_macro"
            gate, problem = find_gate(netlist, liberty, instance, pin)
            if problem:
                problems.append(problem)
            elif netlist.pin(instance, enable) is None:
                problems.append(f"pin {enable} of {instance} is not connected")
            elif any(f"\\{name} " not in text for name in (instance, gate)):
                problems.append(f"{instance} or {gate} is not written as a plain escaped name")
            else:
                pins.append((f"{instance}/{pin}", instance, pin, enable, gate, True))
        if problems:
            for problem in problems:
                print(f"FAIL: {problem}", file=sys.stderr)
            fail(f"{len(problems)} of {len(PINS)} macro clock pins not found with their clock gate")

    # STIMULUS
    # Any other name than idle is a run of the bench, at its seed in the design file. A run may chain several
    # tests (+test=release,hot_line), and is taken whole.
    if args.stimulus == "idle":
        stimulus = [args.idle_testbench]
        stimulus_top = "idle_tb"
        idle = "stimulus.in_window"
        plusargs = f"+period_ns={period}"
    else:
        bench = design["bench"]
        runs = [words for words in bench["plusargs"]
                if any(word.startswith("+test=") and args.stimulus in word[len("+test="):].split(",")
                       for word in words.split())]
        if len(runs) != 1:
            fail(f"no bench run test={args.stimulus} in {args.design_json}")
        stimulus = bench["files"]
        stimulus_top = bench["top"]
        idle = "1'b0"
        plusargs = f"{runs[0]} +period_ns={period}"
    plusargs += f" +gating_limit_ns={args.limit_ns}"
    instance = "stimulus.dut"

    # GENERATED FILES
    defines = os.path.join(args.out, "gating_defines.svh")
    with open(defines, "w") as handle:
        handle.write("// Written by scripts/gating_check.py prepare.\n")
        handle.write(f"`define DUT_MODULE {args.top}\n`define GATING_STIMULUS {stimulus_top}\n")
        handle.write(f"`define GATING_DUT {instance}\n`define GATING_IDLE {idle}\n")
    with open(os.path.join(args.out, "gating_pins.svh"), "w") as handle:
        handle.write("// Written by scripts/gating_check.py prepare.\n")
        for index, (name, macro, pin, enable, gate, escaped) in enumerate(pins):
            handle.write(f"  gating_pin_monitor #(.NAME(\"{name}\")) u_pin_{index} (\n"
                         f"    .core_clk    ({instance}.clk_core),\n"
                         f"    .scan_en     ({instance}.scan_en),\n"
                         f"    .watching    (watching),\n"
                         f"    .idle        (idle),\n"
                         f"    .gate_clk    ({instance}.{reference(gate, 'CLK', escaped)}),\n"
                         f"    .gate_enable ({instance}.{reference(gate, 'ENA', escaped)}),\n"
                         f"    .test_enable ({instance}.{reference(gate, 'SE', escaped)}),\n"
                         f"    .macro_clk   ({instance}.{reference(macro, pin, escaped)}),\n"
                         f"    .port_enable ({instance}.{reference(macro, enable, escaped)})\n"
                         f"  );\n")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for name in [defines] + models + sorted(args.macro_models) + sources + stimulus + [args.monitor]:
            if not os.path.isfile(name):
                fail(f"missing source {name}")
            handle.write(os.path.abspath(name) + "\n")
    with open(os.path.join(args.out, "plusargs.txt"), "w") as handle:
        handle.write(plusargs + "\n")
    with open(os.path.join(args.out, "pins.json"), "w") as handle:
        json.dump({"design": args.design, "stimulus": args.stimulus, "period_ns": period,
                   "pins": [{"name": name, "gate": gate} for name, _, _, _, gate, _ in pins]}, handle, indent=1)
    print(f"{len(pins)} macro clock pins, {args.stimulus} at clk_core {period} ns")


def report(args):
    with open(os.path.join(args.out, "pins.json")) as handle:
        setup = json.load(handle)
    expected = [pin["name"] for pin in setup["pins"]]
    results = {}
    firsts = []
    run_failures = []
    stimulus_errors = []
    unparsed = []
    stimulus_passed = False
    ended = False
    try:
        with open(args.log) as handle:
            text = [line.rstrip("\n") for line in handle]
    except OSError:
        text = []
        run_failures.append(f"no log {args.log}")

    # LOG
    for number, line in enumerate(text, 1):
        stripped = line.strip()
        pin = PIN_LINE.match(stripped)
        first = FIRST_LINE.match(stripped)
        if not stripped:
            continue
        elif pin:
            if pin.group(1) in results:
                run_failures.append(f"pin {pin.group(1)} reported twice")
            results[pin.group(1)] = dict(zip(RESULT_FIELDS, (int(value) for value in pin.groups()[1:])))
        elif first:
            firsts.append(f"first {first.group(1)} violation at {first.group(2)}: {first.group(3)} ns")
        elif END_LINE.match(stripped):
            ended = True
        elif stripped.startswith("gating time-out"):
            run_failures.append(stripped)
        elif BENCH_LINE.match(stripped) or IDLE_LINE.match(stripped):
            if stripped in PASS_LINES:
                stimulus_passed = True
            elif re.search(r"ERROR|FAIL|idle checks", stripped):
                stimulus_errors.append(stripped)
        else:
            unparsed.append(f"line {number}: {stripped[:160]}")

    # RUN
    if args.status == 124:
        run_failures.append("the simulation ran out of its wall time")
    elif args.status != 0:
        run_failures.append(f"simulator exit status {args.status}")
    if not ended:
        run_failures.append("the simulation did not end")
    if not stimulus_passed:
        run_failures.append(f"the {setup['stimulus']} stimulus did not pass")
    if stimulus_errors:
        run_failures.append(f"{len(stimulus_errors)} stimulus errors, the first: {stimulus_errors[0]}")
    if unparsed:
        run_failures.append(f"{len(unparsed)} unparsed log lines, the first: {unparsed[0]}")

    # PINS
    width = max([len(name) for name in expected] + [3])
    header = (f"{'pin':<{width}} {'cycles':>7} {'enabled':>7} {'edges':>7} {'port':>7} {'idle':>6}  "
              f"{'edge':>5} {'enable':>6} {'idle':>5} {'unknown':>7}  result")
    lines = [f"design    {setup['design']}", f"stimulus  {setup['stimulus']} at clk_core {setup['period_ns']} ns",
             f"log       {os.path.abspath(args.log)}", "", " " * (width + 39) + "violations", header]
    pin_failures = []
    violations = 0
    for name in expected:
        result = results.get(name)
        if result is None:
            pin_failures.append(f"{name}: no result")
            lines.append(f"{name:<{width}} {'no result':>9}  FAIL")
            continue
        problems = []
        if result["cycles"] == 0:
            problems.append("no cycles")
        if setup["stimulus"] == "idle" and result["idle"] == 0:
            problems.append("no idle cycles")
        for kind in ("edge", "enable", "idle_violations", "unknown"):
            if result[kind]:
                problems.append(f"{result[kind]} {kind.replace('_violations', '')}")
                violations += result[kind]
        if problems:
            pin_failures.append(f"{name}: {', '.join(problems)}")
        lines.append(f"{name:<{width}} {result['cycles']:>7} {result['enabled']:>7} {result['edges']:>7} "
                     f"{result['port']:>7} {result['idle']:>6}  {result['edge']:>5} {result['enable']:>6} "
                     f"{result['idle_violations']:>5} {result['unknown']:>7}  {'FAIL' if problems else 'pass'}")
    for name in sorted(set(results) - set(expected)):
        pin_failures.append(f"{name}: reported but not asked for")
    if not expected:
        pin_failures.append("no pins")
    shifted = sorted({result["shift"] for result in results.values()} - {0})
    if shifted:
        lines.append(f"cycles with scan_en high, left out: {shifted[-1]}")

    failures = pin_failures + run_failures
    verdict = (f"macro clock gating, {setup['stimulus']} on {setup['design']}: {'FAIL' if failures else 'PASS'}, "
               f"{len(results)} of {len(expected)} pins, {violations} violations")
    lines += [""] + firsts + [f"FAIL {failure}" for failure in failures] + [verdict]
    gates = ["", "clock gate of each pin"] + [f"  {pin['name']:<{width}} {pin['gate']}" for pin in setup["pins"]]
    extra = ["", "stimulus errors"] + [f"  {error}" for error in stimulus_errors] if stimulus_errors else []
    extra += ["", "unparsed log lines"] + [f"  {line}" for line in unparsed] if unparsed else []
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines + gates + extra) + "\n")
    print("\n".join(lines[4:]))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Clock gates at the macro clock pins against their enables.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--design", required=True, help="a netlist, or rtl for the sources in --rtl-list")
    first.add_argument("--rtl-list", required=True)
    first.add_argument("--design-json", required=True, help="bench files and clk_core period of the grade")
    first.add_argument("--stimulus", required=True, help="idle, or the name of a bench run (workload)")
    first.add_argument("--idle-testbench", required=True)
    first.add_argument("--monitor", required=True)
    first.add_argument("--cell-models", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--macro-models", nargs="+", required=True)
    first.add_argument("--top", required=True, help="module name of the design under test")
    first.add_argument("--register-files", nargs="+", default=REGISTER_FILES, help="wrapper instances of the register files")
    first.add_argument("--limit-ns", type=int, default=40000, help="simulated time after which the run fails")
    first.add_argument("--out", required=True)
    second = commands.add_parser("report")
    second.add_argument("--out", required=True)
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
