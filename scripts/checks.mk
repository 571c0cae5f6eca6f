# PROJECT CHECKS
# Scan shift simulation and the targets that sign-off does not judge, on the last layout of each level.
CHECKS := build/checks
CHECKS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECKS_LEFS := $(CHECKS_LEF_DIR)/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(CHECKS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(CHECKS_LEF_DIR)/fakeram_256x128.lef $(CHECKS_LEF_DIR)/fakeram7_256x32.lef

CHECKS_PORT_NETLIST ?= $(PORT)/final.v
CHECKS_PORT_DEF ?= $(PORT)/final.def
CHECKS_PORT_TIMING ?= $(PORT)/final_timing.rpt
CHECKS_TOP_NETLIST ?= $(TOP)/final.v
CHECKS_TOP_DEF ?= $(TOP)/final.def
CHECKS_TOP_TIMING ?= $(CHECKS)/latency_top.rpt
CHECKS_PORT_LEF ?= $(PORT)/views/hqm_port.lef

.PHONY: scan-sim-port scan-sim-top targets-port targets-top

# SCAN SHIFT
# The partition's chains are held to the order that its clock tree stage wrote. The top's are traced in the
# netlist, and inside the top each partition passes its scan inputs straight through.
scan-sim-port: $(CHECKS_PORT_NETLIST) $(PORT)/scan_chains_cts.txt
	python3 scripts/scan_shift_sim.py --netlist $(CHECKS_PORT_NETLIST) --chains $(PORT)/scan_chains_cts.txt \
		--work $(CHECKS)/scan_sim_port

scan-sim-top: $(CHECKS_TOP_NETLIST) $(CHECKS_PORT_NETLIST)
	python3 scripts/scan_shift_sim.py --netlist $(CHECKS_TOP_NETLIST) --block $(CHECKS_PORT_NETLIST) \
		--work $(CHECKS)/scan_sim_top

# REGISTER LATENCY
# The top's skew and insertion delay are read over its registers and the partitions' clock pins, one
# corner a session, without the spare flops: a spare has no timing path, and the flow's own report
# would take the latest of them. $(call REGISTER_LATENCY,RESULTS,PARTITION_SLOW_LIB,REPORT)
REGISTER_LATENCY = rm -f $(3); for corner in slow fast; do \
	  LEVEL=top LATENCY_CORNER=$$corner LATENCY_REPORT=$(3).$$corner TOP_RESULTS=$(1) PORT_LIB=$(2) \
	    $(PNR) flow/register_latency.tcl > $(3).$$corner.log 2>&1 || { tail -20 $(3).$$corner.log; exit 1; }; \
	  cat $(3).$$corner >> $(3); \
	done

$(CHECKS)/latency_top.rpt: $(TOP)/final.odb $(TOP)/final.spef $(PORT)/views/hqm_port_slow.lib flow/register_latency.tcl
	mkdir -p $(@D)
	$(call REGISTER_LATENCY,$(TOP),$(PORT)/views/hqm_port_slow.lib,$@)

# TARGETS
# The flow's timing report is not a prerequisite: without it the clock targets fail and say so.
targets-port: $(CHECKS_PORT_DEF) $(CHECKS_PORT_NETLIST)
	python3 scripts/check_targets.py --level hqm_port --def $(CHECKS_PORT_DEF) --netlist $(CHECKS_PORT_NETLIST) \
		--timing-report $(CHECKS_PORT_TIMING) $(addprefix --lef ,$(CHECKS_LEFS)) \
		--config flow/port/config.tcl --openroad $(or $(OPENROAD),openroad) --work $(CHECKS)/targets_port

targets-top: $(CHECKS_TOP_DEF) $(CHECKS_TOP_NETLIST) $(CHECKS_PORT_NETLIST) $(CHECKS_PORT_LEF) $(CHECKS_TOP_TIMING)
	python3 scripts/check_targets.py --level hqm --def $(CHECKS_TOP_DEF) --netlist $(CHECKS_TOP_NETLIST) \
		--timing-report $(CHECKS_TOP_TIMING) $(addprefix --lef ,$(CHECKS_LEFS) $(CHECKS_PORT_LEF)) \
		--block $(CHECKS_PORT_NETLIST) --block-master hqm_port --work $(CHECKS)/targets_top
