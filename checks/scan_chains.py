#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in[i] to scan_out[i]."""

import argparse
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")


class NetlistError(Exception):
    pass


def read_lef_directions(paths):
    directions = {}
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
                    directions[master] = {}
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = pin = None
    if not directions:
        raise NetlistError("the LEF files hold no cells")
    return directions


TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        if self.index >= len(self.tokens):
            raise NetlistError(f"{self.path}: ends inside a statement")
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise NetlistError(f"{self.path}:{token[2]}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def done(self):
        return self.index >= len(self.tokens)

    def net(self):
        """One bit: a name, a name with an index, or a constant."""
        kind, value, line = self.take()
        if kind == "number":
            return "'" + value
        if kind != "name":
            raise NetlistError(f"{self.path}:{line}: expected a net, found {value!r}")
        if self.peek()[1] == "[":
            self.take("[")
            index = self.take()
            if index[0] != "number":
                raise NetlistError(f"{self.path}:{line}: expected an index after {value}")
            self.take("]")
            return f"{value}[{index[1]}]"
        return value

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = [self.net()]
            while self.peek()[1] == ",":
                self.take(",")
                bits.append(self.net())
            self.take("}")
            return bits
        if self.peek()[1] == ")":
            return []
        return [self.net()]


def read_netlist(path, top):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read the netlist: {error}")
    parser = Parser(tokenize(text, path), path)
    ports = {}
    instances = {}
    assigns = []
    found = False
    while not parser.done():
        kind, value, line = parser.take()
        if value != "module":
            raise NetlistError(f"{path}:{line}: expected a module, found {value!r}")
        name = parser.take()[1]
        inside = name == top
        found = found or inside
        parser.take("(")
        while parser.peek()[1] != ")":
            parser.take()
        parser.take(")")
        parser.take(";")
        while parser.peek()[1] != "endmodule":
            kind, word, line = parser.take()
            if word in ("input", "output", "inout", "wire"):
                width = None
                if parser.peek()[1] == "[":
                    parser.take("[")
                    high = int(parser.take()[1])
                    parser.take(":")
                    low = int(parser.take()[1])
                    parser.take("]")
                    width = (high, low)
                names = [parser.take()[1]]
                while parser.peek()[1] == ",":
                    parser.take(",")
                    names.append(parser.take()[1])
                parser.take(";")
                if inside and word != "wire":
                    for port in names:
                        ports[port] = (word, width)
            elif word == "assign":
                target = parser.net()
                parser.take("=")
                source = parser.net()
                parser.take(";")
                if inside:
                    assigns.append((target, source))
            elif kind == "name":
                instance = parser.take()
                if instance[0] != "name":
                    raise NetlistError(f"{path}:{line}: cannot read the statement at {word!r}")
                parser.take("(")
                pins = {}
                while parser.peek()[1] != ")":
                    parser.take(".")
                    pin = parser.take()[1]
                    parser.take("(")
                    pins[pin] = parser.expression()
                    parser.take(")")
                    if parser.peek()[1] == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                if inside:
                    instances[instance[1]] = (word, pins)
            else:
                raise NetlistError(f"{path}:{line}: cannot read the statement at {word!r}")
        parser.take("endmodule")
    if not found:
        raise NetlistError(f"{path}: no module {top}")
    return ports, instances, assigns


def port_bits(ports, name):
    direction, width = ports[name]
    if width is None:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def build_loads(instances, assigns, directions):
    loads = {}
    for name, (cell, pins) in instances.items():
        if cell not in directions:
            raise NetlistError(f"instance {name}: cell {cell} is in no LEF file")
        for pin, bits in pins.items():
            if len(bits) == 1 and pin in directions[cell]:
                members = [(pin, bits[0])]
            else:
                members = [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]
            for member, bit in members:
                direction = directions[cell].get(member)
                if direction is None:
                    raise NetlistError(f"instance {name}: cell {cell} has no pin {member}")
                if direction == "INPUT":
                    loads.setdefault(bit, []).append((name, member))
    for target, source in assigns:
        loads.setdefault(source, []).append(("assign", target))
    return loads


def next_stage(net, loads, instances, scan_out):
    """Every scan input or the scan output reached from net through buffers and inverters."""
    reached = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inversions = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            reached.append(("port", scan_out, inversions))
        for name, pin in loads.get(current, []):
            if name == "assign":
                stack.append((pin, inversions))
                continue
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell) and pin == "SI":
                reached.append(("flop", name, inversions))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((pins["Y"][0], inversions))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((pins["Y"][0], inversions + 1))
    return reached


def trace(ports, instances, assigns, directions, chains):
    loads = build_loads(instances, assigns, directions)
    for name in ("scan_in", "scan_out"):
        if name not in ports:
            raise NetlistError(f"the top has no port {name}")
    results = []
    chained = set()
    for chain in range(chains):
        scan_in = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        if scan_in not in port_bits(ports, "scan_in") or scan_out not in port_bits(ports, "scan_out"):
            raise NetlistError(f"chain {chain}: the top has no {scan_in} or {scan_out}")
        net = scan_in
        length = 0
        inversions = 0
        first = last = None
        while True:
            reached = next_stage(net, loads, instances, scan_out)
            if len(reached) != 1:
                where = f"after {last}" if last else f"from {scan_in}"
                found = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
                raise NetlistError(f"chain {chain}: {where} the chain reaches {found}, not one next stage")
            kind, name, path_inversions = reached[0]
            inversions += path_inversions
            if kind == "port":
                break
            if name in chained:
                raise NetlistError(f"chain {chain}: {name} is reached twice")
            chained.add(name)
            length += 1
            inversions += 1
            first = first or name
            last = name
            net = instances[name][1]["QN"][0]
        if length == 0:
            raise NetlistError(f"chain {chain}: {scan_in} reaches {scan_out} with no flop")
        results.append({"chain": chain, "length": length, "inversions": inversions,
                        "inverts": inversions % 2, "first": first, "last": last})
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--json", required=True, help="chains as JSON")
    parser.add_argument("--plusargs", help="chains as simulator plusargs")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        ports, instances, assigns = read_netlist(args.netlist, args.top)
        results = trace(ports, instances, assigns, directions, args.chains)
    except NetlistError as error:
        sys.exit(f"scan_chains: {error}")

    with open(args.json, "w") as handle:
        json.dump(results, handle, indent=1)
    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+chains={args.chains}\n")
            for result in results:
                handle.write(f"+chain{result['chain']}_length={result['length']}"
                             f" +chain{result['chain']}_inverts={result['inverts']}\n")
    for result in results:
        print(f"chain {result['chain']:2d}: {result['length']:5d} flops, {result['inversions']:5d} inversions,"
              f" {'inverting' if result['inverts'] else 'not inverting'}")


if __name__ == "__main__":
    main()
