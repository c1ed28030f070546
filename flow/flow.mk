# Layout flow of kpd, synthesis to GDS and hand-off views, on the ORFS make flow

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
PLACE_NETLIST := $(PLACE_DIR)/kpd.v
CTS_DIR := $(FLOW_BUILD)/results/cts
CTS_DEF := $(CTS_DIR)/kpd.def
GLOBAL_ROUTE_DIR := $(FLOW_BUILD)/results/global_route
GLOBAL_ROUTE_SUMMARY := $(GLOBAL_ROUTE_DIR)/kpd.summary.txt
FINAL_DIR := $(FLOW_BUILD)/results/final
FINAL_DEF := $(FINAL_DIR)/kpd.def
FINAL_NETLIST := $(FINAL_DIR)/kpd.v
FINAL_GDS := $(FINAL_DIR)/kpd.gds
ROUTE_THREADS ?= 8
PICTURE := $(KPD_ROOT)/doc/images/kpd_placed.png
ROUTED_PICTURE := $(KPD_ROOT)/doc/images/kpd_routed.png

# The ORFS make flow, with its own work folder under ours. Our rules clear
# the later stages' results themselves, because make's -o keeps the flow from
# rebuilding on a new netlist or a changed hook.
ORFS_WORK := $(FLOW_BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/kpd/base
ORFS_LOGS := $(ORFS_WORK)/logs/ihp-sg13g2/kpd/base
ORFS_REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/kpd/base
ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE_DIR)/config.mk WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(FLOW_THREADS) \
	-o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Layout commands outside the ORFS stages
FLOW_TCL = env RESULTS_DIR=$(ORFS_RESULTS) KPD_FLOW_DIR=$(FLOW_SOURCE_DIR) \
	LIB_FILES="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" \
	SDC_FILE=$(KPD_ROOT)/constraints/kpd_func.sdc \
	PLATFORM_DIR=$(KIT_PLATFORM_DIR) $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit

# Timing behind the clock tree, at both corners
CLOCK_REPORT = env PLATFORM_DIR=$(KIT_PLATFORM_DIR) SDC_FILE=$(KPD_ROOT)/constraints/kpd_func.sdc \
	SLOW_LIB_FILES="$(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)" FAST_LIB_FILES="$(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)"
CLOCK_REPORT_TCL = $(OPENROAD_EXE) -no_init -threads $(FLOW_THREADS) -exit $(FLOW_SOURCE_DIR)/report_clock.tcl

.PHONY: synth floorplan place cts global_route route gds early picture routed_picture check_floorplan test_check_floorplan \
	check_utilization test_check_utilization check_hold_share test_check_hold_share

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

FLOORPLAN_HOOKS := $(addprefix $(FLOW_SOURCE_DIR)/,floorplan.tcl macro_rows.tcl scan_replace.tcl macros.tcl pins.tcl pdn.tcl tracks.tcl)
PLACE_HOOKS := $(addprefix $(FLOW_SOURCE_DIR)/,macro_clock.tcl global_place_done.tcl scan_stitch.tcl report_place.tcl)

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
	env ODB_FILE=$(ORFS_RESULTS)/3_place.odb DEF_FILE=$@ NETLIST_FILE=$(PLACE_NETLIST) \
		$(OPENROAD_EXE) -no_init -exit $(FLOW_SOURCE_DIR)/write_def.tcl
	env REPORT_DIR=$(PLACE_DIR) ODB_FILE=$(ORFS_RESULTS)/3_place.odb $(FLOW_TCL) $(FLOW_SOURCE_DIR)/report_place.tcl \
		> $(PLACE_DIR)/kpd.timing.log 2>&1 || (tail -20 $(PLACE_DIR)/kpd.timing.log; exit 1)
	grep -E '^(wns|tns|worst)' $(PLACE_DIR)/kpd.timing.txt

cts: $(CTS_DEF)

CTS_HOOKS := $(addprefix $(FLOW_SOURCE_DIR)/,clock_tree.tcl macro_clock.tcl cts_repair.tcl report_clock.tcl)

