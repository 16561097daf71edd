#!/usr/bin/env python3
"""Capture mask list: the scan flops that take macro read data in the capture cycle."""

import argparse
import gzip
import hashlib
import json
import os
import re
import sys
from collections import Counter

from scan_chains import NetlistError, build_loads, next_stage, port_bits, read_lef_directions, read_netlist, trace

MACRO = "fakeregfile_128x64"
BANK = re.compile(r"g_bank\[(\d+)\]")
LITERAL = re.compile(r"^'1'[bB]([01])$")


def read_lef_sequential(paths):
    """Masters that hold state: blocks, and cells with a clock pin."""
    sequential = set()
    for path in paths:
        master = pin = None
        try:
            handle = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        with handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    pin = None
                elif len(words) >= 2 and words[0] == "CLASS" and master and not pin and words[1] == "BLOCK":
                    sequential.add(master)
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "USE" and master and pin and words[1] == "CLOCK":
                    sequential.add(master)
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    return sequential


# Liberty views

GROUP = re.compile(r"^\s*(\w+)\s*\((.*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")


def read_liberty(paths):
    """Per cell: output functions, input pins, clock and asynchronous pins, and the kind of state it holds."""
    cells = {}
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        stack = []
        cell = pin = None
        for line in lines:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = cells.setdefault(name, {"outputs": {}, "inputs": set(), "clocks": set(),
                                                   "asynchronous": set(), "state": None,
                                                   "registers": [], "pins": {}})
                elif kind == "pin" and cell is not None and stack[-2] == "cell":
                    pin = {"name": name}
                elif kind in ("ff", "latch") and cell is not None and stack[-2] == "cell":
                    cell["state"] = kind
                    cell["registers"].append({"kind": kind, "variables": [word.strip() for word in name.split(",")],
                                              "attributes": {}})
                elif kind == "statetable" and cell is not None and cell["state"] is None:
                    cell["state"] = "table"
                if line.count("}") >= line.count("{"):
                    stack.pop()
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and cell is not None:
                key, value = attribute.group(1), attribute.group(2).strip()
                if stack and stack[-1] == "pin" and pin is not None:
                    pin[key] = value
                elif stack and stack[-1] in ("ff", "latch") and key in ("clear", "preset"):
                    cell["asynchronous"].update(re.findall(r"[A-Za-z_]\w*", value))
                    cell["registers"][-1]["attributes"][key] = value
                elif stack and stack[-1] in ("ff", "latch") and cell["registers"]:
                    cell["registers"][-1]["attributes"][key] = value
                elif stack and stack[-1] == "cell" and key == "clock_gating_integrated_cell":
                    cell["state"] = "gate"
            for _ in range(line.count("}")):
                if not stack:
                    raise NetlistError(f"{path}: unbalanced braces")
                closed = stack.pop()
                if closed == "pin" and pin is not None:
                    cell["pins"][pin["name"]] = pin
                    if pin.get("direction") == "output" and "function" in pin:
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin.get("direction") == "input":
                        cell["inputs"].add(pin["name"])
                    if pin.get("clock") == "true":
                        cell["clocks"].add(pin["name"])
                    pin = None
                elif closed == "cell":
                    cell = None
    if not cells:
        raise NetlistError("the Liberty files hold no cells")
    return cells


EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!'()*&+|^])")


