# Port logs of release 1.1 and the ECO

.PHONY: eco-compare

# ECO_COMPARE_ARGS can add --run PLUSARGS to take one run, or --whole NAME to compare a run past
# its first serious ECC event.
ECO_COMPARE_ARGS ?=

# every bench run on the frozen and the patched sources, compared up to the first serious ECC event
eco-compare: eco-sources
	cd $(ECO_ROOT) && $(PYTHON) scripts/compare_eco_logs.py --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)" \
	  --out build/eco-bench/compare $(ECO_COMPARE_ARGS)

# mutants of the lines that the RTL patch wrote, each run through the bench's ecc run
.PHONY: eco-mutants
eco-mutants: eco-sources
	cd $(ECO_ROOT) && $(PYTHON) scripts/eco_mutants.py --sim "$(SIM_SERIAL)" --out build/eco-mutants
