#!/usr/bin/env python3
"""Holds a placed layout (DEF) and the layout settings to the floorplan and
scan targets of the plan: starting utilization, outline, macro rows, keep-outs,
pin sides, scan chains, routing layers and the M7 bus corridors.

Exits 1 when a target is missed, and also when an input is missing, cannot be
parsed or lacks a section that a check needs."""

import argparse
import math
import os
import re
import sys

# Targets
UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.008        # absolute, 52% +- 0.8 points
ASPECT = 1.6
ASPECT_TOLERANCE = 0.024             # absolute, 1.6 +- 1.5%
MACRO = "fakeregfile_128x64"
MACRO_COUNT = 12
CHANNEL = 10.0                       # um between the pins of a facing pair
CHANNEL_TOLERANCE = 0.06
KEEP_OUT = 2.0                       # um of rows cut around each macro
CORRIDOR_CENTRES = (1 / 6, 1 / 2, 5 / 6)
CORRIDOR_WIDTH = 1 / 9               # of the core width
TOP_LAYER = "M7"
CHAIN_CLOCKS = ["clk"] * 13 + ["clk_div2", "clk_div4", "pclk"]
CHAIN_GROWTH = 0.02                  # of the longest chain, in an ECO

# Clock tree roots: instances whose output starts each domain's tree
CLOCK_ROOTS = {
    "clk": "u_clocks.u_clk_mux.",
    "clk_div2": "u_clocks.u_div2_mux.",
    "clk_div4": "u_clocks.u_div4_mux.",
    "pclk": "u_clocks.u_pclk_mux.",
}

NORTH_PORTS = re.compile(r"^(paddr|psel|penable|pwrite|pwdata|prdata|pready|pslverr|clk|pclk|scan_clk|"
                         r"rst_n|presetn)(\[\d+\])?$")

# Cells that pass a signal from one input to their output
PASS_PINS = [(re.compile(r"^(BUF|HB|INV|CKINV)"), "A", "Y"),
             (re.compile(r"^ICG"), "CLK", "GCLK")]

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
              "FW": "MXR90", "FE": "MYR90"}


class InputError(Exception):
    pass


