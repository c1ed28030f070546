# Release 2.0: clock gates from synthesis, spares and decap inside the
# layout flow, on the updated kit

GATED_SOURCE_DIR := $(FLOW_SOURCE_DIR)/gated
GATED_CONFIG := $(GATED_SOURCE_DIR)/config.mk
GATED_BUILD ?= $(KPD_ROOT)/build/gated
GATED_THREADS ?= $(FLOW_THREADS)
GATED_ROUTE_THREADS ?= $(ROUTE_THREADS)
gated_setting = $(shell sed -n 's/^export $(1) *= *//p' $(GATED_CONFIG))

# Stage results
GATED_SYNTH_DIR := $(GATED_BUILD)/results/synth
GATED_SYNTH_NETLIST := $(GATED_SYNTH_DIR)/kpd.v
GATED_FLOORPLAN_DEF := $(GATED_BUILD)/results/floorplan/kpd.def
GATED_PLACE_DIR := $(GATED_BUILD)/results/place
GATED_PLACE_DEF := $(GATED_PLACE_DIR)/kpd.def
GATED_CTS_DIR := $(GATED_BUILD)/results/cts
GATED_CTS_DEF := $(GATED_CTS_DIR)/kpd.def
GATED_GLOBAL_ROUTE_DIR := $(GATED_BUILD)/results/global_route
GATED_GLOBAL_ROUTE_SUMMARY := $(GATED_GLOBAL_ROUTE_DIR)/kpd.summary.txt
GATED_FINAL_DIR := $(GATED_BUILD)/results/final
GATED_DEF := $(GATED_FINAL_DIR)/kpd.def
GATED_NETLIST := $(GATED_FINAL_DIR)/kpd.v
GATED_GDS := $(GATED_FINAL_DIR)/kpd.gds
GATED_SPARES_LIST := $(GATED_FINAL_DIR)/kpd_spares.tsv

GATED_ORFS_WORK := $(GATED_BUILD)/orfs
GATED_ORFS_RESULTS := $(GATED_ORFS_WORK)/results/ihp-sg13g2/kpd/gated
GATED_ORFS_LOGS := $(GATED_ORFS_WORK)/logs/ihp-sg13g2/kpd/gated
GATED_ORFS_REPORTS := $(GATED_ORFS_WORK)/reports/ihp-sg13g2/kpd/gated
GATED_REPORTS := $(GATED_BUILD)/reports

# Cells that synthesis must not use: the kit's list and the update's
# banned cells, less the clock gate that it infers
GATED_CLOCK_GATE := $(call gated_setting,KPD_CLOCK_GATE)
GATED_SYNTH_DONT_USE := $(filter-out $(GATED_CLOCK_GATE),$(KIT_DONT_USE)) $(ECO_BANNED)

# The spare settings are release 1.1's, read from its file
GATED_ORFS_MAKE = env KPD_BANNED_CELLS="$(ECO_BANNED)" \
	KPD_SPARES_PLANNER="python3 $(GATED_SOURCE_DIR)/plan_spares.py --config $(SPARES_CONFIG) --lef $(LAYOUT_LEFS)" \
	KPD_SPARES_REPORTS=$(GATED_REPORTS) SPARES_TIE_CELL=$(SPARES_TIE_CELL) SPARES_TIE_FANOUT=$(SPARES_TIE_FANOUT) \
	SPARES_DECAP_CELLS="$(SPARES_DECAP_CELLS)" SPARES_DECAP_CAPACITANCE="$(SPARES_DECAP_CAPACITANCE)" \
	SPARES_DECAP_TARGET_PF=$(SPARES_DECAP_TARGET_PF) SPARES_POWER_NET=VDD \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(GATED_CONFIG) WORK_HOME=$(GATED_ORFS_WORK) FLOW_VARIANT=gated \
	PLATFORM_DIR=$(ECO_PLATFORM) NUM_CORES=$(GATED_THREADS) \
	-o $(GATED_ORFS_RESULTS)/1_2_yosys.v -o $(GATED_ORFS_RESULTS)/1_2_yosys.sdc

