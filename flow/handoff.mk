# HAND-OFF VIEWS
# Views of each revision for chip integration, in $(HANDOFF_OUT)/REVISION/hqm and .../hqm_port. B0 is
# the A0 top with the B0 partition: the top's netlist, placement and wiring stay, and its timing models
# and GDS take the B0 partition's.
HANDOFF_OUT ?= build/handoff
HANDOFF_A0_TOP ?= $(TOP)
HANDOFF_A0_PORT ?= $(PORT)
HANDOFF_B0_TOP ?= $(HANDOFF_A0_TOP)
HANDOFF_B0_PORT ?= build/b0/hqm_port
HANDOFF_B0_RTL ?= build/b0/rtl
HANDOFF_C0_TOP ?= build/c0/hqm
HANDOFF_C0_PORT ?= build/c0/hqm_port
HANDOFF_C0_RTL ?= build/c0/rtl
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PLATFORM := $(FLOW_HOME)/platforms/asap7
HANDOFF_TOP_SETTINGS := flow/stage.tcl flow/top/config.tcl flow/top/procs.tcl
PYTHON ?= python3

.PHONY: handoff handoff-a0 handoff-b0 handoff-b0-inputs handoff-c0
handoff: handoff-a0 handoff-b0 handoff-c0

# The B0 partition's files come first, so that a missing one stops the run before anything of A0 is built.
HANDOFF_B0_INPUTS = $(addprefix $(HANDOFF_B0_PORT)/,final.v final.spef final.gds views/hqm_port.lef \
	$(foreach corner,$(HANDOFF_CORNERS),views/hqm_port_$(corner).lib))
handoff-b0: handoff-b0-inputs
handoff-b0-inputs: $(HANDOFF_B0_INPUTS)

# REVISION
# $(call HANDOFF_REVISION,a0,A0) gives the rules of one revision. The top's sessions share one stamp,
# since each takes about ten seconds.
define HANDOFF_REVISION
HANDOFF_$(2)_DIR = $$(HANDOFF_OUT)/$(1)
HANDOFF_$(2)_LOGS = $$(HANDOFF_OUT)/$(1)/logs
HANDOFF_$(2)_VIEWS = $$(addprefix $$(HANDOFF_$(2)_DIR)/hqm/,hqm.gds hqm.lef hqm.v \
	$$(foreach corner,$$(HANDOFF_CORNERS),hqm_$$(corner).lib hqm_$$(corner).spef) \
	$$(foreach mode,$$(HANDOFF_MODES),hqm_$$(mode).sdc)) \
	$$(addprefix $$(HANDOFF_$(2)_DIR)/hqm_port/,hqm_port.lef hqm_port.v \
	$$(foreach corner,$$(HANDOFF_CORNERS),hqm_port_$$(corner).lib hqm_port_$$(corner).spef))
HANDOFF_$(2)_SESSION = HANDOFF_TOP=$$(HANDOFF_$(2)_TOP) HANDOFF_PORT=$$(HANDOFF_$(2)_PORT) \
	HANDOFF_DIR=$$(HANDOFF_$(2)_DIR)/hqm $$(PNR) flow/handoff.tcl

handoff-$(1): $$(HANDOFF_$(2)_LOGS)/check.txt

# TOP SESSIONS
STAMP_FILES_handoff-$(1)-top = $$(HANDOFF_$(2)_TOP)/final.odb $$(HANDOFF_$(2)_TOP)/final.spef \
	$$(foreach corner,$$(HANDOFF_CORNERS),$$(HANDOFF_$(2)_PORT)/views/hqm_port_$$(corner).lib) \
	flow/handoff.tcl $$(HANDOFF_TOP_SETTINGS) $$(foreach mode,$$(HANDOFF_MODES),constraints/hqm.$$(mode).sdc)
STAMP_WORDS_handoff-$(1)-top = $$(HANDOFF_$(2)_SESSION) $$(PNR_VERSION)

$$(HANDOFF_$(2)_DIR)/hqm/hqm.lef: build/stamps/handoff-$(1)-top.sum
	mkdir -p $$(HANDOFF_$(2)_LOGS)
	HANDOFF_VIEW=abstract $$(HANDOFF_$(2)_SESSION) > $$(HANDOFF_$(2)_LOGS)/abstract.log 2>&1 \
		|| { tail -30 $$(HANDOFF_$(2)_LOGS)/abstract.log; exit 1; }

$$(HANDOFF_$(2)_DIR)/hqm/hqm_%.lib: build/stamps/handoff-$(1)-top.sum
	mkdir -p $$(HANDOFF_$(2)_LOGS)
	HANDOFF_VIEW=$$* $$(HANDOFF_$(2)_SESSION) > $$(HANDOFF_$(2)_LOGS)/$$*.log 2>&1 \
		|| { tail -30 $$(HANDOFF_$(2)_LOGS)/$$*.log; exit 1; }

