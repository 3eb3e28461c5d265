# Sign-off of the changed top

ECO_FINAL ?= $(ECO_ROOT)/build/l2c_top_eco/final
ECO_BUILD ?= $(ECO_ROOT)/build/l2c_top_eco
ECO_SYNTH_NETLIST := $(ECO_BUILD)/synth/l2c_top.v
ECO_CHECKS_BUILD ?= $(ECO_ROOT)/build/checks/l2c_top_eco
ECO_FLAT_OUT ?= $(ECO_ROOT)/build/flat/l2c_top_eco
ECO_PYTHON ?= $(or $(PYTHON),python3)

.PHONY: eco-synth check-floorplan-eco scan-shift-top-eco four-state-top-eco flat-timing-eco

# synthesis of the patched RTL
# The frozen flow synthesizes it, with only its build folder and its source list pointed at the
# copies, so that the command line stays the one that built release 1.1. The list is the flow's,
# packages first.
ECO_RTL = $(ECO_SRC)/rtl/l2c_pkg.sv \
  $(sort $(wildcard $(ECO_SRC)/rtl/bank/*_pkg.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/common/*.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/kit/ihp/*.sv)) \
  $(sort $(wildcard $(ECO_SRC)/rtl/top/*.sv)) \
  $(ECO_SRC)/rtl/l2c_bank.sv \
  $(ECO_SRC)/rtl/l2c_top.sv

eco-synth: eco-sources
	$(MAKE) -f $(ECO_ROOT)/flow/common/flow.mk LEVEL=l2c_top FLOW_BUILD=$(ECO_BUILD) \
	  RTL_l2c_top="$(ECO_RTL)" $(ECO_SYNTH_NETLIST)

# The own checks read the ECO stage's files and fail when one is missing, rather than fall back
# to the RTL or to the frozen top.
eco_final = test -f $(ECO_FINAL)/$(1) || { echo "eco: no $(ECO_FINAL)/$(1), run make eco-top first"; false; }

# floorplan and scan targets on the routed layout
check-floorplan-eco:
	@$(call eco_final,l2c_top.def)
	$(ECO_PYTHON) $(ECO_ROOT)/scripts/check_floorplan.py --level l2c_top --lef $(ECO_ROOT)/build/l2c_bank/views/l2c_bank.lef \
	  --settings $(ECO_ROOT)/flow/l2c_top/config.mk --limits $(ECO_ROOT)/signoff/l2c_top.limits.toml \
	  --routed --def $(ECO_FINAL)/l2c_top.def

# scan shift and four-state reset, as for the frozen top
ECO_CHECK_VARIABLES = TOP_FINAL=$(ECO_FINAL)/l2c_top.v TOP_DESIGN=$(ECO_ROOT)/designs/l2c_top_eco.json \
  CHECKS_BUILD=$(ECO_CHECKS_BUILD)

scan-shift-top-eco:
	@$(call eco_final,l2c_top.v)
	$(MAKE) -C $(ECO_ROOT) scan-shift-top $(ECO_CHECK_VARIABLES)

four-state-top-eco: eco-sources
	@$(call eco_final,l2c_top.v)
	$(MAKE) -C $(ECO_ROOT) four-state-top $(ECO_CHECK_VARIABLES)

# flat timing with the routed banks
flat-timing-eco:
	@$(call eco_final,l2c_top.v)
	@$(call eco_final,l2c_top.odb)
	$(MAKE) -C $(ECO_ROOT) flat-timing FLAT_TOP_NETLIST=$(ECO_FINAL)/l2c_top.v FLAT_TOP_DB=$(ECO_FINAL)/l2c_top.odb \
	  FLAT_OUT=$(ECO_FLAT_OUT)

# every bench run on the ECO's routed netlist and the routed bank, at gate level in the
# four-state simulator; sign-off's gate-level check runs them in Verilator
.PHONY: eco-gate-bench
eco-gate-bench: eco-sources
	@$(call eco_final,l2c_top.v)
	cd $(ECO_ROOT) && $(ECO_PYTHON) scripts/run_bench.py --design designs/l2c_top_eco.json --out build/eco-gate-bench \
	  --netlist $(ECO_FINAL)/l2c_top.v --netlist $(ECO_ROOT)/build/l2c_bank/final/l2c_bank.v --no-verilator \
	  --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)"
