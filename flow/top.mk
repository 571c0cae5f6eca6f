# TOP LAYOUT
# Each stage runs one script of flow/ from the project's root and saves its database in $(TOP).
# The partition comes in by its routed views, which flow/port.mk makes.
OPENROAD ?= openroad
TOP_LAYOUT_SETTINGS := flow/top/config.tcl flow/top/procs.tcl
PORT_ABSTRACT := $(PORT)/views/hqm_port.lef
PORT_SLOW_LIB := $(PORT)/views/hqm_port_slow.lib

.PHONY: floorplan-top place-top picture-top
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
picture-top: $(TOP)/place.png

# FLOORPLAN
STAMP_FILES_floorplan-top = $(TOP)/synth.v $(PORT_ABSTRACT) flow/top_floorplan.tcl $(TOP_LAYOUT_SETTINGS)
STAMP_WORDS_floorplan-top = $(PNR) flow/top_floorplan.tcl $(PNR_VERSION)
$(TOP)/floorplan.odb $(TOP)/floorplan.def &: build/stamps/floorplan-top.sum $(TOP)/synth.v $(PORT_ABSTRACT)
	$(PNR) flow/top_floorplan.tcl > $(TOP)/floorplan.log 2>&1 || { tail -30 $(TOP)/floorplan.log; exit 1; }

# PLACEMENT
# Scan flops are swapped in, placed, stitched by location, repaired and legalized in one stage,
# followed by a global route for the strip's congestion.
STAMP_FILES_place-top = $(TOP)/floorplan.odb flow/top_place.tcl flow/top_scan.tcl $(TOP_LAYOUT_SETTINGS) \
  constraints/hqm.func.sdc $(PORT_SLOW_LIB)
STAMP_WORDS_place-top = $(PNR) flow/top_place.tcl $(PNR_VERSION)
$(TOP)/place.odb $(TOP)/place.def $(TOP)/place.v &: build/stamps/place-top.sum $(TOP)/floorplan.odb $(PORT_SLOW_LIB)
	$(PNR) flow/top_place.tcl > $(TOP)/place.log 2>&1 || { tail -30 $(TOP)/place.log; exit 1; }
	cat $(TOP)/reports/place_summary.txt

# PICTURE
# Drawn large enough for single cells to show, then scaled down.
$(TOP)/place.png: $(TOP)/place.def $(PORT_ABSTRACT) flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TOP)/place_full.png \
	  $(OPENROAD) -exit -no_splash flow/top_picture.tcl > $(TOP)/picture.log 2>&1 || { tail -20 $(TOP)/picture.log; exit 1; }
	convert $(TOP)/place_full.png -resize 2400x $@
