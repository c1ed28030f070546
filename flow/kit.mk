# Kit views of the kpd block: cells from the ORFS platform, SRAMs from the PDK.

KIT_PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

KIT_TECH_LEF := $(KIT_PLATFORM_DIR)/lef/sg13g2_tech.lef
KIT_CELL_LEF := $(KIT_PLATFORM_DIR)/lef/sg13g2_stdcell.lef
KIT_CELL_SLOW_LIB := $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
KIT_CELL_FAST_LIB := $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
KIT_CELL_TYP_LIB := $(KIT_PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

KPD_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# The platform's copy of a macro view wins over the PDK's, as in sign-off.
kit_macro_view = $(firstword $(wildcard $(KIT_PLATFORM_DIR)/$(2)/$(1)$(3) $(KIT_SRAM_DIR)/$(2)/$(1)$(3)))

KIT_MACRO_LEFS := $(foreach macro,$(KPD_MACROS),$(call kit_macro_view,$(macro),lef,.lef))
KIT_MACRO_GDS := $(foreach macro,$(KPD_MACROS),$(call kit_macro_view,$(macro),gds,.gds))
KIT_MACRO_SLOW_LIBS := $(foreach macro,$(KPD_MACROS),$(call kit_macro_view,$(macro),lib,_slow_1p08V_125C.lib))
KIT_MACRO_FAST_LIBS := $(foreach macro,$(KPD_MACROS),$(call kit_macro_view,$(macro),lib,_fast_1p32V_m55C.lib))
KIT_MACRO_TYP_LIBS := $(foreach macro,$(KPD_MACROS),$(call kit_macro_view,$(macro),lib,_typ_1p20V_25C.lib))

# Cells that synthesis and repair must not use
KIT_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate4sd*
