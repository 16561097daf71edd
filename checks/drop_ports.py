#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"drop_ports: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")

    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{args.netlist}: no module header for {args.top}")
    names = [name.strip() for name in header.group(1).split(",")]
    if not all(re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) for name in names):
        fail(f"{args.netlist}: the port list of {args.top} is not a plain list of names")

    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    if body_end < 0:
        fail(f"{args.netlist}: module {args.top} has no endmodule")
    body = text[body_start:body_end]

    for port in args.port:
        if port not in names:
            fail(f"{args.netlist}: {args.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            fail(f"{args.netlist}: no output declaration of {port} in {args.top}")

    ports = ",\n    ".join(names)
    result = text[:header.start()] + f"module {args.top} ({ports});" + body + text[body_end:]
    with open(args.output, "w") as handle:
        handle.write(result)


if __name__ == "__main__":
    main()
