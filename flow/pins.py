# Pin plan

import re

import odb

PIN_LAYER_SIDE = "M4"
PIN_LAYER_NORTH = "M5"
PIN_DEPTH = 0.192
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048

# Tile buses from south to north, each bit pairing its west and east pins
TILE_BUSES = [
    ("fbus_w", "fbus_e"),
    ("sbus_w", "sbus_e"),
    ("scan_in", "scan_out"),
    ("ibus_w", "ibus_e"),
    ("obus_w", "obus_e"),
]
TILE_WEST_SINGLES = ["rst", "scan_en", "clk"]

# Private slots on the narrow side of the statistics and fragment buses
# The wide side of each bus has one private slot more. The top moves the shared
# slot above them up by that slot from tile to tile, so a shared bit's east pin
# must lie at the height of the west pin that its neighbour's bit reaches.
NARROW_SLOTS = 3


def split_name(name):
    match = re.match(r"(\w+)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def bus_width(names, base):
    bits = [split_name(name)[1] for name in names if split_name(name)[0] == base]
    return max(bits) + 1 if bits and None not in bits else 0


def east_partner(bit, west_width, east_width):
    """Return the east bit that the neighbour joins to west bit, or None."""
    if west_width == east_width:
        return bit
    slot = west_width - east_width
    if slot < 0:
        raise SystemExit(f"pins: the east side is {-slot} bits wider than the west side")
    if bit < NARROW_SLOTS * slot:
        return bit
    if bit < (NARROW_SLOTS + 1) * slot:
        return None
    return bit - slot


def tile_rows(block):
    """Return (west name or None, east name or None) for each pin height, south to north."""
    names = {bterm.getName() for bterm in block.getBTerms()}
    rows = []
    for west, east in TILE_BUSES:
        west_width = bus_width(names, west)
        east_width = bus_width(names, east)
        for bit in range(west_width):
            partner = east_partner(bit, west_width, east_width)
            east_name = f"{east}[{partner}]" if partner is not None else None
            rows.append((f"{west}[{bit}]", east_name))
        if west == "scan_in":
            rows.extend((single, None) for single in TILE_WEST_SINGLES if single in names)
    placed = [name for row in rows for name in row if name]
    missing = names - set(placed)
    if missing:
        raise SystemExit(f"pins: no place in the plan for {sorted(missing)[:8]}")
    extra = set(placed) - names
    if extra:
        raise SystemExit(f"pins: the plan names pins that the tile lacks, {sorted(extra)[:8]}")
    return rows


def track_heights(block, bottom, top, count):
    """Spread count pins evenly over the M4 tracks between bottom and top (DBU)."""
    dbu = block.getDbUnitsPerMicron()
    offset = round(TRACK_OFFSET * dbu)
    pitch = round(TRACK_PITCH * dbu)
    first = (bottom - offset + pitch - 1) // pitch
    last = (top - offset) // pitch
    tracks = last - first + 1
    if tracks < count:
        raise SystemExit(f"pins: {count} pins need more than the {tracks} tracks of the band")
    return [offset + pitch * (first + (index * tracks) // count) for index in range(count)]


def make_pin(block, name, layer, box):
    bterm = block.findBTerm(name)
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    pin = odb.dbBPin.create(bterm)
    odb.dbBox.create(pin, layer, *box)
    pin.setPlacementStatus("FIRM")


def side_pin(block, name, side, height):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    layer = tech.findLayer(PIN_LAYER_SIDE)
    half = layer.getWidth() // 2
    depth = round(PIN_DEPTH * dbu)
    die = block.getDieArea()
    if side == "west":
        box = (die.xMin(), height - half, die.xMin() + depth, height + half)
    else:
        box = (die.xMax() - depth, height - half, die.xMax(), height + half)
    make_pin(block, name, layer, box)


def north_pin(block, name, x):
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    layer = tech.findLayer(PIN_LAYER_NORTH)
    half = layer.getWidth() // 2
    depth = round(PIN_DEPTH * dbu)
    die = block.getDieArea()
    make_pin(block, name, layer, (x - half, die.yMax() - depth, x + half, die.yMax()))


def place_tile_pins(block, bottom, top):
    rows = tile_rows(block)
    heights = track_heights(block, bottom, top, len(rows))
    for (west, east), height in zip(rows, heights):
        if west:
            side_pin(block, west, "west", height)
        if east:
            side_pin(block, east, "east", height)
    print(f"pins: {len(rows)} pin heights between {bottom / 1000:.2f} and {top / 1000:.2f} um")
    return dict(zip(rows, heights))


def bterm_height(bterm):
    box = bterm.getBPins()[0].getBoxes()[0]
    return (box.yMin() + box.yMax()) // 2