GATED_CLOCK_REPORT = env PLATFORM_DIR=$(ECO_PLATFORM) SDC_FILE=$(KPD_ROOT)/constraints/kpd_func.sdc \
	SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)"
GATED_WRITE_DEF = $(OPENROAD_EXE) -no_init -exit $(FLOW_SOURCE_DIR)/write_def.tcl

# Synthesis with 2.0's settings of the files $(1) into the folder $(2)
define gated_synthesis
rm -rf $(2)
	mkdir -p $(2)
	cd $(KPD_ROOT) && env DESIGN_NAME=kpd LANES=$(LANES) RTL_FILES="$(1)" \
		SYNTH_OUT_DIR=$(2) SYNTH_THREADS=$(SYNTH_THREADS) \
		SYNTH_LIBERTY="$(ECO_SLOW_LIBS)" \
		SYNTH_LEF="$(VIEWS_ECO_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
		SYNTH_DONT_USE="$(GATED_SYNTH_DONT_USE)" \
		SYNTH_CLOCK_GATE=$(GATED_CLOCK_GATE) \
		SYNTH_CLOCK_GATE_MIN_BITS="$(call gated_setting,KPD_CLOCK_GATE_MIN_BITS)" \
		SYNTH_CLOCK_GATE_MAX_BITS="$(call gated_setting,KPD_CLOCK_GATE_MAX_BITS)" \
		SYNTH_CLOCK_GATE_REGISTERS="$(call gated_setting,KPD_CLOCK_GATE_REGISTERS)" \
		SYNTH_CLOCK_GATE_EXCEPT="$(call gated_setting,KPD_CLOCK_GATE_EXCEPT)" \
		SYNTH_SDC=$(KPD_ROOT)/constraints/kpd_func.sdc SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
		$(SYNTH_GATED_CMD) > $(2)/kpd.log 2>&1 || (tail -20 $(2)/kpd.log; exit 1)
	cat $(2)/kpd.count.txt
endef

.PHONY: gated_synth gated_floorplan gated_place gated_cts gated_global_route gated_route gated_gds

gated_synth: $(GATED_SYNTH_NETLIST)

$(GATED_SYNTH_NETLIST): $(RTL_FILES) $(KPD_ROOT)/constraints/kpd_func.sdc $(SYNTH_GATED_SCRIPT) $(GATED_CONFIG) \
		$(ECO_PLATFORM_STAMP)
	$(call gated_synthesis,$(RTL_FILES),$(GATED_SYNTH_DIR))
	rm -rf $(GATED_ORFS_RESULTS)
	mkdir -p $(GATED_ORFS_RESULTS)
	cp $(GATED_SYNTH_NETLIST) $(GATED_ORFS_RESULTS)/1_2_yosys.v
	cp $(KPD_ROOT)/constraints/kpd_func.sdc $(GATED_ORFS_RESULTS)/1_2_yosys.sdc

gated_floorplan: $(GATED_FLOORPLAN_DEF)

GATED_FLOORPLAN_HOOKS := $(FLOORPLAN_HOOKS) $(addprefix $(GATED_SOURCE_DIR)/,floorplan.tcl scan_replace.tcl)
GATED_PLACE_HOOKS := $(PLACE_HOOKS) $(addprefix $(GATED_SOURCE_DIR)/,spares.tcl plan_spares.py) $(ECO_SOURCE_DIR)/plan_spares.py

$(GATED_FLOORPLAN_DEF): $(GATED_SYNTH_NETLIST) $(GATED_FLOORPLAN_HOOKS) $(GATED_CONFIG) $(FLOW_SOURCE_DIR)/config.mk
	rm -f $(GATED_ORFS_RESULTS)/2_* $(GATED_ORFS_RESULTS)/3_*
	$(GATED_ORFS_MAKE) floorplan
	mkdir -p $(dir $@)
	env ODB_FILE=$(GATED_ORFS_RESULTS)/2_floorplan.odb DEF_FILE=$@ $(GATED_WRITE_DEF)

gated_place: $(GATED_PLACE_DEF)

