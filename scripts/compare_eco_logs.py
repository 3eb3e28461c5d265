#!/usr/bin/env python3
# Port logs of release 1.1 and the ECO

import argparse
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import compare_kit_logs as kit  # noqa: E402
import run_bench  # noqa: E402

SIDES = ("frozen", "eco")
SERIOUS = {1: "uncorrectable", 2: "tag parity"}

# The kit logger covers the cluster links and the memory port. This monitor adds the APB
# answers and scan_out, and the bank ECC events, which no port shows. The events are read
# inside the top only to find the cycle after which the two releases may differ.
MONITOR = """module l2c_eco_monitor (
  input logic         clk_core,
  input logic         pclk,
  input logic         apb_pwrite,
  input logic [11:2]  apb_paddr,
  input logic [31:0]  apb_pwdata,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic [39:0]  scan_out,
  input logic [3:0]   ecc_valid,
  input logic [7:0]   ecc_kind,
  input logic [103:0] ecc_line
);
  string path = "ports.log";
  int file = 0;
  longint cycle = 0;
  longint lines = 0;
  logic [31:0] held_prdata = 32'h0;
  logic [39:0] held_scan_out = 40'h0;

  initial begin
    void'($value$plusargs("port_log=%s", path));
    path = {path, ".monitor"};
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "monitor log: cannot open %s", path);
  end

  function void put(string text);
    $fwrite(file, "%0d %s\\n", cycle, text);
    lines++;
  endfunction

  always @(posedge clk_core) begin
    if (scan_out !== held_scan_out)
      put($sformatf("scan_out %h", scan_out));
    held_scan_out = scan_out;
    for (int bank = 0; bank < 4; bank++)
      if (ecc_valid[bank] !== 1'b0)
        put($sformatf("ecc bank %0d valid %b kind %0d line %h", bank, ecc_valid[bank],
                      ecc_kind[2 * bank +: 2], ecc_line[26 * bank +: 26]));
    cycle <= cycle + 1;
  end

  // sample each pclk edge, as the bench's APB driver does
  always @(posedge pclk) begin
    if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
      put($sformatf("apb ready %b error %b write %b addr %h wdata %h rdata %h", apb_pready, apb_pslverr,
                    apb_pwrite, {apb_paddr, 2'b00}, apb_pwdata, apb_prdata));
    else if (apb_prdata !== held_prdata)
      put($sformatf("apb rdata %h", apb_prdata));
    held_prdata = apb_prdata;
  end

  final begin
    $display("monitor log: %0d lines in %s", lines, path);
    $fclose(file);
  end

endmodule

bind l2c_top l2c_eco_monitor u_eco_monitor (.*);
"""

HEX = r"[0-9a-fA-FxXzZ]+"
BITS = r"[01xXzZ]+"
MONITOR_FORMS = [re.compile(rf"^(\d+) {form}$") for form in (
    rf"scan_out {HEX}",
    rf"ecc bank [0-3] valid {BITS} kind (\d+|x|X|z|Z) line {HEX}",
    rf"apb ready {BITS} error {BITS} write {BITS} addr {HEX} wdata {HEX} rdata {HEX}",
    rf"apb rdata {HEX}",
)]
EVENT = re.compile(r"^(\d+) ecc bank ([0-3]) valid 1 kind (\d+) line")


def log(message):
    print(f"eco-compare: {message}", flush=True)


def listing(design, folder, monitor):
    """Write the bench's file list with the port logger and the monitor added."""
    files = run_bench.file_list(design, folder)
    names = files.read_text().splitlines() + [str(ROOT / kit.LOGGER), str(monitor)]
    missing = [name for name in names if not Path(name).is_file()]
    if missing:
        raise RuntimeError(f"missing sources: {missing[:3]}")
    files.write_text("\n".join(names) + "\n")
    return files


def read_monitor(path):
    lines = path.read_text(errors="replace").splitlines()
    last = -1
    for number, line in enumerate(lines, 1):
        match = next((form.match(line) for form in MONITOR_FORMS if form.match(line)), None)
        if match is None:
            raise ValueError(f"{path}:{number}: unparsed line '{line[:120]}'")
        cycle = int(match.group(1))
        if cycle < last:
            raise ValueError(f"{path}:{number}: cycle {cycle} after cycle {last}")
        last = cycle
    return lines


