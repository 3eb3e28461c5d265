# Sequential proofs of the top's surviving mutants

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
OUT = ROOT / "build" / "mutant-proofs"
RTL_FILES = json.loads((ROOT / "designs" / "l2c_top.json").read_text())["files"]
TIME_LIMIT = 1500

# Behavioural model of the kit's integrated clock gate: the latch is transparent while
# CLK is low, and GCLK is CLK and the latched GATE or SCE.
CLOCK_GATE = """// Clock gate model
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable_latch;
  always_latch begin
    if (!CLK) enable_latch = GATE | SCE;
  end
  assign GCLK = CLK & enable_latch;
endmodule
"""

# SRAM macros are black boxes. Their outputs become inputs shared by both copies, and
# their inputs become outputs that the miter compares.
MACROS = "// SRAM macro shells\n" + "".join(f"""
(* blackbox *)
module RM_IHPSG13_1P_{words}x{bits}_c2_bm_bist (
  input logic A_CLK, input logic A_MEN, input logic A_WEN, input logic A_REN,
  input logic [{address - 1}:0] A_ADDR, input logic [{bits - 1}:0] A_DIN, input logic A_DLY,
  output logic [{bits - 1}:0] A_DOUT, input logic [{bits - 1}:0] A_BM,
  input logic A_BIST_CLK, input logic A_BIST_EN, input logic A_BIST_MEN, input logic A_BIST_WEN,
  input logic A_BIST_REN, input logic [{address - 1}:0] A_BIST_ADDR,
  input logic [{bits - 1}:0] A_BIST_DIN, input logic [{bits - 1}:0] A_BIST_BM);
endmodule
""" for words, bits, address in ((64, 64, 6), (256, 64, 8), (256, 32, 8)))

# Every harness holds its reset low for the first two clk_core cycles and ties the scan
# inputs to the functional mode.
BOOT = """
  logic [1:0] boot_q = 2'd0;
  always_ff @(posedge clk_core) begin
    if (boot_q != 2'd2) boot_q <= boot_q + 2'd1;
  end
"""

HARNESS_OUTBOUND = """// Outbound queue harness
module harness (
  input  logic clk_core, input logic rst_n,
  input  logic push, input logic [255:0] push_data, input logic [3:0] push_txn,
  input  logic push_victim, input logic push_err, input logic out_ready,
  output logic pop, output logic out_valid, output logic [127:0] out_data,
  output logic [3:0] out_txn, output logic out_victim, output logic out_err, output logic out_last
);
""" + BOOT + """
  l2c_bank_outbound #(.WIDTH(128), .DEPTH(8)) u_outbound (
    .clk (clk_core), .rst_n (rst_n & (boot_q == 2'd2)), .scan_en (1'b0),
    .push, .push_data, .push_txn, .push_victim, .push_err, .pop,
    .out_valid, .out_data, .out_txn, .out_victim, .out_err, .out_last, .out_ready
  );
endmodule
"""

