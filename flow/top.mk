# TOP LAYOUT
# Each stage runs one script of flow/ from the project's root and saves its database in $(TOP).
# The partition comes in by its routed views, which flow/port.mk makes.
OPENROAD ?= openroad
TOP_LAYOUT_SETTINGS := flow/top/config.tcl flow/top/procs.tcl
PORT_ABSTRACT := $(PORT)/base/views/hqm_port.lef
PORT_SLOW_LIB := $(PORT)/base/views/hqm_port_slow.lib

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
STAMP_FILES_place-top = $(TOP)/floorplan.odb flow/top_place.tcl flow/top_scan.tcl flow/top_lanes.tcl $(TOP_LAYOUT_SETTINGS) \
  tools/hooks/top_place_settings.tcl tools/hooks/strip_net_layers.tcl \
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

# CLOCK TREE
# Lane repeaters and register-bus stages spread, the trees of both clocks, the port budgets
# measured on them, and setup and hold repair at the slow and fast corners.
.PHONY: cts-top route-top eco-top finish-top
cts-top: $(TOP)/cts.odb

PORT_FAST_LIB := $(PORT)/base/views/hqm_port_fast.lib
TOP_STAGE_FILES := flow/stage.tcl $(TOP_LAYOUT_SETTINGS) constraints/hqm.func.sdc $(PORT_SLOW_LIB) $(PORT_FAST_LIB)

STAMP_FILES_cts-top = $(TOP)/place.odb flow/top_cts.tcl flow/scan_order.tcl $(TOP_STAGE_FILES)
STAMP_WORDS_cts-top = $(PNR) flow/top_cts.tcl $(PNR_VERSION)
$(TOP)/cts.odb $(TOP)/scan_chains_cts.txt &: build/stamps/cts-top.sum $(TOP)/place.odb $(PORT_FAST_LIB)
	$(PNR) flow/top_cts.tcl > $(TOP)/cts.log 2>&1 || { tail -30 $(TOP)/cts.log; exit 1; }
	head -2 $(TOP)/reports/cts_timing.rpt

# ROUTING
# Global route (its overflow reported), repair on its wires, detailed route, fill and the router's check.
route-top: $(TOP)/route.odb

STAMP_FILES_route-top = $(TOP)/cts.odb flow/top_route.tcl tools/hooks/hold_repair.tcl tools/hooks/routed_repair.tcl \
  $(TOP_STAGE_FILES)
STAMP_WORDS_route-top = $(PNR) flow/top_route.tcl $(PNR_VERSION)
$(TOP)/route.odb: build/stamps/route-top.sum $(TOP)/cts.odb
	$(PNR) flow/top_route.tcl > $(TOP)/route.log 2>&1 || { tail -30 $(TOP)/route.log; exit 1; }
	cat $(TOP)/reports/route_congestion.rpt
	head -2 $(TOP)/reports/route_timing.rpt

# STRIP MAP
# The routing stage's first global route, run again on the tree's database, with the strip's
# horizontal use of M2, M4 and M6 drawn gcell by gcell and the edges over capacity marked.
.PHONY: strip-map-top
strip-map-top: $(TOP)/reports/strip_map.png

STRIP_MAP_FILES := $(addprefix $(TOP)/reports/strip_map,_gcells.txt _overflow.rpt _summary.txt)
$(STRIP_MAP_FILES) &: $(TOP)/cts.odb flow/strip_map.tcl flow/stage.tcl $(TOP_LAYOUT_SETTINGS)
	$(PNR) flow/strip_map.tcl > $(TOP)/reports/strip_map.log 2>&1 || { tail -30 $(TOP)/reports/strip_map.log; exit 1; }
	cat $(TOP)/reports/strip_map_summary.txt

$(TOP)/reports/strip_map.png: $(STRIP_MAP_FILES) flow/strip_map.py flow/channel_map.py
	$(PYTHON) flow/strip_map.py --gcells $(TOP)/reports/strip_map_gcells.txt \
	  --overflow $(TOP)/reports/strip_map_overflow.rpt --png $@

