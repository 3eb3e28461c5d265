#!/usr/bin/env python3
# Slack of the ECO's nets before and after

import argparse
import re
import sys
from pathlib import Path


def read(path):
    nets = {}
    design = None
    for line in Path(path).read_text().splitlines()[1:]:
        name, setup, hold = line.split()
        if name == "design":
            design = (float(setup), float(hold))
        else:
            nets[name] = (setup, hold)
    if design is None:
        sys.exit(f"eco_touched: {path} has no design line")
    return nets, design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margin", type=float, default=0.0, help="least hold slack allowed, in ns")
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    table = {}
    for path in args.reports:
        match = re.fullmatch(r"(release|eco)_(func|shift)_(slow|fast)\.txt", Path(path).name)
        if not match:
            sys.exit(f"eco_touched: cannot read the side, mode and corner of {path}")
        table[match.groups()] = read(path)

    failed = 0
    setup_misses = set()
    print(f"{'mode':6} {'corner':6} {'side':8} {'nets':>5} {'setup':>8} {'hold':>8} {'design setup':>13} {'design hold':>12}")
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            for side in ("release", "eco"):
                if (side, mode, corner) not in table:
                    sys.exit(f"eco_touched: no report of {side} {mode} {corner}")
                nets, design = table[(side, mode, corner)]
                setups = [float(setup) for setup, hold in nets.values() if re.fullmatch(r"-?[\d.]+", setup)]
                holds = [float(hold) for setup, hold in nets.values() if re.fullmatch(r"-?[\d.]+", hold)]
                if not setups or not holds:
                    sys.exit(f"eco_touched: no timed net in {side} {mode} {corner}")
                print(f"{mode:6} {corner:6} {side:8} {len(setups):5} {min(setups):8.3f} {min(holds):8.3f} "
                      f"{design[0]:13.3f} {design[1]:12.3f}")
                # Hold is judged here, before sign-off. Setup is sign-off's, and only counted.
                if side == "eco":
                    for name, (setup, hold) in nets.items():
                        if re.fullmatch(r"-?[\d.]+", hold) and float(hold) < args.margin:
                            print(f"eco_touched: {mode} {corner} hold {hold} ns on {name}, below {args.margin}")
                            failed += 1
                        if re.fullmatch(r"-?[\d.]+", setup) and float(setup) < 0:
                            setup_misses.add(name)
    print(f"eco_touched: {len(setup_misses)} of the ECO's nets are on paths that miss setup")
    if failed:
        print(f"eco_touched: FAIL, {failed} hold slacks below {args.margin} ns")
        sys.exit(1)
    print(f"eco_touched: PASS, every timed hold slack of the ECO's nets is at least {args.margin} ns")


if __name__ == "__main__":
    main()
