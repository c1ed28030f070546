# Layout flow of kpd through placement, on the ORFS make flow

FLOW_SOURCE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KPD_ROOT := $(abspath $(FLOW_SOURCE_DIR)/..)
include $(FLOW_SOURCE_DIR)/kit.mk

FLOW_BUILD ?= $(KPD_ROOT)/build/flow
FLOW_THREADS ?= 4
LANES ?= 2

# Sources, in the order of design.json
RTL_FILES ?= $(addprefix $(KPD_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(KPD_ROOT)/design.json))

# Stage results
SYNTH_DIR := $(FLOW_BUILD)/results/synth
FLOORPLAN_DIR := $(FLOW_BUILD)/results/floorplan
PLACE_DIR := $(FLOW_BUILD)/results/place
SYNTH_NETLIST := $(SYNTH_DIR)/kpd.v
FLOORPLAN_DEF := $(FLOORPLAN_DIR)/kpd.def
PLACE_DEF := $(PLACE_DIR)/kpd.def
PICTURE := $(KPD_ROOT)/doc/images/kpd_placed.png

# The ORFS make flow, with its own work folder under ours. Our rules clear
# the later stages' results themselves, because make's -o keeps the flow from
# rebuilding on a new netlist or a changed hook.
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/kpd/base
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Layout commands outside the ORFS stages
FLOW_TCL = env RESULTS_DIR=$(ORFS_RESULTS) KPD_FLOW_DIR=$(FLOW_SOURCE_DIR) \
	LIB_FILES="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" \
	SDC_FILE=$(KPD_ROOT)/constraints/kpd_func.sdc \
	PLATFORM_DIR=$(KIT_PLATFORM_DIR) $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit

.PHONY: synth floorplan place early picture check_floorplan test_check_floorplan

synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(KPD_ROOT)/constraints/kpd_func.sdc $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	cd $(KPD_ROOT) && env DESIGN_NAME=kpd LANES=$(LANES) RTL_FILES="$(RTL_FILES)" \
		SYNTH_OUT_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_LIBERTY="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" \
		SYNTH_LEF="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
		SYNTH_DONT_USE="$(KIT_DONT_USE)" \
		SYNTH_SDC=$(KPD_ROOT)/constraints/kpd_func.sdc SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
		$(SYNTH_CMD) > $(SYNTH_DIR)/kpd.log 2>&1 || (tail -20 $(SYNTH_DIR)/kpd.log; exit 1)
	cat $(SYNTH_DIR)/kpd.count.txt
	rm -rf $(ORFS_RESULTS)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(KPD_ROOT)/constraints/kpd_func.sdc $(ORFS_RESULTS)/1_2_yosys.sdc

floorplan: $(FLOORPLAN_DEF)

FLOORPLAN_HOOKS := $(addprefix $(FLOW_SOURCE_DIR)/,floorplan.tcl macro_rows.tcl scan_replace.tcl macros.tcl pins.tcl pdn.tcl)
PLACE_HOOKS := $(addprefix $(FLOW_SOURCE_DIR)/,macro_clock.tcl place_groups.tcl report_place.tcl)

$(FLOORPLAN_DEF): $(SYNTH_NETLIST) $(FLOORPLAN_HOOKS) $(FLOW_SOURCE_DIR)/config.mk $(FLOW_SOURCE_DIR)/kit.mk
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) floorplan
	mkdir -p $(FLOORPLAN_DIR)
	env ODB_FILE=$(ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_SOURCE_DIR)/write_def.tcl

place: $(PLACE_DEF)

$(PLACE_DEF): $(FLOORPLAN_DEF) $(PLACE_HOOKS)
	rm -f $(ORFS_RESULTS)/3_*
	$(ORFS_MAKE) place
	mkdir -p $(PLACE_DIR)
	env ODB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_SOURCE_DIR)/write_def.tcl
	env REPORT_DIR=$(PLACE_DIR) ODB_FILE=$(ORFS_RESULTS)/3_place.odb $(FLOW_TCL) $(FLOW_SOURCE_DIR)/report_place.tcl \
		> $(PLACE_DIR)/kpd.timing.log 2>&1 || (tail -20 $(PLACE_DIR)/kpd.timing.log; exit 1)
	grep -E '^(wns|tns|worst)' $(PLACE_DIR)/kpd.timing.txt

FLOORPLAN_CHECK = python3 $(KPD_ROOT)/scripts/check_floorplan.py --config $(FLOW_SOURCE_DIR)/config.mk \
	--netlist $(SYNTH_NETLIST) --lef $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)

check_floorplan: $(PLACE_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACE_DEF)

# The check must fail on a placement with a macro in the keep-out
test_check_floorplan: $(PLACE_DEF)
	mkdir -p $(FLOW_BUILD)/bad
	python3 $(KPD_ROOT)/tests/make_bad_floorplan.py $(PLACE_DEF) $(FLOW_BUILD)/bad/kpd_keepout.def
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/bad/kpd_keepout.def; test $$? -eq 1

early: $(PLACE_DEF)
	cd $(KPD_ROOT) && signoff run signoff/kpd.toml --early $(PLACE_DEF)

picture: $(PICTURE)

$(PICTURE): $(PLACE_DEF) $(FLOW_SOURCE_DIR)/picture.tcl
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$@ \
		LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
		openroad -no_init -no_splash -exit $(FLOW_SOURCE_DIR)/picture.tcl
