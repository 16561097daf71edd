#!/usr/bin/env python3
"""Checks the hand-off abstract (LEF) against the floorplan: pin sides, supply
straps and the M7 bus corridors. Exits 1 on a miss, and on an input that is
missing, cannot be parsed or holds no pin."""

import argparse
import os
import re
import sys

from check_floorplan import (CORRIDOR_CENTRES, CORRIDOR_WIDTH, NORTH_PORTS, TOP_LAYER, InputError, Report,
                             pin_side, read_config, tokens)

SUPPLY_USES = {"VDD": "POWER", "VSS": "GROUND"}

# Statements skipped up to their semicolon
LIBRARY_STATEMENTS = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"}
MACRO_STATEMENTS = {"CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ", "LEQ", "POWER"}
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "PROPERTY",
                  "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class Words:
    def __init__(self, path):
        self.path = path
        self.words = tokens(path)
        self.at = 0

    def next(self):
        if self.at >= len(self.words):
            raise InputError(f"{self.path}: ends inside a statement")
        word = self.words[self.at]
        self.at += 1
        return word

    def peek(self):
        return self.words[self.at] if self.at < len(self.words) else None

    def statement(self):
        """The words up to the next semicolon."""
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)

    def number(self, word):
        try:
            return float(word)
        except ValueError:
            raise InputError(f"{self.path}: '{word}' is not a number (word {self.at})")

    def end(self, name):
        if self.next() != name:
            raise InputError(f"{self.path}: END without {name} (word {self.at})")


