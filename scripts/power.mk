# Power by bank instance and by unit

POWER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef SIM_SERIAL
include $(POWER_ROOT)/tools/tools.mk
endif
POWER_PYTHON ?= $(or $(PYTHON),python3)

# checkout whose sign-off folders are read, and the bank instances of the top
POWER_CHECKOUT ?= $(POWER_ROOT)
POWER_BANKS ?= u_bank0 u_bank1 u_bank2 u_bank3
POWER_BANK_RUN ?= $(POWER_CHECKOUT)/build/signoff/l2c_bank
POWER_TOP_RUN ?= $(POWER_CHECKOUT)/build/signoff/l2c_top
POWER_INSTANCES ?= $(POWER_CHECKOUT)/build/power-instances
POWER_OUT ?= $(POWER_CHECKOUT)/build/power-breakdown

.PHONY: power-instances power-breakdown

# sign-off's power check of the bank with the workload's activity at each instance, one run at a time
power-instances:
	$(POWER_PYTHON) $(POWER_ROOT)/scripts/bank_power_instance.py $(POWER_BANKS) --root $(POWER_CHECKOUT) \
	  --build $(POWER_INSTANCES) --reference $(POWER_BANK_RUN)/report.json -j 4

# tables of both levels and of each instance, with SRAM selects from a simulation of the workload
power-breakdown:
	$(POWER_PYTHON) $(POWER_ROOT)/scripts/power_breakdown.py bank=$(POWER_BANK_RUN) top=$(POWER_TOP_RUN) \
	  $(foreach bank,$(POWER_BANKS),$(bank)=$(POWER_INSTANCES)/$(bank)) \
	  --root $(POWER_CHECKOUT) --sim "$(SIM_SERIAL)" --sim-out $(POWER_CHECKOUT)/build/power-sram \
	  --rst $(POWER_OUT)/tables.rst --csv $(POWER_OUT)
