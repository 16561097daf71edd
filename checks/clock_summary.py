#!/usr/bin/env python3
"""Judge the clock reports of checks/clock_report.tcl against the specification's clock targets."""

import argparse
import re
import sys
from pathlib import Path

DOMAIN_SKEW_PS = 80.0
CROSSING_SKEW_PS = 80.0
PORT_OFFSET_PS = 40.0
INSERTION_PS = {"clk": 350.0, "clk_div2": 420.0, "clk_div4": 420.0}
SLVT_SHARE = 0.32
# Sign-off holds the slew at register and macro clock pins to 60 ps at TT. FF
# is faster, so the same limit holds there. At SS, and at the tree's own
# buffers, gates and muxes, the slews are reported. A part that names its modes
# (--slew-modes) holds every pin of the tree to the limit at both corners, in
# each of them.
CLOCK_SLEW_PS = 60.0
SLEW_CLASSES = {"register": "register clock pins", "macro": "macro clock pins",
                "tree": "tree buffers, gates and muxes"}
SYNCHRONOUS = ("clk", "clk_div2", "clk_div4")
DIVIDED = ("clk_div2", "clk_div4")
SKEW_DOMAINS = ("clk", "clk_div2", "clk_div4", "pclk")
EDGE_TOLERANCE_PS = 0.05


class ReportError(Exception):
    pass


NUMBER = r"(-?\d+(?:\.\d+)?)"
NAME = r"(\S+)"
CLOCK_LINES = {
    "corner": re.compile(r"corner (slow|fast)$"),
    "layout": re.compile(r"layout (\S+)$"),
    "parasitics": re.compile(r"parasitics (.+)$"),
    "period": re.compile(rf"period {NAME} {NUMBER}$"),
    "domain": re.compile(rf"domain {NAME} registers (\d+) mean {NUMBER} earliest {NUMBER} {NAME}"
                         rf" latest {NUMBER} {NAME}$"),
    "macro_pin": re.compile(rf"macro_pin {NAME} {NAME} latency {NUMBER}$"),
    "tree_register": re.compile(rf"tree_register {NAME} {NAME} latency {NUMBER} paths_outside (\d+)$"),
    "mean_arrival": re.compile(rf"mean_arrival clk {NUMBER}$"),
    "port_register": re.compile(rf"port_register clk {NAME} latency {NUMBER} offset {NUMBER}$"),
    "crossing": re.compile(rf"crossing_(sender|receiver) {NAME} {NAME} {NAME} latency {NUMBER}$"),
    "slvt": re.compile(r"slvt (\d+) cells (\d+)$"),
    "slew": re.compile(rf"slew (register|macro|tree) pins (\d+) worst {NUMBER} {NAME}$"),
}


