#!/usr/bin/env python3
"""Netlist without some output ports"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # find the top module
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(args.top), text, re.M)
    if not start:
        sys.exit(f"remove_ports: no module {args.top} in {args.netlist}")
    end = text.find("endmodule", start.end())
    if end < 0:
        sys.exit(f"remove_ports: module {args.top} has no end")
    body = text[start.start():end]

    # The netlist keeps the net of each port, so that its drivers and loads stay connected.
    for port in args.port:
        header_end = body.index(";") + 1
        header = body[:header_end]
        header, count = re.subn(r"(?<=[(,\s])%s\s*(,\s*)?(?=[\s,)])" % re.escape(port), "", header, count=1)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not a port of {args.top}")
        header = re.sub(r",\s*\)", ")", header)
        rest = body[header_end:]
        rest, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port),
                              r"\1wire\2%s;" % port, rest, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports: {port} is not an output of {args.top}")
        body = header + rest
        print(f"remove_ports: {args.top}.{port} removed")

    with open(args.out, "w") as handle:
        handle.write(text[:start.start()] + body + text[end:])


if __name__ == "__main__":
    main()
