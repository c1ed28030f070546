# ORFS settings of the kpd block, by stage

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/kit.mk

export DESIGN_NAME = kpd
export DESIGN_NICKNAME = kpd
export PLATFORM = ihp-sg13g2

# Design: synthesis runs before the flow, which takes its netlist as it stands
export SDC_FILE = $(FLOW_DIR)/../constraints/kpd_func.sdc
export ADDITIONAL_LEFS = $(KIT_MACRO_LEFS)
export ADDITIONAL_GDS = $(KIT_MACRO_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)
export FAST_LIB_FILES = $(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)
export TYP_LIB_FILES = $(KIT_CELL_TYP_LIB) $(KIT_MACRO_TYP_LIBS)
export LIB_FILES = $(SLOW_LIB_FILES)
export DONT_USE_CELLS = $(KIT_DONT_USE)

export REMOVE_ABC_BUFFERS = 0

# Floorplan: the outline, keep-out and scan flops come from the hooks
export PLACE_SITE = CoreSite
export KPD_UTILIZATION = 0.62
export KPD_KEEPOUT = 350
export KPD_CORE_MARGIN = 7.56
export KPD_EAST_GAP = 230
export KPD_ROW_CHANNEL = 100
export KPD_TILE_GAP = 200
export KPD_MACRO_SPACING = 40
export KPD_PIN_HALO = 40
export KPD_SIDE_HALO = 20
export MACRO_PLACE_HALO = 0 0
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2

# Routing layers: signals stay on Metal5 and below
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Placement
# The scan flops, repair and the nearly empty channels leave the centre band
# about 72% full, the least that the placer accepts.
export PLACE_DENSITY = 0.72
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/macro_clock.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_done.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/macro_clock.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/macro_clock.tcl
export SKIP_REPORT_METRICS = 1

# Clock tree: leaves of at most 8 sinks, the limit on fanout. The macros
# keep the latency that the placement planned (macro_clock.tcl), which the
# tree builds as an early branch.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -sink_clustering_size 8 -latency_as_skew
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# The flow unsets SDC_FILE after synthesis, and the repair behind the tree
# reads the constraints again.
export KPD_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Routing: capacity by layer just before global routing, so that the
# placer keeps the platform's estimate. Fill cells only, since decap cells
# break Metal1 spacing next to some cells.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/report_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
