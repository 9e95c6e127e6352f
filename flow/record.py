# Run table entry for a placed level

import csv
import os
import re
import sys

level, build, table = sys.argv[1:4]
metrics = {}
with open(os.path.join(build, "5_2_metrics.txt")) as handle:
    for line in handle:
        key, value = line.split()
        metrics[key] = value

# Take the final density overflow of global placement
overflow = ""
with open(os.path.join(build, "5_1_global_place.log")) as handle:
    for line in handle:
        match = re.match(r"\s+\d+ \|\s+([0-9.]+) \|", line)
        if match:
            overflow = match.group(1)

# Name the run after the content stamps of its synthesis and placement inputs
with open(os.path.join(build, "1_synth.stamp")) as handle:
    stamp = handle.read().strip()[:8]
with open(os.path.join(build, "5_2_place.stamp")) as handle:
    stamp += "-" + handle.read().strip()[:4]
row = {
    "run": f"{level}-{stamp}",
    "level": level,
    "stage": metrics["stage"],
    "wns_ns": metrics["wns_ns"],
    "tns_ns": metrics["tns_ns"],
    "hold_ns": metrics["hold_ns"],
    "overflow": overflow,
    "drc": "not routed",
    "area_um2": metrics["core_area_um2"],
    "cell_area_um2": metrics["cell_area_um2"],
    "cells": metrics["cells"],
    "utilization_pct": metrics["utilization_pct"],
    "slvt_pct": metrics["slvt_pct"],
}

# Replace the row of the same run and stage, keep the others
rows = []
if os.path.exists(table):
    with open(table, newline="") as handle:
        rows = [old for old in csv.DictReader(handle) if (old["run"], old["stage"]) != (row["run"], row["stage"])]
rows.append(row)
with open(table, "w", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=list(row), lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"record: {row['run']} wns {row['wns_ns']} ns, tns {row['tns_ns']} ns, utilization {row['utilization_pct']}%")