$(GATED_PLACE_DEF): $(GATED_FLOORPLAN_DEF) $(GATED_PLACE_HOOKS) $(SPARES_CONFIG)
	rm -f $(GATED_ORFS_RESULTS)/3_*
	mkdir -p $(GATED_REPORTS)
	$(GATED_ORFS_MAKE) place
	mkdir -p $(GATED_PLACE_DIR)
	env ODB_FILE=$(GATED_ORFS_RESULTS)/3_place.odb DEF_FILE=$@ NETLIST_FILE=$(GATED_PLACE_DIR)/kpd.v $(GATED_WRITE_DEF)
	env RESULTS_DIR=$(GATED_ORFS_RESULTS) KPD_FLOW_DIR=$(FLOW_SOURCE_DIR) LIB_FILES="$(ECO_SLOW_LIBS)" \
		SDC_FILE=$(KPD_ROOT)/constraints/kpd_func.sdc PLATFORM_DIR=$(ECO_PLATFORM) \
		REPORT_DIR=$(GATED_PLACE_DIR) ODB_FILE=$(GATED_ORFS_RESULTS)/3_place.odb \
		$(OPENROAD_EXE) -no_init -threads $(GATED_THREADS) -exit $(FLOW_SOURCE_DIR)/report_place.tcl \
		> $(GATED_PLACE_DIR)/kpd.timing.log 2>&1 || (tail -20 $(GATED_PLACE_DIR)/kpd.timing.log; exit 1)
	grep -E '^(wns|tns|worst)' $(GATED_PLACE_DIR)/kpd.timing.txt

gated_cts: $(GATED_CTS_DEF)

$(GATED_CTS_DEF): $(GATED_PLACE_DEF) $(CTS_HOOKS) $(GATED_SOURCE_DIR)/cts_repair.tcl
	rm -f $(GATED_ORFS_RESULTS)/4_* $(GATED_ORFS_RESULTS)/5_* $(GATED_ORFS_RESULTS)/6_*
	$(GATED_ORFS_MAKE) cts
	mkdir -p $(GATED_CTS_DIR)
	env ODB_FILE=$(GATED_ORFS_RESULTS)/4_cts.odb DEF_FILE=$@ $(GATED_WRITE_DEF)
	$(GATED_CLOCK_REPORT) ODB_FILE=$(GATED_ORFS_RESULTS)/4_cts.odb PARASITICS=placement REPORT_DIR=$(GATED_CTS_DIR) \
		$(CLOCK_REPORT_TCL) > $(GATED_CTS_DIR)/kpd.timing.log 2>&1 || (tail -20 $(GATED_CTS_DIR)/kpd.timing.log; exit 1)
	cat $(GATED_CTS_DIR)/kpd.summary.txt

gated_global_route: $(GATED_GLOBAL_ROUTE_SUMMARY)

$(GATED_GLOBAL_ROUTE_SUMMARY): $(GATED_CTS_DEF) $(GLOBAL_ROUTE_HOOKS)
	rm -f $(GATED_ORFS_RESULTS)/5_* $(GATED_ORFS_RESULTS)/6_*
	$(GATED_ORFS_MAKE) NUM_CORES=$(GATED_ROUTE_THREADS) grt
	mkdir -p $(GATED_GLOBAL_ROUTE_DIR)
	cp $(GATED_ORFS_REPORTS)/congestion.rpt $(GATED_GLOBAL_ROUTE_DIR)/kpd.congestion.rpt
	cp $(GATED_ORFS_REPORTS)/5_kpd_global_route_paths.txt $(GATED_GLOBAL_ROUTE_DIR)/kpd.timing.txt
	grep -iE 'overflow' $(GATED_ORFS_LOGS)/5_1_grt.log | tail -8 > $(GATED_GLOBAL_ROUTE_DIR)/kpd.overflow.txt
	cp $(GATED_ORFS_REPORTS)/5_kpd_global_route.txt $@
	cat $(GATED_GLOBAL_ROUTE_DIR)/kpd.overflow.txt $@

