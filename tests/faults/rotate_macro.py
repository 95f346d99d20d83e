#!/usr/bin/env python3
# ==============================================================================
# rotate_macro.py    Deliberate test bug: one macro mirrored
# ==============================================================================

# Mirrors the color table in the placed database, so that the floorplan rule
# script must report the orientation rule as failed.

import os
import shutil
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init",
                           os.path.abspath(__file__)] + sys.argv[1:])

path = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, path)
block = db.getChip().getBlock()
for inst in block.getInsts():
    if inst.getMaster().getName() == "fakeram7_64x28":
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MY")
        inst.setPlacementStatus("FIRM")
odb.write_db(db, path)