# The ops obey the bank's port rules from the interface document: op_valid in cycle t
# only with ready in t - 2, a line op also with line_ready in t - 2, and no line op in
# the cycle after a line op.
HARNESS_BANK = """// Bank harness
module harness
  import l2c_pkg::*;
(
  input  logic clk_core, input logic rst_core_n, input logic [7:0] scan_in,
  input  logic op_valid, input logic [2:0] op_kind, input logic [3:0] op_txn,
  input  logic [5:0] op_set, input logic [19:0] op_tag, input logic [1:0] op_way,
  input  logic [2:0] op_state,
  output logic [7:0] scan_out, output logic ready, output logic line_ready, output logic init_done,
  output logic ans_valid, output logic [3:0] ans_txn, output logic [25:0] ans_line,
  output logic ans_kill, output logic ans_hit, output logic [2:0] ans_state,
  output logic [1:0] ans_way, output logic ans_victim, output logic [19:0] ans_victim_tag,
  output logic ans_data,
  output logic out_valid, output logic [127:0] out_data, output logic [3:0] out_txn,
  output logic out_victim, output logic out_err, output logic out_last, input logic out_ready,
  input  logic in_valid, input logic [127:0] in_data, output logic in_free,
  input  logic [3:0] way_enable, input logic [2:0] ecc_inject,
  output logic ecc_valid, output logic [1:0] ecc_kind, output logic [25:0] ecc_line
);
""" + BOOT + """
  logic [1:0] ready_history_q = 2'd0;
  logic [1:0] line_ready_history_q = 2'd0;
  logic line_op_q = 1'b0;
  logic line_op;
  logic op_allowed;

  assign line_op = (op_kind == OP_LOOKUP_READ) | (op_kind == OP_LOOKUP_WRITE) | (op_kind == OP_SNOOP_READ);
  assign op_allowed = op_valid & ready_history_q[1] & (~line_op | (line_ready_history_q[1] & ~line_op_q));

  always_ff @(posedge clk_core) begin
    ready_history_q <= {ready_history_q[0], ready};
    line_ready_history_q <= {line_ready_history_q[0], line_ready};
    line_op_q <= op_allowed & line_op;
  end

  l2c_bank u_bank (
    .clk_core, .rst_core_n (rst_core_n & (boot_q == 2'd2)), .scan_en (1'b0), .scan_mode (1'b0),
    .scan_in, .scan_out, .op_valid (op_allowed), .op_kind, .op_txn, .op_set, .op_tag, .op_way,
    .op_state, .ready, .line_ready, .init_done, .ans_valid, .ans_txn, .ans_line, .ans_kill,
    .ans_hit, .ans_state, .ans_way, .ans_victim, .ans_victim_tag, .ans_data, .out_valid,
    .out_data, .out_txn, .out_victim, .out_err, .out_last, .out_ready, .in_valid, .in_data,
    .in_free, .way_enable, .ecc_inject, .ecc_valid, .ecc_kind, .ecc_line
  );
endmodule
"""

# Bank 0's report feeds the register block's core half, which is all that reads
# ecc_kind at the top. The other banks' reports and the APB half are free inputs.
HARNESS_REPORT = """// ECC report and register core harness
module harness (
  input  logic clk_core, input logic rst_core_n,
  input  logic line_valid, input logic tag_error, input logic [5:0] set,
  input  logic [19:0] op_tag, input logic [19:0] line_tag,
  input  logic line_corrected, input logic line_uncorrectable,
  input  logic request, input logic hold_write, input logic [2:0] hold_index,
  input  logic [15:0] hold_wdata, input logic core_ready,
  input  logic [3:1] other_ecc_valid, input logic [7:2] other_ecc_kind,
  input  logic [103:26] other_ecc_line, input logic mem_write_error,
  output logic acknowledge, output logic [31:0] read_data, output logic [15:0] way_enable,
  output logic [2:0] ecc_inject, output logic bank_ecc_valid, output logic [25:0] bank_ecc_line
);
""" + BOOT + """
  logic top_rst_n;
  logic bank_rst_n;
  logic [1:0] bank_ecc_kind;

  l2c_reset_sync u_top_reset (
    .clk (clk_core), .rst_n_in (rst_core_n & (boot_q == 2'd2)), .scan_mode (1'b0), .rst_n_out (top_rst_n)
  );

  l2c_reset_sync u_bank_reset (
    .clk (clk_core), .rst_n_in (rst_core_n & (boot_q == 2'd2)), .scan_mode (1'b0), .rst_n_out (bank_rst_n)
  );

  l2c_bank_ecc_report u_ecc_report (
    .clk (clk_core), .rst_n (bank_rst_n), .line_valid, .tag_error, .set, .op_tag, .line_tag,
    .line_corrected, .line_uncorrectable, .ecc_valid (bank_ecc_valid), .ecc_kind (bank_ecc_kind),
    .ecc_line (bank_ecc_line)
  );

  l2c_regs_core u_core (
    .clk_core, .rst_core_n (top_rst_n), .request, .acknowledge, .hold_write, .hold_index,
    .hold_wdata, .read_data, .core_ready, .way_enable, .ecc_inject,
    .ecc_valid ({other_ecc_valid, bank_ecc_valid}), .ecc_kind ({other_ecc_kind, bank_ecc_kind}),
    .ecc_line ({other_ecc_line, bank_ecc_line}), .mem_write_error
  );
endmodule
"""



