"""Agreement of the hand-off views of pfc: netlists, LEF, Liberty per mode and corner, mode SDC and GDS."""

import argparse
import fnmatch
import os
import re
import sys
import tkinter

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift", "capture")
# Each mode's constraints come at both grades: the specification's (clk_core 1000 ps) and the 1.1 GHz grade
# (MODE_fast, 909 ps). The Liberty views hold the same arcs for both.
GRADES = {"": 1000.0, "_fast": 909.0}
CORNERS = ("ss", "tt", "ff")
CONSTRAINT_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
                    "recovery_falling", "removal_rising", "removal_falling"}
CLOCK_TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
# Ports that a mode's budgets name but that reach no clocked register in that mode
UNCLOCKED = {
    ("func", "capture"): ({"scan_in[0]", "scan_in[8]"},
                          "the heads of chains 0 and 8 are the controllers' count registers, whose clock gate "
                          "opens only while scan_en is high"),
}
TIMING_COMMANDS = {"set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
                   "set_multicycle_path"}


class Failures(list):
    def add(self, view, message):
        self.append(f"{view}: {message}")


def bits(ports):
    """{bit name: direction} from {name: (direction, msb, lsb)}."""
    found = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            found[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                found[f"{name}[{index}]"] = direction
    return found


# Netlist
def read_netlist(path, design):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^module\s+" + re.escape(design) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise ValueError(f"module {design} not found")
    body = module.group(1)
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*;",
                                                body, re.M):
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if not ports:
        raise ValueError("no port declarations")

    # Unread inputs and constant outputs
    connected = set(re.findall(r"\.\w+\(\s*([^\s()]+)\s*\)", body))
    assigned = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M))
    ties = set()
    for pins in re.findall(r"^\s*TIE(?:HI|LO)\w*\s+\S+\s*\((.*?)\);", body, re.S | re.M):
        ties.update(re.findall(r"\.\w+\(\s*([^\s()]+)\s*\)", pins))
    unread = {bit for bit, direction in bits(ports).items()
              if direction == "input" and bit not in connected and bit not in assigned.values()}
    constant = {bit for bit, direction in bits(ports).items()
                if direction == "output" and (bit in ties or assigned.get(bit) in ties
                                              or re.fullmatch(r"1'b[01]", assigned.get(bit, "")))}
    return ports, unread, constant


# LEF
def read_lef(path, design):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+" + re.escape(design) + r"\s*$(.*?)^END\s+" + re.escape(design) + r"\s*$",
                      text, re.S | re.M)
    if not macro:
        raise ValueError(f"macro {design} not found")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    pins = {}
    for name, block in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", block)
        use = re.search(r"USE\s+(\w+)", block)
        shapes = []
        layer = None
        for line in block.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes}
    obstructions = {}
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", line)
            if found:
                obstructions.setdefault(layer, []).append(tuple(float(value) for value in found.groups()))
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


# Liberty
def read_liberty(path, design):
    """Cell ports as {bit: direction}, bus widths, clock pins and timing groups per bit."""
    types = {}
    ports = {}
    buses = {}
    clocks = set()
    timing = {}
    stack = []
    current_type = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            group = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
            if group:
                kind, name = group.groups()
                stack.append([kind, name, {}])
                if kind == "type":
                    current_type = types.setdefault(name, {})
                continue
            if re.match(r"\s*\}\s*$", line):
                if not stack:
                    raise ValueError(f"line {number}: unbalanced brace")
                kind, name, attributes = stack.pop()
                cell = [entry[1] for entry in stack if entry[0] == "cell"]
                if cell and cell[0] == design:
                    if kind == "timing":
                        owner = next(entry for entry in reversed(stack) if entry[0] in ("pin", "bus"))
                        timing.setdefault(owner[1], []).append((attributes.get("related_pin", "").strip('"'),
                                                                attributes.get("timing_type", "combinational")))
                    elif kind == "pin":
                        bus = next((entry for entry in stack if entry[0] == "bus"), None)
                        direction = attributes.get("direction") or (bus[2].get("direction") if bus else None)
                        ports[name] = direction
                        if attributes.get("clock") == "true":
                            clocks.add(name)
                    elif kind == "bus":
                        width = types.get(attributes.get("bus_type"), {})
                        buses[name] = (attributes.get("direction"), int(width.get("bit_from", -1)),
                                       int(width.get("bit_to", -1)))
                continue
            attribute = re.match(r"\s*(\w+)\s*:\s*(.*?)\s*;?\s*$", line)
            if attribute and stack:
                stack[-1][2][attribute.group(1)] = attribute.group(2)
                if stack[-1][0] == "type":
                    current_type[attribute.group(1)] = attribute.group(2)
    if stack:
        raise ValueError("unbalanced brace at end of file")
    if not ports:
        raise ValueError(f"cell {design} has no pins")
    return ports, buses, clocks, timing


