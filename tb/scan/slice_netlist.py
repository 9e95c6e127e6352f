# Scan path slice of a netlist in Liberty cell functions

import argparse
import glob
import gzip
import os
import re

STATEMENT_END = re.compile(r"(?<=;)\n")
INSTANCE = re.compile(r"^\n* ([A-Za-z_][A-Za-z0-9_]*) (\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+\((.*?)\);\s*$", re.S)
ASSIGN = re.compile(r"^\n* assign (.*?) = (.*?);\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(([^()]*)\)")
PORT = re.compile(r"\b(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)")
TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^])")
KEYWORDS = ("input", "output", "inout", "wire", "assign", "module")

# Pins that a flop or clock gate ignores while scan_en is high
# The slice ties them low. A cell that sees scan_en low then loads or gates
# with zero instead of the pattern, so a broken scan enable still fails.
SHIFT_IGNORED = {"SDFH": "D", "ICG": "ENA"}


def fail(message):
    raise SystemExit(f"slice: {message}")


def ignored_pin(master):
    return next((pin for prefix, pin in SHIFT_IGNORED.items() if master and master.startswith(prefix)), None)


class Expression:
    # Parse a Liberty function into a Verilog expression over the given names

    def __init__(self, text, names):
        self.tokens = TOKEN.findall(text)
        if "".join(self.tokens) != re.sub(r"\s+", "", text):
            fail(f"cannot read the function {text!r}")
        self.position = 0
        self.names = names
        self.verilog = self.parse_or()
        if self.position != len(self.tokens):
            fail(f"cannot read the function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_and(self):
        # Take two operands side by side as an AND, as Liberty does
        factors = [self.parse_xor()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def parse_xor(self):
        operands = [self.parse_unary()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_unary())
        return operands[0] if len(operands) == 1 else "(" + " ^ ".join(operands) + ")"

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            return "~" + self.parse_unary()
        operand = self.parse_primary()
        while self.peek() == "'":
            self.take()
            operand = "~" + operand
        return operand

    def parse_primary(self):
        token = self.take()
        if token == "(":
            inner = self.parse_or()
            if self.take() != ")":
                fail("unbalanced parentheses in a function")
            return inner
        if token in ("0", "1"):
            return f"1'b{token}"
        if token is None or token not in self.names:
            fail(f"unknown name {token} in a function")
        return f"({self.names[token]})"


def body_of(text, start):
    depth = 1
    for brace in re.finditer(r"[{}]", text[start:]):
        depth += 1 if brace.group(0) == "{" else -1
        if depth == 0:
            return text[start:start + brace.start()]
    fail("unbalanced braces in a Liberty file")


def own_attributes(body):
    # Drop the nested groups, which leaves the group's own attributes
    result = []
    depth = 0
    last = 0
    for brace in re.finditer(r"[{}]", body):
        if brace.group(0) == "{":
            if depth == 0:
                result.append(body[last:brace.start()])
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                last = brace.end()
    result.append(body[last:])
    return "".join(result)


def attribute(body, name):
    match = re.search(rf"\b{name}\s*:\s*(\"[^\"]*\"|[^;\n]*)\s*;", body)
    return match.group(1).strip().strip('"') if match else None


def read_cells(wanted):
    # Read the wanted cells from the kit's Liberty files, one corner is enough
    library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    cells = {}
    for path in sorted(glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_TT_nldm_*.lib*"))):
        if not wanted - set(cells):
            break
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = body_of(text, match.end())
            cell = {"pins": {}, "ff": None, "other": []}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
                pin_body = own_attributes(body_of(body, pin.end()))
                direction = attribute(pin_body, "direction")
                if direction in ("input", "output"):
                    cell["pins"][pin.group(1)] = (direction, attribute(pin_body, "function"))
            for kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
                for group in re.finditer(rf"\n\s*{kind}\s*\(([^)]*)\)\s*\{{", body):
                    if kind != "ff" or cell["ff"] is not None:
                        cell["other"].append(kind)
                        continue
                    ff_body = own_attributes(body_of(body, group.end()))
                    cell["ff"] = {"variables": [part.strip().strip('"') for part in group.group(1).split(",")]}
                    for key in ("clocked_on", "next_state", "clear", "preset", "clear_preset_var1"):
                        cell["ff"][key] = attribute(ff_body, key)
            cells[name] = cell
    return cells


def read_models(paths):
    # Take the port directions of each model module
    models = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for module in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_]*)(.*?)\bendmodule\b", text, re.S):
            ports = dict((name, direction) for direction, name in PORT.findall(module.group(2)))

            # Keep only the inputs that the module body reads
            body = module.group(2)[module.group(2).find(";") + 1:]
            body = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
            used = {name for name, direction in ports.items()
                    if direction == "output" or re.search(rf"(?<![\w$\\.]){name}\b", body)}
            models[module.group(1)] = {name: direction for name, direction in ports.items() if name in used}
    return models


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def base_of(net):
    match = re.match(r"^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\[\d+\]$", net)
    return match.group(1) if match else net


def slice_netlist(netlist, output, model_paths, roots, full):
    with open(netlist) as handle:
        statements = STATEMENT_END.split(handle.read())
    models = read_models(model_paths)

    # Read the instances and assignments
    items = []
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if match and match.group(1) not in KEYWORDS:
            master, name, body = match.groups()
            items.append({"index": index, "master": master, "name": name,
                          "connections": dict(CONNECTION.findall(body))})
            continue
        match = ASSIGN.match(statement)
        if match:
            items.append({"index": index, "master": None, "name": None,
                          "connections": {"Y": match.group(1), "A": match.group(2)}})
    cells = read_cells({item["master"] for item in items if item["master"]} - set(models))

    # Give every pin a direction
    for item in items:
        master = item["master"]
        if master is None:
            item["directions"] = {"Y": "output", "A": "input"}
        elif master in models:
            item["directions"] = models[master]
        elif master in cells:
            if cells[master]["other"]:
                fail(f"{master} ({item['name']}) has a {cells[master]['other'][0]} group and no model in tb/scan")
            item["directions"] = {pin: direction for pin, (direction, _) in cells[master]["pins"].items()}
        else:
            fail(f"{master} ({item['name']}) is in neither the Liberty files nor the models")

    # Index the drivers of every net and of every bus
    drivers = {}
    bus_drivers = {}
    for position, item in enumerate(items):
        for pin, expression in item["connections"].items():
            if item["directions"].get(pin) == "output":
                for net in split_nets(expression):
                    drivers.setdefault(net, []).append(position)
                    bus_drivers.setdefault(base_of(net), []).append(position)

    # Report every net with more than one driver
    # write_verilog prints a net under its own name, so a net that carries the
    # name of a port bit but is no longer that port's net shorts the two.
    shorts = 0
    for net, positions in drivers.items():
        if len(positions) > 1:
            names = [items[position]["name"] or "assign" for position in positions]
            print(f"slice: net {net} has {len(positions)} drivers: {', '.join(names)}")
            shorts += 1

    # Walk back from the roots, past the pins that shift ignores
    kept = set(range(len(items))) if full else set()
    pending = [] if full else list(roots)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for position in drivers.get(net, bus_drivers.get(net, [])):
            if position in kept:
                continue
            kept.add(position)
            item = items[position]
            ignored = ignored_pin(item["master"])
            for pin, expression in item["connections"].items():
                if item["directions"].get(pin) == "input" and pin != ignored:
                    pending.extend(split_nets(expression))

    # Write the kept part, flops in one process per clock net
    lines = []
    clocked = {}
    counts = {"cells": 0, "flops": 0, "instances": 0, "assignments": 0}
    kept_at = {items[position]["index"]: items[position] for position in kept}
    dropped = {item["index"] for item in items} - set(kept_at)
    for index, statement in enumerate(statements):
        if index in dropped:
            continue
        item = kept_at.get(index)
        if item is None:
            lines.append(statement)
        elif item["master"] is None:
            lines.append(statement)
            counts["assignments"] += 1
        elif item["master"] in models:
            ignored = None if full else ignored_pin(item["master"])
            if ignored and ignored in item["connections"]:
                statement = re.sub(rf"\.{ignored}\([^()]*\)", f".{ignored}(1'b0)", statement)
            lines.append(statement)
            counts["instances"] += 1
        else:
            ignored = None if full else ignored_pin(item["master"])
            lines.extend(cell_lines(item, cells[item["master"]], ignored, clocked, counts))
            counts["cells"] += 1

    end = max(index for index, line in enumerate(lines) if "endmodule" in line)
    processes = []
    for clock, updates in clocked.items():
        processes.append(f" always @(posedge {clock}) begin")
        processes.extend(updates)
        processes.append(" end")
    lines[end:end] = processes
    with open(output, "w") as handle:
        handle.write("\n".join(lines))

    summary = ", ".join(f"{value} {key}" for key, value in counts.items())
    print(f"slice: {os.path.basename(netlist)}: kept {len(kept)} of {len(items)} ({summary})")
    return shorts


def cell_lines(item, cell, ignored, clocked, counts):
    lines = []
    connections = {pin: net.strip() + " " for pin, net in item["connections"].items() if net.strip()}
    names = {}
    for pin, (direction, _) in cell["pins"].items():
        if direction == "input":
            names[pin] = "1'b0" if pin == ignored or pin not in connections else connections[pin]

    # Hold the flop state in a variable of its own
    flop = cell["ff"]
    if flop is not None:
        state = f"scan_state_{counts['flops']}"
        counts["flops"] += 1
        first, second = flop["variables"]
        names[first] = state
        names[second] = f"~{state}"
        next_state = Expression(flop["next_state"], names).verilog
        lines.append(f" logic {state};")

        # Clock by the net itself, because Verilator schedules every clock
        # wire of its own as a trigger of its own
        if flop["clocked_on"] in names:
            clock = names[flop["clocked_on"]]
        else:
            clock = f"{state}_clock"
            lines.append(f" wire {clock} = {Expression(flop['clocked_on'], names).verilog};")
        if flop["clear"] or flop["preset"]:
            both = {"L": "1'b0", "H": "1'b1"}.get(flop["clear_preset_var1"], "1'b0")
            lines.append(f" wire {state}_clear = {Expression(flop['clear'] or '0', names).verilog};")
            lines.append(f" wire {state}_preset = {Expression(flop['preset'] or '0', names).verilog};")
            lines.append(f" always @(posedge {clock} or posedge {state}_clear or posedge {state}_preset)")
            lines.append(f"   if ({state}_clear && {state}_preset) {state} <= {both};")
            lines.append(f"   else if ({state}_clear) {state} <= 1'b0;")
            lines.append(f"   else if ({state}_preset) {state} <= 1'b1;")
            lines.append(f"   else {state} <= {next_state};")
        else:
            clocked.setdefault(clock, []).append(f"    {state} <= {next_state};")

    # Drive each connected output with its function
    for pin, (direction, function) in cell["pins"].items():
        if direction != "output" or pin not in connections:
            continue
        if function is None:
            fail(f"{item['master']} pin {pin} has no function")
        lines.append(f" assign {connections[pin]} = {Expression(function, names).verilog};")
    return lines


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--model", action="append", default=[])
parser.add_argument("--root", action="append", default=[])
parser.add_argument("--full", action="store_true")
arguments = parser.parse_args()
if slice_netlist(arguments.netlist, arguments.output, arguments.model, arguments.root, arguments.full):
    raise SystemExit("slice: FAIL the netlist has nets with more than one driver")
