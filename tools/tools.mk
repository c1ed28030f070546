# Tools of the implementation flow and their options.

# Synthesis: gatesyn, driven by its own Tcl script
SYNTH_EXE ?= gatesyn
SYNTH_THREADS ?= 4
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl
# The constraints source sdc.tcl of the sign-off installation, so gatesyn must be allowed to read its folder.
SYNTH_SDC_DIR ?= /opt/signoff
SYNTH_CMD = $(SYNTH_EXE) $(SYNTH_SCRIPT)
# Release 2.0: the same synthesis, with clock gates inferred from enables
SYNTH_GATED_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth_gated.tcl
SYNTH_GATED_CMD = $(SYNTH_EXE) $(SYNTH_GATED_SCRIPT)

# Place and route: laypnr, which takes OpenROAD's commands, drives the ORFS make flow
export OPENROAD_EXE ?= $(shell command -v laypnr)
export OPENSTA_EXE ?= $(shell command -v sta)
export YOSYS_EXE ?= $(shell command -v yosys)

# ECO repairs in laypnr: no cell moves or rebuilt logic cones, and no hold
# padding at ends that already meet the margin, so that only repaired cells change
ECO_SETUP_REPAIR_ARGS ?= -skip_remap -skip_cell_moves -skip_placing_again
ECO_HOLD_REPAIR_ARGS ?= -hold_missed_only -skip_cell_moves -skip_placing_again

# Equivalence: eqcheck, on a reference that gatesyn writes
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv.mk

# Wiring check after routing: a Tcl file that the layout scripts source, and
# that sets wiring_faults to the count of opens and dead ends
WIRING_CHECK_TCL := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/wiring_check.tcl
