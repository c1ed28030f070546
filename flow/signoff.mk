# Sign-off of kpd from a clean state: the layout flow, the ECO of the late kit
# update, release 1.1 with its metal-only trial, release 2.0 and release 2.1,
# their hand-off views, the sign-off runs and the project's own checks

SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT ?= build/signoff/kpd
SIGNOFF_RELEASE ?= --release
SIGNOFF_STAGES = synth place cts global_route route gds views eco_platform eco eco_gds views_eco \
	spares spares_gds views_spares metal_fix gated_route gated_gds views_gated irq_fix irq_fix_gds views_irq_fix irq_fix_rtl irq_fix_synth

# The release run signs off the frozen block and its ECO, which the
# specification's sign-off names, and the newest release. 1.1, 2.0 and the
# metal-only trial are held to the hashes of the runs that signed them off
# (their whole sign-offs stay targets of their own: spares_signoff_run,
# gated_signoff_run, metal_fix_signoff), which keeps the run within about
# four hours.
SIGNOFF_RUNS = signoff_run eco_signoff_run irq_fix_signoff_run
SIGNOFF_CHECKS = check_floorplan check_utilization check_hold_share check_views xstate scan equiv \
	check_eco_kit check_eco_cells check_eco_macros check_eco_hold_share check_views_eco eco_scan eco_equiv \
	check_release_1_0 check_spares check_views_spares spares_scan metal_fix_compare check_release_1_1 check_trial_def \
	check_gated_macros check_gated_cells check_gated_hold_share check_gated_spares check_gated_spare_clocks \
	check_views_gated check_release_2_0 gated_route_trial gated_scan test_gated_gate_pins gated_equiv \
	irq_fix_compare irq_fix_equiv irq_fix_scan check_views_irq_fix check_irq_fix_scan_order check_irq_fix_abstract \
	irq_fix_masks directed_irq_fix directed_irq_fix_netlist check_release_2_1 \
	power_groups test_power_groups timing_summary

# The sign-off reads the layout from its variable, so it follows FLOW_BUILD.
SIGNOFF_LAYOUT = $(patsubst $(SIGNOFF_ROOT)/%,%,$(abspath $(FLOW_BUILD)))

.PHONY: signoff signoff_run timing_summary

# The stages run in order in one serial make. The sign-off runs and the checks
# follow in a second one with -k, so that every run and check reports even
# after a failure, and the target still fails at the end. The runs go one
# after the other, because each holds about 27 GB while its DRC runs.
signoff:
	rm -rf $(FLOW_BUILD) $(ECO_BUILD) $(SPARES_BUILD) $(GATED_BUILD) $(IRQ_FIX_BUILD)
	$(MAKE) -j1 -C $(SIGNOFF_ROOT) -f $(SIGNOFF_MAKEFILE) $(SIGNOFF_STAGES)
	$(MAKE) -j1 -k -C $(SIGNOFF_ROOT) -f $(SIGNOFF_MAKEFILE) $(SIGNOFF_RUNS) $(SIGNOFF_CHECKS) POWER_RUN=$(IRQ_FIX_SIGNOFF_OUT)

signoff_run:
	mkdir -p $(dir $(SIGNOFF_ROOT)/$(SIGNOFF_OUT))
	cd $(SIGNOFF_ROOT) && signoff run signoff/kpd.toml -D layout=$(SIGNOFF_LAYOUT) -j $(SIGNOFF_THREADS) \
		$(SIGNOFF_RELEASE) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
		status=$$?; tail -n 45 $(SIGNOFF_OUT).log; exit $$status

# Worst paths by group and clock insertion delays of the release run's
# sign-offs
TIMING_SUMMARY_RUNS ?= $(SIGNOFF_OUT) $(ECO_SIGNOFF_OUT) $(IRQ_FIX_SIGNOFF_OUT)

