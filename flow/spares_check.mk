# Own check of the spare clusters, ties and decap of release 1.1

# Fallbacks for use without flow/spares.mk
SPARES_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KPD_ROOT ?= $(SPARES_CHECK_ROOT)
SPARES_BUILD ?= $(KPD_ROOT)/build/spares
SPARES_DEF ?= $(SPARES_BUILD)/results/final/kpd.def
SPARES_NETLIST ?= $(SPARES_BUILD)/results/final/kpd.v
LAYOUT_LEFS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
	$(wildcard $(FLOW_HOME)/platforms/ihp-sg13g2/lef/RM_IHPSG13_*.lef) \
	$(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_*.lef)

SPARES_CHECK = python3 $(KPD_ROOT)/eco/check_spares.py --config $(KPD_ROOT)/eco/spares.toml \
	--update $(KPD_ROOT)/eco/kit_update.toml --lef $(LAYOUT_LEFS)
SPARES_BAD = $(SPARES_BUILD)/bad

# Runs the check on one bad input and wants exit 1 with the given FAIL line
spares_bad_run = $(SPARES_CHECK) --def $(1) --netlist $(2) > $(SPARES_BAD)/$(3).log; \
	status=$$?; grep '^FAIL $(4):' $(SPARES_BAD)/$(3).log; tail -1 $(SPARES_BAD)/$(3).log; \
	test $$status -eq 1 && grep -q '^FAIL $(4):' $(SPARES_BAD)/$(3).log

.PHONY: check_spares test_check_spares

# The layout is not a prerequisite of either target. A SPARES_DEF given on
# the command line would also rename the spares stage's own rule, and make
# would then run that stage over the given file.
check_spares:
	$(SPARES_CHECK) --def $(SPARES_DEF) --netlist $(SPARES_NETLIST)

# Three bad copies of the layout must fail: (a) the cluster that covers the
# most logic cells removed from the DEF, (b) a spare inverter driving a
# functional net, (c) a spare flop's scan input on a functional flop's Q.
# The layout itself may already fail the reach, so (a) must also leave more
# cells beyond it than the layout does.
test_check_spares:
	rm -rf $(SPARES_BAD)
	mkdir -p $(SPARES_BAD)
	$(SPARES_CHECK) --def $(SPARES_DEF) --netlist $(SPARES_NETLIST) --clusters $(SPARES_BAD)/clusters.tsv \
		> $(SPARES_BAD)/layout.log; test $$? -le 1 || { tail -1 $(SPARES_BAD)/layout.log; exit 1; }
	cluster=$$(awk -F '\t' 'NR > 1 && $$6 > most { most = $$6; name = $$1 } END { print name }' \
		$(SPARES_BAD)/clusters.tsv); \
	test -n "$$cluster" || { echo "no spare cluster in $(SPARES_DEF)"; exit 1; }; \
	echo "removing cluster $$cluster"; \
	awk -v prefix="spare_c$${cluster}_" 'FNR == 1 { pass += 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && $$1 == "-" && index($$2, prefix) == 1 { removed += pass == 1; next } \
		/^COMPONENTS / { inside = 1; if (pass == 2) print "COMPONENTS", $$2 - removed, ";"; next } \
		pass == 2 { print }' $(SPARES_DEF) $(SPARES_DEF) > $(SPARES_BAD)/kpd_cluster.def
	$(call spares_bad_run,$(SPARES_BAD)/kpd_cluster.def,$(SPARES_NETLIST),cluster,reach) && \
		before=$$(grep -o '[0-9]* cells beyond the limit' $(SPARES_BAD)/layout.log | cut -d ' ' -f 1); \
		after=$$(grep -o '[0-9]* cells beyond the limit' $(SPARES_BAD)/cluster.log | cut -d ' ' -f 1); \
		echo "cells beyond the reach: $${before:-0} in the layout, $${after:-0} without the cluster"; \
		test "$${after:-0}" -gt "$${before:-0}"
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		spare = re.search(r"^ sg13g2_inv_\d+ (spare_c\d{3}_\S+) \((.*?)\);$$", text, re.M | re.S); \
		logic = re.search(r"^ sg13g2_inv_\d+ (?!spare_)\S+ +\([^;]*?\.Y\(([^()]+)\)", text, re.M); \
		spare and logic or sys.exit(f"no spare and no functional cell to pair in {sys.argv[1]}"); \
		print(f"{spare[1]} Y on {logic[1]}"); \
		text = text[:spare.end(2)] + f",\n    .Y({logic[1]})" + text[spare.end(2):]; \
		open(sys.argv[2], "w").write(text)' $(SPARES_NETLIST) $(SPARES_BAD)/kpd_output.v
	$(call spares_bad_run,$(SPARES_DEF),$(SPARES_BAD)/kpd_output.v,output,outputs)
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
		spare = re.search(r"^ sg13g2_sdfrbp_\w+ (spare_c\d{3}_\S+) \((.*?)\);$$", text, re.M | re.S); \
		logic = re.search(r"^ sg13g2_sdfrbp_\w+ (?!spare_)\S+ +\([^;]*?\.Q\(([^()]+)\)", text, re.M); \
		spare and logic or sys.exit(f"no spare and no functional cell to pair in {sys.argv[1]}"); \
		print(f"{spare[1]} SCD on {logic[1]}"); \
		pins, count = re.subn(r"\.SCD\([^()]*\)", lambda match: f".SCD({logic[1]})", spare[2]); \
		pins = pins if count else pins + f",\n    .SCD({logic[1]})"; \
		open(sys.argv[2], "w").write(text[:spare.start(2)] + pins + text[spare.end(2):])' \
		$(SPARES_NETLIST) $(SPARES_BAD)/kpd_chain.v
	$(call spares_bad_run,$(SPARES_DEF),$(SPARES_BAD)/kpd_chain.v,chain,scan)