def read_geometry(words, dbu, shapes):
    """One PORT or OBS block, up to its END, as (layer, x1, y1, x2, y2) in database units."""
    layer = None
    while True:
        word = words.next()
        if word == "END":
            return
        body = words.statement()
        if word == "LAYER":
            if not body:
                raise InputError(f"{words.path}: LAYER without a name (word {words.at})")
            layer = body[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise InputError(f"{words.path}: {word} before any LAYER (word {words.at})")
            if body[:1] == ["MASK"]:
                body = body[2:]
            values = [round(words.number(value) * dbu) for value in body]
            if len(values) < 4 or len(values) % 2 or (word == "RECT" and len(values) != 4):
                raise InputError(f"{words.path}: {word} with {len(values)} coordinates (word {words.at})")
            xs, ys = values[0::2], values[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif word not in ("WIDTH", "CLASS"):
            # Paths and vias would need their widths and via shapes, which the
            # abstract does not use.
            raise InputError(f"{words.path}: {word} in a port or obstruction is not read (word {words.at})")


def read_abstract(path, top):
    words = Words(path)
    dbu = 1000
    macro = None
    while words.peek() is not None:
        word = words.next()
        if word in LIBRARY_STATEMENTS:
            words.statement()
        elif word == "UNITS":
            while words.peek() != "END":
                body = words.statement()
                if body[:2] == ["DATABASE", "MICRONS"]:
                    dbu = int(words.number(body[2]))
            words.next()
            words.end("UNITS")
        elif word == "MACRO":
            name = words.next()
            block = read_macro(words, name, dbu)
            if name == top:
                macro = block
        elif word == "END" and words.peek() == "LIBRARY":
            words.next()
            break
        else:
            raise InputError(f"{path}: cannot read '{word}' (word {words.at})")
    if macro is None:
        raise InputError(f"{path}: no MACRO {top}")
    if macro["size"] is None:
        raise InputError(f"{path}: MACRO {top} has no SIZE")
    if not macro["pins"]:
        raise InputError(f"{path}: MACRO {top} has no pins")
    return macro


def read_macro(words, name, dbu):
    macro = {"size": None, "pins": {}, "obstructions": [], "dbu": dbu}
    while True:
        word = words.next()
        if word == "END":
            words.end(name)
            return macro
        if word == "SIZE":
            body = words.statement()
            if len(body) != 3 or body[1] != "BY":
                raise InputError(f"{words.path}: cannot read SIZE {' '.join(body)}")
            macro["size"] = (round(words.number(body[0]) * dbu), round(words.number(body[2]) * dbu))
        elif word == "ORIGIN":
            body = words.statement()
            if any(words.number(value) != 0 for value in body):
                raise InputError(f"{words.path}: ORIGIN {' '.join(body)} is not read")
        elif word == "PIN":
            pin_name = words.next()
            macro["pins"][pin_name] = read_pin(words, pin_name, dbu)
        elif word == "OBS":
            read_geometry(words, dbu, macro["obstructions"])
        elif word in MACRO_STATEMENTS:
            words.statement()
        else:
            raise InputError(f"{words.path}: cannot read '{word}' in MACRO {name} (word {words.at})")


def read_pin(words, name, dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = words.next()
        if word == "END":
            words.end(name)
            return pin
        if word == "PORT":
            read_geometry(words, dbu, pin["shapes"])
        elif word in PIN_STATEMENTS or word.startswith("ANTENNA"):
            body = words.statement()
            if word == "DIRECTION" and body:
                pin["direction"] = body[0]
            elif word == "USE" and body:
                pin["use"] = body[0]
        else:
            raise InputError(f"{words.path}: cannot read '{word}' in PIN {name} (word {words.at})")


def netlist_ports(path, top):
    """Port bits of the top module and their directions."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as netlist:
        text = netlist.read()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not header:
        raise InputError(f"{path}: no module {top}")
    body = text[header.end():text.find("endmodule", header.end())]
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(body):
        for name in (name.strip() for name in names.split(",")):
            if high:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction.upper()
            else:
                ports[name] = direction.upper()
    if not ports:
        raise InputError(f"{path}: module {top} declares no port")
    return ports


def planned_side(name):
    if name.startswith("smp_"):
        return "west"
    if name.startswith("edg_"):
        return "east"
    if NORTH_PORTS.match(name):
        return "north"
    if name.startswith("scan_"):
        return "south"
    return None


def box(dbu, values):
    return tuple(round(float(value) * dbu) for value in values.split())


def check_size(report, macro, settings, dbu):
    die = box(dbu, settings.get("DIE_AREA", ""))
    core = box(dbu, settings.get("CORE_AREA", ""))
    if len(die) != 4 or len(core) != 4:
        raise InputError("the layout settings give no DIE_AREA or CORE_AREA of four numbers")
    width, height = macro["size"]
    report.check("abstract size", (width, height) == (die[2] - die[0], die[3] - die[1]),
                 f"{width / dbu:.3f} x {height / dbu:.3f} um, outline "
                 f"{(die[2] - die[0]) / dbu:.3f} x {(die[3] - die[1]) / dbu:.3f} um")
    return core


def check_ports(report, macro, ports):
    pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(name for name in set(pins) & set(ports) if pins[name]["direction"] != ports[name])
    problems = ([f"{len(missing)} ports without a pin, first {missing[0]}"] if missing else []) + \
               ([f"{len(extra)} pins without a port, first {extra[0]}"] if extra else []) + \
               ([f"{len(turned)} pins of another direction, first {turned[0]}"] if turned else [])
    report.check("pins match the netlist", not problems,
                 "; ".join(problems) if problems else f"{len(pins)} signal pins")


def check_sides(report, macro):
    width, height = macro["size"]
    die = (0, 0, width, height)
    wrong = []
    counts = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side = planned_side(name)
        if side is None:
            wrong.append(f"{name} has no side in the plan")
            continue
        if not pin["shapes"]:
            wrong.append(f"{name} has no shape")
            continue
        sides = pin_side({"place": (0, 0, "N"), "shapes": pin["shapes"]}, die)
        if sides != {side}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, not {side}")
        counts[side] = counts.get(side, 0) + 1
    detail = ", ".join(f"{counts.get(side, 0)} {side}" for side in ("west", "east", "north", "south"))
    report.check("pin sides", not wrong and bool(counts), detail + ("; " + "; ".join(wrong[:5]) if wrong else ""))


def check_supplies(report, macro, core, dbu):
    problems = []
    straps = {}
    for name, use in SUPPLY_USES.items():
        pin = macro["pins"].get(name)
        if pin is None or pin["use"] != use:
            problems.append(f"no {use} pin {name}")
            continue
        straps[name] = len(pin["shapes"])
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer != TOP_LAYER or y1 > core[1] or y2 < core[3] or x2 - x1 >= y2 - y1:
                problems.append(f"{name} shape on {layer} at {x1 / dbu:.3f} {y1 / dbu:.3f} um is not an M7 strap")
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
    others = [name for name, pin in macro["pins"].items()
              if pin["use"] in ("POWER", "GROUND") and name not in SUPPLY_USES]
    if others:
        problems.append(f"other supply pins {', '.join(sorted(others))}")
    report.check("supply pins on the M7 straps", not problems,
                 "; ".join(problems[:4]) if problems else
                 ", ".join(f"{name} {count} straps" for name, count in straps.items()))


def check_corridors(report, macro, core, dbu):
    width = core[2] - core[0]
    corridors = []
    for centre in CORRIDOR_CENTRES:
        middle = core[0] + centre * width
        # Rounded to a thousandth of a unit, so that a shape ending exactly on
        # a corridor edge is not caught by the error of the division.
        half = width * CORRIDOR_WIDTH / 2
        corridors.append((round(middle - half, 3), round(middle + half, 3)))
    shapes = [(f"pin {name}", shape) for name, pin in macro["pins"].items() for shape in pin["shapes"]]
    shapes += [("obstruction", shape) for shape in macro["obstructions"]]
    found = []
    for owner, (layer, x1, y1, x2, y2) in shapes:
        if layer == TOP_LAYER and any(x1 < high and low < x2 for low, high in corridors):
            found.append(f"{owner} at {x1 / dbu:.3f}-{x2 / dbu:.3f} um")
    on_top = sum(1 for _, shape in shapes if shape[0] == TOP_LAYER)
    spans = ", ".join(f"{low / dbu:.3f}-{high / dbu:.3f}" for low, high in corridors)
    report.check("M7 corridors clear", not found and on_top > 0,
                 f"{len(found)} of {on_top} M7 shapes in {spans} um, first {found[0]}" if found else
                 f"none of {on_top} M7 shapes in {spans} um")


def check_same(report, macro, released):
    """An ECO's abstract against the released one: the same outline and pins."""
    report.check("outline as released", macro["size"] == released["size"],
                 f"{macro['size']} against {released['size']}")
    differ = sorted(name for name in set(macro["pins"]) | set(released["pins"])
                    if macro["pins"].get(name) != released["pins"].get(name))
    report.check("pins as released", not differ,
                 f"{len(differ)} pins differ, first {differ[0]}" if differ else
                 f"all {len(released['pins'])} pins with the same direction, use and shapes")


def pin_order(macro):
    """Signal pins by side, in order along the edge (south to north, west to
    east), each with its direction and the layers of its shapes."""
    width, height = macro["size"]
    sides = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        found = pin_side({"place": (0, 0, "N"), "shapes": pin["shapes"]}, (0, 0, width, height))
        side = "/".join(sorted(found)) or "none"
        along = [(y1 + y2) / 2 if side in ("west", "east") else (x1 + x2) / 2
                 for _, x1, y1, x2, y2 in pin["shapes"]]
        layers = tuple(sorted({shape[0] for shape in pin["shapes"]}))
        sides.setdefault(side, []).append((min(along), name, pin["direction"], layers))
    return {side: [entry[1:] for entry in sorted(pins)] for side, pins in sides.items()}


def check_order(report, macro, released):
    """A new outline's abstract against a released one: the same pins on the
    same sides, in the same order, with the same directions and layers."""
    ours, theirs = pin_order(macro), pin_order(released)
    problems = []
    for side in sorted(set(ours) | set(theirs)):
        mine, old = ours.get(side, []), theirs.get(side, [])
        if [entry[0] for entry in mine] != [entry[0] for entry in old]:
            at = next((i for i, (a, b) in enumerate(zip(mine, old)) if a[0] != b[0]), min(len(mine), len(old)))
            problems.append(f"{side}: {len(mine)} pins against {len(old)}, first difference at {at}")
        elif mine != old:
            at = next(a[0] for a, b in zip(mine, old) if a != b)
            problems.append(f"{side}: {at} differs in direction or layers")
    counts = ", ".join(f"{len(ours.get(side, []))} {side}" for side in ("west", "east", "north", "south"))
    report.check("pin order as released", not problems,
                 "; ".join(problems[:4]) if problems else f"{counts}, with the same directions and layers")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--netlist", required=True, help="netlist whose top module gives the ports")
    parser.add_argument("--top", default="vistula_cdr")
    parser.add_argument("--same-as", help="released abstract whose outline and pins an ECO's must keep")
    parser.add_argument("--order-as", help="released abstract whose pin names, sides, order, directions and "
                                           "layers a new outline keeps")
    args = parser.parse_args()

    report = Report()
    try:
        settings = read_config(args.config)
        ports = netlist_ports(args.netlist, args.top)
        macro = read_abstract(args.lef, args.top)
        dbu = macro["dbu"]
        core = check_size(report, macro, settings, dbu)
        check_ports(report, macro, ports)
        check_sides(report, macro)
        check_supplies(report, macro, core, dbu)
        check_corridors(report, macro, core, dbu)
        if args.same_as:
            check_same(report, macro, read_abstract(args.same_as, args.top))
        if args.order_as:
            check_order(report, macro, read_abstract(args.order_as, args.top))
    except InputError as error:
        report.print() if report.rows else None
        print(f"FAIL  input: {error}")
        return 1
    except (IndexError, ValueError, KeyError) as error:
        print(f"FAIL  input: {args.lef} could not be parsed ({type(error).__name__}: {error})")
        return 1
    return 0 if report.print() else 1


if __name__ == "__main__":
    sys.exit(main())
