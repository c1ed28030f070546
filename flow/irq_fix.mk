# Release 2.1: a metal-only functional change on the 2.0 database, so that
# COMMIT_DONE, SNAP_DONE and irq come once the matching busy bit reads 0
# (doc/plan.rst, "Done interrupts (release 2.1)")

IRQ_FIX_BUILD ?= $(KPD_ROOT)/build/irq_fix
IRQ_FIX_PATCH := $(ECO_SOURCE_DIR)/irq_fix.patch

# The patched copy of the RTL. rtl/ stays as frozen; design_irq_fix.json
# names this copy for the sign-off of 2.1.
IRQ_FIX_RTL_DIR := $(IRQ_FIX_BUILD)/rtl
IRQ_FIX_RTL_STAMP := $(IRQ_FIX_RTL_DIR)/.patched
IRQ_FIX_RTL_FILES = $(addprefix $(IRQ_FIX_RTL_DIR)/,$(notdir $(RTL_FILES)))

.PHONY: irq_fix_rtl

irq_fix_rtl: $(IRQ_FIX_RTL_STAMP)

$(IRQ_FIX_RTL_STAMP): $(RTL_FILES) $(IRQ_FIX_PATCH)
	rm -rf $(IRQ_FIX_RTL_DIR)
	mkdir -p $(IRQ_FIX_RTL_DIR)
	cp $(RTL_FILES) $(IRQ_FIX_RTL_DIR)/
	cd $(IRQ_FIX_BUILD) && patch -p1 --no-backup-if-mismatch -s < $(IRQ_FIX_PATCH)
	touch $@

$(IRQ_FIX_RTL_FILES): $(IRQ_FIX_RTL_STAMP)

# The synthesis netlist of 2.1: 2.0's own, with the change of eco/irq_fix.tsv
# in synthesis's names. It is the golden of the two-step equivalence and
# files.synth of the sign-off.
IRQ_FIX_SYNTH_DIR := $(IRQ_FIX_BUILD)/results/synth
IRQ_FIX_SYNTH_NETLIST := $(IRQ_FIX_SYNTH_DIR)/kpd.v
IRQ_FIX_SYNTH_CELLS := $(ECO_SOURCE_DIR)/irq_fix_synth.v
IRQ_FIX_MOVED_PINS := --connect _167297_ B u_apb_regs.commit_ready_n --connect _167275_ B1 u_apb_regs.snapshot_ready

.PHONY: irq_fix_synth irq_fix_resynth

irq_fix_synth: $(IRQ_FIX_SYNTH_NETLIST)

$(IRQ_FIX_SYNTH_NETLIST): $(GATED_SYNTH_NETLIST) $(IRQ_FIX_SYNTH_CELLS) $(ECO_SOURCE_DIR)/irq_fix_netlist.py
	rm -rf $(IRQ_FIX_SYNTH_DIR)
	mkdir -p $(IRQ_FIX_SYNTH_DIR)
	python3 $(ECO_SOURCE_DIR)/irq_fix_netlist.py $(GATED_SYNTH_NETLIST) $@ --cells $(IRQ_FIX_SYNTH_CELLS) $(IRQ_FIX_MOVED_PINS)

# A new synthesis of the patched copy with 2.0's settings. Its choices differ
# from 2.0's all over the block, so it stands apart from the layout.
IRQ_FIX_RESYNTH_DIR := $(IRQ_FIX_BUILD)/resynth
IRQ_FIX_RESYNTH_NETLIST := $(IRQ_FIX_RESYNTH_DIR)/kpd.v

irq_fix_resynth: $(IRQ_FIX_RESYNTH_NETLIST)

$(IRQ_FIX_RESYNTH_NETLIST): $(IRQ_FIX_RTL_STAMP) $(KPD_ROOT)/constraints/kpd_func.sdc $(SYNTH_GATED_SCRIPT) $(GATED_CONFIG) \
		$(ECO_PLATFORM_STAMP)
	$(call gated_synthesis,$(IRQ_FIX_RTL_FILES),$(IRQ_FIX_RESYNTH_DIR))
	cat $(IRQ_FIX_RESYNTH_DIR)/kpd.count.txt $(GATED_SYNTH_DIR)/kpd.count.txt