def parse_function(text):
    """A Liberty function as a tree of ("var", name), ("const", bit), ("not", x) and (op, x, y)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read the function {text!r}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def primary():
        nonlocal index
        token = peek()
        if token is None:
            raise NetlistError(f"the function {text!r} ends early")
        index += 1
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if peek() != ")":
                raise NetlistError(f"unbalanced parentheses in {text!r}")
            index += 1
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise NetlistError(f"unexpected {token!r} in {text!r}")
        while peek() == "'":
            index += 1
            node = ("not", node)
        return node

    def exclusive():
        nonlocal index
        node = primary()
        while peek() == "^":
            index += 1
            node = ("xor", node, primary())
        return node

    def both():
        nonlocal index
        node = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                index += 1
            node = ("and", node, exclusive())
        return node

    def either():
        nonlocal index
        node = both()
        while peek() in ("+", "|"):
            index += 1
            node = ("or", node, both())
        return node

    tree = either()
    if index != len(tokens):
        raise NetlistError(f"cannot read the function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Functions:
    """Truth tables of the combinational cells, and what passes each cell under given constants."""

    def __init__(self, cells):
        self.cells = cells
        self.tables = {}
        self.cache = {}

    def combinational(self, cell):
        entry = self.cells.get(cell)
        return entry is not None and entry["state"] is None and bool(entry["outputs"])

    def table(self, cell):
        if cell not in self.tables:
            outputs = {}
            for output, text in self.cells[cell]["outputs"].items():
                tree = parse_function(text)
                names = sorted(variables(tree))
                rows = []
                for row in range(1 << len(names)):
                    values = {name: (row >> bit) & 1 for bit, name in enumerate(names)}
                    rows.append(evaluate(tree, values))
                outputs[output] = (names, rows)
            self.tables[cell] = outputs
        return self.tables[cell]

    def analyse(self, cell, constants):
        """Per output: its constant value or None, and the inputs that it depends on."""
        key = (cell, tuple(sorted(constants.items())))
        if key not in self.cache:
            result = {}
            for output, (names, rows) in self.table(cell).items():
                free = [bit for bit, name in enumerate(names) if name not in constants]
                fixed = sum(constants[name] << bit for bit, name in enumerate(names) if name in constants)
                seen = set()
                sensitive = set()
                for combination in range(1 << len(free)):
                    row = fixed
                    for position, bit in enumerate(free):
                        row |= ((combination >> position) & 1) << bit
                    seen.add(rows[row])
                    for bit in free:
                        if rows[row] != rows[row ^ (1 << bit)]:
                            sensitive.add(names[bit])
                value = seen.pop() if len(seen) == 1 else None
                result[output] = (value, sensitive)
            self.cache[key] = result
        return self.cache[key]


def pin_members(cell, pins, directions):
    """(pin, net, direction) for every bit of an instance's connections."""
    members = []
    for pin, bits in pins.items():
        if len(bits) == 1 and pin in directions[cell]:
            named = [(pin, bits[0])]
        else:
            named = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
        for member, bit in named:
            members.append((member, bit, directions[cell].get(member)))
    return members


def chain_order(instances, loads, chains):
    """Flops of each chain from scan_in, with the inversions from scan_in to each SI pin."""
    order = []
    for chain in chains:
        scan_out = f"scan_out[{chain['chain']}]"
        net = f"scan_in[{chain['chain']}]"
        inversions = 0
        flops = []
        while True:
            (kind, name, path_inversions), = next_stage(net, loads, instances, scan_out)
            inversions += path_inversions
            if kind == "port":
                break
            flops.append({"instance": name, "si_inverted": inversions % 2})
            inversions += 1
            net = instances[name][1]["QN"][0]
        if len(flops) != chain["length"] or flops[-1]["instance"] != chain["last"]:
            raise NetlistError(f"chain {chain['chain']}: the walk found {len(flops)} flops,"
                               f" the trace {chain['length']}")
        order.append({"chain": chain["chain"], "length": len(flops), "flops": flops})
    return order


