# Ernakulam-KPD: build, checks and hand-off views

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/spares.mk
include flow/spares_check.mk
include flow/gated.mk
include flow/picture_floorplan.mk
include flow/route_trial.mk
include flow/signoff.mk

PYTHON ?= python3
SIGNOFF_CONFIG := signoff/kpd.toml

.PHONY: help ci model-test check-cases cases bench function check-floorplan check-floorplan-bad xstate xstate-bad directed test_directed scan scan-bad

help:
	@echo "make ci             every CI check, ending with 'N passed, N failed'"
	@echo "make model-test     the reference model's own tests"
	@echo "make cases          regenerate tests/cases from the model"
	@echo "make bench          testbench runs on the RTL through the sign-off command"
	@echo "make directed       directed simulation: CTRL after presetn, COMMIT_DONE window, FRAME_ERR"
	@echo "make test_directed  the directed simulation on deliberately broken RTL, which must fail"
	@echo "make synth | floorplan | place | cts | global_route | route | gds | views | picture | early"
	@echo "make eco | eco_gds  the late kit update's ECO on the frozen database, and its GDS"
	@echo "make signoff        rebuild from a clean state, then sign-off and every own check"

ci:
	scripts/ci.sh

# reference model and generated cases
model-test:
	$(PYTHON) -m pytest -q model

cases:
	$(PYTHON) model/gen_cases.py --out tests/cases

check-cases:
	rm -rf build/cases
	$(PYTHON) model/gen_cases.py --out build/cases
	diff -r build/cases tests/cases

# testbench, coverage and mutants on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function

# project checks on the layout
check-floorplan: check_floorplan

check-floorplan-bad: test_check_floorplan

# four-state reset check
xstate:
	tools/xstate.sh

xstate-bad:
	tests/xstate/run_bad.sh

# directed simulation of the review findings that the testbench leaves open
directed:
	tools/directed.sh

test_directed:
	tests/directed/run_bad.sh

# scan shift through every chain of the routed netlist
scan:
	tools/scan_shift.sh

scan-bad:
	tests/scan/run_bad.sh --kind skip --chain 0
	tests/scan/run_bad.sh --kind tie --chain 15
