#!/usr/bin/env python3
"""Decides whether a global route is fit for detailed routing."""

import argparse
import re
import sys


def last_overflow(log_text):
    """Edges short of tracks in the last overflow line of the global router."""
    short = None
    for line in log_text.splitlines():
        found = re.search(r"Overflow: (\d+) tracks on (\d+) gcell edges, (\d+) edges short of tracks", line)
        if found:
            short = int(found.group(3))
        found = re.search(r"(\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)", line)
        if found:
            short = 0 if found.group(3).startswith("all have free tracks") else int(found.group(1))
    return short


def worst_setup_slack(report_text):
    found = re.search(r"^worst slack max (-?[0-9.]+)", report_text, re.MULTILINE)
    return float(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of the global routing stage")
    parser.add_argument("report", help="timing report on the global routes")
    parser.add_argument("--least-slack", type=float, required=True, help="worst setup slack allowed, ps")
    args = parser.parse_args()

    short = last_overflow(open(args.log).read())
    slack = worst_setup_slack(open(args.report).read())
    failures = []
    if short is None:
        failures.append("no overflow figure in the global routing log")
    elif short > 0:
        failures.append(f"{short} gcell edges short of tracks")
    if slack is None:
        failures.append("no worst setup slack in the report")
    elif slack < args.least_slack:
        failures.append(f"worst setup slack {slack} ps, under {args.least_slack} ps")

    print(f"global route: edges short of tracks {short}, worst setup slack {slack} ps")
    if failures:
        print("not fit for detailed routing: " + "; ".join(failures))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
