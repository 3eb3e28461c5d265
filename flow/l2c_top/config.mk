# l2c_top flow settings

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(TOP_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
export COMMON_FLOW TOP_FLOW
include $(COMMON_FLOW)/ihp.mk
PYTHON ?= python3

export DESIGN_NAME = l2c_top
export DESIGN_NICKNAME = l2c_top
export PLATFORM = ihp-sg13g2

# build folder of this level, given by the calling make
FLOW_BUILD ?= $(PROJECT_ROOT)/build/l2c_top
export FLOW_BUILD

# synthesis
# The netlist comes from the project's own synthesis step, so the flow only copies it.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/l2c_top.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# constraints
# Leave scan_en and scan_mode free in the flow, so that the shift paths get hold repair too.
export TOP_SDC = $(PROJECT_ROOT)/constraints/l2c_top.sdc
export SDC_FILE = $(TOP_FLOW)/flow.sdc
export SCAN_INPUTS_FREE = 1

# banks, as hardened macros with the views and GDS of the bank's own flow
BANK_VIEWS ?= $(PROJECT_ROOT)/build/l2c_bank/views
BANK_GDS ?= $(PROJECT_ROOT)/build/l2c_bank/final/l2c_bank.gds
export ADDITIONAL_LEFS = $(BANK_VIEWS)/l2c_bank.lef
export ADDITIONAL_GDS = $(BANK_GDS)

# corners and views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(IHP_CELL_SLOW) $(BANK_VIEWS)/l2c_bank_slow.lib
export FAST_LIB_FILES = $(IHP_CELL_FAST) $(BANK_VIEWS)/l2c_bank_fast.lib
export LIB_FILES = $(IHP_CELL_TYP) $(BANK_VIEWS)/l2c_bank_slow.lib

# floorplan
# floorplan_top.py holds the die, the bank sites, the pin sides and the unit regions. It
# writes the scripts below from the top's RTL, which names the units.
export DIE_AREA := $(shell $(PYTHON) $(PROJECT_ROOT)/scripts/floorplan_top.py --die-area)
export CORE_AREA := $(shell $(PYTHON) $(PROJECT_ROOT)/scripts/floorplan_top.py --core-area)
FLOORPLAN_DIR = $(FLOW_BUILD)/floorplan
TOP_RTL = $(PROJECT_ROOT)/rtl/l2c_top.sv $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOORPLAN_DIR)/pins.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(COMMON_FLOW)/cut_rows.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export REMOVE_ABC_BUFFERS = 1

$(FLOORPLAN_DIR)/macros.tcl $(FLOORPLAN_DIR)/pins.tcl $(FLOORPLAN_DIR)/regions.tcl &: \
    $(PROJECT_ROOT)/scripts/floorplan_top.py $(TOP_RTL)
	$(PYTHON) $(PROJECT_ROOT)/scripts/floorplan_top.py --rtl $(TOP_RTL) --out $(FLOORPLAN_DIR)

# The rule above must not become the flow's default goal.
.DEFAULT_GOAL :=

# routing layers
# Signals route up to TopMetal1, and TopMetal2 carries the supply straps only.
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl

# parasitics
# The platform's layer values read the long links up to 0.7 ns faster than extraction did
# (run top-p29), so the top takes the same values as the bank.
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl

# pins on the die edges, on both signal layers of each direction
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3 Metal5

# scan
# The top's own chains are 32 to 39; chains 0 to 31 pass through the banks.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/spares_and_scan.tcl
export SCAN_CHAINS = 8
export SCAN_FIRST_CHAIN = 32
# Flops without Q_N take the scan flop without it, which is 5.4 um2 smaller, because flops are
# over half of the top's cell area.
export SCAN_FLOP_Q = sg13g2_sdfrbpq_1

