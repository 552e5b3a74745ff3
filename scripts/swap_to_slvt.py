# Copy of a database with every RVT cell swapped to SLVT, as a bad input for check_cells.py
# Usage: openroad -python scripts/swap_to_slvt.py (SOURCE_DB, TARGET_DB)
import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["SOURCE_DB"])
block = database.getChip().getBlock()
swapped = 0
for inst in block.getInsts():
    name = inst.getMaster().getName()
    if not name.endswith("_ASAP7_75t_R"):
        continue
    master = database.findMaster(name[:-1] + "SL")
    if master is None:
        continue
    # Spare cells are dont_touch in the layout; the bad copy swaps them too.
    inst.setDoNotTouch(False)
    if inst.swapMaster(master):
        swapped += 1
odb.write_db(database, os.environ["TARGET_DB"])
print(f"swap_to_slvt: {swapped} cells swapped")
