# ORFS settings of release 2.0: the settings of 1.0, on the updated kit, with
# clock gates from synthesis and the spares and decap of 1.1 inside the flow

GATED_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GATED_DIR)/../config.mk

# Synthesis: gates with a test pin on the enables of the quiet registers
export KPD_CLOCK_GATE = sg13g2_slgcp_1
export KPD_CLOCK_GATE_MIN_BITS = 8
export KPD_CLOCK_GATE_MAX_BITS = 32
export KPD_CLOCK_GATE_REGISTERS = 
export KPD_CLOCK_GATE_EXCEPT = 

# Updated kit (PLATFORM_DIR), its banned cells, and the SRAM Liberty of the
# PDK, whose 512x64 view states its output limits in the right unit
GATED_SRAM_LIBS = $(foreach macro,$(KPD_MACROS),$(KIT_SRAM_DIR)/lib/$(macro)$(1))
export SLOW_LIB_FILES = $(KIT_CELL_SLOW_LIB) $(call GATED_SRAM_LIBS,_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_CELL_FAST_LIB) $(call GATED_SRAM_LIBS,_fast_1p32V_m55C.lib)
export TYP_LIB_FILES = $(KIT_CELL_TYP_LIB) $(call GATED_SRAM_LIBS,_typ_1p20V_25C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = $(KIT_DONT_USE) $(KPD_BANNED_CELLS)

# Floorplan: the outline of 1.1 (um), so that macros and pins land where
# 1.1 has them, and the inferred gates' test pins on scan_en
export KPD_DIE_SIZE = 2776.32 2010.96
export PRE_FLOORPLAN_TCL = $(GATED_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(GATED_DIR)/scan_replace.tcl

# Placement: spare clusters after the first detailed placement, so that the
# tree clocks the spare flops with the registers around them
export POST_DETAIL_PLACE_TCL = $(GATED_DIR)/spares.tcl

# Clock tree: each spare flop onto the leaf of a register beside it
export POST_CTS_TCL = $(GATED_DIR)/cts_repair.tcl

# Routing: decap into the gaps ahead of detailed routing, then fill
export PRE_DETAIL_ROUTE_TCL = $(GATED_DIR)/decap.tcl
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