$(CTS_DEF): $(PLACE_DEF) $(CTS_HOOKS)
	rm -f $(ORFS_RESULTS)/4_* $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) cts
	mkdir -p $(CTS_DIR)
	env ODB_FILE=$(ORFS_RESULTS)/4_cts.odb DEF_FILE=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_SOURCE_DIR)/write_def.tcl
	$(CLOCK_REPORT) ODB_FILE=$(ORFS_RESULTS)/4_cts.odb PARASITICS=placement REPORT_DIR=$(CTS_DIR) \
		$(CLOCK_REPORT_TCL) > $(CTS_DIR)/kpd.timing.log 2>&1 || (tail -20 $(CTS_DIR)/kpd.timing.log; exit 1)
	cat $(CTS_DIR)/kpd.summary.txt

# Global routing is judged on its own (overflow, congestion, slack) before
# detailed routing starts.
global_route: $(GLOBAL_ROUTE_SUMMARY)

GLOBAL_ROUTE_HOOKS := $(addprefix $(FLOW_SOURCE_DIR)/,global_route.tcl report_global_route.tcl)

$(GLOBAL_ROUTE_SUMMARY): $(CTS_DEF) $(GLOBAL_ROUTE_HOOKS)
	rm -f $(ORFS_RESULTS)/5_* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) grt
	mkdir -p $(GLOBAL_ROUTE_DIR)
	cp $(ORFS_REPORTS)/congestion.rpt $(GLOBAL_ROUTE_DIR)/kpd.congestion.rpt
	cp $(ORFS_REPORTS)/5_kpd_global_route_paths.txt $(GLOBAL_ROUTE_DIR)/kpd.timing.txt
	grep -iE 'overflow' $(ORFS_LOGS)/5_1_grt.log | tail -8 > $(GLOBAL_ROUTE_DIR)/kpd.overflow.txt
	cp $(ORFS_REPORTS)/5_kpd_global_route.txt $@
	cat $(GLOBAL_ROUTE_DIR)/kpd.overflow.txt $@

# Detailed routing, fill cells, then the final database and its views
route: $(FINAL_DEF)

$(FINAL_DEF): $(GLOBAL_ROUTE_SUMMARY)
	rm -f $(ORFS_RESULTS)/5_2_* $(ORFS_RESULTS)/5_3_* $(ORFS_RESULTS)/5_route.* $(ORFS_RESULTS)/6_*
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) route
	$(ORFS_MAKE) NUM_CORES=$(ROUTE_THREADS) finish
	mkdir -p $(FINAL_DIR)
	env ODB_FILE=$(ORFS_RESULTS)/6_final.odb DEF_FILE=$@ NETLIST_FILE=$(FINAL_NETLIST) \
		$(OPENROAD_EXE) -no_init -exit $(FLOW_SOURCE_DIR)/write_def.tcl
	$(CLOCK_REPORT) ODB_FILE=$(ORFS_RESULTS)/6_final.odb PARASITICS=extracted REPORT_DIR=$(FINAL_DIR) \
		$(CLOCK_REPORT_TCL) > $(FINAL_DIR)/kpd.timing.log 2>&1 || (tail -20 $(FINAL_DIR)/kpd.timing.log; exit 1)
	cat $(FINAL_DIR)/kpd.summary.txt

# GDS of the final database, merged with the cells' and macros' layouts by
# the flow's KLayout step and the kit's technology file
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FINAL_DEF)
	$(ORFS_MAKE) gds
	cp $(ORFS_RESULTS)/6_final.gds $@

# Hand-off views of the routed block. Every run starts from an empty folder
# and reads the flow's results as they stand: it never rebuilds them, and it
# stops on a missing or empty input.
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_BAD_DIR ?= $(VIEWS_DIR)-bad
VIEWS_THREADS ?= $(FLOW_THREADS)
VIEWS_TIMEOUT_S ?= 900
VIEWS_RUN = $(VIEWS_DIR)/run
VIEWS_CMD = $(VIEWS_RUN)/cmd
VIEWS_STAMP = $(VIEWS_RUN)/inputs.ok
VIEWS_ODB := $(ORFS_RESULTS)/6_final.odb
VIEWS_RCX_RULES := $(KIT_PLATFORM_DIR)/rcx_patterns.rules
VIEWS_MODEL_SDC = $(VIEWS_RUN)/kpd_func_model.sdc

