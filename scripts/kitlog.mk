# Port logs of both kits

.PHONY: kit-logs

# every bench run with the IHP and the sky130 models, port logs compared line by line
kit-logs:
	$(PYTHON) scripts/compare_kit_logs.py --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)" --out build/kitlog
