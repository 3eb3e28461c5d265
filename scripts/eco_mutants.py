#!/usr/bin/env python3
# Mutants of the ECC log change

import argparse
import json
import shlex
import shutil
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_bench import ROOT, file_list, run, verdict  # noqa: E402

CHANGED = "rtl/top/l2c_regs_core.sv"

# Each mutant breaks one line that the patch wrote.
MUTANTS = [
    ("ties go to the higher bank", "if (ecc_bank_class >= ecc_event_class) begin",
     "if (ecc_bank_class > ecc_event_class) begin"),
    ("an event of the held class loads", "assign ecc_load = ecc_event && (ecc_event_class > ecc_held_class);",
     "assign ecc_load = ecc_event && (ecc_event_class >= ecc_held_class);"),
    ("every event loads, as in release 1.1", "assign ecc_load = ecc_event && (ecc_event_class > ecc_held_class);",
     "assign ecc_load = ecc_event;"),
    ("the clear of bit 1 is ignored", "if (ecc_seen_q[1] && !ecc_clear[1]) begin",
     "if (ecc_seen_q[1]) begin"),
    ("the clear of bit 2 is ignored", "end else if (ecc_seen_q[2] && !ecc_clear[2]) begin",
     "end else if (ecc_seen_q[2]) begin"),
    ("uncorrectable ranks as corrected", "2'd1: ecc_bank_class = CLASS_UNCORRECTABLE;",
     "2'd1: ecc_bank_class = CLASS_CORRECTED;"),
    ("tag parity ranks as corrected", "2'd2: ecc_bank_class = CLASS_TAG_PARITY;",
     "2'd2: ecc_bank_class = CLASS_CORRECTED;"),
    ("a held tag parity event is not held", "ecc_held_class = CLASS_TAG_PARITY;",
     "ecc_held_class = CLASS_NONE;"),
    ("the address is chosen without the class", "ecc_event_address = {ecc_line[26 * bank +: 26], 1'(bank)};\n        end",
     "end\n        ecc_event_address = {ecc_line[26 * bank +: 26], 1'(bank)};"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", default="build/eco/src", help="patched copies of rtl/, tb/ and model/")
    parser.add_argument("--design", default="designs/l2c_top_eco.json")
    parser.add_argument("--sim", required=True, help="four-state simulator command, reading -f FILES")
    parser.add_argument("--run", default="+test=ecc", help="the bench run that each mutant must fail")
    parser.add_argument("--out", default="build/eco-mutants")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    sources = ROOT / args.sources
    design = json.loads((ROOT / args.design).read_text())
    period = design["clocks"][0]["period_ns"]
    original = (sources / CHANGED).read_text()
    out = ROOT / args.out
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # each mutant in a copy of the patched sources, the unmutated copy first
    def simulate(index, name, old, new):
        folder = out / f"m{index}"
        shutil.copytree(sources / "rtl", folder / "rtl")
        if old is not None:
            if original.count(old) != 1:
                return index, name, "the mutated line is not found once"
            (folder / CHANGED).write_text(original.replace(old, new))
        prefix = str(Path(args.sources)) + "/rtl/"
        copy = dict(design, files=[str(folder / "rtl" / item[len(prefix):]) if item.startswith(prefix) else item
                                   for item in design["files"]])
        listing = file_list(copy, folder)
        log = folder / "four_state.log"
        command = shlex.split(args.sim) + ["-f", str(listing), "--top", design["bench"]["top"], "-DFUNCTIONAL",
                                           "--timescale", "1ns/1ps"] + args.run.split() + [f"+period_ns={period}"]
        code, seconds = run(command, log)
        return index, name, verdict(log) if code == 0 else f"exit {code}, {verdict(log)}"

    jobs = [(0, "none", None, None)] + [(index + 1, *mutant) for index, mutant in enumerate(MUTANTS)]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: simulate(*job), jobs))

    caught = 0
    failed = False
    for index, name, result in results:
        if index == 0:
            print(f"eco_mutants: unmutated: {result}")
            failed |= result != "PASS"
            continue
        fault = result.startswith("BENCH FAIL") or (result.startswith("exit") and "BENCH FAIL" in result)
        caught += fault
        if not fault:
            failed = True
        print(f"eco_mutants: mutant {index} ({name}): {'caught' if fault else 'survived'}, {result}")
    print(f"eco_mutants: {caught} of {len(MUTANTS)} caught by the run {args.run}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
