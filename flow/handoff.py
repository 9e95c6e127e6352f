# Hand-off views: manifest and cross-check

import argparse
import hashlib
import os
import re
import sys
import time

import klayout.db as db

LEVELS = {"smx_tile": ["func", "shift"], "smx_top": ["func", "shift", "capture"]}
CORNERS = ["slow", "typical", "fast"]
TILE = "smx_tile"
TOP = "smx_top"

failures = []


def fail(message):
    failures.append(message)
    print(f"handoff check: FAIL {message}", flush=True)


def note(message):
    print(f"handoff check: {message}", flush=True)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            sha.update(chunk)
    return sha.hexdigest()


def expand(name, msb, lsb):
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


# Readers

def read_lef(path):
    """Signal pins {name: direction}, power pins, SIZE and pin rectangles."""
    signals, power, shapes = {}, set(), {}
    size = None
    pin = direction = use = layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin, direction, use = words[1], None, "SIGNAL"
                shapes[pin] = []
            elif pin and words[0] == "DIRECTION":
                direction = words[1].lower()
            elif pin and words[0] == "USE":
                use = words[1]
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                shapes[pin].append((layer, *(round(float(value), 4) for value in words[1:5])))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                if use in ("POWER", "GROUND"):
                    power.add(pin)
                else:
                    signals[pin] = direction
                pin = None
    return signals, power, size, shapes


def read_verilog_module(path, module):
    """Ports {bit: direction} of one module and the cells it instantiates."""
    with open(path) as stream:
        text = stream.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?^endmodule", text, re.S | re.M)
    if not match:
        return None, None
    body = match.group(0)
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (word.strip() for word in names.split(",")):
            bits = expand(name, int(msb), int(lsb)) if msb else [name]
            for bit in bits:
                ports[bit] = kind
    cells = re.findall(r"^\s*(\w+)\s+(\\?\S+)\s*\(", body, re.M)
    return ports, cells


def read_nominal(text):
    nominal = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"{key}\s*:\s*([-0-9.]+)", text)
        nominal[key] = float(match.group(1)) if match else None
    return nominal


def read_liberty(path, cell):
    """Pins {name: direction}, nominal voltage and temperature, and the mean cell delay."""
    with open(path) as stream:
        text = stream.read()
    nominal = read_nominal(text)
    start = re.search(rf'cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text)
    pins = {}
    if start:
        for name, direction in re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[start.end():]):
            pins[name] = direction
    values = []
    for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", text):
        values += [float(value) for value in re.findall(r"[-0-9.]+(?:e[-+]?\d+)?", table)]
    mean = sum(values) / len(values) if values else None
    return pins, nominal, mean


def read_master_dump(path):
    """The tile master as the top's database holds it: SIZE and pin rectangles."""
    size, shapes = None, {}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if words and words[0] == "SIZE":
                size = (float(words[1]), float(words[2]))
            elif words and words[0] == "PIN":
                shapes.setdefault(words[1], []).append((words[2], *(round(float(value), 4) for value in words[3:7])))
    return size, shapes


# Checks

def check_files(folder):
    wanted = [f"odb/{level}.odb" for level in LEVELS]
    wanted += [f"gds/{TILE}.gds", f"gds/{TOP}.gds"]
    for level, modes in LEVELS.items():
        wanted += [f"lef/{level}.lef", f"verilog/{level}.v", f"verilog/{level}_power.v"]
        wanted += [f"liberty/{level}_{corner}.lib" for corner in CORNERS]
        wanted += [f"spef/{level}_{corner}.spef" for corner in CORNERS]
        wanted += [f"sdc/{level}_{mode}.sdc" for mode in modes]
    missing = [name for name in wanted if not os.path.isfile(os.path.join(folder, name))
               or os.path.getsize(os.path.join(folder, name)) == 0]
    for name in missing:
        fail(f"missing or empty view {name}")
    note(f"{len(wanted) - len(missing)} of {len(wanted)} views present")
    return not missing


def compare_pins(what, reference, other):
    absent = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(pin for pin in set(reference) & set(other) if reference[pin] != other[pin])
    for label, pins in (("missing", absent), ("not in the LEF", extra), ("with another direction", turned)):
        if pins:
            fail(f"{what}: {len(pins)} pins {label}, first {', '.join(pins[:4])}")
    return not (absent or extra or turned)