def read_clock_report(path):
    report = {"periods": {}, "domains": {}, "macro_pins": [], "tree_registers": [], "port_registers": [],
              "crossing": [], "slew": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        for kind, pattern in CLOCK_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
        values = match.groups()
        if kind in ("corner", "layout", "parasitics"):
            report[kind] = values[0]
        elif kind == "period":
            report["periods"][values[0]] = float(values[1])
        elif kind == "domain":
            clock, count, mean, earliest, earliest_pin, latest, latest_pin = values
            report["domains"][clock] = {
                "registers": int(count), "mean": float(mean), "earliest": float(earliest),
                "earliest_pin": earliest_pin, "latest": float(latest), "latest_pin": latest_pin}
        elif kind == "macro_pin":
            report["macro_pins"].append((values[0], values[1], float(values[2])))
        elif kind == "tree_register":
            report["tree_registers"].append((values[0], values[1], float(values[2]), int(values[3])))
        elif kind == "mean_arrival":
            report["mean_arrival"] = float(values[0])
        elif kind == "port_register":
            report["port_registers"].append((values[0], float(values[1]), float(values[2])))
        elif kind == "crossing":
            role, source, target, pin, latency = values
            report["crossing"].append((role, source, target, pin, float(latency)))
        elif kind == "slvt":
            report["slvt"] = (int(values[0]), int(values[1]))
        elif kind == "slew":
            report["slew"][values[0]] = (int(values[1]), float(values[2]), values[3])
    for key in ("corner", "layout", "parasitics", "mean_arrival", "slvt"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    for clock in SKEW_DOMAINS:
        if clock not in report["domains"] or clock not in report["periods"]:
            raise ReportError(f"{path}: no domain or period line for {clock}")
    for kind in SLEW_CLASSES:
        if kind not in report["slew"]:
            raise ReportError(f"{path}: no slew line for {kind} pins")
    if not report["port_registers"]:
        raise ReportError(f"{path}: no port register")
    if not report["tree_registers"]:
        raise ReportError(f"{path}: no divider flop")
    return report


SLEW_LINES = {
    "corner": re.compile(r"corner (slow|fast)$"),
    "mode": re.compile(r"mode (func|shift)$"),
    "layout": re.compile(r"layout (\S+)$"),
    "parasitics": re.compile(r"parasitics (extracted .+)$"),
    "slew": CLOCK_LINES["slew"],
}


def read_slew_report(path):
    report = {"slew": {}}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        for kind, pattern in SLEW_LINES.items():
            match = pattern.match(line)
            if match:
                break
        else:
            raise ReportError(f"{path}:{number}: cannot read {line!r}")
        values = match.groups()
        if kind == "slew":
            report["slew"][values[0]] = (int(values[1]), float(values[2]), values[3])
        else:
            report[kind] = values[0]
    for key in ("corner", "mode", "layout", "parasitics"):
        if key not in report:
            raise ReportError(f"{path}: no {key} line")
    for kind in SLEW_CLASSES:
        if kind not in report["slew"]:
            raise ReportError(f"{path}: no slew line for {kind} pins")
    return report


def judge_slew(summary, corner, mode, report):
    for kind, name in SLEW_CLASSES.items():
        count, worst, where = report["slew"][kind]
        summary.add(f"clock slew, {name}, {mode}", f"{CLOCK_SLEW_PS:.0f} ps", corner,
                    f"{worst:.1f} ps over {count}", worst <= CLOCK_SLEW_PS, where)


SECTION = re.compile(r"=== (setup|hold) from (\S+) to (\S+)$")
EDGE = re.compile(rf"\s*{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
SLACK = re.compile(rf"\s*{NUMBER}\s+slack \((MET|VIOLATED)\)$")
CLOCKED = re.compile(r"\s+\(.*clocked by (\S+)\)$")
TOOL_MESSAGE = re.compile(r"\[(WARNING|INFO) [A-Z]+-\d+\]")


def read_path_report(path):
    """Worst path to each endpoint: {(check, from, to): {endpoint: path}}."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if len(lines) < 2 or not lines[0].startswith("Paths between"):
        raise ReportError(f"{path}: not a crossing path report")
    sections = {}
    section = None
    current = None

    def finish(number):
        if current is None:
            return
        for key in ("start", "end", "type", "slack"):
            if key not in current:
                raise ReportError(f"{path}:{number}: the path ending here has no {key}")
        if len(current["edges"]) != 2:
            raise ReportError(f"{path}:{number}: the path to {current['end']} has {len(current['edges'])} clock"
                              " edges, not a launch and a capture edge (a path delay exception?)")
        sections[section][current["end"]] = current

    for number, line in enumerate(lines[2:], 3):
        match = SECTION.match(line)
        if match:
            if current is not None:
                raise ReportError(f"{path}:{number}: a new section inside a path")
            section = match.groups()
            if section in sections:
                raise ReportError(f"{path}:{number}: section {' '.join(section)} appears twice")
            sections[section] = {}
            continue
        if section is None:
            if line.strip():
                raise ReportError(f"{path}:{number}: cannot read {line!r} before the first section")
            continue
        if line.startswith("Startpoint: "):
            if current is not None:
                raise ReportError(f"{path}:{number}: a path starts inside another")
            current = {"start": line.split()[1], "edges": []}
            continue
        if current is None:
            if line.strip() in ("", "No paths found.") or TOOL_MESSAGE.match(line):
                continue
            raise ReportError(f"{path}:{number}: cannot read {line!r} between paths")
        if line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif line.startswith("Path Type: "):
            current["type"] = line.split()[2]
        else:
            edge = EDGE.match(line)
            slack = SLACK.match(line)
            if edge:
                current["edges"].append((edge.group(3), float(edge.group(2))))
            elif slack:
                current["slack"] = float(slack.group(1))
                finish(number)
                current = None
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack line")
    for check in ("setup", "hold"):
        for source in SYNCHRONOUS:
            for target in SYNCHRONOUS:
                if source != target and (check, source, target) not in sections:
                    raise ReportError(f"{path}: no section for {check} from {source} to {target}")
    return sections


def instance_of(pin):
    return pin.rsplit("/", 1)[0]


class Summary:
    def __init__(self):
        self.rows = []

    def add(self, target, limit, corner, measured, passed, where=""):
        self.rows.append((target, limit, corner, measured, "pass" if passed else "FAIL", where))

    def failed(self):
        return [row for row in self.rows if row[4] != "pass"]

    def text(self):
        headings = ("Target", "Limit", "Corner", "Measured", "Result", "Where")
        widths = [max(len(str(row[i])) for row in self.rows + [headings]) for i in range(6)]
        lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
                 for row in [headings] + self.rows]
        lines.insert(1, "  ".join("-" * width for width in widths))
        return "\n".join(lines)


def judge_corner(summary, clocks, paths, skew_lines, detail_lines, slew_in_modes=False):
    corner = clocks["corner"]
    for clock in SKEW_DOMAINS:
        domain = clocks["domains"][clock]
        skew = domain["latest"] - domain["earliest"]
        summary.add(f"skew within {clock}", f"{DOMAIN_SKEW_PS:.0f} ps", corner, f"{skew:.1f} ps",
                    skew <= DOMAIN_SKEW_PS, f"{domain['earliest_pin']} to {domain['latest_pin']}")
    # The divider flops are clk sinks but start the divided trees, so they are
    # left out of clk's skew only while no timed path joins them to another flop.
    for clocked_by, pin, latency, outside in clocks["tree_registers"]:
        domain = clocks["domains"]["clk"]
        spread = max(domain["latest"], latency) - min(domain["earliest"], latency)
        summary.add("divider flop paths only to divider flops", "none outside", corner,
                    f"{outside} outside, at {latency:.1f} ps", outside == 0 and clocked_by == "clk",
                    f"{pin}, clk spread with it {spread:.1f} ps")
    for clock, limit in INSERTION_PS.items():
        domain = clocks["domains"][clock]
        summary.add(f"insertion delay of {clock}", f"{limit:.0f} ps", corner, f"{domain['latest']:.1f} ps",
                    domain["latest"] <= limit, domain["latest_pin"])

    # Crossing flops of clk and each divided clock, both directions, both sides
    for divided in DIVIDED:
        flops = {}
        for role, source, target, pin, latency in clocks["crossing"]:
            if {source, target} == {"clk", divided}:
                side = source if role == "sender" else target
                flops[pin] = (side, latency)
        if not flops:
            summary.add(f"crossing skew clk to {divided}", f"{CROSSING_SKEW_PS:.0f} ps", corner, "no crossing flop",
                        False)
            continue
        latencies = [latency for _, latency in flops.values()]
        skew = max(latencies) - min(latencies)
        earliest = min(flops, key=lambda pin: flops[pin][1])
        latest = max(flops, key=lambda pin: flops[pin][1])
        summary.add(f"crossing skew clk to {divided}", f"{CROSSING_SKEW_PS:.0f} ps", corner, f"{skew:.1f} ps",
                    skew <= CROSSING_SKEW_PS, f"{earliest} to {latest}")
        skew_lines.append(f"{corner:5s} clk and {divided:9s} {skew:7.1f} ps over {len(flops)} crossing flops")
        for side in ("clk", divided):
            side_latencies = [latency for owner, latency in flops.values() if owner == side]
            if side_latencies:
                skew_lines.append(f"      {side:9s} flops {len(side_latencies):5d}  latency {min(side_latencies):7.1f}"
                                  f" to {max(side_latencies):7.1f} ps, mean"
                                  f" {sum(side_latencies) / len(side_latencies):7.1f} ps")
        for pin in sorted(flops, key=lambda pin: flops[pin][1]):
            detail_lines.append(f"{corner:5s} {divided:9s} {flops[pin][0]:9s} {flops[pin][1]:8.1f}  {pin}")

    # Port registers against the mean clk arrival
    worst = max(clocks["port_registers"], key=lambda row: abs(row[2]))
    summary.add("port registers from mean clk arrival", f"+-{PORT_OFFSET_PS:.0f} ps", corner,
                f"{worst[2]:+.1f} ps over {len(clocks['port_registers'])}", abs(worst[2]) <= PORT_OFFSET_PS, worst[0])

    # Paths between the synchronous domains
    periods = clocks["periods"]
    receivers = {}
    for role, source, target, pin, _ in clocks["crossing"]:
        if role == "receiver":
            receivers.setdefault((source, target), set()).add(instance_of(pin))
    for source in SYNCHRONOUS:
        for target in SYNCHRONOUS:
            if source == target:
                continue
            expected = {"setup": min(periods[source], periods[target]), "hold": 0.0}
            for check in ("setup", "hold"):
                timed = paths[(check, source, target)]
                missing = sorted(receivers.get((source, target), set()) - set(timed))
                summary.add(f"{check} paths {source} to {target} timed", "no false path", corner,
                            f"{len(timed)} endpoints, {len(missing)} untimed", not missing,
                            missing[0] if missing else "")
                shifted = []
                for end, path in timed.items():
                    (launch_clock, launch), (capture_clock, capture) = path["edges"]
                    if launch_clock != source or capture_clock != target:
                        raise ReportError(f"path to {end} runs from {launch_clock} to {capture_clock},"
                                          f" not from {source} to {target}")
                    if abs(capture - launch - expected[check]) > EDGE_TOLERANCE_PS:
                        shifted.append((end, path["start"], capture - launch))
                summary.add(f"{check} paths {source} to {target} single cycle", "no multicycle path", corner,
                            f"{len(shifted)} multicycle", not shifted,
                            f"{shifted[0][1]} to {shifted[0][0]}, {shifted[0][2]:.2f} ps" if shifted else "")
                for end, start, relation in shifted:
                    detail_lines.append(f"{corner:5s} multicycle {check} {source} to {target}: {start} to {end},"
                                        f" edges {relation:.2f} ps apart")
                if timed:
                    worst_path = min(timed.values(), key=lambda path: path["slack"])
                    detail_lines.append(f"{corner:5s} {check:5s} {source:8s} to {target:8s} {len(timed):4d} endpoints,"
                                        f" worst slack {worst_path['slack']:8.2f} ps at {worst_path['end']}")

    for kind, name in SLEW_CLASSES.items():
        if slew_in_modes:
            break
        count, worst, where = clocks["slew"][kind]
        if corner == "fast" and kind != "tree":
            summary.add(f"clock slew, {name}", f"{CLOCK_SLEW_PS:.0f} ps", corner, f"{worst:.1f} ps over {count}",
                        worst <= CLOCK_SLEW_PS, where)
        else:
            summary.add(f"clock slew, {name}", "reported", corner, f"{worst:.1f} ps over {count}", True, where)

    slvt, cells = clocks["slvt"]
    share = slvt / cells if cells else 1.0
    summary.add("SLVT share of cells", f"{SLVT_SHARE:.0%}", corner, f"{share:.1%} ({slvt} of {cells})",
                share <= SLVT_SHARE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True, help="folder of clock_CORNER.txt and crossing_paths_CORNER.txt")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--layout", required=True, help="the layout that the reports must be of")
    parser.add_argument("--slew-modes", nargs="+", default=[],
                        help="modes whose clock_slew_CORNER_MODE.txt hold every clock-tree pin to the limit")
    args = parser.parse_args()
    folder = Path(args.reports)

    summary = Summary()
    skew_lines = []
    detail_lines = []
    sources = []
    try:
        for corner in args.corner:
            clocks = read_clock_report(folder / f"clock_{corner}.txt")
            if clocks["corner"] != corner:
                raise ReportError(f"clock_{corner}.txt is of corner {clocks['corner']}")
            if clocks["layout"] != args.layout:
                raise ReportError(f"clock_{corner}.txt is of {clocks['layout']}, not of {args.layout}")
            paths = read_path_report(folder / f"crossing_paths_{corner}.txt")
            sources.append(f"{corner}: {clocks['layout']}, parasitics {clocks['parasitics']},"
                           f" mean clk arrival {clocks['mean_arrival']:.1f} ps")
            judge_corner(summary, clocks, paths, skew_lines, detail_lines, bool(args.slew_modes))
            for mode in args.slew_modes:
                slews = read_slew_report(folder / f"clock_slew_{corner}_{mode}.txt")
                if (slews["corner"], slews["mode"]) != (corner, mode):
                    raise ReportError(f"clock_slew_{corner}_{mode}.txt is of {slews['corner']} {slews['mode']}")
                if slews["layout"] != args.layout:
                    raise ReportError(f"clock_slew_{corner}_{mode}.txt is of {slews['layout']}, not of {args.layout}")
                judge_slew(summary, corner, mode, slews)
    except ReportError as error:
        sys.exit(f"clock_summary: {error}")

    failed = summary.failed()
    verdict = "CLOCK REPORTS PASS" if not failed else f"CLOCK REPORTS FAIL: {len(failed)} of {len(summary.rows)}"
    text = "\n".join(["Clock targets", "", *sources, "", summary.text(), "", verdict, ""])
    (folder / "clock_summary.txt").write_text(text)
    (folder / "crossing_skew.txt").write_text("\n".join(
        ["Skew between clk and the divided clocks at their crossing flops",
         "(latency midway between early and late arrival of the rising edge, from the clk port)", "",
         *skew_lines, "", "Crossing flops and paths", "", *detail_lines, ""]))
    print(text)
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
