# Flow of a hardened level

FLOW_COMMON := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT ?= $(abspath $(FLOW_COMMON)/../..)
include $(ROOT)/tools/tools.mk
include $(FLOW_COMMON)/ihp.mk

LEVEL ?= l2c_bank
FLOW_BUILD ?= $(ROOT)/build/$(LEVEL)
FLOW_VARIANT ?= base
NUM_CORES ?= 8
PYTHON ?= python3

# sources of each level
# Packages come first, because the sources are read as one unit in this order.
RTL_l2c_bank = $(ROOT)/rtl/l2c_pkg.sv \
  $(sort $(wildcard $(ROOT)/rtl/bank/*_pkg.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/kit/ihp/*.sv)) \
  $(sort $(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/bank/*.sv))) \
  $(ROOT)/rtl/l2c_bank.sv

RESETS_l2c_bank = rst_core_n

# The top reads the bank's RTL for its ports only, and keeps each bank as an instance.
RTL_l2c_top = $(ROOT)/rtl/l2c_pkg.sv \
  $(sort $(wildcard $(ROOT)/rtl/bank/*_pkg.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/kit/ihp/*.sv)) \
  $(sort $(wildcard $(ROOT)/rtl/top/*.sv)) \
  $(ROOT)/rtl/l2c_bank.sv \
  $(ROOT)/rtl/l2c_top.sv
RESETS_l2c_top = rst_core_n rst_apb_n
BLACKBOXES_l2c_top = l2c_bank

# The top places the bank's views, which the bank's flow writes.
BANK_VIEWS ?= $(ROOT)/build/l2c_bank/views
MACRO_LEFS_l2c_bank = $(IHP_SRAM_LEFS)
MACRO_LEFS_l2c_top = $(BANK_VIEWS)/l2c_bank.lef
MACRO_SLOW_l2c_bank = $(IHP_SRAM_SLOW)
MACRO_SLOW_l2c_top = $(BANK_VIEWS)/l2c_bank_slow.lib
MACRO_FAST_l2c_bank = $(IHP_SRAM_FAST)
MACRO_FAST_l2c_top = $(BANK_VIEWS)/l2c_bank_fast.lib

# layer parasitics of the levels that set their own, as in their flow settings
LAYER_RC_l2c_bank = PLATFORM_DIR=$(IHP_PLATFORM) RCX_RULES=$(IHP_PLATFORM)/rcx_patterns.rules \
  LAYER_RC=$(FLOW_COMMON)/layer_rc.tcl
LAYER_RC_l2c_top = $(LAYER_RC_l2c_bank)

# parameters of the top module for a trial, such as OUT_DEPTH=8
SYNTH_PARAMETERS ?=

# A transfer width other than the package's is built from a copy of the package.
TRANSFER_WIDTH ?=
SYNTH_DIR := $(FLOW_BUILD)/synth
ifneq ($(TRANSFER_WIDTH),)
SYNTH_RTL = $(SYNTH_DIR)/l2c_pkg.sv $(filter-out $(ROOT)/rtl/l2c_pkg.sv,$(RTL_$(LEVEL)))
else
SYNTH_RTL = $(RTL_$(LEVEL))
endif

SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL).v
FLOOR_DIR := $(FLOW_BUILD)/floorplan
LEVEL_CONFIG := $(ROOT)/flow/$(LEVEL)/config.mk
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT)

# synthesis
$(SYNTH_DIR)/l2c_pkg.sv: $(ROOT)/rtl/l2c_pkg.sv
	mkdir -p $(@D)
	sed -E 's/(parameter int TRANSFER_WIDTH = )[0-9]+;/\1$(TRANSFER_WIDTH);/' $< > $@

$(SYNTH_DIR)/files.f: $(SYNTH_RTL)
	mkdir -p $(@D)
	printf '%s\n' $(SYNTH_RTL) > $@

$(SYNTH_NETLIST): $(SYNTH_DIR)/files.f $(SYNTH_RTL) $(ROOT)/constraints/$(LEVEL).sdc $(TOOLS_DIR)/synth.tcl
	$(SYNTH) top=$(LEVEL) files=$(SYNTH_DIR)/files.f sdc=$(ROOT)/constraints/$(LEVEL).sdc \
	  netlist=$@ reports=$(SYNTH_DIR) stages=$(SYNTH_DIR)/stages threads=4 resets="$(RESETS_$(LEVEL))" parameters="$(SYNTH_PARAMETERS)" \
	  blackboxes="$(BLACKBOXES_$(LEVEL))" \
	  libs="$(IHP_CELL_SLOW) $(IHP_SRAM_SLOW)" \
	  lefs="$(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_SRAM_LEFS)" \
	  dont_use="$(IHP_SYNTH_DONT_USE)" > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; false)
	grep '^synth:' $(SYNTH_DIR)/synth.log
	$(PYTHON) $(ROOT)/scripts/count_cells.py $@ $(IHP_CELL_SLOW) | tee $(SYNTH_DIR)/cells.txt

.PHONY: $(LEVEL)-synth
$(LEVEL)-synth: $(SYNTH_NETLIST)

# floorplan scripts
# BANK_TAGS in the level's config sets the tag macros, and FLOORPLAN_ARGS=--tags=stacked overrides it.
FLOORPLAN_ARGS ?=
FLOORPLAN_l2c_bank = $(FLOOR_DIR)/macros.tcl
$(FLOOR_DIR)/macros.tcl: $(LEVEL_CONFIG) $(ROOT)/scripts/floorplan_bank.py
	$(PYTHON) $(ROOT)/scripts/floorplan_bank.py --config $(LEVEL_CONFIG) --out $(FLOOR_DIR) $(FLOORPLAN_ARGS)

# The top's config writes its floorplan scripts itself, from the top's RTL, inside the stock flow.
FLOORPLAN_l2c_top =

# The stock flow, with the router in place of openroad. Once the netlist is copied in, its two
# files are named as old, or make would run every stage again.
ORFS_OLD = $(if $(wildcard $(ORFS_RESULTS)/1_2_yosys.v),-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc)
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile $(ORFS_OLD) DESIGN_CONFIG=$(LEVEL_CONFIG) \
  WORK_HOME=$(FLOW_BUILD)/orfs FLOW_VARIANT=$(FLOW_VARIANT) FLOW_BUILD=$(FLOW_BUILD) BANK_VIEWS=$(BANK_VIEWS) \
  OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(NUM_CORES) $(ORFS_ARGS_$(LEVEL))

# Start the stock flow again when the content of its inputs changes. Its own rules follow file
# dates only, and with the netlist named as old they kept a stale floorplan after a change of
# the outline.
FLOW_INPUTS = $(SYNTH_NETLIST) $(LEVEL_CONFIG) $(ROOT)/flow/common/ihp.mk \
  $(sort $(wildcard $(ROOT)/flow/common/*.tcl $(ROOT)/flow/$(LEVEL)/*.tcl $(ROOT)/flow/$(LEVEL)/*.sdc)) \
  $(ROOT)/scripts/floorplan_bank.py $(ROOT)/scripts/floorplan_top.py $(sort $(wildcard $(ROOT)/constraints/$(LEVEL)*.sdc)) \
  $(if $(filter l2c_top,$(LEVEL)),$(BANK_VIEWS)/l2c_bank.lef $(BANK_VIEWS)/l2c_bank_slow.lib $(BANK_VIEWS)/l2c_bank_fast.lib \
    $(BANK_VIEWS)/l2c_bank_slow.clock)
FLOW_STAMP = $(FLOW_BUILD)/orfs/$(FLOW_VARIANT).inputs

.PHONY: $(LEVEL)-fresh
$(LEVEL)-fresh: $(SYNTH_NETLIST) $(FLOORPLAN_$(LEVEL))
	@sum=$$(cat $(FLOW_INPUTS) | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(FLOW_STAMP) 2>/dev/null)" != "$$sum" ]; then \
	  echo "flow: the inputs of $(LEVEL) changed, every stage runs again"; \
	  rm -rf $(FLOW_BUILD)/orfs/*/ihp-sg13g2/$(LEVEL)/$(FLOW_VARIANT); \
	  mkdir -p $(FLOW_BUILD)/orfs; echo $$sum > $(FLOW_STAMP); \
	fi

.PHONY: $(LEVEL)-floorplan $(LEVEL)-place $(LEVEL)-cts $(LEVEL)-route $(LEVEL)-orfs
$(LEVEL)-floorplan: $(LEVEL)-fresh
	$(ORFS) floorplan

$(LEVEL)-place: $(LEVEL)-fresh
	$(ORFS) place

$(LEVEL)-cts: $(LEVEL)-fresh
	$(ORFS) cts

$(LEVEL)-route: $(LEVEL)-fresh
	$(ORFS) route

# routed layout for sign-off
.PHONY: $(LEVEL)-final
$(LEVEL)-final: $(LEVEL)-fresh
	$(ORFS) finish
	mkdir -p $(FLOW_BUILD)/final
	cp $(ORFS_RESULTS)/6_final.def $(FLOW_BUILD)/final/$(LEVEL).def
	cp $(ORFS_RESULTS)/6_final.gds $(FLOW_BUILD)/final/$(LEVEL).gds
	cp $(ORFS_RESULTS)/6_final.v $(FLOW_BUILD)/final/$(LEVEL).v
	QT_QPA_PLATFORM=offscreen DEF_IN=$(FLOW_BUILD)/final/$(LEVEL).def IMAGE_OUT=$(FLOW_BUILD)/final/$(LEVEL).png \
	  LEFS="$(IHP_TECH_LEF) $(IHP_CELL_LEF) $(MACRO_LEFS_$(LEVEL))" $(VIEWER) $(FLOW_COMMON)/picture.tcl

# any target of the stock flow, such as do-3_3_place_gp: make LEVEL-orfs ORFS_TARGET=...
$(LEVEL)-orfs:
	$(ORFS) $(ORFS_TARGET)

# placed layout as DEF, and its picture
$(FLOW_BUILD)/$(FLOW_VARIANT)/placed.def: $(ORFS_RESULTS)/3_place.odb
	mkdir -p $(@D)
	ORFS_RESULTS=$(ORFS_RESULTS) DEF_OUT=$@ $(ROUTER) $(FLOW_COMMON)/write_def.tcl

$(FLOW_BUILD)/$(FLOW_VARIANT)/placed.png: $(FLOW_BUILD)/$(FLOW_VARIANT)/placed.def
	QT_QPA_PLATFORM=offscreen DEF_IN=$< IMAGE_OUT=$@ LEFS="$(IHP_TECH_LEF) $(IHP_CELL_LEF) $(MACRO_LEFS_$(LEVEL))" \
	  $(VIEWER) $(FLOW_COMMON)/picture.tcl

.PHONY: $(LEVEL)-placed
$(LEVEL)-placed: $(FLOW_BUILD)/$(FLOW_VARIANT)/placed.def $(FLOW_BUILD)/$(FLOW_VARIANT)/placed.png

# timing of a saved stage with the functional constraints: make LEVEL-timing STAGE=3_place
# Before the tree the top clocks the bank pins early by the banks' latency, as its flow does.
STAGE ?= 3_place
PRE_TREE_TIMING_l2c_top = PRE_TIMING_TCL=$(ROOT)/flow/l2c_top/bank_clock_early.tcl SLOW_LIB_FILES="$(MACRO_SLOW_l2c_top)" \
  BANK_CLOCK_LATENCY=1.8
.PHONY: $(LEVEL)-timing
$(LEVEL)-timing:
	mkdir -p $(FLOW_BUILD)/$(FLOW_VARIANT)
	SLOW_LIBS="$(IHP_CELL_SLOW) $(MACRO_SLOW_$(LEVEL))" FAST_LIBS="$(IHP_CELL_FAST) $(MACRO_FAST_$(LEVEL))" \
	  DB_IN=$(ORFS_RESULTS)/$(STAGE).odb SDC_IN=$(ROOT)/constraints/$(LEVEL).sdc \
	  $(if $(filter 3_%,$(STAGE)),$(PRE_TREE_TIMING_$(LEVEL)),CLOCK_TREE_BUILT=1) \
	  $(if $(wildcard $(ORFS_RESULTS)/$(STAGE).spef),SPEF_IN=$(ORFS_RESULTS)/$(STAGE).spef) \
	  $(LAYER_RC_$(LEVEL)) \
	  $(ROUTER) $(FLOW_COMMON)/report_layout.tcl | tee $(FLOW_BUILD)/$(FLOW_VARIANT)/$(STAGE)_timing.txt

# floorplan and scan targets on the placed layout, and on the routed one where it exists
.PHONY: $(LEVEL)-check
ifeq ($(LEVEL),l2c_top)
TOP_CHECK = $(PYTHON) $(ROOT)/scripts/check_floorplan.py --level l2c_top --lef $(MACRO_LEFS_l2c_top) \
  --settings $(LEVEL_CONFIG) --limits $(ROOT)/signoff/l2c_top.limits.toml
$(LEVEL)-check: $(FLOW_BUILD)/$(FLOW_VARIANT)/placed.def
	$(TOP_CHECK) --def $<
	$(if $(wildcard $(FLOW_BUILD)/final/l2c_top.def),$(TOP_CHECK) --routed --def $(FLOW_BUILD)/final/l2c_top.def)
else
# The placed bank starts at the plan's 62% outside the macros, within one point.
CHECK_UTILIZATION_l2c_bank = 61 63
$(LEVEL)-check: $(ORFS_RESULTS)/3_place.odb
	DB_IN=$< UTILIZATION_RANGE="$(CHECK_UTILIZATION_$(LEVEL))" SCAN_CHAINS=8 MAX_ROUTING_LAYER=TopMetal1 \
	  $(ROUTER) $(FLOW_COMMON)/check_layout.tcl
	$(if $(wildcard $(ORFS_RESULTS)/6_final.odb),DB_IN=$(ORFS_RESULTS)/6_final.odb DEF_IN=$(ORFS_RESULTS)/6_final.def \
	  UTILIZATION_RANGE="0 100" SCAN_CHAINS=8 MAX_ROUTING_LAYER=TopMetal1 $(ROUTER) $(FLOW_COMMON)/check_layout.tcl)
endif

# early sign-off on the placed DEF
.PHONY: $(LEVEL)-early
$(LEVEL)-early: $(FLOW_BUILD)/$(FLOW_VARIANT)/placed.def
	cd $(ROOT) && signoff run signoff/$(LEVEL).toml --early $< --out $(FLOW_BUILD)/early

# targets of the level's own, such as the bank's views for the top
-include $(ROOT)/flow/$(LEVEL)/views.mk