# The layout of 2.1: 2.0's routed database with spares rewired by metal
IRQ_FIX_FINAL_DIR := $(IRQ_FIX_BUILD)/results/final
IRQ_FIX_DEF := $(IRQ_FIX_FINAL_DIR)/kpd.def
IRQ_FIX_NETLIST := $(IRQ_FIX_FINAL_DIR)/kpd.v
IRQ_FIX_GDS := $(IRQ_FIX_FINAL_DIR)/kpd.gds

# Equivalence in three steps: the patched RTL against a new synthesis of it,
# with that synthesis's stages as hints; the new synthesis against the
# synthesis netlist of 2.1 (2.0's with the change applied), from a reset of
# both domains, since two syntheses merge and copy registers differently;
# that netlist against the layout netlist. The patched RTL straight against
# the synthesis netlist of 2.1, with 2.0's stages as hints, stays undecided
# (irq_fix_equiv_synth, 128 points open after 1,800 s, runs/r19).
.PHONY: irq_fix_equiv irq_fix_equiv_synth irq_fix_equiv_resynth irq_fix_equiv_joined irq_fix_equiv_layout

irq_fix_equiv: irq_fix_equiv_resynth irq_fix_equiv_joined irq_fix_equiv_layout

irq_fix_equiv_resynth: $(IRQ_FIX_RESYNTH_NETLIST)
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv EQUIV_NETLIST=$(IRQ_FIX_RESYNTH_NETLIST) RTL_FILES="$(IRQ_FIX_RTL_FILES)" \
		EQUIV_DIR=$(shell realpath -m $(IRQ_FIX_BUILD))/equiv-resynth EQUIV_HINTS=$(IRQ_FIX_RESYNTH_DIR)/stages

irq_fix_equiv_synth: $(IRQ_FIX_SYNTH_NETLIST) $(IRQ_FIX_RTL_STAMP)
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv EQUIV_NETLIST=$(IRQ_FIX_SYNTH_NETLIST) RTL_FILES="$(IRQ_FIX_RTL_FILES)" \
		EQUIV_DIR=$(shell realpath -m $(IRQ_FIX_BUILD))/equiv-synth EQUIV_HINTS=$(GATED_SYNTH_DIR)/stages

irq_fix_equiv_joined: $(IRQ_FIX_RESYNTH_NETLIST) $(IRQ_FIX_SYNTH_NETLIST)
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv_netlists EQUIV_GOLDEN=$(IRQ_FIX_RESYNTH_NETLIST) \
		EQUIV_NETLIST=$(IRQ_FIX_SYNTH_NETLIST) EQUIV_MODE=reset EQUIV_DIR=$(shell realpath -m $(IRQ_FIX_BUILD))/equiv-joined

irq_fix_equiv_layout: $(IRQ_FIX_SYNTH_NETLIST) $(IRQ_FIX_DEF)
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv_netlists EQUIV_GOLDEN=$(IRQ_FIX_SYNTH_NETLIST) \
		EQUIV_NETLIST=$(IRQ_FIX_NETLIST) EQUIV_DIR=$(shell realpath -m $(IRQ_FIX_BUILD))/equiv-layout

# The metal-only stage: 2.0's final database is read, never written
IRQ_FIX_THREADS ?= $(ROUTE_THREADS)
IRQ_FIX_CHANGES := $(ECO_SOURCE_DIR)/irq_fix.tsv
IRQ_FIX_ORFS_WORK := $(IRQ_FIX_BUILD)/orfs
IRQ_FIX_ORFS_RESULTS := $(IRQ_FIX_ORFS_WORK)/results/ihp-sg13g2/kpd/irq_fix
IRQ_FIX_REPORTS := $(IRQ_FIX_BUILD)/reports
IRQ_FIX_SPARES_LIST := $(IRQ_FIX_FINAL_DIR)/kpd_spares.tsv