# Decap goes in ahead of detailed routing (decap.tcl), fill after it
gated_route: $(GATED_DEF)

$(GATED_DEF): $(GATED_GLOBAL_ROUTE_SUMMARY) $(GATED_SOURCE_DIR)/decap.tcl
	rm -f $(GATED_ORFS_RESULTS)/5_2_* $(GATED_ORFS_RESULTS)/5_3_* $(GATED_ORFS_RESULTS)/5_route.* $(GATED_ORFS_RESULTS)/6_*
	$(GATED_ORFS_MAKE) NUM_CORES=$(GATED_ROUTE_THREADS) route
	$(GATED_ORFS_MAKE) NUM_CORES=$(GATED_ROUTE_THREADS) finish
	mkdir -p $(GATED_FINAL_DIR)
	env ODB_FILE=$(GATED_ORFS_RESULTS)/6_final.odb DEF_FILE=$@ NETLIST_FILE=$(GATED_NETLIST) $(GATED_WRITE_DEF)
	cp $(GATED_REPORTS)/spares.tsv $(GATED_SPARES_LIST)
	$(GATED_CLOCK_REPORT) ODB_FILE=$(GATED_ORFS_RESULTS)/6_final.odb PARASITICS=extracted REPORT_DIR=$(GATED_FINAL_DIR) \
		$(CLOCK_REPORT_TCL) > $(GATED_FINAL_DIR)/kpd.timing.log 2>&1 || (tail -20 $(GATED_FINAL_DIR)/kpd.timing.log; exit 1)
	cat $(GATED_FINAL_DIR)/kpd.summary.txt

gated_gds: $(GATED_GDS)

$(GATED_GDS): $(GATED_DEF)
	$(GATED_ORFS_MAKE) gds
	cp $(GATED_ORFS_RESULTS)/6_final.gds $@

# Spare flops on ungated leaves, each arriving within the range of the
# registers within 100 um. The check must fail on release 1.1, whose flops
# were hung on finished leaves, some of them behind a clock gate.
GATED_SPARE_CLOCK_RADIUS_UM := 100
GATED_SPARE_FLOPS = $(shell awk -F'\t' '$$2 ~ /sdfrbp/' $(GATED_SPARES_LIST) | wc -l)
spare_clock_report = env ODB_FILE=$(1) REPORT_FILE=$(2) SPARE_CLOCK_RADIUS_UM=$(GATED_SPARE_CLOCK_RADIUS_UM) \
	PLATFORM_DIR=$(ECO_PLATFORM) SDC_FILE=$(KPD_ROOT)/constraints/kpd_func.sdc SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" \
	$(OPENROAD_EXE) -no_init -threads $(GATED_THREADS) -exit $(GATED_SOURCE_DIR)/report_spare_clocks.tcl \
	> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }

.PHONY: check_gated_spare_clocks test_check_gated_spare_clocks

check_gated_spare_clocks: $(GATED_DEF)
	mkdir -p $(GATED_REPORTS)
	$(call spare_clock_report,$(GATED_ORFS_RESULTS)/6_final.odb,$(GATED_REPORTS)/spare_clocks.tsv)
	python3 $(KPD_ROOT)/scripts/check_spare_clocks.py $(GATED_REPORTS)/spare_clocks.tsv --flops $(GATED_SPARE_FLOPS)

test_check_gated_spare_clocks: $(SPARES_DEF)
	mkdir -p $(GATED_BUILD)/bad
	$(call spare_clock_report,$(SPARES_ORFS_RESULTS)/6_final.odb,$(GATED_BUILD)/bad/spare_clocks_1_1.tsv)
	python3 $(KPD_ROOT)/scripts/check_spare_clocks.py $(GATED_BUILD)/bad/spare_clocks_1_1.tsv \
		--flops $$(awk -F'\t' '$$2 ~ /sdfrbp/' $(SPARES_LIST) | wc -l) > $(GATED_BUILD)/bad/spare_clocks_1_1.log; \
		status=$$?; tail -3 $(GATED_BUILD)/bad/spare_clocks_1_1.log; \
		test $$status -eq 1 && grep -q "on a leaf shared\|above its leaf" $(GATED_BUILD)/bad/spare_clocks_1_1.log

