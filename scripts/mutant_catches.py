#!/usr/bin/env python3
# How each caught mutant of a sign-off run was caught

import argparse
import csv
import re
import sys
from pathlib import Path

STALL = re.compile(r"step of \w+ not done after \d+ cycles")


def kind_of(text):
    if "ERROR watchdog" in text or "BENCH FAIL watchdog" in text:
        return "watchdog", next((line for line in text.splitlines() if "watchdog" in line), "")
    errors = [line for line in text.splitlines() if line.startswith("ERROR") or "BENCH FAIL" in line]
    if not errors:
        return None, ""
    if STALL.search(errors[0]):
        return "stalled step", errors[0]
    return "check", errors[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", help="a sign-off run's mutants folder")
    args = parser.parse_args()
    folder = Path(args.mutants)
    table = folder / "mutants.csv"
    if not table.is_file():
        sys.exit(f"mutant-catches: no {table}")

    counts = {}
    problems = 0
    print(f"{'mutant':<7} {'draw':<8} {'run':<32} {'caught by':<13} first error")
    for row in csv.DictReader(table.open()):
        if row["verdict"] != "caught":
            continue
        log = folder / "runs" / f"{row['number']}.log"
        if not log.is_file():
            print(f"mutant-catches: mutant {row['number']}: no log {log}")
            problems += 1
            continue
        kind, line = kind_of(log.read_text(errors="replace"))
        if kind is None:
            print(f"mutant-catches: mutant {row['number']}: no error line in {log}")
            problems += 1
            continue
        counts[kind] = counts.get(kind, 0) + 1
        print(f"{row['number']:<7} {row['draw']:<8} {row['run'][:32]:<32} {kind:<13} {line[:100]}")

    print(", ".join(f"{count} by {kind}" for kind, count in sorted(counts.items())) or "no mutant caught")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
