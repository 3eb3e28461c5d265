# l2c_bank flow settings

BANK_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(BANK_FLOW)/../..)
COMMON_FLOW := $(PROJECT_ROOT)/flow/common
include $(COMMON_FLOW)/ihp.mk

export DESIGN_NAME = l2c_bank
export DESIGN_NICKNAME = l2c_bank
export PLATFORM = ihp-sg13g2

# build folder of this level, given by the calling make
FLOW_BUILD ?= $(PROJECT_ROOT)/build/l2c_bank
export FLOW_BUILD

# synthesis
# The netlist comes from the project's own synthesis step, so the flow only copies it.
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/l2c_bank.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# constraints
# Leave scan_en and scan_mode free in the flow, so that the shift paths get hold repair too.
export SDC_FILE = $(PROJECT_ROOT)/constraints/l2c_bank.sdc
export SCAN_INPUTS_FREE = 1

# corners and views
export CORNERS = slow fast
export SLOW_LIB_FILES = $(IHP_CELL_SLOW) $(IHP_SRAM_SLOW)
export FAST_LIB_FILES = $(IHP_CELL_FAST) $(IHP_SRAM_FAST)
export LIB_FILES = $(IHP_CELL_TYP) $(IHP_SRAM_TYP)
export ADDITIONAL_LEFS = $(IHP_SRAM_LEFS)
export ADDITIONAL_GDS = $(IHP_SRAM_GDS)

# floorplan
# floorplan_bank.py places the macros from these two areas, and the top takes the bank's size
# from DIE_AREA. The core is 2,562 sites wide, so that the placed cells with their scan flops
# (0.327 mm2, run bank-q1) fill 62% of the core outside the macros.
export DIE_AREA = 0 0 1241.44 870
export CORE_AREA = 5.76 7.56 1235.52 861.84
export MACRO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/macros.tcl

# u_tag0 is mirrored (MX) to face u_tag1 across one corridor of 80 um, so that the compare logic of
# all four ways sits between the two and no net crosses u_tag0 on TopMetal1. This cut the global-route
# overflow from 1,294 to 283 tracks (runs bank-p10 and bank-p11). The data macros and the corner
# macro keep R0, with their pins south.
export BANK_TAGS = facing

# The macro step puts soft blockages of up to this much around the macros, which the placer
# shrinks to fit (to about 14 um). They keep the logic off the corridors' rows next to the macro
# pins, where only the pin registers go, so that the corridors keep their tracks for the wires.
export MACRO_PLACE_HALO = 40 40
export TAPCELL_TCL = $(COMMON_FLOW)/cut_rows.tcl
export PDN_TCL = $(BANK_FLOW)/pdn.tcl
export MAKE_TRACKS = $(COMMON_FLOW)/tracks.tcl
export REMOVE_ABC_BUFFERS = 1

# routing layers
export MIN_ROUTING_LAYER = Metal1
export MAX_ROUTING_LAYER = TopMetal1
export FASTROUTE_TCL = $(COMMON_FLOW)/fastroute.tcl

# parasitics
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/layer_rc.tcl

# pins on the south edge at the west end, on both vertical signal layers
export IO_PLACER_V = Metal2 Metal4
export IO_PLACER_H = Metal3
export PRE_IO_PLACEMENT_TCL = $(FLOW_BUILD)/floorplan/pins.tcl

# scan
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/spares_and_scan.tcl
export SCAN_CHAINS = 8
# Flops without Q_N take the smaller scan flop without it.
export SCAN_FLOP_Q = sg13g2_sdfrbpq_1

# spare cells
# Groups stand on a staggered grid of covering radius 130 um in the strip, full groups along the
# tag corridor and reduced sets along each data corridor, and one beside the tag pipeline. They
# keep 25 um from the macros, so that no group stands in a halo or a narrow margin.
export SPARE_RADIUS = 130
export SPARE_MACRO_CLEARANCE = 25
export SPARE_CORRIDOR_MAX = 100
export SPARE_FULL_CORRIDOR = 60
export SPARE_MAX_MOVE = 20
export SPARE_EXTRA_UNITS = u_tag_pipe

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW)/pin_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/pin_cells.tcl
export PRE_RESIZE_TCL = $(COMMON_FLOW)/port_buffers.tcl

# repair
# Hold into the SRAMs needs a margin.
export HOLD_SLACK_MARGIN = 0.1
export TNS_END_PERCENT = 100

# clock tree
# Bound the skew, or the tree builder spends up to 0.9 ns of it on timing, against a flat budget
# of 0.8 ns that the top shares. Sinks per leaf stay within the kit's fanout limit of 8.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.3
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW)/post_cts.tcl
export PROJECT_SDC = $(SDC_FILE)

# finishing
# Fill cells only, because the decap cells break rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
export SKIP_REPORT_METRICS = 1
