# Spare cell reports and inventories of both levels

SPARES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(SPARES_ROOT)/flow/common/ihp.mk
SPARES_PYTHON ?= $(or $(PYTHON),python3)

# routed layouts, and the bank abstract that the top placed
SPARE_BANK_DEF ?= $(SPARES_ROOT)/build/l2c_bank/final/l2c_bank.def
SPARE_TOP_DEF ?= $(SPARES_ROOT)/build/l2c_top/final/l2c_top.def
SPARE_BANK_VIEWS ?= $(SPARES_ROOT)/build/l2c_bank/views
SPARE_OUT ?= $(SPARES_ROOT)/build/views/spares

# largest distance in um from a logic cell to a complete spare group
SPARE_BOUND ?= 150

SPARE_LEFS_l2c_bank = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(IHP_SRAM_LEFS)
SPARE_LEFS_l2c_top = $(IHP_TECH_LEF) $(IHP_CELL_LEF) $(SPARE_BANK_VIEWS)/l2c_bank.lef

# $(call spare_report,LEVEL,DEF,EXTRA): report one level, failing on a missing input
spare_report = for file in $(2) $(SPARE_LEFS_$(1)) $(IHP_CELL_SLOW); do \
    test -f $$file || { echo "spare-report: FAIL $(1), missing $$file"; exit 1; }; \
  done; \
  echo "spare-report: $(1) from $(2)"; \
  $(SPARES_PYTHON) $(SPARES_ROOT)/scripts/spare_report.py --def $(2) --lef $(SPARE_LEFS_$(1)) \
    --liberty $(IHP_CELL_SLOW) --bound $(SPARE_BOUND) $(3)

.PHONY: spare-report spare-inventory

# both levels are reported even when the first fails
spare-report:
	@status=0; \
	( $(call spare_report,l2c_bank,$(SPARE_BANK_DEF)) ) || status=1; \
	( $(call spare_report,l2c_top,$(SPARE_TOP_DEF)) ) || status=1; \
	exit $$status

# An inventory is written only when its level passes every check, so the older ones go first.
spare-inventory:
	@mkdir -p $(SPARE_OUT)
	@rm -f $(SPARE_OUT)/l2c_bank_spares.csv $(SPARE_OUT)/l2c_top_spares.csv
	@status=0; \
	( $(call spare_report,l2c_bank,$(SPARE_BANK_DEF),--inventory $(SPARE_OUT)/l2c_bank_spares.csv) ) || status=1; \
	( $(call spare_report,l2c_top,$(SPARE_TOP_DEF),--inventory $(SPARE_OUT)/l2c_top_spares.csv) ) || status=1; \
	exit $$status

# layout pictures of both levels with the spare groups marked
SPARE_PICTURES ?= $(SPARES_ROOT)/build/views/spares
.PHONY: spare-pictures
spare-pictures:
	@mkdir -p $(SPARE_PICTURES)
	$(SPARES_PYTHON) $(SPARES_ROOT)/scripts/spare_picture.py --def $(SPARE_BANK_DEF) \
	  $(addprefix --lef ,$(SPARE_LEFS_l2c_bank)) --out $(SPARE_PICTURES)/l2c_bank_spares.png
	$(SPARES_PYTHON) $(SPARES_ROOT)/scripts/spare_picture.py --def $(SPARE_TOP_DEF) \
	  $(addprefix --lef ,$(SPARE_LEFS_l2c_top)) --out $(SPARE_PICTURES)/l2c_top_spares.png
