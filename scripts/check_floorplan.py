"""Floorplan and scan targets for the placed pfc and its flow settings (run by openroad -python)."""

import fnmatch
import os
import re
import sys

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
PLACED_GROWTH = 6.0
ASPECT = 4.5
ASPECT_TOLERANCE = 0.15
HALO_UM = 2.0
SIGNAL_TOP = "M7"
SIDES = {
    "north": ["p*"],
    "south": ["axi_*"],
    "west": ["clk_core", "clk_mem", "scan_clk", "rst_core_n", "rst_mem_n", "test_mode", "scan_en",
             "scan_in*", "scan_out*"],
}
RAW_CLOCKS = {"clk_core", "clk_mem", "scan_clk"}

failures = []
# Misses that the pending list carries, by their key there
PENDING_KEYS = {"utilization": "floorplan-utilization"}
listed_misses = []


def fail(message, kind=None):
    failures.append((message, PENDING_KEYS.get(kind)))
    print(f"FAIL: {message}")


def settings(path):
    values = {}
    # make joins a line that ends in a backslash to the next one with a space
    text = re.sub(r"\\\n\s*", " ", open(path).read())
    for line in text.splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            values[match.group(1)] = match.group(2)
    return values


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def area(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def utilization(block):
    core = block.getCoreArea()
    used = sum(area(block, inst.getMaster()) for inst in block.getInsts())
    return 100.0 * used / (microns(block, core.dx()) * microns(block, core.dy()))


def side_of(name, sides):
    found = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
    return found


# Flow settings
flow = settings(os.environ["FLOW_SETTINGS"])
if float(flow.get("CORE_UTILIZATION", 0)) != UTILIZATION:
    fail(f"CORE_UTILIZATION is {flow.get('CORE_UTILIZATION')}, the floorplan target is {UTILIZATION}")
if float(flow.get("CORE_ASPECT", 0)) != ASPECT:
    fail(f"CORE_ASPECT is {flow.get('CORE_ASPECT')}, the floorplan target is {ASPECT}")
if float(flow.get("MACRO_HALO_UM", 0)) < HALO_UM:
    fail(f"MACRO_HALO_UM is {flow.get('MACRO_HALO_UM')}, below the {HALO_UM} um keep-out")
for side, patterns in SIDES.items():
    given = flow.get(f"PINS_{side.upper()}", "").split()
    if sorted(given) != sorted(patterns):
        fail(f"PINS_{side.upper()} is '{' '.join(given)}', the {side} edge takes '{' '.join(patterns)}'")
for key in ("SIGNAL_LAYERS", "CLOCK_LAYERS"):
    top = flow.get(key, "").split("-")[-1]
    if top != SIGNAL_TOP:
        fail(f"{key} ends on '{top}', signals route up to {SIGNAL_TOP} only")
for key in ("PIN_LAYER_HORIZONTAL", "PIN_LAYER_VERTICAL"):
    layer = flow.get(key, "")
    if not re.fullmatch(r"M[1-7]", layer):
        fail(f"{key} is '{layer}', outside M1 to {SIGNAL_TOP}")

# Floorplan
floorplan = load(os.environ["FLOORPLAN_DB"])
start = utilization(floorplan)
print(f"floorplan utilization {start:.1f}%")
if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"floorplan utilization is {start:.1f}%, target {UTILIZATION}% within {UTILIZATION_TOLERANCE}", "utilization")

# Placed design
block = load(os.environ["PLACED_DB"])
core = block.getCoreArea()
die = block.getDieArea()
placed = utilization(block)
aspect = core.dx() / core.dy()
print(f"placed utilization {placed:.1f}%, core {microns(block, core.dx()):.1f} x {microns(block, core.dy()):.1f} um")
if placed > start + PLACED_GROWTH:
    fail(f"placement grew utilization from {start:.1f}% to {placed:.1f}%, more than {PLACED_GROWTH} points")
if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
    fail(f"core aspect ratio is {aspect:.2f}, target {ASPECT}")

# Macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
banks = {}
tags = {}
others = []
for inst in macros:
    name = inst.getName().replace("\\", "")
    master = inst.getMaster().getName()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        fail(f"{name} is {inst.getPlacementStatus()}, not fixed")
    box = inst.getBBox()
    if box.xMin() < core.xMin() or box.yMin() < core.yMin() or box.xMax() > core.xMax() or box.yMax() > core.yMax():
        fail(f"{name} lies outside the core")
    bank = re.search(r"bank\[(\d+)\]", name)
    tag = re.search(r"tag_pipe.*\[(\d+)\]", name)
    if master == "fakeram_256x128" and bank:
        banks[int(bank.group(1))] = inst
    elif master == "fakeregfile_32x46" and tag:
        tags[int(tag.group(1))] = inst
    else:
        others.append(inst)
