# Chip-level routing trial of the kpd abstract. Included after flow/flow.mk.

ROUTE_TRIAL_DIR ?= $(KPD_ROOT)/build/route_trial
ROUTE_TRIAL_BAD_DIR ?= $(ROUTE_TRIAL_DIR)-bad
ROUTE_TRIAL_LEF ?= $(VIEWS_DIR)/kpd.lef
ROUTE_TRIAL_RING ?= 151.2
ROUTE_TRIAL_TRACKS ?= $(FLOW_SOURCE_DIR)/tracks.tcl
ROUTE_TRIAL_THREADS ?= 4
ROUTE_TRIAL_TIMEOUT_S ?= 300
ROUTE_TRIAL_BAD_PIN ?= kp_tdata[0]
ROUTE_TRIAL_SCRIPT := $(KPD_ROOT)/scripts/route_trial.py

# The abstract is copied into the run's folder first, because make views
# clears its own folder and may run beside the trial. The run never rebuilds
# the views.
route_trial_copy = rm -rf $(1) && mkdir -p $(1) && \
	{ test -s $(2) || { echo "FAIL  route trial: no abstract at $(2), run make views first"; exit 1; }; } && \
	cp $(2) $(1)/kpd.lef

# Top, route and verdict of one run folder. A router that fails, or that
# outlasts the time-out, fails the run.
route_trial_run = python3 $(ROUTE_TRIAL_SCRIPT) top --lef $(1)/kpd.lef --out $(1)/kpd_trial_top.v && \
	start=$$(date +%s%N) && \
	env TRIAL_DIR=$(1) TECH_LEF=$(KIT_TECH_LEF) BLOCK_LEF=$(1)/kpd.lef TOP_VERILOG=$(1)/kpd_trial_top.v \
		TRIAL_RING=$(ROUTE_TRIAL_RING) TRACKS_TCL=$(ROUTE_TRIAL_TRACKS) WIRING_CHECK_TCL=$(WIRING_CHECK_TCL) \
		timeout $(ROUTE_TRIAL_TIMEOUT_S) $(OPENROAD_EXE) -no_init -threads $(ROUTE_TRIAL_THREADS) \
		-exit $(FLOW_SOURCE_DIR)/route_trial.tcl > $(1)/route.log 2>&1; \
	status=$$?; echo "wall time $$(( ($$(date +%s%N) - start) / 1000000 )) ms" > $(1)/wall.txt; \
	if [ $$status -eq 124 ]; then \
		echo "FAIL  route trial: no result within $(ROUTE_TRIAL_TIMEOUT_S) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
		tail -20 $(1)/route.log; echo "FAIL  route trial: the router exited with $$status"; exit 1; \
	fi; \
	cat $(1)/wall.txt; \
	python3 $(ROUTE_TRIAL_SCRIPT) judge --summary $(1)/kpd_trial_top.summary.txt --log $(1)/route.log

.PHONY: route_trial test_route_trial

route_trial:
	@$(call route_trial_copy,$(ROUTE_TRIAL_DIR),$(ROUTE_TRIAL_LEF))
	@$(call route_trial_run,$(ROUTE_TRIAL_DIR))

# The trial must fail on an abstract with one pin moved 5 um inwards, under
# the cover of its layer.
test_route_trial:
	@$(call route_trial_copy,$(ROUTE_TRIAL_BAD_DIR),$(ROUTE_TRIAL_LEF))
	@python3 $(ROUTE_TRIAL_SCRIPT) bad --lef $(ROUTE_TRIAL_BAD_DIR)/kpd.lef --pin '$(ROUTE_TRIAL_BAD_PIN)' \
		--out $(ROUTE_TRIAL_BAD_DIR)/kpd.lef
	@( $(call route_trial_run,$(ROUTE_TRIAL_BAD_DIR)) ) > $(ROUTE_TRIAL_BAD_DIR)/check.log 2>&1; \
		status=$$?; cat $(ROUTE_TRIAL_BAD_DIR)/check.log; \
		test $$status -eq 1 && grep -q '^FAIL  route trial: [0-9]* router violations' $(ROUTE_TRIAL_BAD_DIR)/check.log
