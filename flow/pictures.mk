# Pictures of the cells by unit, of the global route's usage, of the clock trees and of the spare-cell groups:
# `make unit-picture congestion-picture clock-picture spare-picture`

# Another run's flow folder can be drawn with PICTURES_FROM=dir, PICTURES_OUT=dir and PICTURES_WORK_HOME=dir,
# the last for the router's log and scratch folders.
PICTURES_FROM ?= $(FLOW_WORK)
PICTURES_OUT ?= $(FLOW_PICTURES)
PICTURES_WORK_HOME ?= $(CURDIR)/$(FLOW_WORK)
PICTURE_PYTHON ?= python3
PICTURE_SCRIPTS := scripts/unit_picture.py scripts/unit_of_cells.py

.PHONY: unit-picture congestion-picture clock-picture spare-picture

unit-picture: $(PICTURES_OUT)/units.png
congestion-picture: $(PICTURES_OUT)/congestion.png
clock-picture: $(PICTURES_OUT)/clock.png
spare-picture: $(PICTURES_OUT)/spare_groups.png

# Cells by unit after the clock tree, so that its buffers show
$(PICTURES_OUT)/units.png: $(PICTURES_FROM)/cts.def $(PICTURE_SCRIPTS)
	mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/unit_picture.py $< $(KIT_LEFS) --output $@ --table $(@D)/units.tsv

# The grt stage writes its database beside the DEF
$(PICTURES_FROM)/grt.odb: $(PICTURES_FROM)/grt.def ;

# Tracks per gcell as the grt stage's router left them in its database
$(PICTURES_OUT)/congestion.tsv: $(PICTURES_FROM)/grt.odb tools/congestion.tcl flow/fastroute.tcl
	mkdir -p $(@D)
	CONGESTION_ODB=$(abspath $<) CONGESTION_OUT=$(abspath $@) \
	  $(FLOW_RUN) WORK_HOME=$(PICTURES_WORK_HOME) NUM_CORES=$(THREADS) run \
	  RUN_SCRIPT=$(CURDIR)/tools/congestion.tcl RUN_LOG_NAME_STEM=congestion

$(PICTURES_OUT)/congestion.png: $(PICTURES_OUT)/congestion.tsv $(PICTURES_FROM)/grt.def scripts/congestion_picture.py \
    $(PICTURE_SCRIPTS)
	$(PICTURE_PYTHON) scripts/congestion_picture.py $< $(PICTURES_FROM)/grt.def $(KIT_LEFS) --output $@

# Clock trees of the final layout, with a half-size copy as clock_small.png
$(PICTURES_OUT)/clock.png: $(PICTURES_FROM)/final.def scripts/clock_picture.py $(PICTURE_SCRIPTS)
	mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/clock_picture.py $< $(KIT_LEFS) --output $@

# Spare-cell groups of the final layout and their reach, with spare_groups_small.png and spare_groups.tsv beside
$(PICTURES_OUT)/spare_groups.png: $(PICTURES_FROM)/final.def scripts/spare_picture.py scripts/clock_picture.py \
    $(PICTURE_SCRIPTS)
	mkdir -p $(@D)
	$(PICTURE_PYTHON) scripts/spare_picture.py $< $(KIT_LEFS) --output $@