if len(banks) != 8 or len(tags) != 4 or len(others) != 2:
    fail(f"expected 8 banks, 4 tag RAMs and 2 other RAMs, found {len(banks)}, {len(tags)} and {len(others)}")

reach = int(2 * HALO_UM * block.getDbUnitsPerMicron())
for first in macros:
    for second in macros:
        if first is second or first.getName() >= second.getName():
            continue
        a, b = first.getBBox(), second.getBBox()
        gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
        gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
        if gap_x < reach and gap_y < reach:
            fail(f"{first.getName()} and {second.getName()} are closer than two halos")


def pin_centre(inst, pin):
    box = inst.findITerm(pin).getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def faces(inst):
    signals = [iterm for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    x = sum(pin_centre(inst, iterm.getMTerm().getName())[0] for iterm in signals) / len(signals)
    box = inst.getBBox()
    return "east" if abs(x - box.xMax()) < abs(x - box.xMin()) else "west"


# Banks: facing pairs, pins towards the channel, rd_out on the north half
for index, inst in sorted(banks.items()):
    box = inst.getBBox()
    wanted = "east" if index % 2 == 0 else "west"
    if faces(inst) != wanted:
        fail(f"bank {index} has its pins on the {faces(inst)} edge, its pair's channel is to the {wanted}")
    _, read_y = pin_centre(inst, "rd_out[0]")
    if read_y < (box.yMin() + box.yMax()) / 2:
        fail(f"bank {index} has rd_out on the south half")
west_end = max(banks[i].getBBox().xMax() for i in range(4)) if len(banks) == 8 else core.xMin()
east_start = min(banks[i].getBBox().xMin() for i in range(4, 8)) if len(banks) == 8 else core.xMax()
for index, inst in banks.items():
    if (index < 4) != (inst.getBBox().xMax() <= west_end):
        fail(f"bank {index} is in the wrong group")

# Tag, stream and prefetch RAMs in the logic region, tag pins facing their channel
for inst in list(tags.values()) + others:
    box = inst.getBBox()
    if box.xMin() < west_end or box.xMax() > east_start:
        fail(f"{inst.getName()} is outside the logic region")
if len(tags) == 4:
    middle = sum(t.getBBox().xMin() + t.getBBox().xMax() for t in tags.values()) / 8
    for index, inst in tags.items():
        box = inst.getBBox()
        wanted = "east" if (box.xMin() + box.xMax()) / 2 < middle else "west"
        if faces(inst) != wanted:
            fail(f"tag RAM {index} has its pins on the {faces(inst)} edge, away from the compare channel")

# Keep-outs: no standard cell inside a macro's halo
halo = int(HALO_UM * block.getDbUnitsPerMicron())
crowded = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        continue
    box = inst.getBBox()
    for macro in macros:
        other = macro.getBBox()
        if (box.xMin() < other.xMax() + halo and other.xMin() - halo < box.xMax() and
                box.yMin() < other.yMax() + halo and other.yMin() - halo < box.yMax()):
            crowded += 1
            break
if crowded:
    fail(f"{crowded} standard cells sit inside a macro's halo")

# Pins: sides, order and layers
die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
north_x = {}
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = bterm.getBPins()
    if not pins:
        fail(f"pin {name} is not placed")
        continue
    box = pins[0].getBBox()
    layer = pins[0].getBoxes()[0].getTechLayer().getName()
    if layer not in [f"M{i}" for i in range(1, 8)]:
        fail(f"pin {name} is on {layer}, above {SIGNAL_TOP}")
    edge = ("north" if box.yMax() >= die_box[3] else "south" if box.yMin() <= die_box[1]
            else "west" if box.xMin() <= die_box[0] else "east")
    wanted = side_of(name, SIDES)
    if len(wanted) != 1:
        fail(f"pin {name} matches {len(wanted)} interfaces")
    elif edge != wanted[0]:
        fail(f"pin {name} is on the {edge} edge, its interface belongs on the {wanted[0]} edge")
    if edge in ("north", "south") and not (west_end <= box.xMin() and box.xMax() <= east_start):
        fail(f"pin {name} is outside the logic region's span")
    port = re.match(r"p(\d)_", name)
    if port:
        north_x.setdefault(int(port.group(1)), []).append(box.xMin())
for port in range(7):
    if port in north_x and port + 1 in north_x and max(north_x[port]) >= min(north_x[port + 1]):
        fail(f"pins of ports {port} and {port + 1} overlap; ports run west to east")

# Scan: every flop off the raw controller clocks is a scan flop on scan_en
# Repair buffers the scan enable and the chain links, so nets are traced back through buffers and
# inverters.
def source_net(net):
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None or not re.match(r"^(BUF|HB|INV)", driver.getInst().getMaster().getName()):
            return net
        net = driver.getInst().findITerm("A").getNet()
    return net


def driver_inst(net):
    net = source_net(net)
    driver = net.getFirstOutput() if net is not None else None
    return driver.getInst() if driver is not None else None


scan_enable = block.findBTerm("scan_en").getNet()
raw = {block.findBTerm(port).getNet().getName() for port in RAW_CLOCKS}
plain = []
scan_flops = 0
spare_insts = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if inst.getName().startswith("spare_"):
        spare_insts.append(inst)
        continue
    if master.startswith("SDFH"):
        scan_flops += 1
        if source_net(inst.findITerm("SE").getNet()) != scan_enable:
            fail(f"{inst.getName()} has SE off scan_en")
    elif master.startswith("DFFHQN"):
        clock = inst.findITerm("CLK").getNet()
        if clock is None or source_net(clock).getName() not in raw:
            plain.append(inst.getName())
if plain:
    fail(f"{len(plain)} flops are not scan flops, first {plain[:5]}")

# Chains
# SCAN_MEM_CHAINS names the clk_mem chains and the others take clk_core. The first chain of each
# domain begins with its controller's count register, which the RTL feeds from scan_in[0]
# (controller A) and scan_in[8] (controller B).
CHAINS = 16
CONTROLLERS = {"core": "u_clock_ctrl_core", "mem": "u_clock_ctrl_mem"}
if flow.get("SCAN_CHAINS") != str(CHAINS):
    fail(f"SCAN_CHAINS is {flow.get('SCAN_CHAINS')}, the scan target is {CHAINS}")
mem_chains = flow.get("SCAN_MEM_CHAINS", "").split()
if not all(number.isdigit() and int(number) < CHAINS for number in mem_chains) or len(set(mem_chains)) != len(mem_chains):
    fail(f"SCAN_MEM_CHAINS is '{' '.join(mem_chains)}', not distinct chains below {CHAINS}")
    mem_chains = []
domain_chains = {"core": [], "mem": []}
for chain in range(CHAINS):
    domain_chains["mem" if str(chain) in mem_chains else "core"].append(chain)
for domain, numbers in domain_chains.items():
    if not numbers:
        fail(f"SCAN_MEM_CHAINS leaves domain {domain} without a chain")
heads = {numbers[0]: domain for domain, numbers in domain_chains.items() if numbers}
if sorted(heads) != [0, 8] or heads[0] != "core":
    fail(f"the first chains of clk_core and clk_mem are {domain_chains['core'][:1]} and {domain_chains['mem'][:1]}, "
         "not 0 and 8")


def instance_name(inst):
    return inst.getName().replace("\\", "")


# Clock domain of a flop's clock net, traced back through clock gates, buffers and inverters
roots = {}
for domain, controller in CONTROLLERS.items():
    gate = block.findInst(f"{controller}\\/u_or")
    if gate is None:
        fail(f"clock controller output {controller}/u_or not found")
    else:
        roots[gate.findITerm("Y").getNet().getName()] = domain
domain_of_net = dict(roots)


def clock_domain(net):
    path = []
    while net is not None and net.getName() not in domain_of_net:
        path.append(net.getName())
        driver = net.getFirstOutput()
        master = driver.getInst().getMaster().getName() if driver is not None else ""
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"^(BUF|INV|HB|CKINV)", master) else None
        net = driver.getInst().findITerm(pin).getNet() if pin else None
    domain = domain_of_net.get(net.getName(), "none") if net is not None else "none"
    for name in path:
        domain_of_net[name] = domain
    return domain


