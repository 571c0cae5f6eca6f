# THREADS
SYNTH_THREADS := 8
PNR_THREADS := 8
SIM_THREADS := 4
EQUIV_THREADS := 8

# KIT VIEWS
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach family,INVBUF SIMPLE AO OA SEQ,$(wildcard $(KIT_LIB)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_*.lib*)))
KIT_LIBERTY += $(KIT_LIB)/fakeram_256x128.lib $(KIT_LIB)/fakeram7_256x32.lib

# SYNTHESIS
# $(call SYNTH,LEVEL,FOLDER,SOURCES) writes FOLDER/synth.v, its reports and the stages that guide the proof.
SYNTH = gatesyn tools/synth.tcl $(1) $(2) $(SYNTH_THREADS) $(3)
SYNTH_TOOL_FILES := tools/synth.tcl
SYNTH_VERSION = $(shell gatesyn --version)

# PLACE AND ROUTE
# $(PNR) SCRIPT runs one stage's script in the layout shell, which takes OpenROAD's commands.
PNR = laypnr -exit -no_splash -threads $(PNR_THREADS)
PNR_VERSION = $(shell laypnr --version)

# SIMULATION
# $(SIM) -f LIST --top TOP runs a four-state simulation.
SIM = poppy sim --threads $(SIM_THREADS)

# EQUIVALENCE
# $(call EQUIV_REF,TOP,FILE,SOURCES) writes the RTL as the proof's reference, without the scan outputs.
EQUIV_REF = gatesyn ref --top $(1) $(addprefix --lib ,$(KIT_LIBERTY)) --remove-port scan_out -o $(2) --findings $(2).findings -I rtl $(3)

empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY := [$(subst $(space),$(comma)$(space),$(strip $(KIT_LIBERTY)))]

# $(call EQUIV,TOP,FOLDER,NETLIST,REFERENCE,STAGES) proves NETLIST equal to REFERENCE with scan_en held low.
# The checker refuses paths through a link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below.
define EQUIV
rm -rf $(2)
mkdir -p $(2)/in
cp $(4) $(4).boxes $(2)/in/
cp -r $(5) $(2)/in/stages
python3 tools/eqcheck/drop_port.py $(1) scan_out $(3) $(2)/in/netlist.v
sed -e 's|@TOP@|$(1)|' -e 's|@LIBERTY@|$(EQUIV_LIBERTY)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' tools/eqcheck/job.yaml.in > $(2)/job.yaml
cd "$$(realpath $(2))" && eqcheck --config job.yaml > run.log 2>&1 || \
    { tail -20 run.log; grep -E '^(x|z|undriven|full_case|parallel_case) ' $(abspath $(4)).findings; exit 1; }
tail -1 $(2)/run.log
endef
EQUIV_TOOL_FILES := tools/eqcheck/job.yaml.in tools/eqcheck/drop_port.py
EQUIV_VERSION = $(shell eqcheck --version)
