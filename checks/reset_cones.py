#!/usr/bin/env python3
"""Reset cones: every register that an asynchronously asserted reset reaches must be reset by it."""

# A source is a net that can change at any point of a clock cycle because a
# reset asserts: a reset port, or the output of a flop with a live clear or
# preset pin. Its cone is traced forward through combinational cells, with the
# functional constants, to the pins of registers, clock gates and macros. The
# source's asserted value is then applied as a constant, together with every
# flop that it clears or presets on the way (they assert in the same instant),
# and propagated through every cell by its Liberty function.
#
# A register whose next state is then constant is reset by the source. One
# whose next state becomes constant only after the registers before it have
# taken their reset is reset too, some clock edges later, since each reset is
# held for several cycles: the check steps the held reset over at most --edges
# edges. A register that is still not constant would take a mix of old and new
# bits, or go metastable, at a clock edge that the assertion straddles, and
# nothing repairs it: a fault. A clock gate's enable must be constant and open
# at once, an asynchronous pin constant, and a clock pin held where no active
# edge can follow.

import argparse
import re
import sys
from collections import Counter, defaultdict

from mask_list import Functions, Netlist, evaluate, parse_constant, parse_function, read_lef_sequential, \
    read_liberty, variables
from scan_chains import NetlistError, read_lef_directions, read_netlist

LITERAL = re.compile(r"^'1'[bB]([01])$")
BIT = re.compile(r"\[\d+\]")


def register_group(name):
    """A register's name without its bit and the synthesis suffix, for the summary."""
    return BIT.sub("", re.sub(r"\$_\w+$", "", name)).strip()


def constant_of(tree, constants):
    """The value of a function under the given pin constants, or None if it still depends on a free pin."""
    names = sorted(variables(tree))
    free = [name for name in names if name not in constants]
    seen = set()
    for combination in range(1 << len(free)):
        values = dict(constants)
        values.update({name: (combination >> bit) & 1 for bit, name in enumerate(free)})
        seen.add(evaluate(tree, values))
        if len(seen) > 1:
            return None
    return seen.pop()


def sensitive_to(tree, pin, constants):
    """Whether a function can change with pin under the given constants of its other pins."""
    others = dict((name, bit) for name, bit in constants.items() if name != pin)
    low = constant_of(tree, dict(others, **{pin: 0}))
    high = constant_of(tree, dict(others, **{pin: 1}))
    return low is None or high is None or low != high


class Cell:
    """What the check needs of one Liberty cell: its kind and the functions of its state."""

    def __init__(self, name, entry, sequential):
        self.name = name
        self.entry = entry
        self.kind = None
        self.next_state = None
        self.clock = None
        self.asynchronous = {}
        self.outputs = {}
        self.variables = []
        self.enables = []
        self.clocks = set(entry["clocks"]) if entry else set()
        if entry is None:
            raise NetlistError(f"cell {name} is in no Liberty file")
        state = entry["state"]
        if state in ("ff", "latch"):
            register = entry["registers"][0]
            attributes = register["attributes"]
            self.kind = "register"
            self.variables = register["variables"]
            data = attributes.get("next_state" if state == "ff" else "data_in")
            clock = attributes.get("clocked_on" if state == "ff" else "enable")
            if not data or not clock:
                raise NetlistError(f"cell {name}: its {state} group has no {'next_state' if state == 'ff' else 'data_in'}"
                                   " or clock")
            self.next_state = parse_function(data)
            self.clock = parse_function(clock)
            self.clocks |= variables(self.clock)
            for kind in ("clear", "preset"):
                if kind in attributes:
                    self.asynchronous[kind] = parse_function(attributes[kind])
            for output, text in entry["outputs"].items():
                self.outputs[output] = parse_function(text)
            if not self.outputs:
                raise NetlistError(f"cell {name} has no output function in its Liberty view")
        elif state == "gate":
            self.kind = "gate"
            self.enables = sorted(pin for pin, attributes in entry["pins"].items()
                                  if attributes.get("clock_gate_enable_pin") == "true"
                                  or attributes.get("clock_gate_test_pin") == "true")
            if not any(entry["pins"][pin].get("clock_gate_enable_pin") == "true" for pin in self.enables):
                raise NetlistError(f"clock gate {name} has no enable pin in its Liberty view")
            self.clocks |= {pin for pin, attributes in entry["pins"].items()
                            if attributes.get("clock_gate_clock_pin") == "true"}
        elif state == "table":
            raise NetlistError(f"cell {name} holds state by a table that the check cannot read")
        elif entry["outputs"]:
            self.kind = "combinational"
            for output, text in entry["outputs"].items():
                parse_function(text)
        elif name in sequential:
            self.kind = "macro"
        else:
            raise NetlistError(f"cell {name} has no output function in its Liberty view")

    def asserted(self, kind):
        """The value of each output while the clear or preset holds the state."""
        first = 0 if kind == "clear" else 1
        state = {self.variables[0]: first}
        if len(self.variables) > 1:
            state[self.variables[1]] = 1 - first
        values = {}
        for output, tree in self.outputs.items():
            bit = constant_of(tree, state)
            if bit is None:
                raise NetlistError(f"cell {self.name}: output {output} is not set by its {kind}")
            values[output] = bit
        return values