timing_summary:
	cd $(SIGNOFF_ROOT) && for run in $(TIMING_SUMMARY_RUNS); do \
		python3 scripts/timing_summary.py paths --run $$run > $$run.paths.txt && \
		python3 scripts/timing_summary.py insertion --run $$run > $$run.insertion.txt && \
		python3 scripts/timing_summary.py insertion --run $$run --mode shift >> $$run.insertion.txt && \
		cat $$run.paths.txt $$run.insertion.txt || exit 1; \
	done

# Release 1.0 stays as it was: both of its view sets, rebuilt, must hash as
# in run r10 (GDS without their write dates). The check must fail on a copy
# of the ECO set with one line added to its netlist.
RELEASE_1_0_CHECK = python3 $(SIGNOFF_ROOT)/scripts/compare_views.py

.PHONY: check_release_1_0 test_check_release_1_0

check_release_1_0:
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_DIR) --reference $(SIGNOFF_ROOT)/runs/r10_views_kpd.tsv
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_ECO_DIR) --reference $(SIGNOFF_ROOT)/runs/r10_views_kpd_eco.tsv

test_check_release_1_0:
	rm -rf $(VIEWS_ECO_BAD_DIR)/release
	$(call views_bad_copy,$(VIEWS_ECO_DIR),$(VIEWS_ECO_BAD_DIR)/release)
	rm $(VIEWS_ECO_BAD_DIR)/release/kpd.v
	{ cat $(VIEWS_ECO_DIR)/kpd.v; echo '// changed'; } > $(VIEWS_ECO_BAD_DIR)/release/kpd.v
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_ECO_BAD_DIR)/release --reference $(SIGNOFF_ROOT)/runs/r10_views_kpd_eco.tsv \
		> $(VIEWS_ECO_BAD_DIR)/release/check.log; \
		status=$$?; tail -1 $(VIEWS_ECO_BAD_DIR)/release/check.log; \
		test $$status -eq 1 && grep -q '^FAIL  kpd.v:' $(VIEWS_ECO_BAD_DIR)/release/check.log

# Release 1.1 stays as it was: its views, rebuilt, must hash as in run r13,
# which rebuilt it with the DEF of r12. The check must fail on a copy of the
# set with one line added to its spare list.
.PHONY: check_release_1_1 test_check_release_1_1

check_release_1_1:
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_SPARES_DIR) --reference $(SIGNOFF_ROOT)/runs/r13_views_kpd_spares.tsv

test_check_release_1_1:
	rm -rf $(VIEWS_SPARES_BAD_DIR)/release
	$(call views_bad_copy,$(VIEWS_SPARES_DIR),$(VIEWS_SPARES_BAD_DIR)/release)
	rm $(VIEWS_SPARES_BAD_DIR)/release/kpd_spares.tsv
	{ cat $(VIEWS_SPARES_DIR)/kpd_spares.tsv; echo 'spare_c999_g00	sg13g2_inv_2	0.000	0.000	999'; } \
		> $(VIEWS_SPARES_BAD_DIR)/release/kpd_spares.tsv
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_SPARES_BAD_DIR)/release --reference $(SIGNOFF_ROOT)/runs/r13_views_kpd_spares.tsv \
		> $(VIEWS_SPARES_BAD_DIR)/release/check.log; \
		status=$$?; tail -1 $(VIEWS_SPARES_BAD_DIR)/release/check.log; \
		test $$status -eq 1 && grep -q '^FAIL  kpd_spares.tsv:' $(VIEWS_SPARES_BAD_DIR)/release/check.log

# Release 2.0 stays as it was: its views, rebuilt, must hash as in run r18,
# the make signoff that released it. The check must fail on a copy of the set
# with one line added to its functional constraints.
.PHONY: check_release_2_0 test_check_release_2_0

check_release_2_0:
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_GATED_DIR) --reference $(SIGNOFF_ROOT)/runs/r18_views_kpd_gated.tsv

