"""Shift a random pattern through every scan chain of a pfc netlist in Icarus and check it."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "sim", "scan", "scan_shift_tb.v")
MACROS = os.path.join(ROOT, "sim", "macros")
CELL_MODELS = os.path.join(ROOT, "scripts", "cell_models.py")

# Bits shifted beyond the longest chain, so every chain sees well over its own length
EXTRA_BITS = 64


class CheckError(Exception):
    pass


def read_chains(path):
    """Chain number -> list of (instance, stage) in shift order."""
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in ("scan", "count"):
            raise CheckError(f"{path}:{number}: expected 'chain position instance scan|count', got {line!r}")
        chain, position = int(fields[0]), int(fields[1])
        stages = chains.setdefault(chain, [])
        if position != len(stages):
            raise CheckError(f"{path}:{number}: chain {chain} position {position} out of order")
        stages.append((fields[2], fields[3]))
    if not chains:
        raise CheckError(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def instance_pattern(name):
    return re.compile(r"(^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\()(.*?)(\);)", re.S | re.M)


def pin_net(netlist, instance, pin):
    match = instance_pattern(instance).search(netlist)
    if not match:
        raise CheckError(f"instance {instance} not in the netlist")
    net = re.search(r"\." + pin + r"\((.*?)\)\s*[,)]?\s*$", match.group(2), re.M)
    if not net:
        raise CheckError(f"pin {pin} of {instance} not in the netlist")
    return net.group(1)


def set_pin(netlist, instance, pin, net):
    def replace(match):
        body, count = re.subn(r"(\." + pin + r"\().*?(\)\s*[,)]?\s*$)", lambda pins: pins.group(1) + net + pins.group(2),
                              match.group(2), count=1, flags=re.M)
        if count != 1:
            raise CheckError(f"pin {pin} of {instance} not in the netlist")
        return match.group(1) + body + match.group(3)

    edited, count = instance_pattern(instance).subn(replace, netlist, count=1)
    if count != 1:
        raise CheckError(f"instance {instance} not in the netlist")
    return edited


def break_chain(netlist, stages, kind):
    """Swap the scan inputs of two neighbouring flops in the middle of a chain, or cut one."""
    scan = [name for name, stage in stages if stage == "scan"]
    if len(scan) < 3:
        raise CheckError("the chain to break has fewer than three scan flops")
    first, second = scan[len(scan) // 2], scan[len(scan) // 2 + 1]
    if kind == "swap":
        first_net, second_net = pin_net(netlist, first, "SI"), pin_net(netlist, second, "SI")
        netlist = set_pin(netlist, first, "SI", second_net)
        netlist = set_pin(netlist, second, "SI", first_net)
        return netlist, f"scan inputs of {first} and {second} swapped"
    netlist = set_pin(netlist, second, "SI", "1'b0")
    return netlist, f"scan input of {second} tied low"


def run(command, timeout, what):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{what}: {command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{what}: no result after {timeout} s")
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise CheckError(f"{what}: exit code {result.returncode}")
    return result


def compare(pattern, trace, column, latency, invert):
    """(failures, bits checked, first failure text) for one chain."""
    checked = 0
    failures = 0
    first = ""
    for cycle, line in enumerate(trace):
        source = cycle - latency + 1
        if source < 0:
            continue
        wanted = "01"[int(pattern[source][column]) ^ invert]
        checked += 1
        if line[column] != wanted:
            failures += 1
            if not first:
                first = f"bit {source} after {cycle + 1} edges: got {line[column]}, want {wanted}"
    return failures, checked, first


def observed(pattern, trace, column, latency):
    """Length and inversion that the output of a failing chain does follow, if any nearby."""
    for offset in sorted(range(-8, 9), key=abs):
        if offset == 0 or latency + offset < 1:
            continue
        for invert in (0, 1):
            failures, checked, _ = compare(pattern, trace, column, latency + offset, invert)
            if checked and failures == 0:
                return f"{latency + offset} stages, {'inverting' if invert else 'not inverting'}"
    return "no length within 8 stages"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level pfc netlist")
    parser.add_argument("chains", help="chains.txt written by flow/scan_reorder.tcl (or flow/scan_stitch.tcl)")
    parser.add_argument("work", help="folder for models, pattern, trace and simulator files")
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="break this chain in a copy of the netlist; the check must then fail")
    parser.add_argument("--break-kind", choices=("swap", "cut"), default="swap")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and simulation")
    arguments = parser.parse_args()

    try:
        passed = check(arguments)
    except CheckError as error:
        print(f"error: {error}")
        passed = False
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def check(arguments):
    started = time.time()
    chains = read_chains(arguments.chains)
    os.makedirs(arguments.work, exist_ok=True)
    try:
        netlist = open(arguments.netlist).read()
    except OSError as error:
        raise CheckError(f"cannot read {arguments.netlist}: {error}")

    # Chains against the netlist
    ports = re.search(r"^\s*output\s*\[(\d+):0\]\s*scan_out\s*;", netlist, re.M)
    if not ports or int(ports.group(1)) + 1 != len(chains):
        raise CheckError(f"{len(chains)} chains in {arguments.chains} but the netlist's scan_out does not match")
    declared = set(re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", netlist, re.M))
    for chain, stages in chains.items():
        for name, _ in stages:
            if escaped(name).strip() not in declared:
                raise CheckError(f"chain {chain}: instance {name} not in the netlist")

    # Spare flops
    # The spare flops are in no chain until a change in metal stitches one in: each has SE and SI on
    # its group's tie-low net, so in shift it holds its tied D, and its QN drives nothing.
    spare_flops = re.findall(r"^\s*(SDFH\w+)\s+(spare_\w+)\s*\((.*?)\);", netlist, re.S | re.M)
    chained = {name for stages in chains.values() for name, _ in stages}
    for _, name, pins in spare_flops:
        if name in chained:
            raise CheckError(f"spare flop {name} is in a chain")
        group = re.match(r"spare_([A-Za-z0-9]+)_", name).group(1)
        for pin in ("SE", "SI"):
            net = re.search(r"\." + pin + r"\(\s*([^)\s]+)\s*\)", pins)
            if not net or net.group(1) != f"spare_{group}_low":
                raise CheckError(f"spare flop {name} has {pin} on {net.group(1) if net else 'nothing'}, "
                                 f"not its group's tie spare_{group}_low")
    print(f"spare flops: {len(spare_flops)}, in no chain, SE and SI tied low")

    # Fault
    if arguments.break_chain is not None:
        if arguments.break_chain not in chains:
            raise CheckError(f"no chain {arguments.break_chain} to break")
        netlist, fault = break_chain(netlist, chains[arguments.break_chain], arguments.break_kind)
        print(f"fault in chain {arguments.break_chain}: {fault}")
        broken = os.path.join(arguments.work, "pfc_broken.v")
        with open(broken, "w") as handle:
            handle.write(netlist)
        arguments.netlist = broken

    # Cell models
    models = os.path.join(arguments.work, "cells.v")
    run([sys.executable, CELL_MODELS, models], 600, "cell models")

    # Pattern
    longest = max(len(stages) for stages in chains.values())
    cycles = 2 * longest + EXTRA_BITS
    generator = random.Random(arguments.seed)
    pattern = ["".join(generator.choice("01") for _ in chains) for _ in range(cycles)]
    pattern_file = os.path.join(arguments.work, "pattern.txt")
    with open(pattern_file, "w") as handle:
        handle.write("\n".join(pattern) + "\n")

    # Simulation
    image = os.path.join(arguments.work, "scan_shift.vvp")
    trace_file = os.path.join(arguments.work, "trace.txt")
    if os.path.exists(trace_file):
        os.remove(trace_file)
    sources = [BENCH, arguments.netlist, models] + sorted(
        os.path.join(MACROS, name) for name in os.listdir(MACROS) if name.endswith(".v"))
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image,
         f"-Pscan_shift_tb.CHAINS={len(chains)}", f"-Pscan_shift_tb.CYCLES={cycles}"] + sources,
        arguments.timeout, "compile")
    compiled = time.time()
    result = run(["vvp", "-n", image, f"+pattern={pattern_file}", f"+trace={trace_file}"],
                 arguments.timeout, "simulation")
    if f"scan shift: {cycles} cycles done" not in result.stdout:
        sys.stdout.write(result.stdout[-3000:])
        raise CheckError("simulation did not finish its cycles")
    simulated = time.time()

    # Check
    try:
        trace = open(trace_file).read().split()
    except OSError as error:
        raise CheckError(f"no trace: {error}")
    if len(trace) != cycles or any(len(line) != len(chains) for line in trace):
        raise CheckError(f"trace has {len(trace)} lines, expected {cycles} of {len(chains)} bits")
    passed = True
    for chain, stages in sorted(chains.items()):
        column = len(chains) - 1 - chain
        invert = sum(stage == "scan" for _, stage in stages) % 2
        failures, checked, first = compare(pattern, trace, column, len(stages), invert)
        ok = failures == 0 and checked > longest
        passed = passed and ok
        print(f"chain {chain:2d}: {'PASS' if ok else 'FAIL'}  {len(stages)} stages, "
              f"{'inverting' if invert else 'not inverting'}, {checked - failures}/{checked} bits right")
        if first:
            print(f"          first wrong {first}; the output follows {observed(pattern, trace, column, len(stages))}")
    print(f"{cycles} shift cycles; models and compile {compiled - started:.0f} s, simulation {simulated - compiled:.0f} s")
    return passed


if __name__ == "__main__":
    sys.exit(main())