irq_fix_tcl = env FIX_START_ODB=$(GATED_ORFS_RESULTS)/6_final.odb FIX_START_SDC=$(GATED_ORFS_RESULTS)/6_final.sdc \
	FIX_RESULTS=$(2) FIX_REPORTS=$(3) FIX_CHANGES=$(1) \
	FIX_FLOP=sg13g2_sdfrbp_1 FIX_MAX_FANOUT=8 FIX_CLOCK_RADIUS_UM=100 FIX_CLOCK_TOLERANCE_PS=1.0 \
	FIX_PCLK_RESET_REGISTER='u_apb_reset_sync.second_stage*' \
	FIX_RC_SCALES="slow $(VIEW_RC_SCALE_slow) fast $(VIEW_RC_SCALE_fast)" \
	PLATFORM_DIR=$(ECO_PLATFORM) KPD_FLOW_DIR=$(FLOW_SOURCE_DIR) \
	SLOW_LIB_FILES="$(ECO_SLOW_LIBS)" FAST_LIB_FILES="$(ECO_FAST_LIBS)" \
	MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
	$(OPENROAD_EXE) -no_init -threads $(IRQ_FIX_THREADS) -exit $(ECO_SOURCE_DIR)/irq_fix.tcl
IRQ_FIX_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(GATED_CONFIG) WORK_HOME=$(IRQ_FIX_ORFS_WORK) FLOW_VARIANT=irq_fix \
	PLATFORM_DIR=$(ECO_PLATFORM) NUM_CORES=$(IRQ_FIX_THREADS)

.PHONY: irq_fix irq_fix_gds

irq_fix: $(IRQ_FIX_DEF)

$(IRQ_FIX_DEF): $(GATED_DEF) $(ECO_SOURCE_DIR)/irq_fix.tcl $(ECO_SOURCE_DIR)/extracted_timing.tcl $(IRQ_FIX_CHANGES)
	rm -rf $(IRQ_FIX_ORFS_RESULTS) $(IRQ_FIX_REPORTS) $(IRQ_FIX_FINAL_DIR)
	mkdir -p $(IRQ_FIX_REPORTS) $(IRQ_FIX_FINAL_DIR)
	$(call irq_fix_tcl,$(IRQ_FIX_CHANGES),$(IRQ_FIX_ORFS_RESULTS),$(IRQ_FIX_REPORTS)) > $(IRQ_FIX_REPORTS)/fix.log 2>&1 \
		|| (tail -20 $(IRQ_FIX_REPORTS)/fix.log; exit 1)
	! grep -n '^\[ERROR' $(IRQ_FIX_REPORTS)/fix.log
	cp $(IRQ_FIX_ORFS_RESULTS)/6_final.v $(IRQ_FIX_NETLIST)
	awk -F'\t' 'NR == FNR { if (FNR > 1) taken[$$1] = 1; next } !($$1 in taken)' \
		$(IRQ_FIX_REPORTS)/fix.spares.tsv $(GATED_SPARES_LIST) > $(IRQ_FIX_SPARES_LIST)
	cp $(IRQ_FIX_ORFS_RESULTS)/6_final.def $@
	cat $(IRQ_FIX_REPORTS)/fix.figures.txt $(IRQ_FIX_REPORTS)/fix.spares.tsv $(IRQ_FIX_REPORTS)/fix.clocks.tsv

irq_fix_gds: $(IRQ_FIX_GDS)

$(IRQ_FIX_GDS): $(IRQ_FIX_DEF)
	mkdir -p $(IRQ_FIX_ORFS_WORK)/logs/ihp-sg13g2/kpd/irq_fix $(IRQ_FIX_ORFS_WORK)/reports/ihp-sg13g2/kpd/irq_fix
	$(IRQ_FIX_ORFS_MAKE) do-gds
	cp $(IRQ_FIX_ORFS_RESULTS)/6_final.gds $@

# Nets whose wiring differs from 2.0, and the layers of the difference
.PHONY: irq_fix_compare

irq_fix_compare: $(IRQ_FIX_DEF)
	python3 $(ECO_SOURCE_DIR)/compare_routing.py --before $(GATED_DEF) --after $(IRQ_FIX_DEF) > $(IRQ_FIX_REPORTS)/routing_changes.txt
	head -2 $(IRQ_FIX_REPORTS)/routing_changes.txt