# Mode constraints
TCL_STUBS = r"""
set ::records {}
foreach {command kind} {get_ports PORTS get_pins PINS get_clocks CLOCKS get_cells CELLS get_nets NETS
                        get_lib_cells LIB_CELLS} {
  proc $command {args} "return \[list OBJECTS $kind \[lindex \$args end\]\]"
}
proc all_inputs {args} { return {OBJECTS ALL inputs} }
proc all_outputs {args} { return {OBJECTS ALL outputs} }
proc all_clocks {args} { return {OBJECTS ALL clocks} }
proc unknown {args} { lappend ::records $args; return "" }
"""


def read_sdc(path):
    """{command: set of port names} from a written SDC, evaluated with recording stubs."""
    interpreter = tkinter.Tcl()
    interpreter.eval(TCL_STUBS)
    interpreter.eval(f"source {{{path}}}")
    found = {}

    def ports_in(value, depth=0):
        items = interpreter.splitlist(value)
        if len(items) == 3 and items[0] == "OBJECTS":
            return set(interpreter.splitlist(items[2])) if items[1] == "PORTS" else set()
        if len(items) <= 1 or depth > 8:
            return set()
        names = set()
        for item in items:
            names |= ports_in(item, depth + 1)
        return names

    for record in interpreter.splitlist(interpreter.eval("set ::records")):
        command, *arguments = interpreter.splitlist(record)
        for argument in arguments:
            found.setdefault(command, set()).update(ports_in(argument))
    return found


