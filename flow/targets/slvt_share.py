# SLVT share target

import os
import sys

import openroad

LIMIT_PCT = 35.0
SLVT_SUFFIX = "_SL"

# Fill, decap, taps and end caps carry no logic, and the kit has them in every
# flavour, so counting them would move the share with the fill recipe.
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

level = sys.argv[1]
database = sys.argv[2]
name = f"{level}_slvt_pct"
limit = f"<={LIMIT_PCT:.1f}"


def fail(reason):
    print(f"slvt_share: {reason}")
    print(f"target: {name} - {limit} FAIL")
    sys.exit(1)


# Read the level
print(f"slvt_share: reading {database}")
if not os.path.isfile(database):
    fail(f"missing {database}")
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
if block is None or block.getName() != level:
    fail(f"{database} holds no {level} block")

# Count the standard cells by flavour
cells = 0
slvt = 0
physical = 0
physical_slvt = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    if master.getType() in PHYSICAL_ONLY:
        physical += 1
        physical_slvt += master.getName().endswith(SLVT_SUFFIX)
        continue
    cells += 1
    slvt += master.getName().endswith(SLVT_SUFFIX)
if cells == 0:
    fail(f"{level} has no standard cells")
print(f"slvt_share: {slvt} of {cells} cells are SLVT, "
      f"{physical} physical-only cells left out ({physical_slvt} of them SLVT)")

# Judge against the limit
share = 100.0 * slvt / cells
status = "pass" if share <= LIMIT_PCT else "FAIL"
print(f"target: {name} {share:.2f} {limit} {status}")
sys.exit(0 if status == "pass" else 1)
