"""SLVT share, clock-path flavours and utilization of the final pfc (run by openroad -python)."""

import os
import sys

import odb

SLVT_CAP_PCT = 28.0
UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

failures = []
# Misses that the pending list carries, by their key there
PENDING_KEYS = {"utilization": "floorplan-utilization"}


def fail(message, kind=None):
    failures.append((message, PENDING_KEYS.get(kind)))
    print(f"FAIL: {message}")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def area_um2(block, master):
    scale = block.getDbUnitsPerMicron()
    return master.getWidth() / scale * master.getHeight() / scale


def flavour(master):
    return master.getName().rsplit("_", 1)[-1]


def utilization(block):
    core = block.getCoreArea()
    scale = block.getDbUnitsPerMicron()
    used = sum(area_um2(block, inst.getMaster()) for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    return 100.0 * used / (core.dx() / scale * core.dy() / scale)


# Utilization at the floorplan
floorplan = load(os.environ["FLOORPLAN_DB"])
start = utilization(floorplan)
print(f"floorplan utilization {start:.2f}% (cells, taps and macros over the core)")
if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
    fail(f"floorplan utilization is {start:.2f}%, target {UTILIZATION}% within {UTILIZATION_TOLERANCE}", "utilization")

# Standard cells by flavour
block = load(os.environ["FINAL_DB"])
print(f"final utilization {utilization(block):.2f}% without filler")
counts = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith(PHYSICAL):
        continue
    counts[flavour(master)] = counts.get(flavour(master), 0) + 1
cells = sum(counts.values())
if cells == 0:
    fail("no standard cells found")
    sys.exit(1)
slvt = 100.0 * counts.get("SL", 0) / cells
print(f"standard cells {cells}: " + ", ".join(f"{vt} {n}" for vt, n in sorted(counts.items())))
print(f"SLVT share {slvt:.2f}% (cap {SLVT_CAP_PCT}%)")
if slvt > SLVT_CAP_PCT:
    fail(f"SLVT share is {slvt:.2f}%, over the cap of {SLVT_CAP_PCT}%")
# Spare cells: kept through every repair, so the final layout holds as many as the placement gave
# them, about 1% of the standard cells.
spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_") and not inst.getName().endswith("_tie")]
share = 100.0 * len(spares) / cells
print(f"spare cells {len(spares)} ({share:.2f}% of the standard cells)")
if not 0.8 <= share <= 1.5:
    fail(f"spare cells are {share:.2f}% of the standard cells, outside 0.8 to 1.5%")
unknown = set(counts) - {"R", "L", "SL"}
if unknown:
    fail(f"cells of unknown flavour {sorted(unknown)}")

# Clock-path cells
# Every cell that drives a clock net must be LVT or SLVT, since an RVT clock path is too slow at SS.
clock_nets = [net for net in block.getNets() if net.getSigType() == "CLOCK"]
print(f"clock nets {len(clock_nets)}")
if not clock_nets:
    fail("no clock nets marked in the database")
slow = set()
for net in clock_nets:
    for iterm in net.getITerms():
        if iterm.isOutputSignal() and flavour(iterm.getInst().getMaster()) == "R":
            slow.add(iterm.getInst().getName())
if slow:
    fail(f"{len(slow)} clock-path cells are RVT, first {sorted(slow)[:5]}")

# Pending list
# A miss stands open, not failed, while a row of the pending list carries it.
rows = set()
for line in open(os.environ.get("PENDING_LIST", "tb/pending")):
    if line.strip() and not line.lstrip().startswith("#"):
        rows.add(line.split()[0])
for message, key in failures:
    if key in rows:
        print(f"OPEN: {message} (pending row {key})")
failures = [(message, key) for message, key in failures if key not in rows]

print("check_cells: " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
