# PARTITION LAYOUT
# Each stage runs one script of flow/ from the project's root and saves its database in $(PORT).
OPENROAD ?= openroad
PORT_LAYOUT_SETTINGS := flow/port/config.tcl

.PHONY: floorplan place picture-port check-floorplan
floorplan: $(PORT)/floorplan.odb
place: $(PORT)/place.odb
picture-port: $(PORT)/place.png

# FLOORPLAN
STAMP_FILES_floorplan-port = $(PORT)/synth.v flow/floorplan.tcl $(PORT_LAYOUT_SETTINGS)
STAMP_WORDS_floorplan-port = $(PNR) flow/floorplan.tcl $(PNR_VERSION)
$(PORT)/floorplan.odb: build/stamps/floorplan-port.sum $(PORT)/synth.v
	$(PNR) flow/floorplan.tcl > $(PORT)/floorplan.log 2>&1 || { tail -30 $(PORT)/floorplan.log; exit 1; }

# PLACEMENT
# Scan flops are swapped in, placed, stitched by location, repaired and legalized in one stage.
STAMP_FILES_place-port = $(PORT)/floorplan.odb flow/place.tcl flow/scan.tcl $(PORT_LAYOUT_SETTINGS) constraints/hqm_port.func.sdc
STAMP_WORDS_place-port = $(PNR) flow/place.tcl $(PNR_VERSION)
$(PORT)/place.odb $(PORT)/place.def $(PORT)/place.v $(PORT)/scan_chains.txt &: build/stamps/place-port.sum $(PORT)/floorplan.odb
	$(PNR) flow/place.tcl > $(PORT)/place.log 2>&1 || { tail -30 $(PORT)/place.log; exit 1; }
	sed -n '/^Worst paths/,/^$$/p' $(PORT)/place_timing.rpt

# PICTURE
$(PORT)/place.png: $(PORT)/place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash flow/picture.tcl > $(PORT)/picture.log 2>&1 || { tail -20 $(PORT)/picture.log; exit 1; }

# FLOORPLAN AND SCAN TARGETS
check-floorplan: $(PORT)/place.def
	python3 scripts/check_floorplan.py --def $(PORT)/place.def --config $(PORT_LAYOUT_SETTINGS) --openroad $(OPENROAD)

# CLOCK TREE
# The tree, the port budgets measured on it, and setup and hold repair at the slow and fast corners.
.PHONY: cts route finish views
cts: $(PORT)/cts.odb

PORT_STAGE_FILES := flow/stage.tcl $(PORT_LAYOUT_SETTINGS) constraints/hqm_port.func.sdc
PORT_PLATFORM := $(FLOW_HOME)/platforms/asap7
PORT_MACRO_LEFS := $(PORT_PLATFORM)/lef/fakeram_256x128.lef $(PORT_PLATFORM)/lef/fakeram7_256x32.lef
PYTHON ?= python3

STAMP_FILES_cts-port = $(PORT)/place.odb flow/cts.tcl flow/scan_order.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_cts-port = $(PNR) flow/cts.tcl $(PNR_VERSION)
$(PORT)/cts.odb $(PORT)/scan_chains_cts.txt &: build/stamps/cts-port.sum $(PORT)/place.odb
	$(PNR) flow/cts.tcl > $(PORT)/cts.log 2>&1 || { tail -30 $(PORT)/cts.log; exit 1; }
	head -2 $(PORT)/cts_timing.rpt

# ROUTING
# Global route with no overflow allowed, repair on its wires, detailed route, fill and the router's own check.
route: $(PORT)/route.odb $(PORT)/channels.png

STAMP_FILES_route-port = $(PORT)/cts.odb flow/route.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_route-port = $(PNR) flow/route.tcl $(PNR_VERSION)
$(PORT)/route.odb $(PORT)/global_route.def $(PORT)/global_route.segments &: build/stamps/route-port.sum $(PORT)/cts.odb
	$(PNR) flow/route.tcl > $(PORT)/route.log 2>&1 || { tail -30 $(PORT)/route.log; exit 1; }
	head -2 $(PORT)/route_timing.rpt
	cat $(PORT)/congestion.rpt

# Global-route demand over the macro band, the fullest layer of each gcell against its tracks.
CHANNEL_MAP = $(PYTHON) flow/channel_map.py --def $(PORT)/global_route.def --segments $(PORT)/global_route.segments \
	$(addprefix --lef ,$(PORT_MACRO_LEFS)) --png $(PORT)/channels.png
STAMP_FILES_channels-port = $(PORT)/global_route.def $(PORT)/global_route.segments flow/channel_map.py
STAMP_WORDS_channels-port = $(CHANNEL_MAP)
$(PORT)/channels.png: build/stamps/channels-port.sum $(PORT)/route.odb
	$(CHANNEL_MAP)

# FINISH
# The final database, DEF, netlist and SPEF, the GDS with the kit's cells merged in, and a picture.
finish: $(PORT)/final.gds $(PORT)/final.png

# SPARES
# Clusters of spare cells in place of fill on the routed database, for later metal-only changes.
.PHONY: spares
spares: $(PORT)/spares.odb

STAMP_FILES_spares-port = $(PORT)/route.odb flow/spares.tcl flow/spare_sites.py $(PORT_STAGE_FILES)
STAMP_WORDS_spares-port = LEVEL=port $(PNR) flow/spares.tcl $(PNR_VERSION)
$(PORT)/spares.odb: build/stamps/spares-port.sum $(PORT)/route.odb
	LEVEL=port $(PNR) flow/spares.tcl > $(PORT)/spares.log 2>&1 || { tail -30 $(PORT)/spares.log; exit 1; }
	grep -E '^(spare sites|spares):' $(PORT)/spares.log