# The whole top with its SRAM macros cut out. pclk is a free input that can change in
# any step, so that the two clocks keep no fixed relation.
def top_harness():
    text = (ROOT / "rtl" / "l2c_top.sv").read_text()
    header = text[text.index("(\n", text.index("module l2c_top")) + 2:text.index(");")]
    ports = [line.strip().rstrip(",") for line in header.splitlines()
             if line.strip().startswith(("input", "output"))]
    ports = [port for port in ports if port.split()[-1] not in ("scan_en", "scan_mode")]
    return ("// Top harness\nmodule harness (\n  " + ",\n  ".join(ports) + "\n);\n" + BOOT + """
  l2c_top u_top (
    .*, .scan_en (1'b0), .scan_mode (1'b0),
    .rst_core_n (rst_core_n & (boot_q == 2'd2)), .rst_apb_n (rst_apb_n & (boot_q == 2'd2))
  );
endmodule
""")


HARNESSES = {"outbound": HARNESS_OUTBOUND, "bank": HARNESS_BANK, "report": HARNESS_REPORT, "top": top_harness()}
FREE_CLOCKS = {"top": {"pclk"}}

# At the top a gate's enable can depend on the flops behind it (an outbound beat register
# through the port's out_ready), which the latch model turns into a logic loop. There,
# where no gate is mutated, the gates are rewritten as a flop and an AND gate by
# clk2fflogic's own clock-gate pattern.
LATCH_GATES = {"outbound", "bank", "report"}


def replace_once(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"mutation site found {text.count(old)} times: {old!r}")
    return text.replace(old, new)


# Each mutation is the one change of the check's description, applied to the RTL text.
def mutate_26(text):
    return replace_once(text, "    l2c_clock_gate u_gate (\n      .clk         (clk),",
                        "    l2c_clock_gate u_gate (\n      .clk         ((entry == 5) ? ~clk : clk),")


def mutate_6(text):
    old = """    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        txn_q <= 4'd0;
        victim_q <= 1'b0;
        err_q <= 1'b0;
      end else begin
        txn_q <= push_txn;
        victim_q <= push_victim;
        err_q <= push_err;
      end
    end
"""
    new = """    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        txn_q <= 4'd0;
        victim_q <= 1'b0;
      end else begin
        txn_q <= push_txn;
        victim_q <= push_victim;
      end
    end

    if (entry == 6) begin : g_unreset
      always_ff @(posedge entry_clk) begin
        err_q <= push_err;
      end
    end else begin : g_reset
      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          err_q <= 1'b0;
        end else begin
          err_q <= push_err;
        end
      end
    end
"""
    return replace_once(text, old, new)


def mutate_12(text):
    text = replace_once(text, "      ecc_kind_q <= 2'd0;\n", "")
    text = replace_once(text, "        ecc_kind_q <= line_uncorrectable_q ? ECC_UNCORRECTABLE : ECC_CORRECTED;\n", "")
    text = replace_once(text, "        ecc_kind_q <= ECC_TAG_PARITY;\n", "")
    return replace_once(text, "  assign ecc_valid = ecc_valid_q;", """  always_ff @(posedge clk) begin
    if (data_event) begin
      ecc_kind_q <= line_uncorrectable_q ? ECC_UNCORRECTABLE : ECC_CORRECTED;
    end else if (tag_error_q) begin
      ecc_kind_q <= ECC_TAG_PARITY;
    end
  end

  assign ecc_valid = ecc_valid_q;""")


def mutate_3(text):
    return replace_once(text, """        input_buffer_q <= req_buffer;
      end
""", """        input_buffer_q <= req_buffer;
      end else begin
        input_write_q <= ~input_write_q;
      end
""")


def mutate_8(text):
    return replace_once(text, "centre_err_q <= ~rx_last & (centre_err_q | rx_err);", "centre_err_q <= 1'b0;")


def mutate_7(text):
    return replace_once(text, "INDEX_ECC_ADDR: read_value = {5'd0, ecc_address_q};",
                        "INDEX_ECC_ADDR: read_value = {5'd0, ecc_address_q[26:4], 1'b0, ecc_address_q[2:0]};")