def evaluate_bits(tree, values, full):
    """A function over truth tables held as integers, one bit a row."""
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return full if tree[1] else 0
    if kind == "not":
        return full ^ evaluate_bits(tree[1], values, full)
    left, right = evaluate_bits(tree[1], values, full), evaluate_bits(tree[2], values, full)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class SideCheck:
    """Whether a cell's output still depends on one reached input once its other inputs are unfolded.

    The per-cell trace counts an output as reached when its function is
    sensitive to the reached input for some value of the other inputs. Those
    other inputs can be related (a repair buffer that copies one of them, for
    example), and then no value that they can take together lets the reached
    input through. The other inputs are unfolded back through a few
    combinational cells to nets that count as free, with the held nets as
    constants. When the unfolding meets no other reached net and the output
    does not depend on the reached input for any value of the free nets, the
    output does not depend on it at all. Any other case stays reached.
    """

    def __init__(self, netlist, depth=3, limit=12):
        self.cleared = 0
        self.netlist = netlist
        self.depth = depth
        self.limit = limit
        self.trees = {}
        self.driver = {}
        for name, (cell, _) in netlist.instances.items():
            if netlist.functions.combinational(cell):
                for output, net in netlist.output_nets(name).items():
                    self.driver[net] = (name, output)
        for target, source in netlist.assigns:
            self.driver.setdefault(target, ("assign", source))

    def tree(self, cell, output):
        key = (cell, output)
        if key not in self.trees:
            self.trees[key] = parse_function(self.netlist.functions.cells[cell]["outputs"][output])
        return self.trees[key]

    def blocks(self, name, output, pin, reached):
        """True when output of instance name is independent of its input pin."""
        cell = self.netlist.instances[name][0]
        inputs = {member: net for member, net, direction in self.netlist.members(name) if direction == "INPUT"}
        free = []
        nodes = {}
        order = []

        def unfold(net, level):
            if net in nodes:
                return True
            literal = LITERAL.match(net)
            if literal:
                nodes[net] = ("const", int(literal.group(1)))
            elif net in self.netlist.value:
                nodes[net] = ("const", self.netlist.value[net])
            elif net in reached:
                return False
            elif net not in self.driver or level >= self.depth:
                nodes[net] = ("free", len(free))
                free.append(net)
            elif self.driver[net][0] == "assign":
                if not unfold(self.driver[net][1], level):
                    return False
                nodes[net] = ("alias", self.driver[net][1])
            else:
                instance, driven = self.driver[net]
                members = {member: bit for member, bit, direction in self.netlist.members(instance)
                           if direction == "INPUT"}
                for bit in members.values():
                    if not unfold(bit, level + 1):
                        return False
                nodes[net] = ("cell", self.netlist.instances[instance][0], driven, members)
                order.append(net)
            return True

        for member, net in inputs.items():
            if member != pin and not unfold(net, 1):
                return False
        if len(free) > self.limit:
            return False

        # Row r holds the reached input in bit 0 and free net i in bit i + 1.
        count = len(free) + 1
        rows = 1 << count
        full = (1 << rows) - 1
        patterns = []
        for bit in range(count):
            block = (1 << (1 << bit)) - 1
            pattern = 0
            for start in range(1 << bit, rows, 1 << (bit + 1)):
                pattern |= block << start
            patterns.append(pattern)

        tables = {}

        def table(net):
            if net not in tables:
                node = nodes[net]
                if node[0] == "const":
                    tables[net] = full if node[1] else 0
                elif node[0] == "free":
                    tables[net] = patterns[node[1] + 1]
                elif node[0] == "alias":
                    tables[net] = table(node[1])
                else:
                    _, driver_cell, driven, members = node
                    values = {member: table(bit) for member, bit in members.items()}
                    tables[net] = evaluate_bits(self.tree(driver_cell, driven), values, full)
            return tables[net]

        values = {member: (patterns[0] if member == pin else table(net)) for member, net in inputs.items()}
        result = evaluate_bits(self.tree(cell, output), values, full)
        low = result & (full ^ patterns[0])
        high = (result & patterns[0]) >> 1
        if low == high:
            self.cleared += 1
        return low == high


def bank_of(macro):
    match = BANK.search(macro)
    return match.group(1) if match else macro