# The stage must stop on a change table that puts the commit flop on a leaf
# that clocks the shadow registers' gates, and on one that gives it the reset
# of the clk domain
IRQ_FIX_BAD_DIR := $(IRQ_FIX_BUILD)/bad
IRQ_FIX_BAD_TABLES := gate_leaf core_reset

.PHONY: test_irq_fix_drivers

test_irq_fix_drivers: $(GATED_DEF)
	rm -rf $(IRQ_FIX_BAD_DIR)/drivers && mkdir -p $(IRQ_FIX_BAD_DIR)/drivers
	sed 's/^commit\tspare_c044_g00\tCLK\tclknet_leaf_19_pclk\tclkbuf_leaf_19_pclk$$/commit\tspare_c044_g00\tCLK\tclknet_leaf_15_pclk\tclkbuf_leaf_15_pclk/' \
		$(IRQ_FIX_CHANGES) > $(IRQ_FIX_BAD_DIR)/drivers/gate_leaf.tsv
	sed 's/^commit\tspare_c044_g00\tRESET_B\tnet25678\trebuffer25678$$/commit\tspare_c044_g00\tRESET_B\tnet34860\tfanout35205/' \
		$(IRQ_FIX_CHANGES) > $(IRQ_FIX_BAD_DIR)/drivers/core_reset.tsv
	for table in $(IRQ_FIX_BAD_TABLES); do \
		! cmp -s $(IRQ_FIX_CHANGES) $(IRQ_FIX_BAD_DIR)/drivers/$$table.tsv || exit 1; \
		$(call irq_fix_tcl,$(IRQ_FIX_BAD_DIR)/drivers/$$table.tsv,$(IRQ_FIX_BAD_DIR)/drivers/$$table,$(IRQ_FIX_BAD_DIR)/drivers/$$table) \
			> $(IRQ_FIX_BAD_DIR)/drivers/$$table.log 2>&1 && exit 1; \
		grep -m1 'ERROR' $(IRQ_FIX_BAD_DIR)/drivers/$$table.log; \
	done
	grep -q 'clknet_leaf_15_pclk also clocks' $(IRQ_FIX_BAD_DIR)/drivers/gate_leaf.log
	grep -q 'Reset net34860 of spare_c044_g00 comes from .*, not the pclk reset synchronizer' $(IRQ_FIX_BAD_DIR)/drivers/core_reset.log

# The bad inputs lack the change: 2.0's layout netlist in the third step and,
# in a target of its own since it runs about 20 minutes, 2.0's synthesis
# netlist in the second. Each must end with a definite difference at
# IRQ_STATUS, not undecided.
.PHONY: test_irq_fix_equiv test_irq_fix_equiv_joined

test_irq_fix_equiv_joined: $(IRQ_FIX_RESYNTH_NETLIST) $(GATED_DEF)
	mkdir -p $(IRQ_FIX_BAD_DIR)
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv_netlists EQUIV_GOLDEN=$(IRQ_FIX_RESYNTH_NETLIST) \
		EQUIV_NETLIST=$(GATED_SYNTH_NETLIST) EQUIV_MODE=reset EQUIV_DIR=$(shell realpath -m $(IRQ_FIX_BUILD))/equiv-joined-bad \
		> $(IRQ_FIX_BAD_DIR)/equiv_joined.log 2>&1; \
		status=$$?; tail -3 $(IRQ_FIX_BAD_DIR)/equiv_joined.log; \
		test $$status -ne 0 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(IRQ_FIX_BAD_DIR)/equiv_joined.log \
		&& grep -q 'points that differ.*u_apb_regs.irq_status' $(shell realpath -m $(IRQ_FIX_BUILD))/equiv-joined-bad/run.log

test_irq_fix_equiv: $(IRQ_FIX_SYNTH_NETLIST) $(GATED_DEF)
	mkdir -p $(IRQ_FIX_BAD_DIR)
	$(MAKE) -C $(KPD_ROOT) --no-print-directory equiv_netlists EQUIV_GOLDEN=$(IRQ_FIX_SYNTH_NETLIST) \
		EQUIV_NETLIST=$(GATED_NETLIST) EQUIV_DIR=$(shell realpath -m $(IRQ_FIX_BUILD))/equiv-bad \
		> $(IRQ_FIX_BAD_DIR)/equiv.log 2>&1; \
		status=$$?; tail -3 $(IRQ_FIX_BAD_DIR)/equiv.log; \
		test $$status -ne 0 && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(IRQ_FIX_BAD_DIR)/equiv.log \
		&& grep -q 'points that differ.*u_apb_regs.irq_status' $(shell realpath -m $(IRQ_FIX_BUILD))/equiv-bad/run.log