def read_any(path):
    return read_monitor(path) if path.name.endswith(".monitor") else kit.read_log(path)


def first_serious(lines):
    """Return (cycle, text) of the first uncorrectable or tag parity event, or None."""
    for line in lines:
        match = EVENT.match(line)
        if match and int(match.group(3)) in SERIOUS:
            return int(match.group(1)), f"{SERIOUS[int(match.group(3))]} event in bank {match.group(2)}"
    return None


def up_to(lines, cutoff):
    if cutoff is None:
        return lines
    return [line for line in lines if int(line.split(" ", 1)[0]) <= cutoff]


def difference(left, right, labels):
    """Return an empty string when the lines agree, else the first difference in context."""
    common = min(len(left), len(right))
    index = next((k for k in range(common) if left[k] != right[k]), common)
    if index == common and len(left) == len(right):
        return ""
    width = max(len(label) for label in labels)
    text = [f"first difference at line {index + 1}"]
    for k in range(max(0, index - kit.CONTEXT), index):
        text.append(f"  {'both'.ljust(width)} {k + 1:>7}: {left[k]}")
    for label, lines in zip(labels, (left, right)):
        shown = lines[index:index + kit.CONTEXT]
        if not shown:
            text.append(f"> {label.ljust(width)} {index + 1:>7}: (end of log, {len(lines)} lines)")
        for k, line in enumerate(shown):
            text.append(f"{'>' if k == 0 else ' '} {label.ljust(width)} {index + k + 1:>7}: {line}")
    return "\n".join(text)


def monitor_count(output):
    counts = re.findall(r"^monitor log: (\d+) lines in", output.read_text(errors="replace"), flags=re.M)
    return int(counts[-1]) if counts else None


def judge(name, out, results, whole):
    """Compare one run. Return (problems, cutoff, reason, lines compared)."""
    problems = [f"{side} run {results[side]}" for side in SIDES if results[side] != "PASS"]
    logs = {}
    for side in SIDES:
        ports = out / side / f"{name}.ports"
        monitor = out / side / f"{name}.ports.monitor"
        if not ports.is_file() or not monitor.is_file():
            problems.append(f"{side} wrote no logs")
            continue
        count = monitor_count(out / side / f"{name}.log")
        written = sum(1 for _ in monitor.open())
        if count is None or count != written:
            problems.append(f"{side} monitor log holds {written} lines, the monitor wrote {count}")
        try:
            logs[side] = (read_any(ports), read_any(monitor))
        except (OSError, ValueError) as error:
            problems.append(str(error))
    if len(logs) < len(SIDES):
        return problems, None, "", 0

    # Cut both runs at the first serious event that either of them reports.
    cutoff = None
    reason = ""
    firsts = {side: first for side in SIDES if (first := first_serious(logs[side][1]))}
    if firsts and not whole:
        cutoff, what = min(firsts.values())
        sides = [side for side in SIDES if firsts.get(side) == (cutoff, what)]
        reason = f"first {what} at cycle {cutoff}" + ("" if len(sides) == len(SIDES) else f" ({sides[0]} only)")

    compared = 0
    for kind, index in (("port", 0), ("monitor", 1)):
        left, right = (up_to(logs[side][index], cutoff) for side in SIDES)
        if not left and not right and kind == "port":
            problems.append("no port activity before the cut")
        message = difference(left, right, SIDES)
        if message:
            print(f"{name} {kind} log:\n{message}")
            problems.append(f"{kind} logs differ")
        compared += len(left)
    return problems, cutoff, reason, compared


