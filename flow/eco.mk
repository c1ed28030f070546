# ECO of the late kit update on the frozen kpd database: the updated
# platform, the ECO, its GDS, and their checks

ECO_SOURCE_DIR := $(KPD_ROOT)/eco
ECO_BUILD ?= $(KPD_ROOT)/build/eco
ECO_THREADS ?= $(FLOW_THREADS)
ECO_UPDATE := $(ECO_SOURCE_DIR)/kit_update.toml
eco_update = $(shell python3 -c 'import sys, tomllib; print(" ".join($(1)))' $(ECO_UPDATE))
ECO_BANNED := $(call eco_update,tomllib.load(open(sys.argv[1], "rb"))["banned"])
ECO_LARGER := $(call eco_update,sum(tomllib.load(open(sys.argv[1], "rb"))["larger"].items(), ()))

# Updated platform: a run-time copy of the kit's, never the kit itself
ECO_PLATFORM := $(ECO_BUILD)/platform
ECO_PLATFORM_STAMP := $(ECO_PLATFORM)/config.mk
ECO_KIT_UPDATE = python3 $(ECO_SOURCE_DIR)/kit_update.py --kit $(KIT_PLATFORM_DIR) --update $(ECO_UPDATE)
ECO_KIT_CHECK = python3 $(ECO_SOURCE_DIR)/check_kit_update.py --kit $(KIT_PLATFORM_DIR) --update $(ECO_UPDATE)

# The frozen database, as the layout flow leaves it
ECO_START_ODB ?= $(ORFS_RESULTS)/6_final.odb
ECO_START_SDC ?= $(ORFS_RESULTS)/6_final.sdc
ECO_START_DEF ?= $(FINAL_DEF)
ECO_START_NETLIST ?= $(FINAL_NETLIST)

# ECO results sit in an ORFS variant of their own, so that the flow's GDS
# step streams them with the updated platform.
ECO_ORFS_WORK := $(ECO_BUILD)/orfs
ECO_ORFS_RESULTS := $(ECO_ORFS_WORK)/results/ihp-sg13g2/kpd/eco
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_FINAL_DIR := $(ECO_BUILD)/results/final
ECO_DEF := $(ECO_FINAL_DIR)/kpd.def
ECO_NETLIST := $(ECO_FINAL_DIR)/kpd.v
ECO_GDS := $(ECO_FINAL_DIR)/kpd.gds
ECO_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_SOURCE_DIR)/config.mk WORK_HOME=$(ECO_ORFS_WORK) FLOW_VARIANT=eco \
	PLATFORM_DIR=$(ECO_PLATFORM) NUM_CORES=$(ECO_THREADS)

# SRAM Liberty of the ECO: the PDK's own copy of each view. The platform's
# copy of RM_IHPSG13_1P_512x64 writes its output pins' max_capacitance in
# farads ("6.4e-14") under a picofarad unit, so the flow's timing reads a
# limit of 6.4e-14 pF and counts its 128 read-data pins as violations; the
# PDK's copy is the same view with 0.064 pF.
ECO_MACRO_LIBS = $(foreach macro,$(KPD_MACROS),$(KIT_SRAM_DIR)/lib/$(macro)$(1))
ECO_SLOW_LIBS = $(KIT_CELL_SLOW_LIB) $(call ECO_MACRO_LIBS,_slow_1p08V_125C.lib)
ECO_FAST_LIBS = $(KIT_CELL_FAST_LIB) $(call ECO_MACRO_LIBS,_fast_1p32V_m55C.lib)
ECO_TYP_LIBS = $(KIT_CELL_TYP_LIB) $(call ECO_MACRO_LIBS,_typ_1p20V_25C.lib)

flow_setting = $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_SOURCE_DIR)/config.mk)

# Repair aims past zero at the slow corner, because it times global routes
# and the sign-off times extracted wires with the spread of the corner.
ECO_SETUP_MARGIN ?= 0.1
ECO_HOLD_MARGIN ?= $(call flow_setting,HOLD_SLACK_MARGIN)