def tokens(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    with open(path) as text:
        data = text.read()
    if not data.strip():
        raise InputError(f"{path}: empty")
    data = re.sub(r"#[^\n]*", "", data)
    return data.split()


def read_lefs(paths):
    """Macro sizes, pin directions, and the metal layers of each via."""
    masters = {}
    vias = {}
    via_extents = {}
    layers = []
    sites = {}
    for path in paths:
        words = tokens(path)
        i = 0
        while i < len(words):
            word = words[i]
            if word == "LAYER" and i + 3 < len(words) and words[i + 2] == "TYPE":
                if words[i + 3] == "ROUTING" and words[i + 1] not in layers:
                    layers.append(words[i + 1])
                i += 4
            elif word == "VIA" and i + 2 < len(words) and \
                    words[i + 2].upper() in ("DEFAULT", "GENERATED", "LAYER", "RESISTANCE", "TOPOFSTACKONLY"):
                name = words[i + 1]
                j = i + 2
                via_layers = []
                while j < len(words) and not (words[j] == "END" and words[j + 1] == name):
                    if words[j] == "LAYER":
                        via_layers.append(words[j + 1])
                    elif words[j] == "RECT" and via_layers:
                        x1, x2 = float(words[j + 1]), float(words[j + 3])
                        low, high = via_extents.setdefault(name, {}).get(via_layers[-1], (x1, x2))
                        via_extents[name][via_layers[-1]] = (min(low, x1), max(high, x2))
                    j += 1
                vias[name] = via_layers
                i = j + 2
            elif word == "SITE" and i + 1 < len(words) and "SIZE" in words[i + 2:i + 12]:
                at = words.index("SIZE", i)
                sites[words[i + 1]] = (float(words[at + 1]), float(words[at + 3]))
                i = at + 4
            elif word == "MACRO":
                name = words[i + 1]
                size = None
                pins = {}
                j = i + 2
                while j < len(words) and not (words[j] == "END" and words[j + 1] == name):
                    if words[j] == "SIZE":
                        size = (float(words[j + 1]), float(words[j + 3]))
                    elif words[j] == "PIN":
                        pin = words[j + 1]
                        k = j + 2
                        while not (words[k] == "END" and words[k + 1] == pin):
                            if words[k] == "DIRECTION":
                                pins[pin] = words[k + 1]
                            k += 1
                        j = k + 1
                    j += 1
                if size is None:
                    raise InputError(f"{path}: macro {name} has no SIZE")
                masters[name] = {"size": size, "pins": pins}
                i = j + 2
            else:
                i += 1
    if not masters or not sites:
        raise InputError("no cell or site found in the LEF files")
    return masters, vias, via_extents, layers, sites


def unescape(name):
    return name.replace("\\", "")


def parse_points(words, i):
    """Reads '( x y [ext] )' groups and via names of one routed path from words[i]."""
    points = []
    vias = []
    last = [0, 0]
    while i < len(words):
        word = words[i]
        if word == "(":
            x = words[i + 1]
            y = words[i + 2]
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            points.append(tuple(last))
            i += 3
            while words[i] != ")":
                i += 1
            i += 1
        elif word in ("NEW", "+", ";"):
            break
        elif word == "MASK":
            i += 2
        elif word == "RECT":
            # A patch of metal, offset from the last point
            if words[i + 1] != "(" or words[i + 6] != ")":
                raise InputError(f"cannot read a RECT after ( {last[0]} {last[1]} )")
            x1, y1, x2, y2 = (int(value) for value in words[i + 2:i + 6])
            points.extend([(last[0] + x1, last[1] + y1), (last[0] + x2, last[1] + y2)])
            i += 7
        elif word in ("VIRTUAL", "TAPER"):
            i += 1
        elif word in ("TAPERRULE", "STYLE"):
            i += 2
        elif re.match(r"^[A-Za-z_]", word):
            vias.append((word, tuple(last)))
            i += 1
        else:
            i += 1
    return points, vias, i


def read_def(path):
    words = tokens(path)
    design = {"units": None, "die": None, "rows": [], "components": {}, "pins": {}, "blockages": [],
              "wires": [], "via_uses": [], "vias": {}, "via_extents": {}, "nets": {}}
    i = 0
    sections = set()

    def section_end(name, j):
        while not (words[j] == "END" and words[j + 1] == name):
            j += 1
        return j

    while i < len(words):
        word = words[i]
        if word == "UNITS" and words[i + 1] == "DISTANCE":
            design["units"] = int(words[i + 3])
            i += 4
        elif word == "DIEAREA":
            design["die"] = (int(words[i + 2]), int(words[i + 3]), int(words[i + 6]), int(words[i + 7]))
            i += 8
        elif word == "ROW":
            x, y = int(words[i + 3]), int(words[i + 4])
            count_x, count_y = int(words[i + 7]), int(words[i + 9])
            step_x = int(words[i + 11])
            design["rows"].append((x, y, x + max(count_x, 1) * step_x, words[i + 2]))
            i += 12
        elif word == "VIAS" and words[i - 1] != "END":
            end = section_end("VIAS", i)
            j = i + 2
            while j < end:
                if words[j] == "-":
                    name = words[j + 1]
                    layers = []
                    extents = {}
                    rule = {}
                    k = j + 2
                    while words[k] != ";":
                        if words[k] == "LAYERS":
                            layers = [words[k + 1], words[k + 2], words[k + 3]]
                        elif words[k] == "RECT":
                            layers.append(words[k + 1])
                            x1, x2 = int(words[k + 3]), int(words[k + 7])
                            low, high = extents.get(words[k + 1], (x1, x2))
                            extents[words[k + 1]] = (min(low, x1), max(high, x2))
                        elif words[k] in ("CUTSIZE", "CUTSPACING", "ROWCOL"):
                            rule[words[k]] = (int(words[k + 1]), int(words[k + 2]))
                        elif words[k] == "ENCLOSURE":
                            rule[words[k]] = tuple(int(value) for value in words[k + 1:k + 5])
                        elif words[k] in ("ORIGIN", "OFFSET", "PATTERN"):
                            raise InputError(f"via {name}: {words[k]} is not read")
                        k += 1
                    if len(rule) == 4 and len(layers) == 3:
                        # A generated via: its cut array and each metal's enclosure
                        columns = rule["ROWCOL"][1]
                        half = (columns * rule["CUTSIZE"][0] + (columns - 1) * rule["CUTSPACING"][0]) / 2
                        extents[layers[0]] = (-half - rule["ENCLOSURE"][0], half + rule["ENCLOSURE"][0])
                        extents[layers[2]] = (-half - rule["ENCLOSURE"][2], half + rule["ENCLOSURE"][2])
                    design["vias"][name] = layers
                    design["via_extents"][name] = extents
                    j = k
                j += 1
            sections.add("VIAS")
            i = end + 2
        elif word == "COMPONENTS" and words[i - 1] != "END":
            end = section_end("COMPONENTS", i)
            j = i + 2
            while j < end:
                if words[j] == "-":
                    name, master = unescape(words[j + 1]), words[j + 2]
                    place = None
                    k = j + 3
                    while words[k] != ";":
                        if words[k] in ("PLACED", "FIXED", "COVER"):
                            place = (int(words[k + 2]), int(words[k + 3]), words[k + 5], words[k])
                        k += 1
                    design["components"][name] = {"master": master, "place": place}
                    j = k
                j += 1
            sections.add("COMPONENTS")
            i = end + 2
        elif word == "PINS" and words[i - 1] != "END":
            end = section_end("PINS", i)
            j = i + 2
            while j < end:
                if words[j] == "-":
                    name = unescape(words[j + 1])
                    pin = {"net": None, "use": "SIGNAL", "shapes": [], "place": None}
                    k = j + 2
                    while words[k] != ";":
                        if words[k] == "NET":
                            pin["net"] = unescape(words[k + 1])
                        elif words[k] == "USE":
                            pin["use"] = words[k + 1]
                        elif words[k] == "LAYER":
                            pin["shapes"].append((words[k + 1], int(words[k + 3]), int(words[k + 4]),
                                                  int(words[k + 7]), int(words[k + 8])))
                        elif words[k] in ("PLACED", "FIXED", "COVER"):
                            pin["place"] = (int(words[k + 2]), int(words[k + 3]), words[k + 5])
                        k += 1
                    design["pins"][name] = pin
                    j = k
                j += 1
            sections.add("PINS")
            i = end + 2
        elif word == "BLOCKAGES" and words[i - 1] != "END":
            end = section_end("BLOCKAGES", i)
            j = i + 2
            while j < end:
                if words[j] == "-" and words[j + 1] == "LAYER":
                    layer = words[j + 2]
                    k = j + 3
                    while words[k] != "RECT":
                        k += 1
                    design["blockages"].append((layer, int(words[k + 2]), int(words[k + 3]),
                                                int(words[k + 6]), int(words[k + 7])))
                    j = k
                j += 1
            sections.add("BLOCKAGES")
            i = end + 2
        elif word in ("SPECIALNETS", "NETS") and words[i - 1] != "END":
            end = section_end(word, i)
            special = word == "SPECIALNETS"
            j = i + 2
            while j < end:
                if words[j] != "-":
                    j += 1
                    continue
                net = unescape(words[j + 1])
                connections = []
                k = j + 2
                while words[k] == "(":
                    connections.append((unescape(words[k + 1]), words[k + 2]))
                    k += 4
                while words[k] != ";":
                    if words[k] in ("ROUTED", "FIXED", "COVER", "NEW") and k + 1 < end and \
                            re.match(r"^[A-Za-z]", words[k + 1]) and words[k + 1] not in ("+",):
                        layer = words[k + 1]
                        k += 2
                        width = None
                        if special and re.match(r"^\d+$", words[k]):
                            width = int(words[k])
                            k += 1
                        while words[k] == "+" and words[k + 1] in ("SHAPE", "STYLE", "MASK"):
                            k += 3
                        points, vias, k = parse_points(words, k)
                        design["wires"].append((net, layer, width, points))
                        for via, where in vias:
                            design["via_uses"].append((net, via, where))
                        continue
                    k += 1
                if not special:
                    design["nets"][net] = connections
                j = k
            sections.add(word)
            i = end + 2
        else:
            i += 1
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise InputError(f"{path}: no {needed} section")
    if design["units"] is None or design["die"] is None or not design["rows"]:
        raise InputError(f"{path}: no UNITS, DIEAREA or ROW")
    return design


def read_config(path):
    settings = {}
    for word_line in open(path) if os.path.isfile(path) else []:
        # A speed grade's settings include the release's from the same folder.
        included = re.match(r"^\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)\s*$", word_line)
        if included:
            settings.update(read_config(os.path.join(os.path.dirname(path), included.group(1))))
            continue
        found = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", word_line)
        if found:
            settings[found.group(1)] = found.group(2)
    if not settings:
        raise InputError(f"{path}: missing or holds no settings")
    return settings


def netlist_area(path, masters):
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    cells = 0.0
    macros = 0.0
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if found and found.group(1) in masters:
                width, height = masters[found.group(1)]["size"]
                if found.group(1) == MACRO:
                    macros += width * height
                else:
                    cells += width * height
    if cells == 0.0:
        raise InputError(f"{path}: no standard cell found")
    return cells, macros


def bbox(component, masters, dbu):
    x, y, orient, _ = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Report:
    def __init__(self):
        self.rows = []

    def check(self, name, passed, detail):
        self.rows.append((name, passed, detail))

    def print(self):
        width = max(len(row[0]) for row in self.rows)
        for name, passed, detail in self.rows:
            print(f"{'PASS' if passed else 'FAIL'}  {name:<{width}}  {detail}")
        failed = sum(1 for row in self.rows if not row[1])
        print(f"{len(self.rows) - failed} passed, {failed} failed")
        return failed == 0


def check_outline(report, design, masters, sites, netlist, dbu, start_limit=None, planned_core=None):
    die = design["die"]
    for row in design["rows"]:
        if row[3] not in sites:
            raise InputError(f"row site {row[3]} is in no LEF")
    design["row_height"] = round(sites[design["rows"][0][3]][1] * dbu)
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + design["row_height"])
    design["core"] = core
    width = (core[2] - core[0]) / dbu
    height = (core[3] - core[1]) / dbu
    if planned_core is not None:
        site_width = round(sites[design["rows"][0][3]][0] * dbu)
        columns = (core[2] - core[0]) / site_width
        rows = len({row[1] for row in design["rows"]})
        report.check("core outline", (columns, rows) == tuple(planned_core),
                     f"{columns:g} sites by {rows} rows ({width:.3f} x {height:.3f} um), "
                     f"planned {planned_core[0]} by {planned_core[1]}")
    cells, macros = netlist_area(netlist, masters)
    start = (cells + macros) / (width * height)
    if start_limit is None:
        report.check("utilization at start", abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{100 * start:.2f}% of {width:.3f} x {height:.3f} um (target 52 +- 0.8): "
                     f"cells {cells:.1f} um2, macros {macros:.1f} um2")
    else:
        # A speed grade and the compact part take their outline as planned, so
        # the start follows from the netlist.
        report.check("utilization at start", start <= start_limit / 100,
                     f"{100 * start:.2f}% of {width:.3f} x {height:.3f} um (at most {start_limit:g}%): "
                     f"cells {cells:.1f} um2, macros {macros:.1f} um2")
    aspect = width / height
    report.check("aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{aspect:.3f} (target 1.6 +- 0.024); die {(die[2] - die[0]) / dbu:.3f} x "
                 f"{(die[3] - die[1]) / dbu:.3f} um")
    placed = 0.0
    for component in design["components"].values():
        master = masters.get(component["master"])
        if master is None:
            raise InputError(f"master {component['master']} is in no LEF")
        if not component["master"].startswith(("FILLER", "DECAP")):
            placed += master["size"][0] * master["size"][1]
    logic = [c["master"] for c in design["components"].values()
             if not c["master"].startswith(("TAPCELL", "FILLER", "DECAP", MACRO))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    print(f"note  placed utilization {100 * placed / (width * height):.2f}% (cells, taps and macros), "
          f"SLVT {100 * slvt / max(len(logic), 1):.1f}% of {len(logic)} cells")


def check_macros(report, design, masters, dbu):
    core = design["core"]
    macros = {name: c for name, c in design["components"].items() if c["master"] == MACRO}
    report.check("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} of {MACRO}")
    if not macros:
        return []
    unplaced = [name for name, c in macros.items() if c["place"] is None or c["place"][3] != "FIXED"]
    report.check("macros fixed", not unplaced, f"{len(unplaced)} not fixed")
    if unplaced:
        return []
    boxes = {name: bbox(c, masters, dbu) for name, c in macros.items()}
    north = sorted((b[0], name) for name, b in boxes.items() if b[3] == core[3])
    south = sorted((b[0], name) for name, b in boxes.items() if b[1] == core[1])
    report.check("macro rows flush", len(north) == 6 and len(south) == 6,
                 f"{len(north)} flush with the north core edge, {len(south)} with the south")
    for label, row in (("north", north), ("south", south)):
        orients = [DEF_ORIENT[macros[name]["place"][2]] for _, name in row]
        report.check(f"{label} row orientation", orients == ["MY", "R0"] * 3, " ".join(orients))
        channels = []
        gaps = []
        for index in range(len(row) - 1):
            left, right = boxes[row[index][1]], boxes[row[index + 1][1]]
            (channels if index % 2 == 0 else gaps).append((right[0] - left[2]) / dbu)
        report.check(f"{label} row channels",
                     len(channels) == 3 and all(abs(c - CHANNEL) <= CHANNEL_TOLERANCE for c in channels),
                     "pin channels " + " ".join(f"{c:.3f}" for c in channels) + " um, between pairs " +
                     " ".join(f"{g:.3f}" for g in gaps) + " um")
        if row:
            east = (core[2] - boxes[row[-1][1]][2]) / dbu
            report.check(f"{label} row in the east", 0 <= east < 0.1 and
                         boxes[row[0][1]][0] > core[0] + (core[2] - core[0]) / 3,
                         f"{east:.3f} um from the east core edge, west end at "
                         f"{(boxes[row[0][1]][0] - core[0]) / dbu:.2f} um of {(core[2] - core[0]) / dbu:.2f}")
    halo = round(KEEP_OUT * dbu)
    zones = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = 0
    for name, component in design["components"].items():
        if component["master"] == MACRO or component["place"] is None:
            continue
        box = bbox(component, masters, dbu)
        if any(overlaps(box, zone) for zone in zones):
            intruders += 1
    report.check("macro keep-outs", intruders == 0,
                 f"{intruders} cells within {KEEP_OUT} um of a macro")
    height = design["row_height"]
    rows_inside = sum(1 for r in design["rows"]
                      if any(overlaps((r[0], r[1], r[2], r[1] + height), zone) for zone in zones))
    report.check("rows clear of keep-outs", rows_inside == 0, f"{rows_inside} rows reach into one")
    return [boxes[name] for _, name in north + south]


def pin_side(pin, die):
    x, y, _ = pin["place"]
    sides = []
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        box = (x + x1, y + y1, x + x2, y + y2)
        if box[0] <= die[0]:
            sides.append("west")
        if box[2] >= die[2]:
            sides.append("east")
        if box[1] <= die[1]:
            sides.append("south")
        if box[3] >= die[3]:
            sides.append("north")
    return set(sides)


def check_pins(report, design, macro_boxes, min_pitch=None):
    die = design["die"]
    core = design["core"]
    band_low = max((b[3] for b in macro_boxes if b[1] == core[1]), default=core[1])
    band_high = min((b[1] for b in macro_boxes if b[3] == core[3]), default=core[3])
    wrong = []
    counts = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["place"] is None or not pin["shapes"]:
            wrong.append(f"{name} unplaced")
            continue
        if name.startswith("smp_"):
            side = "west"
        elif name.startswith("edg_"):
            side = "east"
        elif NORTH_PORTS.match(name):
            side = "north"
        elif name.startswith("scan_"):
            side = "south"
        else:
            wrong.append(f"{name} has no side in the plan")
            continue
        sides = pin_side(pin, die)
        if sides != {side}:
            wrong.append(f"{name} on {'/'.join(sorted(sides)) or 'no edge'}, not {side}")
        elif side == "east" and not band_low <= pin["place"][1] <= band_high:
            wrong.append(f"{name} outside the band between the macro rows")
        counts[side] = counts.get(side, 0) + 1
    detail = ", ".join(f"{counts.get(side, 0)} {side}" for side in ("west", "east", "north", "south"))
    report.check("pin sides", not wrong, detail + ("; " + "; ".join(wrong[:5]) if wrong else ""))

    # Spacing of neighbouring pins along each edge
    along = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["place"] is None or not pin["shapes"]:
            continue
        sides = pin_side(pin, die)
        if len(sides) == 1:
            side = sides.pop()
            along.setdefault(side, []).append(pin["place"][1] if side in ("west", "east") else pin["place"][0])
    pitches = {}
    for side, positions in along.items():
        positions.sort()
        if len(positions) > 1:
            pitches[side] = min(b - a for a, b in zip(positions, positions[1:])) / design["units"]
    detail = ", ".join(f"{side} {pitches[side]:.3f}" for side in ("west", "east", "north", "south") if side in pitches)
    if min_pitch is None:
        print(f"note  least pin spacing {detail} um")
    else:
        report.check("pin spacing", bool(pitches) and min(pitches.values()) >= min_pitch - 0.0005,
                     f"least {detail} um (at least {min_pitch:g})")


def pass_through(master):
    for pattern, entry, exit_pin in PASS_PINS:
        if pattern.match(master):
            return entry, exit_pin
    return None


def read_chain_record(path):
    """Chain lengths of an ECO's record: 'chain', index, length before, after, new flops."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: missing")
    record = {}
    with open(path) as text:
        for line in text:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "chain":
                continue
            if len(fields) != 5:
                raise InputError(f"{path}: cannot read the chain line {line.strip()!r}")
            chain, before, after = int(fields[1]), int(fields[2]), int(fields[3])
            added = fields[4].split()
            if after != before + len(added):
                raise InputError(f"{path}: chain {chain} lists {len(added)} new flops from {before} to {after}")
            record[chain] = (before, after)
    if sorted(record) != list(range(len(CHAIN_CLOCKS))):
        raise InputError(f"{path}: lists chains {sorted(record)}, not 0 to {len(CHAIN_CLOCKS) - 1}")
    return record


def check_chains(report, design, masters, chain_record=None):
    components = design["components"]
    nets = design["nets"]
    loads = {}
    driver = {}
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            loads.setdefault(net, []).append((inst, pin))

    def forward(net, seen=None):
        """SI pins and ports that a net reaches through buffers and inverters."""
        reached = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                reached.append(("PIN", pin))
                continue
            master = components[inst]["master"]
            through = pass_through(master)
            if master.startswith("SDFH") and pin == "SI":
                reached.append((inst, "SI"))
            elif through and pin == through[0] and (inst, through[1]) in pin_net:
                reached.extend(forward(pin_net[(inst, through[1])]))
        return reached

    for net, connections in nets.items():
        for inst, pin in connections:
            if inst != "PIN" and inst in components:
                if masters[components[inst]["master"]]["pins"].get(pin) == "OUTPUT":
                    driver[net] = (inst, pin)

    def domain(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            for clock, prefix in CLOCK_ROOTS.items():
                if source.startswith(prefix):
                    return clock
            through = pass_through(components[source]["master"])
            if not through or pin != through[1]:
                return None
            net = pin_net.get((source, through[0]))
        return None

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    plain = [name for name, c in components.items() if c["master"].startswith("DFFHQN")]
    report.check("flops swapped for scan flops", not plain and bool(scan_flops),
                 f"{len(scan_flops)} scan flops, {len(plain)} DFFHQN left")
    chained = set()
    lengths = []
    problems = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{chain}]"
        if port not in design["pins"] or design["pins"][port]["net"] is None:
            problems.append(f"chain {chain}: {port} is not connected")
            lengths.append(0)
            continue
        net = design["pins"][port]["net"]
        members = []
        domains = set()
        while True:
            reached = forward(net)
            flops = [r for r in reached if r[0] != "PIN"]
            ports = [r[1] for r in reached if r[0] == "PIN"]
            if f"scan_out[{chain}]" in ports and not flops:
                break
            if len(flops) != 1:
                problems.append(f"chain {chain}: {len(flops)} next stages after {len(members)} flops")
                break
            flop = flops[0][0]
            if flop in chained:
                problems.append(f"chain {chain}: {flop} is in two chains")
                break
            chained.add(flop)
            members.append(flop)
            domains.add(domain(flop))
            net = pin_net.get((flop, "QN"))
        lengths.append(len(members))
        if domains != {clock}:
            problems.append(f"chain {chain}: clocked by {sorted(map(str, domains))}, not {clock}")
    report.check("scan chains", not problems and len(lengths) == 16,
                 "; ".join(problems[:4]) if problems else f"16 chains, each within its clock tree")
    clk_lengths = lengths[:13]
    if chain_record is None:
        report.check("scan chain lengths", max(clk_lengths) - min(clk_lengths) <= 1 and all(lengths),
                     "clk " + " ".join(map(str, clk_lengths)) +
                     f"; clk_div2 {lengths[13]}, clk_div4 {lengths[14]}, pclk {lengths[15]}")
    elif len(lengths) == len(CHAIN_CLOCKS):
        # An ECO's chains: each at its start length plus the new flops that the
        # ECO's record lists for it, and the longest at most 2% longer.
        wrong = [f"chain {chain} has {length}, not {chain_record[chain][1]}"
                 for chain, length in enumerate(lengths) if length != chain_record[chain][1]]
        longest_before = max(before for before, _ in chain_record.values())
        limit = math.floor(longest_before * (1 + CHAIN_GROWTH))
        report.check("scan chain lengths (ECO)", not wrong and max(lengths) <= limit,
                     "; ".join(wrong[:4]) if wrong else
                     f"every chain as recorded, longest {max(lengths)} against {limit} "
                     f"({longest_before} before); " + " ".join(map(str, lengths)))
    unchained = scan_flops - chained
    report.check("every scan flop chained", not unchained, f"{len(unchained)} scan flops in no chain")


def check_layers(report, design, settings, vias_lef, layers):
    report.check("routing layer settings",
                 settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
                 f"MIN_ROUTING_LAYER {settings.get('MIN_ROUTING_LAYER')}, "
                 f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    allowed = set(layers[:layers.index(TOP_LAYER) + 1]) if TOP_LAYER in layers else set()
    if not allowed:
        raise InputError(f"the technology LEF has no routing layer {TOP_LAYER}")
    above = set()
    for net, layer, width, points in design["wires"]:
        if layer not in allowed:
            above.add(layer)
    for pin in design["pins"].values():
        for shape in pin["shapes"]:
            if shape[0] not in allowed:
                above.add(shape[0])
    for net, via, where in design["via_uses"]:
        metals = [layer for layer in design["vias"].get(via, vias_lef.get(via, [])) if layer in layers]
        if not metals:
            raise InputError(f"via {via} is defined neither in the DEF nor in the LEF")
        above.update(layer for layer in metals if layer not in allowed)
    report.check("layers M1 to M7 only", not above,
                 f"shapes on {', '.join(sorted(above))}" if above else "no wire, via or pin above M7")


def check_corridors(report, design, vias_lef, via_extents_lef, dbu):
    core = design["core"]
    die = design["die"]
    width = core[2] - core[0]
    corridors = []
    for centre in CORRIDOR_CENTRES:
        middle = core[0] + centre * width
        corridors.append((middle - width * CORRIDOR_WIDTH / 2, middle + width * CORRIDOR_WIDTH / 2))
    blocked = 0
    for low, high in corridors:
        if any(b[0] == TOP_LAYER and abs(b[1] - low) <= 1 and abs(b[3] - high) <= 1 and
               b[2] <= die[1] and b[4] >= die[3] for b in design["blockages"]):
            blocked += 1
    report.check("M7 corridor obstructions", blocked == 3,
                 f"{blocked} of 3 corridors obstructed: " +
                 ", ".join(f"{low / dbu:.2f}-{high / dbu:.2f} um" for low, high in corridors))
    half_width = 16   # half the least M7 width, for wires without a width

    def inside(x1, x2):
        return any(x1 < high and low < x2 for low, high in corridors)

    found = []
    for net, layer, wire_width, points in design["wires"]:
        if layer != TOP_LAYER or not points:
            continue
        half = (wire_width or 2 * half_width) / 2
        xs = [p[0] for p in points]
        if inside(min(xs) - half, max(xs) + half):
            found.append(f"wire of {net} at {min(xs) / dbu:.3f} um")
    for net, via, (x, y) in design["via_uses"]:
        layers = design["vias"].get(via, vias_lef.get(via, []))
        if TOP_LAYER not in layers:
            continue
        if via in design["via_extents"]:
            extent = design["via_extents"][via].get(TOP_LAYER)
        else:
            extent = via_extents_lef.get(via, {}).get(TOP_LAYER)
            extent = extent and (extent[0] * dbu, extent[1] * dbu)
        if extent is None:
            raise InputError(f"via {via} has no {TOP_LAYER} shape to place")
        if inside(x + extent[0], x + extent[1]):
            found.append(f"via of {net} at {x / dbu:.3f} um")
    for name, pin in design["pins"].items():
        px, py, _ = pin["place"] if pin["place"] else (0, 0, "N")
        for layer, x1, y1, x2, y2 in pin["shapes"]:
            if layer == TOP_LAYER and inside(px + x1, px + x2):
                found.append(f"pin {name}")
    report.check("M7 corridors clear", not found,
                 f"{len(found)} shapes, first {found[0]}" if found else "no wire, via or pin in them")


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lef_dir = os.path.join(flow_home, "platforms", "asap7", "lef")
    default_lefs = [os.path.join(lef_dir, name) for name in (
        "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef")]
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed layout")
    parser.add_argument("--netlist", required=True, help="synthesized netlist, for the starting utilization")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--lef", action="append", help="LEF files (default: the platform's)")
    parser.add_argument("--max-start-utilization", type=float,
                        help="percent; holds the start to this ceiling in place of the 52%% target")
    parser.add_argument("--core", type=int, nargs=2, metavar=("SITES", "ROWS"),
                        help="the planned core, held exactly")
    parser.add_argument("--min-pin-pitch", type=float, help="um between neighbouring pins on an edge")
    parser.add_argument("--chain-record", help="an ECO's record of chain lengths, in place of the balance rule")
    args = parser.parse_args()

    report = Report()
    try:
        masters, vias_lef, via_extents_lef, layers, sites = read_lefs(args.lef or default_lefs)
        settings = read_config(args.config)
        design = read_def(args.def_file)
        dbu = design["units"]
        check_outline(report, design, masters, sites, args.netlist, dbu, args.max_start_utilization, args.core)
        macro_boxes = check_macros(report, design, masters, dbu)
        check_pins(report, design, macro_boxes, args.min_pin_pitch)
        chain_record = read_chain_record(args.chain_record) if args.chain_record else None
        check_chains(report, design, masters, chain_record)
        check_layers(report, design, settings, vias_lef, layers)
        check_corridors(report, design, vias_lef, via_extents_lef, dbu)
    except InputError as error:
        report.print() if report.rows else None
        print(f"FAIL  input: {error}")
        return 1
    except (IndexError, ValueError, KeyError) as error:
        print(f"FAIL  input: {args.def_file} could not be parsed ({type(error).__name__}: {error})")
        return 1
    return 0 if report.print() else 1


if __name__ == "__main__":
    sys.exit(main())