# spare cells
# Groups stand on a staggered grid of covering radius 130 um over the band and the spine, and
# one beside each of the APB3 registers and the ordering point. They keep 25 um from the banks
# and 20 um more than a group's size from the clock root at the die centre.
export SPARE_RADIUS = 130
export SPARE_MACRO_CLEARANCE = 25
export SPARE_CORRIDOR_MAX = 100
export SPARE_FULL_CORRIDOR = 60
export SPARE_MAX_MOVE = 20
export SPARE_ROOT_CLEARANCE = 20
export SPARE_EXTRA_UNITS = u_regs u_order

# placement
# The unit regions are made before the first placement, so that the pins follow them, and
# hold only through global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOORPLAN_DIR)/regions.tcl
export DONT_BUFFER_PORTS = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/port_buffers.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/release_regions.tcl
export PLACE_DENSITY = 0.65
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_RESIZE_TCL = $(COMMON_FLOW)/port_buffers.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl

# repair
# Hold into the banks' SRAMs needs a margin.
export HOLD_SLACK_MARGIN = 0.1
# Extraction read the long links between the centre and the banks up to 0.7 ns slower than the
# global routes did (run top-p29), so the repairs keep a setup margin. At 0.3 ns, ten links
# still missed by up to 0.24 ns (run top-p30).
export SETUP_SLACK_MARGIN = 0.5
export TNS_END_PERCENT = 100

# clock tree
# clock_tree.tcl builds the trunk and the H-tree from placed buffers and leaves the tree
# builder the nets below the taps. The delay stage and subtree figures are slow-corner
# estimates that size the taps' delay chains; the bank latency is taken only where the
# bank's view gives none.
export PRE_CTS_TCL = $(TOP_FLOW)/clock_tree.tcl
export CTS_CLUSTER_SIZE = 8
export CLOCK_TRUNK_SPACING = 300
export CLOCK_DELAY_STAGE = 0.12
# The subtree below a tap holds the spare gates and their flops too, and at 0.5 the taps' free
# registers came 0.38 ns after the banks' (flat skew 0.867 ns against 0.8, run top-s3).
export CLOCK_SUBTREE_DELAY = 0.6
export BANK_CLOCK_LATENCY = 1.8
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export CLOCK_GATE_TCL = $(TOP_FLOW)/clock_gates.tcl
export PROJECT_SDC = $(SDC_FILE)
# clock_balance.tcl then shifts each tap by whole chain stages and hangs each gate feed on a chain
# net, so that every group meets the banks' mean register arrival, which the bank's views step
# writes. It runs once the tree is built and again on the routed layout.
export BANK_CLOCK_FILE = $(BANK_VIEWS)/l2c_bank_slow.clock

# routing
# Global routing may end with a little congestion, which the detailed router clears (about
# 8,000 tracks of overflow and no router violation in run top-p26).
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/bank_diodes.tcl
export GLOBAL_ROUTE_ARGS = -allow_congestion -congestion_iterations 10 -verbose
# Repair once more on the extracted layout, with sign-off's capacitance at each corner, since
# the estimates left two long top paths 0.13 and 0.14 ns short in flat timing (run top-r1).
# route_repair.sdc adds the scan inputs' margin at this repair only. Given to every stage (run
# top-r2), it changed the whole layout, and flat skew rose to 0.989 ns.
export POST_DETAIL_ROUTE_TCL = $(COMMON_FLOW)/route_repair.tcl
export ROUTE_CLOCK_TCL = $(TOP_FLOW)/clock_balance.tcl
# At a margin of 0.05 ns, sign-off read the worst path 28 ps below the repair's own timing
# (+0.015 ns, run top-b3).
export ROUTE_REPAIR_SETUP_MARGIN = 0.1
export ROUTE_REPAIR_HOLD_MARGIN = 0.02
export ROUTE_REPAIR_SDC = $(TOP_FLOW)/route_repair.sdc
# Sign-off's routing check found Metal1 patches 0.16 um apart on this net beside its driver's
# pin, which the router's check passed (run top-b4, release 1.8's first release run).
export ROUTE_AGAIN_NETS = clknet_leaf_3__001047_

# finishing
# Fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
