#!/usr/bin/env python3
"""Worst setup and hold path of each mode, taken from a sign-off run's timing reports.

Usage: path_excerpts.py SIGNOFF_OUT DEST RUN

SIGNOFF_OUT is the folder of a whole `signoff run` (build/signoff/pfc). For every mode, the worst
setup path at SS and the worst hold path at FF are copied, as the timer printed them, into
DEST/MODE-setup-SS.rpt and DEST/MODE-hold-FF.rpt, each under a header naming RUN. A mode, corner or
report that is missing, or a report with no path or an unparsed slack, fails the script.
"""

import re
import sys
from pathlib import Path

MODES = ("func", "shift", "capture")
CHECKS = (("setup", "SS"), ("hold", "FF"))


def paths_of(text):
    """Split a report_checks report into (slack, lines) per path."""
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
            continue
        if current is None:
            continue
        current.append(line)
        match = re.match(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            paths.append((float(match.group(1)), current))
            current = None
        elif "slack" in line and "slack (" in line:
            raise SystemExit(f"unparsed slack line: {line}")
    if current is not None:
        raise SystemExit("a path has no slack line")
    return paths


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    out, dest, run = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    dest.mkdir(parents=True, exist_ok=True)
    for mode in MODES:
        for check, corner in CHECKS:
            report = out / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                raise SystemExit(f"missing report {report}")
            paths = paths_of(report.read_text())
            if not paths:
                raise SystemExit(f"no path in {report}")
            slack, lines = min(paths, key=lambda path: path[0])
            target = dest / f"{mode}-{check}-{corner}.rpt"
            header = [
                f"Worst {check} path, mode {mode}, corner {corner}, from the sign-off run of {run}.",
                "Copied from the timer's report by scripts/path_excerpts.py; times in ns.",
                "",
            ]
            target.write_text("\n".join(header + lines) + "\n")
            print(f"{mode:8s} {check:5s} {corner}: worst slack {slack:+.4f} ns")


if __name__ == "__main__":
    main()
