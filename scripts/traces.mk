# Mutant traces at the top's ports

TRACES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TRACES_PYTHON ?= $(or $(PYTHON),python3)
TRACES_THREADS ?= 4
TRACES_ARGS ?=

.PHONY: mutant-traces

# each traced mutant and the unmutated RTL under the bench runs and the trace-only cases
mutant-traces:
	$(TRACES_PYTHON) $(TRACES_ROOT)/scripts/trace_mutants.py --threads $(TRACES_THREADS) \
	  --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)" $(TRACES_ARGS)
