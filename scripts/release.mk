# Port logs of a release against the current design

RELEASE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RELEASE_PYTHON ?= $(or $(PYTHON),python3)
RELEASE_REF_COMMIT ?= 7dcf91c
RELEASE_REF_PATCH ?= eco/rtl.patch

# The current bank passes a FILL's pseudo-LRU update on to a miss of its set that follows it
# closely, and release 1.3 did not, so its victims differ there. The reference takes the same
# forwarding from the working tree. Set this empty to compare with release 1.3 as it was built.
RELEASE_REF_EXTRA_PATCHES ?= tests/cases/plru_forward.patch

RELEASE_OUT ?= $(RELEASE_ROOT)/build/release-compare

# routed netlists to check, and the placed databases of the same layout
RELEASE_TOP_NETLIST ?= $(RELEASE_ROOT)/build/l2c_top/final/l2c_top.v
RELEASE_BANK_NETLIST ?= $(RELEASE_ROOT)/build/l2c_bank/final/l2c_bank.v
RELEASE_TOP_PLACED_DB ?= $(abspath $(dir $(RELEASE_TOP_NETLIST))../orfs/results/ihp-sg13g2/l2c_top/base/3_place.odb)
RELEASE_BANK_PLACED_DB ?= $(abspath $(dir $(RELEASE_BANK_NETLIST))../orfs/results/ihp-sg13g2/l2c_bank/base/3_place.odb)

RELEASE_COMPARE = $(RELEASE_PYTHON) $(RELEASE_ROOT)/scripts/compare_release.py --out $(RELEASE_OUT) \
  --reference "$(RELEASE_REF_COMMIT)" --patch "$(RELEASE_REF_PATCH)" \
  $(foreach patch,$(RELEASE_REF_EXTRA_PATCHES),--reference-patch "$(patch)")
RELEASE_PLACED = $(RELEASE_OUT)/netlist/placed-netlists

.PHONY: compare-release compare-release-netlist

# every bench run on the reference release's RTL and on the current RTL in Verilator
compare-release:
	$(RELEASE_COMPARE)

# stop the netlist check with a FAIL line in its summary
release_fail = { echo "release-compare: FAIL $(1)"; echo "FAIL $(1)" > $(RELEASE_OUT)/netlist-summary.txt; exit 1; }

# A placed database newer than its routed netlist belongs to a layout that is being built again,
# so the pair is refused rather than compared.
release_pair = test -f $(1) || $(call release_fail,missing $(1)); test -f $(2) || $(call release_fail,missing $(2)); \
  test ! $(1) -nt $(2) || $(call release_fail,$(1) is newer than $(2))

# write a level's placed netlist with the router
release_placed = echo "release-compare: placed netlist of $(1) from $(2)"; \
  DB_IN=$(2) NETLIST_OUT=$(RELEASE_PLACED)/$(1).v $(call ROUTER_THREADS,1) $(RELEASE_ROOT)/scripts/write_placed_netlist.tcl \
  > $(RELEASE_PLACED)/$(1).log 2>&1 && test -s $(RELEASE_PLACED)/$(1).v \
  || $(call release_fail,no placed netlist of $(1) - see $(RELEASE_PLACED)/$(1).log)

# every bench run on the routed netlists against the reference RTL, and scan_out against the
# placed netlists of the same layout
compare-release-netlist:
	@rm -f $(RELEASE_OUT)/netlist-summary.txt
	@mkdir -p $(RELEASE_PLACED)
	@$(call release_pair,$(RELEASE_TOP_PLACED_DB),$(RELEASE_TOP_NETLIST))
	@$(call release_pair,$(RELEASE_BANK_PLACED_DB),$(RELEASE_BANK_NETLIST))
	@$(call release_placed,l2c_top,$(RELEASE_TOP_PLACED_DB))
	@$(call release_placed,l2c_bank,$(RELEASE_BANK_PLACED_DB))
	$(RELEASE_COMPARE) --netlist $(RELEASE_TOP_NETLIST) $(RELEASE_BANK_NETLIST) \
	  --placed $(RELEASE_PLACED)/l2c_top.v $(RELEASE_PLACED)/l2c_bank.v \
	  --placed-from $(RELEASE_TOP_PLACED_DB) $(RELEASE_BANK_PLACED_DB) \
	  --sim "$(SIM_SERIAL)" --sim-random "$(SIM_RANDOM_START)"