test_check_release_2_0:
	rm -rf $(VIEWS_GATED_BAD_DIR)/release
	$(call views_bad_copy,$(VIEWS_GATED_DIR),$(VIEWS_GATED_BAD_DIR)/release)
	rm $(VIEWS_GATED_BAD_DIR)/release/kpd_func.sdc
	{ cat $(VIEWS_GATED_DIR)/kpd_func.sdc; echo '# changed'; } > $(VIEWS_GATED_BAD_DIR)/release/kpd_func.sdc
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_GATED_BAD_DIR)/release --reference $(SIGNOFF_ROOT)/runs/r18_views_kpd_gated.tsv \
		> $(VIEWS_GATED_BAD_DIR)/release/check.log; \
		status=$$?; tail -1 $(VIEWS_GATED_BAD_DIR)/release/check.log; \
		test $$status -eq 1 && grep -q '^FAIL  kpd_func.sdc:' $(VIEWS_GATED_BAD_DIR)/release/check.log

# Set 2.1 stays as it was: its views, rebuilt, must hash as in run r23, the
# make signoff that rebuilt it on a clean clone and whose database r24 signed
# off with --release. The check must fail on a copy of the set with one line
# added to its scan order.
.PHONY: check_release_2_1 test_check_release_2_1

check_release_2_1:
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_IRQ_FIX_DIR) --reference $(SIGNOFF_ROOT)/runs/r23_views_kpd_irq_fix.tsv

test_check_release_2_1:
	rm -rf $(VIEWS_IRQ_FIX_BAD_DIR)/release
	$(call views_bad_copy,$(VIEWS_IRQ_FIX_DIR),$(VIEWS_IRQ_FIX_BAD_DIR)/release)
	rm $(VIEWS_IRQ_FIX_BAD_DIR)/release/kpd_scan.tsv
	{ cat $(VIEWS_IRQ_FIX_DIR)/kpd_scan.tsv; printf '15\t445\tspare_c999_g00\tclknet_leaf_35_pclk\t0\n'; } > $(VIEWS_IRQ_FIX_BAD_DIR)/release/kpd_scan.tsv
	$(RELEASE_1_0_CHECK) --dir $(VIEWS_IRQ_FIX_BAD_DIR)/release --reference $(SIGNOFF_ROOT)/runs/r23_views_kpd_irq_fix.tsv \
		> $(VIEWS_IRQ_FIX_BAD_DIR)/release/check.log; \
		status=$$?; tail -1 $(VIEWS_IRQ_FIX_BAD_DIR)/release/check.log; \
		test $$status -eq 1 && grep -q '^FAIL  kpd_scan.tsv:' $(VIEWS_IRQ_FIX_BAD_DIR)/release/check.log

# The metal-only trial was never signed off with --release, so its DEF is
# held to the hash that r12 and r18 gave. The check must fail on a copy with
# one line added.
TRIAL_DEF_SHA256 := cdaee630b39926ae25ec87aed0a276d8bb71998a77677586e8c095d2a29d00f1
TRIAL_DEF ?= $(FIX_DEF)

.PHONY: check_trial_def test_check_trial_def

check_trial_def:
	@echo "$(TRIAL_DEF_SHA256)  $(TRIAL_DEF)" | sha256sum --check --status \
		&& echo "PASS  the trial's DEF hashes as in r12 and r18" \
		|| { echo "FAIL  $(TRIAL_DEF) does not hash as in r12 and r18 ($(TRIAL_DEF_SHA256))"; exit 1; }

test_check_trial_def:
	mkdir -p $(FIX_BUILD)/bad
	{ cat $(FIX_DEF); echo '# changed'; } > $(FIX_BUILD)/bad/kpd.def
	! $(MAKE) --no-print-directory check_trial_def TRIAL_DEF=$(FIX_BUILD)/bad/kpd.def > $(FIX_BUILD)/bad/def.log 2>&1
	grep '^FAIL  .* does not hash as in r12 and r18' $(FIX_BUILD)/bad/def.log
