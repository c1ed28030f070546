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

# Hand-off views of a routed block, for the frozen layout and for the ECO by
# the same rules. Every run starts from an empty folder and reads the results
# as they stand: it never rebuilds them, and it stops on a missing or empty
# input.
VIEWS_THREADS ?= $(FLOW_THREADS)
VIEWS_TIMEOUT_S ?= 900
VIEWS_MODES := func shift
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(KPD_ROOT)/constraints/kpd_$(mode).sdc)

# Corners: typical only where the kit has it for the cells and every macro
VIEW_CORNERS := slow fast $(if $(and $(wildcard $(KIT_CELL_TYP_LIB)),$(filter $(words $(KPD_MACROS)),$(words $(KIT_MACRO_TYP_LIBS)))),typ)

# Capacitance scale of each corner's SPEF, as the sign-off extracts it: the
# slow corner with maximum and the fast one with minimum capacitance, 12%
# either side of the rules' nominal value, and resistance at nominal.
VIEW_RC_SCALE_slow := 1.12
VIEW_RC_SCALE_fast := 0.88
VIEW_RC_SCALE_typ := 1

# The hand-off SDC takes its reference pins from this corner's clock tree,
# and the check times it at the same corner against the project's SDC. The
# helper picks a different clk register in the router than in the timing
# tool, with the clock there within 0.3 ps of the other, so slack and
# arrivals must agree to 1 ps rather than exactly.
VIEWS_SDC_CORNER := slow
VIEWS_SDC_TOLERANCE_NS := 0.001

VIEWS_FILES := kpd.gds kpd.lef kpd.v $(foreach mode,$(VIEWS_MODES),kpd_$(mode).sdc) run/kpd_func_model.sdc \
	$(foreach corner,$(VIEW_CORNERS),kpd_$(corner).lib kpd_$(corner).spef)

# Frozen set
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_BAD_DIR ?= $(VIEWS_DIR)-bad
VIEWS_ODB = $(ORFS_RESULTS)/6_final.odb
VIEWS_GDS = $(FINAL_GDS)
VIEWS_NETLIST = $(FINAL_NETLIST)
VIEWS_TECH_LEF = $(KIT_TECH_LEF)
VIEWS_RCX_RULES = $(KIT_PLATFORM_DIR)/rcx_patterns.rules
VIEWS_LIBS_slow = $(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)
VIEWS_LIBS_fast = $(KIT_CELL_FAST_LIB) $(KIT_MACRO_FAST_LIBS)
VIEWS_LIBS_typ = $(KIT_CELL_TYP_LIB) $(KIT_MACRO_TYP_LIBS)

# ECO set: the ECO database with the updated kit's extraction rules and
# technology LEF, timed with the PDK's own SRAM Liberty as the ECO was.
# Its check also holds the total wire capacitance of each corner against the
# frozen set's. The update scales every layer by 1.08 to 1.12, and the ECO's
# own wires add about 0.5% (its SPEF extracted with the kit's original rules
# read 1.005 times the frozen one), so we allow 1.08 to 1.15.
VIEWS_ECO_DIR ?= $(or $(ECO_BUILD),$(KPD_ROOT)/build/eco)/views
VIEWS_ECO_BAD_DIR ?= $(VIEWS_ECO_DIR)-bad
VIEWS_ECO_ODB = $(ECO_ORFS_RESULTS)/6_final.odb
VIEWS_ECO_GDS = $(ECO_GDS)
VIEWS_ECO_NETLIST = $(ECO_NETLIST)
VIEWS_ECO_TECH_LEF = $(ECO_PLATFORM)/lef/sg13g2_tech.lef
VIEWS_ECO_RCX_RULES = $(ECO_PLATFORM)/rcx_patterns.rules
VIEWS_ECO_LIBS_slow = $(ECO_SLOW_LIBS)
VIEWS_ECO_LIBS_fast = $(ECO_FAST_LIBS)
VIEWS_ECO_LIBS_typ = $(ECO_TYP_LIBS)
VIEWS_ECO_CAPACITANCE_RATIO := 1.08 1.15
VIEWS_ECO_CHECK_ENV = FROZEN_VIEWS_DIR=$(VIEWS_DIR) CAPACITANCE_RATIO="$(VIEWS_ECO_CAPACITANCE_RATIO)"

