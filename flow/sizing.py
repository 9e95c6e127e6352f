#!/usr/bin/env python3
# Cell counts per unit

import csv
import json
import sys

level, stat_file, table_file = sys.argv[1:4]
with open(stat_file) as handle:
    modules = json.load(handle)["modules"]

names = {name.lstrip("\\") for name in modules}
units = {}

# Group uniquified instances by their module
for name, data in modules.items():
    unit = name.lstrip("\\").split("$")[0]
    by_type = data.get("num_cells_by_type", {})
    leaf_cells = sum(count for kind, count in by_type.items() if kind.lstrip("\\") not in names)
    flops = sum(count for kind, count in by_type.items() if "DFF" in kind or "SDF" in kind)
    macros = sum(count for kind, count in by_type.items() if kind.startswith("fake"))
    entry = units.setdefault(unit, {"instances": 0, "cells": 0, "flops": 0, "macros": 0, "area": 0.0})
    entry["instances"] += 1
    entry["cells"] += leaf_cells
    entry["flops"] += flops
    entry["macros"] += macros
    child_area = sum(count * float(modules["\\" + kind.lstrip("\\")].get("area", 0.0))
                     for kind, count in by_type.items() if kind.lstrip("\\") in names)
    entry["area"] += float(data.get("area", 0.0)) - child_area

# Write the table, largest unit first
rows = sorted(units.items(), key=lambda item: -item[1]["cells"])
with open(table_file, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["level", "unit", "instances", "cells", "flops", "macros", "cell_area_um2"])
    for unit, entry in rows:
        writer.writerow([level, unit, entry["instances"], entry["cells"], entry["flops"], entry["macros"],
                         f"{entry['area']:.1f}"])
    total = {key: sum(entry[key] for _, entry in rows) for key in ("cells", "flops", "macros", "area")}
    writer.writerow([level, "total", "", total["cells"], total["flops"], total["macros"], f"{total['area']:.1f}"])

print(f"sizing: {level} has {total['cells']} cells ({total['flops']} flops, {total['macros']} macros), "
      f"{total['area']:.0f} um2 of cell area")
