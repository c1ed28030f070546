# Release 1.1: spare clusters and decap on the ECO database, its GDS and views

SPARES_BUILD ?= $(KPD_ROOT)/build/spares
SPARES_THREADS ?= $(FLOW_THREADS)
SPARES_CONFIG := $(ECO_SOURCE_DIR)/spares.toml
spares_setting = $(shell python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); print($(1))' $(SPARES_CONFIG))
SPARES_MIX := $(call spares_setting," ".join(f"{cell} {count}" for cell, count in config["mix"].items()))
SPARES_TIE_CELL := $(call spares_setting,config["tie_cell"])
SPARES_CLOCK_LEAF := $(call spares_setting,config["clock_leaf"])
SPARES_CLOCK_HOLD_NS := $(call spares_setting,config["clock_hold_margin_ns"])
SPARES_CLOCK_SETUP_NS := $(call spares_setting,config["clock_setup_margin_ns"])
SPARES_CLOCK_REACH_UM := $(call spares_setting,config["clock_reach_um"])
SPARES_TIE_FANOUT := $(call spares_setting,config["tie_fanout"])
SPARES_DECAP_CELLS := $(call spares_setting," ".join(config["decap"]["cells"]))
SPARES_DECAP_CAPACITANCE := $(call spares_setting," ".join(f"{cell} {value / 1000:.5f}" for cell, value in config["decap"]["capacitance_ff"].items()))
SPARES_DECAP_TARGET_PF := $(call spares_setting,config["decap"]["target_pf"])
SPARES_FILL_CELLS := $(call spares_setting," ".join(config["fill"]["cells"]))

# The released ECO database is read, never written
SPARES_START_ODB := $(ECO_ORFS_RESULTS)/6_final.odb
SPARES_START_SDC := $(ECO_ORFS_RESULTS)/6_final.sdc
SPARES_START_DEF := $(ECO_DEF)

SPARES_ORFS_WORK := $(SPARES_BUILD)/orfs
SPARES_ORFS_RESULTS := $(SPARES_ORFS_WORK)/results/ihp-sg13g2/kpd/spares
SPARES_REPORTS := $(SPARES_BUILD)/reports
SPARES_FINAL_DIR := $(SPARES_BUILD)/results/final
SPARES_PLAN := $(SPARES_REPORTS)/plan.tsv
SPARES_DEF := $(SPARES_FINAL_DIR)/kpd.def
SPARES_NETLIST := $(SPARES_FINAL_DIR)/kpd.v
SPARES_GDS := $(SPARES_FINAL_DIR)/kpd.gds
SPARES_LIST := $(SPARES_FINAL_DIR)/kpd_spares.tsv
SPARES_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE_DIR)/config.mk WORK_HOME=$(SPARES_ORFS_WORK) FLOW_VARIANT=spares \
	PLATFORM_DIR=$(ECO_PLATFORM) NUM_CORES=$(SPARES_THREADS)

SPARES_PLANNER = python3 $(ECO_SOURCE_DIR)/plan_spares.py --config $(SPARES_CONFIG) --lef $(LAYOUT_LEFS)

SPARES_TCL = env SPARES_START_ODB=$(SPARES_START_ODB) SPARES_START_SDC=$(SPARES_START_SDC) \
	SPARES_RESULTS=$(SPARES_ORFS_RESULTS) SPARES_REPORTS=$(SPARES_REPORTS) SPARES_PLAN=$(SPARES_PLAN) \
	SPARES_MIX="$(SPARES_MIX)" SPARES_TIE_CELL=$(SPARES_TIE_CELL) SPARES_TIE_FANOUT=$(SPARES_TIE_FANOUT) \
	SPARES_DECAP_CELLS="$(SPARES_DECAP_CELLS)" SPARES_DECAP_CAPACITANCE="$(SPARES_DECAP_CAPACITANCE)" \
	SPARES_DECAP_TARGET_PF=$(SPARES_DECAP_TARGET_PF) SPARES_POWER_NET=VDD SPARES_CLOCK_LEAF="$(SPARES_CLOCK_LEAF)" \
	SPARES_CLOCK_HOLD_NS=$(SPARES_CLOCK_HOLD_NS) SPARES_CLOCK_SETUP_NS=$(SPARES_CLOCK_SETUP_NS) SPARES_CLOCK_REACH_UM=$(SPARES_CLOCK_REACH_UM) SPARES_FILL_CELLS="$(SPARES_FILL_CELLS)" \
	SPARES_RC_SCALES="slow $(VIEW_RC_SCALE_slow) fast $(VIEW_RC_SCALE_fast)" \
	PLATFORM_DIR=$(ECO_PLATFORM) KPD_FLOW_DIR=$(FLOW_SOURCE_DIR) \
	SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" \
	DONT_USE_CELLS="$(KIT_DONT_USE) $(ECO_BANNED)" \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	$(OPENROAD_EXE) -no_init -threads $(SPARES_THREADS) -exit $(ECO_SOURCE_DIR)/spares.tcl

