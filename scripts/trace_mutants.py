#!/usr/bin/env python3
# Mutant traces at the top's ports

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import run_bench  # noqa: E402

DESIGN = "designs/l2c_top.json"
TRACE_FILES = ["tb/trace/l2c_trace_cases.sv", "tb/trace/l2c_trace_ports.sv", "tb/trace/l2c_trace_depth.sv"]
TRACE_DEFINE = "L2C_TRACE_CASES"
DOMAINS = {"core": "clk_core", "apb": "pclk"}

# Each mutant is a list of text edits of one module. With a scope, the edits go into a renamed
# copy of every module on the instance path, so that only that instance changes. Parent edits go
# into the copy of the module that holds the last instance of the scope.
MUTANTS = [
    {"name": "s3", "text": "u_port0.u_queue.input_write_q inverted while req_valid is low (l2c_request_queue.sv:77)",
     "scope": "u_port0.u_queue",
     "edits": [["        input_buffer_q <= req_buffer;\n      end\n",
                "        input_buffer_q <= req_buffer;\n      end else begin\n"
                "        input_write_q <= ~input_write_q;\n      end\n"]]},
    {"name": "s5", "text": "u_bank3.u_outbound.g_entry[6].err_q never reset (l2c_bank_outbound.sv:89)",
     "scope": "u_bank3.u_outbound",
     "edits": [["        err_q <= 1'b0;\n", ""],
               ["        err_q <= push_err;\n", ""],
               ["    assign entry_data[entry] = data_q;\n",
                "    if (entry == 6) begin : g_unreset\n"
                "      always_ff @(posedge entry_clk) err_q <= push_err;\n"
                "    end else begin : g_reset\n"
                "      always_ff @(posedge entry_clk or negedge rst_n) err_q <= !rst_n ? 1'b0 : push_err;\n"
                "    end\n\n"
                "    assign entry_data[entry] = data_q;\n"]]},
    {"name": "s7", "text": "u_port0.centre_err_q next value stuck at 0 (l2c_cluster_port.sv:489)",
     "scope": "u_port0",
     "edits": [["centre_err_q <= ~rx_last & (centre_err_q | rx_err);", "centre_err_q <= 1'b0;"]]},
    {"name": "s8", "text": "u_port1.g_copy[0].u_copy.g_entry[10].selected with write_pointer_q[3] stuck at 1 "
                           "(l2c_line_copy.sv:54)",
     "scope": "u_port1.u_copy",
     "parent_edits": [[".DEPTH (COPY_DEPTH)", ".DEPTH (COPY_DEPTH),\n      .PAIR  (pair)"]],
     "edits": [["  parameter int DEPTH = 8\n", "  parameter int DEPTH = 8,\n  parameter int PAIR = 0\n"],
               ["    assign selected = write_pointer_q == POINTER_BITS'(entry);",
                "    assign selected = (entry == 10 && PAIR == 0)\n"
                "                      ? ({1'b1, write_pointer_q[2:0]} == POINTER_BITS'(entry))\n"
                "                      : (write_pointer_q == POINTER_BITS'(entry));"]]},
    {"name": "s30", "text": "clock pin of u_bank3.u_outbound.g_entry[5].u_gate inverted (l2c_clock_gate.sv:11)",
     "scope": "u_bank3.u_outbound",
     "edits": [["    l2c_clock_gate u_gate (\n      .clk         (clk),",
                "    l2c_clock_gate u_gate (\n      .clk         ((entry == 5) ? ~clk : clk),"]]},
    {"name": "s32", "text": "u_order.peer_shared_q[8] stuck at 0 (l2c_order_point.sv:928)",
     "scope": "u_order",
     "edits": [["          peer_shared_q[e] <= answer_shared[peer_bank[e]];",
                "          peer_shared_q[e] <= (e == 8) ? 1'b0 : answer_shared[peer_bank[e]];"]]},
    {"name": "m50", "text": "cluster port op_here[0]: term 'op_kind[0] != OP_FILL' dropped",
     "module": "l2c_cluster_port",
     "edits": [["assign op_here[0] = op_valid[0] & (op_kind[0] != 3'(OP_FILL)) & (op_txn[0] == 4'(txn));",
                "assign op_here[0] = op_valid[0] & (op_txn[0] == 4'(txn));"]]},
    {"name": "m54", "text": "cluster port op_here[1]: term 'op_kind[1] != OP_FILL' dropped",
     "module": "l2c_cluster_port",
     "edits": [["assign op_here[1] = op_valid[1] & (op_kind[1] != 3'(OP_FILL)) & (op_txn[1] == 4'(txn));",
                "assign op_here[1] = op_valid[1] & (op_txn[1] == 4'(txn));"]]},
    {"name": "m79", "text": "crossbar centre u_out_gate enable: term '~rst_n' dropped",
     "module": "l2c_crossbar_centre",
     "edits": [[".enable      (beat_in | data_valid_q | ~rst_n),", ".enable      (beat_in | data_valid_q),"]]},
    {"name": "m106", "text": "line copy local_q load: 'push & selected' made 'push | selected'",
     "module": "l2c_line_copy",
     "edits": [["      end else if (push & selected) begin\n        local_q[entry] <= push_local;",
                "      end else if (push | selected) begin\n        local_q[entry] <= push_local;"]]},
    {"name": "m107", "text": "line copy local_q load: term 'push' dropped",
     "module": "l2c_line_copy",
     "edits": [["      end else if (push & selected) begin\n        local_q[entry] <= push_local;",
                "      end else if (selected) begin\n        local_q[entry] <= push_local;"]]},
    {"name": "m109", "text": "line copy id_q load: 'push & selected' made 'push | selected'",
     "module": "l2c_line_copy",
     "edits": [["      if (push & selected) begin\n        id_q[entry] <= push_id;",
                "      if (push | selected) begin\n        id_q[entry] <= push_id;"]]},
    {"name": "m118", "text": "ordering point u_answer_gate enable: '&' made '|'",
     "module": "l2c_order_point",
     "edits": [[".enable      (valid_q[e] & (own_pending_q[e] | peer_pending_q[e] | in_order_q[e])),",
                ".enable      (valid_q[e] | (own_pending_q[e] | peer_pending_q[e] | in_order_q[e])),"]]},
    {"name": "m119", "text": "ordering point u_answer_gate enable: term 'valid_q[e]' dropped",
     "module": "l2c_order_point",
     "edits": [[".enable      (valid_q[e] & (own_pending_q[e] | peer_pending_q[e] | in_order_q[e])),",
                ".enable      ((own_pending_q[e] | peer_pending_q[e] | in_order_q[e])),"]]},
]