def compare_two(first, second):
    """Compare two given logs of one kind in full."""
    try:
        left, right = read_any(first), read_any(second)
    except (OSError, ValueError) as error:
        log(str(error))
        return 1
    if not left or not right:
        log(f"empty log: {first if not left else second}")
        return 1
    message = difference(left, right, tuple(f"{path.parent.name}/{path.name}" for path in (first, second)))
    if message:
        print(message)
        log("FAIL")
        return 1
    log(f"{len(left)} lines agree")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", default="designs/l2c_top.json", help="design of release 1.1")
    parser.add_argument("--eco", default="designs/l2c_top_eco.json", help="design with the patches applied")
    parser.add_argument("--out", default="build/eco-bench/compare")
    parser.add_argument("--sim", default="", help="four-state simulator command, reading -f FILES")
    parser.add_argument("--sim-random", default="",
                        help="four-state simulator options for a random start, with {seed} and {scope}")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of one run, such as '+test=ecc' (default: every run of both designs)")
    parser.add_argument("--whole", action="append", default=[], metavar="RUN",
                        help="compare this run to its end, past its first serious event (a run name, such as test=ecc)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--compare", nargs=2, metavar="LOG",
                        help="compare two port or monitor logs that are already written, and run nothing")
    args = parser.parse_args()

    if args.compare:
        return compare_two(*(Path(name) for name in args.compare))
    if not args.sim:
        log("no simulator command, give --sim")
        print("0 passed, 1 failed")
        return 1
    if "PDK_ROOT" not in os.environ:
        log("PDK_ROOT is not set")
        print("0 passed, 1 failed")
        return 1

    # both designs must name the same runs
    designs = {"frozen": json.loads((ROOT / args.frozen).read_text()),
               "eco": json.loads((ROOT / args.eco).read_text())}
    runs = designs["frozen"]["bench"]["plusargs"]
    if runs != designs["eco"]["bench"]["plusargs"]:
        log("the two designs list different runs")
        print("0 passed, 1 failed")
        return 1
    unknown = [plusargs for plusargs in args.run if plusargs not in runs]
    unknown += [name for name in args.whole if name not in [kit.run_name(plusargs) for plusargs in runs]]
    if unknown:
        log(f"no such run: {', '.join(unknown)}")
        print("0 passed, 1 failed")
        return 1
    runs = args.run or runs
    jobs = max(1, min(args.jobs, 4))
    cpus = sorted(os.sched_getaffinity(0))[:jobs]
    os.sched_setaffinity(0, cpus)

    # write the file lists
    out = ROOT / args.out
    listings = {}
    for side in SIDES:
        folder = out / side
        folder.mkdir(parents=True, exist_ok=True)
        monitor = folder / "l2c_eco_monitor.sv"
        monitor.write_text(MONITOR)
        try:
            listings[side] = listing(designs[side], folder, monitor)
        except RuntimeError as error:
            log(f"{side}: {error}")
            print("0 passed, 1 failed")
            return 1
        log(f"{side}: {len(listings[side].read_text().splitlines())} entries in {listings[side]}")

    # run every entry on both sides
    log(f"{len(runs)} runs on each side, {jobs} at a time")
    results = {}

    def job(side, plusargs):
        design = designs[side]
        try:
            status, seconds, _ = kit.simulate(args.sim, listings[side], design["bench"]["top"], plusargs,
                                              design["clocks"][0]["period_ns"], out / side, args.sim_random)
        except OSError as error:
            status, seconds = f"cannot start the simulator: {error}", 0.0
        log(f"{side} {kit.run_name(plusargs)}: {status} in {seconds:.1f} s")
        results[(side, plusargs)] = status

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        for future in [pool.submit(job, side, plusargs) for plusargs in runs for side in SIDES]:
            future.result()

    # compare each run up to its first serious event
    whole = []
    partial = []
    failed = []
    for plusargs in runs:
        name = kit.run_name(plusargs)
        problems, cutoff, reason, lines = judge(name, out, {side: results[(side, plusargs)] for side in SIDES},
                                                name in args.whole)
        if problems:
            failed.append(name)
            log(f"{name}: FAIL, {'; '.join(problems)}")
        elif cutoff is None:
            whole.append(name)
            log(f"{name}: {lines} lines agree over the whole run")
        else:
            partial.append(name)
            log(f"{name}: {lines} lines agree up to cycle {cutoff}, not compared after the {reason}")

    log(f"compared whole: {', '.join(whole) or 'none'}")
    log(f"compared up to a serious event only: {', '.join(partial) or 'none'}")
    if not whole:
        log("no run was compared to its end")
        failed = failed or ["none compared whole"]
    print(f"{len(whole) + len(partial)} passed, {len(failed)} failed")
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
