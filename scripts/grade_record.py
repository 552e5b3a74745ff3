"""Speed record of one layout at one grade: slack bins per mode and failing paths by class.

    python3 scripts/grade_record.py --run NAME --grade "1.1 GHz (909 ps)" --paths DIR [--signoff DIR] > FILE.rst

DIR of --paths holds MODE.tsv and MODE.macros.tsv from scripts/grade_paths.tcl for func, capture and
shift. --signoff names a sign-off out folder whose timing/MODE/SS/sta.tsv gives the slack bins;
without it the bins come from the path tables. The output is reStructuredText for runs/. A missing
table, a line that does not parse or an endpoint that no class takes stops the script.
"""

import argparse
import os
import re
import sys

MODES = ("func", "capture", "shift")
# Bins (above, from): 0 to -25 takes -25 itself, and so on
BINS = ((0.0, -25.0), (-25.0, -50.0), (-50.0, -100.0), (-100.0, float("-inf")))

# Classes in order: the first that matches takes an endpoint.
CLASSES = (
    ("scan shift", "launched or captured by a scan leg",
     lambda p: p["launch"].startswith("scan_clk") or p["capture"].startswith("scan_clk")),
    ("crossing bounds", "set_max_delay between clk_core and clk_mem, or from a pin",
     lambda p: p["bound"] == "1"),
    ("port inputs", "p*_req_* into the base adder and window check, 509 ps inside the block",
     lambda p: re.match(r"p\d_req_", p["startpoint"]) is not None),
    ("port outputs", "into p*_req_ready, p*_rsp_* and p*_stall",
     lambda p: re.match(r"p\d_\w+(\[\d+\])?$", p["endpoint"]) is not None),
    ("tag SRAM to compare and way select", "launched by a tag RAM",
     lambda p: p["startpoint"].startswith("u_pipeline/u_tag_pipe/g_way")),
    ("frame-store read crossbar", "bank, channel or read-crossbar launch into the port read registers",
     lambda p: re.match(r"u_frame_store/(bank\[\d\]\.u_(ram|channel)|u_read_xbar)/", p["startpoint"]) is not None
     and re.match(r"p\d_rsp_", p["endpoint"]) is not None),
    ("other SRAM launches", "stream table, prefetch queue and bank reads elsewhere",
     lambda p: p["start_master"].startswith("fake")),
    ("SRAM inputs", "address, enable and write data into a macro",
     lambda p: "u_ram/u_ram/" in p["endpoint"]),
    ("clock-gate enables", "into an ICG's enable, a scoreboard set's or a unit's",
     lambda p: p["endpoint"].endswith("/ENA")),
    ("high-fanout selects", "a net of 32 loads or more on the path",
     lambda p: int(p["fanout"]) >= 32),
    ("other register paths", "register to register, none of the above",
     lambda p: True),
)


def unit(name):
    """A pin's unit: its instance path without the register, with indices of generated copies as *."""
    parts = name.split("/")[:-2] if "/" in name else []
    if not parts:
        return "top"
    return re.sub(r"\[\d+\]", "[*]", "/".join(parts[:3]))


def fail(message):
    print(f"grade_record: {message}", file=sys.stderr)
    sys.exit(1)


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["slack_ps", "endpoint"]:
            fail(f"{path} has no header of scripts/grade_paths.tcl")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number} has {len(fields)} fields, expected {len(header)}")
            row = dict(zip(header, fields))
            try:
                row["slack"] = float(row["slack_ps"])
            except ValueError:
                fail(f"{path}:{number} slack '{row['slack_ps']}' is not a number")
            for key in ("endpoint", "startpoint"):
                row[key] = row[key].replace("\\", "")
            rows.append(row)
    return rows