.PHONY: spares spares_gds decap_capacitance

# Capacitance of each decap cell, from the kit's netlist and models
decap_capacitance:
	python3 $(ECO_SOURCE_DIR)/decap_capacitance.py --cdl $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
		--models $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/models $(SPARES_DECAP_CELLS)

spares: $(SPARES_DEF)

$(SPARES_DEF): $(ECO_DEF) $(ECO_PLATFORM_STAMP) $(ECO_SOURCE_DIR)/spares.tcl $(ECO_SOURCE_DIR)/extracted_timing.tcl $(ECO_SOURCE_DIR)/plan_spares.py $(SPARES_CONFIG)
	rm -rf $(SPARES_ORFS_RESULTS) $(SPARES_REPORTS) $(SPARES_FINAL_DIR)
	mkdir -p $(SPARES_REPORTS) $(SPARES_FINAL_DIR)
	$(SPARES_PLANNER) --def $(SPARES_START_DEF) --out $(SPARES_PLAN)
	$(SPARES_TCL) > $(SPARES_REPORTS)/spares.log 2>&1 || (tail -20 $(SPARES_REPORTS)/spares.log; exit 1)
	! grep -n '^\[ERROR' $(SPARES_REPORTS)/spares.log
	cp $(SPARES_ORFS_RESULTS)/6_final.v $(SPARES_NETLIST)
	cp $(SPARES_REPORTS)/spares.tsv $(SPARES_LIST)
	cp $(SPARES_ORFS_RESULTS)/6_final.def $@
	cat $(SPARES_REPORTS)/spares.figures.txt

# GDS by the flow's KLayout step on the updated platform
spares_gds: $(SPARES_GDS)

$(SPARES_GDS): $(SPARES_DEF)
	mkdir -p $(SPARES_ORFS_WORK)/logs/ihp-sg13g2/kpd/spares $(SPARES_ORFS_WORK)/reports/ihp-sg13g2/kpd/spares
	$(SPARES_ORFS_MAKE) do-gds
	cp $(SPARES_ORFS_RESULTS)/6_final.gds $@

# Metal-only change on a copy of the 1.1 database, from a change list
FIX_CHANGES ?= $(ECO_SOURCE_DIR)/trial_fix.txt
FIX_BUILD ?= $(SPARES_BUILD)/trial
FIX_ORFS_WORK := $(FIX_BUILD)/orfs
FIX_ORFS_RESULTS := $(FIX_ORFS_WORK)/results/ihp-sg13g2/kpd/trial
FIX_REPORTS := $(FIX_BUILD)/reports
FIX_FINAL_DIR := $(FIX_BUILD)/results/final
FIX_DEF := $(FIX_FINAL_DIR)/kpd.def
FIX_GDS := $(FIX_FINAL_DIR)/kpd.gds

FIX_TCL = env FIX_START_ODB=$(SPARES_ORFS_RESULTS)/6_final.odb FIX_START_SDC=$(SPARES_ORFS_RESULTS)/6_final.sdc \
	FIX_RESULTS=$(FIX_ORFS_RESULTS) FIX_REPORTS=$(FIX_REPORTS) FIX_CHANGES=$(FIX_CHANGES) \
	FIX_INVERTER=sg13g2_inv_2 FIX_FLOP=sg13g2_sdfrbp_1 FIX_CLOCK_PIN=CLK FIX_RESET_PIN=RESET_B FIX_MAX_FANOUT=8 \
	FIX_MIN_SETUP_NS=2.0 FIX_MIN_HOLD_NS=0.3 \
	FIX_RC_SCALES="slow $(VIEW_RC_SCALE_slow) fast $(VIEW_RC_SCALE_fast)" \
	PLATFORM_DIR=$(ECO_PLATFORM) KPD_FLOW_DIR=$(FLOW_SOURCE_DIR) \
	SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	$(OPENROAD_EXE) -no_init -threads $(SPARES_THREADS) -exit $(ECO_SOURCE_DIR)/metal_fix.tcl
