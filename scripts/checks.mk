# Scan shift and four-state checks

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_BUILD ?= $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON ?= $(or $(PYTHON),python3)
CHECK_SEED ?= 1

BANK_FINAL ?= $(CHECKS_ROOT)/build/l2c_bank/final/l2c_bank.v
TOP_FINAL ?= $(CHECKS_ROOT)/build/l2c_top/final/l2c_top.v
TOP_DESIGN ?= $(CHECKS_ROOT)/designs/l2c_top.json

SCAN_SHIFT = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/scan_shift.py --sim "$(SIM)" --seed $(CHECK_SEED)
FOUR_STATE = $(CHECKS_PYTHON) $(CHECKS_ROOT)/scripts/four_state.py --sim "$(SIM)" --seed $(CHECK_SEED)

# idle inputs other than 0: every way enabled, as after reset, and the memory strobe running
FOUR_STATE_IDLE_l2c_bank = --idle "way_enable='1"
FOUR_STATE_IDLE_l2c_top = --alternate axi_phase

.PHONY: scan-shift-bank scan-shift-top four-state-bank four-state-top

# every chain of the routed bank
scan-shift-bank:
	$(SCAN_SHIFT) --design $(CHECKS_ROOT)/designs/l2c_bank.json --netlist $(BANK_FINAL) \
	  --out $(CHECKS_BUILD)/scan-l2c_bank

# the top's own chains and those through its four banks
scan-shift-top:
	$(SCAN_SHIFT) --design $(TOP_DESIGN) --netlist $(TOP_FINAL) --netlist $(BANK_FINAL) \
	  --out $(CHECKS_BUILD)/scan-l2c_top

# The netlist runs too once it exists, so these pass on the RTL alone before the first routing.
four-state-bank:
	$(if $(wildcard $(BANK_FINAL)),,@echo "four-state: no netlist at $(BANK_FINAL), so the RTL alone is checked")
	$(FOUR_STATE) --design $(CHECKS_ROOT)/designs/l2c_bank.json --rtl $(FOUR_STATE_IDLE_l2c_bank) \
	  $(if $(wildcard $(BANK_FINAL)),--netlist $(BANK_FINAL)) --out $(CHECKS_BUILD)/state-l2c_bank

four-state-top:
	$(if $(wildcard $(TOP_FINAL)),,@echo "four-state: no netlist at $(TOP_FINAL), so the RTL alone is checked")
	$(FOUR_STATE) --design $(TOP_DESIGN) --rtl $(FOUR_STATE_IDLE_l2c_top) \
	  $(if $(wildcard $(TOP_FINAL)),--netlist $(TOP_FINAL) --netlist $(BANK_FINAL)) --out $(CHECKS_BUILD)/state-l2c_top