# GDS
def read_gds(path, technology):
    """Labels {(layer name, text): [points]} and pin shapes {layer name: Region}, in um."""
    with open(technology) as handle:
        mapping = re.findall(r"'(M\d+)\.(PIN|LABEL) : (\d+)/(\d+)'", handle.read())
    if not mapping:
        raise ValueError(f"no pin or label layers in {technology}")
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    labels = {}
    shapes = {}
    for name, purpose, number, datatype in mapping:
        index = layout.find_layer(int(number), int(datatype))
        if index is None:
            continue
        if purpose == "LABEL":
            for shape in top.shapes(index).each(db.Shapes.STexts):
                point = shape.text.trans.disp
                labels.setdefault((name, shape.text.string), []).append((point.x * layout.dbu, point.y * layout.dbu))
        else:
            region = db.Region(top.shapes(index))
            region.merged_semantics = False
            shapes[name] = region
    return top.name, layout.dbu, labels, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="hand-off folder")
    parser.add_argument("--design", default="pfc")
    parser.add_argument("--lef", help="LEF to check in place of the folder's")
    parser.add_argument("--settings", default=os.path.join(ROOT, "flow/config.mk"), help="flow settings (pin sides)")
    options = parser.parse_args()
    design = options.design
    folder = options.folder
    failures = Failures()

    settings = {}
    with open(options.settings) as handle:
        for line in handle:
            found = re.match(r"export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

    paths = {"netlist": f"{design}.v", "physical": f"{design}_physical.v", "gds": f"{design}.gds"}
    paths = {key: os.path.join(folder, name) for key, name in paths.items()}
    paths["lef"] = options.lef or os.path.join(folder, f"{design}.lef")
    for mode in MODES:
        for grade in GRADES:
            paths[mode + grade] = os.path.join(folder, f"{design}_{mode}{grade}.sdc")
        for corner in CORNERS:
            paths[f"{mode}_{corner}"] = os.path.join(folder, f"{design}_{mode}_{corner}.lib")
    missing = [path for path in paths.values() if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"FAIL missing {path}")
        return 1

    # Netlists
    ports, unread, constant = read_netlist(paths["netlist"], design)
    reference = bits(ports)
    physical, _, _ = read_netlist(paths["physical"], design)
    if physical != ports:
        failures.add("physical netlist", "ports differ from the netlist without physical cells")
    print(f"netlist: {len(ports)} ports, {len(reference)} bits, {len(unread)} unread inputs, "
          f"{len(constant)} constant outputs")

    # LEF ports and directions
    (width, height), pins, obstructions = read_lef(paths["lef"], design)
    supplies = {name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    signal_pins = {name: pin for name, pin in pins.items() if name not in supplies}
    for name in sorted(set(reference) - set(signal_pins)):
        failures.add("lef", f"no pin {name}")
    for name in sorted(set(signal_pins) - set(reference)):
        failures.add("lef", f"pin {name} is not a port of the netlist")
    for name in sorted(set(reference) & set(signal_pins)):
        if signal_pins[name]["direction"] != reference[name]:
            failures.add("lef", f"{name} is {signal_pins[name]['direction']}, the netlist has {reference[name]}")

    # Pin sides
    groups = [(side, settings.get(f"PINS_{side.upper()}", "").split()) for side in ("west", "south", "north")]
    tolerance = 0.001
    for name, pin in sorted(signal_pins.items()):
        expected = next((side for side, patterns in groups
                         if any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern)
                                for pattern in patterns)), None)
        if not pin["shapes"]:
            failures.add("lef", f"pin {name} has no shape")
            continue
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            sides = {side for side, touches in (("west", x1 <= tolerance), ("east", x2 >= width - tolerance),
                                                ("south", y1 <= tolerance), ("north", y2 >= height - tolerance))
                     if touches}
            if expected is None:
                failures.add("lef", f"pin {name} is in no pin group of the settings")
            elif expected not in sides:
                failures.add("lef", f"pin {name} on {layer} at ({x1}, {y1}) is not on the {expected} edge")

    # Supply pins and obstructions
    supply_layer = "M9"
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in pins or pins[name]["use"] != use:
            failures.add("lef", f"no {use.lower()} pin {name}")
        elif not pins[name]["shapes"] or {layer for layer, _ in pins[name]["shapes"]} != {supply_layer}:
            failures.add("lef", f"{name} is not on the {supply_layer} straps alone")
    margin = float(settings.get("CORE_MARGIN_UM", 0))
    for number in range(1, 8):
        layer = f"M{number}"
        rectangles = obstructions.get(layer, [])
        if not rectangles or not (min(r[0] for r in rectangles) <= margin and min(r[1] for r in rectangles) <= margin
                                  and max(r[2] for r in rectangles) >= width - margin
                                  and max(r[3] for r in rectangles) >= height - margin):
            failures.add("lef", f"the obstruction on {layer} does not cover the core")
    if supply_layer in obstructions:
        failures.add("lef", f"an obstruction on {supply_layer} covers the supply pins")

    # GDS pins against LEF pins
    top, unit, labels, shapes = read_gds(paths["gds"], os.path.join(platform, "KLayout/asap7.lyt"))
    if top != design:
        failures.add("gds", f"top cell is {top}")
    matched = set()
    for name, pin in sorted(pins.items()):
        for layer, (x1, y1, x2, y2) in pin["shapes"]:
            points = labels.get((layer, name), [])
            inside = [point for point in points if x1 - tolerance <= point[0] <= x2 + tolerance
                      and y1 - tolerance <= point[1] <= y2 + tolerance]
            if pin["use"] in ("POWER", "GROUND"):
                if inside:
                    matched.add((layer, name))
                continue
            box = db.Box(round(x1 / unit), round(y1 / unit), round(x2 / unit), round(y2 / unit))
            drawn = shapes.get(layer, db.Region()).interacting(db.Region(box))
            if not inside:
                failures.add("gds", f"no {name} label on {layer} inside the LEF pin at ({x1}, {y1}, {x2}, {y2})")
            elif not any(polygon.bbox() == box for polygon in drawn.each()):
                failures.add("gds", f"{name}: no pin shape on {layer} equal to the LEF pin at ({x1}, {y1}, {x2}, {y2})")
            else:
                matched.add((layer, name))
    for layer, name in sorted(set(labels) - matched):
        failures.add("gds", f"label {name} on {layer} has no LEF pin there")
    for name in ("VDD", "VSS"):
        if (supply_layer, name) not in matched:
            failures.add("gds", f"no {name} label on a LEF {name} strap")

    # Liberty views
    required_by_mode = {}
    for mode, grade in [(mode, grade) for mode in MODES for grade in GRADES]:
        with open(paths[mode + grade]) as handle:
            period = re.search(r"^create_clock -name clk_core -period (\S+)", handle.read(), re.M)
        if period is None or abs(float(period.group(1)) - GRADES[grade]) > 0.01:
            failures.add(f"{mode}{grade} sdc", f"clk_core period is {period.group(1) if period else 'missing'}, "
                         f"the grade's is {GRADES[grade]:.0f} ps")
        constraints = read_sdc(paths[mode + grade])
        held = constraints.get("set_case_analysis", set())
        clocks = constraints.get("create_clock", set())
        named = set().union(*(constraints.get(command, set()) for command in TIMING_COMMANDS))
        unknown = sorted(named - set(reference))
        if unknown:
            failures.add(f"{mode}{grade} sdc", f"names ports that the netlist lacks: {' '.join(unknown[:5])}")
        timed = named - held - clocks
        required = {bit for bit in timed if bit not in unread and bit not in constant}
        for modes, (names, reason) in UNCLOCKED.items():
            if mode in modes:
                required -= names
                print(f"{mode}: {' '.join(sorted(names))} untimed, since {reason}")
        if not grade:
            required_by_mode[mode] = required
        else:
            if required != required_by_mode[mode]:
                failures.add(f"{mode}{grade} sdc", f"times {len(required)} port bits, the {mode} constraints "
                             f"{len(required_by_mode[mode])}")
            print(f"{mode}{grade}: {len(required)} timed bits, on the arcs of the {mode} views")
            continue
        for corner in CORNERS:
            view = f"{design}_{mode}_{corner}"
            try:
                lib_ports, buses, lib_clocks, timing = read_liberty(paths[f"{mode}_{corner}"], design)
            except (ValueError, OSError) as error:
                failures.add(view, f"cannot be read: {error}")
                continue
            # Supply pins are the LEF's business; a view may list them as ports.
            lib_ports = {name: direction for name, direction in lib_ports.items() if name not in supplies}
            for name in sorted(set(reference) - set(lib_ports)):
                failures.add(view, f"no pin {name}")
            for name in sorted(set(lib_ports) - set(reference)):
                failures.add(view, f"pin {name} is not a port of the netlist")
            for name in sorted(set(reference) & set(lib_ports)):
                if lib_ports[name] != reference[name]:
                    failures.add(view, f"{name} is {lib_ports[name]}, the netlist has {reference[name]}")
            for name, (direction, msb, lsb) in ports.items():
                if msb is None:
                    continue
                if name not in buses:
                    failures.add(view, f"{name} is no bus")
                elif buses[name] != (direction, msb, lsb):
                    failures.add(view, f"bus {name} is {buses[name]}, the netlist has {(direction, msb, lsb)}")
            for name in sorted(clocks - lib_clocks):
                failures.add(view, f"clock port {name} is not a clock pin")

            # Arcs of each port bit
            arced = set()
            for owner, groups_of_pin in timing.items():
                for related, kind in groups_of_pin:
                    if kind in CLOCK_TREE_TYPES:
                        continue
                    if kind in CONSTRAINT_TYPES:
                        arced.add(owner)
                    else:
                        arced.add(owner)
                        if related not in clocks:
                            arced.update(related.split())
            for name in sorted(required - arced):
                failures.add(view, f"{name} is timed in {mode} but has no arc or constraint")
            for name in sorted(held & arced):
                failures.add(view, f"{name} is held constant in {mode} but has arcs")
            print(f"{view}: {len(lib_ports)} pins, {len(required)} timed bits, {len(required & arced)} with arcs, "
                  f"held {' '.join(sorted(held)) or 'none'}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views of {design}: {'FAIL' if failures else 'PASS'} ({len(failures)} failures)")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL {type(error).__name__}: {error}")
        print("views: FAIL")
        sys.exit(1)
