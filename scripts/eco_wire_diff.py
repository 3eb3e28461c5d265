#!/usr/bin/env python3
# Nets whose wires or pins differ between two DEF files of one design
#
# Reads the NETS section of each DEF, keeps each net's statement as written (its pins and
# its routing), and lists every net of the second DEF whose statement differs from the first
# DEF's, or that the first DEF lacks. Nets that only the first DEF has are counted apart.

import argparse
import re
import sys
from pathlib import Path


def read_nets(path):
    nets = {}
    inside = False
    name = None
    parts = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                if re.match(r"\s*NETS \d+ ;", line):
                    inside = True
                continue
            if re.match(r"\s*END NETS", line):
                break
            text = line.strip()
            if name is None:
                match = re.match(r"- (\S+)", text)
                if not match:
                    if text:
                        sys.exit(f"eco_wire_diff: unparsed line in the NETS of {path}: {text[:80]}")
                    continue
                name = match.group(1)
                parts = [text[match.end():]]
            else:
                parts.append(text)
            if text.endswith(";"):
                nets[name] = " ".join(" ".join(parts).split())
                name = None
    if not inside:
        sys.exit(f"eco_wire_diff: {path} has no NETS section")
    if name is not None:
        sys.exit(f"eco_wire_diff: the NETS of {path} end inside net {name}")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="DEF before the change")
    parser.add_argument("--after", required=True, help="DEF after the change")
    parser.add_argument("--out", required=True, help="list of changed nets, one a line")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    added = sorted(name for name in after if name not in before)
    changed = sorted(name for name in after if name in before and after[name] != before[name])
    removed = sorted(name for name in before if name not in after)
    Path(args.out).write_text("".join(f"{name}\n" for name in added + changed))
    print(f"eco_wire_diff: {len(before)} nets before, {len(after)} after: {len(changed)} with changed "
          f"wires or pins, {len(added)} new, {len(removed)} removed; {len(added) + len(changed)} listed")


if __name__ == "__main__":
    main()