ECO_TCL = env ECO_START_ODB=$(ECO_START_ODB) ECO_START_SDC=$(ECO_START_SDC) \
	ECO_RESULTS=$(ECO_ORFS_RESULTS) ECO_REPORTS=$(ECO_REPORTS) ECO_BANNED="$(ECO_BANNED)" ECO_LARGER="$(ECO_LARGER)" \
	ECO_RC_SCALES="slow $(VIEW_RC_SCALE_slow) fast $(VIEW_RC_SCALE_fast)" \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SETUP_REPAIR_ARGS="$(ECO_SETUP_REPAIR_ARGS)" ECO_HOLD_REPAIR_ARGS="$(ECO_HOLD_REPAIR_ARGS)" \
	PLATFORM_DIR=$(ECO_PLATFORM) KIT_PLATFORM_DIR=$(KIT_PLATFORM_DIR) KPD_FLOW_DIR=$(FLOW_SOURCE_DIR) \
	SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" \
	DONT_USE_CELLS="$(KIT_DONT_USE) $(ECO_BANNED)" FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	$(OPENROAD_EXE) -no_init -threads $(ECO_THREADS) -exit $(ECO_SOURCE_DIR)/eco.tcl

ECO_CELL_CHECK = python3 $(ECO_SOURCE_DIR)/check_banned.py --update $(ECO_UPDATE)

.PHONY: eco_platform eco eco_gds check_eco_kit test_check_eco_kit check_eco_cells test_check_eco_cells \
	check_eco_macros test_check_eco_macros eco_signoff_run

eco_platform: $(ECO_PLATFORM_STAMP)

$(ECO_PLATFORM_STAMP): $(ECO_UPDATE) $(ECO_SOURCE_DIR)/kit_update.py
	$(ECO_KIT_UPDATE) --out $(ECO_PLATFORM)

eco: $(ECO_DEF)

$(ECO_DEF): $(ECO_START_DEF) $(ECO_PLATFORM_STAMP) $(ECO_SOURCE_DIR)/eco.tcl $(ECO_UPDATE)
	rm -rf $(ECO_ORFS_RESULTS) $(ECO_REPORTS) $(ECO_FINAL_DIR)
	mkdir -p $(ECO_REPORTS) $(ECO_FINAL_DIR)
	$(ECO_TCL) > $(ECO_REPORTS)/eco.log 2>&1 || (tail -20 $(ECO_REPORTS)/eco.log; exit 1)
	! grep -n '^\[ERROR' $(ECO_REPORTS)/eco.log
	cp $(ECO_ORFS_RESULTS)/6_final.v $(ECO_NETLIST)
	cp $(ECO_ORFS_RESULTS)/6_final.def $@
	cat $(ECO_REPORTS)/eco.figures.txt

# GDS of the ECO database, by the flow's KLayout step on the updated platform
eco_gds: $(ECO_GDS)

$(ECO_GDS): $(ECO_DEF)
	mkdir -p $(ECO_ORFS_WORK)/logs/ihp-sg13g2/kpd/eco $(ECO_ORFS_WORK)/reports/ihp-sg13g2/kpd/eco
	$(ECO_ORFS_MAKE) do-gds
	cp $(ECO_ORFS_RESULTS)/6_final.gds $@

# The copy must differ from the kit by the update alone
check_eco_kit: $(ECO_PLATFORM_STAMP)
	$(ECO_KIT_CHECK) --copy $(ECO_PLATFORM)

