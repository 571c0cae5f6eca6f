# SPARE CELLS
# The released layouts must hold every spare unused. The C0 layouts are read after their metal change,
# so their report lists the spares that it took.
SPARES_PORT_DISTANCE := 30
SPARES_TOP_DISTANCE := 60
SPARES_SHARE := --share-min 1.0 --share-max 3.0
SPARES_PORT_LEFS = $(CHECKS_LEFS)
SPARES_TOP_LEFS = $(CHECKS_LEFS) $(CHECKS_PORT_LEF)

SPARES_B0_PORT := build/b0/hqm_port
SPARES_C0_PORT := build/c0/hqm_port
SPARES_C0_TOP := build/c0/hqm

.PHONY: spares-port spares-top spares-port-b0 spares-port-c0 spares-top-c0

# $(call SPARES,FOLDER,DISTANCE,LEFS,REPORT,OPTIONS)
SPARES = mkdir -p $(CHECKS) && python3 scripts/check_spares.py --def $(1)/final.def --netlist $(1)/final.v \
	--chains $(1)/scan_chains_cts.txt $(addprefix --lef ,$(3)) --distance $(2) $(SPARES_SHARE) \
	--report $(CHECKS)/spares_$(4).txt $(5)

spares-port: $(PORT)/final.def $(PORT)/final.v $(PORT)/scan_chains_cts.txt
	$(call SPARES,$(PORT),$(SPARES_PORT_DISTANCE),$(SPARES_PORT_LEFS),port,--base)

spares-top: $(TOP)/final.def $(TOP)/final.v $(TOP)/scan_chains_cts.txt $(CHECKS_PORT_LEF)
	$(call SPARES,$(TOP),$(SPARES_TOP_DISTANCE),$(SPARES_TOP_LEFS),top,--base)

spares-port-b0: $(SPARES_B0_PORT)/final.def $(SPARES_B0_PORT)/final.v $(SPARES_B0_PORT)/scan_chains_cts.txt
	$(call SPARES,$(SPARES_B0_PORT),$(SPARES_PORT_DISTANCE),$(SPARES_PORT_LEFS),port_b0,--base)

# C0 keeps the partition's outline and pins, so the top is read with the A0 abstract.
spares-port-c0: $(SPARES_C0_PORT)/final.def $(SPARES_C0_PORT)/final.v $(SPARES_C0_PORT)/scan_chains_cts.txt
	$(call SPARES,$(SPARES_C0_PORT),$(SPARES_PORT_DISTANCE),$(SPARES_PORT_LEFS),port_c0)

spares-top-c0: $(SPARES_C0_TOP)/final.def $(SPARES_C0_TOP)/final.v $(SPARES_C0_TOP)/scan_chains_cts.txt $(CHECKS_PORT_LEF)
	$(call SPARES,$(SPARES_C0_TOP),$(SPARES_TOP_DISTANCE),$(SPARES_TOP_LEFS),top_c0)