FIX_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE_DIR)/config.mk WORK_HOME=$(FIX_ORFS_WORK) FLOW_VARIANT=trial \
	PLATFORM_DIR=$(ECO_PLATFORM) NUM_CORES=$(SPARES_THREADS)

.PHONY: metal_fix

metal_fix: $(FIX_GDS)

$(FIX_DEF): $(SPARES_DEF) $(ECO_SOURCE_DIR)/metal_fix.tcl $(ECO_SOURCE_DIR)/extracted_timing.tcl $(FIX_CHANGES)
	rm -rf $(FIX_ORFS_RESULTS) $(FIX_REPORTS) $(FIX_FINAL_DIR)
	mkdir -p $(FIX_REPORTS) $(FIX_FINAL_DIR)
	$(FIX_TCL) > $(FIX_REPORTS)/fix.log 2>&1 || (tail -20 $(FIX_REPORTS)/fix.log; exit 1)
	! grep -n '^\[ERROR' $(FIX_REPORTS)/fix.log
	cp $(FIX_ORFS_RESULTS)/6_final.v $(FIX_FINAL_DIR)/kpd.v
	cp $(FIX_ORFS_RESULTS)/6_final.def $@
	cat $(FIX_REPORTS)/fix.figures.txt $(FIX_REPORTS)/fix.changes.tsv

$(FIX_GDS): $(FIX_DEF)
	mkdir -p $(FIX_ORFS_WORK)/logs/ihp-sg13g2/kpd/trial $(FIX_ORFS_WORK)/reports/ihp-sg13g2/kpd/trial
	$(FIX_ORFS_MAKE) do-gds
	cp $(FIX_ORFS_RESULTS)/6_final.gds $@

# Hand-off set 1.1: the 1.1 database with the updated kit, as the ECO set,
# and the spare list. Its check holds the total wire capacitance of each
# corner against the ECO set's. The spares' tie and clock wires and the
# decap's Metal1 under existing wires add about 0.9%, so a SPEF without
# them (ratio 1) must fail.
VIEWS_SPARES_DIR ?= $(SPARES_BUILD)/views
VIEWS_SPARES_BAD_DIR ?= $(VIEWS_SPARES_DIR)-bad
VIEWS_SPARES_ODB = $(SPARES_ORFS_RESULTS)/6_final.odb
VIEWS_SPARES_GDS = $(SPARES_GDS)
VIEWS_SPARES_NETLIST = $(SPARES_NETLIST)
VIEWS_SPARES_TECH_LEF = $(VIEWS_ECO_TECH_LEF)
VIEWS_SPARES_RCX_RULES = $(VIEWS_ECO_RCX_RULES)
VIEWS_SPARES_LIBS_slow = $(ECO_SLOW_LIBS)
VIEWS_SPARES_LIBS_fast = $(ECO_FAST_LIBS)
VIEWS_SPARES_LIBS_typ = $(ECO_TYP_LIBS)
VIEWS_SPARES_CAPACITANCE_RATIO := 1.003 1.020
VIEWS_SPARES_CHECK_ENV = FROZEN_VIEWS_DIR=$(VIEWS_ECO_DIR) CAPACITANCE_RATIO="$(VIEWS_SPARES_CAPACITANCE_RATIO)"

VIEWS_FILES_SHARED := $(VIEWS_FILES)
VIEWS_FILES += kpd_spares.tsv
$(eval $(call views_set,views_spares,VIEWS_SPARES))
VIEWS_FILES := $(VIEWS_FILES_SHARED)

