#!/usr/bin/env python3
"""Bad-input cases of the abstract check, on the hand-made abstract in
tests/cases/checks or on the one that --lef and --netlist name."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "flow", "check_abstract.py")
CONFIG = os.path.join(ROOT, "flow", "config.mk")
CASES = os.path.join(ROOT, "tests", "cases", "checks")


def run(lef, netlist, same_as=None, order_as=None):
    extra = ["--same-as", same_as] if same_as else []
    extra += ["--order-as", order_as] if order_as else []
    result = subprocess.run([sys.executable, CHECK, "--lef", lef, "--netlist", netlist, "--config", CONFIG] + extra,
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def middle_corridor():
    """Low and high edge of the middle M7 corridor (um), a ninth of the core width around its centre."""
    with open(CONFIG) as settings:
        found = re.search(r"^export CORE_AREA = (\S+) \S+ (\S+) \S+$", settings.read(), re.M)
    low, high = Fraction(found.group(1)), Fraction(found.group(2))
    centre = low + (high - low) / 2
    return centre - (high - low) / 18, centre + (high - low) / 18


def number(value):
    return f"{float(value):.3f}".rstrip("0").rstrip(".")


def pin_block(text, prefix):
    found = re.search(r"^  PIN (" + prefix + r"\S*)\n.*?^  END \1\n", text, re.M | re.S)
    if not found:
        raise SystemExit(f"the abstract has no pin starting {prefix}")
    return found


def moved(text, prefix, place):
    """The abstract with the first shape of the first pin named PREFIX.. moved by PLACE(x1, y1, x2, y2)."""
    block = pin_block(text, prefix)
    rect = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;")
    shape = rect.search(block.group(0))
    new = rect.sub("RECT  " + " ".join(number(value) for value in place(*map(float, shape.groups()))) + " ;",
                   block.group(0), count=1)
    return text[:block.start()] + new + text[block.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", default=os.path.join(CASES, "abstract.lef"))
    parser.add_argument("--netlist", default=os.path.join(CASES, "abstract.v"))
    args = parser.parse_args()
    for path in (args.lef, args.netlist):
        if not os.path.isfile(path):
            print(f"{path} is missing")
            print("0 passed, 1 failed")
            return 1
    with open(args.lef) as text:
        good = text.read()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", good, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    low, high = middle_corridor()

    cases = []
    code, output = run(args.lef, args.netlist)
    cases.append(("good abstract", code == 0 and "FAIL" not in output))

    with tempfile.TemporaryDirectory() as scratch:
        def check(text):
            path = os.path.join(scratch, "abstract.lef")
            with open(path, "w") as out:
                out.write(text)
            return run(path, args.netlist)

        def failed(output, row):
            return re.search(r"^FAIL  " + row, output, re.M) is not None

        code, output = run(os.path.join(scratch, "absent.lef"), args.netlist)
        cases.append(("missing abstract", code == 1 and "missing" in output))

        code, output = run(args.lef, os.path.join(scratch, "absent.v"))
        cases.append(("missing netlist", code == 1 and "missing" in output))

        code, output = check(good[:pin_block(good, "smp_").end() - 20])
        cases.append(("abstract cut short", code == 1 and failed(output, "input")))

        code, output = check(re.sub(r"^  PIN (\S+)\n.*?^  END \1\n", "", good, flags=re.M | re.S))
        cases.append(("abstract without pins", code == 1 and failed(output, "input") and "no pins" in output))

        # M7 obstructions in, and just beside, the middle corridor
        obstruction = good.index("\n  OBS\n") + len("\n  OBS\n")
        for name, x1, x2, fails in (
                ("M7 obstruction in a corridor", float(low + high) / 2 - 0.3, float(low + high) / 2 + 0.3, True),
                ("M7 obstruction reaching a corridor", float(low) - 0.5, float(low) + 0.001, True),
                ("M7 obstruction beside a corridor", float(low) - 0.5, float(low), False)):
            shape = f"    LAYER M7 ;\n     RECT  {number(x1)} 60 {number(x2)} 61 ;\n"
            code, output = check(good[:obstruction] + shape + good[obstruction:])
            cases.append((name, code == 1 and failed(output, "M7 corridors clear") if fails else
                          re.search(r"^PASS  M7 corridors clear", output, re.M) is not None))

        # A supply strap in the middle corridor
        strap = re.search(r"^  PIN VDD\n.*?LAYER M7 ;\n", good, re.M | re.S).end()
        centre = float(low + high) / 2
        code, output = check(good[:strap] + f"        RECT  {number(centre - 0.272)} 2.151 {number(centre + 0.272)}"
                             " 129.609 ;\n" + good[strap:])
        cases.append(("supply strap in a corridor", code == 1 and failed(output, "M7 corridors clear")))

        # Pins on the wrong side
        code, output = check(moved(good, "smp_", lambda x1, y1, x2, y2: (width - (x2 - x1), y1, width, y2)))
        cases.append(("sample pin on the east side", code == 1 and failed(output, "pin sides")))
        code, output = check(moved(good, "clk", lambda x1, y1, x2, y2: (x1, 0, x2, y2 - y1)))
        cases.append(("clock pin on the south side", code == 1 and failed(output, "pin sides")))
        code, output = check(moved(good, "scan_in", lambda x1, y1, x2, y2: (x1, height - (y2 - y1), x2, height)))
        cases.append(("scan pin on the north side", code == 1 and failed(output, "pin sides")))
        code, output = check(moved(good, "edg_", lambda x1, y1, x2, y2: (x1 - 20, y1, x2 - 20, y2)))
        cases.append(("edge pin off the edge", code == 1 and failed(output, "pin sides")))

        # A pin left out
        block = pin_block(good, "edg_")
        code, output = check(good[:block.start()] + good[block.end():])
        cases.append(("pin left out", code == 1 and failed(output, "pins match the netlist")))

        # An ECO's abstract against the released one: itself, a pin moved, the outline changed
        code, output = run(args.lef, args.netlist, same_as=args.lef)
        cases.append(("same as released", code == 0 and "PASS  pins as released" in output))
        released = os.path.join(scratch, "released.lef")
        with open(released, "w") as out:
            out.write(moved(good, "edg_valid", lambda x1, y1, x2, y2: (x1, y1 + 0.5, x2, y2 + 0.5)))
        code, output = run(args.lef, args.netlist, same_as=released)
        cases.append(("pin moved since release", code == 1 and failed(output, "pins as released")))
        with open(released, "w") as out:
            out.write(good.replace(size.group(0), size.group(0).replace(size.group(1), number(width + 1)), 1))
        code, output = run(args.lef, args.netlist, same_as=released)
        cases.append(("outline changed since release", code == 1 and failed(output, "outline as released")))

        # A new outline's abstract against the released pin order: itself, two
        # pins swapped, a pin on another layer
        code, output = run(args.lef, args.netlist, order_as=args.lef)
        cases.append(("order as released", code == 0 and "PASS  pin order as released" in output))
        first, second = pin_block(good, "smp_data"), pin_block(good[pin_block(good, "smp_data").end():], "smp_")
        second_start = first.end() + second.start()
        second_end = first.end() + second.end()
        rename = lambda block, old, new: block.replace(f"PIN {old}\n", f"PIN {new}\n").replace(f"END {old}\n", f"END {new}\n")
        swapped = (good[:first.start()] + rename(first.group(0), first.group(1), second.group(1)) +
                   good[first.end():second_start] + rename(second.group(0), second.group(1), first.group(1)) +
                   good[second_end:])
        with open(released, "w") as out:
            out.write(swapped)
        code, output = run(args.lef, args.netlist, order_as=released)
        cases.append(("pins swapped since release", code == 1 and failed(output, "pin order as released")))
        block = pin_block(good, "edg_")
        with open(released, "w") as out:
            out.write(good[:block.start()] + block.group(0).replace("LAYER M4 ;", "LAYER M6 ;") + good[block.end():])
        code, output = run(args.lef, args.netlist, order_as=released)
        cases.append(("pin on another layer", code == 1 and failed(output, "pin order as released")))

    for name, passed in cases:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    failures = sum(1 for _, passed in cases if not passed)
    print(f"{len(cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
