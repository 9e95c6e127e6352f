# Scan flop replacement and chain stitching

import os
import re
import sys

import odb
import openroad

CHAINS = 8
level = os.environ["DESIGN"]
out = os.environ["OUT"]
mode = sys.argv[1]


def flop_vt(master_name):
    return master_name.rsplit("_", 1)[1]


def scan_master(db, master_name):
    size = re.match(r"DFFHQN(x\d)", master_name).group(1)
    return db.findMaster(f"SDFH{size}_ASAP7_75t_{flop_vt(master_name)}")


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise SystemExit(f"scan: port {name} is missing")
    return bterm.getNet()


def replace_flops(design, block, db):
    excluded = set()
    with open(os.path.join(out, "noscan.txt")) as handle:
        for line in handle:
            line = line.strip()
            if "/" in line:
                excluded.add(line.split("/", 1)[1].lstrip("\\"))

    enable_net = port_net(block, "scan_en")
    replaced = 0
    kept = []

    # Swap each plain flop for its scan twin, keeping name, place and nets
    for inst in list(block.getInsts()):
        master_name = inst.getMaster().getName()
        if not re.match(r"(DFF|ASYNC_DFF|SDF|DHL|DLL)", master_name):
            continue
        if inst.getName() in excluded or not master_name.startswith("DFFHQN"):
            kept.append(inst.getName())
            continue
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms() if iterm.getNet()}
        name = inst.getName()
        new_master = scan_master(db, master_name)
        odb.dbInst.destroy(inst)
        new_inst = odb.dbInst.create(block, new_master, name)
        for pin, net in nets.items():
            if pin in ("D", "CLK", "QN"):
                new_inst.findITerm(pin).connect(net)
        new_inst.findITerm("SE").connect(enable_net)
        replaced += 1

    print(f"scan: replaced {replaced} flops, kept {len(kept)} off the chains")
    for name in kept:
        print(f"scan: kept {name}")


def flop_location(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def connect_port(block, name, net):
    bterm = block.findBTerm(name)
    old = bterm.getNet()
    bterm.disconnect()
    bterm.connect(net)

    # Rename a net that keeps the port's name but now links the chain on
    # Written out, it would join the port to the pin that drove it before.
    if old is not None and old.getName() == name and old.getITerms():
        old.rename("scan_link_" + name.replace("[", "_").replace("]", ""))

    # Remove the tie and buffer that held the output low
    while old is not None and not old.getBTerms() and all(i.isOutputSignal() for i in old.getITerms()):
        drivers = [iterm.getInst() for iterm in old.getITerms()]
        odb.dbNet.destroy(old)
        old = None
        for driver in drivers:
            inputs = [iterm.getNet() for iterm in driver.getITerms() if iterm.isInputSignal() and iterm.getNet()]
            odb.dbInst.destroy(driver)
            old = inputs[0] if inputs else None


def output_net(block, iterm, name):
    net = iterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        iterm.connect(net)
    return net


def link_chain(block, index, start_net, members):
    previous = start_net
    for position, member in enumerate(members):
        scan_in = member.findITerm("SI") or member.findITerm(f"scan_in[{index}]")
        scan_in.disconnect()
        scan_in.connect(previous)
        scan_out = member.findITerm("QN") or member.findITerm(f"scan_out[{index}]")
        previous = output_net(block, scan_out, f"scan_chain_{index}_{position}")
    return previous


def bands_of(flops, balance_with=None):
    # Cut the flops into eight bands of equal count, south to north, each run west to east
    flops = sorted(flops, key=lambda inst: (flop_location(inst)[1], flop_location(inst)[0]))
    if balance_with is None:
        sizes = [(i + 1) * len(flops) // CHAINS - i * len(flops) // CHAINS for i in range(CHAINS)]
    else:
        # Size the east bands so that west and east together differ by one flop at most
        base, extra = divmod(len(flops) + sum(balance_with), CHAINS)
        totals = [base] * CHAINS
        for index in sorted(range(CHAINS), key=lambda i: balance_with[i])[:extra]:
            totals[index] += 1
        sizes = [max(0, total - west) for total, west in zip(totals, balance_with)]
    starts = [sum(sizes[:i]) for i in range(CHAINS)]
    bands = [flops[start:start + size] for start, size in zip(starts, sizes)]
    return [sorted(band, key=lambda inst: flop_location(inst)[0]) for band in bands]


def stitch_chains(block):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "smx_tile"),
                   key=lambda inst: flop_location(inst)[0])

    # Split the top's flops into the west and east regions
    if tiles:
        middle = (flop_location(tiles[0])[0] + flop_location(tiles[-1])[0]) // 2
        west = bands_of([inst for inst in flops if flop_location(inst)[0] < middle])
        east = bands_of([inst for inst in flops if flop_location(inst)[0] >= middle],
                        balance_with=[len(band) for band in west])
    else:
        west = bands_of(flops)
        east = [[] for _ in range(CHAINS)]

    # Chain i runs from scan_in[i] through the west flops, the tiles and the east flops
    lengths = []
    for index in range(CHAINS):
        members = west[index] + tiles + east[index]
        last = link_chain(block, index, port_net(block, f"scan_in[{index}]"), members)
        connect_port(block, f"scan_out[{index}]", last)
        lengths.append(len(west[index]) + len(east[index]))
        if tiles:
            print(f"scan: chain {index} has {len(west[index])} west and {len(east[index])} east flops"
                  f" around {len(tiles)} tiles")
        else:
            print(f"scan: chain {index} has {len(west[index])} flops")

    print(f"scan: {CHAINS} chains of {min(lengths)} to {max(lengths)} own flops")


tech = openroad.Tech()
design = openroad.Design(tech)
db = design.getDb()

if mode == "replace":
    for lef in [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() + os.environ["MACRO_LEFS"].split() \
            + os.environ.get("EXTRA_LEFS", "").split():
        tech.readLef(lef)
    design.readVerilog(os.path.join(out, "1_synth.v"))
    design.link(level)
    block = design.getBlock()
    replace_flops(design, block, db)
    design.writeDb(os.path.join(out, "2_scan.odb"))
else:
    design.readDb(os.path.join(out, "5_1_global_place.odb"))
    block = design.getBlock()
    stitch_chains(block)
    design.writeDb(os.path.join(out, "5_1_global_place.odb"))
