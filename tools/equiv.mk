# Equivalence of the newest layout netlist with the RTL: gatesyn writes the reference, eqcheck proves it

EQUIV_EXE ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_BUDGET_S ?= 1800
EQUIV_JOB := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv.yaml.in

# The newest netlist of the layout: placed, or final once routed
EQUIV_NETLIST ?= $(shell ls -t $(PLACE_NETLIST) $(FINAL_NETLIST) 2>/dev/null | head -1)

# eqcheck refuses a path through a symbolic link (build/ is one) and inputs
# in its own folder, so it runs in the resolved folder with its inputs in in/.
EQUIV_DIR = $(shell realpath -m $(FLOW_BUILD))/equiv
EQUIV_LIBERTY = $(KIT_CELL_SLOW_LIB) $(KIT_MACRO_SLOW_LIBS)
equiv_comma := ,
equiv_space := $(subst ,, )
EQUIV_LIBERTY_LIST = $(subst $(equiv_space),$(equiv_comma) ,$(strip $(foreach lib,$(EQUIV_LIBERTY),'$(lib)')))

# Scan is compared in functional mode: the scan outputs are the stitched
# chains in the layout and ties in the RTL, so both sides lose them.
EQUIV_REMOVED_PORT := scan_out

# A netlist with clock gates from synthesis is proved with synthesis's hints,
# each gate standing for the enable that it replaced.
EQUIV_HINTS ?=

.PHONY: equiv

equiv:
	@netlist=$(EQUIV_NETLIST); \
	if [ ! -f "$$netlist" ]; then echo "equiv: no layout netlist '$$netlist', run make place first"; exit 1; fi; \
	echo "equiv: $$netlist against the RTL"; \
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
	$(SYNTH_EXE) ref --top kpd -G LANES=$(LANES) $(foreach lib,$(EQUIV_LIBERTY),--lib $(lib)) \
		--remove-port $(EQUIV_REMOVED_PORT) --findings $(EQUIV_DIR)/in/ref.findings \
		-o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }; \
	python3 $(KPD_ROOT)/scripts/strip_ports.py $$netlist $(EQUIV_DIR)/in/net.v --top kpd --port $(EQUIV_REMOVED_PORT) \
		|| exit 1; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml; \
	if [ -n "$(EQUIV_HINTS)" ]; then \
		cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints && \
		printf "clock_gates: as_enables\nhints: ['in/hints']\n" >> $(EQUIV_DIR)/job.yaml || exit 1; \
	fi; \
	start=$$(date +%s); \
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	echo "equiv: exit status $$status after $$seconds s, log in $(EQUIV_DIR)/run.log"; \
	exit $$status

# One netlist against another, both without their scan outputs: a layout
# netlist against the synthesis netlist that it was built from. Two
# syntheses of one RTL merge and copy registers differently, so they are
# compared from a reset of both domains (EQUIV_MODE=reset).
EQUIV_NETLISTS_JOB := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equiv_netlists.yaml.in
EQUIV_MODE ?= replace
EQUIV_RESET_LINES = $(if $(filter reset,$(EQUIV_MODE)),reset: {rst_n: 0$(equiv_comma) presetn: 0}\nreset_cycles: 4\n)

.PHONY: equiv_netlists

equiv_netlists:
	@test -f "$(EQUIV_GOLDEN)" || { echo "equiv: no golden netlist '$(EQUIV_GOLDEN)'"; exit 1; }; \
	test -f "$(EQUIV_NETLIST)" || { echo "equiv: no netlist '$(EQUIV_NETLIST)'"; exit 1; }; \
	echo "equiv: $(EQUIV_NETLIST) against $(EQUIV_GOLDEN)"; \
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in && \
	python3 $(KPD_ROOT)/scripts/strip_ports.py $(EQUIV_GOLDEN) $(EQUIV_DIR)/in/golden.v --top kpd --port $(EQUIV_REMOVED_PORT) \
		|| exit 1; \
	python3 $(KPD_ROOT)/scripts/strip_ports.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v --top kpd --port $(EQUIV_REMOVED_PORT) \
		|| exit 1; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY_LIST)|" -e "s|@MODE@|$(EQUIV_MODE)|" \
		-e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
		$(EQUIV_NETLISTS_JOB) > $(EQUIV_DIR)/job.yaml; \
	printf "$(EQUIV_RESET_LINES)" >> $(EQUIV_DIR)/job.yaml; \
	start=$$(date +%s); \
	cd $(EQUIV_DIR) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -h 'Verdict' run.log | sed 's/^.*\] //'; \
	echo "equiv: exit status $$status after $$seconds s, log in $(EQUIV_DIR)/run.log"; \
	exit $$status
