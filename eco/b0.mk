# B0 RTL
# A copy of rtl/ with the B0 patch applied. The patch must apply exactly, without fuzz.
B0 := build/b0
B0_RTL := $(patsubst rtl/%,$(B0)/rtl/%,$(wildcard rtl/*.sv))
B0_PORT_RTL := $(patsubst rtl/%,$(B0)/rtl/%,$(PORT_RTL))

.PHONY: rtl-b0
rtl-b0: $(B0_RTL)

STAMP_FILES_rtl-b0 = $(wildcard rtl/*.sv) eco/b0.patch
STAMP_WORDS_rtl-b0 = patch -p2 --fuzz=0
$(B0_RTL) &: build/stamps/rtl-b0.sum
	rm -rf $(B0)/rtl $(B0)/rtl.new
	mkdir -p $(B0)
	cp -r rtl $(B0)/rtl.new
	patch -d $(B0)/rtl.new -p2 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/b0.patch
	mv $(B0)/rtl.new $(B0)/rtl

# B0 SYNTHESIS
.PHONY: synth-port-b0
synth-port-b0: $(B0)/hqm_port/synth.v

STAMP_FILES_synth-port-b0 = $(B0_PORT_RTL) constraints/hqm_port.func.sdc $(SYNTH_TOOL_FILES)
STAMP_WORDS_synth-port-b0 = $(call SYNTH,hqm_port,$(B0)/hqm_port,$(B0_PORT_RTL)) $(SYNTH_VERSION)
$(B0)/hqm_port/synth.v: build/stamps/synth-port-b0.sum
	mkdir -p $(@D)
	$(call SYNTH,hqm_port,$(@D),$(B0_PORT_RTL)) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cat $(@D)/synth_counts.txt