$$(HANDOFF_$(2)_DIR)/hqm/hqm_%.sdc: build/stamps/handoff-$(1)-top.sum
	mkdir -p $$(HANDOFF_$(2)_LOGS)
	HANDOFF_VIEW=$$* $$(HANDOFF_$(2)_SESSION) > $$(HANDOFF_$(2)_LOGS)/$$*.log 2>&1 \
		|| { tail -30 $$(HANDOFF_$(2)_LOGS)/$$*.log; exit 1; }

# COPIES
# The kit has one set of RC rules, so the routed SPEF stands for every corner.
$$(HANDOFF_$(2)_DIR)/hqm/hqm.v: $$(HANDOFF_$(2)_TOP)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(2)_DIR)/hqm/hqm_%.spef: $$(HANDOFF_$(2)_TOP)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(2)_DIR)/hqm_port/hqm_port.lef: $$(HANDOFF_$(2)_PORT)/views/hqm_port.lef
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(2)_DIR)/hqm_port/hqm_port_%.lib: $$(HANDOFF_$(2)_PORT)/views/hqm_port_%.lib
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(2)_DIR)/hqm_port/hqm_port.v: $$(HANDOFF_$(2)_PORT)/final.v
	mkdir -p $$(@D)
	cp $$< $$@

$$(HANDOFF_$(2)_DIR)/hqm_port/hqm_port_%.spef: $$(HANDOFF_$(2)_PORT)/final.spef
	mkdir -p $$(@D)
	cp $$< $$@

# LOAD CHECK
# Every view read back in fresh sessions: the netlists linked to the abstracts and timed with their
# SPEF and models at each corner, the top's timing model timed inside a wrapper, and the GDS against
# the abstract. Every step runs, and the rule fails at the end if any of them failed.
$$(HANDOFF_$(2)_LOGS)/check.txt: $$(HANDOFF_$(2)_VIEWS) flow/handoff_check.tcl flow/check_handoff_gds.py
	mkdir -p $$(HANDOFF_$(2)_LOGS)
	rm -f $$@ $$@.new
	@failed=0; \
	for level in port func shift model; do \
	  HANDOFF_CHECK=$$$$level HANDOFF_DIR=$$(HANDOFF_$(2)_DIR) $$(PNR) flow/handoff_check.tcl \
	    > $$(HANDOFF_$(2)_LOGS)/check_$$$$level.log 2>&1 || failed=1; \
	  grep '^CHECK ' $$(HANDOFF_$(2)_LOGS)/check_$$$$level.log >> $$@.new \
	    || { failed=1; echo "CHECK $$$$level FAIL no result, see check_$$$$level.log" >> $$@.new; }; \
	done; \
	$$(PYTHON) flow/check_handoff_gds.py --gds $$(HANDOFF_$(2)_DIR)/hqm/hqm.gds --lef $$(HANDOFF_$(2)_DIR)/hqm/hqm.lef \
	  --top hqm --partition hqm_port --copies 8 >> $$@.new 2>&1 || failed=1; \
	cat $$@.new; \
	if [ $$$$failed -ne 0 ]; then echo "hand-off $(1): a view failed to load"; exit 1; fi
	mv $$@.new $$@
endef

$(eval $(call HANDOFF_REVISION,a0,A0))
$(eval $(call HANDOFF_REVISION,b0,B0))
$(eval $(call HANDOFF_REVISION,c0,C0))

# A0 GDS
# The top's own GDS already holds the A0 partition.
$(HANDOFF_A0_DIR)/hqm/hqm.gds: $(HANDOFF_A0_TOP)/final.gds
	mkdir -p $(@D)
	cp $< $@

