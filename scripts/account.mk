# CELL AND POWER ACCOUNT
# Cells of each routed level by the stage that made them and the unit they serve, with their
# power in the workload run, the input ports' hold at the fast corner, and at the top the lanes'
# wires and repeaters and the resizing since the clock tree. Nothing here builds a
# layout: the routed databases must already exist. Sign-off's power check runs once per level for
# the workload's activity and the typical corner's parasitics, and is kept until build/account is
# removed.
ACCOUNT := build/account
ACCOUNT_TT_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(vt)_TT_nldm_*.lib*)))
ACCOUNT_FF_LIBERTY := $(subst _SS_,_FF_,$(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*))))
ACCOUNT_SS_BUFFERS := $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_*.lib*))

.PHONY: account-top account-port
account-top account-port: PNR_THREADS := 3

# $(call ACCOUNT_LAYOUT,LEVEL,DATABASE,SDC,LIBERTY) writes the instances, pins and hold classes of one level.
define ACCOUNT_LAYOUT
@for file in $(2) $(3) $(4) $(ACCOUNT)/power-$(1)/activity/activity.tcl $(ACCOUNT)/power-$(1)/parasitics/TT.spef; do \
  test -s $$file || { echo "account: $$file is missing"; exit 1; }; done
mkdir -p $(ACCOUNT)/$(1)
HOLD_DB=$(2) HOLD_REPORT=$(ACCOUNT)/$(1)/hold_classes.txt $(PNR) flow/hold_classes.tcl \
  > $(ACCOUNT)/$(1)/hold_classes.log 2>&1 || { tail -20 $(ACCOUNT)/$(1)/hold_classes.log; exit 1; }
ACCOUNT_DB=$(2) ACCOUNT_SDC=$(3) ACCOUNT_LIBERTY="$(4)" ACCOUNT_OUT=$(ACCOUNT)/$(1) \
  ACCOUNT_SPEF=$(ACCOUNT)/power-$(1)/parasitics/TT.spef ACCOUNT_ACTIVITY=$(ACCOUNT)/power-$(1)/activity/activity.tcl \
  $(PNR) scripts/account.tcl > $(ACCOUNT)/$(1)/account.log 2>&1 || { tail -20 $(ACCOUNT)/$(1)/account.log; exit 1; }
endef

# $(call ACCOUNT_HOLD,LEVEL,FOLDER,SDC,LIBERTY,PORTS,PARTITION PINS) times the input ports' hold at the fast corner.
define ACCOUNT_HOLD
ACCOUNT_DB=$(2)/final.odb ACCOUNT_SPEF=$(2)/final.spef ACCOUNT_SDC=$(3) ACCOUNT_LIBERTY="$(4)" ACCOUNT_PORTS="$(5)" \
  $(if $(6),ACCOUNT_PARTITION_PINS="$(6)") ACCOUNT_HOLD_OUT=$(ACCOUNT)/$(1)/hold_timing.tsv \
  $(PNR) scripts/account_hold.tcl > $(ACCOUNT)/$(1)/hold_timing.log 2>&1 || { tail -20 $(ACCOUNT)/$(1)/hold_timing.log; exit 1; }
endef

# TOP
account-top: $(ACCOUNT)/power-top/report.json
	$(call ACCOUNT_LAYOUT,top,$(TOP)/final.odb,constraints/hqm.func.sdc,$(ACCOUNT_TT_LIBERTY) $(PORT)/views/hqm_port_typical.lib)
	$(call ACCOUNT_HOLD,top,$(TOP),constraints/hqm.func.sdc,$(ACCOUNT_FF_LIBERTY) $(PORT)/views/hqm_port_fast.lib,ing* egr* s_axi_* rst_n axi_rst_n scan_*,u_port*/xin_* u_port*/rb_*)
	@test -s $(TOP)/cts.odb || { echo "account: $(TOP)/cts.odb is missing"; exit 1; }
	ACCOUNT_DB=$(TOP)/cts.odb ACCOUNT_MASTERS=$(ACCOUNT)/top/cts_masters.tsv $(PNR) scripts/account_masters.tcl \
	  > $(ACCOUNT)/top/cts_masters.log 2>&1 || { tail -20 $(ACCOUNT)/top/cts_masters.log; exit 1; }
	$(PYTHON) scripts/account.py --level top --instances $(ACCOUNT)/top/instances.tsv --pins $(ACCOUNT)/top/pins.tsv \
	  --synth $(TOP)/synth.v --hold-report $(ACCOUNT)/top/hold_classes.txt --def $(TOP)/final.def \
	  --liberty $(ACCOUNT_SS_BUFFERS) --setrc $(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  --before $(ACCOUNT)/top/cts_masters.tsv --hold-timing $(ACCOUNT)/top/hold_timing.tsv \
	  --signoff-report $(ACCOUNT)/power-top/report.json --out $(ACCOUNT)/top
	cat $(ACCOUNT)/top/lanes.txt

$(ACCOUNT)/power-top/report.json:
	signoff run -j 2 signoff/hqm.toml --only power --out $(ACCOUNT)/power-top

# PARTITION
account-port: $(ACCOUNT)/power-port/report.json
	$(call ACCOUNT_LAYOUT,port,$(PORT)/final.odb,constraints/hqm_port.func.sdc,$(ACCOUNT_TT_LIBERTY) $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_256x32.lib)
	$(call ACCOUNT_HOLD,port,$(PORT),constraints/hqm_port.func.sdc,$(ACCOUNT_FF_LIBERTY) $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_256x32.lib,xin_* rb_* eg_* rst_n scan_*)
	$(PYTHON) scripts/account.py --level port --instances $(ACCOUNT)/port/instances.tsv --pins $(ACCOUNT)/port/pins.tsv \
	  --synth $(PORT)/synth.v --hold-report $(ACCOUNT)/port/hold_classes.txt \
	  --hold-timing $(ACCOUNT)/port/hold_timing.tsv --signoff-report $(ACCOUNT)/power-port/report.json --out $(ACCOUNT)/port

$(ACCOUNT)/power-port/report.json:
	signoff run -j 2 signoff/hqm_port.toml --only power --out $(ACCOUNT)/power-port

# RELEASE TARGETS
# Release 1.2's area and power targets, from both accounts, the top's sign-off report and its route
# reports. Run after make account-top account-port and a whole sign-off run of hqm.
.PHONY: release-targets
release-targets:
	$(PYTHON) scripts/release_targets.py --top-classes $(ACCOUNT)/top/classes.tsv --lanes $(ACCOUNT)/top/lanes.txt \
	  --port-classes $(ACCOUNT)/port/classes.tsv --signoff-report $(SIGNOFF_OUT)/hqm/report.json \
	  --congestion $(TOP)/reports/route_congestion.rpt --overflow $(TOP)/reports/route_overflow.rpt
