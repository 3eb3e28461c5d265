# Hand-off views of both levels

HANDOFF_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT := $(abspath $(HANDOFF_FLOW)/../..)
include $(HANDOFF_FLOW)/ihp.mk
HANDOFF_PYTHON ?= $(or $(PYTHON),python3)
HANDOFF_OUT ?= $(HANDOFF_ROOT)/build/views
HANDOFF_VARIANT ?= base
HANDOFF_LEVELS := l2c_bank l2c_top

# Each level's views go to a folder of its name and are named after its top module.
HANDOFF_TOP_l2c_bank = l2c_bank
HANDOFF_TOP_l2c_top = l2c_top

# levels with a sky130 reference
HANDOFF_SKY130_LEVELS := l2c_bank l2c_top

# one thread a session, so that make -j sets the load
HANDOFF_ROUTER = $(call ROUTER_THREADS,1)
HANDOFF_STA ?= sta -no_init -no_splash -exit

# routed databases and GDS of the flow
handoff_results = $(HANDOFF_ROOT)/build/$(1)/orfs/results/ihp-sg13g2/$(1)/$(HANDOFF_VARIANT)
HANDOFF_DB_l2c_bank := $(call handoff_results,l2c_bank)/6_final.odb
HANDOFF_DB_l2c_top := $(call handoff_results,l2c_top)/6_final.odb
HANDOFF_GDS_l2c_bank := $(call handoff_results,l2c_bank)/6_final.gds
HANDOFF_GDS_l2c_top := $(call handoff_results,l2c_top)/6_final.gds

# The top's extraction reads the bank abstract that its flow placed.
HANDOFF_BANK_VIEWS ?= $(HANDOFF_ROOT)/build/l2c_bank/views
HANDOFF_FLOW_FILES := $(HANDOFF_DB_l2c_bank) $(HANDOFF_DB_l2c_top) $(HANDOFF_GDS_l2c_bank) $(HANDOFF_GDS_l2c_top) \
  $(HANDOFF_BANK_VIEWS)/l2c_bank.lef $(foreach corner,slow typ fast,$(HANDOFF_BANK_VIEWS)/l2c_bank_$(corner).lib)

# libraries of each mode and corner
# The top's views time the banks through the bank views that the top's sign-off reads, those of
# the bank's flow (HANDOFF_BANK_LIBS = flow). With handoff, they read the bank's own hand-off views
# of the same mode instead.
HANDOFF_BANK_LIBS ?= flow
HANDOFF_BANK_LIB_flow = $(HANDOFF_BANK_VIEWS)/l2c_bank_$(2).lib
HANDOFF_BANK_LIB_handoff = $(HANDOFF_OUT)/l2c_bank/l2c_bank_$(1)_$(2).lib
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_CELLS_slow = $(IHP_CELL_SLOW)
HANDOFF_CELLS_typ = $(IHP_CELL_TYP)
HANDOFF_CELLS_fast = $(IHP_CELL_FAST)
HANDOFF_SRAMS_slow = $(IHP_SRAM_SLOW)
HANDOFF_SRAMS_typ = $(IHP_SRAM_TYP)
HANDOFF_SRAMS_fast = $(IHP_SRAM_FAST)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval HANDOFF_LIBS_l2c_bank_$(mode)_$(corner) = $(HANDOFF_CELLS_$(corner)) $(HANDOFF_SRAMS_$(corner)))\
  $(eval HANDOFF_LIBS_l2c_top_$(mode)_$(corner) = $(HANDOFF_CELLS_$(corner)) \
    $(call HANDOFF_BANK_LIB_$(HANDOFF_BANK_LIBS),$(mode),$(corner)))))

# Extracted capacitance is scaled to each corner as the bank's views for the top scale it.
HANDOFF_CAP_slow = 1.12
HANDOFF_CAP_typ = 1.0
HANDOFF_CAP_fast = 0.88
HANDOFF_RC = PLATFORM_DIR=$(IHP_PLATFORM) RCX_RULES=$(IHP_PLATFORM)/rcx_patterns.rules LAYER_RC=$(HANDOFF_FLOW)/layer_rc.tcl

