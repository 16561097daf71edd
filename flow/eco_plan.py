#!/usr/bin/env python3
"""Functional ECO plan: the fan-in cones of the patch's registers, as edits on the released layout."""

import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "checks"))

from scan_chains import NetlistError, build_loads, next_stage, read_lef_directions, read_netlist, trace  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|fakeregfile|DHL|DLL|ASYNC)")
FLOP = re.compile(r"^DFFHQNx(\d+)_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)")
PREFIX = "eco_"


class Design:
    """A flat netlist with its drivers and loads, one bit a net."""

    def __init__(self, path, top, directions):
        self.ports, self.instances, self.assigns = read_netlist(path, top)
        self.directions = directions
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in list(self.instances.items()):
            if cell not in directions:
                raise NetlistError(f"{path}: instance {name}: cell {cell} is in no LEF file")
            flat = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and pin in directions[cell]:
                    flat[pin] = bits
                else:
                    for index, bit in enumerate(bits):
                        flat[f"{pin}[{len(bits) - 1 - index}]"] = [bit]
            self.instances[name] = (cell, flat)
            for pin, bits in flat.items():
                direction = directions[cell].get(pin)
                if direction is None:
                    raise NetlistError(f"{path}: instance {name}: cell {cell} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[bits[0]] = (name, pin)
                else:
                    self.loads.setdefault(bits[0], []).append((name, pin))
        self.port_direction = {}
        for port, (direction, width) in self.ports.items():
            bits = [port] if width is None else [f"{port}[{b}]" for b in range(min(width), max(width) + 1)]
            for bit in bits:
                self.port_direction[bit] = direction
        if self.assigns:
            raise NetlistError(f"{path}: {len(self.assigns)} assign statements, which the plan does not follow")

    def cell(self, name):
        return self.instances[name][0]

    def pins(self, name):
        return self.instances[name][1]

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.cell(name)))

    def endpoints(self):
        """Input pins of registers, clock gates and macros, as (instance, pin)."""
        for name, (cell, pins) in self.instances.items():
            if not SEQUENTIAL.match(cell):
                continue
            for pin in pins:
                if self.directions[cell][pin] == "INPUT":
                    yield name, pin


def cone(design, nets):
    """Combinational cells behind the nets, down to registers, clock gates, macros and ports."""
    cells = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net.startswith("'"):
            continue
        seen.add(net)
        if net not in design.driver:
            continue
        name, _ = design.driver[net]
        if design.is_sequential(name) or name in cells:
            continue
        cells.add(name)
        cell = design.cell(name)
        for pin, bits in design.pins(name).items():
            if design.directions[cell][pin] == "INPUT":
                stack.append(bits[0])
    return cells


def tcl_name(name):
    return "{" + name + "}"


def instance_name(name):
    """The database keeps the brackets of instance names escaped."""
    return tcl_name(name.replace("[", "\\[").replace("]", "\\]"))


