#!/usr/bin/env python3
"""Load patterns for the capture simulation: seeded random ones and one that opens every bank's X paths."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

# Input word of capture_tb, high bit first
INPUTS = (("smp_data", 128), ("pwdata", 32), ("paddr", 16), ("smp_valid", 1), ("edg_ready", 1), ("psel", 1),
          ("penable", 1), ("pwrite", 1))
INPUT_DIGITS = 46

# Bank registers for the X pattern, as values after the load. forward_data
# takes the read data with rmw_valid set and rmw_forward clear, and rd_data on
# a bin read (read_source 0) that is neither cleared nor forwarded.
AFTER_LOAD = {"rmw_valid": 1, "rmw_forward": 0, "read_stage": 1, "read_source[0]": 0, "read_source[1]": 0,
              "read_cleared": 0, "read_forward": 0}

# The macro model's output after an edge without a read is unknown, and the
# data read at the last shift edge is what the capture edge takes. A word
# written with known data during the load could otherwise be read back as
# known, so the read enable is held low at that edge by the state one shift
# before the end: clearing set, or else, where the chain order ties clearing's
# bit to a register of the X conditions, an empty queue with no read pending.
BEFORE_LAST_SHIFT = ({"clearing": 1}, {"read_pending": 0, "queue_level[0]": 0})

BANK_FLOP = re.compile(r"^g_bank\[(\d+)\]\.u_bank\.(.+)\$[^$]*$")


class PatternError(Exception):
    pass


def read_order(path):
    try:
        with open(path) as handle:
            order = json.load(handle)
        chains = order["chains"]
        return {chain["chain"]: chain["flops"] for chain in chains}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise PatternError(f"cannot read the chain order {path}: {error}")


def bank_registers(chains):
    """(chain, position, SI inversion) of every bank register, by bank and name."""
    banks = {}
    for chain, flops in chains.items():
        for position, flop in enumerate(flops):
            match = BANK_FLOP.match(flop["instance"])
            if match:
                banks.setdefault(int(match.group(1)), {})[match.group(2)] = (chain, position, flop["si_inverted"])
    if not banks:
        raise PatternError("no flop of a histogram bank is on the chains")
    return banks


def x_constraints(chains, shifts):
    """Load bits, by chain and shift cycle, that set the X conditions in every bank, and the idle
    condition that each bank takes one shift before the end."""
    banks = sorted(bank_registers(chains).items())
    bits = {}

    def wanted(bank, registers, name, value, shifts_left):
        if name not in registers:
            return None, f"bank {bank}: no flop {name} on the chains"
        chain, position, inverted = registers[name]
        cycle = shifts - 1 - shifts_left - position
        if cycle < 0:
            return None, f"bank {bank}: {name} at chain {chain} position {position} cannot be set {shifts_left} shifts before the end"
        return (chain, cycle, value ^ inverted), None

    for bank, registers in banks:
        for name, value in AFTER_LOAD.items():
            want, problem = wanted(bank, registers, name, value, 0)
            if problem:
                raise PatternError(problem)
            chain, cycle, bit = want
            if bits.get((chain, cycle), bit) != bit:
                raise PatternError(f"bank {bank}: {name} needs load bit {cycle} of chain {chain}, which another"
                                   " register already sets")
            bits[(chain, cycle)] = bit

    idle = {}
    for bank, registers in banks:
        problems = []
        for option in BEFORE_LAST_SHIFT:
            chosen = {}
            for name, value in option.items():
                want, problem = wanted(bank, registers, name, value, 1)
                if not problem:
                    chain, cycle, bit = want
                    if bits.get((chain, cycle), bit) != bit or chosen.get((chain, cycle), bit) != bit:
                        problem = (f"bank {bank}: {name} needs load bit {cycle} of chain {chain}, which another"
                                   " register already sets")
                if problem:
                    problems.append(problem)
                    break
                chosen[(chain, cycle)] = bit
            else:
                bits.update(chosen)
                idle[bank] = option
                break
        else:
            raise PatternError("; ".join(problems))
    return bits, idle


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--order", required=True, help="chain order from mask_list.py")
    parser.add_argument("--random", type=int, default=4, help="number of random patterns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="folder for the load, input and pattern files")
    args = parser.parse_args()

    try:
        chains = read_order(args.order)
        if sorted(chains) != list(range(len(chains))):
            raise PatternError(f"the chains in {args.order} are not numbered 0 to {len(chains) - 1}")
        shifts = max(len(flops) for flops in chains.values())
        fixed, idle = x_constraints(chains, shifts)
    except PatternError as error:
        sys.exit(f"capture_patterns: {error}")

    generator = random.Random(args.seed)
    names = [f"random{index + 1}" for index in range(args.random)] + ["banks"]
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "loads.hex", "w") as loads, open(out / "inputs.hex", "w") as inputs:
        for name in names:
            for cycle in range(shifts):
                word = 0
                for chain in chains:
                    bit = generator.getrandbits(1)
                    if name == "banks":
                        bit = fixed.get((chain, cycle), bit)
                    word |= bit << chain
                loads.write(f"{word:04x}\n")
            width = sum(bits for _, bits in INPUTS)
            inputs.write(f"{generator.getrandbits(width):0{INPUT_DIGITS}x}\n")

    with open(out / "patterns.json", "w") as handle:
        json.dump({"seed": args.seed, "shifts": shifts, "patterns": names, "x_pattern": "banks",
                   "after_load": AFTER_LOAD, "before_last_shift": {str(bank): option for bank, option in idle.items()}},
                  handle, indent=1)
    with open(out / "patterns.f", "w") as handle:
        handle.write(f"+chains={len(chains)}\n")
        for chain, flops in chains.items():
            handle.write(f"+chain{chain}_length={len(flops)}\n")
        handle.write(f"+patterns={len(names)} +shifts={shifts} +loads={out / 'loads.hex'}"
                     f" +inputs={out / 'inputs.hex'}\n")
    queued = [str(bank) for bank, option in idle.items() if "clearing" not in option]
    print(f"capture_patterns: {len(names)} patterns of {shifts} shifts ({', '.join(names)}),"
          f" {len(fixed)} load bits set for the X conditions of {len(idle)} banks"
          + (f", bank {', '.join(queued)} idle by an empty queue" if queued else ""))


if __name__ == "__main__":
    main()