# Commands of the views, for the set whose variables start with $(1)
views_inputs = $($(1)_ODB) $($(1)_GDS) $($(1)_NETLIST) $(VIEWS_SDC) $($(1)_TECH_LEF) $($(1)_RCX_RULES) \
	$(foreach corner,$(VIEW_CORNERS),$($(1)_LIBS_$(corner)))

# The timing models see ideal input transitions: write_timing_model would
# count the SDC's driving cell into every arc, and the chip drives the pins
# with its own cells.
views_model_sdc_cmd = grep -v -e "^[[:space:]]*set_driving_cell" $(KPD_ROOT)/constraints/kpd_func.sdc > $($(1)_DIR)/run/kpd_func_model.sdc
views_lef_cmd = env ODB_FILE=$($(1)_ODB) LEF_FILE=$($(1)_DIR)/kpd.lef \
	$(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit $(FLOW_SOURCE_DIR)/write_abstract.tcl

# Liberty and SPEF of corner $(2), written into $(3), with the set's own
# extraction rules unless $(4) names others
views_corner_cmd = env VIEW_CORNER=$(2) VIEW_LIB_FILES="$($(1)_LIBS_$(2))" VIEW_RC_SCALE=$(VIEW_RC_SCALE_$(2)) \
	ODB_FILE=$($(1)_ODB) TECH_LEF=$($(1)_TECH_LEF) RCX_RULES=$(or $(4),$($(1)_RCX_RULES)) \
	MODEL_SDC=$($(1)_DIR)/run/kpd_func_model.sdc SPEF_FILE=$(3)/kpd_$(2).spef LIBERTY_FILE=$(3)/kpd_$(2).lib \
	$(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit $(FLOW_SOURCE_DIR)/write_views.tcl

# Hand-off SDC of mode $(2), from the project's SDC unless $(3) names
# another, into the set's folder unless $(4) names another file
views_sdc_cmd = env VIEW_MODE=$(2) VIEW_CORNER=$(VIEWS_SDC_CORNER) VIEW_LIB_FILES="$($(1)_LIBS_$(VIEWS_SDC_CORNER))" \
	ODB_FILE=$($(1)_ODB) SPEF_FILE=$($(1)_DIR)/kpd_$(VIEWS_SDC_CORNER).spef \
	SDC_FILE=$(or $(3),$(KPD_ROOT)/constraints/kpd_$(2).sdc) HANDOFF_SDC=$(or $(4),$($(1)_DIR)/kpd_$(2).sdc) \
	$(OPENROAD_EXE) -no_init -threads $(VIEWS_THREADS) -exit $(FLOW_SOURCE_DIR)/write_handoff_sdc.tcl

# Each view's command is written to run/cmd/VIEW.cmd, and that file is what
# runs, so the manifest quotes exactly what made the view.
views_record = mkdir -p $(dir $($(1)_DIR)/run/cmd/$(2)) && printf '%s\n' '$(strip $(3))' > $($(1)_DIR)/run/cmd/$(2).cmd
views_tool = timeout $(VIEWS_TIMEOUT_S) sh $($(1)_DIR)/run/cmd/$(2).cmd > $($(1)_DIR)/run/$(notdir $(2)).log 2>&1 \
	|| { tail -20 $($(1)_DIR)/run/$(notdir $(2)).log; exit 1; }; \
	! grep -n '^\[ERROR' $($(1)_DIR)/run/$(notdir $(2)).log

# Checks of the views in folder $(2): the abstract read back, each Liberty
# read with its pins and arcs, slow against fast, the manifest's sizes and
# hashes, and each hand-off SDC timed against the project's
views_check = env VIEWS_DIR=$(2) CHECK_DIR=$(2)-check TECH_LEF=$($(1)_TECH_LEF) VIEW_CORNERS="$(VIEW_CORNERS)" \
	VIEW_RC_SCALES="$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW_RC_SCALE_$(corner)))" \
	KEEPOUT=$(shell sed -n 's/^export KPD_KEEPOUT *= *//p' $(FLOW_SOURCE_DIR)/config.mk) \
	VIEWS_MODES="$(VIEWS_MODES)" PROJECT_SDC_DIR=$(KPD_ROOT)/constraints OPENSTA_EXE=$(OPENSTA_EXE) \
	SDC_CORNER=$(VIEWS_SDC_CORNER) SDC_LIB_FILES="$($(1)_LIBS_$(VIEWS_SDC_CORNER))" \
	SDC_TOLERANCE_NS=$(VIEWS_SDC_TOLERANCE_NS) VIEWS_TIMEOUT_S=$(VIEWS_TIMEOUT_S) $($(1)_CHECK_ENV) \
	timeout $(VIEWS_TIMEOUT_S) openroad -no_init -no_splash -exit $(FLOW_SOURCE_DIR)/check_views.tcl

# views_set,NAME,PREFIX: the targets NAME, NAME_inputs and check_NAME, which
# write and check the views of the set whose variables start with PREFIX
define views_set
.PHONY: $(1) $(1)_inputs check_$(1)

$(1): $($(2)_DIR)/kpd.views.txt
	@cat $$<

$(1)_inputs:
	@status=0; \
	for file in $$(call views_inputs,$(2)); do \
		test -s $$$$file || { echo "$(1): missing or empty input $$$$file"; status=1; }; \
	done; \
	$$(foreach corner,$(VIEW_CORNERS),test $$(words $$($(2)_LIBS_$$(corner))) -eq $$(words cell $$(KPD_MACROS)) || { echo "$(1): a macro has no $$(corner) Liberty"; status=1; };) \
	exit $$$$status

$($(2)_DIR)/run/inputs.ok: $(1)_inputs
	rm -rf $($(2)_DIR)
	mkdir -p $($(2)_DIR)/run/cmd
	touch $$@

$($(2)_DIR)/kpd.gds: $($(2)_DIR)/run/inputs.ok
	$$(call views_record,$(2),kpd.gds,cp $$($(2)_GDS) $$@)
	sh $($(2)_DIR)/run/cmd/kpd.gds.cmd
	test -s $$@

$($(2)_DIR)/kpd.v: $($(2)_DIR)/run/inputs.ok
	$$(call views_record,$(2),kpd.v,cp $$($(2)_NETLIST) $$@)
	sh $($(2)_DIR)/run/cmd/kpd.v.cmd
	test -s $$@

$($(2)_DIR)/run/kpd_func_model.sdc: $($(2)_DIR)/run/inputs.ok
	$$(call views_record,$(2),run/kpd_func_model.sdc,$$(call views_model_sdc_cmd,$(2)))
	sh $($(2)_DIR)/run/cmd/run/kpd_func_model.sdc.cmd
	test -s $$@

$($(2)_DIR)/kpd.lef: $($(2)_DIR)/run/inputs.ok $(FLOW_SOURCE_DIR)/write_abstract.tcl
	$$(call views_record,$(2),kpd.lef,$$(call views_lef_cmd,$(2)))
	$$(call views_tool,$(2),kpd.lef)
	test -s $$@

# One session for each corner, with only that corner's libraries loaded
$($(2)_DIR)/kpd_%.lib $($(2)_DIR)/kpd_%.spef: $($(2)_DIR)/run/inputs.ok $($(2)_DIR)/run/kpd_func_model.sdc \
		$(FLOW_SOURCE_DIR)/write_views.tcl
	$$(call views_record,$(2),kpd_$$*.lib,$$(call views_corner_cmd,$(2),$$*,$($(2)_DIR)))
	cp $($(2)_DIR)/run/cmd/kpd_$$*.lib.cmd $($(2)_DIR)/run/cmd/kpd_$$*.spef.cmd
	$$(call views_tool,$(2),kpd_$$*.lib)
	test -s $($(2)_DIR)/kpd_$$*.lib
	test -s $($(2)_DIR)/kpd_$$*.spef

$($(2)_DIR)/kpd_%.sdc: $($(2)_DIR)/run/inputs.ok $($(2)_DIR)/kpd_$(VIEWS_SDC_CORNER).spef \
		$(FLOW_SOURCE_DIR)/write_handoff_sdc.tcl
	$$(call views_record,$(2),kpd_$$*.sdc,$$(call views_sdc_cmd,$(2),$$*))
	$$(call views_tool,$(2),kpd_$$*.sdc)
	test -s $$@

$($(2)_DIR)/kpd.views.txt: $(addprefix $($(2)_DIR)/,$(VIEWS_FILES)) $(KPD_ROOT)/scripts/views_manifest.py
	python3 $(KPD_ROOT)/scripts/views_manifest.py --dir $($(2)_DIR) --target $(1) --files $(VIEWS_FILES) > $$@.part
	mv $$@.part $$@

check_$(1):
	$$(call views_check,$(2),$($(2)_DIR))
endef

$(eval $(call views_set,views,VIEWS))
$(eval $(call views_set,views_eco,VIEWS_ECO))

# A copy $(2) of the views in $(1), linked file by file, for a bad input
views_bad_copy = mkdir -p $(2) && for file in $(1)/*; do ln -s $$(realpath $$file) $(2)/; done

# The check of set $(1) on the bad views in $(2) must fail with a line FAIL $(3)
views_check_fails = $(call views_check,$(1),$(2)) > $(2)/check.log 2>&1; \
	status=$$?; cat $(2)/check.log; \
	test $$status -eq 1 && grep -q '^FAIL  $(3) ' $(2)/check.log

.PHONY: test_check_views test_check_views_eco

# The check must fail on views whose fast model is the slow one, on a
# hand-off SDC that still sources the helper, and on an empty view. The
# writer must refuse constraints whose port delays have no reference pin, as
# they come out before the clock tree.
test_check_views:
	rm -rf $(VIEWS_BAD_DIR)
	mkdir -p $(VIEWS_BAD_DIR)/ideal
	sed '1i set ::clock_tree_built 0' $(KPD_ROOT)/constraints/kpd_func.sdc > $(VIEWS_BAD_DIR)/ideal/kpd_func_ideal.sdc
	$(call views_sdc_cmd,VIEWS,func,$(VIEWS_BAD_DIR)/ideal/kpd_func_ideal.sdc,$(VIEWS_BAD_DIR)/ideal/kpd_func.sdc) \
		> $(VIEWS_BAD_DIR)/ideal/write.log 2>&1; \
		status=$$?; tail -1 $(VIEWS_BAD_DIR)/ideal/write.log; \
		test $$status -ne 0 && grep -q 'FLW-0972' $(VIEWS_BAD_DIR)/ideal/write.log
	$(call views_bad_copy,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/corners)
	rm $(VIEWS_BAD_DIR)/corners/kpd_fast.lib
	cp $(VIEWS_DIR)/kpd_slow.lib $(VIEWS_BAD_DIR)/corners/kpd_fast.lib
	$(call views_check_fails,VIEWS,$(VIEWS_BAD_DIR)/corners,corners)
	$(call views_bad_copy,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/helper)
	rm $(VIEWS_BAD_DIR)/helper/kpd_func.sdc
	cp $(KPD_ROOT)/constraints/kpd_func.sdc $(VIEWS_BAD_DIR)/helper/kpd_func.sdc
	$(call views_check_fails,VIEWS,$(VIEWS_BAD_DIR)/helper,sdc)
	$(call views_bad_copy,$(VIEWS_DIR),$(VIEWS_BAD_DIR)/empty)
	rm $(VIEWS_BAD_DIR)/empty/kpd.gds
	touch $(VIEWS_BAD_DIR)/empty/kpd.gds
	$(call views_check_fails,VIEWS,$(VIEWS_BAD_DIR)/empty,files)

# The ECO's check must fail on a slow SPEF extracted with the kit's original
# rules in place of the update's
test_check_views_eco:
	rm -rf $(VIEWS_ECO_BAD_DIR)
	$(call views_bad_copy,$(VIEWS_ECO_DIR),$(VIEWS_ECO_BAD_DIR)/rules)
	rm $(VIEWS_ECO_BAD_DIR)/rules/kpd_slow.lib $(VIEWS_ECO_BAD_DIR)/rules/kpd_slow.spef
	$(call views_corner_cmd,VIEWS_ECO,slow,$(VIEWS_ECO_BAD_DIR)/rules,$(VIEWS_RCX_RULES)) \
		> $(VIEWS_ECO_BAD_DIR)/rules/extract.log 2>&1 || { tail -20 $(VIEWS_ECO_BAD_DIR)/rules/extract.log; exit 1; }
	$(call views_check_fails,VIEWS_ECO,$(VIEWS_ECO_BAD_DIR)/rules,capacitance)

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
