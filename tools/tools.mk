# Tool command lines

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# synthesis: $(SYNTH) top=T files=LIST sdc=SDC netlist=OUT reports=DIR libs=... lefs=... dont_use=...
SYNTH = gatesyn $(TOOLS_DIR)/synth.tcl

# reference of the RTL for the equivalence check
SYNTH_REFERENCE = gatesyn ref

# place and route: the stock flow runs with this binary in place of openroad
ROUTER_EXE = /usr/local/bin/laypnr
ROUTER = $(ROUTER_EXE) -exit -no_init

# the router on a fixed thread count, for scripts that run several sessions: $(call ROUTER_THREADS,N)
ROUTER_THREADS = $(ROUTER_EXE) -threads $(1) -exit -no_init

# The router's own command that makes its wire estimates follow the extraction rules, and keeps
# them when the platform's scripts set layer values. A level's layer script adds the rules file.
export ROUTER_ESTIMATE_RULES = set_extraction_rules_file -flow

# pictures and sessions that need openroad itself
VIEWER = openroad -exit -no_init

# simulation: $(SIM) -f FILES --top TB --seed N
SIM = poppy sim
# one thread a run, for runs that go side by side
SIM_SERIAL = poppy sim --threads 1
SIM_VERILATE = poppy verilate
# every flop of the design drawn from {seed}, for a run that asks Verilator for a random
# start ({scope} is the design's instance in the bench)
SIM_RANDOM_START = --two-state=random:{seed} --two-state-scope {scope} --seed {seed}
# every file forced to the kit's former 1ns/10ps, on which the gate-level time scale checks must fail
SIM_SCALE_10PS = $(SIM_SERIAL) --timescale-override 1ns/10ps

# equivalence: $(EQUIV) JOB
EQUIV = eqcheck --config
