# Floorplan and scan check

import os
import re
import sys
import tomllib

import odb
import openroad

UTILIZATION = 0.48
UTILIZATION_TOLERANCE = 0.06
HALO = 2.0
PIN_ROOM = 8.0
UPRIGHT = ("R0", "MY")
CHAINS = 8
TILE_BUSES = [("ibus_w", "ibus_e"), ("obus_w", "obus_e"), ("sbus_w", "sbus_e"), ("fbus_w", "fbus_e"),
              ("scan_in", "scan_out")]
TILE_WEST_SINGLES = ("clk", "rst", "scan_en")
NARROW_SLOTS = 3
STATION_REACH = 10.0
TOP_SIDES = {"west": ("in_", "clk", "rst_n", "test_mode", "scan_en", "scan_in"),
             "east": ("out_", "scan_out"),
             "north": ("cfg_",)}

database = sys.argv[1]
legalized = "--global" not in sys.argv[2:]
failures = []


def fail(message):
    failures.append(message)
    print(f"check_floorplan: FAIL {message}")


def note(message):
    print(f"check_floorplan: {message}")


def split_name(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins or not pins[0].getBoxes():
        return None
    return pins[0].getBoxes()[0]


def pin_side(box, die):
    if box.xMin() <= die.xMin():
        return "west"
    if box.xMax() >= die.xMax():
        return "east"
    if box.yMax() >= die.yMax():
        return "north"
    if box.yMin() <= die.yMin():
        return "south"
    return "inside"


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()
level = block.getName()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
note(f"{level} from {database}")

# Check the routing layers against the locked limits and the flow
with open(f"signoff/{level}.limits.toml", "rb") as handle:
    top_layer = tomllib.load(handle)["routing"]["top_layer"]
with open(os.path.join(os.path.dirname(os.path.abspath(__file__)), "layers.tcl")) as handle:
    layer_settings = handle.read()
flow_top = re.findall(r"set top_layer (M\d)", layer_settings)
expected = flow_top[0] if level == "smx_tile" else flow_top[-1]
if expected != top_layer:
    fail(f"the flow routes {level} up to {expected}, the limit is {top_layer}")
top_level = block.getDb().getTech().findLayer(top_layer).getRoutingLevel()
for bterm in block.getBTerms():
    box = pin_box(bterm)
    if bterm.getSigType() in ("POWER", "GROUND") or box is None:
        continue
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer()
    if layer.getRoutingLevel() > top_level:
        fail(f"pin {bterm.getName()} is on {layer.getName()}, above {top_layer}")
note(f"routing layers up to {top_layer}")

# Check utilization of cells and macros over the core
insts = list(block.getInsts())
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
core_area = core.dx() * core.dy()
utilization = used / core_area
if level == "smx_tile":
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail(f"utilization is {utilization:.1%}, the target is {UTILIZATION:.0%}")
note(f"utilization {utilization:.1%} of {core_area / dbu / dbu:.0f} um2")

# Find the side of each macro that holds its pins
macros = [inst for inst in insts if inst.getMaster().isBlock() and inst.getMaster().getName().startswith("fake")]
pin_sides = {}
for macro in macros:
    box = macro.getBBox()
    pins = [iterm.getBBox() for iterm in macro.getITerms() if iterm.getNet() and iterm.getSigType() == "SIGNAL"]
    pin_x = sum((pin.xMin() + pin.xMax()) // 2 for pin in pins) / max(len(pins), 1)
    pin_y = sum((pin.yMin() + pin.yMax()) // 2 for pin in pins) / max(len(pins), 1)
    offsets = {"west": pin_x - box.xMin(), "east": box.xMax() - pin_x,
               "south": pin_y - box.yMin(), "north": box.yMax() - pin_y}
    pin_sides[macro.getName()] = min(offsets, key=offsets.get)

# Check macro keep-outs: a blockage around each RAM, open at most on its pin side, and no cell inside it
blockages = [blockage.getBBox() for blockage in block.getBlockages()]
halo = round(HALO * dbu)
for macro in macros:
    box = macro.getBBox()
    side = pin_sides[macro.getName()]
    reach = {name: 0 if name == side else halo for name in ("west", "east", "south", "north")}
    covered = any(b.xMin() <= box.xMin() - reach["west"] and b.xMax() >= box.xMax() + reach["east"] and
                  b.yMin() <= box.yMin() - reach["south"] and b.yMax() >= box.yMax() + reach["north"]
                  for b in blockages)
    if not covered:
        fail(f"macro {macro.getName()} has no keep-out")
    for inst in insts if legalized else []:
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        if cell.xMax() > box.xMin() - halo // 2 and cell.xMin() < box.xMax() + halo // 2 and \
                cell.yMax() > box.yMin() - halo // 2 and cell.yMin() < box.yMax() + halo // 2:
            if inst.getMaster().getType() not in ("CORE_WELLTAP", "ENDCAP"):
                fail(f"cell {inst.getName()} sits in the keep-out of {macro.getName()}")
                break
note(f"{len(macros)} macros with keep-outs")

# Check that each macro stands upright and faces its pins to free core, not to a macro's back
# The kit's RAMs have M4 pins inside an M1 to M4 obstruction, which the router
# reaches only along an M4 track from a west or east edge (DRT-0073 when turned).
blocks = [inst for inst in insts if inst.getMaster().isBlock()]
for macro in macros:
    box = macro.getBBox()
    side = pin_sides[macro.getName()]
    if macro.getOrient() not in UPRIGHT or side not in ("west", "east"):
        fail(f"{macro.getName()} is {macro.getOrient()} with its pins {side}, and only {' or '.join(UPRIGHT)} "
             f"gives them router access")
        continue
    ahead = [core.xMax() - box.xMax()] if side == "east" else [box.xMin() - core.xMin()]
    for other in blocks:
        other_box = other.getBBox()
        if other is macro or other_box.yMax() <= box.yMin() or other_box.yMin() >= box.yMax():
            continue
        if side == "east" and other_box.xMin() >= box.xMax():
            ahead.append(other_box.xMin() - box.xMax())
        if side == "west" and other_box.xMax() <= box.xMin():
            ahead.append(box.xMin() - other_box.xMax())
    room = min(ahead) / dbu
    if room < PIN_ROOM:
        fail(f"{macro.getName()} faces its pins {side} onto {room:.1f} um, less than {PIN_ROOM} um of logic")
    note(f"{macro.getName()} {macro.getOrient()} pins {side}, {room:.1f} um free in front")

# Check that the macros and their halos keep clear of the band of side pins
side_heights = []
for bterm in block.getBTerms():
    box = pin_box(bterm)
    if bterm.getSigType() in ("POWER", "GROUND") or box is None or pin_side(box, die) not in ("west", "east"):
        continue
    if level == "smx_top" and pin_side(box, die) == "east":
        continue
    side_heights.append((box.yMin() + box.yMax()) // 2)
if side_heights:
    low = min(side_heights)
    high = max(side_heights)
    intruders = [macro for macro in macros
                 if macro.getBBox().yMax() + halo > low and macro.getBBox().yMin() - halo < high]
    for macro in intruders:
        fail(f"{macro.getName()} reaches into the pin band from {low / dbu:.2f} to {high / dbu:.2f} um")
    note(f"pin band from {low / dbu:.2f} to {high / dbu:.2f} um, {len(intruders)} macros in it")

# Check pin sides, and that each tile bus bit crosses at one height
terms = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
for name, bterm in terms.items():
    box = pin_box(bterm)
    if box is None:
        fail(f"pin {name} is not placed")
        continue
    side = pin_side(box, die)
    if level == "smx_tile":
        base = split_name(name)[0]
        wanted = "west" if base.endswith("_w") or base in ("scan_in", "clk", "rst", "scan_en") else "east"
    else:
        wanted = next((side_name for side_name, prefixes in TOP_SIDES.items()
                       if name.startswith(prefixes) or name in prefixes), "none")
    if side != wanted:
        fail(f"pin {name} is on the {side} edge, not the {wanted}")
if level == "smx_tile":
    # Check that every pin belongs to a bus crossing or to the west singles
    # A pin of any other kind could give a tile its position in the row.
    bus_names = {name for pair in TILE_BUSES for name in pair}
    for name in terms:
        if split_name(name)[0] not in bus_names and name not in TILE_WEST_SINGLES:
            fail(f"pin {name} is neither a bus bit nor one of {', '.join(TILE_WEST_SINGLES)}")

    # Check that each east pin lies at the height of the west pin that the neighbour joins it to
    # The wide side of the statistics and fragment buses has one private slot
    # more than the narrow side, and the shared slot above them moves up by it.
    pairs = 0
    shifted = 0
    for west, east in TILE_BUSES:
        widths = {}
        for base in (west, east):
            bits = [split_name(name)[1] for name in terms if split_name(name)[0] == base]
            widths[base] = max(bits) + 1 if bits else 0
        slot = widths[west] - widths[east]
        if slot < 0:
            fail(f"{east} is wider than {west}, and the pin plan has no place for that")
            continue
        for bit in range(widths[east]):
            partner = bit if bit < NARROW_SLOTS * slot else bit + slot
            west_name = f"{west}[{partner}]"
            east_name = f"{east}[{bit}]"
            if west_name not in terms or east_name not in terms:
                fail(f"{east_name} has no partner {west_name}")
                continue
            west_box = pin_box(terms[west_name])
            east_box = pin_box(terms[east_name])
            if west_box and east_box and west_box.yMin() + west_box.yMax() != east_box.yMin() + east_box.yMax():
                fail(f"{west_name} and {east_name} lie at different heights")
            pairs += 1
            shifted += partner != bit
    note(f"{pairs} bus bits paired across the tile, {shifted} of them shifted by a slot")

    # Check that no two pins of one edge share a track
    for side in ("west", "east"):
        heights = {}
        for name, bterm in terms.items():
            box = pin_box(bterm)
            if box is not None and pin_side(box, die) == side:
                heights.setdefault(box.yMin() + box.yMax(), []).append(name)
        for names in heights.values():
            if len(names) > 1:
                fail(f"{' and '.join(sorted(names)[:2])} share a height on the {side} edge")

    # Check that each station stands fixed at its own edge
    for side, variable in (("west", "TILE_WEST_STATION"), ("east", "TILE_EAST_STATION")):
        pattern = os.environ.get(variable)
        if not pattern:
            fail(f"{variable} is not set, so the {side} station cannot be found")
            continue
        flops = [inst for inst in insts
                 if inst.getMaster().getName().startswith(("SDF", "DFF")) and re.search(pattern, inst.getName())]
        if not flops:
            fail(f"no flop matches the {side} station's pattern '{pattern}'")
            continue
        reach = [(inst.getBBox().xMax() - core.xMin() if side == "west" else core.xMax() - inst.getBBox().xMin()) / dbu
                 for inst in flops]
        loose = [inst.getName() for inst in flops if not inst.isFixed()]
        if loose:
            fail(f"{len(loose)} flops of the {side} station are not fixed, {loose[0]} among them")
        if max(reach) > STATION_REACH:
            fail(f"the {side} station reaches {max(reach):.2f} um from its edge, more than {STATION_REACH} um")
        note(f"{side} station: {len(flops)} flops within {max(reach):.2f} um of the edge")
else:
    tiles = sorted((inst for inst in insts if inst.getMaster().getName() == "smx_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    for left, right in zip(tiles, tiles[1:]):
        channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
        if channel > 12.0:
            fail(f"the channel between {left.getName()} and {right.getName()} is {channel:.1f} um")
        if left.getBBox().yMin() != right.getBBox().yMin() or left.getOrient() != right.getOrient():
            fail(f"{left.getName()} and {right.getName()} do not line up their bus pins")
    pitch = block.getDb().getTech().findLayer("M4").getPitch()
    for tile in tiles:
        if tile.getOrient() != "R0":
            fail(f"{tile.getName()} is {tile.getOrient()}, and the pin plan needs R0")
        if tile.getBBox().yMin() % pitch:
            fail(f"{tile.getName()} stands at {tile.getBBox().yMin() / dbu:.3f} um, off the M4 pitch, "
                 f"so its pins miss the top's tracks")

    # Check that each point-to-point wire between neighbours runs straight
    wires = 0
    bent = {}
    for left, right in zip(tiles, tiles[1:]):
        for iterm in left.getITerms():
            net = iterm.getNet()
            if net is None or len(net.getITerms()) != 2 or net.getBTerms():
                continue
            other = next((term for term in net.getITerms() if term.getInst().getName() == right.getName()), None)
            if other is None:
                continue
            wires += 1
            left_box = iterm.getBBox()
            right_box = other.getBBox()
            facing = left_box.xMax() == left.getBBox().xMax() and right_box.xMin() == right.getBBox().xMin()
            level_pins = left_box.yMin() + left_box.yMax() == right_box.yMin() + right_box.yMax()
            if not facing or not level_pins:
                east_bus = split_name(iterm.getMTerm().getName())[0]
                west_bus = split_name(other.getMTerm().getName())[0]
                bent.setdefault((left.getName(), right.getName(), east_bus, west_bus), []).append(
                    (iterm.getMTerm().getName(), other.getMTerm().getName()))
    for (left_name, right_name, east_bus, west_bus), pairs in bent.items():
        first = min(pairs, key=lambda pair: split_name(pair[0])[1] or 0)
        fail(f"{len(pairs)} wires from {left_name}/{east_bus} to {right_name}/{west_bus} are not straight, "
             f"{first[0]} to {first[1]} among them")
    note(f"{len(tiles)} tiles in a row, {wires} point-to-point wires between them")
note(f"{len(terms)} pins on their edges")

# Trace the scan chains from scan_in to scan_out
flops = [inst for inst in insts if inst.getMaster().getName().startswith("SDFH")]
stitched = any(inst.findITerm("SI").getNet() for inst in flops)
if flops and stitched:
    lengths = []
    for index in range(CHAINS):
        net = terms[f"scan_in[{index}]"].getNet()
        length = 0
        seen = set()
        while net is not None and net.getId() not in seen:
            seen.add(net.getId())
            # Follow the net through repair buffers, which a station's long wire gets
            nets = [net]
            for branch in nets:
                nets += [iterm.getInst().findITerm("Y").getNet() for iterm in branch.getITerms()
                         if iterm.getMTerm().getName() == "A" and iterm.getInst().getMaster().getName().startswith("BUF")
                         and iterm.getInst().findITerm("Y").getNet() is not None]
            if any(bterm.getName() == f"scan_out[{index}]" for branch in nets for bterm in branch.getBTerms()):
                break
            follower = next((iterm for branch in nets for iterm in branch.getITerms()
                             if iterm.getMTerm().getName() in ("SI", f"scan_in[{index}]")), None)
            if follower is None:
                fail(f"chain {index} stops after {length} flops")
                break
            inst = follower.getInst()
            if inst.getMaster().getName().startswith("SDFH"):
                length += 1
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm(f"scan_out[{index}]").getNet()
        lengths.append(length)
    if sum(lengths) != len(flops):
        fail(f"the chains hold {sum(lengths)} of {len(flops)} scan flops")
    if max(lengths) - min(lengths) > 1:
        fail(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    note(f"{CHAINS} chains of {min(lengths)} to {max(lengths)} flops")
else:
    note(f"{len(flops)} scan flops, chains not stitched yet")

print(f"check_floorplan: {level} {'FAILED' if failures else 'passed'} with {len(failures)} failures")
sys.exit(1 if failures else 0)
