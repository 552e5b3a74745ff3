"""Capture pulse counts of both clock controllers in a gate-level pfc netlist (Icarus)."""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONTROLLERS = {"core_out": "u_clock_ctrl_core", "mem_out": "u_clock_ctrl_mem"}

# Faults for showing that the checks bite, each an edit of one instance pin
FAULTS = {
    "tie-count": "controller A's count[1] flop loads a constant 0",
    "swap-heads": "the count[1] flops of controllers A and B load from each other's chain",
    "pll-open": "controller A's PLL clock gate is always enabled",
    "no-latch": "controller A's PLL clock gate is a plain AND of clock and enable",
}


def run(command, timeout, **options):
    """Run a tool in its own process group, so that a timeout also ends its children."""
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               start_new_session=True, **options)
    try:
        output, _ = process.communicate(timeout=timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return None, ""
    return process.returncode, output


def instance_pattern(name):
    escaped = re.escape(name)
    return re.compile(r"((?:\\" + escaped + r"\s+|(?<![\w\\/])" + escaped + r"\s*)\()(.*?)(\);)", re.S)


def pin_net(netlist, instance, pin):
    match = instance_pattern(instance).search(netlist)
    if not match:
        raise LookupError(f"instance {instance} not found")
    net = re.search(r"\." + pin + r"\s*\(\s*(\\\S+|[^()\s]+)\s*\)", match.group(2))
    if not net:
        raise LookupError(f"pin {pin} of {instance} not found")

    # An escaped name needs its closing space.
    return net.group(1) + " " if net.group(1).startswith("\\") else net.group(1)


def set_pin(netlist, instance, pin, net):
    def replace(match):
        body, count = re.subn(r"(\." + pin + r"\s*\()\s*[^()]*?(\s*\))", lambda pins: pins.group(1) + net + pins.group(2),
                              match.group(2), count=1)
        if count != 1:
            raise LookupError(f"pin {pin} of {instance} not found")
        return match.group(1) + body + match.group(3)

    edited, count = instance_pattern(instance).subn(replace, netlist, count=1)
    if count != 1:
        raise LookupError(f"instance {instance} not found")
    return edited


def inject(netlist, fault):
    head_a = "u_clock_ctrl_core/count[1]_reg"
    head_b = "u_clock_ctrl_mem/count[1]_reg"
    if fault == "tie-count":
        return set_pin(netlist, head_a, "D", "1'b0")
    if fault == "swap-heads":
        data_a = pin_net(netlist, head_a, "D")
        data_b = pin_net(netlist, head_b, "D")
        netlist = set_pin(netlist, head_a, "D", data_b)
        return set_pin(netlist, head_b, "D", data_a)
    if fault == "pll-open":
        return set_pin(netlist, "u_clock_ctrl_core/u_gate_pll/u_icg", "ENA", "1'b1")
    if fault == "no-latch":
        gate = "u_clock_ctrl_core/u_gate_pll/u_icg"
        clock = pin_net(netlist, gate, "CLK")
        enable = pin_net(netlist, gate, "ENA")
        output = pin_net(netlist, gate, "GCLK")
        cell = re.compile(r"\w+(\s+\\" + re.escape(gate) + r"\s+\().*?\);", re.S)
        return cell.sub(lambda match: f"AND2x2_ASAP7_75t_L{match.group(1)}.A({clock}), .B({enable}), .Y({output}));",
                        netlist, count=1)
    raise ValueError(fault)


def probe_path(netlist, controller):
    """Hierarchical name of the controller's OR output in a flat netlist."""
    if not re.search(r"\\" + re.escape(controller + "/u_or") + r"\s+\(", netlist):
        raise LookupError(f"instance {controller}/u_or not found in the netlist")
    return f"dut.\\{controller}/u_or .Y"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate-level netlist of pfc")
    parser.add_argument("--cells", default=os.path.join(ROOT, "build/nsim/cells/asap7_cells.v"),
                        help="cell models from scripts/cell_models.py (made when missing)")
    parser.add_argument("--macros", default=os.path.join(ROOT, "sim/macros"), help="SRAM macro models")
    parser.add_argument("--work", help="output folder (default build/nsim/pulse/NAME)")
    parser.add_argument("--fault", choices=sorted(FAULTS), help="run on a corrupted copy of the netlist")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for compile and for simulation")
    options = parser.parse_args()

    name = options.fault or os.path.basename(os.path.dirname(os.path.abspath(options.netlist))) or "netlist"
    work = os.path.abspath(options.work or os.path.join(ROOT, "build/nsim/pulse", name))
    os.makedirs(work, exist_ok=True)
    started = time.time()

    def fail(message):
        print(f"FAIL: {message}")
        print(f"pulse simulation: FAIL ({time.time() - started:.0f} s)")
        return 1

    # Netlist and probes
    if not os.path.isfile(options.netlist):
        return fail(f"netlist {options.netlist} not found")
    with open(options.netlist) as handle:
        netlist = handle.read()
    netlist_path = os.path.abspath(options.netlist)
    if options.fault:
        try:
            netlist = inject(netlist, options.fault)
        except LookupError as error:
            return fail(f"cannot inject {options.fault}: {error}")
        netlist_path = os.path.join(work, "pfc_fault.v")
        with open(netlist_path, "w") as handle:
            handle.write(netlist)
        print(f"fault {options.fault}: {FAULTS[options.fault]}")
    try:
        probes = {wire: probe_path(netlist, controller) for wire, controller in CONTROLLERS.items()}
    except LookupError as error:
        return fail(str(error))
    with open(os.path.join(work, "probes.vh"), "w") as handle:
        handle.write("// Generated by scripts/pulse_sim.py\n")
        for wire, path in probes.items():
            handle.write(f"assign {wire} = {path} ;\n")

    # Cell and macro models
    if not os.path.isfile(options.cells):
        generate = subprocess.run([sys.executable, os.path.join(ROOT, "scripts/cell_models.py"), options.cells])
        if generate.returncode != 0:
            return fail("cell models could not be generated")
    macros = sorted(os.path.join(options.macros, entry) for entry in os.listdir(options.macros) if entry.endswith(".v")) \
        if os.path.isdir(options.macros) else []
    if not macros:
        return fail(f"no macro models in {options.macros}")

    # Compile
    bench = os.path.join(ROOT, "sim/pulse")
    image = os.path.join(work, "pulse.vvp")
    command = ["iverilog", "-g2012", "-o", image, "-s", "pulse_tb", "-I", work, options.cells, *macros, netlist_path,
               os.path.join(bench, "pulse_monitor.v"), os.path.join(bench, "pulse_tb.v")]
    code, output = run(command, options.timeout)
    if code is None:
        return fail("compile timed out")
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(output)
    if code != 0:
        print(output[-3000:])
        return fail("compile failed")
    compiled = time.time()

    # Simulate
    code, output = run(["vvp", "-n", image], options.timeout, cwd=work)
    if code is None:
        return fail("simulation timed out")
    with open(os.path.join(work, "simulation.log"), "w") as handle:
        handle.write(output)
    print(output.rstrip())

    # Verdict
    results = re.findall(r"^(capture|shift) \d+ .*?controller [AB]: (PASS|FAIL)", output, re.M)
    captures = [verdict for window, verdict in results if window == "capture"]
    shifts = [verdict for window, verdict in results if window == "shift"]
    passed = (code == 0 and len(captures) == 8 and len(shifts) == 10
              and all(verdict == "PASS" for _, verdict in results) and "PULSE SIMULATION PASS" in output)
    print(f"pulse simulation on {options.netlist}: {'PASS' if passed else 'FAIL'} "
          f"(compile {compiled - started:.0f} s, simulation {time.time() - compiled:.0f} s)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