# constraints of each mode
HANDOFF_SDC_l2c_bank_func = $(HANDOFF_ROOT)/constraints/l2c_bank.sdc
HANDOFF_SDC_l2c_bank_shift = $(HANDOFF_ROOT)/constraints/l2c_bank_shift.sdc
HANDOFF_SDC_l2c_top_func = $(HANDOFF_ROOT)/constraints/l2c_top.sdc
HANDOFF_SDC_l2c_top_shift = $(HANDOFF_ROOT)/constraints/l2c_top_shift.sdc

# Ports that the functional constraints bound with set_max_delay -ignore_clock_latency. Their
# arcs come from a model with ideal clocks, so that the chip can keep the same bound on them.
HANDOFF_BOUND_PORTS_l2c_bank = rst_core_n
HANDOFF_BOUND_PORTS_l2c_top = rst_core_n rst_apb_n

# supply pins, and the clocks that time the ports
# The top's TopMetal2 straps carry no signal, so its abstract leaves that layer open for the chip's
# wiring to reach them.
HANDOFF_SUPPLY_l2c_bank = TopMetal1
HANDOFF_SUPPLY_l2c_top = TopMetal2
HANDOFF_OPEN_SUPPLY_l2c_bank = 0
HANDOFF_OPEN_SUPPLY_l2c_top = 1
HANDOFF_CLOCKS_l2c_bank = clk_core
HANDOFF_CLOCKS_l2c_top = clk_core pclk

# cell and macro abstracts for the extraction
HANDOFF_LEFS_l2c_bank = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_SRAM_LEFS)
HANDOFF_LEFS_l2c_top = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(HANDOFF_BANK_VIEWS)/l2c_bank.lef

# layouts for the GDS merge, read only for a cell that the flow's GDS leaves empty
HANDOFF_MACRO_GDS_l2c_bank = $(IHP_SRAM_GDS)
HANDOFF_MACRO_GDS_l2c_top = $(HANDOFF_OUT)/l2c_bank/l2c_bank.gds $(IHP_SRAM_GDS)
HANDOFF_BLOCKS_l2c_top = l2c_bank

# sign-off runs with the slack check, for the correlation of the timing views
HANDOFF_SIGNOFF_l2c_bank ?= $(HANDOFF_ROOT)/build/so-slack-bank
HANDOFF_SIGNOFF_l2c_top ?= $(HANDOFF_ROOT)/build/so-slack-top
HANDOFF_CORRELATION_OUT ?= $(HANDOFF_ROOT)/build/views-correlation

.PHONY: views views-kit-maps views-correlation

# The views need the flow's layouts. A missing one sends make through the whole flow once.
$(HANDOFF_FLOW_FILES) &:
	@echo "views: the routed layouts are missing, running the flow"
	$(MAKE) -C $(HANDOFF_ROOT) flow

views: $(foreach level,$(HANDOFF_LEVELS),views-$(level)) views-kit-maps
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/check_views.py --out $(HANDOFF_OUT) \
	  $(foreach level,$(HANDOFF_LEVELS),--source $(HANDOFF_DB_$(level))) \
	  $(foreach level,$(HANDOFF_LEVELS),--level $(level) --top $(HANDOFF_TOP_$(level)) \
	    --supply-layer $(HANDOFF_SUPPLY_$(level)) --clocks "$(HANDOFF_CLOCKS_$(level))" \
	    --sky130-jobs "$(if $(filter $(level),$(HANDOFF_SKY130_LEVELS)),$(SKY130_JOBS_$(level)))")

# port slacks of each level's timing views against its sign-off
views-correlation: $(foreach level,$(HANDOFF_LEVELS),views-correlation-$(level))

# both kits' memory and clock-gate maps, fresh from the installed kits
views-kit-maps:
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/gen_kit_maps.py --out $(HANDOFF_OUT)/kit_maps