MUTANTS = {
    26: ("rtl/bank/l2c_bank_outbound.sv", mutate_26),
    6: ("rtl/bank/l2c_bank_outbound.sv", mutate_6),
    12: ("rtl/bank/l2c_bank_ecc_report.sv", mutate_12),
    3: ("rtl/top/l2c_request_queue.sv", mutate_3),
    8: ("rtl/top/l2c_cluster_port.sv", mutate_8),
    7: ("rtl/top/l2c_regs_core.sv", mutate_7),
}


def log(message):
    print(f"[{time.strftime('%H:%M:%S')}] {message}", flush=True)


def run(command, logfile, cwd, limit=None):
    start = time.time()
    with open(logfile, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit, env=dict(os.environ, TMPDIR="/tmp"))
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, time.time() - start


# netlist editing on Yosys JSON
def highest_bit(module):
    groups = [net["bits"] for net in module["netnames"].values()]
    groups += [port["bits"] for port in module["ports"].values()]
    groups += [bits for cell in module["cells"].values() for bits in cell["connections"].values()]
    return max(bit for bits in groups for bit in bits if isinstance(bit, int))


class Netlist:
    def __init__(self, path):
        design = json.loads(Path(path).read_text())
        self.design = design
        self.module = design["modules"]["harness"]
        self.next_bit = 1 + highest_bit(self.module)
        self.serial = 0

    def bits(self, width):
        start = self.next_bit
        self.next_bit += width
        return list(range(start, start + width))

    def name(self, stem):
        self.serial += 1
        return f"$proof${stem}${self.serial}"

    def cell(self, kind, connections, **parameters):
        directions = {"A": "input", "B": "input", "S": "input", "D": "input", "Y": "output", "Q": "output"}
        self.module["cells"][self.name(kind[1:])] = {
            "hide_name": 1, "type": kind, "attributes": {},
            "parameters": {key: format(value, "032b") for key, value in parameters.items()},
            "port_directions": {port: directions[port] for port in connections},
            "connections": connections}

    def flop(self, d, q):
        self.cell("$ff", {"D": d, "Q": q}, WIDTH=len(q))

    def mux(self, a, b, s, y):
        self.cell("$mux", {"A": a, "B": b, "S": s, "Y": y}, WIDTH=len(y))

    def wire(self, name, bits, init=None):
        attributes = {} if init is None else {"init": init}
        self.module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": attributes}

    def drivers(self):
        table = {}
        for name, cell in self.module["cells"].items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        table[bit] = name
        return table

    def canonical(self):
        table = {}
        for name, net in sorted(self.module["netnames"].items()):
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in table:
                    table[bit] = (name, index)
        return table

    def save(self, path):
        self.design["modules"] = {"harness": self.module}
        Path(path).write_text(json.dumps(self.design))


def module_name_of(module, bit):
    return " ".join(name for name, net in module["netnames"].items() if bit in net["bits"])