class Check:
    def __init__(self, netlist, kinds):
        self.netlist = netlist
        self.kinds = kinds
        self.base = dict(netlist.value)

    def pin_constants(self, name, values):
        saved = self.netlist.value
        self.netlist.value = values
        try:
            return self.netlist.constants_of(name)
        finally:
            self.netlist.value = saved

    def propagate(self, values, seeds, why):
        """Fix the seed nets and carry the constants through every combinational cell."""
        netlist = self.netlist
        work = []

        def fix(net, bit, reason):
            if net in values:
                if values[net] != bit:
                    raise NetlistError(f"net {net} is held at both 0 and 1 while {why} ({reason})")
                return
            values[net] = bit
            work.append(net)

        for net, bit in seeds.items():
            fix(net, bit, "asserted")
        while work:
            net = work.pop()
            for name, pin in netlist.loads.get(net, []):
                if name == "assign":
                    fix(pin, values[net], f"assign from {net}")
                    continue
                cell = netlist.instances[name][0]
                if self.kinds[cell].kind != "combinational":
                    continue
                outputs = netlist.output_nets(name)
                for output, (bit, _) in netlist.functions.analyse(cell, self.pin_constants(name, values)).items():
                    if bit is not None and output in outputs:
                        fix(outputs[output], bit, f"output {output} of {name}")

    def live(self, name):
        """The clears and presets of a flop that the functional constants leave free."""
        kind = self.kinds[self.netlist.instances[name][0]]
        constants = self.pin_constants(name, self.base)
        return [which for which, tree in sorted(kind.asynchronous.items()) if constant_of(tree, constants) != 0]

    def assert_source(self, seeds, why, flops):
        """Constants while a source is asserted, with every flop that it clears or presets on the way."""
        values = dict(self.base)
        self.propagate(values, seeds, why)
        held = {}
        changed = True
        while changed:
            changed = False
            for name, which in flops:
                if name in held:
                    continue
                kind = self.kinds[self.netlist.instances[name][0]]
                if constant_of(kind.asynchronous[which], self.pin_constants(name, values)) == 1:
                    held[name] = which
                    outputs = self.netlist.output_nets(name)
                    self.propagate(values, {outputs[output]: bit for output, bit in kind.asserted(which).items()
                                            if output in outputs}, why)
                    changed = True
        return values, held

    def step(self, values, held, edges):
        """Registers that take a constant state while the source stays asserted, by the edge that fixes each."""
        netlist = self.netlist
        settled = {name: 0 for name in held}
        fresh = set(values) - set(self.base)
        for edge in range(1, edges + 1):
            candidates = set()
            for net in fresh:
                for name, pin in netlist.loads.get(net, []):
                    if name != "assign" and name not in settled and \
                            self.kinds[netlist.instances[name][0]].kind == "register":
                        candidates.add(name)
            seeds = {}
            for name in sorted(candidates):
                kind = self.kinds[netlist.instances[name][0]]
                bit = constant_of(kind.next_state, self.pin_constants(name, values))
                if bit is None:
                    continue
                settled[name] = edge
                state = {kind.variables[0]: bit}
                if len(kind.variables) > 1:
                    state[kind.variables[1]] = 1 - bit
                outputs = netlist.output_nets(name)
                for output, tree in kind.outputs.items():
                    value = constant_of(tree, state)
                    if value is not None and output in outputs and not LITERAL.match(outputs[output]):
                        seeds[outputs[output]] = value
            if not seeds:
                break
            before = set(values)
            self.propagate(values, seeds, f"the reset is held over {edge} edges")
            fresh = set(values) - before
        return settled