class Netlist:
    """The flat netlist with its loads and the nets that capture's constants fix."""

    def __init__(self, ports, instances, assigns, directions, functions):
        self.instances = instances
        self.directions = directions
        self.functions = functions
        self.loads = build_loads(instances, assigns, directions)
        self.outputs = {bit for name, (direction, _) in ports.items() if direction == "output"
                        for bit in port_bits(ports, name)}
        self.inputs = {bit for name, (direction, _) in ports.items() if direction == "input"
                       for bit in port_bits(ports, name)}
        self.assigns = assigns
        self.value = {}
        for name, (cell, _) in instances.items():
            if cell not in directions:
                raise NetlistError(f"instance {name}: cell {cell} is in no LEF file")

    def members(self, name):
        cell, pins = self.instances[name]
        return pin_members(cell, pins, self.directions)

    def constants_of(self, name):
        constants = {}
        for pin, net, direction in self.members(name):
            if direction == "INPUT":
                literal = LITERAL.match(net)
                if literal:
                    constants[pin] = int(literal.group(1))
                elif net in self.value:
                    constants[pin] = self.value[net]
        return constants

    def output_nets(self, name):
        return {pin: net for pin, net, direction in self.members(name) if direction == "OUTPUT"}

    def apply(self, given):
        """Propagate the given port values, tie cells and literals through the combinational cells."""
        work = []

        def fix(net, bit, why):
            if net in self.value:
                if self.value[net] != bit:
                    raise NetlistError(f"net {net} is held at both 0 and 1 ({why})")
                return
            self.value[net] = bit
            work.append(net)

        for port, bit in given.items():
            if port not in self.inputs:
                raise NetlistError(f"the top has no input port {port} to hold at {bit}")
            fix(port, bit, f"port {port}")
        for target, source in self.assigns:
            literal = LITERAL.match(source)
            if literal:
                fix(target, int(literal.group(1)), f"assign of {source[1:]}")

        def evaluate_instance(name):
            cell = self.instances[name][0]
            if not self.functions.combinational(cell):
                return
            outputs = self.output_nets(name)
            for output, (bit, _) in self.functions.analyse(cell, self.constants_of(name)).items():
                if bit is not None and output in outputs:
                    fix(outputs[output], bit, f"output {output} of {name}")

        for name, (cell, _) in self.instances.items():
            if self.functions.combinational(cell):
                inputs = [net for _, net, direction in self.members(name) if direction == "INPUT"]
                if not inputs or any(LITERAL.match(net) for net in inputs):
                    evaluate_instance(name)
        while work:
            net = work.pop()
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    fix(pin, self.value[net], f"assign from {net}")
                else:
                    evaluate_instance(name)
        return len(self.value)

    def cone(self, start, side=None):
        """Sequential pins and output ports reached from the start nets within one cycle.

        With side, a cell's output that its other inputs, unfolded, show to be
        independent of the reached input is not followed.
        """
        reached = set()
        seen = set(net for net in start if net not in self.value)
        stack = list(seen)
        while stack:
            net = stack.pop()
            if net in self.outputs:
                reached.add(("port", net, net))
            for name, pin in self.loads.get(net, []):
                if name == "assign":
                    targets = [pin]
                else:
                    cell = self.instances[name][0]
                    if not self.functions.combinational(cell):
                        reached.add((name, pin, cell))
                        continue
                    outputs = self.output_nets(name)
                    analysis = self.functions.analyse(cell, self.constants_of(name))
                    targets = [outputs[output] for output, (bit, sensitive) in analysis.items()
                               if bit is None and pin in sensitive and output in outputs
                               and not (side and side.blocks(name, output, pin, seen))]
                for target in targets:
                    if target not in seen and target not in self.value:
                        seen.add(target)
                        stack.append(target)
        return reached


