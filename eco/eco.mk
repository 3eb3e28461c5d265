# Change after release 1.1, applied to copies of the frozen sources

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_SRC ?= $(ECO_ROOT)/build/eco/src
ECO_PATCHES := $(ECO_ROOT)/eco/rtl.patch $(wildcard $(ECO_ROOT)/eco/tb.patch)
ECO_FROZEN := $(sort $(shell cd $(ECO_ROOT) && find rtl tb model -type f))

.PHONY: eco-sources

# copies of rtl/, tb/ and model/ with the patches applied
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_PATCHES) $(addprefix $(ECO_ROOT)/,$(ECO_FROZEN))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp -r rtl tb model $(ECO_SRC)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(patch) &&) true
	touch $@

# ECO on the routed top
# The release's routed and filled top is the start. The patch is cut at the select nets of the
# log's multiplexers. Each side's selects are built from its own banks in a window beside its
# multiplexers, and the side choice and load enable in a window beside the register block.
include $(ECO_ROOT)/flow/common/ihp.mk
ECO_PYTHON ?= $(or $(PYTHON),python3)
ECO_THREADS ?= 8
ECO_BUILD := $(ECO_ROOT)/build/l2c_top_eco
ECO_START := $(ECO_ROOT)/build/l2c_top/orfs/results/ihp-sg13g2/l2c_top/base
ECO_RESULTS := $(ECO_BUILD)/orfs/results/ihp-sg13g2/l2c_top/eco
ECO_PATCH := $(ECO_BUILD)/patch
ECO_FINAL := $(ECO_BUILD)/final

# Windows, in um, each the largest run of fill beside its group (the plan, "Revision of the
# change"): west beside the multiplexers of banks 0 and 1, spine beside the log's registers
# and their hold gates, east between the east hold gates and the multiplexers of banks 2 and 3.
# Their fill is removed and placed again around the patch.
ECO_SIDES = west spine east
ECO_WINDOW_west = 769.44 963.90 800.64 1016.82
ECO_WINDOW_spine = 1605.12 812.70 1653.12 839.16
ECO_WINDOW_east = 1988.16 895.86 2050.56 914.76
ECO_WINDOWS = $(subst $(eval) ;,;,$(foreach side,$(ECO_SIDES),$(side) $(ECO_WINDOW_$(side));))

# registers whose load rule changes
ECO_REGISTERS = u_regs\.u_core\.ecc_(address|bank)_q

# Detailed routing starts only when setup at global route, timed as the check of the changed
# nets times them, is at least this, in ns.
ECO_GRT_MIN_SLACK ?= 0.1

# moves that the repair of the patch may make, after global routing, and the setup margin that
# it works to. The repair times the wires as estimated, and the judgement below scales their
# capacitance by the check's factor, which cost these paths about 0.25 ns; the estimate follows
# the extraction rules, which take no factor. The margin is the judgement's 0.1 ns and that.
ECO_REPAIR_MOVES = size,buffer,swap
ECO_REPAIR_MARGIN = 0.35

.PHONY: eco-top eco-cut

# cut of the patch, its logic for each window, and the map of the log's stages
$(ECO_PATCH)/cut.json $(foreach side,$(ECO_SIDES),$(ECO_PATCH)/patch.$(side).sv) &: $(ECO_START)/6_final.odb \
    $(ECO_ROOT)/scripts/eco_cut.py $(ECO_ROOT)/eco/eco.mk
	mkdir -p $(ECO_PATCH)
	$(ECO_PYTHON) $(ECO_ROOT)/scripts/eco_cut.py --netlist $(ECO_START)/6_final.v --liberty $(IHP_CELL_SLOW) \
	  --registers '$(ECO_REGISTERS)' --cut side --out $(ECO_PATCH)/cut.json --patch $(ECO_PATCH)/patch \
	  --def $(ECO_START)/6_final.def --windows "$(ECO_WINDOWS)"

eco-cut: $(ECO_PATCH)/cut.json

$(ECO_PATCH)/patch.%.v: $(ECO_PATCH)/patch.%.sv $(ECO_ROOT)/flow/l2c_top_eco/patch.sdc $(ECO_ROOT)/tools/synth_patch.tcl
	echo $< > $(ECO_PATCH)/files.$*.f
	$(SYNTH_PATCH) top=l2c_ecc_log_$* files=$(ECO_PATCH)/files.$*.f sdc=$(ECO_ROOT)/flow/l2c_top_eco/patch.sdc \
	  netlist=$@ reports=$(ECO_PATCH)/reports.$* threads=4 libs="$(IHP_CELL_SLOW)" \
	  lefs="$(IHP_TECH_LEF) $(IHP_CELL_LEF)" dont_use="$(IHP_SYNTH_DONT_USE)" > $(ECO_PATCH)/synth.$*.log 2>&1 \
	  || (tail -20 $(ECO_PATCH)/synth.$*.log; false)
	grep '^synth:' $(ECO_PATCH)/synth.$*.log

