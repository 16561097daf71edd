#!/usr/bin/env python3
"""Derive the block outline from the synthesized netlist: core area is
(cell area + macro area) / 0.52 at 1.6 wide to 1 high."""

import argparse
import math
import re
import sys

UTILIZATION = 0.52
ASPECT = 1.6
# Core edges sit on 8 rows (2.16 um): a multiple of the 0.27 um row, the 0.54 um
# rail pitch and the 0.048 um M4 track, so that macros flush with either edge
# keep their pins on track.
HEIGHT_STEP = 2.16
SITE_WIDTH = 0.054
MARGIN = 2.16


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def netlist_area(path, sizes):
    cells = 0.0
    macros = 0.0
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if not found or found.group(1) not in sizes:
                continue
            width, height = sizes[found.group(1)]
            if height > 1.0:
                macros += width * height
            else:
                cells += width * height
    return cells, macros


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("lefs", nargs="+")
    args = parser.parse_args()

    cells, macros = netlist_area(args.netlist, lef_sizes(args.lefs))
    if cells <= 0.0:
        sys.exit(f"outline: no standard cells found in {args.netlist}")
    area = (cells + macros) / UTILIZATION
    height = snap(math.sqrt(area / ASPECT), HEIGHT_STEP)
    width = snap(math.sqrt(area * ASPECT), SITE_WIDTH)
    utilization = (cells + macros) / (width * height)

    with open(args.output, "w") as out:
        out.write(f"# cells {cells:.1f} um2, macros {macros:.1f} um2, "
                  f"utilization {100 * utilization:.2f}%, aspect {width / height:.3f}\n")
        out.write(f"export DIE_AREA = 0 0 {width + 2 * MARGIN:.3f} {height + 2 * MARGIN:.3f}\n")
        out.write(f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} "
                  f"{width + MARGIN:.3f} {height + MARGIN:.3f}\n")
    print(f"outline: core {width:.3f} x {height:.3f} um, utilization {100 * utilization:.2f}%")


if __name__ == "__main__":
    main()