# The check must fail on a copy with one capacitance scaled by 1.10 in place
# of 1.12, and on one that leaves a banned cell free. The update must stop on
# a layer that the kit lacks and on a missing kit file.
test_check_eco_kit: $(ECO_PLATFORM_STAMP)
	rm -rf $(ECO_BUILD)/bad
	mkdir -p $(ECO_BUILD)/bad
	cp -a $(ECO_PLATFORM) $(ECO_BUILD)/bad/edge
	python3 -c 'import re, sys; path = sys.argv[1]; kit = open(sys.argv[2]).read(); \
		old = re.search(r"LAYER Metal3\b.*?EDGECAPACITANCE\s+(\S+)", kit, re.S)[1]; \
		text = open(path).read(); \
		new = re.sub(r"(LAYER Metal3\b.*?EDGECAPACITANCE\s+)\S+", lambda m: m[1] + format(float(old) * 1.10, ".10g"), text, count=1, flags=re.S); \
		open(path, "w").write(new)' $(ECO_BUILD)/bad/edge/lef/sg13g2_tech.lef $(KIT_PLATFORM_DIR)/lef/sg13g2_tech.lef
	$(ECO_KIT_CHECK) --copy $(ECO_BUILD)/bad/edge > $(ECO_BUILD)/bad/edge.log; \
		status=$$?; tail -1 $(ECO_BUILD)/bad/edge.log; \
		test $$status -eq 1 && grep -q '^FAIL .*tech LEF' $(ECO_BUILD)/bad/edge.log
	cp -a $(ECO_PLATFORM) $(ECO_BUILD)/bad/cells
	sed -i 's/ sg13g2_inv_1 / /' $(ECO_BUILD)/bad/cells/config.mk
	$(ECO_KIT_CHECK) --copy $(ECO_BUILD)/bad/cells > $(ECO_BUILD)/bad/cells.log; \
		status=$$?; tail -1 $(ECO_BUILD)/bad/cells.log; \
		test $$status -eq 1 && grep -q '^FAIL .*DONT_USE_CELLS' $(ECO_BUILD)/bad/cells.log
	cp $(ECO_UPDATE) $(ECO_BUILD)/bad/layer.toml
	echo 'TopMetal3 = 1.08' >> $(ECO_BUILD)/bad/layer.toml
	python3 $(ECO_SOURCE_DIR)/kit_update.py --kit $(KIT_PLATFORM_DIR) --update $(ECO_BUILD)/bad/layer.toml \
		--out $(ECO_BUILD)/bad/layer 2> $(ECO_BUILD)/bad/layer.log; \
		status=$$?; cat $(ECO_BUILD)/bad/layer.log; \
		test $$status -eq 1 && grep -q 'no routing layer TopMetal3' $(ECO_BUILD)/bad/layer.log
	mkdir -p $(ECO_BUILD)/bad/kit
	cp -a $(KIT_PLATFORM_DIR)/. $(ECO_BUILD)/bad/kit/
	rm $(ECO_BUILD)/bad/kit/setRC.tcl
	python3 $(ECO_SOURCE_DIR)/kit_update.py --kit $(ECO_BUILD)/bad/kit --update $(ECO_UPDATE) \
		--out $(ECO_BUILD)/bad/missing 2> $(ECO_BUILD)/bad/missing.log; \
		status=$$?; cat $(ECO_BUILD)/bad/missing.log; \
		test $$status -eq 1 && grep -q 'missing input .*setRC.tcl' $(ECO_BUILD)/bad/missing.log

# No banned cell may stay in the ECO's netlist; the frozen one has thousands
check_eco_cells: $(ECO_DEF)
	$(ECO_CELL_CHECK) --netlist $(ECO_NETLIST)

test_check_eco_cells: $(ECO_START_DEF)
	$(ECO_CELL_CHECK) --netlist $(ECO_START_NETLIST) > $(ECO_BUILD)/banned_frozen.log; \
		status=$$?; cat $(ECO_BUILD)/banned_frozen.log; \
		test $$status -eq 1 && grep -q '^FAIL' $(ECO_BUILD)/banned_frozen.log

# Macros stay where the frozen layout has them. The check must fail on a copy
# of the ECO's layout with one macro a row higher.
ECO_MACRO_CHECK = python3 $(ECO_SOURCE_DIR)/check_macros.py --start $(ECO_START_DEF)

check_eco_macros: $(ECO_DEF)
	$(ECO_MACRO_CHECK) --final $(ECO_DEF)

test_check_eco_macros: $(ECO_DEF)
	mkdir -p $(ECO_BUILD)/bad
	awk '!moved && / RM_IHPSG13_[^ ]* \+ FIXED \( / { $$(NF - 3) += 3780; moved = 1 } { print }' \
		$(ECO_DEF) > $(ECO_BUILD)/bad/kpd_macro.def
	$(ECO_MACRO_CHECK) --final $(ECO_BUILD)/bad/kpd_macro.def > $(ECO_BUILD)/bad/macro.log; \
		status=$$?; cat $(ECO_BUILD)/bad/macro.log; \
		test $$status -eq 1 && grep -q '^FAIL  1 fixed instances differ' $(ECO_BUILD)/bad/macro.log