$(ECO_PATCH)/edits.tcl: $(ECO_PATCH)/cut.json $(foreach side,$(ECO_SIDES),$(ECO_PATCH)/patch.$(side).v) \
    $(ECO_ROOT)/scripts/eco_edits.py
	$(ECO_PYTHON) $(ECO_ROOT)/scripts/eco_edits.py --cut $(ECO_PATCH)/cut.json \
	  $(foreach side,$(ECO_SIDES),--patch $(side)=$(ECO_PATCH)/patch.$(side).v) --lef $(IHP_CELL_LEF) --out $@

# the edits, placement, routing and fill on the routed database
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH)/edits.tcl $(ECO_ROOT)/flow/l2c_top_eco/eco.tcl $(ECO_START)/6_final.odb \
    $(ECO_ROOT)/flow/l2c_top_eco/check_touched.tcl
	mkdir -p $(ECO_RESULTS) $(ECO_BUILD)/reports
	ECO_THREADS=$(ECO_THREADS) ECO_REPAIR_MOVES=$(ECO_REPAIR_MOVES) SLOW_LIBS="$(IHP_CELL_SLOW) $(ECO_ROOT)/build/l2c_bank/views/l2c_bank_slow.lib" \
	  FAST_LIBS="$(IHP_CELL_FAST) $(ECO_ROOT)/build/l2c_bank/views/l2c_bank_fast.lib" \
	  DB_IN=$(ECO_START)/6_final.odb SDC_IN=$(ECO_START)/6_final.sdc EDITS_TCL=$(ECO_PATCH)/edits.tcl \
	  ECO_WINDOWS="$(ECO_WINDOWS)" FILL_CELLS="$(ECO_FILL_CELLS)" \
	  FASTROUTE_TCL=$(ECO_ROOT)/flow/l2c_top/fastroute.tcl MIN_ROUTING_LAYER=Metal1 MAX_ROUTING_LAYER=TopMetal1 \
	  PLATFORM_DIR=$(IHP_PLATFORM) RCX_RULES=$(IHP_PLATFORM)/rcx_patterns.rules LAYER_RC=$(ECO_ROOT)/flow/common/layer_rc.tcl \
	  REPORT_DIR=$(ECO_BUILD)/reports REPORT_OUT=$(ECO_BUILD)/reports/eco.txt NETLIST_PLACED=$(ECO_BUILD)/reports/placed.v \
	  DB_OUT=$(ECO_RESULTS)/6_1_fill.tmp.odb ECO_GRT_MIN_SLACK=$(ECO_GRT_MIN_SLACK) \
	  ECO_JUDGE_LIBS="$(ECO_CHECK_LIBS_slow)" ECO_JUDGE_CAP=$(ECO_CHECK_CAP_slow) \
	  ECO_REPAIR_MARGIN=$(ECO_REPAIR_MARGIN) ECO_JUDGE_SDC=$(ECO_CHECK_SDC_func) \
	  ECO_JUDGE="$(call ROUTER_THREADS,$(ECO_THREADS)) $(ECO_ROOT)/flow/l2c_top_eco/check_touched.tcl" \
	  $(call ROUTER_THREADS,$(ECO_THREADS)) $(ECO_ROOT)/flow/l2c_top_eco/eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/eco.log; false)
	grep '^eco: summary' $(ECO_BUILD)/eco.log
	cp $(ECO_START)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	mv $(ECO_RESULTS)/6_1_fill.tmp.odb $@

ECO_FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# final report, parasitics and GDS of the stock flow
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(MAKE) -C $(ECO_ROOT) -f flow/common/flow.mk LEVEL=l2c_top FLOW_BUILD=$(ECO_BUILD) FLOW_VARIANT=eco \
	  NUM_CORES=$(ECO_THREADS) l2c_top-orfs ORFS_TARGET="do-6_report do-gds"
	touch $@

