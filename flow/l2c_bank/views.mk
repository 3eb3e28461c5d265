# l2c_bank views for the top

VIEWS_DIR := $(FLOW_BUILD)/views

# Stage of the layout that the views are written from. An earlier one, such as 4_cts, lets the top
# start before the bank is routed, and then no GDS is copied.
ABSTRACT_SOURCE ?= 6_final
VIEW_DB := $(ORFS_RESULTS)/$(ABSTRACT_SOURCE).odb
VIEW_STAGE := $(firstword $(subst _, ,$(ABSTRACT_SOURCE)))

VIEW_LIBS_slow = $(IHP_CELL_SLOW) $(IHP_SRAM_SLOW)
VIEW_LIBS_fast = $(IHP_CELL_FAST) $(IHP_SRAM_FAST)
VIEW_LIBS_typ = $(IHP_CELL_TYP) $(IHP_SRAM_TYP)
VIEW_CAP_slow = 1.12
VIEW_CAP_fast = 0.88
VIEW_CAP_typ = 1.0

VIEWS = $(VIEWS_DIR)/l2c_bank.lef $(foreach corner,slow fast typ,$(VIEWS_DIR)/l2c_bank_$(corner).lib) \
  $(if $(filter 6_final,$(ABSTRACT_SOURCE)),$(VIEWS_DIR)/l2c_bank.gds)

# The timing views come from the functional constraints without the driving cell, which the
# models would count into every arc, and with the test inputs free, so that the top times the
# chains through the bank in the shift mode too.
$(VIEWS_DIR)/l2c_bank.sdc: $(ROOT)/constraints/l2c_bank.sdc
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# abstract
$(VIEWS_DIR)/l2c_bank.lef: $(VIEW_DB) $(FLOW_COMMON)/write_views.tcl
	mkdir -p $(@D)
	DB_IN=$(VIEW_DB) LEF_OUT=$@ $(ROUTER) $(FLOW_COMMON)/write_views.tcl > $(VIEWS_DIR)/l2c_bank_lef.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/l2c_bank_lef.log; false)
	@echo "views: $@ from $(ABSTRACT_SOURCE)"

# Write each corner's view in a session of its own. With several corners loaded, every view
# takes the slow corner's clock-to-output, which hides hold misses at the top.
$(VIEWS_DIR)/l2c_bank_%.lib: $(VIEW_DB) $(VIEWS_DIR)/l2c_bank.sdc $(FLOW_COMMON)/write_views.tcl $(FLOW_COMMON)/layer_rc.tcl
	DB_IN=$(VIEW_DB) STAGE_NUMBER=$(VIEW_STAGE) LIBS="$(VIEW_LIBS_$*)" CAP_SCALE=$(VIEW_CAP_$*) \
	  SDC_IN=$(VIEWS_DIR)/l2c_bank.sdc SCAN_INPUTS_FREE=1 SPEF_OUT=$(VIEWS_DIR)/l2c_bank_$*.spef \
	  CLOCK_OUT=$(VIEWS_DIR)/l2c_bank_$*.clock \
	  LIBRARY=l2c_bank_$* LIB_OUT=$@ $(LAYER_RC_l2c_bank) \
	  $(ROUTER) $(FLOW_COMMON)/write_views.tcl > $(VIEWS_DIR)/l2c_bank_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_DIR)/l2c_bank_$*.log; false)
	@grep -h "^worst slack" $(VIEWS_DIR)/l2c_bank_$*.log | sed 's/^/views: $* /'
	@echo "views: $@ from $(ABSTRACT_SOURCE)"

$(VIEWS_DIR)/l2c_bank.gds: $(FLOW_BUILD)/final/l2c_bank.gds
	mkdir -p $(@D)
	cp $< $@

.PHONY: l2c_bank-views
l2c_bank-views: $(VIEWS)