define handoff_level
HANDOFF_FILES_$(1) := $$(addprefix $(HANDOFF_OUT)/$(1)/$(2),.gds .lef _pins.csv .v _physical.v \
  $$(foreach corner,$(HANDOFF_CORNERS),_$$(corner).spef $$(foreach mode,$(HANDOFF_MODES),_$$(mode)_$$(corner).lib)) \
  $$(foreach mode,$(HANDOFF_MODES),_$$(mode).sdc)) \
  $$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/$(1)/logs/read_$$(mode).log) \
  $(if $(filter $(1),$(HANDOFF_SKY130_LEVELS)),$(HANDOFF_OUT)/$(1)/sky130/$(1).v)

.PHONY: views-$(1)
views-$(1): $$(HANDOFF_FILES_$(1))

# abstract and pin table
$(HANDOFF_OUT)/$(1)/$(2).lef $(HANDOFF_OUT)/$(1)/$(2)_pins.csv &: $(HANDOFF_DB_$(1)) $(HANDOFF_FLOW)/write_handoff.tcl
	@mkdir -p $(HANDOFF_OUT)/$(1)/logs
	HANDOFF_STEP=abstract DB_IN=$(HANDOFF_DB_$(1)) LEF_OUT=$(HANDOFF_OUT)/$(1)/$(2).lef \
	  PINS_OUT=$(HANDOFF_OUT)/$(1)/$(2)_pins.csv SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)) \
	  OPEN_SUPPLY_LAYER=$(HANDOFF_OPEN_SUPPLY_$(1)) \
	  $(HANDOFF_ROUTER) $(HANDOFF_FLOW)/write_handoff.tcl > $(HANDOFF_OUT)/$(1)/logs/abstract.log 2>&1 \
	  || (tail -20 $(HANDOFF_OUT)/$(1)/logs/abstract.log; false)
	@grep -h '^handoff:' $(HANDOFF_OUT)/$(1)/logs/abstract.log

# netlists with and without the physical-only cells
$(HANDOFF_OUT)/$(1)/$(2).v $(HANDOFF_OUT)/$(1)/$(2)_physical.v &: $(HANDOFF_DB_$(1)) $(HANDOFF_FLOW)/write_handoff.tcl
	@mkdir -p $(HANDOFF_OUT)/$(1)/logs
	HANDOFF_STEP=netlist DB_IN=$(HANDOFF_DB_$(1)) NETLIST_OUT=$(HANDOFF_OUT)/$(1)/$(2).v \
	  PHYSICAL_OUT=$(HANDOFF_OUT)/$(1)/$(2)_physical.v \
	  $(HANDOFF_ROUTER) $(HANDOFF_FLOW)/write_handoff.tcl > $(HANDOFF_OUT)/$(1)/logs/netlist.log 2>&1 \
	  || (tail -20 $(HANDOFF_OUT)/$(1)/logs/netlist.log; false)
	@grep -h '^handoff:' $(HANDOFF_OUT)/$(1)/logs/netlist.log

# parasitics, extracted once and scaled to each corner by the view sessions
$(HANDOFF_OUT)/$(1)/logs/$(2).def: $(HANDOFF_DB_$(1)) $(HANDOFF_FLOW)/write_handoff.tcl
	@mkdir -p $$(@D)
	HANDOFF_STEP=def DB_IN=$(HANDOFF_DB_$(1)) DEF_OUT=$$@ \
	  $(HANDOFF_ROUTER) $(HANDOFF_FLOW)/write_handoff.tcl > $(HANDOFF_OUT)/$(1)/logs/def.log 2>&1 \
	  || (tail -20 $(HANDOFF_OUT)/$(1)/logs/def.log; false)

$(HANDOFF_OUT)/$(1)/logs/$(2).spef: $(HANDOFF_OUT)/$(1)/logs/$(2).def $(HANDOFF_FLOW)/extract_spef.tcl
	LEFS="$(HANDOFF_LEFS_$(1))" DEF_IN=$$< SPEF_OUT=$$@ RCX_RULES=$(IHP_PLATFORM)/rcx_patterns.rules \
	  $(VIEWER) $(HANDOFF_FLOW)/extract_spef.tcl > $(HANDOFF_OUT)/$(1)/logs/extract.log 2>&1 \
	  || (tail -20 $(HANDOFF_OUT)/$(1)/logs/extract.log; false)
	@grep -h 'RCX-0045\|^handoff:' $(HANDOFF_OUT)/$(1)/logs/extract.log

