#!/usr/bin/env python3
import argparse
import itertools
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist_sim import CLOCK_GATE, MUX_FLOP, SCAN_FLOP, Liberty, Netlist, evaluate, fail, write_cell_models

CHAINS = 16

# Flops that stay off the chains, the reset synchronizers and the divider counters, by cell or register name.
EXPECTED_UNSCANNED = [
    "u_clkrst.u_core_reset_sync.u_stage0",
    "u_clkrst.u_core_reset_sync.u_stage1",
    "u_clkrst.u_mem_reset_sync.u_stage0",
    "u_clkrst.u_mem_reset_sync.u_stage1",
    "u_clkrst.u_reg_reset_sync.u_stage0",
    "u_clkrst.u_reg_reset_sync.u_stage1",
    "u_clkrst.mem_phase",
    "u_clkrst.reg_count[0]",
    "u_clkrst.reg_count[1]",
]
CLOCK_ROOT = re.compile(r"^u_clkrst\.")


class Tracer:
    def __init__(self, netlist, liberty):
        self.netlist = netlist
        self.liberty = liberty
        self.polarity_cache = {}
        self.root_cache = {}

    def repeater(self, instance):
        """The input net and sign of a buffer or inverter, else None."""
        found = self.liberty.repeaters.get(self.netlist.cell_name(self.netlist.master(instance)))
        if found is None:
            return None
        return self.netlist.pin(instance, found[0]), found[1]

    def through_repeaters(self, net):
        """Walks back from a net through buffers and inverters: the first other net, the inverters passed
        and whether the walk came round to a cell it had passed."""
        inverters = 0
        seen = set()
        while True:
            driver = self.netlist.driver(net)
            found = self.repeater(driver[0]) if driver else None
            if found is None or driver[0] in seen:
                return net, inverters, found is not None
            seen.add(driver[0])
            net = found[0]
            inverters += found[1] < 0

    def polarity(self, net, port):
        """+1 or -1 when the net is the port through buffers and inverters, else 0."""
        key = (net, port)
        if key in self.polarity_cache:
            return self.polarity_cache[key]
        sign = 1
        result = 0
        for _ in range(64):
            if net == port:
                result = sign
                break
            driver = self.netlist.driver(net)
            if driver is None:
                break
            found = self.repeater(driver[0])
            if found is None:
                break
            net, sign = found[0], sign * found[1]
        self.polarity_cache[key] = result
        return result

    def clock_root(self, net):
        start = net
        if start in self.root_cache:
            return self.root_cache[start]
        root = "unresolved"
        for _ in range(64):
            if net is None:
                root = "unclocked"
                break
            driver = self.netlist.driver(net)
            if driver is None:
                root = net if net in self.netlist.ports else "undriven"
                break
            instance = driver[0]
            master = self.netlist.cell_name(self.netlist.master(instance))
            if CLOCK_ROOT.match(instance):
                root = instance
                break
            if CLOCK_GATE.match(master):
                net = self.netlist.pin(instance, "CLK")
            elif self.repeater(instance):
                net = self.repeater(instance)[0]
            else:
                root = instance
                break
        self.root_cache[start] = root
        return root

    def scan_input(self, flop):
        """The net that feeds a chain flop in shift mode, the inverters between it and the flop, and any fault
        in its enable."""
        master = self.netlist.cell_name(self.netlist.master(flop))
        if SCAN_FLOP.match(master):
            enable = self.netlist.pin(flop, "SE")
            problem = None if self.polarity(enable, "scan_en") == 1 else f"{flop}: SE is not scan_en"
            return self.netlist.pin(flop, "SI"), 0, problem
        if MUX_FLOP.match(master):
            data, inverters, looped = self.through_repeaters(self.netlist.pin(flop, "D"))
            driver = self.netlist.driver(data)
            if looped or driver is None:
                return None, 0, f"{flop}: D has no scan mux"
            found = self.shift_input(*driver)
            if found is None:
                return None, 0, f"{flop}: {driver[0]} on D is no scan mux selected by scan_en"
            return self.netlist.pin(driver[0], found[0]), inverters + (found[1] < 0), None
        return None, 0, f"{flop}: {master} is no scan flop"

    def shift_input(self, instance, output):
        """The input pin and sign that a cell passes to its output while scan_en is high, provided that the
        output does not depend on that pin while scan_en is low. The routed netlist can merge the scan mux
        of a reset flop with its function logic (AO22 into AO32, say), so the cell's Liberty function
        decides, not its name."""
        cell = self.liberty.cells.get(self.netlist.cell_name(self.netlist.master(instance)))
        if cell is None or output not in cell[1]:
            return None
        inputs, function = cell[0], cell[1][output]
        enables = {pin: self.polarity(self.netlist.pin(instance, pin), "scan_en") for pin in inputs}
        free = [pin for pin in inputs if not enables[pin]]
        if len(free) == len(inputs) or len(free) > 10:
            return None

        def table(enable):
            rows = {}
            for bits in itertools.product((0, 1), repeat=len(free)):
                values = {pin: int((sign > 0) == enable) for pin, sign in enables.items() if sign}
                values.update(zip(free, bits))
                rows[bits] = evaluate(function, values)
            return rows

        shift, functional = table(True), table(False)
        for index, pin in enumerate(free):
            flipped = {bits: bits[:index] + (1 - bits[index],) + bits[index + 1:] for bits in shift}
            if any(functional[bits] != functional[flipped[bits]] for bits in functional):
                continue
            for sign in (1, -1):
                if all(value == (bits[index] if sign > 0 else 1 - bits[index]) for bits, value in shift.items()):
                    return pin, sign
        return None

    def trace(self, chain):
        """Walks one chain from its scan output back to its scan input."""
        netlist = self.netlist
        result = {"members": [], "inverters": 0, "problems": [], "scan_in": None}
        # Port buffers and hold buffers can stand between the output gate and the port.
        out_net, inverters, looped = self.through_repeaters(netlist.net(f"scan_out[{chain}]"))
        result["inverters"] += inverters
        driver = netlist.driver(out_net)
        if driver is None or looped:
            result["problems"].append(f"scan_out is {'in a loop' if looped else 'undriven'} at {out_net}")
            return result
        gate = driver[0]
        inputs = [pin for pin in netlist.instances[gate][1] if pin != driver[1]]
        modes = [pin for pin in inputs if self.polarity(netlist.pin(gate, pin), "scan_mode") == 1]
        if not netlist.cell_name(netlist.master(gate)).startswith("AND2") or len(modes) != 1 or len(inputs) != 2:
            result["problems"].append(f"scan_out is not gated by scan_mode ({gate})")
            return result
        net = netlist.pin(gate, [pin for pin in inputs if pin != modes[0]][0])

        seen = set()
        while True:
            if net in netlist.ports:
                result["scan_in"] = net
                break
            driver = netlist.driver(net)
            if driver is None:
                result["problems"].append(f"net {net} is undriven")
                break
            instance, pin = driver
            master = netlist.cell_name(netlist.master(instance))
            found = self.repeater(instance)
            if instance in seen:
                result["problems"].append(f"chain loops at {instance}")
                break
            seen.add(instance)
            if found:
                net = found[0]
                if found[1] < 0:
                    result["inverters"] += 1
            elif pin == "QN" and (SCAN_FLOP.match(master) or MUX_FLOP.match(master)):
                result["members"].append(instance)
                net, inverters, problem = self.scan_input(instance)
                result["inverters"] += inverters
                if problem:
                    result["problems"].append(problem)
                    break
            else:
                result["problems"].append(f"chain passes through {instance} ({master}, pin {pin})")
                break
        if result["scan_in"] != f"scan_in[{chain}]":
            result["problems"].append(f"chain starts at {result['scan_in']}")
        result["members"].reverse()
        return result


