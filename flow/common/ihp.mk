# IHP SG13G2 views

IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
IHP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
IHP_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# standard cells
IHP_TECH_LEF := $(IHP_PLATFORM)/lef/sg13g2_tech.lef
IHP_CELL_LEF := $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef
IHP_CELL_SLOW := $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_CELL_FAST := $(IHP_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
IHP_CELL_TYP := $(IHP_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# SRAM macros
IHP_SRAM_LEFS := $(foreach m,$(IHP_SRAMS),$(IHP_SRAM)/lef/$(m).lef)
IHP_SRAM_GDS := $(foreach m,$(IHP_SRAMS),$(IHP_SRAM)/gds/$(m).gds)
IHP_SRAM_SLOW := $(foreach m,$(IHP_SRAMS),$(IHP_SRAM)/lib/$(m)_slow_1p08V_125C.lib)
IHP_SRAM_FAST := $(foreach m,$(IHP_SRAMS),$(IHP_SRAM)/lib/$(m)_fast_1p32V_m55C.lib)
IHP_SRAM_TYP := $(foreach m,$(IHP_SRAMS),$(IHP_SRAM)/lib/$(m)_typ_1p20V_25C.lib)

# Keep synthesis off the scan and clock-gate cells, which the layout places itself, and off
# three-state, hold and probe cells.
IHP_SYNTH_DONT_USE := sg13g2_sdf* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlygate* sg13g2_antennanp