def check_level(folder, level):
    signals, power, size, shapes = read_lef(os.path.join(folder, "lef", f"{level}.lef"))
    note(f"{level}: LEF {size[0]} x {size[1]} um, {len(signals)} signal pins, power pins {', '.join(sorted(power))}")
    ports, cells = read_verilog_module(os.path.join(folder, "verilog", f"{level}.v"), level)
    if ports is None:
        fail(f"verilog/{level}.v has no module {level}")
    elif compare_pins(f"verilog/{level}.v ports", signals, ports):
        note(f"{level}: every LEF pin is a netlist port")
    power_ports, _ = read_verilog_module(os.path.join(folder, "verilog", f"{level}_power.v"), level)
    if power_ports is None or not power <= set(power_ports):
        fail(f"verilog/{level}_power.v lacks the power pins {', '.join(sorted(power))}")
    for corner in CORNERS:
        pins, nominal, mean = read_liberty(os.path.join(folder, "liberty", f"{level}_{corner}.lib"), level)
        signal_pins = {pin: direction for pin, direction in pins.items() if pin not in power}
        if compare_pins(f"liberty/{level}_{corner}.lib pins", signals, signal_pins):
            note(f"{level}: every LEF pin is a pin of the {corner} Liberty")
    return signals, size, shapes, cells


def check_corners(folder, kit):
    for level in LEVELS:
        means = {}
        for corner in CORNERS:
            _, nominal, mean = read_liberty(os.path.join(folder, "liberty", f"{level}_{corner}.lib"), level)
            with open(kit[corner]) as stream:
                expected = read_nominal(stream.read(200000))
            if nominal != expected:
                fail(f"liberty/{level}_{corner}.lib is at {nominal['nom_voltage']} V and {nominal['nom_temperature']} C, "
                     f"the kit's {corner} corner at {expected['nom_voltage']} V and {expected['nom_temperature']} C")
            else:
                note(f"{level}: {corner} Liberty at {nominal['nom_voltage']} V and {nominal['nom_temperature']} C, as the kit's")
            means[corner] = mean
        if None in means.values():
            fail(f"{level}: a Liberty has no cell delay table")
        elif not means["slow"] > means["typical"] > means["fast"]:
            shown = ", ".join(f"{corner} {value:.1f} ps" for corner, value in means.items())
            fail(f"{level}: mean cell delays ({shown}) do not fall from slow to typical to fast")
        else:
            note(f"{level}: mean cell delay {means['slow']:.1f}, {means['typical']:.1f}, {means['fast']:.1f} ps at slow, typical, fast")


def check_tile_in_top(folder, tile_signals, tile_size, tile_shapes, top_cells):
    placed = [name for cell, name in top_cells if cell == TILE]
    note(f"{TOP}: {len(placed)} instances of {TILE} in the netlist")
    if not placed:
        fail(f"verilog/{TOP}.v places no {TILE}")
    dump = os.path.join(folder, "work", f"{TOP}_{TILE}_master.txt")
    if not os.path.isfile(dump):
        fail(f"missing {dump}, the tile master of the top's database")
        return placed
    size, shapes = read_master_dump(dump)
    if size != tile_size:
        fail(f"the top's database holds {TILE} at {size[0]} x {size[1]} um, the tile LEF at {tile_size[0]} x {tile_size[1]} um")
    moved = sorted(pin for pin in set(tile_shapes) | set(shapes)
                   if sorted(tile_shapes.get(pin, [])) != sorted(shapes.get(pin, [])))
    if moved:
        fail(f"{len(moved)} pins of {TILE} differ between the top's database and the tile LEF, first {', '.join(moved[:4])}")
    else:
        note(f"{TOP}: the tile master in its database matches the tile LEF, {len(shapes)} pins")
    return placed