def trigger(check, name, which):
    """The pin nets that assert a flop's clear or preset, at the values that assert it."""
    netlist = check.netlist
    kind = check.kinds[netlist.instances[name][0]]
    tree = kind.asynchronous[which]
    constants = check.pin_constants(name, check.base)
    free = sorted(variables(tree) - set(constants))
    nets = {pin: net for pin, net, direction in netlist.members(name)}
    for combination in range(1 << len(free)):
        values = {pin: (combination >> bit) & 1 for bit, pin in enumerate(free)}
        if evaluate(tree, dict(constants, **values)) == 1:
            return {nets[pin]: bit for pin, bit in values.items() if not LITERAL.match(nets[pin])}
    raise NetlistError(f"flop {name}: its {which} is never asserted")


def judge(check, source, first, values, held, settled, reached):
    """Sort the pins reached from a source into reset ones, ignored ones and faults."""
    counts = Counter()
    edges = Counter()
    faults = []
    for name, pin, cell in sorted(reached):
        if name == "port":
            counts["output ports"] += 1
            continue
        kind = check.kinds[cell]
        now = check.pin_constants(name, first)
        later = check.pin_constants(name, values)
        base = check.pin_constants(name, check.base)
        why = None
        if kind.kind == "register":
            if pin in kind.clocks:
                category = "clock"
                ok = name in held or constant_of(kind.clock, now) == 0
                why = "can give an active clock edge"
            elif any(pin in variables(tree) for tree in kind.asynchronous.values()):
                category = "asynchronous"
                ok = name in held or pin in now
            elif pin in variables(kind.next_state) and sensitive_to(kind.next_state, pin, base):
                category = "data"
                ok = name in settled
                if ok:
                    edges[settled[name]] += 1
            else:
                # The scan input of a scan flop: its function selects D while scan_en is 0.
                counts["unused in functional mode"] += 1
                continue
        elif kind.kind == "gate":
            if pin in kind.enables:
                category = "gate enable"
                ok = any(now.get(enable) == 1 for enable in kind.enables)
                if not ok and all(now.get(enable) == 0 for enable in kind.enables):
                    why = "holds the gate closed, so the registers behind it never see the reset"
            elif pin in kind.clocks:
                category = "clock"
                ok = now.get(pin) == 0
                why = "can give an active clock edge"
            else:
                raise NetlistError(f"clock gate {name}: pin {pin} is neither its clock nor an enable")
        elif pin in kind.clocks:
            category = "macro clock"
            ok = now.get(pin) == 0
            why = "can give an active clock edge"
        else:
            category = "macro input"
            ok = pin in later
        counts[category] += 1
        if ok:
            counts["reset"] += 1
        else:
            faults.append((source, name, cell, pin, category, why))
    return counts, edges, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="views with the cells' functions")
    parser.add_argument("--constant", action="append", type=parse_constant, default=[],
                        help="PORT=VALUE held in functional mode")
    parser.add_argument("--reset", action="append", type=parse_constant, default=[],
                        help="reset port and its asserted value, PORT=0 for an active-low reset")
    parser.add_argument("--edges", type=int, default=4,
                        help="clock edges over which a held reset may settle a register (default 4, the shortest"
                             " minimum reset length: presetn's 4 pclk cycles)")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        sequential = read_lef_sequential(args.lef)
        cells = read_liberty(args.liberty)
        ports, instances, assigns = read_netlist(args.netlist, args.top)
        kinds = {}
        for name, (cell, pins) in sorted(instances.items()):
            if not pins or cell in kinds:
                continue
            if cell not in directions:
                raise NetlistError(f"instance {name}: cell {cell} is in no LEF file")
            try:
                kinds[cell] = Cell(cell, cells.get(cell), sequential)
            except NetlistError as error:
                raise NetlistError(f"instance {name}: {error}")
        instances = {name: entry for name, entry in instances.items() if entry[1]}
        netlist = Netlist(ports, instances, assigns, directions, Functions(cells))
        netlist.apply(dict(args.constant))
        check = Check(netlist, kinds)

        # Sources
        for port, bit in args.reset:
            if port not in netlist.inputs:
                raise NetlistError(f"the top has no input port {port} to take as a reset")
        flops = []
        held_inactive = []
        for name, (cell, _) in sorted(instances.items()):
            if kinds[cell].kind == "register" and kinds[cell].asynchronous:
                live = check.live(name)
                flops.extend((name, which) for which in live)
                if not live:
                    held_inactive.append(name)
        sources = []
        for port, bit in args.reset:
            if port in check.base:
                raise NetlistError(f"reset port {port} is held by the constants")
            sources.append((f"port {port}", None, {port: bit}, [port]))
        for name, which in flops:
            outputs = sorted(net for net in netlist.output_nets(name).values() if not LITERAL.match(net))
            sources.append((f"flop {name} ({which})", name, trigger(check, name, which), outputs))
        if not sources:
            raise NetlistError("no source: no reset port is given and no flop has a live clear or preset"
                               f" ({len(held_inactive)} flops have asynchronous pins that the constants hold)")

        constants = " ".join(f"{port}={bit}" for port, bit in args.constant) or "none"
        print(f"constants: {constants}, {len(check.base)} nets held")
        print(f"sources: {len(args.reset)} reset ports and {len(flops)} clears or presets of"
              f" {len({name for name, _ in flops})} flops")
        for name in held_inactive:
            print(f"  flop {name} has asynchronous pins that the constants hold inactive: no source")

        faults = []
        for label, flop, seeds, start in sources:
            first, held = check.assert_source(seeds, f"{label} is asserted", flops)
            values = dict(first)
            settled = check.step(values, held, args.edges)
            reached = netlist.cone(start)
            counts, edges, found = judge(check, label, first, values, held, settled, reached)
            faults.extend(found)
            kinds_reached = ", ".join(f"{counts[key]} {key}" for key in
                                      ("data", "gate enable", "asynchronous", "clock", "macro input", "macro clock",
                                       "output ports", "unused in functional mode") if counts[key])
            pins = sum(counts[key] for key in ("data", "gate enable", "asynchronous", "clock", "macro input",
                                                "macro clock"))
            verdict = "all reset" if not found else f"{len(found)} not reset"
            print(f"source {label}: {pins} pins reached ({kinds_reached or 'none'}), {verdict}")
            if edges:
                held_pins = [f"{edges[0]} held by their own clear or preset"] if edges[0] else []
                print("  data pins: " + ", ".join(held_pins + [f"{count} reset at edge {edge}"
                                                            for edge, count in sorted(edges.items()) if edge]))
            others = sorted(name for name in held if name != flop)
            if others:
                print(f"  asserts with it: {', '.join(others)}")
    except NetlistError as error:
        print(f"reset_cones: {error}")
        print("RESET CONES FAIL")
        sys.exit(1)

    # Faults
    for source, name, cell, pin, category, why in faults:
        if why:
            print(f"reset_cones: {category} pin {pin} of {cell} {name} is reached from {source}, which {why}")
        else:
            print(f"reset_cones: {category} pin {pin} of {cell} {name} is reached from {source},"
                  f" which does not reset it within {args.edges} edges")
    if faults:
        groups = defaultdict(lambda: defaultdict(set))
        for source, name, cell, pin, category, why in faults:
            groups[source][register_group(name)].add((name, pin))
        print("faults by source and register:")
        for source in groups:
            for group, members in sorted(groups[source].items()):
                print(f"  {source}: {group}: {len(members)} pins")
        pins = {(name, pin) for _, name, _, pin, *_ in faults}
        registers = {name for name, _ in pins}
        print(f"RESET CONES FAIL: {len(pins)} pins of {len(registers)} registers ({len(faults)} with their sources)"
              " are reached from an asynchronously asserted reset that does not reset them")
        sys.exit(1)
    print("RESET CONES PASS")


if __name__ == "__main__":
    main()