print_lock = threading.Lock()


def log(message):
    with print_lock:
        print(f"mutant-traces: {message}", flush=True)


class EditError(Exception):
    pass


# sources

def module_files(folder, files):
    """The source of each module, by module name."""
    table = {}
    for name in files:
        for match in re.finditer(r"^\s*module\s+(\w+)", (folder / name).read_text(), flags=re.M):
            table[match.group(1)] = name
    return table


def replace_once(text, old, new, what):
    count = text.count(old)
    if count != 1:
        raise EditError(f"{what}: the text to replace occurs {count} times, not once: {old.strip()[:70]!r}")
    return text.replace(old, new)


def instance_pattern(instance):
    # the module name, an optional parameter list with one level of brackets inside, the instance
    return re.compile(r"\b(\w+)(\s*#\s*\((?:[^()]|\([^()]*\))*\))?\s+" + re.escape(instance) + r"\s*\(")


def module_text(text, module):
    match = re.search(rf"^\s*module\s+{module}\b.*?^endmodule\b", text, flags=re.M | re.S)
    if not match:
        raise EditError(f"module {module} not found")
    return match.group(0)


def build_tree(mutant, design, folder):
    """Mutated copy of rtl/ in folder, and the design's file list for it."""
    shutil.rmtree(folder / "rtl", ignore_errors=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    files = list(design["files"])
    owners = module_files(folder, files)
    name = mutant["name"]

    if mutant.get("scope"):
        # rename every module on the instance path below the top
        holder = folder / owners[design["top"]]
        holder_module = module_text(holder.read_text(), design["top"])
        chain = [holder]
        for instance in mutant["scope"].split("."):
            found = [match for match in instance_pattern(instance).finditer(holder_module)
                     if match.group(1) not in ("module", "begin", "end")]
            if len(found) != 1:
                raise EditError(f"{name}: instance {instance} found {len(found)} times in {holder.name}")
            child = found[0].group(1)
            if child not in owners:
                raise EditError(f"{name}: module {child} of {instance} is not a source of {DESIGN}")
            renamed = f"{child}_{name}"
            start, stop = found[0].span(1)
            text = holder.read_text()
            holder.write_text(replace_once(text, holder_module,
                                           holder_module[:start] + renamed + holder_module[stop:],
                                           f"{name}: {holder.name}"))

            child_module = module_text((ROOT / owners[child]).read_text(), child)
            holder_module = re.sub(rf"^(\s*module\s+){child}\b", rf"\g<1>{renamed}", child_module, count=1,
                                   flags=re.M)
            holder = folder / "rtl" / "trace" / f"{renamed}.sv"
            holder.parent.mkdir(exist_ok=True)
            holder.write_text(holder_module + "\n")
            files.insert(files.index(owners[child]) + 1, str(holder.relative_to(folder)))
            chain.append(holder)
        target = chain[-1]

        # edits of the instance's own pins go into the module that holds it
        text = chain[-2].read_text()
        for index, (old, new) in enumerate(mutant.get("parent_edits", [])):
            text = replace_once(text, old, new, f"{name}: parent edit {index + 1}")
        chain[-2].write_text(text)
    else:
        module = mutant["module"]
        if module not in owners:
            raise EditError(f"{name}: module {module} is not a source of {DESIGN}")
        target = folder / owners[module]

    text = target.read_text()
    for index, (old, new) in enumerate(mutant["edits"]):
        text = replace_once(text, old, new, f"{name}: edit {index + 1}")
    target.write_text(text)

    diff = subprocess.run(["diff", "-ruN", str(ROOT / "rtl"), str(folder / "rtl")], capture_output=True, text=True)
    if diff.returncode != 1:
        raise EditError(f"{name}: the mutated copy does not differ from rtl/ ({diff.stderr.strip()})")
    (folder / "mutation.diff").write_text(diff.stdout)
    return files


# runs

def run_name(plusargs):
    return plusargs.replace("+", "").replace(" ", ",")


# Take the bench once, because tb/ of the work tree can change while the traces run.
def snapshot(folder):
    shutil.rmtree(folder, ignore_errors=True)
    for name in ("tb", "model"):
        shutil.copytree(ROOT / name, folder / name)
    return folder


def file_list(design, files, tree, bench, folder):
    copy = dict(design, files=[str(tree / name) for name in files],
                bench=dict(design["bench"], files=[str(bench / name) for name in design["bench"]["files"]]))
    listing = run_bench.file_list(copy, folder)
    listing.write_text(listing.read_text() + "".join(f"{bench / name}\n" for name in TRACE_FILES))
    return listing


def simulate(settings, listing, plusargs, folder, limit):
    """One run with its trace: (status, seconds), status PASS or the bench's verdict."""
    name = run_name(plusargs)
    trace = folder / f"{name}.trace"
    output = folder / f"{name}.log"
    trace.unlink(missing_ok=True)
    words = shlex.split(settings.sim) + ["-f", str(listing), "--top", settings.top, "-DFUNCTIONAL",
                                         f"-D{TRACE_DEFINE}", "--timescale", "1ns/1ps"]
    seed = run_bench.random_seed(plusargs)
    if seed is not None:
        if seed < 0 or not settings.sim_random:
            return "random start without a seed or without --sim-random", 0.0
        words += shlex.split(settings.sim_random.format(seed=seed, scope=f"{settings.top}.dut"))
    words += plusargs.split() + [f"+period_ns={settings.period}", f"+trace_log={trace}"]
    start = time.time()
    with open(output, "w") as handle:
        handle.write("# " + " ".join(words) + "\n")
        handle.flush()
        try:
            code = subprocess.run(words, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = time.time() - start
    if code == "timeout":
        return f"timed out after {limit:.0f} s", seconds
    text = output.read_text(errors="replace")
    counts = re.findall(r"^trace: (\d+) lines, (\d+) core and (\d+) APB cycles", text, flags=re.M)
    written = sum(1 for _ in trace.open()) if trace.is_file() else None
    if not counts or written != int(counts[-1][0]):
        return f"exit {code}, trace holds {written} lines, its logger reported " \
               f"{counts[-1][0] if counts else 'none'}", seconds
    result = run_bench.verdict(output)
    if code != 0:
        return f"exit {code}, {result}", seconds
    return result, seconds


def read_trace(path):
    """Lines of each clock domain as (cycle, port, value), and the cycles that each domain ran."""
    lines = {"core": [], "apb": []}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[0] not in lines or not words[1].isdigit():
            raise ValueError(f"{path}:{number}: unparsed line {line!r}")
        lines[words[0]].append((int(words[1]), words[2], words[3]))
    log_text = path.with_suffix(".log").read_text(errors="replace")
    counts = re.findall(r"^trace: \d+ lines, (\d+) core and (\d+) APB cycles", log_text, flags=re.M)
    ends = {"core": int(counts[-1][0]), "apb": int(counts[-1][1])}
    return lines, ends


def first_difference(reference_path, mutant_path, periods):
    """The earliest difference as (time_ns, text), or None where the traces agree."""
    reference, reference_end = read_trace(reference_path)
    mutant, mutant_end = read_trace(mutant_path)
    found = []
    for domain in ("core", "apb"):
        ours, theirs = reference[domain], mutant[domain]
        index = next((k for k, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
        if index == len(ours) == len(theirs):
            if reference_end[domain] != mutant_end[domain]:
                cycle = min(reference_end[domain], mutant_end[domain])
                found.append((cycle * periods[domain], f"{domain} cycle {cycle}: the run ends at cycle "
                              f"{mutant_end[domain]}, the reference at {reference_end[domain]}"))
            continue
        cycle = min(side[index][0] for side in (ours, theirs) if index < len(side))
        if cycle >= min(reference_end[domain], mutant_end[domain]):
            found.append((cycle * periods[domain], f"{domain} cycle {cycle}: the run ends at cycle "
                          f"{mutant_end[domain]}, the reference at {reference_end[domain]}"))
            continue
        before = {port: value for at, port, value in ours if at == cycle}
        after = {port: value for at, port, value in theirs if at == cycle}
        ports = sorted(set(before) | set(after), key=lambda port: (before.get(port) == after.get(port), port))
        ports = [port for port in ports if before.get(port) != after.get(port)]
        shown = []
        for port in ports[:3]:
            values = [short(side.get(port, "(held)")) for side in (before, after)]
            shown.append(f"{port} {values[0]} against {values[1]}")
        more = f" and {len(ports) - 3} more" if len(ports) > 3 else ""
        found.append((cycle * periods[domain], f"{domain} cycle {cycle}: " + ", ".join(shown) + more))
    return min(found) if found else None


def short(value):
    return value if len(value) <= 20 else value[:8] + "..." + value[-8:]


# main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sim", required=True, help="four-state simulator command, reading -f FILES")
    parser.add_argument("--sim-random", default="",
                        help="four-state simulator options for a random start, with {seed} and {scope}")
    parser.add_argument("--out", default="build/mutant-traces")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mutants", default="", help="comma-separated names, default all")
    parser.add_argument("--table", default="", help="JSON file of mutants in place of the built-in table")
    parser.add_argument("--runs", default="all", help="'all', 'bench', 'directed' or comma-separated test names")
    settings = parser.parse_args()

    design = json.loads((ROOT / DESIGN).read_text())
    settings.top = design["bench"]["top"]
    settings.period = design["clocks"][0]["period_ns"]
    clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
    settings.periods = {domain: clocks[port] for domain, port in DOMAINS.items()}
    out = ROOT / settings.out
    out.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Hold the check and all that it starts to as many CPUs as threads.
    cpus = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, cpus[-max(1, settings.threads):])

    mutants = json.loads(Path(settings.table).read_text()) if settings.table else MUTANTS
    if settings.mutants:
        wanted = settings.mutants.split(",")
        unknown = [name for name in wanted if name not in {mutant["name"] for mutant in mutants}]
        if unknown:
            log(f"FAIL unknown mutants {', '.join(unknown)}")
            return 1
        mutants = [mutant for mutant in mutants if mutant["name"] in wanted]

    # the twelve bench runs and the directed trace cases
    bench = snapshot(out / "bench")
    directed = [f"+test={name} +seed=1" for name in directed_cases(bench)]
    runs = {"all": design["bench"]["plusargs"] + directed, "bench": design["bench"]["plusargs"],
            "directed": directed}.get(settings.runs)
    if runs is None:
        every = design["bench"]["plusargs"] + directed
        wanted = settings.runs.split(",")
        runs = [plusargs for plusargs in every if any(f"+test={name}" in plusargs.split() for name in wanted)]
        unknown = [name for name in wanted if not any(f"+test={name}" in plusargs.split() for plusargs in runs)]
        if unknown:
            log(f"FAIL no run has the test {', '.join(unknown)}")
            return 1
    log(f"{len(mutants)} mutants, {len(runs)} runs each ({len(directed)} directed), "
        f"{settings.threads} at a time")

    # mutated trees
    problems = []
    trees = {}
    for mutant in mutants:
        folder = out / mutant["name"]
        folder.mkdir(parents=True, exist_ok=True)
        try:
            files = build_tree(mutant, design, folder)
        except (EditError, OSError) as error:
            problems.append(str(error))
            log(f"FAIL {error}")
            continue
        trees[mutant["name"]] = file_list(design, files, folder, bench, folder)
        log(f"{mutant['name']}: {mutant['text']}, edits in {folder / 'mutation.diff'}")

    # reference runs on the unmutated RTL
    reference_folder = out / "reference"
    reference_folder.mkdir(parents=True, exist_ok=True)
    reference_list = file_list(design, design["files"], ROOT, bench, reference_folder)
    pool = ThreadPoolExecutor(max_workers=max(1, settings.threads))
    futures = {plusargs: pool.submit(simulate, settings, reference_list, plusargs, reference_folder, 900)
               for plusargs in runs}
    reference = {}
    for plusargs, future in futures.items():
        reference[plusargs] = future.result()
        status, seconds = reference[plusargs]
        log(f"reference {run_name(plusargs)}: {status} in {seconds:.1f} s")
        if status != "PASS":
            problems.append(f"reference {run_name(plusargs)}: {status}")

    # every mutant under every run
    def trace(name, plusargs):
        folder = out / name
        limit = max(120.0, 10 * reference[plusargs][1])
        status, seconds = simulate(settings, trees[name], plusargs, folder, limit)
        difference = None
        if reference[plusargs][0] == "PASS" and (folder / f"{run_name(plusargs)}.trace").is_file():
            try:
                difference = first_difference(reference_folder / f"{run_name(plusargs)}.trace",
                                              folder / f"{run_name(plusargs)}.trace", settings.periods)
            except (ValueError, IndexError, OSError) as error:
                return status, seconds, None, f"compare failed: {error}"
        return status, seconds, difference, None

    jobs = {(name, plusargs): pool.submit(trace, name, plusargs) for name in trees for plusargs in runs}
    results = {}
    for (name, plusargs), future in jobs.items():
        status, seconds, difference, error = future.result()
        results[(name, plusargs)] = (status, seconds, difference, error)
        shown = error or (difference[1] if difference else "no difference")
        log(f"{name} {run_name(plusargs)}: bench {status}, {shown} ({seconds:.1f} s)")
        if error:
            problems.append(f"{name} {run_name(plusargs)}: {error}")
        elif status.startswith(("timed out", "exit", "random start")) and not difference:
            problems.append(f"{name} {run_name(plusargs)}: {status} with no difference in the trace")
    pool.shutdown()

    # summary
    rows = [("mutant", "first difference at the ports", "run", "bench verdict", "runs differing")]
    for mutant in mutants:
        name = mutant["name"]
        if name not in trees:
            rows.append((name, "not run, the edit failed", "", "", ""))
            continue
        differing = [(results[(name, plusargs)][2], plusargs) for plusargs in runs if results[(name, plusargs)][2]]
        caught = [plusargs for plusargs in runs if results[(name, plusargs)][0] != "PASS"]
        if differing:
            (_, text), plusargs = min(differing, key=lambda item: (runs.index(item[1]), item[0][0]))
            verdict = results[(name, plusargs)][0]
            rows.append((name, text, run_name(plusargs), verdict, f"{len(differing)} of {len(runs)}"))
        else:
            rows.append((name, "none differed", "", f"{len(caught)} runs fail" if caught else "all PASS",
                         f"0 of {len(runs)}"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    table = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    table.insert(1, "  ".join("-" * width for width in widths))
    head = f"{'FAIL' if problems else 'PASS'} {len(trees)} of {len(mutants)} mutants traced over {len(runs)} runs " \
           f"in {time.time() - started:.0f} s"
    runs_text = ["", "runs:"] + [f"  {run_name(plusargs)}" for plusargs in runs]
    text = "\n".join([head, ""] + table + runs_text + [f"FAIL {problem}" for problem in problems]) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="", flush=True)
    log(f"summary in {out / 'summary.txt'}")
    return 1 if problems else 0


def directed_cases(bench):
    """Names of the trace-only cases, as the trace case module lists them."""
    text = (bench / TRACE_FILES[0]).read_text()
    names = re.findall(r'^\s*"(\w+)":\s*return\s+case_\w+', text, flags=re.M)
    if not names:
        raise SystemExit(f"mutant-traces: no case found in {TRACE_FILES[0]}")
    return names


if __name__ == "__main__":
    sys.exit(main())
