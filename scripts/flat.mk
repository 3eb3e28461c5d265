# Flat timing across the hierarchy

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef ROUTER_EXE
include $(FLAT_ROOT)/tools/tools.mk
endif
include $(FLAT_ROOT)/flow/common/ihp.mk
FLAT_PYTHON ?= $(or $(PYTHON),python3)

# design and bank instances; FLAT_BANKS empty times one level alone
FLAT_TOP ?= l2c_top
FLAT_BANKS ?= u_bank0 u_bank1 u_bank2 u_bank3
FLAT_OUT ?= $(FLAT_ROOT)/build/flat/$(FLAT_TOP)

# the top's routed netlist, and its parasitics, extracted from its database unless given
FLAT_TOP_NETLIST ?= $(FLAT_ROOT)/build/l2c_top/final/l2c_top.v
FLAT_TOP_DB ?= $(FLAT_ROOT)/build/l2c_top/orfs/results/ihp-sg13g2/l2c_top/base/6_final.odb
FLAT_TOP_SPEF_slow ?=
FLAT_TOP_SPEF_fast ?=

# the bank's routed database, from which its netlist is written with the antenna diodes, and
# the parasitics that its view step extracted from the same database
FLAT_BANK_DB ?= $(FLAT_ROOT)/build/l2c_bank/orfs/results/ihp-sg13g2/l2c_bank/base/6_final.odb
FLAT_BANK_NETLIST ?= $(FLAT_ROOT)/build/l2c_bank/final/l2c_bank.v
FLAT_BANK_VIEWS ?= $(FLAT_ROOT)/build/l2c_bank/views
FLAT_BANK_SPEF_slow ?= $(FLAT_BANK_VIEWS)/l2c_bank_slow.spef
FLAT_BANK_SPEF_fast ?= $(FLAT_BANK_VIEWS)/l2c_bank_fast.spef

# modes, the functional one first
FLAT_SDC_func ?= $(FLAT_ROOT)/constraints/$(FLAT_TOP).sdc
FLAT_SDC_shift ?= $(FLAT_ROOT)/constraints/$(FLAT_TOP)_shift.sdc

# libraries of each corner, for the flat netlist and for the top's database
FLAT_LIBS_slow = $(IHP_CELL_SLOW) $(IHP_SRAM_SLOW)
FLAT_LIBS_fast = $(IHP_CELL_FAST) $(IHP_SRAM_FAST)
FLAT_DB_LIBS_slow = $(IHP_CELL_SLOW) $(FLAT_BANK_VIEWS)/l2c_bank_slow.lib
FLAT_DB_LIBS_fast = $(IHP_CELL_FAST) $(FLAT_BANK_VIEWS)/l2c_bank_fast.lib

# The top's extracted capacitance is scaled as the bank's views scale theirs.
FLAT_CAP_slow = 1.12
FLAT_CAP_fast = 0.88

# clock tree limits, in ns, judged at each corner of FLAT_CLOCK_CORNERS
FLAT_MAX_INSERTION = 5.1
FLAT_MAX_SKEW = 0.8
FLAT_CLOCK_CORNERS ?= slow fast

# further options, such as --estimate --ideal-clocks for a placed top
FLAT_ARGS ?=
FLAT_THREADS ?= 4
FLAT_ROUTER = $(call ROUTER_THREADS,$(FLAT_THREADS))

.PHONY: flat-timing
flat-timing:
	PLATFORM_DIR=$(IHP_PLATFORM) RCX_RULES=$(IHP_PLATFORM)/rcx_patterns.rules LAYER_RC=$(FLAT_ROOT)/flow/common/layer_rc.tcl \
	$(FLAT_PYTHON) $(FLAT_ROOT)/scripts/flat_timing.py --router "$(FLAT_ROUTER)" --out $(FLAT_OUT) \
	  --top $(FLAT_TOP) --banks "$(FLAT_BANKS)" \
	  --top-netlist $(FLAT_TOP_NETLIST) --top-db $(FLAT_TOP_DB) \
	  $(foreach corner,slow fast,$(if $(FLAT_TOP_SPEF_$(corner)),--top-spef $(corner)=$(FLAT_TOP_SPEF_$(corner)))) \
	  $(if $(FLAT_BANK_DB),--bank-db $(FLAT_BANK_DB),--bank-netlist $(FLAT_BANK_NETLIST)) \
	  $(foreach corner,slow fast,--bank-spef $(corner)=$(FLAT_BANK_SPEF_$(corner))) \
	  --mode func=$(FLAT_SDC_func) --mode shift=$(FLAT_SDC_shift) \
	  $(foreach corner,slow fast,--libs $(corner)="$(FLAT_LIBS_$(corner))" --db-libs $(corner)="$(FLAT_DB_LIBS_$(corner))") \
	  $(foreach corner,slow fast,--cap-scale $(corner)=$(FLAT_CAP_$(corner))) \
	  --clock-corners "$(FLAT_CLOCK_CORNERS)" --max-insertion $(FLAT_MAX_INSERTION) --max-skew $(FLAT_MAX_SKEW) \
	  $(FLAT_ARGS)