# Sign-off of the ECO against the frozen layout
ECO_LAYOUT = $(patsubst $(KPD_ROOT)/%,%,$(abspath $(ECO_BUILD)))
ECO_FROZEN_LAYOUT = $(patsubst $(KPD_ROOT)/%,%,$(abspath $(FLOW_BUILD)))
ECO_SIGNOFF_OUT ?= build/signoff/kpd_eco

eco_signoff_run:
	mkdir -p $(dir $(KPD_ROOT)/$(ECO_SIGNOFF_OUT))
	cd $(KPD_ROOT) && signoff run signoff/kpd_eco.toml -D eco=$(ECO_LAYOUT) -D layout=$(ECO_FROZEN_LAYOUT) \
		-j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) --out $(ECO_SIGNOFF_OUT) > $(ECO_SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -n 45 $(ECO_SIGNOFF_OUT).log; exit $$status

# Own checks on the ECO's layout and netlist, as on the frozen block's
.PHONY: check_eco_hold_share test_check_eco_hold_share eco_scan eco_scan_bad eco_equiv eco_equiv_bad eco_layout

check_eco_hold_share: $(ECO_DEF)
	python3 $(KPD_ROOT)/scripts/hold_share.py --def $(ECO_DEF) --lef $(LAYOUT_LEFS)

test_check_eco_hold_share: $(ECO_DEF)
	mkdir -p $(ECO_BUILD)/bad
	awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" { n += 1; $$2 = "hold" n } { print }' $(ECO_DEF) > $(ECO_BUILD)/bad/kpd_all_hold.def
	python3 $(KPD_ROOT)/scripts/hold_share.py --def $(ECO_BUILD)/bad/kpd_all_hold.def --lef $(LAYOUT_LEFS); test $$? -eq 1

eco_scan: $(ECO_DEF)
	$(KPD_ROOT)/tools/scan_shift.sh --netlist $(ECO_NETLIST) --build $(ECO_BUILD)/scan

# A link skipped in a chain of the ECO's netlist must fail the scan check
eco_scan_bad: $(ECO_DEF)
	$(KPD_ROOT)/tests/scan/run_bad.sh --netlist $(ECO_NETLIST) --kind skip --chain 7

eco_equiv: $(ECO_DEF)
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv EQUIV_NETLIST=$(ECO_NETLIST) \
		EQUIV_DIR=$(shell realpath -m $(ECO_BUILD))/equiv

# The sign-off's layout checks of the ECO, short of DRC, LVS and simulation
ECO_LAYOUT_CHECKS ?= frozen,placement,macros,grid,routing,slack,sdc,constrained,exceptions,crossings,structure
ECO_LAYOUT_OUT ?= build/signoff/kpd_eco-layout

eco_layout:
	cd $(KPD_ROOT) && signoff run signoff/kpd_eco.toml -D eco=$(ECO_LAYOUT) -D layout=$(ECO_FROZEN_LAYOUT) \
		-j $(SIGNOFF_THREADS) --only $(ECO_LAYOUT_CHECKS) --out $(ECO_LAYOUT_OUT)

# The equivalence check must fail on a copy of the ECO's netlist in which the
# first split gate's three-input AND became an OR
eco_equiv_bad: $(ECO_DEF)
	mkdir -p $(ECO_BUILD)/bad
	sed '0,/ sg13g2_and3_1 eco_split_/s// sg13g2_or3_1 eco_split_/' $(ECO_NETLIST) > $(ECO_BUILD)/bad/kpd_equiv.v
	! cmp -s $(ECO_NETLIST) $(ECO_BUILD)/bad/kpd_equiv.v
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv EQUIV_NETLIST=$(abspath $(ECO_BUILD))/bad/kpd_equiv.v \
		EQUIV_DIR=$(shell realpath -m $(ECO_BUILD))/equiv-bad > $(ECO_BUILD)/bad/equiv.log 2>&1; \
		status=$$?; tail -3 $(ECO_BUILD)/bad/equiv.log; \
		test $$status -ne 0 && ! grep -q 'Verdict: EQUIVALENT' $(ECO_BUILD)/bad/equiv.log
