# Static IR drop split between the levels

import argparse
import csv
import gzip
import math
import re
import sys
from pathlib import Path

TILE_LIMIT_PCT = 1.0
TOP_LIMIT_PCT = 2.0
STACK_LIMIT_PCT = 3.0
TILE_INSTANCE = re.compile(r"^u_tile\d$")
COLUMNS = {"Instance", "X location", "Y location", "Voltage"}

parser = argparse.ArgumentParser()
parser.add_argument("--tile", required=True, help="the tile's sign-off output folder")
parser.add_argument("--top", required=True, help="the top's sign-off output folder")
parser.add_argument("--liberty", required=True, help="a Liberty file of the corner that the power analysis uses")
parser.add_argument("--power", default="VDD")
parser.add_argument("--ground", default="VSS")
arguments = parser.parse_args()
failures = 0


def judge(name, value, limit):
    global failures
    passed = value is not None and value <= limit
    failures += not passed
    shown = "-" if value is None else f"{value:.3f}"
    print(f"target: {name} {shown} <={limit:.1f} {'pass' if passed else 'FAIL'}")


def nominal_voltage(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        for line in handle:
            match = re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line)
            if match:
                return float(match.group(1))
    raise ValueError(f"{path} states no nom_voltage")


def read_drops(folder, net, level_voltage):
    """Worst drop in volts over every instance terminal, and the worst at each tile instance."""
    path = folder / "ir" / f"{net}.voltage.csv"
    print(f"ir_split: reading {path}")
    with open(path) as handle:
        reader = csv.DictReader(handle)
        rows = list(reader)
    missing = COLUMNS - set(reader.fieldnames or [])
    if missing:
        raise ValueError(f"{path} has no column {', '.join(sorted(missing))}")
    if not rows:
        raise ValueError(f"{path} holds no voltages")
    worst = (0.0, "")
    tiles = {}
    for row in rows:
        instance = row["Instance"].replace("\\", "")
        drop = abs(float(row["Voltage"]) - level_voltage)
        if not math.isfinite(drop):
            raise ValueError(f"{path} gives {instance} no voltage")
        if drop >= worst[0]:
            worst = (drop, f"{instance} at ({float(row['X location']):g}, {float(row['Y location']):g})")
        if TILE_INSTANCE.match(instance):
            tiles[instance] = max(drop, tiles.get(instance, 0.0))
    return worst, tiles


# Find the supply
try:
    supply = nominal_voltage(Path(arguments.liberty))
except (OSError, ValueError) as error:
    print(f"ir_split: {error}")
    supply = None
if supply:
    print(f"ir_split: supply {supply:g} V from {arguments.liberty}")

# Judge each rail at each level and stacked
for net, level_voltage in ((arguments.power, supply), (arguments.ground, 0.0)):
    rail = net.lower()
    try:
        if supply is None:
            raise ValueError("the supply voltage is not known")
        (tile_drop, tile_place), _ = read_drops(Path(arguments.tile), net, level_voltage)
        (top_drop, top_place), tiles = read_drops(Path(arguments.top), net, level_voltage)
        if not tiles:
            raise ValueError(f"the top's {net} voltages name no tile instance")
    except (OSError, ValueError) as error:
        print(f"ir_split: {net}: {error}")
        for name, limit in (("tile", TILE_LIMIT_PCT), ("top", TOP_LIMIT_PCT), ("stack", STACK_LIMIT_PCT)):
            judge(f"ir_{name}_{rail}_pct", None, limit)
        continue
    print(f"ir_split: {net} tile worst {1e3 * tile_drop:.2f} mV at {tile_place}")
    print(f"ir_split: {net} top worst {1e3 * top_drop:.2f} mV at {top_place}")
    judge(f"ir_tile_{rail}_pct", 100.0 * tile_drop / supply, TILE_LIMIT_PCT)
    judge(f"ir_top_{rail}_pct", 100.0 * top_drop / supply, TOP_LIMIT_PCT)

    # Add the tile's own worst drop to the top's drop at each tile
    tile_name, at_tile = max(tiles.items(), key=lambda item: item[1])
    print(f"ir_split: {net} top drop at {tile_name} {1e3 * at_tile:.2f} mV")
    judge(f"ir_stack_{rail}_pct", 100.0 * (at_tile + tile_drop) / supply, STACK_LIMIT_PCT)

sys.exit(1 if failures else 0)
