# Mutants of the power levers

LEVERS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVERS_PYTHON ?= $(or $(PYTHON),python3)
LEVERS_BASE ?= c9cf43a
LEVERS_SOURCE ?= $(LEVERS_ROOT)
LEVERS_THREADS ?= 4

.PHONY: lever-mutants

# mutants of every line of rtl/ changed since the base, each caught by a bench run or proved equal
lever-mutants:
	$(LEVERS_PYTHON) $(LEVERS_ROOT)/scripts/lever_mutants.py --base $(LEVERS_BASE) --source $(LEVERS_SOURCE) \
	  --threads $(LEVERS_THREADS) --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)"
