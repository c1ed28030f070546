# Sign-off of kpd from a clean state: the layout flow, the hand-off views,
# the ECO of the late kit update, the sign-off runs and the project's own checks

SIGNOFF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIGNOFF_MAKEFILE := $(abspath $(firstword $(MAKEFILE_LIST)))
SIGNOFF_THREADS ?= 8
SIGNOFF_OUT ?= build/signoff/kpd
SIGNOFF_STAGES = synth place cts global_route route gds views eco eco_gds
SIGNOFF_CHECKS = check_floorplan check_utilization check_hold_share check_views xstate scan equiv \
	check_eco_kit check_eco_cells check_eco_macros eco_signoff_run

# The sign-off reads the layout from its variable, so it follows FLOW_BUILD.
SIGNOFF_LAYOUT = $(patsubst $(SIGNOFF_ROOT)/%,%,$(abspath $(FLOW_BUILD)))

.PHONY: signoff signoff_run

# The stages run in order in one serial make. The sign-off run and the checks
# go in a second one with -k, so that every check runs and reports even after
# a failure, and the target still fails at the end.
signoff:
	rm -rf $(FLOW_BUILD) $(ECO_BUILD)
	$(MAKE) -j1 -C $(SIGNOFF_ROOT) -f $(SIGNOFF_MAKEFILE) $(SIGNOFF_STAGES)
	$(MAKE) -j1 -k -C $(SIGNOFF_ROOT) -f $(SIGNOFF_MAKEFILE) signoff_run $(SIGNOFF_CHECKS)

signoff_run:
	cd $(SIGNOFF_ROOT) && signoff run signoff/kpd.toml -D layout=$(SIGNOFF_LAYOUT) -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)