# Hand-off set 2.0: the 2.0 database with the updated kit, as set 1.1, and
# its spare list
VIEWS_GATED_DIR ?= $(GATED_BUILD)/views
VIEWS_GATED_BAD_DIR ?= $(VIEWS_GATED_DIR)-bad
VIEWS_GATED_ODB = $(GATED_ORFS_RESULTS)/6_final.odb
VIEWS_GATED_GDS = $(GATED_GDS)
VIEWS_GATED_NETLIST = $(GATED_NETLIST)
VIEWS_GATED_TECH_LEF = $(VIEWS_ECO_TECH_LEF)
VIEWS_GATED_RCX_RULES = $(VIEWS_ECO_RCX_RULES)
VIEWS_GATED_LIBS_slow = $(ECO_SLOW_LIBS)
VIEWS_GATED_LIBS_fast = $(ECO_FAST_LIBS)
VIEWS_GATED_LIBS_typ = $(ECO_TYP_LIBS)

VIEWS_FILES_SHARED := $(VIEWS_FILES)
VIEWS_FILES += kpd_spares.tsv
$(eval $(call views_set,views_gated,VIEWS_GATED))
VIEWS_FILES := $(VIEWS_FILES_SHARED)

$(VIEWS_GATED_DIR)/kpd_spares.tsv: $(VIEWS_GATED_DIR)/run/inputs.ok $(GATED_SPARES_LIST)
	$(call views_record,VIEWS_GATED,kpd_spares.tsv,cp $(GATED_SPARES_LIST) $@)
	sh $(VIEWS_GATED_DIR)/run/cmd/kpd_spares.tsv.cmd
	test -s $@

.PHONY: test_check_views_gated

# The check must fail on a set whose fast model is the slow one
test_check_views_gated:
	rm -rf $(VIEWS_GATED_BAD_DIR)
	$(call views_bad_copy,$(VIEWS_GATED_DIR),$(VIEWS_GATED_BAD_DIR)/corners)
	rm $(VIEWS_GATED_BAD_DIR)/corners/kpd_fast.lib
	cp $(VIEWS_GATED_DIR)/kpd_slow.lib $(VIEWS_GATED_BAD_DIR)/corners/kpd_fast.lib
	$(call views_check_fails,VIEWS_GATED,$(VIEWS_GATED_BAD_DIR)/corners,corners)

# The macros stand where 1.1 has them, in the same orientation. The check
# must fail on a copy with one macro moved by a row.
GATED_MACRO_CHECK = python3 $(ECO_SOURCE_DIR)/check_macros.py --start $(SPARES_DEF)

.PHONY: check_gated_macros test_check_gated_macros

check_gated_macros: $(GATED_DEF)
	$(GATED_MACRO_CHECK) --final $(GATED_DEF)

test_check_gated_macros: $(GATED_DEF)
	mkdir -p $(GATED_BUILD)/bad
	awk '!moved && / RM_IHPSG13_[^ ]* \+ FIXED \( / { $$(NF - 3) += 3780; moved = 1 } { print }' \
		$(GATED_DEF) > $(GATED_BUILD)/bad/kpd_macro.def
	$(GATED_MACRO_CHECK) --final $(GATED_BUILD)/bad/kpd_macro.def > $(GATED_BUILD)/bad/macro.log; \
		status=$$?; cat $(GATED_BUILD)/bad/macro.log; \
		test $$status -eq 1 && grep -q '^FAIL  1 fixed instances differ' $(GATED_BUILD)/bad/macro.log

# Power by group, register class and unit, and the duty of each clock gate,
# from a sign-off run's power check and the layout's netlist. The report
# must stop on an activity table cut short.
POWER_RUN ?= build/signoff/kpd_gated
POWER_NETLIST ?= $(POWER_RUN)/layout/final.v

.PHONY: power_groups test_power_groups

