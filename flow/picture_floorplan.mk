# Floorplan picture of the release 1.1 layout, with the cells coloured by unit

SPARES_BUILD ?= $(KPD_ROOT)/build/spares
SPARES_DEF ?= $(SPARES_BUILD)/results/final/kpd.def
SPARES_NETLIST ?= $(SPARES_BUILD)/results/final/kpd.v

# Another layout can be drawn by setting these four on the command line
FLOORPLAN_PICTURE_DEF ?= $(SPARES_DEF)
FLOORPLAN_PICTURE_NETLIST ?= $(SPARES_NETLIST)
FLOORPLAN_PICTURE_PNG ?= $(SPARES_BUILD)/reports/kpd_floorplan.png
FLOORPLAN_PICTURE_TITLE ?= kpd floorplan, release 1.1 with spare cells
FLOORPLAN_PICTURE_LEFS = $(KIT_CELL_LEF) $(KIT_MACRO_LEFS)
FLOORPLAN_PICTURE_BAD ?= $(SPARES_BUILD)/bad/floorplan_picture
FLOORPLAN_PICTURE_RUN = $(PYTHON_EXE) $(KPD_ROOT)/scripts/floorplan_picture.py --lef $(FLOORPLAN_PICTURE_LEFS)

.PHONY: floorplan_picture floorplan_picture_bad

# The layout is named in the recipes only, because flow/spares.mk can set
# SPARES_DEF and SPARES_NETLIST after this file is read. Nothing is rebuilt
# here, and a missing layout stops the script.
floorplan_picture:
	$(FLOORPLAN_PICTURE_RUN) --def $(FLOORPLAN_PICTURE_DEF) --netlist $(FLOORPLAN_PICTURE_NETLIST) \
		--out $(FLOORPLAN_PICTURE_PNG) --title "$(FLOORPLAN_PICTURE_TITLE)"

# The picture must fail on a netlist line it cannot read (exit 2), and on a
# layout where no register carries a unit's name (exit 1).
floorplan_picture_bad:
	mkdir -p $(FLOORPLAN_PICTURE_BAD)
	sed -n '1,/^END BLOCKAGES/p' $(FLOORPLAN_PICTURE_DEF) > $(FLOORPLAN_PICTURE_BAD)/kpd.def
	sed '0,/ (\.Y(/s// (Y(/' $(FLOORPLAN_PICTURE_NETLIST) > $(FLOORPLAN_PICTURE_BAD)/kpd_unparsed.v
	$(FLOORPLAN_PICTURE_RUN) --def $(FLOORPLAN_PICTURE_BAD)/kpd.def --netlist $(FLOORPLAN_PICTURE_BAD)/kpd_unparsed.v \
		--out $(FLOORPLAN_PICTURE_BAD)/kpd_unparsed.png 2> $(FLOORPLAN_PICTURE_BAD)/unparsed.log; \
		status=$$?; cat $(FLOORPLAN_PICTURE_BAD)/unparsed.log; \
		test $$status -eq 2 && grep -q 'unparsed netlist line' $(FLOORPLAN_PICTURE_BAD)/unparsed.log
	sed 's/\bu_/x_/g; s/\bg_lane/x_lane/g' $(FLOORPLAN_PICTURE_BAD)/kpd.def > $(FLOORPLAN_PICTURE_BAD)/kpd_unnamed.def
	sed 's/\bu_/x_/g; s/\bg_lane/x_lane/g' $(FLOORPLAN_PICTURE_NETLIST) > $(FLOORPLAN_PICTURE_BAD)/kpd_unnamed.v
	$(FLOORPLAN_PICTURE_RUN) --def $(FLOORPLAN_PICTURE_BAD)/kpd_unnamed.def --netlist $(FLOORPLAN_PICTURE_BAD)/kpd_unnamed.v \
		--out $(FLOORPLAN_PICTURE_BAD)/kpd_unnamed.png 2> $(FLOORPLAN_PICTURE_BAD)/unnamed.log; \
		status=$$?; cat $(FLOORPLAN_PICTURE_BAD)/unnamed.log; \
		test $$status -eq 1 && grep -q '^FAIL' $(FLOORPLAN_PICTURE_BAD)/unnamed.log