# Turn the clk2fflogic netlist of one copy into a model whose step is half a clk_core
# cycle, and whose unknown start state comes from inputs that both copies share.
def prepare(netlist, clock, free_clocks):
    module = netlist.module
    ports = module["ports"]
    canonical = netlist.canonical()
    drivers = netlist.drivers()
    counts = {"cut": 0, "init": 0, "control": 0, "kept": 0, "data": 0, "fixed": 0}

    first = netlist.bits(1)
    netlist.wire("proof.first", first, init="1")
    netlist.flop(["0"], first)

    # drive the clock from a toggling flop, low in step 0
    clock_bits = ports.pop(clock)["bits"]
    inverted = netlist.bits(1)
    netlist.cell("$not", {"A": clock_bits, "Y": inverted}, A_SIGNED=0, A_WIDTH=1, Y_WIDTH=1)
    netlist.flop(inverted, clock_bits)
    module["netnames"][clock]["attributes"]["init"] = "0"

    # cut the SRAM macros out
    for name, cell in list(module["cells"].items()):
        if not cell["type"].startswith("RM_IHPSG13"):
            continue
        for pin, bits in cell["connections"].items():
            if not any(isinstance(bit, int) for bit in bits):
                continue
            if not all(isinstance(bit, int) for bit in bits):
                raise SystemExit(f"pin {pin} of {name} is partly constant")
            if cell["port_directions"][pin] == "output":
                ports[f"cut:{name}.{pin}"] = {"direction": "input", "bits": bits}
            else:
                ports[f"sram:{name}.{pin}"] = {"direction": "output", "bits": bits}
        del module["cells"][name]
        counts["cut"] += 1

    # hold every input across the falling edge
    select = netlist.bits(1)
    netlist.cell("$or", {"A": clock_bits, "B": first, "Y": select}, A_SIGNED=0, B_SIGNED=0,
                 A_WIDTH=1, B_WIDTH=1, Y_WIDTH=1)
    for name, port in ports.items():
        if port["direction"] != "input" or name in free_clocks:
            continue
        inner = port["bits"]
        outer = netlist.bits(len(inner))
        held = netlist.bits(len(inner))
        port["bits"] = outer
        netlist.flop(inner, held)
        netlist.mux(held, outer, select, inner)
        if name in module["netnames"]:
            module["netnames"][name]["bits"] = outer
        netlist.wire(f"held:{name}", inner)

    # start every sampled state from a shared input, and every sampled control
    # from its own present value so that step 0 has no clock edge
    init_ports = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] != "$ff" or "clk2fflogic" not in name:
            continue
        d = cell["connections"]["D"]
        q = cell["connections"]["Q"]
        q_names = [n for n, net in module["netnames"].items() if net["bits"] == q]
        init = "".join(module["netnames"][n]["attributes"].get("init", "") for n in q_names[:1])
        if init and "x" not in init:
            counts["kept"] += 1
            continue
        if "sample_control" in name:
            source = d
            counts["control"] += 1
        else:
            state = [isinstance(bit, int) and "clk2fflogic" in drivers.get(bit, "") for bit in d]
            if not all(state):
                counts["data"] += 1
                continue
            source = []
            for bit in d:
                stem, index = canonical.get(bit, (None, None))
                # Only the enable flops that clk2fflogic makes of the top's clock gates have
                # no name. Their start value is never used, because the clock is low in step 0.
                if stem is None:
                    if "peepopt" not in module_name_of(module, bit):
                        raise SystemExit(f"state bit {bit} of {name} has no public name")
                    source.append("0")
                    counts["fixed"] += 1
                    continue
                if stem not in init_ports:
                    width = len(module["netnames"][stem]["bits"])
                    init_ports[stem] = netlist.bits(width)
                    ports[f"init:{stem}"] = {"direction": "input", "bits": init_ports[stem]}
                source.append(init_ports[stem][index])
            counts["init"] += 1
        raw = netlist.bits(len(q))
        cell["connections"]["Q"] = raw
        netlist.mux(raw, source, first, q)
    return counts


YOSYS_COPY = """read_slang --top harness --ignore-timing --ignore-assertions --unroll-limit 100000 {files}
hierarchy -top harness
proc
flatten
opt_clean
setundef -undriven -zero
clk2fflogic {peepopt}
opt_clean
check -assert
write_json {json}
"""

YOSYS_MITER = """read_json gold.prepared.json
rename harness gold
read_json gate.prepared.json
rename harness gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
opt -fast
check -assert
stat
write_rtlil miter.il
"""

SBY_PROVE = """[options]
mode prove

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
"""

SBY_BMC = """[options]
mode bmc
depth {depth}

[engines]
abc bmc3

[script]
read_rtlil miter.il
prep -top miter

[files]
miter.il
"""


