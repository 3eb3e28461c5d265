# Mutants of the power levers

LEVERS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LEVERS_PYTHON ?= $(or $(PYTHON),python3)
LEVERS_BASE ?= c9cf43a
LEVERS_SOURCE ?= $(LEVERS_ROOT)
LEVERS_THREADS ?= 4

# The pseudo-LRU forwarding changed the bank's function after the levers, so the base takes it
# too, and the check keeps to the levers' own lines. Set this empty for the base as committed.
LEVERS_BASE_PATCHES ?= tests/cases/plru_forward.patch

.PHONY: lever-mutants

# mutants of every line of rtl/ changed since the base, each caught by a bench run or proved equal
lever-mutants:
	$(LEVERS_PYTHON) $(LEVERS_ROOT)/scripts/lever_mutants.py --base $(LEVERS_BASE) --source $(LEVERS_SOURCE) \
	  $(foreach patch,$(LEVERS_BASE_PATCHES),--base-patch $(patch)) \
	  --threads $(LEVERS_THREADS) --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)"