# The parasitics of each corner are those that the functional view session scaled.
$(HANDOFF_OUT)/$(1)/$(2)_%.spef: $(HANDOFF_OUT)/$(1)/$(2)_func_%.lib
	cp $(HANDOFF_OUT)/$(1)/logs/func_$$*.spef $$@
# Write each mode's constraints as the integrator reads them, with the port references resolved
# on the slow corner's parasitics and the test inputs held as sign-off holds them.
$(HANDOFF_OUT)/$(1)/$(2)_%.sdc: $(HANDOFF_DB_$(1)) $(HANDOFF_OUT)/$(1)/$(2)_slow.spef $(HANDOFF_FLOW)/write_handoff.tcl \
    $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SDC_$(1)_$(mode)))
	env -u SCAN_INPUTS_FREE HANDOFF_STEP=sdc DB_IN=$(HANDOFF_DB_$(1)) LIBS="$$(HANDOFF_LIBS_$(1)_func_slow)" \
	  SPEF_IN=$(HANDOFF_OUT)/$(1)/$(2)_slow.spef SDC_IN=$$(HANDOFF_SDC_$(1)_$$*) SDC_OUT=$$@ \
	  $(HANDOFF_ROUTER) $(HANDOFF_FLOW)/write_handoff.tcl > $(HANDOFF_OUT)/$(1)/logs/sdc_$$*.log 2>&1 \
	  || (tail -20 $(HANDOFF_OUT)/$(1)/logs/sdc_$$*.log; false)
	@grep -h '^handoff:' $(HANDOFF_OUT)/$(1)/logs/sdc_$$*.log | tail -1

# each mode's constraints read back on the final netlist and the slow parasitics
$(HANDOFF_OUT)/$(1)/logs/read_%.log: $(HANDOFF_OUT)/$(1)/$(2)_%.sdc $(HANDOFF_OUT)/$(1)/$(2)_%_slow.lib $(HANDOFF_OUT)/$(1)/$(2).v \
    $(HANDOFF_OUT)/$(1)/$(2)_slow.spef $(HANDOFF_FLOW)/read_views.tcl
	LIBS="$$(HANDOFF_LIBS_$(1)_$$*_slow)" NETLIST=$(HANDOFF_OUT)/$(1)/$(2).v TOP=$(2) \
	  SPEF=$(HANDOFF_OUT)/$(1)/$(2)_slow.spef SDC=$$< \
	  $(HANDOFF_STA) $(HANDOFF_FLOW)/read_views.tcl > $$@.part 2>&1 || (tail -20 $$@.part; false)
	@! grep -h '^Error' $$@.part
	@mv $$@.part $$@
	@grep -h '^read_views:' $$@

# GDS with every macro's layout
$(HANDOFF_OUT)/$(1)/$(2).gds: $(HANDOFF_GDS_$(1)) $(HANDOFF_ROOT)/scripts/merge_gds.py $$(filter $(HANDOFF_OUT)/%,$$(HANDOFF_MACRO_GDS_$(1)))
	@mkdir -p $$(@D)
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/merge_gds.py --gds $$< --top $(2) --out $$@ \
	  --add $$(HANDOFF_MACRO_GDS_$(1)) $$(if $$(HANDOFF_BLOCKS_$(1)),--block $$(HANDOFF_BLOCKS_$(1)))

# The sign-off run is made by hand beforehand, because its slack check takes minutes at the top.
.PHONY: views-correlation-$(1)
views-correlation-$(1): views-$(1)
	@test -f $(HANDOFF_SIGNOFF_$(1))/report.json || { echo "views: no sign-off run in $(HANDOFF_SIGNOFF_$(1)); run" \
	  "signoff run signoff/$(1).toml --only slack --out $(HANDOFF_SIGNOFF_$(1)) -j 4"; false; }
	$(HANDOFF_PYTHON) $(HANDOFF_ROOT)/scripts/correlate_views.py --level $(2) --views $(HANDOFF_OUT)/$(1) \
	  --signoff $(HANDOFF_SIGNOFF_$(1)) $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(HANDOFF_SDC_$(1)_$(mode))) \
	  --cell-lib slow=$(IHP_CELL_SLOW) --cell-lib typ=$(IHP_CELL_TYP) --cell-lib fast=$(IHP_CELL_FAST) \
	  --out $(HANDOFF_CORRELATION_OUT)/$(1)
