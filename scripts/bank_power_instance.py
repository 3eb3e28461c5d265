#!/usr/bin/env python3
# Bank power at each instance

import argparse
import json
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CLASSES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]


def fail(message):
    print(f"bank power: {message}", flush=True)
    sys.exit(1)


def relative(path, root):
    try:
        return path.resolve().relative_to(root)
    except ValueError:
        return path.resolve()


# write the design and configuration copies for one instance
def write_copies(root, config, instance, folder):
    text = (root / config).read_text()
    settings = tomllib.loads(text)
    design_path = root / settings["design"]
    design = json.loads(design_path.read_text())
    if "instance" not in design.get("bench", {}):
        fail(f"{design_path} has no bench.instance")
    design["bench"]["instance"] = f"dut.{instance}"

    folder.mkdir(parents=True, exist_ok=True)
    design_copy = folder / design_path.name
    design_copy.write_text(json.dumps(design, indent=2) + "\n")

    # The configuration's name comes from its file name, so the copy keeps the original name.
    line = re.compile(r'^design\s*=\s*"[^"]*"\s*$', re.MULTILINE)
    if len(line.findall(text)) != 1:
        fail(f"{config} has no single design line to point at the copy")
    config_copy = folder / Path(config).name
    config_copy.write_text(line.sub(f'design = "{relative(design_copy, root)}"', text))

    # check that the copy differs only in its design line
    copied = tomllib.loads(config_copy.read_text())
    if {key: value for key, value in copied.items() if key != "design"} != \
            {key: value for key, value in settings.items() if key != "design"}:
        fail(f"{config_copy} differs from {config} beyond its design line")
    if (root / copied["design"]).resolve() != design_copy.resolve():
        fail(f"{config_copy} does not point at {design_copy}")
    return config_copy, design


def figures(report_path):
    if not report_path.is_file():
        fail(f"missing {report_path}")
    try:
        report = json.loads(report_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{report_path} has no power check")
    if power.get("status") != "pass":
        fail(f"power check of {report_path} is {power.get('status')}")
    values = {}
    for name in CLASSES:
        figure = power.get("figures", {}).get(name)
        if figure is None or figure.get("value") is None:
            fail(f"{report_path} has no figure {name}")
        values[name] = figure["value"]
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", nargs="+", help="bank instances of the top, such as u_bank1")
    parser.add_argument("--root", type=Path, default=REPO, help="checkout whose sign-off folders are used")
    parser.add_argument("--build", type=Path, required=True, help="folder for the copies and the sign-off outputs")
    parser.add_argument("--config", default="signoff/l2c_bank.toml")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--signoff", default="signoff")
    parser.add_argument("--reference", type=Path,
                        help="report.json of the bank's own sign-off, which the run at its own instance must repeat")
    parser.add_argument("--tolerance", type=float, default=0.001, help="relative, for --reference")
    args = parser.parse_args()

    root = args.root.resolve()
    build = args.build if args.build.is_absolute() else root / args.build
    for instance in args.instances:
        if not re.fullmatch(r"u_\w+", instance):
            fail(f"{instance} is not an instance name of the top")

    settings = tomllib.loads((root / args.config).read_text())
    own_instance = json.loads((root / settings["design"]).read_text())["bench"]["instance"]
    if args.reference and own_instance.removeprefix("dut.") not in args.instances:
        print(f"bank power: no run at {own_instance.removeprefix('dut.')}, so {args.reference} is not compared")
    summary = build / "instances.json"
    results = json.loads(summary.read_text()) if summary.is_file() else {}
    for instance in args.instances:
        results.pop(instance, None)
        config_copy, design = write_copies(root, args.config, instance, build / "config" / instance)
        out = build / instance
        command = [args.signoff, "run", str(relative(config_copy, root)), "--only", "power",
                   "--out", str(out), "-j", str(args.jobs)]
        log = build / f"{instance}.log"
        print(f"bank power: {instance}: cd {root} && {' '.join(command)}", flush=True)

        # run sign-off's power check
        start = time.time()
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
            except OSError as error:
                fail(f"cannot run sign-off: {error}")
        lines = log.read_text(errors="replace").splitlines()
        verdict = next((line for line in reversed(lines) if line.startswith("SIGNOFF ")), "no verdict")
        verdict = verdict.split("; not run")[0]
        print(f"bank power: {instance}: exit {result.returncode}, {verdict}, {time.time() - start:.0f} s", flush=True)
        if result.returncode != 0:
            fail(f"{instance}: sign-off exit {result.returncode}, see {log}")

        results[instance] = figures(out / "report.json")
        summary.write_text(json.dumps(results, indent=2) + "\n")
        print(f"bank power: {instance}: {results[instance]['power_mw']:.4f} mW", flush=True)

        # repeat the bank's own figure at its own instance
        if args.reference and design["bench"]["instance"] == own_instance:
            expected = figures(args.reference)["power_mw"]
            error = results[instance]["power_mw"] / expected - 1
            print(f"bank power: {instance}: {error * 100:+.4f}% against {expected:.4f} mW of {args.reference}",
                  flush=True)
            if abs(error) > args.tolerance:
                fail(f"{instance} differs from the reference by more than {args.tolerance * 100:g}%")

    print(f"bank power: figures in {summary}")
    for instance, values in results.items():
        print(f"{instance:10s} {values['power_mw']:9.4f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