# Scan shift through every chain of the 2.1 netlist. The two taken spare flops
# are on chain 15; only the free ones on 2.1's spare list are left out.
.PHONY: irq_fix_scan

irq_fix_scan: $(IRQ_FIX_DEF)
	mkdir -p $(IRQ_FIX_BUILD)/scan
	python3 $(ECO_SOURCE_DIR)/without_spare_flops.py $(IRQ_FIX_NETLIST) $(IRQ_FIX_BUILD)/scan/kpd_chains.v --free $(IRQ_FIX_SPARES_LIST)
	$(KPD_ROOT)/tools/scan_shift.sh --netlist $(IRQ_FIX_BUILD)/scan/kpd_chains.v --build $(IRQ_FIX_BUILD)/scan

# Hand-off set 2.1: set 2.0's views of the 2.1 database, the spare list less
# the spares taken, and the scan order
VIEWS_IRQ_FIX_DIR ?= $(IRQ_FIX_BUILD)/views
VIEWS_IRQ_FIX_BAD_DIR ?= $(VIEWS_IRQ_FIX_DIR)-bad
VIEWS_IRQ_FIX_ODB = $(IRQ_FIX_ORFS_RESULTS)/6_final.odb
VIEWS_IRQ_FIX_GDS = $(IRQ_FIX_GDS)
VIEWS_IRQ_FIX_NETLIST = $(IRQ_FIX_NETLIST)
VIEWS_IRQ_FIX_TECH_LEF = $(VIEWS_ECO_TECH_LEF)
VIEWS_IRQ_FIX_RCX_RULES = $(VIEWS_ECO_RCX_RULES)
VIEWS_IRQ_FIX_LIBS_slow = $(ECO_SLOW_LIBS)
VIEWS_IRQ_FIX_LIBS_fast = $(ECO_FAST_LIBS)
VIEWS_IRQ_FIX_LIBS_typ = $(ECO_TYP_LIBS)

VIEWS_FILES_SHARED := $(VIEWS_FILES)
VIEWS_FILES += kpd_spares.tsv kpd_scan.tsv
$(eval $(call views_set,views_irq_fix,VIEWS_IRQ_FIX))
VIEWS_FILES := $(VIEWS_FILES_SHARED)

$(VIEWS_IRQ_FIX_DIR)/kpd_spares.tsv: $(VIEWS_IRQ_FIX_DIR)/run/inputs.ok $(IRQ_FIX_SPARES_LIST)
	$(call views_record,VIEWS_IRQ_FIX,kpd_spares.tsv,cp $(IRQ_FIX_SPARES_LIST) $@)
	sh $(VIEWS_IRQ_FIX_DIR)/run/cmd/kpd_spares.tsv.cmd
	test -s $@

$(VIEWS_IRQ_FIX_DIR)/kpd_scan.tsv: $(VIEWS_IRQ_FIX_DIR)/run/inputs.ok $(IRQ_FIX_NETLIST) $(KPD_ROOT)/scripts/scan_order.py
	$(call views_record,VIEWS_IRQ_FIX,kpd_scan.tsv,python3 $(KPD_ROOT)/scripts/scan_order.py write $(IRQ_FIX_NETLIST) --out $@)
	sh $(VIEWS_IRQ_FIX_DIR)/run/cmd/kpd_scan.tsv.cmd
	test -s $@

# The scan order of the set, read back against its netlist. The check must
# fail on 2.0's order, which lacks the two flops.
.PHONY: check_irq_fix_scan_order test_check_irq_fix_scan_order

check_irq_fix_scan_order:
	python3 $(KPD_ROOT)/scripts/scan_order.py check $(VIEWS_IRQ_FIX_DIR)/kpd.v --order $(VIEWS_IRQ_FIX_DIR)/kpd_scan.tsv