def classify(reached, positions, instances, directions):
    """Split the pins reached from the macros into listed flops, harmless macro inputs and faults."""
    listed = {}
    macro_inputs = Counter()
    faults = []
    for (name, pin, cell), macros in sorted(reached.items()):
        sources = ", ".join(sorted(macros))
        if name == "port":
            faults.append(f"output port {pin} is reached from {sources}")
        elif cell == MACRO and pin not in ("rclk", "wclk"):
            macro_inputs[re.sub(r"\[\d+\]$", "", pin)] += 1
        elif pin == "D" and "SI" in directions[cell] and name in positions:
            listed[name] = sorted({bank_of(macro) for macro in macros}, key=lambda bank: (len(bank), bank))
        elif pin == "D" and "SI" in directions[cell]:
            faults.append(f"scan flop {name} ({cell}) is on no chain, and its D pin is reached from {sources}")
        else:
            faults.append(f"{cell} {name} pin {pin} is reached from {sources}")
    return listed, macro_inputs, faults


def classify_unloaded(reached, unloaded, cells):
    """Pins reached from state that no chain loads: among that state, at macro data inputs, or faults."""
    among = Counter()
    macro_inputs = Counter()
    faults = []
    for (name, pin, cell), sources in sorted(reached.items()):
        names = ", ".join(sorted(sources))
        entry = cells.get(cell, {})
        if name == "port":
            faults.append(f"output port {pin} is reached from non-scan flop {names}")
        elif name in unloaded:
            among[pin] += 1
        elif cell == MACRO and pin not in ("rclk", "wclk"):
            macro_inputs[re.sub(r"\[\d+\]$", "", pin)] += 1
        else:
            if pin in entry.get("clocks", ()) or pin in ("rclk", "wclk"):
                kind = "clock"
            elif pin in entry.get("asynchronous", ()):
                kind = "asynchronous"
            else:
                kind = "data"
            faults.append(f"{kind} pin {pin} of {cell} {name} is reached from non-scan flop {names}")
    return among, macro_inputs, faults


