#!/usr/bin/env python3
"""Capture mask list: the scan flops that take macro read data in the capture cycle."""

import argparse
import json
import os
import re
import sys
from collections import Counter

from scan_chains import NetlistError, build_loads, next_stage, port_bits, read_lef_directions, read_netlist, trace

MACRO = "fakeregfile_128x64"
BANK = re.compile(r"g_bank\[(\d+)\]")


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


def bank_of(macro):
    match = BANK.search(macro)
    return match.group(1) if match else macro


def macro_cones(instances, assigns, directions, sequential, outputs):
    """Sequential pins and output ports reached from each macro's outputs through combinational cells."""
    loads = build_loads(instances, assigns, directions)
    reached = {}
    for macro, (cell, pins) in sorted(instances.items()):
        if cell != MACRO:
            continue
        start = [bit for _, bit, direction in pin_members(cell, pins, directions) if direction == "OUTPUT"]
        seen = set(start)
        stack = list(start)
        while stack:
            net = stack.pop()
            if net in outputs:
                reached.setdefault(("port", net, net), set()).add(macro)
            for name, pin in loads.get(net, []):
                if name == "assign":
                    targets = [pin]
                elif instances[name][0] in sequential:
                    reached.setdefault((name, pin, instances[name][0]), set()).add(macro)
                    continue
                else:
                    load_cell, load_pins = instances[name]
                    targets = [bit for _, bit, direction in pin_members(load_cell, load_pins, directions)
                               if direction == "OUTPUT"]
                for target in targets:
                    if target not in seen:
                        seen.add(target)
                        stack.append(target)
    return reached


def classify(reached, positions, instances, directions):
    """Split the reached pins into listed flops, harmless macro inputs and faults."""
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lef", action="append", required=True)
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
        ports, instances, assigns = read_netlist(args.netlist, args.top)
        chains = trace(ports, instances, assigns, directions, args.chains)
        order = chain_order(instances, build_loads(instances, assigns, directions), chains)
        if not any(cell == MACRO for cell, _ in instances.values()):
            raise NetlistError(f"the netlist has no {MACRO}")
        outputs = {bit for name, (direction, _) in ports.items() if direction == "output"
                   for bit in port_bits(ports, name)}
        reached = macro_cones(instances, assigns, directions, sequential, outputs)
    except NetlistError as error:
        sys.exit(f"mask_list: {error}")

    positions = {flop["instance"]: (chain["chain"], position, chain["length"])
                 for chain in order for position, flop in enumerate(chain["flops"])}
    listed, macro_inputs, faults = classify(reached, positions, instances, directions)

    # Faults
    # Any other sequential pin in a macro's cone would take an unknown that the
    # list does not name, so the list is refused rather than written short.
    if faults:
        for fault in faults:
            print(f"mask_list: {fault}")
        sys.exit(f"mask_list: {len(faults)} pins other than scan flop D pins are reached from the macros,"
                 " so no list is written")
    if not listed:
        sys.exit("mask_list: no scan flop is reached from a macro output")

    rows = sorted((positions[name] + (name, ",".join(banks)) for name, banks in listed.items()))
    source = os.path.relpath(args.netlist)
    if source.startswith(".."):
        source = args.netlist
    with open(args.out, "w") as handle:
        handle.write(f"# Capture mask list of {args.top}, generated by checks/mask_list.py from {source}"
                     " (do not edit)\n")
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
