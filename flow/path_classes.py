#!/usr/bin/env python3
"""Sorts setup endpoints by path class, the launching unit to the capturing
unit, with each class's count, worst slack and total negative slack, and marks
the classes that lie in the phase loop or in threshold adaptation."""

import argparse
import re
import sys

# Units of the phase loop (its ten stages and the phase recurrence) and of
# threshold adaptation (decisions to group sums, thresholds back to the
# decision stage)
PHASE_LOOP = {"phase", "interp", "classify", "phase_detect", "loop"}
ADAPT_LOOP = {"adapt", "interp", "classify"}


def unit_of(pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "port"
    top = re.sub(r"\[\d+\]$", "", parts[0])
    if top == "u_core":
        if len(parts) == 2:
            return "core"
        inner = re.sub(r"\[\d+\]$", "", parts[1])
        return {"g_interp": "interp"}.get(inner, inner.removeprefix("u_"))
    if top == "g_bank":
        return "hist_bank"
    return top.removeprefix("u_")


def loop_of(launch, capture):
    if launch in PHASE_LOOP and capture in PHASE_LOOP:
        return "phase loop"
    if launch in ADAPT_LOOP and capture in ADAPT_LOOP and "adapt" in (launch, capture):
        return "adaptation"
    return ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="path_classes.tcl's endpoint file")
    parser.add_argument("--title", default="setup endpoints by path class")
    args = parser.parse_args()

    classes = {}
    count = 0
    for number, line in enumerate(open(args.endpoints), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            print(f"path_classes: {args.endpoints}:{number}: cannot parse: {line.strip()}", file=sys.stderr)
            return 1
        slack = float(fields[0])
        key = (unit_of(fields[3]), unit_of(fields[4]))
        entry = classes.setdefault(key, {"count": 0, "worst": slack, "tns": 0.0, "end": fields[4], "start": fields[3]})
        entry["count"] += 1
        entry["tns"] += min(slack, 0.0)
        if slack < entry["worst"]:
            entry["worst"], entry["end"], entry["start"] = slack, fields[4], fields[3]
        count += 1

    print(args.title)
    print(f"{'launch':<14} {'capture':<14} {'endpoints':>9} {'worst ps':>9} {'TNS ps':>10}  {'loop':<11} worst path")
    for (launch, capture), entry in sorted(classes.items(), key=lambda item: item[1]["worst"]):
        print(f"{launch:<14} {capture:<14} {entry['count']:>9} {entry['worst']:>9.1f} {entry['tns']:>10.1f}  "
              f"{loop_of(launch, capture):<11} {entry['start']} -> {entry['end']}")
    total = sum(entry["tns"] for entry in classes.values())
    print(f"{'all':<14} {'':<14} {count:>9} {min((e['worst'] for e in classes.values()), default=0.0):>9.1f} "
          f"{total:>10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
