#!/usr/bin/env python3
"""The floorplan check must fail on bad inputs: a macro turned the wrong way, a
missing DEF, a DEF cut short, routing in an M7 corridor, scan chains that
miss an ECO's record, a start over a part's ceiling, a core off the plan and
pins closer than a part's spacing. It runs on the flow's placed DEF, with the
layout settings in FLOW_CONFIG."""

import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "flow", "check_floorplan.py")


sys.path.insert(0, os.path.dirname(CHECK))
from check_floorplan import read_config  # noqa: E402


def run(def_file, netlist, config, chain_record=None, start_limit=None, settings=()):
    extra = ["--chain-record", chain_record] if chain_record else []
    extra += ["--max-start-utilization", str(start_limit)] if start_limit is not None else []
    extra += list(settings)
    result = subprocess.run([sys.executable, CHECK, "--def", def_file, "--netlist", netlist, "--config", config]
                            + extra, capture_output=True, text=True)
    return result.returncode, result.stdout


def main():
    build = os.environ.get("FLOW_BUILD", os.path.join(ROOT, "build", "flow"))
    placed = os.path.join(build, "place", "vistula_cdr.def")
    netlist = os.path.join(build, "synth", "vistula_cdr.v")
    config = os.path.join(ROOT, os.environ.get("FLOW_CONFIG", os.path.join("flow", "config.mk")))
    if not os.path.isfile(placed):
        print(f"{placed} is missing: run make place first")
        print("0 passed, 1 failed")
        return 1
    with open(placed) as text:
        layout = text.read()

    cases = []
    with tempfile.TemporaryDirectory() as scratch:
        # One macro mirrored the other way
        turned, count = re.subn(r"(fakeregfile_128x64 \+ (?:FIXED|PLACED) \( \d+ \d+ \) )(FN|N) ;",
                                lambda m: m.group(1) + ("N" if m.group(2) == "FN" else "FN") + " ;",
                                layout, count=1)
        rotated = os.path.join(scratch, "rotated.def")
        with open(rotated, "w") as out:
            out.write(turned)
        code, output = run(rotated, netlist, config)
        cases.append(("rotated macro", count == 1 and code == 1 and
                      re.search(r"^FAIL  (north|south) row orientation", output, re.M) is not None))

        # No DEF at all
        code, output = run(os.path.join(scratch, "absent.def"), netlist, config)
        cases.append(("missing DEF", code == 1 and "missing" in output))

        # A DEF cut off inside its components
        cut = os.path.join(scratch, "cut.def")
        with open(cut, "w") as out:
            out.write(layout[:layout.index("COMPONENTS") + 4000])
        code, output = run(cut, netlist, config)
        cases.append(("DEF cut short", code == 1 and "FAIL  input" in output))

        # Routing added to the first net, at the west edge of the middle
        # corridor (93.216 um on 1.0's core), where an M6-M7 via's M7 shape is
        # 32 nm wide
        first = layout.index("+ USE SIGNAL ;", layout.index("\nNETS "))
        core_x1, core_y1, core_x2, core_y2 = (float(v) for v in read_config(config)["CORE_AREA"].split())
        core_width = (core_x2 - core_x1) * 1000
        edge = round(core_x1 * 1000 + core_width / 2 - core_width / 18)

        def routed(route):
            return layout[:first] + "+ USE SIGNAL + ROUTED " + route + " ;" + layout[first + len("+ USE SIGNAL ;"):]

        for name, route, fails in (
                ("M7 wire in a corridor", f"M7 ( {edge + 11384} 60000 ) ( * 70000 )", True),
                ("M7 patch reaching a corridor", f"M7 ( {edge - 116} 60000 ) RECT ( 100 -16 140 16 )", True),
                ("M6-M7 via reaching a corridor", f"M6 ( {edge - 216} 60000 ) ( {edge - 6} * ) VIA67", True),
                ("M6-M7 via beside a corridor", f"M6 ( {edge - 216} 60000 ) ( {edge - 26} * ) VIA67", False)):
            path = os.path.join(scratch, "routed.def")
            with open(path, "w") as out:
                out.write(routed(route))
            code, output = run(path, netlist, config)
            flagged = re.search(r"^FAIL  M7 corridors clear", output, re.M) is not None
            cleared = re.search(r"^PASS  M7 corridors clear", output, re.M) is not None
            cases.append((name, (code == 1 and flagged) if fails else cleared))

        # An ECO's chain record: as placed, one chain a flop short of its
        # record, and every chain grown by 30 flops, over 2% for the longest
        code, output = run(placed, netlist, config)
        found = re.search(r"scan chain lengths +clk ([\d ]+); clk_div2 (\d+), clk_div4 (\d+), pclk (\d+)", output)
        lengths = [int(value) for value in found.group(1).split()] + [int(found.group(n)) for n in (2, 3, 4)]
        record = os.path.join(scratch, "eco_cells.tsv")

        def chains(rows):
            with open(record, "w") as out:
                for chain, (before, added) in enumerate(rows):
                    names = " ".join(f"new_{chain}_{n}" for n in range(added))
                    out.write(f"chain\t{chain}\t{before}\t{before + added}\t{names}\n")
            return run(placed, netlist, config, record)

        code, output = chains([(length, 0) for length in lengths])
        cases.append(("chains as recorded", re.search(r"^PASS  scan chain lengths \(ECO\)", output, re.M) is not None))
        code, output = chains([(length, 1 if chain == 0 else 0) for chain, length in enumerate(lengths)])
        cases.append(("chain short of its record", code == 1 and
                      re.search(r"^FAIL  scan chain lengths \(ECO\) +chain 0 has", output, re.M) is not None))
        code, output = chains([(length - 30, 30) for length in lengths])
        cases.append(("chains grown over 2%", code == 1 and
                      re.search(r"^FAIL  scan chain lengths \(ECO\) +every chain as recorded", output, re.M) is not None))

        # A speed grade's ceiling on the start, just under and just over it
        code, output = run(placed, netlist, config)
        start = float(re.search(r"utilization at start +([\d.]+)%", output).group(1))
        code, output = run(placed, netlist, config, start_limit=start + 0.1)
        cases.append(("start under the ceiling", re.search(r"^PASS  utilization at start", output, re.M) is not None))
        code, output = run(placed, netlist, config, start_limit=start - 0.1)
        cases.append(("start over the ceiling", code == 1 and
                      re.search(r"^FAIL  utilization at start .*at most", output, re.M) is not None))

        # The core as planned and a row off it
        sites = round((core_x2 - core_x1) / 0.054)
        rows = round((core_y2 - core_y1) / 0.27)
        code, output = run(placed, netlist, config, settings=["--core", str(sites), str(rows)])
        cases.append(("core as planned", re.search(r"^PASS  core outline", output, re.M) is not None))
        code, output = run(placed, netlist, config, settings=["--core", str(sites), str(rows + 1)])
        cases.append(("core off the plan", code == 1 and re.search(r"^FAIL  core outline", output, re.M) is not None))

        # Pins at the least spacing the part allows, and closer
        code, output = run(placed, netlist, config, settings=["--min-pin-pitch", "0.5"])
        cases.append(("pins spaced as allowed", re.search(r"^PASS  pin spacing", output, re.M) is not None))
        code, output = run(placed, netlist, config, settings=["--min-pin-pitch", "1.0"])
        cases.append(("pins too close", code == 1 and re.search(r"^FAIL  pin spacing", output, re.M) is not None))

    for name, passed in cases:
        print(f"{'PASS' if passed else 'FAIL'}  {name}")
    failed = sum(1 for _, passed in cases if not passed)
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