test_check_irq_fix_scan_order:
	mkdir -p $(IRQ_FIX_BAD_DIR)
	python3 $(KPD_ROOT)/scripts/scan_order.py write $(GATED_NETLIST) --out $(IRQ_FIX_BAD_DIR)/kpd_scan_2_0.tsv > /dev/null
	python3 $(KPD_ROOT)/scripts/scan_order.py check $(VIEWS_IRQ_FIX_DIR)/kpd.v --order $(IRQ_FIX_BAD_DIR)/kpd_scan_2_0.tsv \
		> $(IRQ_FIX_BAD_DIR)/scan_order.log; \
		status=$$?; cat $(IRQ_FIX_BAD_DIR)/scan_order.log; \
		test $$status -eq 1 && grep -q '^FAIL .*spare_c045_g00' $(IRQ_FIX_BAD_DIR)/scan_order.log

.PHONY: test_check_views_irq_fix

# The check must fail on a set whose fast model is the slow one
test_check_views_irq_fix:
	rm -rf $(VIEWS_IRQ_FIX_BAD_DIR)
	$(call views_bad_copy,$(VIEWS_IRQ_FIX_DIR),$(VIEWS_IRQ_FIX_BAD_DIR)/corners)
	rm $(VIEWS_IRQ_FIX_BAD_DIR)/corners/kpd_fast.lib
	cp $(VIEWS_IRQ_FIX_DIR)/kpd_slow.lib $(VIEWS_IRQ_FIX_BAD_DIR)/corners/kpd_fast.lib
	$(call views_check_fails,VIEWS_IRQ_FIX,$(VIEWS_IRQ_FIX_BAD_DIR)/corners,corners)

# The abstract of 2.1 must equal 2.0's byte for byte: the chip sees the same
# block. The check must fail on a copy with one line added.
.PHONY: check_irq_fix_abstract test_check_irq_fix_abstract

check_irq_fix_abstract:
	@if cmp $(VIEWS_GATED_DIR)/kpd.lef $(VIEWS_IRQ_FIX_DIR)/kpd.lef; then \
		echo "PASS  the abstract of 2.1 equals 2.0's"; \
	else \
		echo "FAIL  the abstract of 2.1 differs from 2.0's"; exit 1; \
	fi

test_check_irq_fix_abstract:
	mkdir -p $(IRQ_FIX_BAD_DIR)
	{ cat $(VIEWS_IRQ_FIX_DIR)/kpd.lef; echo '# changed'; } > $(IRQ_FIX_BAD_DIR)/kpd.lef
	! $(MAKE) --no-print-directory check_irq_fix_abstract VIEWS_IRQ_FIX_DIR=$(IRQ_FIX_BAD_DIR) > $(IRQ_FIX_BAD_DIR)/abstract.log 2>&1
	grep '^FAIL  the abstract of 2.1 differs' $(IRQ_FIX_BAD_DIR)/abstract.log

# Sign-off of 2.1 against 2.0's base layers, and its layout checks for CI
IRQ_FIX_LAYOUT = $(patsubst $(KPD_ROOT)/%,%,$(abspath $(IRQ_FIX_BUILD)))
IRQ_FIX_SIGNOFF_VARS = -D irq_fix=$(IRQ_FIX_LAYOUT) -D gated=$(GATED_LAYOUT) -D eco=$(ECO_LAYOUT)
IRQ_FIX_SIGNOFF_OUT ?= build/signoff/kpd_irq_fix
IRQ_FIX_LAYOUT_CHECKS ?= frozen,slack,crossings,structure,equiv
IRQ_FIX_LAYOUT_OUT ?= build/signoff/kpd_irq_fix-layout

.PHONY: irq_fix_signoff_run irq_fix_layout