def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^(\d+)\s+(.+?)\s+(\S+)\s+(\d+)\s+([\d.]+)\s*$", line)
            if match:
                chains[int(match.group(1))] = {"clock": match.group(2), "root": match.group(3),
                                               "length": int(match.group(4))}
            elif line.strip() and not line.startswith("chain"):
                fail(f"unparsed line in {path}: {line.strip()}")
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def prepare(args):
    os.makedirs(args.out, exist_ok=True)
    netlist = Netlist(args.netlist)
    report = read_chain_report(args.chain_report)
    tracer = Tracer(netlist, Liberty(args.liberty))
    flops = netlist.flops()

    # CHAINS
    chains = []
    on_chains = {}
    for chain in range(CHAINS):
        traced = tracer.trace(chain)
        expected = report[chain]
        problems = traced["problems"]
        roots = sorted({tracer.clock_root(netlist.pin(flop, "CLK")) for flop in traced["members"]})
        if len(traced["members"]) != expected["length"]:
            problems.append(f"traced length {len(traced['members'])}, layout report {expected['length']}")
        if roots != [expected["root"]]:
            problems.append(f"clock roots {roots[:4]}, layout report {expected['root']}")
        for flop in traced["members"]:
            if flop in on_chains:
                problems.append(f"{flop} is also on chain {on_chains[flop]}")
            on_chains[flop] = chain
        chains.append({"chain": chain, "clock": expected["clock"], "root": expected["root"],
                       "length": expected["length"], "traced": len(traced["members"]),
                       "inverters": traced["inverters"], "problems": problems,
                       "first": traced["members"][:1], "last": traced["members"][-1:]})

    # UNSCANNED FLOPS
    unscanned = [flop for flop in flops if flop not in on_chains]
    matched = {name: [flop for flop in unscanned if flop == name or flop.startswith(name + "$")]
               for name in EXPECTED_UNSCANNED + args.expected_unscanned}

    with open(os.path.join(args.out, "chains.hex"), "w") as handle:
        for chain in chains:
            handle.write(f"{chain['length']:x}\n{(chain['length'] + chain['inverters']) % 2:x}\n")
    with open(os.path.join(args.out, "structure.json"), "w") as handle:
        json.dump({"netlist": os.path.abspath(args.netlist), "flops": len(flops), "chains": chains,
                   "unscanned": unscanned, "expected_unscanned": matched}, handle, indent=1)

    # SIMULATION FILES
    models = write_cell_models(args.cell_models, os.path.join(args.out, "cells"))
    top = os.path.join(args.out, "dut_module.svh")
    with open(top, "w") as handle:
        handle.write(f"`define DUT_MODULE {args.top}\n")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        for name in [top] + models + sorted(args.macro_models) + [args.netlist, args.testbench]:
            handle.write(os.path.abspath(name) + "\n")