# the files for sign-off, and the picture
eco-top: $(ECO_RESULTS)/6_final.odb
	mkdir -p $(ECO_FINAL)
	$(foreach ext,odb def gds v spef,cp $(ECO_RESULTS)/6_final.$(ext) $(ECO_FINAL)/l2c_top.$(ext) &&) true
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_FINAL)/l2c_top.sdc
	$(foreach side,$(ECO_SIDES),$(ECO_PYTHON) $(ECO_ROOT)/scripts/eco_window_picture.py --def $(ECO_FINAL)/l2c_top.def \
	  --lef $(IHP_CELL_LEF) --window "$(ECO_WINDOW_$(side))" --start $(ECO_START)/6_final.def --out $(ECO_FINAL)/window_$(side).png &&) true
	QT_QPA_PLATFORM=offscreen DEF_IN=$(ECO_FINAL)/l2c_top.def IMAGE_OUT=$(ECO_FINAL)/l2c_top.png \
	  LEFS="$(IHP_TECH_LEF) $(IHP_CELL_LEF) $(ECO_ROOT)/build/l2c_bank/views/l2c_bank.lef" \
	  $(VIEWER) $(ECO_ROOT)/flow/common/picture.tcl

-include $(ECO_ROOT)/eco/bench.mk
-include $(ECO_ROOT)/eco/signoff.mk

# Setup and hold through every net that the ECO routed again, in both modes at both corners,
# on the release's top and on the ECO's. Sign-off follows only when none is negative.
ECO_CHECK_SIDES := release eco
ECO_CHECK_DB_release = $(ECO_START)/6_final.odb
ECO_CHECK_DB_eco = $(ECO_RESULTS)/6_final.odb
ECO_CHECK_SPEF_release = $(ECO_START)/6_final.spef
ECO_CHECK_SPEF_eco = $(ECO_RESULTS)/6_final.spef
ECO_CHECK_LIBS_slow = $(IHP_CELL_SLOW) $(ECO_ROOT)/build/l2c_bank/views/l2c_bank_slow.lib
ECO_CHECK_LIBS_fast = $(IHP_CELL_FAST) $(ECO_ROOT)/build/l2c_bank/views/l2c_bank_fast.lib
ECO_CHECK_CAP_slow = 1.12
ECO_CHECK_CAP_fast = 0.88
ECO_CHECK_SDC_func = $(ECO_ROOT)/constraints/l2c_top.sdc
ECO_CHECK_SDC_shift = $(ECO_ROOT)/constraints/l2c_top_shift.sdc
ECO_CHECK_MARGIN ?= 0.0
ECO_CHECK_REPORTS := $(foreach side,$(ECO_CHECK_SIDES),$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(ECO_BUILD)/touched/$(side)_$(mode)_$(corner).txt)))

.PHONY: eco-touched
eco-touched: $(ECO_CHECK_REPORTS)
	$(ECO_PYTHON) $(ECO_ROOT)/scripts/eco_touched.py --margin $(ECO_CHECK_MARGIN) $(ECO_CHECK_REPORTS)

$(ECO_BUILD)/touched/%.txt: $(ECO_BUILD)/reports/rerouted_nets.txt $(ECO_RESULTS)/6_final.odb \
    $(ECO_ROOT)/flow/l2c_top_eco/check_touched.tcl
	@mkdir -p $(@D)
	$(eval side := $(word 1,$(subst _, ,$*)))
	$(eval mode := $(word 2,$(subst _, ,$*)))
	$(eval corner := $(word 3,$(subst _, ,$*)))
	LIBS="$(ECO_CHECK_LIBS_$(corner))" DB_IN=$(ECO_CHECK_DB_$(side)) SPEF_IN=$(ECO_CHECK_SPEF_$(side)) \
	  CAP_SCALE=$(ECO_CHECK_CAP_$(corner)) SDC_IN=$(ECO_CHECK_SDC_$(mode)) MODE=$(mode) CORNER=$(corner) \
	  NETS_FILE=$(ECO_BUILD)/reports/rerouted_nets.txt REPORT_OUT=$@.tmp \
	  $(call ROUTER_THREADS,2) $(ECO_ROOT)/flow/l2c_top_eco/check_touched.tcl > $(ECO_BUILD)/touched/$*.log 2>&1 \
	  || (tail -20 $(ECO_BUILD)/touched/$*.log; false)
	grep '^touched:' $(ECO_BUILD)/touched/$*.log | tail -1
	mv $@.tmp $@

# Every net whose wires or pins the router changed, found by comparing the release's DEF with
# the ECO's, not only the nets whose pins the patch changed (touched_nets.txt).
$(ECO_BUILD)/reports/rerouted_nets.txt: $(ECO_RESULTS)/6_final.odb $(ECO_ROOT)/scripts/eco_wire_diff.py
	$(ECO_PYTHON) $(ECO_ROOT)/scripts/eco_wire_diff.py --before $(ECO_START)/6_final.def \
	  --after $(ECO_RESULTS)/6_final.def --out $@.tmp
	mv $@.tmp $@
