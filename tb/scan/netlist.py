# Scan chain trace and netlist export

import os
import re

import odb
import openroad

CHAINS = 8
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")

level = os.environ["SCAN_LEVEL"]
work = os.environ["SCAN_WORK"]
fault = os.environ.get("SCAN_BREAK", "")


def fail(message):
    raise SystemExit(f"netlist: {level}: {message}")


def index_of(name, stem):
    match = re.fullmatch(rf"{stem}\[(\d+)\]", name)
    return int(match.group(1)) if match else None


def output_net(inst):
    nets = [iterm.getNet() for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet()]
    return nets[0] if nets else None


def successors(net):
    # Follow the net through buffers and inverters to the scan inputs it reaches
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and index_of(bterm.getName(), "scan_out") is not None:
                found.append(("port", bterm.getName(), None, inverted))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            pin = iterm.getMTerm().getName()
            if master.getName().startswith("SDFH") and pin == "SI":
                found.append(("flop", inst.getName(), inst, inverted))
            elif master.isBlock() and index_of(pin, "scan_in") is not None:
                found.append(("block", f"{inst.getName()}/{pin}", inst, inverted))
            elif BUFFER.match(master.getName()) and output_net(inst):
                pending.append((output_net(inst), inverted))
            elif INVERTER.match(master.getName()) and output_net(inst):
                pending.append((output_net(inst), inverted ^ 1))
    return found


def trace_chain(block, index):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None or start.getNet() is None:
        fail(f"scan_in[{index}] is not connected")
    net = start.getNet()
    flops = []
    blocks = []
    inverters = 0
    while True:
        found = successors(net)
        if len(found) != 1:
            where = flops[-1].getName() if flops else f"scan_in[{index}]"
            reached = ", ".join(name for _, name, _, _ in found) or "nothing"
            fail(f"chain {index} forks or ends after {where}: it reaches {reached}")
        kind, name, inst, inverted = found[0]
        inverters += inverted
        if kind == "port":
            if name != f"scan_out[{index}]":
                fail(f"chain {index} ends at {name}")
            return flops, blocks, inverters
        if kind == "block":
            if not name.endswith(f"/scan_in[{index}]"):
                fail(f"chain {index} enters {name}")
            blocks.append(inst.getName())
            scan_out = inst.findITerm(f"scan_out[{index}]")
            net = scan_out.getNet() if scan_out else None
            if net is None:
                fail(f"chain {index} leaves {inst.getName()} through an open scan_out[{index}]")
            continue
        if inst.getName() in chain_of:
            fail(f"chain {index} meets {name} a second time, which chain {chain_of[inst.getName()]} holds")
        chain_of[inst.getName()] = index
        flops.append(inst)
        net = inst.findITerm("QN").getNet()
        if net is None:
            fail(f"chain {index} stops at {name}, whose QN is open")


def tie_low(block, inst):
    master = block.getDataBase().findMaster("TIELOx1_ASAP7_75t_R")
    tie = odb.dbInst.create(block, master, "scan_break_tie")
    net = odb.dbNet.create(block, "scan_break_low")
    tie.findITerm("L").connect(net)
    scan_in = inst.findITerm("SI")
    scan_in.disconnect()
    scan_in.connect(net)


def swap_inputs(first, second):
    first_in = first.findITerm("SI")
    second_in = second.findITerm("SI")
    first_net = first_in.getNet()
    second_net = second_in.getNet()
    first_in.disconnect()
    second_in.disconnect()
    first_in.connect(second_net)
    second_in.connect(first_net)


tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(os.environ["SCAN_ODB"])
block = design.getBlock()
if block.getName() != level:
    fail(f"the database holds {block.getName()}")

# Trace every chain from its scan_in port
chain_of = {}
chains = []
rows = []
for index in range(CHAINS):
    flops, blocks, inverters = trace_chain(block, index)
    chains.append(flops)
    rows.append(f"{index} {len(flops)} {len(blocks)} {inverters}\n")
    print(f"netlist: chain {index} has {len(flops)} own flops, {len(blocks)} blocks, {inverters} inverters")
with open(os.path.join(work, "chains.txt"), "w") as handle:
    handle.writelines(rows)

# Require every scan flop on a chain
stray = [inst.getName() for inst in block.getInsts()
         if inst.getMaster().getName().startswith("SDFH") and inst.getName() not in chain_of]
if stray:
    fail(f"{len(stray)} scan flops are on no chain, the first is {stray[0]}")

# Break one link on request
# The trace above stays as the reference, so the simulation must find the break.
if fault == "tie":
    victim = chains[3][len(chains[3]) // 2]
    tie_low(block, victim)
    print(f"netlist: break: SI of {victim.getName()} (chain 3) tied low")
elif fault == "swap":
    first = chains[2][len(chains[2]) // 2]
    second = chains[5][len(chains[5]) // 2]
    swap_inputs(first, second)
    print(f"netlist: break: SI of {first.getName()} (chain 2) and {second.getName()} (chain 5) swapped")
elif fault:
    fail(f"SCAN_BREAK={fault} is neither tie nor swap")

# Write the netlist without physical-only cells
physical = []
for library in design.getDb().getLibs():
    for master in library.getMasters():
        if not master.isBlock() and not any(mterm.getSigType() == "SIGNAL" for mterm in master.getMTerms()):
            physical.append(master.getName())
netlist = os.path.join(work, f"{level}.v")
design.evalTclString(f"write_verilog -remove_cells {{{' '.join(physical)}}} {netlist}")
print(f"netlist: wrote {netlist}")