def def_placements(path, master):
    found = {}
    with open(path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and f" {master} " in line:
                match = re.search(r"-\s+(\S+)\s+" + master + r"\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
                if match:
                    found[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
    return found


def cell_regions(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        region = db.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            regions[str(layout.get_info(index))] = region.merged()
    return regions


def same_regions(first, second):
    if set(first) != set(second):
        return False
    return all((first[key] ^ second[key]).is_empty() for key in first)


def check_gds(folder, tile_size, placed):
    flat = db.Layout()
    flat.read(os.path.join(folder, "gds", f"{TOP}.gds"))
    tile = db.Layout()
    tile.read(os.path.join(folder, "gds", f"{TILE}.gds"))
    top_cell = flat.cell(TOP)
    flat_tile = flat.cell(TILE)
    own_tile = tile.cell(TILE)
    if top_cell is None or flat_tile is None or own_tile is None:
        fail(f"gds/{TOP}.gds or gds/{TILE}.gds lacks the cell {TOP} or {TILE}")
        return
    outline = db.DBox(0, 0, tile_size[0], tile_size[1])
    outside = [f"{tile.get_info(index)} to {own_tile.dbbox_per_layer(index)}" for index in tile.layer_indexes()
               if not own_tile.dbbox_per_layer(index).empty() and not own_tile.dbbox_per_layer(index).inside(outline)]
    if outside:
        fail(f"gds/{TILE}.gds has shapes outside the LEF's {tile_size[0]} x {tile_size[1]} um on {', '.join(outside)}")

    # Compare the placements with the top's layout
    instances = [inst for inst in top_cell.each_inst() if inst.cell.name == TILE]
    if len(instances) != len(placed):
        fail(f"gds/{TOP}.gds places {len(instances)} {TILE}, the netlist {len(placed)}")
    placements = def_placements(os.path.join(folder, "work", f"{TOP}.def"), TILE)
    units = 1000.0
    spots = sorted((round(inst.dcplx_trans.disp.x * units), round(inst.dcplx_trans.disp.y * units)) for inst in instances)
    expected = sorted((x, y) for x, y, orient in placements.values())
    if spots != expected:
        fail(f"the {TILE} placements in gds/{TOP}.gds {spots} differ from the top's layout {expected}")
    else:
        note(f"{TOP}: {len(spots)} {TILE} placed in the flat GDS as in the top's layout")

    # Compare the tile cell inside the flat GDS with the tile's own GDS
    # Shapes are compared merged, because the stream reads the cell
    # libraries once for each level and may hold a shape twice.
    note(f"comparing {TILE} inside gds/{TOP}.gds with gds/{TILE}.gds")
    own_shapes = {str(tile.get_info(index)): db.Region(own_tile.shapes(index)).merged() for index in tile.layer_indexes()}
    flat_shapes = {str(flat.get_info(index)): db.Region(flat_tile.shapes(index)).merged() for index in flat.layer_indexes()}
    own_shapes = {key: value for key, value in own_shapes.items() if not value.is_empty()}
    flat_shapes = {key: value for key, value in flat_shapes.items() if not value.is_empty()}
    if not same_regions(own_shapes, flat_shapes):
        fail(f"the {TILE} cell's own shapes differ between gds/{TOP}.gds and gds/{TILE}.gds")
    own_insts = sorted((inst.cell.name, str(inst.dcplx_trans)) for inst in own_tile.each_inst())
    flat_insts = sorted((inst.cell.name, str(inst.dcplx_trans)) for inst in flat_tile.each_inst())
    if own_insts != flat_insts:
        changed = len(set(own_insts) ^ set(flat_insts))
        fail(f"the {TILE} cell places other cells in gds/{TOP}.gds than in gds/{TILE}.gds ({changed} placements differ)")
    differing = []
    for name in sorted({name for name, trans in own_insts}):
        if flat.cell(name) is None or not same_regions(cell_regions(tile, tile.cell(name)), cell_regions(flat, flat.cell(name))):
            differing.append(name)
    if differing:
        fail(f"{len(differing)} cells under {TILE} differ between the two GDS files, first {', '.join(differing[:4])}")
    if own_insts == flat_insts and not differing and same_regions(own_shapes, flat_shapes):
        note(f"{TILE} inside the flat GDS matches gds/{TILE}.gds: {len(own_insts)} placements, {len(own_shapes)} layers")


def check(arguments):
    folder = arguments.folder
    kit = dict(item.split("=", 1) for item in arguments.kit)
    note(f"checking {folder}")
    if not check_files(folder):
        print("handoff check: FAILED, views are missing")
        return 1
    found = {level: check_level(folder, level) for level in LEVELS}
    check_corners(folder, kit)
    tile_signals, tile_size, tile_shapes, _ = found[TILE]
    placed = check_tile_in_top(folder, tile_signals, tile_size, tile_shapes, found[TOP][3])
    check_gds(folder, tile_size, placed)
    if failures:
        print(f"handoff check: FAILED, {len(failures)} findings")
        return 1
    print("handoff check: passed")
    return 0


def manifest(arguments):
    folder = arguments.folder
    lines = ["# Corer-SMX hand-off views", f"# written {time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime())}", "#"]
    for item in arguments.source:
        label, path = item.split("=", 1)
        lines.append(f"# source {label}: {path} sha256 {digest(path)}")
    lines.append("#")
    lines.append("# sha256 bytes path")
    for root, folders, files in os.walk(folder):
        folders[:] = sorted(name for name in folders if name != "work")
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == "MANIFEST" or name.endswith(".log"):
                continue
            print(f"handoff manifest: {relative}", flush=True)
            lines.append(f"{digest(path)} {os.path.getsize(path)} {relative}")
    with open(os.path.join(folder, "MANIFEST"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"handoff manifest: wrote {os.path.join(folder, 'MANIFEST')}, {len(lines) - 5 - len(arguments.source)} files")
    return 0


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("check")
command.add_argument("folder")
command.add_argument("--kit", nargs=3, required=True, metavar="CORNER=LIBERTY")
command.set_defaults(run=check)
command = commands.add_parser("manifest")
command.add_argument("folder")
command.add_argument("--source", nargs="*", default=[], metavar="LABEL=PATH")
command.set_defaults(run=manifest)
arguments = parser.parse_args()
sys.exit(arguments.run(arguments))