# ECO
# Slew, load and hold repaired on the routed wires, with only new and resized cells moved
# and only their nets routed again.
eco-top: $(TOP)/eco.odb

STAMP_FILES_eco-top = $(TOP)/route.odb flow/top_eco.tcl tools/hooks/hold_repair.tcl $(TOP_STAGE_FILES)
STAMP_WORDS_eco-top = $(PNR) flow/top_eco.tcl $(PNR_VERSION)
$(TOP)/eco.odb: build/stamps/eco-top.sum $(TOP)/route.odb
	$(PNR) flow/top_eco.tcl > $(TOP)/eco.log 2>&1 || { tail -30 $(TOP)/eco.log; exit 1; }
	head -2 $(TOP)/reports/eco_timing.rpt

# FINISH
# The final database, DEF, netlist and SPEF, the GDS with the partition's and the kit's cells
# merged in, and a picture.
finish-top: $(TOP)/final.gds $(TOP)/final.png

# SPARES
# Clusters of spare cells in place of fill, after the repair on the routed wires.
.PHONY: spares-top-layout
spares-top-layout: $(TOP)/spares.odb

STAMP_FILES_spares-top = $(TOP)/eco.odb flow/spares.tcl flow/spare_sites.py $(TOP_STAGE_FILES)
STAMP_WORDS_spares-top = LEVEL=top $(PNR) flow/spares.tcl $(PNR_VERSION)
$(TOP)/spares.odb: build/stamps/spares-top.sum $(TOP)/eco.odb
	LEVEL=top $(PNR) flow/spares.tcl > $(TOP)/spares.log 2>&1 || { tail -30 $(TOP)/spares.log; exit 1; }
	grep -E '^(spare sites|spares):' $(TOP)/spares.log

STAMP_FILES_finish-top = $(TOP)/spares.odb flow/top_finish.tcl $(TOP_STAGE_FILES)
STAMP_WORDS_finish-top = $(PNR) flow/top_finish.tcl $(PNR_VERSION)
$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: build/stamps/finish-top.sum $(TOP)/spares.odb
	$(PNR) flow/top_finish.tcl > $(TOP)/finish.log 2>&1 || { tail -30 $(TOP)/finish.log; exit 1; }
	head -2 $(TOP)/reports/final_timing.rpt

PYTHON ?= python3
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_TOP_GDS = $(PYTHON) flow/top_stream_gds.py --def $(TOP)/final.def --top hqm --tech $(TOP_PLATFORM)/KLayout/asap7.lyt \
	--lef $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,--lef $(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(PORT)/views/hqm_port.lef --partition $(PORT)/final.gds \
	$(foreach vt,R L SL,--gds $(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --out $(TOP)/final.gds
STAMP_FILES_gds-top = $(TOP)/final.def $(PORT)/final.gds $(PORT)/views/hqm_port.lef flow/top_stream_gds.py
STAMP_WORDS_gds-top = $(STREAM_TOP_GDS)
$(TOP)/final.gds: build/stamps/gds-top.sum $(TOP)/final.def $(PORT)/final.gds
	$(STREAM_TOP_GDS) > $(TOP)/stream.log 2>&1 || { tail -20 $(TOP)/stream.log; exit 1; }
	tail -1 $(TOP)/stream.log

$(TOP)/final.png: $(TOP)/final.def $(PORT_ABSTRACT) flow/top_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TOP)/final_full.png \
	  $(OPENROAD) -exit -no_splash flow/top_picture.tcl > $(TOP)/final_picture.log 2>&1 || { tail -20 $(TOP)/final_picture.log; exit 1; }
	convert $(TOP)/final_full.png -resize 2400x $@

# HOLD BUFFERS
# The routed top's hold buffers counted by what they delay.
.PHONY: hold-classes-top
hold-classes-top: $(TOP)/reports/hold_classes.txt
$(TOP)/reports/hold_classes.txt: $(TOP)/final.odb flow/hold_classes.tcl
	HOLD_DB=$< HOLD_REPORT=$@ $(PNR) flow/hold_classes.tcl > $(TOP)/reports/hold_classes.log 2>&1 || { tail -20 $(TOP)/reports/hold_classes.log; exit 1; }
	cat $@