# Corners: typical only where the kit has it for the cells and every macro
VIEW_LIBS_slow := $(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)
VIEW_LIBS_fast := $(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)
VIEW_LIBS_typ := $(KIT_CELL_TYP_LIB) $(KIT_MACRO_TYP_LIBS)
VIEW_CORNERS := slow fast $(if $(and $(wildcard $(KIT_CELL_TYP_LIB)),$(filter $(words $(KPD_MACROS)),$(words $(KIT_MACRO_TYP_LIBS)))),typ)

# Capacitance scale of each corner's SPEF, as the sign-off extracts it: the
# slow corner with maximum and the fast one with minimum capacitance, 12%
# either side of the rules' nominal value, and resistance at nominal.
VIEW_RC_SCALE_slow := 1.12
VIEW_RC_SCALE_fast := 0.88
VIEW_RC_SCALE_typ := 1

VIEWS_SDC := $(addprefix $(KPD_ROOT)/constraints/,kpd_func.sdc kpd_shift.sdc)
VIEWS_INPUTS = $(VIEWS_ODB) $(FINAL_GDS) $(FINAL_NETLIST) $(VIEWS_SDC) $(KIT_TECH_LEF) $(VIEWS_RCX_RULES) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_LIBS_$(corner)))
VIEWS_FILES := kpd.gds kpd.lef kpd.v kpd_func.sdc kpd_shift.sdc run/kpd_func_model.sdc \
	$(foreach corner,$(VIEW_CORNERS),kpd_$(corner).lib kpd_$(corner).spef)

