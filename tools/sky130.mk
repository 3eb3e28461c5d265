# sky130 reference synthesis and equivalence

SKY130_MK := $(lastword $(MAKEFILE_LIST))
SKY130_ROOT := $(abspath $(dir $(SKY130_MK))..)
SKY130_BUILD := $(SKY130_ROOT)/build/sky130
SKY130_THREADS ?= 4

# kit views
PDK_ROOT ?= /opt/pdk
SKY130_KIT := $(PDK_ROOT)/sky130A/libs.ref
SKY130_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_CELL_LIB := $(SKY130_KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SKY130_SRAM_LIB := $(SKY130_KIT)/sky130_sram_macros/lib/$(SKY130_SRAM)_TT_1p8V_25C.lib
SKY130_LIBS := $(SKY130_CELL_LIB) $(SKY130_SRAM_LIB)

# sources, packages first
SKY130_BANK_RTL := rtl/l2c_pkg.sv rtl/bank/l2c_bank_pkg.sv \
  $(sort $(filter-out %_pkg.sv,$(wildcard $(SKY130_ROOT)/rtl/bank/*.sv))) \
  rtl/l2c_bank.sv \
  $(sort $(wildcard $(SKY130_ROOT)/rtl/common/*.sv)) \
  $(sort $(wildcard $(SKY130_ROOT)/rtl/kit/sky130/*.sv))
SKY130_TOP_RTL := $(SKY130_BANK_RTL) \
  $(sort $(filter %_pkg.sv,$(wildcard $(SKY130_ROOT)/rtl/top/*.sv))) \
  $(sort $(filter-out %_pkg.sv,$(wildcard $(SKY130_ROOT)/rtl/top/*.sv))) \
  rtl/l2c_top.sv
SKY130_RTL_l2c_bank = $(patsubst $(SKY130_ROOT)/%,%,$(SKY130_BANK_RTL))
SKY130_RTL_l2c_top = $(patsubst $(SKY130_ROOT)/%,%,$(SKY130_TOP_RTL))

# level settings
SKY130_MACROS_l2c_bank := 13
SKY130_MACROS_l2c_top := 52
SKY130_CLOCKS_l2c_bank := [clk_core]
SKY130_CLOCKS_l2c_top := [clk_core, pclk]

# Prove the functional mode with the pulse rule where a level has one clock, and every mode
# without it. The pulse rule cannot hold across two asynchronous clocks, so the top has the
# second job only.
SKY130_JOBS_l2c_bank := func any
SKY130_JOBS_l2c_top := any
SKY130_JOB_func := constants: {scan_en: 0, scan_mode: 0}
SKY130_JOB_any := control_rule: off

# Log lines of the synthesis that mean an unresolved module or a memory cut to one word.
SKY130_LOG_PATTERNS := --log-pattern 'SV-066|SV-240|WOPT-005'

.PHONY: sky130-synth sky130-equiv

sky130-synth: $(SKY130_BUILD)/l2c_bank/check_synth.txt $(SKY130_BUILD)/l2c_top/check_synth.txt

sky130-equiv: $(foreach job,$(SKY130_JOBS_l2c_bank),$(SKY130_BUILD)/l2c_bank/equiv_$(job).ok) \
  $(foreach job,$(SKY130_JOBS_l2c_top),$(SKY130_BUILD)/l2c_top/equiv_$(job).ok)

define sky130_level
# source list of $(1)
# Copy the sources first, so that the netlist and the reference are built from the same text
# while the RTL is being edited.
$(SKY130_BUILD)/$(1)/files.f: $(addprefix $(SKY130_ROOT)/,$(SKY130_RTL_$(1))) $(SKY130_MK)
	@rm -rf $(SKY130_BUILD)/$(1)/src
	@mkdir -p $(SKY130_BUILD)/$(1)/src
	@cd $(SKY130_ROOT) && cp --parents $(SKY130_RTL_$(1)) $(SKY130_BUILD)/$(1)/src/
	@cd $(SKY130_BUILD)/$(1)/src && cat $(SKY130_RTL_$(1)) | sha1sum | cut -c1-10 > ../sources.sha1
	@echo "sky130: sources of $(1) copied, sha1 $$$$(cat $(SKY130_BUILD)/$(1)/sources.sha1)"
	@printf '%s\n' $(addprefix $(SKY130_BUILD)/$(1)/src/,$(SKY130_RTL_$(1))) > $$@

# netlist and stages of $(1)
$(SKY130_BUILD)/$(1)/synth/$(1).v: $(SKY130_BUILD)/$(1)/files.f $(SKY130_ROOT)/tools/synth_sky130.tcl \
    $(SKY130_ROOT)/constraints/l2c_sky130.sdc
	@echo "sky130: synthesizing $(1)"
	@rm -rf $(SKY130_BUILD)/$(1)/synth/stages
	@cd $(SKY130_ROOT) && gatesyn tools/synth_sky130.tcl top=$(1) files=$$< \
	  sdc=constraints/l2c_sky130.sdc netlist=$$@ reports=$(SKY130_BUILD)/$(1)/reports \
	  stages=$(SKY130_BUILD)/$(1)/synth/stages threads=$(SKY130_THREADS) \
	  > $(SKY130_BUILD)/$(1)/synth.log 2>&1 || { tail -20 $(SKY130_BUILD)/$(1)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SKY130_BUILD)/$(1)/synth.log

# cell check of $(1)
$(SKY130_BUILD)/$(1)/check_synth.txt: $(SKY130_BUILD)/$(1)/synth/$(1).v $(SKY130_ROOT)/scripts/check_synth.py
	@python3 $(SKY130_ROOT)/scripts/check_synth.py --netlist $$< --log $(SKY130_BUILD)/$(1)/synth.log \
	  --top $(1) $(addprefix --lib ,$(SKY130_LIBS)) --expect $(SKY130_SRAM)=$(SKY130_MACROS_$(1)) \
	  $(SKY130_LOG_PATTERNS) > $$@.part || { cat $$@.part; rm -f $$@.part; exit 1; }
	@mv $$@.part $$@
	@cat $$@

# reference of $(1)
$(SKY130_BUILD)/$(1)/synth/ref.v: $(SKY130_BUILD)/$(1)/files.f
	@echo "sky130: writing the reference of $(1)"
	@cd $(SKY130_ROOT) && gatesyn ref --top $(1) $(addprefix --lib ,$(SKY130_LIBS)) --ignore-assertions \
	  -o $$@ --findings $(SKY130_BUILD)/$(1)/synth/ref.findings $$$$(cat $$<) \
	  > $(SKY130_BUILD)/$(1)/ref.log 2>&1 || { tail -20 $(SKY130_BUILD)/$(1)/ref.log; exit 1; }

# equivalence jobs of $(1)
# The check refuses a path through a link and inputs in its working folder, so it runs in the
# real build folder with every input in synth/ below it.
$(SKY130_BUILD)/$(1)/equiv_%.ok: $(SKY130_BUILD)/$(1)/synth/$(1).v $(SKY130_BUILD)/$(1)/synth/ref.v \
    $(SKY130_BUILD)/$(1)/check_synth.txt $(SKY130_MK)
	@echo "sky130: proving $(1), job $$*"
	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['synth/ref.v', 'synth/ref.v.boxes']" \
	  "  - ['synth/$(1).v', 'synth/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: ['$(SKY130_CELL_LIB)', '$(SKY130_SRAM_LIB)']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: $(SKY130_CLOCKS_$(1))" \
	  "$$(SKY130_JOB_$$*)" \
	  "hints: ['synth/stages']" \
	  "threads: $(SKY130_THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: equiv_$$*.json" > $(SKY130_BUILD)/$(1)/equiv_$$*.yaml
	@rm -f $$@
	@cd $$$$(realpath $(SKY130_BUILD)/$(1)) && start=$$$$(date +%s) && \
	  status=0 && eqcheck --config equiv_$$*.yaml > equiv_$$*.log 2>&1 || status=$$$$?; \
	  echo "sky130: $(1) job $$* exit $$$$status after $$$$(( $$$$(date +%s) - start )) s"; \
	  grep -h 'Verdict' equiv_$$*.log; \
	  test $$$$status -eq 0
	@touch $$@
endef

$(foreach level,l2c_bank l2c_top,$(eval $(call sky130_level,$(level))))
