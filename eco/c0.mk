# C0 RTL
# A copy of B0's RTL with the C0 patch applied, exactly and without fuzz.
C0 := build/c0
C0_RTL := $(patsubst rtl/%,$(C0)/rtl/%,$(wildcard rtl/*.sv))
C0_PORT_RTL := $(patsubst rtl/%,$(C0)/rtl/%,$(PORT_RTL))
C0_TOP_RTL := $(patsubst rtl/%,$(C0)/rtl/%,$(TOP_RTL))

.PHONY: rtl-c0
rtl-c0: $(C0_RTL)

STAMP_FILES_rtl-c0 = $(B0_RTL) eco/c0.patch
STAMP_WORDS_rtl-c0 = patch -p2 --fuzz=0
$(C0_RTL) &: build/stamps/rtl-c0.sum
	rm -rf $(C0)/rtl $(C0)/rtl.new
	mkdir -p $(C0)
	cp -r $(B0)/rtl $(C0)/rtl.new
	patch -d $(C0)/rtl.new -p2 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/c0.patch
	mv $(C0)/rtl.new $(C0)/rtl

# C0 TESTBENCH
# B0's bench with the C0 bench patch applied.
C0_TB := $(patsubst tb/%,$(C0)/tb/%,$(wildcard tb/*.sv tb/models/*.v))

.PHONY: tb-c0
tb-c0: $(C0_TB)

STAMP_FILES_tb-c0 = $(B0_TB) eco/c0_tb.patch
STAMP_WORDS_tb-c0 = patch -p2 --fuzz=0
$(C0_TB) &: build/stamps/tb-c0.sum
	rm -rf $(C0)/tb $(C0)/tb.new
	mkdir -p $(C0)
	cp -r $(B0)/tb $(C0)/tb.new
	patch -d $(C0)/tb.new -p2 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/c0_tb.patch
	mv $(C0)/tb.new $(C0)/tb

# C0 SYNTHESIS
# The reference of C0's equivalence at each level, and the netlists from which its patch is found.
.PHONY: synth-port-c0 synth-top-c0
synth-port-c0: $(C0)/hqm_port/synth.v
synth-top-c0: $(C0)/hqm/synth.v

STAMP_FILES_synth-port-c0 = $(C0_PORT_RTL) constraints/hqm_port.func.sdc $(SYNTH_TOOL_FILES)
STAMP_WORDS_synth-port-c0 = $(call SYNTH,hqm_port,$(C0)/hqm_port,$(C0_PORT_RTL)) $(SYNTH_VERSION)
$(C0)/hqm_port/synth.v: build/stamps/synth-port-c0.sum
	mkdir -p $(@D)
	$(call SYNTH,hqm_port,$(@D),$(C0_PORT_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/synth_counts.txt

STAMP_FILES_synth-top-c0 = $(C0_TOP_RTL) constraints/hqm.func.sdc $(SYNTH_TOOL_FILES)
STAMP_WORDS_synth-top-c0 = $(call SYNTH,hqm,$(C0)/hqm,$(C0_TOP_RTL)) $(SYNTH_VERSION)
$(C0)/hqm/synth.v: build/stamps/synth-top-c0.sum
	mkdir -p $(@D)
	$(call SYNTH,hqm,$(@D),$(C0_TOP_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/synth_counts.txt

# C0 PATCH
# The change found in each level's routed B0 netlist, as spare gates and moved loads.
C0_PORT := $(C0)/hqm_port
C0_TOP := $(C0)/hqm
B0_TOP_BASE := $(TOP)

STAMP_FILES_patch-port-c0 = $(B0_PORT)/final.v $(B0_PORT)/final.def $(C0_PORT)/synth.v eco/c0_patch.py eco/netlist_sim.py
STAMP_WORDS_patch-port-c0 = python3 eco/c0_patch.py --level hqm_port $(KIT_LIBERTY)
$(C0_PORT)/patch.tcl $(C0_PORT)/patch.txt &: build/stamps/patch-port-c0.sum $(B0_PORT)/final.v $(C0_PORT)/synth.v
	python3 eco/c0_patch.py --level hqm_port --b0 $(B0_PORT)/final.v --b0-def $(B0_PORT)/final.def --c0 $(C0_PORT)/synth.v \
		$(addprefix --lib ,$(KIT_LIBERTY)) --tcl $(C0_PORT)/patch.tcl --report $(C0_PORT)/patch.txt

STAMP_FILES_patch-top-c0 = $(B0_TOP_BASE)/final.v $(B0_TOP_BASE)/final.def $(C0_TOP)/synth.v eco/c0_patch.py eco/netlist_sim.py
STAMP_WORDS_patch-top-c0 = python3 eco/c0_patch.py --level hqm $(KIT_LIBERTY)
$(C0_TOP)/patch.tcl $(C0_TOP)/patch.txt &: build/stamps/patch-top-c0.sum $(B0_TOP_BASE)/final.v $(C0_TOP)/synth.v
	python3 eco/c0_patch.py --level hqm --b0 $(B0_TOP_BASE)/final.v --b0-def $(B0_TOP_BASE)/final.def --c0 $(C0_TOP)/synth.v \
		$(addprefix --lib ,$(KIT_LIBERTY)) --tcl $(C0_TOP)/patch.tcl --report $(C0_TOP)/patch.txt

# C0 LAYOUT
# One stage a level on the routed B0 database: the used spares leave their ties, the loads move, and
# only the touched nets are routed again.
.PHONY: eco-c0 eco-port-c0 eco-top-c0 views-c0
eco-c0: eco-port-c0 eco-top-c0
eco-port-c0: $(C0_PORT)/final.gds views-c0
eco-top-c0: $(C0_TOP)/final.gds

STAMP_FILES_eco-port-c0 = $(B0_PORT)/final.odb $(B0_PORT)/final.spef $(C0_PORT)/patch.tcl eco/c0_layout.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_eco-port-c0 = LEVEL=port $(PNR) eco/c0_layout.tcl $(PNR_VERSION)
$(C0_PORT)/final.odb $(C0_PORT)/final.def $(C0_PORT)/final.v $(C0_PORT)/final.spef $(C0_PORT)/scan_chains_cts.txt &: \
		build/stamps/eco-port-c0.sum $(B0_PORT)/final.odb $(C0_PORT)/patch.tcl
	cp $(B0_PORT)/scan_chains_cts.txt $(C0_PORT)/scan_chains_cts.txt
	LEVEL=port RESULTS=$(C0_PORT) BASE=$(B0_PORT) PATCH=$(C0_PORT)/patch.tcl $(PNR) eco/c0_layout.tcl > $(C0_PORT)/eco.log 2>&1 || \
		{ tail -30 $(C0_PORT)/eco.log; exit 1; }
	head -1 $(C0_PORT)/eco_changes.txt
	head -2 $(C0_PORT)/final_timing.rpt

STREAM_GDS_C0 = $(subst $(PORT)/final,$(C0_PORT)/final,$(STREAM_GDS))
STAMP_FILES_gds-port-c0 = $(C0_PORT)/final.def flow/stream_gds.py
STAMP_WORDS_gds-port-c0 = $(STREAM_GDS_C0)
$(C0_PORT)/final.gds: build/stamps/gds-port-c0.sum $(C0_PORT)/final.def
	$(STREAM_GDS_C0) > $(C0_PORT)/stream.log 2>&1 || { tail -20 $(C0_PORT)/stream.log; exit 1; }
	tail -1 $(C0_PORT)/stream.log

views-c0: $(C0_PORT)/views/hqm_port.lef $(foreach corner,slow typical fast,$(C0_PORT)/views/hqm_port_$(corner).lib)

STAMP_FILES_views-port-c0 = $(C0_PORT)/final.odb $(C0_PORT)/final.spef flow/views.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_views-port-c0 = $(PNR) flow/views.tcl $(PNR_VERSION)
$(C0_PORT)/views/hqm_port.lef: build/stamps/views-port-c0.sum $(C0_PORT)/final.odb
	RESULTS=$(C0_PORT) VIEW=abstract $(PNR) flow/views.tcl > $(C0_PORT)/views_abstract.log 2>&1 || \
		{ tail -30 $(C0_PORT)/views_abstract.log; exit 1; }

$(C0_PORT)/views/hqm_port_%.lib: build/stamps/views-port-c0.sum $(C0_PORT)/final.odb $(C0_PORT)/final.spef
	RESULTS=$(C0_PORT) VIEW=$* $(PNR) flow/views.tcl > $(C0_PORT)/views_$*.log 2>&1 || \
		{ tail -30 $(C0_PORT)/views_$*.log; exit 1; }

# The top's change is timed with the C0 partition's models.
STAMP_FILES_eco-top-c0 = $(B0_TOP_BASE)/final.odb $(B0_TOP_BASE)/final.spef $(C0_TOP)/patch.tcl eco/c0_layout.tcl \
	$(C0_PORT)/views/hqm_port_slow.lib $(C0_PORT)/views/hqm_port_fast.lib $(filter-out $(PORT_SLOW_LIB) $(PORT_FAST_LIB),$(TOP_STAGE_FILES))
STAMP_WORDS_eco-top-c0 = LEVEL=top $(PNR) eco/c0_layout.tcl $(PNR_VERSION)
$(C0_TOP)/final.odb $(C0_TOP)/final.def $(C0_TOP)/final.v $(C0_TOP)/final.spef $(C0_TOP)/scan_chains_cts.txt &: \
		build/stamps/eco-top-c0.sum $(B0_TOP_BASE)/final.odb $(C0_TOP)/patch.tcl $(C0_PORT)/views/hqm_port_slow.lib
	mkdir -p $(C0_TOP)
	cp $(B0_TOP_BASE)/scan_chains_cts.txt $(C0_TOP)/scan_chains_cts.txt
	LEVEL=top TOP_RESULTS=$(C0_TOP) BASE=$(B0_TOP_BASE) PATCH=$(C0_TOP)/patch.tcl PORT_LIB=$(C0_PORT)/views/hqm_port_slow.lib \
		$(PNR) eco/c0_layout.tcl > $(C0_TOP)/eco.log 2>&1 || { tail -30 $(C0_TOP)/eco.log; exit 1; }
	head -1 $(C0_TOP)/eco_changes.txt
	head -2 $(C0_TOP)/final_timing.rpt

STREAM_TOP_GDS_C0 = $(subst --def $(TOP)/,--def $(C0_TOP)/,$(subst --out $(TOP)/,--out $(C0_TOP)/,$(subst $(PORT)/,$(C0_PORT)/,$(STREAM_TOP_GDS))))
STAMP_FILES_gds-top-c0 = $(C0_TOP)/final.def $(C0_PORT)/final.gds $(C0_PORT)/views/hqm_port.lef flow/top_stream_gds.py
STAMP_WORDS_gds-top-c0 = $(STREAM_TOP_GDS_C0)
$(C0_TOP)/final.gds: build/stamps/gds-top-c0.sum $(C0_TOP)/final.def $(C0_PORT)/final.gds $(C0_PORT)/views/hqm_port.lef
	$(STREAM_TOP_GDS_C0) > $(C0_TOP)/stream.log 2>&1 || { tail -20 $(C0_TOP)/stream.log; exit 1; }
	tail -1 $(C0_TOP)/stream.log

# C0 EQUIVALENCE
# The routed C0 partition against the patched RTL.
.PHONY: equiv-port-c0
equiv-port-c0: $(C0_PORT)/equiv.pass

STAMP_FILES_reference-port-c0 = $(C0_PORT_RTL)
STAMP_WORDS_reference-port-c0 = $(call EQUIV_REF,hqm_port,$(C0_PORT)/ref.v,$(C0_PORT_RTL)) $(SYNTH_VERSION)
$(C0_PORT)/ref.v: build/stamps/reference-port-c0.sum
	mkdir -p $(@D)
	$(call EQUIV_REF,hqm_port,$@,$(C0_PORT_RTL)) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

STAMP_FILES_equiv-port-c0 = $(C0_PORT)/ref.v $(C0_PORT)/final.v $(C0_PORT)/synth.v $(EQUIV_TOOL_FILES)
STAMP_WORDS_equiv-port-c0 = $(C0_PORT)/final.v $(EQUIV_VERSION)
$(C0_PORT)/equiv.pass: build/stamps/equiv-port-c0.sum $(C0_PORT)/ref.v $(C0_PORT)/final.v $(C0_PORT)/synth.v
	rm -f $@
	$(call EQUIV,hqm_port,$(C0_PORT)/equiv,$(C0_PORT)/final.v,$(C0_PORT)/ref.v,$(C0_PORT)/stages)
	touch $@

# C0 PROJECT CHECKS
# Scan shift, targets and flat timing of C0, with the C0 top and partition. The spare flops that C0
# uses stay off the chains, so the layout stages copy B0's chain files.
.PHONY: scan-sim-port-c0 scan-sim-top-c0 targets-port-c0 targets-top-c0 flat-timing-c0
scan-sim-port-c0: $(C0_PORT)/final.v $(C0_PORT)/scan_chains_cts.txt
	python3 scripts/scan_shift_sim.py --netlist $(C0_PORT)/final.v --chains $(C0_PORT)/scan_chains_cts.txt \
		--work $(CHECKS)/scan_sim_port_c0

scan-sim-top-c0: $(C0_TOP)/final.v $(C0_PORT)/final.v
	python3 scripts/scan_shift_sim.py --netlist $(C0_TOP)/final.v --block $(C0_PORT)/final.v \
		--work $(CHECKS)/scan_sim_top_c0

targets-port-c0: $(C0_PORT)/final.def $(C0_PORT)/final.v
	python3 scripts/check_targets.py --level hqm_port --def $(C0_PORT)/final.def --netlist $(C0_PORT)/final.v \
		--timing-report $(C0_PORT)/final_timing.rpt $(addprefix --lef ,$(CHECKS_LEFS)) \
		--config flow/port/config.tcl --openroad $(or $(OPENROAD),openroad) --work $(CHECKS)/targets_port_c0

$(CHECKS)/latency_top_c0.rpt: $(C0_TOP)/final.odb $(C0_TOP)/final.spef $(C0_PORT)/views/hqm_port_slow.lib flow/register_latency.tcl
	mkdir -p $(@D)
	$(call REGISTER_LATENCY,$(C0_TOP),$(C0_PORT)/views/hqm_port_slow.lib,$@)

targets-top-c0: $(C0_TOP)/final.def $(C0_TOP)/final.v $(C0_PORT)/final.v $(C0_PORT)/views/hqm_port.lef $(CHECKS)/latency_top_c0.rpt
	python3 scripts/check_targets.py --level hqm --def $(C0_TOP)/final.def --netlist $(C0_TOP)/final.v \
		--timing-report $(CHECKS)/latency_top_c0.rpt $(addprefix --lef ,$(CHECKS_LEFS) $(C0_PORT)/views/hqm_port.lef) \
		--block $(C0_PORT)/final.v --block-master hqm_port --work $(CHECKS)/targets_top_c0

flat-timing-c0:
	$(MAKE) flat-timing FLAT=build/flat-c0 FLAT_TOP_RUN=$(SIGNOFF_OUT)/hqm-c0 FLAT_PORT_RUN=$(SIGNOFF_OUT)/hqm_port-c0

# C0 PICTURES
# Each level's C0 layout with its spares, and those that C0 took, highlighted.
.PHONY: picture-c0
picture-c0: $(C0_PORT)/spares.png $(C0_TOP)/spares.png

$(C0_PORT)/spares.png: $(C0_PORT)/final.def $(C0_PORT)/patch.tcl flow/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=port PICTURE_DEF=$< PICTURE_USED=$(C0_PORT)/patch.tcl PICTURE_WIDTH=1000 PICTURE_PNG=$@ \
		$(OPENROAD) -exit -no_splash flow/spares_picture.tcl > $(C0_PORT)/spares_picture.log 2>&1 || { tail -20 $(C0_PORT)/spares_picture.log; exit 1; }

$(C0_TOP)/spares.png: $(C0_TOP)/final.def $(C0_TOP)/patch.tcl flow/spares_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEVEL=top PICTURE_DEF=$< PICTURE_USED=$(C0_TOP)/patch.tcl PICTURE_WIDTH=2400 PICTURE_PNG=$@ \
		$(OPENROAD) -exit -no_splash flow/spares_picture.tcl > $(C0_TOP)/spares_picture.log 2>&1 || { tail -20 $(C0_TOP)/spares_picture.log; exit 1; }