def parse_constant(text):
    match = re.match(r"^([A-Za-z_][\w\[\]]*)=([01])$", text)
    if not match:
        raise argparse.ArgumentTypeError(f"expected PORT=0 or PORT=1, found {text!r}")
    return match.group(1), int(match.group(2))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="views with the cells' functions")
    parser.add_argument("--constant", action="append", type=parse_constant, default=[],
                        help="PORT=VALUE held in capture")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True, help="the mask list")
    parser.add_argument("--order", help="every chain's flops in order, as JSON")
    args = parser.parse_args()

    # A list from an earlier netlist must not outlive a failed run.
    if os.path.exists(args.out):
        os.remove(args.out)

    try:
        directions = read_lef_directions(args.lef)
        sequential = read_lef_sequential(args.lef)
        cells = read_liberty(args.liberty)
        ports, instances, assigns = read_netlist(args.netlist, args.top)
        chains = trace(ports, instances, assigns, directions, args.chains)
        order = chain_order(instances, build_loads(instances, assigns, directions), chains)
        if not any(cell == MACRO for cell, _ in instances.values()):
            raise NetlistError(f"the netlist has no {MACRO}")
        for name, (cell, pins) in instances.items():
            if not pins:
                continue
            if cell not in cells and cell not in sequential:
                raise NetlistError(f"instance {name}: cell {cell} is in no Liberty file")
            if cell in cells and cell not in sequential and not cells[cell]["outputs"]:
                raise NetlistError(f"instance {name}: cell {cell} has no output function in its Liberty view")
        functions = Functions(cells)
        netlist = Netlist(ports, instances, assigns, directions, functions)
        held = netlist.apply(dict(args.constant))

        # Sources
        # Clock gates are left out: their latches take the loaded enable or scan_en.
        macro_reached = {}
        for name, (cell, _) in sorted(instances.items()):
            if cell == MACRO:
                start = [net for _, net, direction in netlist.members(name) if direction == "OUTPUT"]
                for key in netlist.cone(start):
                    macro_reached.setdefault(key, set()).add(name)
        unloaded = sorted(name for name, (cell, _) in instances.items()
                          if cell in cells and cells[cell]["state"] in ("ff", "latch")
                          and "SI" not in directions[cell])
        unloaded_reached = {}
        side = SideCheck(netlist)
        for name in unloaded:
            start = [net for _, net, direction in netlist.members(name) if direction == "OUTPUT"]
            for key in netlist.cone(start, side):
                unloaded_reached.setdefault(key, set()).add(name)

    except NetlistError as error:
        sys.exit(f"mask_list: {error}")

    positions = {flop["instance"]: (chain["chain"], position, chain["length"])
                 for chain in order for position, flop in enumerate(chain["flops"])}
    listed, macro_inputs, faults = classify(macro_reached, positions, instances, directions)
    among, unloaded_macro_inputs, unloaded_faults = classify_unloaded(unloaded_reached, set(unloaded), cells)

    constants = " ".join(f"{port}={bit}" for port, bit in args.constant) or "none"
    print(f"constants: {constants}, {held} nets held")
    print(f"non-scan flops traced: {len(unloaded)}")
    for name in unloaded:
        print(f"  {name} ({instances[name][0]})")
    for pin, count in sorted(among.items()):
        print(f"  reached among them: {count} {pin} pins")
    for pin, count in sorted(unloaded_macro_inputs.items()):
        print(f"  reached from them: {count} macro {pin} pins")
    if side.cleared:
        print(f"  paths closed by related inputs of the cells they pass: {side.cleared}")

    # Faults
    # Any other pin in these cones would take an unknown that the list does
    # not name, so the list is refused rather than written short. An unloaded
    # flop that reaches a scan flop is a fault of the test design, not an entry.
    for fault in faults + unloaded_faults:
        print(f"mask_list: {fault}")
    if unloaded_faults:
        print(f"mask_list: {len(unloaded_faults)} D, clock or asynchronous pins are reached from non-scan flops")
    if faults:
        print(f"mask_list: {len(faults)} pins other than scan flop D pins are reached from the macros")
    if faults or unloaded_faults:
        sys.exit("mask_list: no list is written")
    if not listed:
        sys.exit("mask_list: no scan flop is reached from a macro output")

    rows = sorted((positions[name] + (name, ",".join(banks)) for name, banks in listed.items()))
    source = os.path.relpath(args.netlist)
    if source.startswith(".."):
        source = args.netlist
    with open(args.netlist, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    with open(args.out, "w") as handle:
        handle.write(f"# Capture mask list of {args.top}, generated by checks/mask_list.py from {source}"
                     " (do not edit)\n")
        handle.write(f"# netlist sha256 {digest}, traced with {constants}\n")
        handle.write("# position 0 is the flop next to scan_in. unload_cycle is the number of scan_clk shifts"
                     " after the capture pulse before the flop's bit is on scan_out (length - 1 - position).\n")
        handle.write("# chain position unload_cycle instance bank\n")
        for chain, position, length, name, bank in rows:
            handle.write(f"{chain} {position} {length - 1 - position} {name} {bank}\n")
    if args.order:
        with open(args.order, "w") as handle:
            json.dump({"netlist": args.netlist, "chains": order}, handle, indent=1)

    banks = Counter(bank for *_, bank in rows)
    for bank in sorted(banks, key=lambda bank: (len(bank), bank)):
        print(f"bank {bank:>2}: {banks[bank]:5d} flops")
    on_chains = sorted({row[0] for row in rows})
    print(f"total:   {len(rows):5d} flops, on chains {' '.join(str(chain) for chain in on_chains)}")
    for pin, count in sorted(macro_inputs.items()):
        print(f"also reached: {count} macro {pin} pins, which the capture does not observe")


if __name__ == "__main__":
    main()
