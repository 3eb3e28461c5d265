# Tapaculo-L2C

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export NUM_CORES ?= 8
PYTHON ?= python3

include tools/tools.mk
include tools/sky130.mk
include tools/equiv.mk
include model/model.mk
include scripts/checks.mk
include scripts/flat.mk
include scripts/kitlog.mk
include scripts/power.mk
include scripts/release.mk
include scripts/levers.mk
include scripts/traces.mk
include scripts/proofs.mk
include scripts/spares.mk
include flow/common/handoff.mk

BANK = $(MAKE) -f flow/common/flow.mk LEVEL=l2c_bank
TOP = $(MAKE) -f flow/common/flow.mk LEVEL=l2c_top

.PHONY: all test bench bench-netlist-bank bench-netlist-top kit-maps flow flow-bank flow-top place-top early check-floorplan equivalence equivalence-routed views signoff clean

# The included files come first and bring targets of their own, so name the default.
.DEFAULT_GOAL := all
all: flow

# quick checks of the sources
test: kit-maps bench kit-logs four-state-bank four-state-top

# generated wrappers equal a fresh generation from the installed kits
kit-maps:
	$(PYTHON) scripts/gen_kit_maps.py --check

# every testbench run in Verilator and in the four-state simulator
# (BENCH_ARGS="--run test=regs --jobs 2" takes one run and builds on two threads)
bench:
	$(PYTHON) scripts/run_bench.py --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)" $(BENCH_ARGS)

# every testbench run with a routed level in place of its RTL, in both simulators
BENCH_JOBS ?= 4
bench-netlist-bank:
	$(PYTHON) scripts/run_bench.py --design designs/l2c_bank.json --netlist $(BANK_FINAL) --out build/bench-l2c_bank \
	  --jobs $(BENCH_JOBS) --run-jobs $(BENCH_JOBS) --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)"

bench-netlist-top:
	$(PYTHON) scripts/run_bench.py --netlist $(TOP_FINAL) --netlist $(BANK_FINAL) --out build/bench-l2c_top \
	  --jobs $(BENCH_JOBS) --run-jobs $(BENCH_JOBS) --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)"

# layout of each level to GDS, the bank first
flow: flow-bank flow-top

flow-bank:
	$(BANK) l2c_bank-final
	$(BANK) l2c_bank-placed l2c_bank-views

flow-top: flow-bank
	$(TOP) l2c_top-final
	$(TOP) l2c_top-placed

# the top placed only, for the early sign-off
place-top: flow-bank
	$(TOP) l2c_top-place
	$(TOP) l2c_top-placed

# early sign-off on each placed layout
early:
	$(BANK) l2c_bank-early
	$(TOP) l2c_top-early

# floorplan and scan targets
check-floorplan:
	$(BANK) l2c_bank-check
	$(TOP) l2c_top-check

# equivalence check of the sky130 reference netlists and of both routed levels
equivalence: sky130-synth sky130-equiv equivalence-routed

# equivalence check of the routed netlist of each level, after make flow
equivalence-routed: routed-equiv

# whole sign-off of every level, the bank first, and the own checks, with the port logs of every
# bench run on the RTL and the routed netlists against release 1.3's
# Every step runs even when one before it fails, and the target fails at the end. SIGNOFF_ARGS
# can add --record, which writes the figures to runs/signoff.csv.
SIGNOFF_ARGS ?=
signoff: flow
	status=0; \
	signoff run signoff/l2c_bank.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/l2c_top.toml -j 8 $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k check-floorplan scan-shift-bank scan-shift-top four-state-bank four-state-top flat-timing \
	  compare-release compare-release-netlist || status=1; \
	exit $$status

clean:
	rm -rf build/l2c_bank build/l2c_top build/sky130 build/model build/bench build/bench-l2c_bank build/bench-l2c_top \
	  build/views