# B0 GDS
# The A0 top's DEF streamed again with the B0 partition's layout.
HANDOFF_B0_STREAM = $(PYTHON) flow/top_stream_gds.py --def $(HANDOFF_B0_TOP)/final.def --top hqm \
	--tech $(HANDOFF_PLATFORM)/KLayout/asap7.lyt --lef $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,--lef $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(HANDOFF_B0_PORT)/views/hqm_port.lef --partition $(HANDOFF_B0_PORT)/final.gds \
	$(foreach vt,R L SL,--gds $(HANDOFF_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) --out $(HANDOFF_B0_DIR)/hqm/hqm.gds
STAMP_FILES_handoff-b0-gds = $(HANDOFF_B0_TOP)/final.def $(HANDOFF_B0_PORT)/final.gds $(HANDOFF_B0_PORT)/views/hqm_port.lef \
	flow/top_stream_gds.py
STAMP_WORDS_handoff-b0-gds = $(HANDOFF_B0_STREAM)
$(HANDOFF_B0_DIR)/hqm/hqm.gds: build/stamps/handoff-b0-gds.sum
	mkdir -p $(@D) $(HANDOFF_B0_LOGS)
	$(HANDOFF_B0_STREAM) > $(HANDOFF_B0_LOGS)/stream.log 2>&1 || { tail -20 $(HANDOFF_B0_LOGS)/stream.log; exit 1; }
	tail -1 $(HANDOFF_B0_LOGS)/stream.log

# A0 AGAINST B0
# The B0 top keeps the A0 top's database, which holds the A0 partition's abstract, so B0 is handed off
# only with the same partition pins and outline, the same ports, and the register map unchanged.
HANDOFF_REGISTER_RTL := hqm.sv hqm_port.sv hqm_pkg.sv hqm_port_regs.sv hqm_top_regs.sv hqm_axi_slave.sv \
	$(notdir $(wildcard rtl/hqm_regbus*.sv))
handoff-b0: $(HANDOFF_B0_LOGS)/compare.txt

$(HANDOFF_B0_LOGS)/compare.txt: $(HANDOFF_A0_DIR)/hqm_port/hqm_port.lef $(HANDOFF_B0_DIR)/hqm_port/hqm_port.lef \
		$(HANDOFF_A0_DIR)/hqm_port/hqm_port_slow.lib $(HANDOFF_B0_DIR)/hqm_port/hqm_port_slow.lib \
		$(HANDOFF_A0_DIR)/hqm_port/hqm_port.v $(HANDOFF_B0_DIR)/hqm_port/hqm_port.v \
		$(addprefix $(HANDOFF_B0_RTL)/,$(HANDOFF_REGISTER_RTL)) flow/compare_revisions.py
	mkdir -p $(@D)
	$(PYTHON) flow/compare_revisions.py --lef $(HANDOFF_A0_DIR)/hqm_port/hqm_port.lef $(HANDOFF_B0_DIR)/hqm_port/hqm_port.lef \
		--lib $(HANDOFF_A0_DIR)/hqm_port/hqm_port_slow.lib $(HANDOFF_B0_DIR)/hqm_port/hqm_port_slow.lib \
		--netlist $(HANDOFF_A0_DIR)/hqm_port/hqm_port.v $(HANDOFF_B0_DIR)/hqm_port/hqm_port.v \
		--rtl rtl $(HANDOFF_B0_RTL) $(addprefix --register-file ,$(HANDOFF_REGISTER_RTL)) > $@.new \
		|| { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# C0 GDS
# The C0 top's own GDS already holds the C0 partition.
$(HANDOFF_C0_DIR)/hqm/hqm.gds: $(HANDOFF_C0_TOP)/final.gds
	mkdir -p $(@D)
	cp $< $@

# B0 AGAINST C0
# C0 is a metal-only change on B0: the same partition pins, outline and ports, and exactly the two
# register changes of the specification.
HANDOFF_C0_CHANGES := --expect "hqm_pkg.sv=ID reads 0x48514D02, the revision in its low byte" \
	--expect "hqm_port.sv=DEQ_COUNT counts a header when its word 1 is taken on the egress stream"
handoff-c0: $(HANDOFF_C0_LOGS)/compare.txt

$(HANDOFF_C0_LOGS)/compare.txt: $(HANDOFF_B0_DIR)/hqm_port/hqm_port.lef $(HANDOFF_C0_DIR)/hqm_port/hqm_port.lef \
		$(HANDOFF_B0_DIR)/hqm_port/hqm_port_slow.lib $(HANDOFF_C0_DIR)/hqm_port/hqm_port_slow.lib \
		$(HANDOFF_B0_DIR)/hqm_port/hqm_port.v $(HANDOFF_C0_DIR)/hqm_port/hqm_port.v \
		$(addprefix $(HANDOFF_C0_RTL)/,$(HANDOFF_REGISTER_RTL)) flow/compare_revisions.py
	mkdir -p $(@D)
	$(PYTHON) flow/compare_revisions.py --names B0 C0 $(HANDOFF_C0_CHANGES) \
		--lef $(HANDOFF_B0_DIR)/hqm_port/hqm_port.lef $(HANDOFF_C0_DIR)/hqm_port/hqm_port.lef \
		--lib $(HANDOFF_B0_DIR)/hqm_port/hqm_port_slow.lib $(HANDOFF_C0_DIR)/hqm_port/hqm_port_slow.lib \
		--netlist $(HANDOFF_B0_DIR)/hqm_port/hqm_port.v $(HANDOFF_C0_DIR)/hqm_port/hqm_port.v \
		--rtl $(HANDOFF_B0_RTL) $(HANDOFF_C0_RTL) $(addprefix --register-file ,$(HANDOFF_REGISTER_RTL)) > $@.new \
		|| { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# MISSING B0
# Until the B0 partition is built, its files have no rule, and this one says so.
$(HANDOFF_B0_PORT)/%:
	@echo "hand-off b0: $@ does not exist. Build the B0 partition first, or set HANDOFF_B0_PORT to its folder." >&2
	@exit 1