def signoff_slacks(folder, mode):
    """Setup slacks in ps of every endpoint of sign-off's timing run in MODE at SS."""
    path = os.path.join(folder, "timing", mode, "SS", "sta.tsv")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    slacks = []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("slack\tmax\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            try:
                slacks.append(float(fields[4]) * 1000.0)
            except (IndexError, ValueError):
                fail(f"{path}: slack line '{line[:80]}' does not parse")
    if not slacks:
        fail(f"{path} holds no setup slack")
    return slacks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--run", required=True, help="run name for the header")
    parser.add_argument("--grade", required=True, help="grade for the header")
    parser.add_argument("--paths", required=True, help="folder of scripts/grade_paths.tcl tables")
    parser.add_argument("--signoff", help="sign-off out folder for the slack bins")
    options = parser.parse_args()

    out = []
    title = f"Run {options.run} at {options.grade}: setup at SS"
    out += [title, "=" * len(title), "",
            "Generated by scripts/grade_record.py from scripts/grade_paths.tcl tables"
            + (" and the sign-off timing run's endpoint slacks." if options.signoff else "."), ""]

    # Bins
    bin_rows = []
    paths = {mode: read_paths(os.path.join(options.paths, f"{mode}.tsv")) for mode in MODES}
    for mode in MODES:
        if options.signoff:
            slacks = signoff_slacks(options.signoff, mode)
            total = len(slacks)
        else:
            slacks = [row["slack"] for row in paths[mode]]
            total = "-"
        failing = [s for s in slacks if s < 0]
        counts = [sum(1 for s in failing if low <= s < high) if high < 0 else sum(1 for s in failing if low <= s)
                  for high, low in BINS]
        bin_rows.append([mode, total, len(failing), f"{min(slacks):.1f}" if slacks else "-",
                         f"{sum(failing):.0f}"] + counts)
    out += ["Endpoints by setup slack", "-" * 24, "",
            "Setup endpoints at SS in each mode, from "
            + ("sign-off's timer on its own extraction." if options.signoff else "the flow's timer."), ""]
    out.append(table(["mode", "endpoints", "failing", "WNS (ps)", "TNS (ps)", "0 to -25", "-25 to -50",
                      "-50 to -100", "beyond -100"], bin_rows))
    out.append("")

    # Classes
    out += ["Failing paths by class", "-" * 22, "",
            "The flow's timer on the flow's extraction, with the mode's constraints at the grade. Each failing "
            "endpoint goes to the first class that takes it; the fanout is the largest on the worst path.", ""]
    for mode in MODES:
        groups = {name: [] for name, _, _ in CLASSES}
        for row in paths[mode]:
            if row["slack"] >= 0:
                continue
            for name, _, test in CLASSES:
                if test(row):
                    groups[name].append(row)
                    break
        rows = []
        for name, meaning, _ in CLASSES:
            members = groups[name]
            if not members:
                rows.append([name, 0, "-", "-", "-", "-"])
                continue
            worst = min(members, key=lambda row: row["slack"])
            rows.append([name, len(members), f"{worst['slack']:.1f}", worst["startpoint"], worst["endpoint"],
                         worst["fanout"]])
        out += [f"Mode {mode}", "", table(["class", "endpoints", "worst (ps)", "worst startpoint", "worst endpoint",
                                           "fanout"], rows), ""]
        # The last class by the units at its two ends
        units = {}
        for row in groups[CLASSES[-1][0]]:
            key = (unit(row["startpoint"]), unit(row["endpoint"]))
            units.setdefault(key, []).append(row["slack"])
        if units:
            ranked = sorted(units.items(), key=lambda item: min(item[1]))[:10]
            out += [f"Other register paths in {mode} by unit, the ten worst pairs:", "",
                    table(["from", "to", "endpoints", "worst (ps)"],
                          [[start, end, len(slacks), f"{min(slacks):.1f}"] for (start, end), slacks in ranked]), ""]
    out += ["Classes", "", table(["class", "takes"], [[name, meaning] for name, meaning, _ in CLASSES]), ""]

    # Macro clock arrivals
    path = os.path.join(options.paths, "func.macros.tsv")
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        header = handle.readline()
        macros = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    if not macros or any(len(fields) != 3 for fields in macros):
        fail(f"{path} does not parse")
    out += ["SRAM clock arrival", "-" * 18, "",
            "Clock latency at each macro's clock pin in func at SS, from the worst path that it launches.", ""]
    out.append(table(["macro", "master", "arrival (ps)"],
                     [[name.replace("\\", ""), master, f"{float(latency):.1f}"] for name, master, latency in sorted(macros)]))
    out.append("")
    print("\n".join(out))


if __name__ == "__main__":
    main()