def report(args):
    with open(os.path.join(args.out, "structure.json")) as handle:
        structure = json.load(handle)
    results = {}
    cycles = None
    try:
        with open(args.log) as handle:
            for line in handle:
                match = re.match(r"^chain (\d+) length (\d+) inverted (\d) compared (\d+) mismatches (\d+) "
                                 r"unknown (\d+) first (-?\d+)\s*$", line)
                if match:
                    values = [int(value) for value in match.groups()]
                    results[values[0]] = dict(zip(("length", "inverted", "compared", "mismatches", "unknown",
                                                   "first"), values[1:]))
                shift = re.match(r"^shift cycles (\d+)", line)
                if shift:
                    cycles = int(shift.group(1))
    except OSError:
        pass

    lines = [f"netlist  {structure['netlist']}", ""]
    lines.append(f"{'chain':<6} {'clock':<10} {'tree root':<28} {'length':>6} {'traced':>6} {'inv':>3} "
                 f"{'compared':>8} {'mismatch':>8} {'unknown':>7}  result")
    failures = []
    for chain in structure["chains"]:
        index = chain["chain"]
        simulated = results.get(index)
        problems = list(chain["problems"])
        if simulated is None:
            problems.append("no simulation result")
            simulated = {"compared": 0, "mismatches": 0, "unknown": 0, "first": -1}
        elif simulated["length"] != chain["length"]:
            problems.append(f"simulated with length {simulated['length']}")
        if simulated["mismatches"]:
            problems.append(f"{simulated['mismatches']} mismatches from shift cycle {simulated['first']}")
        if simulated["compared"] < 64:
            problems.append("fewer than 64 cycles compared")
        verdict = "pass" if not problems else "FAIL"
        if problems:
            failures.append(f"chain {index}: " + "; ".join(problems))
        lines.append(f"{index:<6} {chain['clock']:<10} {chain['root']:<28} {chain['length']:>6} "
                     f"{chain['traced']:>6} {chain['inverters']:>3} {simulated['compared']:>8} "
                     f"{simulated['mismatches']:>8} {simulated['unknown']:>7}  {verdict}")
    scanned = sum(chain["traced"] for chain in structure["chains"])
    lines += ["", f"flops {structure['flops']}, on chains {scanned}, unscanned {len(structure['unscanned'])}",
              f"shift cycles {cycles}, simulator exit status {args.status}", ""]

    # UNSCANNED FLOPS
    lines.append("unscanned flops against the expected list (reset synchronizers, divider counters)")
    listed = set()
    for pattern, flops in structure["expected_unscanned"].items():
        state = "ok" if len(flops) == 1 else "FAIL"
        lines.append(f"  {state:<4} {pattern:<40} {' '.join(flops) if flops else 'missing'}")
        if len(flops) != 1:
            failures.append(f"expected unscanned {pattern}: found {len(flops)}")
        listed.update(flops)
    for flop in structure["unscanned"]:
        if flop not in listed:
            lines.append(f"  FAIL {'not expected':<40} {flop}")
            failures.append(f"unexpected unscanned flop {flop}")

    if args.status != 0:
        failures.append(f"simulator exit status {args.status}")
    if cycles is None:
        failures.append("the simulation did not finish")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    verdict = (f"scan shift: {'FAIL' if failures else 'PASS'}, {len(structure['chains'])} chains, "
               f"{len([f for f in failures if f.startswith('chain')])} failing, "
               f"{len(structure['unscanned'])} flops unscanned")
    lines.append(verdict)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(verdict)
    for failure in failures[:20]:
        print(f"  {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of a netlist.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--chain-report", required=True)
    first.add_argument("--cell-models", required=True)
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--macro-models", nargs="+", required=True)
    first.add_argument("--testbench", required=True)
    first.add_argument("--top", default="bise", help="module name of the design under test")
    first.add_argument("--expected-unscanned", nargs="*", default=[],
                       help="further flops of a part that stay off the chains, by cell or register name")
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