# Flops and ports reached backwards from a flop's D pin through logic, up to the next flops
def cone_sources(inst):
    flops = set()
    ports = set()
    nets = [inst.findITerm("D").getNet()]
    for _ in range(6):
        upstream = []
        for net in nets:
            if net is None:
                continue
            ports.update(bterm.getName() for bterm in net.getBTerms())
            driver = net.getFirstOutput()
            if driver is None:
                continue
            cell = driver.getInst()
            if cell.findITerm("CLK") is not None:
                flops.add(cell)
                continue
            upstream += [iterm.getNet() for iterm in cell.getITerms() if iterm.isInputSignal()]
        nets = upstream
    return flops, ports


# Each scan_out is traced back, flop by flop through the scan inputs, to its scan_in or to a count
# register.
lengths = {}
seen = set()
domain_flops = {"core": 0, "mem": 0}
for chain in range(CHAINS):
    domain = "mem" if chain in domain_chains["mem"] else "core"
    port = block.findBTerm(f"scan_out[{chain}]")
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    if port is None or scan_in is None:
        fail(f"scan port of chain {chain} missing")
        lengths[chain] = 0
        continue
    inst = driver_inst(port.getNet())
    length = 0
    strays = []
    while inst is not None and inst.getMaster().getName().startswith("SDFH"):
        if inst.getName() in seen:
            fail(f"{inst.getName()} sits in two chains or a loop")
            break
        seen.add(inst.getName())
        length += 1
        flop_domain = clock_domain(inst.findITerm("CLK").getNet())
        domain_flops[flop_domain] = domain_flops.get(flop_domain, 0) + 1
        if flop_domain != domain:
            strays.append(instance_name(inst))
        net = source_net(inst.findITerm("SI").getNet())
        if net is None:
            fail(f"{inst.getName()} in chain {chain} has no scan input")
            break
        if net == scan_in.getNet():
            inst = None
            break
        inst = driver_inst(net)
    if strays:
        fail(f"{len(strays)} flops of chain {chain} are outside clk_{domain}, first {strays[0]}")
    if chain in heads:
        # The count register: its last flop loads from its first, which loads from scan_in.
        first = None
        if inst is not None and "count" in inst.getName():
            flops, _ = cone_sources(inst)
            first = next((flop for flop in flops if instance_name(flop).startswith(f"{CONTROLLERS[domain]}/count")), None)
        if first is None:
            fail(f"chain {chain} does not start at the count register of {CONTROLLERS[domain]}")
        elif f"scan_in[{chain}]" not in cone_sources(first)[1]:
            fail(f"{instance_name(first)} at the start of chain {chain} is not loaded from scan_in[{chain}]")
    elif inst is not None:
        fail(f"chain {chain} starts at {inst.getName()}, not at scan_in[{chain}]")
    lengths[chain] = length