def build(number, level, lib):
    work = OUT / f"m{number}" / level
    work.mkdir(parents=True, exist_ok=True)
    path, mutation = MUTANTS[number]
    frozen = (ROOT / path).read_text()
    mutated = work / Path(path).name
    mutated.write_text(mutation(frozen))
    subprocess.run(["diff", "-u", str(ROOT / path), str(mutated)], stdout=open(work / "mutation.diff", "w"))
    harness = work / "harness.sv"
    harness.write_text(HARNESSES[level])

    # build both copies
    for copy in ("gold", "gate"):
        files = [str(lib / "sg13g2_slgcp_1.sv"), str(lib / "macros.sv")]
        files += [str(mutated) if (copy == "gate" and name == path) else str(ROOT / name) for name in RTL_FILES]
        files.append(str(harness))
        script = work / f"{copy}.ys"
        peepopt = "-nopeepopt" if level in LATCH_GATES else ""
        script.write_text(YOSYS_COPY.format(files=" ".join(files), json=f"{copy}.json", peepopt=peepopt))
        code, seconds = run(["yosys", "-q", "-l", f"{copy}.yosys.log", "-s", script.name], work / f"{copy}.run.log", work)
        if code != 0:
            raise SystemExit(f"mutant {number} {level}: yosys failed for {copy}, see {work}/{copy}.yosys.log")
        netlist = Netlist(work / f"{copy}.json")
        counts = prepare(netlist, "clk_core", FREE_CLOCKS.get(level, set()))
        netlist.save(work / f"{copy}.prepared.json")
        log(f"mutant {number} {level}: {copy} built in {seconds:.0f} s, {counts}")

    # give both copies the same inputs
    gold = json.loads((work / "gold.prepared.json").read_text())
    gate = json.loads((work / "gate.prepared.json").read_text())
    for first, second, label in ((gold, gate, "gate"), (gate, gold, "gold")):
        mine = first["modules"]["harness"]
        other = second["modules"]["harness"]
        for name, port in mine["ports"].items():
            if name not in other["ports"]:
                width = len(port["bits"])
                start = 1 + highest_bit(other)
                other["ports"][name] = {"direction": port["direction"], "bits": list(range(start, start + width))}
                other["netnames"][name] = {"hide_name": 0, "bits": list(range(start, start + width)), "attributes": {}}
                log(f"mutant {number} {level}: input {name} added to {label} copy")
    (work / "gold.prepared.json").write_text(json.dumps(gold))
    (work / "gate.prepared.json").write_text(json.dumps(gate))
    (work / "miter.ys").write_text(YOSYS_MITER)
    code, seconds = run(["yosys", "-l", "miter.yosys.log", "-s", "miter.ys"], work / "miter.run.log", work)
    if code != 0:
        raise SystemExit(f"mutant {number} {level}: miter failed, see {work}/miter.yosys.log")
    return work


def status_of(text):
    if "DONE (PASS" in text or "Property proved" in text:
        return "pass"
    if "DONE (FAIL" in text or "was asserted in frame" in text:
        return "fail"
    return None


# Signal correspondence merges the state that both copies share, and PDR then works on
# the rest. It reads the AIGER model that the SBY prove task writes.
def scorr_command(work):
    model = work / "prove" / "model" / "design_aiger.aig"
    if not model.exists() or not (work / "prove" / "model" / "design_aiger.ywa").exists():
        return None
    return ["yosys-abc", "-c", f"read_aiger {model}; fold; strash; print_stats; scorr -v; print_stats; "
            f"pdr -v -T {TIME_LIMIT - 100}"]


# Run the engines of one miter side by side, and stop the others once one decides.
def solve(work, engines, depth):
    (work / "prove.sby").write_text(SBY_PROVE)
    (work / "bmc.sby").write_text(SBY_BMC.format(depth=depth))
    running = {}
    waiting = []

    def launch(engine, command):
        handle = open(work / f"{engine}.log", "w")
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True, env=dict(os.environ, TMPDIR="/tmp"))
        running[engine] = (process, handle)

    for engine in engines:
        if engine == "scorr":
            waiting.append(engine)
        else:
            launch(engine, ["sby", "-f", f"{engine}.sby"])
    start = time.time()
    results = {}
    while running or waiting:
        time.sleep(5)
        if waiting and scorr_command(work):
            time.sleep(5)
            launch("scorr", scorr_command(work))
            waiting = []
        for engine, (process, handle) in list(running.items()):
            if process.poll() is None:
                continue
            handle.close()
            text = (work / f"{engine}.log").read_text()
            results[engine] = status_of(text) or f"error {process.returncode}"
            del running[engine]
        decided = "fail" in results.values() or "pass" in (results.get("prove"), results.get("scorr"))
        late = time.time() - start > TIME_LIMIT
        if waiting and (decided or late or "prove" not in running):
            results["scorr"] = "not run"
            waiting = []
        if running and (decided or late):
            for engine, (process, handle) in running.items():
                os.killpg(process.pid, 15)
                process.wait()
                handle.close()
                results[engine] = "stopped" if decided else "timeout"
            running = {}
    return results, time.time() - start