# The configuration names the patched RTL copy and the synthesis netlist
# with the change (design_irq_fix.json), so both are built first.
irq_fix_signoff_run: $(IRQ_FIX_RTL_STAMP) $(IRQ_FIX_SYNTH_NETLIST)
	mkdir -p $(dir $(KPD_ROOT)/$(IRQ_FIX_SIGNOFF_OUT))
	cd $(KPD_ROOT) && signoff run signoff/kpd_irq_fix.toml $(IRQ_FIX_SIGNOFF_VARS) \
		-j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) --out $(IRQ_FIX_SIGNOFF_OUT) > $(IRQ_FIX_SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -n 45 $(IRQ_FIX_SIGNOFF_OUT).log; exit $$status

irq_fix_layout: $(IRQ_FIX_RTL_STAMP) $(IRQ_FIX_SYNTH_NETLIST)
	cd $(KPD_ROOT) && signoff run signoff/kpd_irq_fix.toml $(IRQ_FIX_SIGNOFF_VARS) \
		-j $(SIGNOFF_THREADS) --only $(IRQ_FIX_LAYOUT_CHECKS) --out $(IRQ_FIX_LAYOUT_OUT)

# Masks to remake: the layers whose geometry differs between the GDS of 2.0
# and 2.1. Only Metal1 to Metal5 and Via1 to Via4 may differ. The check must
# fail on a copy of the 2.1 GDS with one cell moved by a site.
IRQ_FIX_MASKS = $(PYTHON_EXE) $(KPD_ROOT)/scripts/compare_gds_layers.py --threads $(IRQ_FIX_THREADS)

.PHONY: irq_fix_masks test_irq_fix_masks

irq_fix_masks: $(IRQ_FIX_GDS)
	$(IRQ_FIX_MASKS) --before $(GATED_GDS) --after $(IRQ_FIX_GDS) --report $(IRQ_FIX_REPORTS)/masks.tsv \
		> $(IRQ_FIX_REPORTS)/masks.txt; \
		status=$$?; cat $(IRQ_FIX_REPORTS)/masks.txt; exit $$status

test_irq_fix_masks: $(IRQ_FIX_GDS)
	mkdir -p $(IRQ_FIX_BAD_DIR)
	$(PYTHON_EXE) $(KPD_ROOT)/scripts/move_one_cell.py --gds $(IRQ_FIX_GDS) --out $(IRQ_FIX_BAD_DIR)/kpd_moved.gds
	$(IRQ_FIX_MASKS) --before $(GATED_GDS) --after $(IRQ_FIX_BAD_DIR)/kpd_moved.gds > $(IRQ_FIX_BAD_DIR)/masks.txt; \
		status=$$?; cat $(IRQ_FIX_BAD_DIR)/masks.txt; \
		test $$status -eq 1 && grep -q '^FAIL: base layers differ: .*Activ' $(IRQ_FIX_BAD_DIR)/masks.txt
	rm $(IRQ_FIX_BAD_DIR)/kpd_moved.gds

# Picture of the change (doc/images/kpd_irq_fix_2_1.png): clusters 044 and
# 045 and the handshake flags, with the twelve new nets highlighted
IRQ_FIX_PICTURE ?= $(KPD_ROOT)/doc/images/kpd_irq_fix_2_1.png
IRQ_FIX_PICTURE_AREA := 1900 780 2260 930

.PHONY: irq_fix_picture

irq_fix_picture: $(IRQ_FIX_DEF) $(FLOW_SOURCE_DIR)/picture_irq_fix.tcl
	mkdir -p $(IRQ_FIX_REPORTS)
	printf 'source %s\nexit\n' $(FLOW_SOURCE_DIR)/picture_irq_fix.tcl > $(IRQ_FIX_REPORTS)/picture.tcl
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(IRQ_FIX_DEF) IMAGE_FILE=$(IRQ_FIX_PICTURE) IMAGE_AREA="$(IRQ_FIX_PICTURE_AREA)" \
		HIGHLIGHT_NETS="$$(awk -F'\t' 'NR > 1 && $$5 == "-" { print $$6 }' $(IRQ_FIX_REPORTS)/fix.changes.tsv | sort -u)" \
		LEF_FILES="$(VIEWS_ECO_TECH_LEF) $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)" \
		openroad -gui -no_init -no_splash $(IRQ_FIX_REPORTS)/picture.tcl > $(IRQ_FIX_REPORTS)/picture.log 2>&1
	test -s $(IRQ_FIX_PICTURE)