print(f"scan flops {scan_flops}; chain, domain and scan flops: " +
      ", ".join(f"{chain} {'mem' if chain in domain_chains['mem'] else 'core'} {lengths[chain]}" for chain in range(CHAINS)))
if len(seen) != scan_flops:
    fail(f"{scan_flops - len(seen)} scan flops are in no chain")

# Balance: scan flops within a domain differ by at most one, and no other split of the chains
# between the domains would give a shorter longest chain.
for domain, numbers in domain_chains.items():
    counts = [lengths[chain] for chain in numbers]
    if counts and max(counts) - min(counts) > 1:
        fail(f"{domain} chains differ in length by {max(counts) - min(counts)}, more than one flop")


def longest(mem_count):
    return max(-(-domain_flops["core"] // (CHAINS - mem_count)), -(-domain_flops["mem"] // mem_count))


best = min(range(1, CHAINS), key=longest)
if domain_chains["mem"] and domain_chains["core"] and longest(best) < longest(len(domain_chains["mem"])):
    fail(f"{len(domain_chains['mem'])} clk_mem chains give a longest chain of {longest(len(domain_chains['mem']))} "
         f"flops, {best} would give {longest(best)}")

# Spare cells
# Every group of SPARE_GROUPS holds SPARE_MIX and one tie-low cell near its spot. Combinational
# spares have every input on the group's tie, no load on their output and dont_touch set. Spare
# flops have D, SI and SE on the tie, QN open, and a clock pin in a controller's domain; they are in
# no chain until an ECO stitches one in.
mix = flow.get("SPARE_MIX", "").split()
group_spots = flow.get("SPARE_GROUPS", "").split()
if len(mix) % 2 or len(group_spots) % 3 or not mix or not group_spots:
    fail(f"SPARE_MIX or SPARE_GROUPS is not a list of pairs and triples")
    mix, group_spots = [], []
wanted_mix = {mix[i]: int(mix[i + 1]) for i in range(0, len(mix), 2)}
spots = {group_spots[i]: (float(group_spots[i + 1]), float(group_spots[i + 2])) for i in range(0, len(group_spots), 3)}
found = {group: {} for group in spots}
spare_flop_domains = {}
ties = {}
for inst in spare_insts:
    match = re.match(r"spare_([A-Za-z0-9]+)_(tie|\d+_\w+)$", inst.getName())
    if not match or match.group(1) not in spots:
        fail(f"{inst.getName()} belongs to no group of SPARE_GROUPS")
        continue
    group = match.group(1)
    master = inst.getMaster().getName()
    if match.group(2) == "tie":
        ties[group] = inst
        continue
    found[group][master] = found[group].get(master, 0) + 1
    tie_net = f"spare_{group}_low"
    for iterm in inst.getITerms():
        net = iterm.getNet()
        pin = iterm.getMTerm().getName()
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if iterm.isOutputSignal():
            if net is not None and len(net.getITerms()) + len(net.getBTerms()) > 1:
                fail(f"spare {inst.getName()} drives a load on {pin}")
        elif pin == "CLK":
            domain = clock_domain(net) if net is not None else "none"
            if domain == "none":
                fail(f"spare flop {inst.getName()} has its clock outside both controllers' domains")
            spare_flop_domains[domain] = spare_flop_domains.get(domain, 0) + 1
        elif net is None or net.getName() != tie_net:
            fail(f"spare {inst.getName()} has input {pin} off its group's tie net {tie_net}")
    if not inst.getMaster().isSequential() and not inst.isDoNotTouch():
        fail(f"spare {inst.getName()} is not dont_touch")
for group, (x_um, y_um) in spots.items():
    if found[group] != wanted_mix:
        missing = {m: n - found[group].get(m, 0) for m, n in wanted_mix.items() if found[group].get(m, 0) != n}
        fail(f"spare group {group} does not hold SPARE_MIX: count differences {missing}")
    tie = ties.get(group)
    if tie is None or tie.getMaster().getName() != flow.get("SYNTH_TIELO", "").split()[0]:
        fail(f"spare group {group} has no tie-low cell")
    else:
        x, y = tie.getLocation()
        if abs(microns(block, x) - x_um) + abs(microns(block, y) - y_um) > 10:
            fail(f"spare group {group} lies at ({microns(block, x):.1f}, {microns(block, y):.1f}), "
                 f"more than 10 um from its spot ({x_um}, {y_um})")
standard = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()
               and not inst.getMaster().getName().startswith("TAPCELL"))
spare_count = sum(sum(cells.values()) for cells in found.values())
share = 100.0 * spare_count / standard if standard else 0.0
print(f"spare cells {spare_count} ({share:.2f}% of {standard} standard cells) in {len(spots)} groups, "
      f"{len(ties)} tie cells; spare flops by domain " +
      ", ".join(f"{domain} {count}" for domain, count in sorted(spare_flop_domains.items())))
if not 0.8 <= share <= 1.5:
    fail(f"spare cells are {share:.2f}% of the standard cells, outside 0.8 to 1.5%")

# Pending list
# A miss stands open, not failed, while a row of the pending list carries it, and a row under
# which nothing fails is itself a failure.
pending_path = os.environ.get("PENDING_LIST", "tb/pending")
rows = {}
for line in open(pending_path):
    if line.strip() and not line.lstrip().startswith("#"):
        key, _, reason = line.strip().partition(" ")
        rows[key] = reason.strip()
open_misses = [(message, key) for message, key in failures if key in rows]
failures = [(message, key) for message, key in failures if key not in rows]
for message, key in open_misses:
    print(f"OPEN: {message} (pending row {key})")
for key in sorted(set(PENDING_KEYS.values()) & set(rows) - {key for _, key in open_misses}):
    failures.append((f"pending row {key} stands, but nothing fails under it", None))
    print(f"FAIL: pending row {key} stands, but nothing fails under it")

if failures:
    print(f"check_floorplan: {len(failures)} failures")
    sys.exit(1)
if open_misses:
    print(f"check_floorplan: {len(open_misses)} open on the pending list, no other failure")
    sys.exit(0)
print("check_floorplan: floorplan, pins, keep-outs, scan flops, chains and spare cells meet their targets")
