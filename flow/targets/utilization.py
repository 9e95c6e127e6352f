# Tile utilization target

import os
import sys

import openroad

DESIGN = "smx_tile"

# The target is stated to the whole percent, so a figure that rounds to 48% meets it.
TARGET_PCT = 48.0
TOLERANCE_PCT = 0.5

# Fill and decap stand in the gaps that the cells leave, so they are no part of the figure.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_ANTENNACELL")

database = sys.argv[1]
low = TARGET_PCT - TOLERANCE_PCT
high = TARGET_PCT + TOLERANCE_PCT
limit = f"{low:.1f}..{high:.1f}"


def fail(reason):
    print(f"utilization: {reason}")
    print(f"target: tile_utilization_pct - {limit} FAIL")
    sys.exit(1)


# Read the tile
print(f"utilization: reading {database}")
if not os.path.isfile(database):
    fail(f"missing {database}")
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None or block.getName() != DESIGN:
    fail(f"{database} holds no {DESIGN} block")
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / dbu / dbu
if core_area <= 0:
    fail("the core area is empty")

# Sum the cells, taps and macros
cell_area = 0.0
macro_area = 0.0
skipped = 0
unplaced = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    if master.getType() in PHYSICAL_ONLY:
        skipped += 1
        continue
    if not inst.isPlaced():
        unplaced += 1
    if master.isBlock():
        macro_area += area
    else:
        cell_area += area
if unplaced:
    fail(f"{unplaced} instances are not placed")
print(f"utilization: cells and taps {cell_area:.1f} um2, macros {macro_area:.1f} um2, "
      f"core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, {skipped} fill and decap cells left out")

# Judge against the target
utilization = 100.0 * (cell_area + macro_area) / core_area
status = "pass" if low <= utilization < high else "FAIL"
print(f"target: tile_utilization_pct {utilization:.2f} {limit} {status}")
sys.exit(0 if status == "pass" else 1)