# Print chosen signals of a counterexample, one line a step.
def show_trace(path, patterns):
    names = {}
    scope = []
    values = {}
    time_step = 0
    table = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                full = ".".join(scope[1:] + [words[4]])
                if any(re.search(pattern, full) for pattern in patterns):
                    names.setdefault(words[3], []).append(full)
            elif words[0].startswith("#"):
                # smtbmc writes a step every 10 time units and a clock half at 5
                if values and time_step % 10 == 0:
                    table.append(dict(values))
                time_step = int(words[0][1:])
            elif words[0][0] == "b" and len(words) == 2 and words[1] in names:
                for full in names[words[1]]:
                    values[full] = hex(int(words[0][1:].replace("x", "0"), 2))[2:]
            elif words[0][0] in "01x" and words[0][1:] in names:
                for full in names[words[0][1:]]:
                    values[full] = words[0][0]
    table.append(dict(values))
    columns = sorted({name for row in table for name in row})
    for index, name in enumerate(columns):
        print(f"  {chr(65 + index % 26)}{index // 26 or ''} = {name}")
    for step, row in enumerate(table):
        cells = " ".join(f"{chr(65 + i % 26)}{i // 26 or ''}={row.get(name, '?')}" for i, name in enumerate(columns))
        print(f"step {step:3d}: {cells}")


def main():
    if len(sys.argv) > 2 and sys.argv[1] == "--trace":
        show_trace(sys.argv[2], sys.argv[3:])
        return
    parser = argparse.ArgumentParser()
    parser.add_argument("jobs", nargs="+", help="NUMBER:LEVEL, level one of " + ", ".join(HARNESSES))
    parser.add_argument("--engines", default="prove,bmc,scorr")
    parser.add_argument("--depth", type=int, default=80, help="BMC depth in half cycles")
    parser.add_argument("--build-only", action="store_true")
    parser.add_argument("--threads", type=int, default=6)
    arguments = parser.parse_args()

    lib = OUT / "lib"
    lib.mkdir(parents=True, exist_ok=True)
    (lib / "sg13g2_slgcp_1.sv").write_text(CLOCK_GATE)
    (lib / "macros.sv").write_text(MACROS)

    # build every miter
    works = []
    for job in arguments.jobs:
        number, level = job.split(":")
        log(f"mutant {number} {level}: building")
        works.append((job, build(int(number), level, lib)))
    if arguments.build_only:
        return

    # run the solvers, two engines a miter
    engines = arguments.engines.split(",")
    verdicts = {}
    with ThreadPoolExecutor(max_workers=max(1, arguments.threads // len(engines))) as pool:
        futures = {job: pool.submit(solve, work, engines, arguments.depth) for job, work in works}
        for job, future in futures.items():
            results, seconds = future.result()
            log(f"{job}: " + ", ".join(f"{engine} {status}" for engine, status in results.items())
                + f" after {seconds:.0f} s")
            verdicts[job] = results

    # one verdict line a job
    proved = True
    for job, results in verdicts.items():
        if results.get("prove") == "pass" or results.get("scorr") == "pass":
            verdict = "proved equal (unbounded, " + ("PDR" if results.get("prove") == "pass" else "scorr and PDR") + ")"
        elif "fail" in results.values():
            verdict = "differs (counterexample)"
            proved = False
        else:
            verdict = "undecided (" + ", ".join(f"{k} {v}" for k, v in results.items()) + ")"
            proved = False
        print(f"VERDICT {job}: {verdict}", flush=True)
    sys.exit(0 if proved else 1)


if __name__ == "__main__":
    main()
