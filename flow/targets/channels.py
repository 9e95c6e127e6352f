# Top channel target

import os
import re
import sys

import openroad

LIMIT_UM = 12.0
DESIGN = "smx_top"
TILE = "smx_tile"
TILES = 4

# Clock and repeater cells may stand in a channel, so they do not mark the edge of a region.
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")

database = sys.argv[1]
failures = 0
limit = f"<={LIMIT_UM:.1f}"


def judge(name, value, reason=""):
    global failures
    passed = value is not None and 0.0 <= value <= LIMIT_UM
    if not passed:
        failures += 1
    if reason:
        print(f"channels: {reason}")
    shown = "-" if value is None else f"{value:.3f}"
    print(f"target: {name} {shown} {limit} {'pass' if passed else 'FAIL'}")


def stop(reason):
    print(f"channels: {reason}")
    print(f"target: top_channels_um - {limit} FAIL")
    sys.exit(1)


# Read the top
print(f"channels: reading {database}")
if not os.path.isfile(database):
    stop(f"missing {database}")
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None or block.getName() != DESIGN:
    stop(f"{database} holds no {DESIGN} block")
dbu = block.getDbUnitsPerMicron()

# Find the tile row
insts = list(block.getInsts())
tiles = sorted((inst for inst in insts if inst.getMaster().getName() == TILE), key=lambda inst: inst.getBBox().xMin())
if len(tiles) != TILES:
    stop(f"found {len(tiles)} instances of {TILE}, expected {TILES}")
unplaced = [tile.getName() for tile in tiles if not tile.isPlaced()]
if unplaced:
    stop(f"{', '.join(unplaced)} not placed")
row_west = tiles[0].getBBox().xMin()
row_east = tiles[-1].getBBox().xMax()
print(f"channels: tile row from {row_west / dbu:.3f} to {row_east / dbu:.3f} um")

# Find the edges of the west region and the east column from their logic
west_edge = None
east_edge = None
logic = 0
for inst in insts:
    master = inst.getMaster()
    if master.getName() == TILE:
        continue
    if not master.isBlock() and (master.getType() != "CORE" or REPEATER.match(master.getName())):
        continue
    logic += 1
    box = inst.getBBox()
    if box.xMax() <= row_west:
        west_edge = box.xMax() if west_edge is None else max(west_edge, box.xMax())
    elif box.xMin() >= row_east:
        east_edge = box.xMin() if east_edge is None else min(east_edge, box.xMin())
print(f"channels: {logic} logic cells and macros at the top")

# Measure each channel
if west_edge is None:
    judge("top_channel_west_um", None, "no logic stands west of the tile row")
else:
    judge("top_channel_west_um", (row_west - west_edge) / dbu)
for left, right in zip(tiles, tiles[1:]):
    gap = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
    reason = f"{left.getName()} and {right.getName()} overlap" if gap < 0 else ""
    judge(f"top_channel_{left.getName()}_{right.getName()}_um", gap, reason)
if east_edge is None:
    judge("top_channel_east_um", None, "no logic stands east of the tile row")
else:
    judge("top_channel_east_um", (east_edge - row_east) / dbu)

sys.exit(1 if failures else 0)
