# Ernakulam-KPD: build, checks and hand-off views

.DEFAULT_GOAL := help

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/spares.mk
include flow/spares_check.mk
include flow/gated.mk
include flow/irq_fix.mk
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

# CI's clone grows to about 25 GB (runs/r21, r22). The check fails when the disk
# holding the build folder has less than CI_DISK_GB free, so that a full
# disk shows as that and not as a failed step further on.
CI_DISK_GB ?= 30

.PHONY: check_disk_space test_check_disk_space

check_disk_space:
	@mkdir -p build
	@free=$$(df --output=avail -B1G build/ | tail -n 1 | tr -d ' '); \
		case $$free in ''|*[!0-9]*) echo "FAIL  could not read the free space of build/ ($$free)"; exit 1;; esac; \
		if [ $$free -ge $(CI_DISK_GB) ]; then echo "PASS  $$free GB free under build/, at least $(CI_DISK_GB) needed"; \
		else echo "FAIL  $$free GB free under build/, at least $(CI_DISK_GB) needed"; exit 1; fi

test_check_disk_space:
	! $(MAKE) --no-print-directory check_disk_space CI_DISK_GB=1000000 > build/disk_space_bad.log 2>&1
	grep '^FAIL  .* GB free under build/, at least 1000000 needed' build/disk_space_bad.log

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

# release 2.1: the done interrupts once the busy bit reads 0, on the patched RTL copy, on the
# frozen RTL (which must fail in every group) and on a layout netlist
DIRECTED_IRQ_FIX_GROUPS := commit_ready,snapshot_ready,ready_resets
IRQ_FIX_NETLIST ?= $(IRQ_FIX_BUILD)/results/final/kpd.v
DIRECTED_NETLIST_TIME_LIMIT ?= 1800

.PHONY: directed_irq_fix test_directed_irq_fix directed_irq_fix_netlist

directed_irq_fix: $(IRQ_FIX_RTL_STAMP)
	tools/directed.sh --rtl-dir $(IRQ_FIX_RTL_DIR) --build build/directed/irq_fix \
	  --groups presetn_window,$(DIRECTED_IRQ_FIX_GROUPS),frame_err

test_directed_irq_fix: $(IRQ_FIX_RTL_STAMP)
	tests/directed/run_bad_irq_fix.sh --fixed-rtl $(IRQ_FIX_RTL_DIR)

# The netlist is not a prerequisite, so that this target never starts a layout.
directed_irq_fix_netlist:
	tools/directed.sh --netlist $(IRQ_FIX_NETLIST) --build build/directed/irq_fix_netlist \
	  --groups $(DIRECTED_IRQ_FIX_GROUPS) --time-limit $(DIRECTED_NETLIST_TIME_LIMIT)

# scan shift through every chain of the routed netlist
scan:
	tools/scan_shift.sh

scan-bad:
	tests/scan/run_bad.sh --kind skip --chain 0
	tests/scan/run_bad.sh --kind tie --chain 15