def net_name(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--expect", required=True, help="patterns of the registers that the patch may change")
    parser.add_argument("--tcl", required=True, help="odb edits to write")
    parser.add_argument("--json", required=True, help="summary to write")
    args = parser.parse_args()

    try:
        directions = read_lef_directions(args.lef)
        released = Design(args.released, args.top, directions)
        patched = Design(args.patched, args.top, directions)
        layout = Design(args.layout, args.top, directions)
        chains = trace(layout.ports, layout.instances, layout.assigns, directions, 16)
    except NetlistError as error:
        sys.exit(f"eco_plan: {error}")

    expected = [line.split("#")[0].strip() for line in open(args.expect)]
    expected = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in expected if p]

    # Endpoints of the listed registers, and of new ones
    # Synthesis restructures the whole netlist when any part changes, so cones
    # cannot be compared gate by gate. The patch's registers are listed by name,
    # and the sign-off equivalence check proves every other register unchanged.
    changed = []
    added_registers = []
    listed = set()
    for name, pin in patched.endpoints():
        if pin != "D":
            continue
        is_listed = any(p.match(name) for p in expected)
        if name not in released.instances:
            if not is_listed:
                sys.exit(f"eco_plan: new register {name} is not in {args.expect}")
            if name not in added_registers:
                added_registers.append(name)
        elif not is_listed:
            continue
        listed.add(name)
        changed.append((name, pin))
    for pattern in expected:
        if not any(pattern.match(name) for name in listed):
            sys.exit(f"eco_plan: {pattern.pattern} in {args.expect} matches no register of the patched netlist")
    removed_registers = [name for name in released.instances
                         if released.is_sequential(name) and name not in patched.instances]
    if removed_registers:
        sys.exit("eco_plan: the patch removes registers: " + ", ".join(removed_registers[:20]))

    for name in added_registers:
        if not FLOP.match(patched.cell(name)):
            sys.exit(f"eco_plan: new register {name} is a {patched.cell(name)}, not a flop the layout can swap")
        if name in layout.instances:
            sys.exit(f"eco_plan: new register {name} is already in the layout")

    # Cones to copy
    endpoint_nets = [patched.pins(name)[pin][0] for name, pin in changed]
    cells = sorted(cone(patched, endpoint_nets))

    # Boundary nets of the layout
    def layout_net(net):
        if net in patched.driver:
            name, pin = patched.driver[net]
            if name in added_registers:
                return ("new", net_name(f"{PREFIX}net_{name}_{pin}"))
            if name not in layout.instances:
                sys.exit(f"eco_plan: driver {name} of a cone input is not in the layout")
            layout_pins = layout.pins(name)
            if pin not in layout_pins:
                sys.exit(f"eco_plan: {name}.{pin} is unconnected in the layout")
            return ("old", layout_pins[pin][0])
        if patched.port_direction.get(net) == "input":
            # Each input has a buffer of its own at its pin, whose output takes the loads.
            loads = layout.loads.get(net, [])
            if len(loads) == 1 and BUFFER.match(layout.cell(loads[0][0])):
                buffer = loads[0][0]
                return ("old", layout.pins(buffer)["Y"][0])
            return ("old", net)
        sys.exit(f"eco_plan: cone input {net} has no driver")

    net_names = {}

    def net_for(net):
        if net in net_names:
            return net_names[net]
        if net in patched.driver and patched.driver[net][0] in cells:
            net_names[net] = ("new", f"{PREFIX}net_{len(net_names)}")
        else:
            net_names[net] = layout_net(net)
        return net_names[net]

    lines = ["# Generated by flow/eco_plan.py from the released and patched netlists. Do not edit.", ""]
    new_nets = set()

    def net_ref(net):
        kind, name = net_for(net)
        if kind == "new":
            if name not in new_nets:
                new_nets.add(name)
                lines.append(f"eco_net {tcl_name(name)}")
            return f"[eco_net_of {tcl_name(name)}]"
        return f"[eco_old_net {tcl_name(name)}]"

    # New registers as scan flops, their outputs first so that cones can use them
    for name in added_registers:
        size, vt = FLOP.match(patched.cell(name)).groups()
        qn = net_name(f"{PREFIX}net_{name}_QN")
        new_nets.add(qn)
        lines.append(f"eco_net {tcl_name(qn)}")
        lines.append(f"eco_flop {instance_name(name)} SDFHx{size}_ASAP7_75t_{vt} [eco_net_of {tcl_name(qn)}]")
        net_names[patched.pins(name)["QN"][0]] = ("new", qn)

    # Copied cells
    cell_names = {}
    for index, name in enumerate(cells):
        cell_names[name] = f"{PREFIX}{index}"
        connections = []
        for pin, bits in sorted(patched.pins(name).items()):
            connections.append(f"{pin} {net_ref(bits[0])}")
        lines.append(f"eco_cell {cell_names[name]} {patched.cell(name)} [list {' '.join(connections)}]")

    # Endpoints onto their new cones
    for name, pin in changed:
        lines.append(f"eco_endpoint {instance_name(name)} {pin} {net_ref(patched.pins(name)[pin][0])}")

    # Clock roots of the new registers: the last cell ahead of them that is no buffer
    clocks = {}
    for name in added_registers:
        net = patched.pins(name)["CLK"][0]
        while net in patched.driver and BUFFER.match(patched.cell(patched.driver[net][0])):
            driver = patched.driver[net][0]
            net = patched.pins(driver)["A"][0]
        if net in patched.driver:
            root = patched.driver[net]
            if root[0] not in layout.instances:
                sys.exit(f"eco_plan: clock root {root[0]} of {name} is not in the layout")
            clocks[name] = {"instance": root[0], "pin": root[1], "net": layout.pins(root[0])[root[1]][0]}
        else:
            clocks[name] = {"port": net}
        if "net" not in clocks[name]:
            sys.exit(f"eco_plan: {name} is clocked straight from port {clocks[name]['port']}")
        lines.append(f"eco_clock {instance_name(name)} {tcl_name(clocks[name]['net'])}")

    # Chain of every scan flop of the layout
    loads = build_loads(layout.instances, layout.assigns, directions)
    chain_of = {}
    for chain in chains:
        net = f"scan_in[{chain['chain']}]"
        while True:
            reached = next_stage(net, loads, layout.instances, f"scan_out[{chain['chain']}]")
            kind, name, _ = reached[0]
            if kind == "port":
                break
            chain_of[name] = chain["chain"]
            net = layout.pins(name)["QN"][0]

    lines.append("")
    for chain in chains:
        lines.append(f"eco_chain_length {chain['chain']} {chain['length']}")
    for name, chain in chain_of.items():
        lines.append(f"eco_chain {instance_name(name)} {chain}")
    Path(args.tcl).write_text("\n".join(lines) + "\n")

    summary = {
        "changed_endpoints": [f"{name}/{pin}" for name, pin in changed],
        "changed_registers": sorted({name for name, _ in changed} - set(added_registers)),
        "added_registers": added_registers,
        "copied_cells": len(cells),
        "copied_cell_types": {},
        "clock_roots": clocks,
        "chains": [{"chain": c["chain"], "length": c["length"]} for c in chains],
    }
    for name in cells:
        cell = patched.cell(name)
        summary["copied_cell_types"][cell] = summary["copied_cell_types"].get(cell, 0) + 1
    Path(args.json).write_text(json.dumps(summary, indent=1) + "\n")
    print(f"eco_plan: {len(changed)} endpoints changed, {len(added_registers)} new registers, "
          f"{len(summary['changed_registers'])} registers with new cones, {len(cells)} cells copied")


if __name__ == "__main__":
    main()