$(VIEWS_SPARES_DIR)/kpd_spares.tsv: $(VIEWS_SPARES_DIR)/run/inputs.ok $(SPARES_LIST)
	$(call views_record,VIEWS_SPARES,kpd_spares.tsv,cp $(SPARES_LIST) $@)
	sh $(VIEWS_SPARES_DIR)/run/cmd/kpd_spares.tsv.cmd
	test -s $@

.PHONY: test_check_views_spares

# The check must fail on the ECO set's slow SPEF in place of the 1.1 set's,
# which lacks the spares' wires
test_check_views_spares:
	rm -rf $(VIEWS_SPARES_BAD_DIR)
	$(call views_bad_copy,$(VIEWS_SPARES_DIR),$(VIEWS_SPARES_BAD_DIR)/eco)
	rm $(VIEWS_SPARES_BAD_DIR)/eco/kpd_slow.spef
	cp $(VIEWS_ECO_DIR)/kpd_slow.spef $(VIEWS_SPARES_BAD_DIR)/eco/kpd_slow.spef
	$(call views_check_fails,VIEWS_SPARES,$(VIEWS_SPARES_BAD_DIR)/eco,capacitance)

# Wiring of the metal-only change against the 1.1 layout: nets rerouted and
# the layers of the difference
.PHONY: metal_fix_compare metal_fix_signoff spares_signoff_run spares_layout

metal_fix_compare: $(FIX_DEF)
	python3 $(ECO_SOURCE_DIR)/compare_routing.py --before $(SPARES_DEF) --after $(FIX_DEF) > $(FIX_REPORTS)/routing_changes.txt
	head -2 $(FIX_REPORTS)/routing_changes.txt

# Sign-off of 1.1 against the ECO's layout, and of the metal-only change
# against 1.1
SPARES_LAYOUT = $(patsubst $(KPD_ROOT)/%,%,$(abspath $(SPARES_BUILD)))
SPARES_SIGNOFF_VARS = -D spares=$(SPARES_LAYOUT) -D eco=$(ECO_LAYOUT) -D layout=$(ECO_FROZEN_LAYOUT)
SPARES_SIGNOFF_OUT ?= build/signoff/kpd_spares
SPARES_LAYOUT_CHECKS ?= frozen,placement,macros,grid,routing,slack,sdc,constrained,exceptions,crossings,structure
SPARES_LAYOUT_OUT ?= build/signoff/kpd_spares-layout
FIX_CHECKS := frozen,routing,antenna,slack,equiv
FIX_SIGNOFF_OUT ?= build/signoff/kpd_spares_trial

spares_signoff_run:
	mkdir -p $(dir $(KPD_ROOT)/$(SPARES_SIGNOFF_OUT))
	cd $(KPD_ROOT) && signoff run signoff/kpd_spares.toml $(SPARES_SIGNOFF_VARS) \
		-j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) --out $(SPARES_SIGNOFF_OUT) > $(SPARES_SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -n 45 $(SPARES_SIGNOFF_OUT).log; exit $$status

spares_layout:
	cd $(KPD_ROOT) && signoff run signoff/kpd_spares.toml $(SPARES_SIGNOFF_VARS) \
		-j $(SIGNOFF_THREADS) --only $(SPARES_LAYOUT_CHECKS) --out $(SPARES_LAYOUT_OUT)

metal_fix_signoff:
	cd $(KPD_ROOT) && signoff run signoff/kpd_spares_trial.toml $(SPARES_SIGNOFF_VARS) \
		-D trial=$(patsubst $(KPD_ROOT)/%,%,$(abspath $(FIX_BUILD))) \
		-j $(SIGNOFF_THREADS) --only $(FIX_CHECKS) --out $(FIX_SIGNOFF_OUT)

# Scan shift through every chain of the 1.1 netlist, with the spare flops,
# which stay off the chains, left out of the count
.PHONY: spares_scan

spares_scan: $(SPARES_DEF)
	mkdir -p $(SPARES_BUILD)/scan
	python3 $(ECO_SOURCE_DIR)/without_spare_flops.py $(SPARES_NETLIST) $(SPARES_BUILD)/scan/kpd_chains.v
	$(KPD_ROOT)/tools/scan_shift.sh --netlist $(SPARES_BUILD)/scan/kpd_chains.v --build $(SPARES_BUILD)/scan