power_groups:
	cd $(KPD_ROOT) && python3 scripts/power_groups.py --run $(POWER_RUN) --netlist $(POWER_NETLIST) \
		--gates $(POWER_RUN).gates.tsv > $(POWER_RUN).groups.md; \
		status=$$?; cat $(POWER_RUN).groups.md; exit $$status

test_power_groups:
	rm -rf $(GATED_BUILD)/bad/power && mkdir -p $(GATED_BUILD)/bad/power/activity
	ln -s $(abspath $(KPD_ROOT)/$(POWER_RUN))/power $(GATED_BUILD)/bad/power/power
	head -n 1000 $(KPD_ROOT)/$(POWER_RUN)/activity/activity.tcl > $(GATED_BUILD)/bad/power/activity/activity.tcl
	python3 $(KPD_ROOT)/scripts/power_groups.py --run $(GATED_BUILD)/bad/power --netlist $(KPD_ROOT)/$(POWER_NETLIST) \
		> $(GATED_BUILD)/bad/power/groups.log 2>&1; \
		status=$$?; tail -1 $(GATED_BUILD)/bad/power/groups.log; test $$status -eq 2

# The chip-level routing trial (flow/route_trial.mk) on the 2.0 abstract, and
# its bad input, the same abstract with one pin moved inwards
.PHONY: gated_route_trial test_gated_route_trial

gated_route_trial:
	$(MAKE) --no-print-directory route_trial ROUTE_TRIAL_LEF=$(VIEWS_GATED_DIR)/kpd.lef \
		ROUTE_TRIAL_DIR=$(GATED_BUILD)/route_trial

test_gated_route_trial:
	$(MAKE) --no-print-directory test_route_trial ROUTE_TRIAL_LEF=$(VIEWS_GATED_DIR)/kpd.lef \
		ROUTE_TRIAL_DIR=$(GATED_BUILD)/route_trial

# The floorplan hook joins the tied-low test pin of each inferred gate to
# scan_en, and stops on a gate whose test pin is still tied (FLW-915) or open
# (FLW-914). It runs on three small netlists: one that it must mend and two on
# which it must stop.
.PHONY: test_gated_gate_pins

test_gated_gate_pins:
	rm -rf $(GATED_BUILD)/bad/gate_pins
	$(KPD_ROOT)/tests/gate_pins/run.sh $(GATED_BUILD)/bad/gate_pins $(GATED_SOURCE_DIR)/scan_replace.tcl \
		$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(OPENROAD_EXE)

# Checks of the 2.0 layout by the project's own scripts: banned cells, hold
# buffers, the spares and decap against 1.1's settings, scan shift with the
# spare flops left out, and equivalence with the RTL through the gates
.PHONY: check_gated_cells check_gated_hold_share check_gated_spares gated_scan gated_equiv

check_gated_cells: $(GATED_DEF)
	$(ECO_CELL_CHECK) --netlist $(GATED_NETLIST)

check_gated_hold_share: $(GATED_DEF)
	python3 $(KPD_ROOT)/scripts/hold_share.py --def $(GATED_DEF) --lef $(LAYOUT_LEFS)

check_gated_spares: $(GATED_DEF)
	python3 $(ECO_SOURCE_DIR)/check_spares.py --config $(SPARES_CONFIG) --update $(ECO_UPDATE) \
		--def $(GATED_DEF) --netlist $(GATED_NETLIST) --lef $(LAYOUT_LEFS) --clusters $(GATED_REPORTS)/clusters.tsv

gated_scan: $(GATED_DEF)
	mkdir -p $(GATED_BUILD)/scan
	python3 $(ECO_SOURCE_DIR)/without_spare_flops.py $(GATED_NETLIST) $(GATED_BUILD)/scan/kpd_chains.v
	$(KPD_ROOT)/tools/scan_shift.sh --netlist $(GATED_BUILD)/scan/kpd_chains.v --build $(GATED_BUILD)/scan