# Commands of the views
# The timing models see ideal input transitions: write_timing_model would
# count the SDC's driving cell into every arc, and the chip drives the pins
# with its own cells.
VIEWS_MODEL_SDC_CMD = grep -v -e "^[[:space:]]*set_driving_cell" $(KPD_ROOT)/constraints/kpd_func.sdc > $(VIEWS_MODEL_SDC)
VIEWS_LEF_CMD = env ODB_FILE=$(VIEWS_ODB) LEF_FILE=$(VIEWS_DIR)/kpd.lef \
	$(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit $(FLOW_SOURCE_DIR)/write_abstract.tcl
views_corner_cmd = env VIEW_CORNER=$(1) VIEW_LIB_FILES="$(VIEW_LIBS_$(1))" VIEW_RC_SCALE=$(VIEW_RC_SCALE_$(1)) \
	ODB_FILE=$(VIEWS_ODB) TECH_LEF=$(KIT_TECH_LEF) RCX_RULES=$(VIEWS_RCX_RULES) MODEL_SDC=$(VIEWS_MODEL_SDC) \
	SPEF_FILE=$(VIEWS_DIR)/kpd_$(1).spef LIBERTY_FILE=$(VIEWS_DIR)/kpd_$(1).lib \
	$(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit $(FLOW_SOURCE_DIR)/write_views.tcl

# Each view's command is written to run/cmd/VIEW.cmd, and that file is what
# runs, so the manifest quotes exactly what made the view.
views_record = mkdir -p $(dir $(VIEWS_CMD)/$(1)) && printf '%s\n' '$(strip $(2))' > $(VIEWS_CMD)/$(1).cmd
views_tool = timeout $(VIEWS_TIMEOUT_S) sh $(VIEWS_CMD)/$(1).cmd > $(VIEWS_RUN)/$(notdir $(1)).log 2>&1 \
	|| { tail -20 $(VIEWS_RUN)/$(notdir $(1)).log; exit 1; }; \
	! grep -n '^\[ERROR' $(VIEWS_RUN)/$(notdir $(1)).log

.PHONY: views views_inputs check_views test_check_views

views: $(VIEWS_DIR)/kpd.views.txt
	@cat $<

views_inputs:
	@status=0; \
	for file in $(VIEWS_INPUTS); do \
		test -s $$file || { echo "views: missing or empty input $$file"; status=1; }; \
	done; \
	test $(words $(KIT_MACRO_SLOW_LIBS)) -eq $(words $(KPD_MACROS)) || { echo "views: a macro has no slow Liberty"; status=1; }; \
	test $(words $(KIT_MACRO_FAST_LIBS)) -eq $(words $(KPD_MACROS)) || { echo "views: a macro has no fast Liberty"; status=1; }; \
	exit $$status

$(VIEWS_STAMP): views_inputs
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_CMD)
	touch $@

$(VIEWS_DIR)/kpd.gds: $(VIEWS_STAMP)
	$(call views_record,kpd.gds,cp $(FINAL_GDS) $@)
	sh $(VIEWS_CMD)/kpd.gds.cmd
	test -s $@

$(VIEWS_DIR)/kpd.v: $(VIEWS_STAMP)
	$(call views_record,kpd.v,cp $(FINAL_NETLIST) $@)
	sh $(VIEWS_CMD)/kpd.v.cmd
	test -s $@

$(VIEWS_DIR)/kpd_%.sdc: $(VIEWS_STAMP)
	$(call views_record,kpd_$*.sdc,cp $(KPD_ROOT)/constraints/kpd_$*.sdc $@)
	sh $(VIEWS_CMD)/kpd_$*.sdc.cmd
	test -s $@

$(VIEWS_MODEL_SDC): $(VIEWS_STAMP)
	$(call views_record,run/kpd_func_model.sdc,$(VIEWS_MODEL_SDC_CMD))
	sh $(VIEWS_CMD)/run/kpd_func_model.sdc.cmd
	test -s $@

$(VIEWS_DIR)/kpd.lef: $(VIEWS_STAMP) $(FLOW_SOURCE_DIR)/write_abstract.tcl
	$(call views_record,kpd.lef,$(VIEWS_LEF_CMD))
	$(call views_tool,kpd.lef)
	test -s $@

# One session for each corner, with only that corner's libraries loaded
$(VIEWS_DIR)/kpd_%.lib $(VIEWS_DIR)/kpd_%.spef: $(VIEWS_STAMP) $(VIEWS_MODEL_SDC) $(FLOW_SOURCE_DIR)/write_views.tcl
	$(call views_record,kpd_$*.lib,$(call views_corner_cmd,$*))
	cp $(VIEWS_CMD)/kpd_$*.lib.cmd $(VIEWS_CMD)/kpd_$*.spef.cmd
	$(call views_tool,kpd_$*.lib)
	test -s $(VIEWS_DIR)/kpd_$*.lib
	test -s $(VIEWS_DIR)/kpd_$*.spef

$(VIEWS_DIR)/kpd.views.txt: $(addprefix $(VIEWS_DIR)/,$(VIEWS_FILES)) $(KPD_ROOT)/scripts/views_manifest.py
	python3 $(KPD_ROOT)/scripts/views_manifest.py --dir $(VIEWS_DIR) --files $(VIEWS_FILES) > $@.part
	mv $@.part $@

# Checks of the views: the abstract read back, each Liberty read with its
# pins and arcs, slow against fast, and the manifest's sizes and hashes
views_check = env VIEWS_DIR=$(1) TECH_LEF=$(KIT_TECH_LEF) VIEW_CORNERS="$(VIEW_CORNERS)" \
	VIEW_RC_SCALES="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW_RC_SCALE_$(corner)))" \
	KEEPOUT=$(shell sed -n 's/^export KPD_KEEPOUT *= *//p' $(FLOW_SOURCE_DIR)/config.mk) \
	timeout $(VIEWS_TIMEOUT_S) openroad -no_init -no_splash -exit $(FLOW_SOURCE_DIR)/check_views.tcl

check_views:
	$(call views_check,$(VIEWS_DIR))

# The check must fail on views whose fast model is the slow one
test_check_views:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)
	for file in $(VIEWS_DIR)/*; do ln -s $$(realpath $$file) $(VIEWS_BAD_DIR)/; done
	rm $(VIEWS_BAD_DIR)/kpd_fast.lib
	cp $(VIEWS_DIR)/kpd_slow.lib $(VIEWS_BAD_DIR)/kpd_fast.lib
	$(call views_check,$(VIEWS_BAD_DIR)) > $(VIEWS_BAD_DIR)/check.log 2>&1; \
		status=$$?; cat $(VIEWS_BAD_DIR)/check.log; \
		test $$status -eq 1 && grep -q '^FAIL  corners' $(VIEWS_BAD_DIR)/check.log

FLOORPLAN_CHECK = python3 $(KPD_ROOT)/scripts/check_floorplan.py --config $(FLOW_SOURCE_DIR)/config.mk \
	--netlist $(SYNTH_NETLIST) --lef $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)

check_floorplan: $(PLACE_DEF)
	$(FLOORPLAN_CHECK) --def $(PLACE_DEF)

# The check must fail on a placement with a macro in the keep-out, and on
# one with a scan chain that crosses from clk to pclk
test_check_floorplan: $(PLACE_DEF)
	mkdir -p $(FLOW_BUILD)/bad
	python3 $(KPD_ROOT)/tests/make_bad_floorplan.py $(PLACE_DEF) $(FLOW_BUILD)/bad/kpd_keepout.def
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/bad/kpd_keepout.def; test $$? -eq 1
	python3 $(KPD_ROOT)/tests/make_bad_chains.py $(PLACE_DEF) $(FLOW_BUILD)/bad/kpd_chains.def
	$(FLOORPLAN_CHECK) --def $(FLOW_BUILD)/bad/kpd_chains.def > $(FLOW_BUILD)/bad/kpd_chains.log; \
		status=$$?; cat $(FLOW_BUILD)/bad/kpd_chains.log; \
		test $$status -eq 1 && grep -q '^FAIL  chain clocks' $(FLOW_BUILD)/bad/kpd_chains.log

# Starting utilization: the synthesized cells and the macros over the core of
# the floorplan less the keep-out. It must fail on a core cut short.
LAYOUT_LEFS = $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)

check_utilization: $(FLOORPLAN_DEF)
	python3 $(KPD_ROOT)/scripts/start_utilization.py --def $(FLOORPLAN_DEF) --netlist $(SYNTH_NETLIST) --lef $(LAYOUT_LEFS)

test_check_utilization: $(FLOORPLAN_DEF)
	mkdir -p $(FLOW_BUILD)/bad
	python3 $(KPD_ROOT)/tests/make_bad_core.py $(FLOORPLAN_DEF) $(FLOW_BUILD)/bad/kpd_short_core.def
	python3 $(KPD_ROOT)/scripts/start_utilization.py --def $(FLOW_BUILD)/bad/kpd_short_core.def \
		--netlist $(SYNTH_NETLIST) --lef $(LAYOUT_LEFS); test $$? -eq 1

# Hold buffers against the standard-cell area of the final layout. It must
# fail on a layout where every cell carries a hold buffer's name.
check_hold_share: $(FINAL_DEF)
	python3 $(KPD_ROOT)/scripts/hold_share.py --def $(FINAL_DEF) --lef $(LAYOUT_LEFS)

test_check_hold_share: $(FINAL_DEF)
	mkdir -p $(FLOW_BUILD)/bad
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" { n += 1; $$2 = "hold" n } { print }' $(FINAL_DEF) > $(FLOW_BUILD)/bad/kpd_all_hold.def
	python3 $(KPD_ROOT)/scripts/hold_share.py --def $(FLOW_BUILD)/bad/kpd_all_hold.def --lef $(LAYOUT_LEFS); test $$? -eq 1

early: $(PLACE_DEF)
	cd $(KPD_ROOT) && signoff run signoff/kpd.toml --early $(PLACE_DEF)

picture: $(PICTURE)

$(PICTURE): $(PLACE_DEF) $(FLOW_SOURCE_DIR)/picture.tcl
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACE_DEF) IMAGE_FILE=$@ \
		LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
		openroad -no_init -no_splash -exit $(FLOW_SOURCE_DIR)/picture.tcl

routed_picture: $(ROUTED_PICTURE)

$(ROUTED_PICTURE): $(FINAL_DEF) $(FLOW_SOURCE_DIR)/picture.tcl
	mkdir -p $(dir $@)
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$@ IMAGE_RESOLUTION=5 \
		LEF_FILES="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
		openroad -no_init -no_splash -exit $(FLOW_SOURCE_DIR)/picture.tcl