endef

define handoff_sky130
# sky130 reference netlist and its equivalence proofs
$(HANDOFF_OUT)/$(1)/sky130/$(1).v: $(SKY130_BUILD)/$(1)/check_synth.txt \
    $(foreach job,$(SKY130_JOBS_$(1)),$(SKY130_BUILD)/$(1)/equiv_$(job).ok)
	@rm -rf $$(@D)
	@mkdir -p $$(@D)
	cp $(SKY130_BUILD)/$(1)/synth/$(1).v $(SKY130_BUILD)/$(1)/check_synth.txt $(SKY130_BUILD)/$(1)/sources.sha1 $$(@D)/
	cp $(foreach job,$(SKY130_JOBS_$(1)),$(SKY130_BUILD)/$(1)/equiv_$(job).log $(SKY130_BUILD)/$(1)/equiv_$(job).yaml) $$(@D)/
	@echo "views: sky130 reference of $(1), sources sha1 $$$$(cat $$(@D)/sources.sha1)"
endef

# Each mode's timing views are written from that mode's constraints, with its case analysis, and
# without the driving cell, which the model would count into every arc.
define handoff_mode
$(HANDOFF_OUT)/$(1)/logs/model_$(2).sdc: $(HANDOFF_SDC_$(1)_$(2))
	@mkdir -p $$(@D)
	grep -v '^set_driving_cell' $$< > $$@
endef

# one session a mode and corner, because a session with several corners gives every view the
# slow corner's clock-to-output
define handoff_view
$(HANDOFF_OUT)/$(1)/$(4)_$(2)_$(3).lib: $(HANDOFF_DB_$(1)) $(HANDOFF_OUT)/$(1)/logs/model_$(2).sdc \
    $(HANDOFF_OUT)/$(1)/logs/$(4).spef $(filter $(HANDOFF_OUT)/%,$(HANDOFF_LIBS_$(1)_$(2)_$(3))) \
    $(HANDOFF_FLOW)/write_views.tcl $(HANDOFF_FLOW)/layer_rc.tcl
	env -u SCAN_INPUTS_FREE DB_IN=$(HANDOFF_DB_$(1)) STAGE_NUMBER=6 LIBS="$(HANDOFF_LIBS_$(1)_$(2)_$(3))" \
	  CAP_SCALE=$(HANDOFF_CAP_$(3)) SDC_IN=$(HANDOFF_OUT)/$(1)/logs/model_$(2).sdc \
	  SPEF_RAW=$(HANDOFF_OUT)/$(1)/logs/$(4).spef SPEF_OUT=$(HANDOFF_OUT)/$(1)/logs/$(2)_$(3).spef \
	  $(if $(filter func,$(2)),BOUND_PORTS="$(HANDOFF_BOUND_PORTS_$(1))") \
	  LIBRARY=$(4)_$(2)_$(3) LIB_OUT=$$@ $(HANDOFF_RC) \
	  $(HANDOFF_ROUTER) $(HANDOFF_FLOW)/write_views.tcl > $(HANDOFF_OUT)/$(1)/logs/$(2)_$(3).log 2>&1 \
	  || (tail -20 $(HANDOFF_OUT)/$(1)/logs/$(2)_$(3).log; false)
	@grep -h '^worst slack' $(HANDOFF_OUT)/$(1)/logs/$(2)_$(3).log | sed 's/^/views: $(1) $(2) $(3) /'
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(HANDOFF_TOP_$(level))))\
  $(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(level),$(mode)))$(foreach corner,$(HANDOFF_CORNERS),\
    $(eval $(call handoff_view,$(level),$(mode),$(corner),$(HANDOFF_TOP_$(level)))))))
$(foreach level,$(HANDOFF_SKY130_LEVELS),$(eval $(call handoff_sky130,$(level))))