# Equivalence in two steps: the synthesis netlist against the RTL, with the
# stages of synthesis as hints, then the layout netlist against the
# synthesis netlist. The layout netlist straight against the RTL left 247
# points open after 30 minutes (runs/r14).
gated_equiv: $(GATED_DEF)
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv EQUIV_NETLIST=$(GATED_SYNTH_NETLIST) \
		EQUIV_DIR=$(shell realpath -m $(GATED_BUILD))/equiv-synth EQUIV_HINTS=$(GATED_SYNTH_DIR)/stages
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv_netlists EQUIV_GOLDEN=$(GATED_SYNTH_NETLIST) \
		EQUIV_NETLIST=$(GATED_NETLIST) EQUIV_DIR=$(shell realpath -m $(GATED_BUILD))/equiv-layout

# Sign-off of 2.0 against 1.1's abstract, and its layout checks for CI
GATED_LAYOUT = $(patsubst $(KPD_ROOT)/%,%,$(abspath $(GATED_BUILD)))
GATED_SIGNOFF_VARS = -D gated=$(GATED_LAYOUT) -D spares=$(SPARES_LAYOUT) -D eco=$(ECO_LAYOUT)
GATED_SIGNOFF_OUT ?= build/signoff/kpd_gated
GATED_LAYOUT_CHECKS ?= frozen,placement,macros,grid,routing,slack,sdc,constrained,exceptions,crossings,structure
GATED_LAYOUT_OUT ?= build/signoff/kpd_gated-layout

.PHONY: gated_signoff_run gated_layout

gated_signoff_run:
	mkdir -p $(dir $(KPD_ROOT)/$(GATED_SIGNOFF_OUT))
	cd $(KPD_ROOT) && signoff run signoff/kpd_gated.toml $(GATED_SIGNOFF_VARS) \
		-j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) --out $(GATED_SIGNOFF_OUT) > $(GATED_SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -n 45 $(GATED_SIGNOFF_OUT).log; exit $$status

gated_layout:
	cd $(KPD_ROOT) && signoff run signoff/kpd_gated.toml $(GATED_SIGNOFF_VARS) \
		-j $(SIGNOFF_THREADS) --only $(GATED_LAYOUT_CHECKS) --out $(GATED_LAYOUT_OUT)

# The layout step of the proof must fail on a netlist with one NAND2 of the
# logic made a NOR2. The checker names the registers whose inputs differ, and
# calls the verdict inconclusive, since it pairs them by behaviour.
.PHONY: test_gated_equiv

test_gated_equiv: $(GATED_DEF)
	mkdir -p $(GATED_BUILD)/bad
	awk '!done && /^ *sg13g2_nand2_1 / && !/spare_c/ { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
		$(GATED_NETLIST) > $(GATED_BUILD)/bad/kpd_equiv.v
	! cmp -s $(GATED_NETLIST) $(GATED_BUILD)/bad/kpd_equiv.v
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv_netlists EQUIV_GOLDEN=$(GATED_SYNTH_NETLIST) \
		EQUIV_NETLIST=$(abspath $(GATED_BUILD))/bad/kpd_equiv.v EQUIV_DIR=$(shell realpath -m $(GATED_BUILD))/equiv-bad \
		> $(GATED_BUILD)/bad/equiv.log 2>&1; \
		status=$$?; tail -3 $(GATED_BUILD)/bad/equiv.log; \
		test $$status -ne 0 && ! grep -q 'Verdict: EQUIVALENT' $(GATED_BUILD)/bad/equiv.log \
		&& grep -q 'differs' $(GATED_BUILD)/bad/equiv.log

# Floorplan picture of 2.0 (doc/images/kpd_floorplan_2_0.png), drawn by the
# picture script of 1.1 from the 2.0 layout
.PHONY: gated_floorplan_picture

gated_floorplan_picture:
	$(MAKE) -C $(KPD_ROOT) --no-print-directory floorplan_picture FLOORPLAN_PICTURE_DEF=$(GATED_DEF) \
		FLOORPLAN_PICTURE_NETLIST=$(GATED_NETLIST) FLOORPLAN_PICTURE_PNG=$(KPD_ROOT)/doc/images/kpd_floorplan_2_0.png \
		FLOORPLAN_PICTURE_TITLE="kpd floorplan, release 2.0 with clock gates"
