# Cut proofs of the surviving mutants

PROOFS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROOFS_PYTHON ?= $(or $(PYTHON),python3)
PROOFS_THREADS ?= 4
PROOFS_SECONDS ?= 900
PROOFS_JOBS ?=

.PHONY: mutant-proofs

# each surviving mutant against the frozen RTL at the cuts around it, and the reset proofs
mutant-proofs:
	$(PROOFS_PYTHON) $(PROOFS_ROOT)/scripts/prove_cuts.py --threads $(PROOFS_THREADS) --seconds $(PROOFS_SECONDS) $(PROOFS_JOBS)