STAMP_FILES_finish-port = $(PORT)/spares.odb flow/finish.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_finish-port = $(PNR) flow/finish.tcl $(PNR_VERSION)
$(PORT)/final.odb $(PORT)/final.def $(PORT)/final.v $(PORT)/final.spef &: build/stamps/finish-port.sum $(PORT)/spares.odb
	$(PNR) flow/finish.tcl > $(PORT)/finish.log 2>&1 || { tail -30 $(PORT)/finish.log; exit 1; }
	head -2 $(PORT)/final_timing.rpt

# The routed database before the spares, finished in a folder of its own. Its views are the ones
# that the top is laid out against, so that the spares, which move the partition's boundary timing
# by a few picoseconds, do not start the top's layout again. Sign-off times the top with the final
# views.
PORT_BASE := $(PORT)/base
STAMP_FILES_finish-port-base = $(PORT)/route.odb flow/finish.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_finish-port-base = $(PNR) flow/finish.tcl $(PNR_VERSION)
$(PORT_BASE)/final.odb $(PORT_BASE)/final.spef &: build/stamps/finish-port-base.sum $(PORT)/route.odb
	mkdir -p $(PORT_BASE)
	RESULTS=$(PORT_BASE) FINISH_INPUT=$(PORT)/route.odb $(PNR) flow/finish.tcl > $(PORT_BASE)/finish.log 2>&1 || \
		{ tail -30 $(PORT_BASE)/finish.log; exit 1; }

STAMP_FILES_views-port-base = $(PORT_BASE)/final.odb $(PORT_BASE)/final.spef flow/views.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_views-port-base = $(PNR) flow/views.tcl $(PNR_VERSION)
$(PORT_BASE)/views/hqm_port.lef: build/stamps/views-port-base.sum $(PORT_BASE)/final.odb
	RESULTS=$(PORT_BASE) VIEW=abstract $(PNR) flow/views.tcl > $(PORT_BASE)/views_abstract.log 2>&1 || \
		{ tail -30 $(PORT_BASE)/views_abstract.log; exit 1; }

$(PORT_BASE)/views/hqm_port_%.lib: build/stamps/views-port-base.sum $(PORT_BASE)/final.odb $(PORT_BASE)/final.spef
	RESULTS=$(PORT_BASE) VIEW=$* $(PNR) flow/views.tcl > $(PORT_BASE)/views_$*.log 2>&1 || \
		{ tail -30 $(PORT_BASE)/views_$*.log; exit 1; }

# The macros have no layout in the kit and stay empty cells, drawn by their LEF pins at sign-off.
STREAM_GDS = $(PYTHON) flow/stream_gds.py --def $(PORT)/final.def --top hqm_port --tech $(PORT_PLATFORM)/KLayout/asap7.lyt \
	--lef $(PORT_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,--lef $(PORT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(addprefix --lef ,$(PORT_MACRO_LEFS)) $(foreach vt,R L SL,--gds $(PORT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	--empty fakeram_256x128 --empty fakeram7_256x32 --out $(PORT)/final.gds
STAMP_FILES_gds-port = $(PORT)/final.def flow/stream_gds.py
STAMP_WORDS_gds-port = $(STREAM_GDS)
$(PORT)/final.gds: build/stamps/gds-port.sum $(PORT)/final.def
	$(STREAM_GDS) > $(PORT)/stream.log 2>&1 || { tail -20 $(PORT)/stream.log; exit 1; }
	tail -1 $(PORT)/stream.log

STAMP_FILES_final-picture-port = $(PORT)/final.def flow/final_picture.tcl
STAMP_WORDS_final-picture-port = $(OPENROAD) flow/final_picture.tcl
$(PORT)/final.png: build/stamps/final-picture-port.sum $(PORT)/final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PORT)/final.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash flow/final_picture.tcl \
		> $(PORT)/final_picture.log 2>&1 || { tail -20 $(PORT)/final_picture.log; exit 1; }

# VIEWS
# The abstract and one timing model per corner, each written in a session of its own.
views: $(PORT)/views/hqm_port.lef $(foreach corner,slow typical fast,$(PORT)/views/hqm_port_$(corner).lib)

STAMP_FILES_views-port = $(PORT)/final.odb $(PORT)/final.spef flow/views.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_views-port = $(PNR) flow/views.tcl $(PNR_VERSION)
$(PORT)/views/hqm_port.lef: build/stamps/views-port.sum $(PORT)/final.odb
	VIEW=abstract $(PNR) flow/views.tcl > $(PORT)/views_abstract.log 2>&1 || { tail -30 $(PORT)/views_abstract.log; exit 1; }

$(PORT)/views/hqm_port_%.lib: build/stamps/views-port.sum $(PORT)/final.odb $(PORT)/final.spef
	VIEW=$* $(PNR) flow/views.tcl > $(PORT)/views_$*.log 2>&1 || { tail -30 $(PORT)/views_$*.log; exit 1; }

# HOLD BUFFERS
# The routed partition's hold buffers counted by what they delay.
.PHONY: hold-classes-port
hold-classes-port: $(PORT)/hold_classes.txt
$(PORT)/hold_classes.txt: $(PORT)/final.odb flow/hold_classes.tcl
	HOLD_DB=$< HOLD_REPORT=$@ $(PNR) flow/hold_classes.tcl > $(PORT)/hold_classes.log 2>&1 || { tail -20 $(PORT)/hold_classes.log; exit 1; }
	cat $@
