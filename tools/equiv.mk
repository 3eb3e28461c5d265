# Routed netlists against the RTL

ROUTED_MK := $(lastword $(MAKEFILE_LIST))
ROUTED_ROOT := $(abspath $(dir $(ROUTED_MK))..)
ROUTED_BUILD := $(ROUTED_ROOT)/build
ROUTED_THREADS ?= 2
include $(ROUTED_ROOT)/flow/common/ihp.mk

# slow views, as synthesis reads them
ROUTED_LIBS := $(IHP_CELL_SLOW) $(IHP_SRAM_SLOW)

# sources as the flow reads them, packages first
ROUTED_COMMON_RTL := rtl/l2c_pkg.sv \
  $(patsubst $(ROUTED_ROOT)/%,%,$(sort $(wildcard $(ROUTED_ROOT)/rtl/bank/*_pkg.sv))) \
  $(patsubst $(ROUTED_ROOT)/%,%,$(sort $(wildcard $(ROUTED_ROOT)/rtl/common/*.sv))) \
  $(patsubst $(ROUTED_ROOT)/%,%,$(sort $(wildcard $(ROUTED_ROOT)/rtl/kit/ihp/*.sv)))
ROUTED_RTL_l2c_bank := $(ROUTED_COMMON_RTL) \
  $(patsubst $(ROUTED_ROOT)/%,%,$(sort $(filter-out %_pkg.sv,$(wildcard $(ROUTED_ROOT)/rtl/bank/*.sv)))) \
  rtl/l2c_bank.sv
ROUTED_RTL_l2c_top := $(ROUTED_COMMON_RTL) \
  $(patsubst $(ROUTED_ROOT)/%,%,$(sort $(wildcard $(ROUTED_ROOT)/rtl/top/*.sv))) \
  rtl/l2c_bank.sv rtl/l2c_top.sv

# level settings
# The top keeps each bank as a box, compared at its pins like the SRAMs in the bank.
ROUTED_BOXES_l2c_bank :=
ROUTED_BOXES_l2c_top := --blackbox l2c_bank
ROUTED_CLOCKS_l2c_bank := [clk_core]
ROUTED_CLOCKS_l2c_top := [clk_core, pclk]

# The layout swaps every flop for a scan flop and stitches the chains, so scan_en is held low in
# every job and the scan outputs are left out on both sides. The lockup latches of the top only
# feed scan inputs of flops, which are then unread. As for the sky130 netlists, the bank is also
# proved with the pulse rule in the functional mode, which two asynchronous clocks rule out.
ROUTED_JOBS_l2c_bank := func any
ROUTED_JOBS_l2c_top := any
ROUTED_JOB_func := "constants: {scan_en: 0, scan_mode: 0}"
ROUTED_JOB_any := "constants: {scan_en: 0}" "control_rule: off"

.PHONY: routed-equiv

routed-equiv: $(foreach job,$(ROUTED_JOBS_l2c_bank),$(ROUTED_BUILD)/l2c_bank/equiv/$(job).ok) \
  $(foreach job,$(ROUTED_JOBS_l2c_top),$(ROUTED_BUILD)/l2c_top/equiv/$(job).ok)

define routed_level
# routed netlist of $(1), written by the flow
$(ROUTED_BUILD)/$(1)/final/$(1).v:
	@echo "routed: $$@ is missing, run make flow first"
	@false

# reference of $(1)
$(ROUTED_BUILD)/$(1)/equiv/in/ref.v: $(addprefix $(ROUTED_ROOT)/,$(ROUTED_RTL_$(1))) $(ROUTED_MK)
	@echo "routed: writing the reference of $(1)"
	@mkdir -p $$(@D)
	@cd $(ROUTED_ROOT) && gatesyn ref --top $(1) $(addprefix --lib ,$(ROUTED_LIBS)) $(ROUTED_BOXES_$(1)) \
	  --ignore-assertions --remove-port scan_out --threads $(ROUTED_THREADS) -o $$@ \
	  --findings $(ROUTED_BUILD)/$(1)/equiv/in/ref.findings $(ROUTED_RTL_$(1)) \
	  > $(ROUTED_BUILD)/$(1)/equiv/ref.log 2>&1 || { tail -20 $(ROUTED_BUILD)/$(1)/equiv/ref.log; exit 1; }

# routed netlist of $(1) without the scan outputs
$(ROUTED_BUILD)/$(1)/equiv/in/$(1).v: $(ROUTED_BUILD)/$(1)/final/$(1).v $(ROUTED_ROOT)/scripts/remove_ports.py
	@mkdir -p $$(@D)
	@python3 $(ROUTED_ROOT)/scripts/remove_ports.py $$< --top $(1) --port scan_out -o $$@

# equivalence jobs of $(1)
# The check refuses a path through a link and inputs in its working folder, so it runs in the
# real folder of equiv/ with every input in in/ below it.
$(ROUTED_BUILD)/$(1)/equiv/%.ok: $(ROUTED_BUILD)/$(1)/equiv/in/ref.v $(ROUTED_BUILD)/$(1)/equiv/in/$(1).v $(ROUTED_MK)
	@echo "routed: proving $(1), job $$*"
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(1).v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files:" $(foreach lib,$(ROUTED_LIBS),"  - '$(lib)'") \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(ROUTED_CLOCKS_$(1))" \
	  $$(ROUTED_JOB_$$*) \
	  "threads: $(ROUTED_THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: $$*.json" > $(ROUTED_BUILD)/$(1)/equiv/$$*.yaml
	@rm -f $$@
	@cd $$$$(realpath $(ROUTED_BUILD)/$(1)/equiv) && start=$$$$(date +%s) && \
	  status=0 && eqcheck --config $$*.yaml > $$*.log 2>&1 || status=$$$$?; \
	  echo "routed: $(1) job $$* exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -h 'Verdict' $$*.log; \
	  test $$$$status -eq 0
	@touch $$@
endef

$(foreach level,l2c_bank l2c_top,$(eval $(call routed_level,$(level))))
