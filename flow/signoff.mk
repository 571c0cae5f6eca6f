# SIGN-OFF
# Both levels of A0, B0 and C0 are built to GDS and judged whole, each partition ahead of its top,
# since the top's levels check reads its verdict. By default the six runs follow each other: the
# partitions first, while the tops are still being laid out (with make -j2), then hqm, hqm-b0 and
# hqm-c0. With SIGNOFF_TOPS_TOGETHER=1 and make -j2, each top starts once its own partition has
# passed, with seven jobs each. Two tops side by side
# need most of a 48 GB machine. The project's own checks follow. Every step runs, and the
# rule fails at the end if any failed.
#
# A configuration that passes leaves build/signoff/NAME.pass, stamped with the hash of every tracked
# file (the run records under runs/ aside), the built files that its configuration and design file
# name, the verdict of the partition beneath it, the flags and the sign-off version. A later
# make signoff on the same checkout and build runs again only what failed, did not finish or whose
# inputs changed; a configuration that ends in anything but SIGNOFF PASS leaves no .pass file.
SIGNOFF_OUT := build/signoff
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
SIGNOFF_FLAGS ?=
SIGNOFF_VERSION := $(shell signoff --version 2>/dev/null)
SIGNOFF_CHECKS := flat-timing scan-sim-port scan-sim-top targets-port targets-top
SIGNOFF_CHECKS_B0 := equiv-port-b0 proof-b0 flat-timing-b0 scan-sim-port-b0 scan-sim-top-b0 targets-port-b0 targets-top-b0
SIGNOFF_CHECKS_C0 := equiv-port-c0 flat-timing-c0 scan-sim-port-c0 scan-sim-top-c0 targets-port-c0 targets-top-c0 \
	spares-port spares-top spares-port-b0 spares-port-c0 spares-top-c0 bench-c0-on-b0 bench-c0-class-off
SIGNOFF_CONFIGS := hqm_port hqm_port-b0 hqm_port-c0 hqm hqm-b0 hqm-c0
SIGNOFF_SOURCES = $(filter-out runs/%,$(shell git ls-files))
signoff_design = $(shell sed -n 's/^design = "\(.*\)"/\1/p' signoff/$(1).toml)
signoff_built = $(filter-out $(SIGNOFF_OUT)/%,$(sort $(patsubst "%",%,$(shell grep -ho '"build/[^"]*"' signoff/$(1).toml $(call signoff_design,$(1))))))

# Each top reads its partition's verdict; the order-only lists set the order of the rest.
SIGNOFF_TOPS_TOGETHER ?= 0
SIGNOFF_BELOW_hqm := $(SIGNOFF_OUT)/hqm_port.pass
SIGNOFF_BELOW_hqm-b0 := $(SIGNOFF_OUT)/hqm_port-b0.pass
SIGNOFF_BELOW_hqm-c0 := $(SIGNOFF_OUT)/hqm_port-c0.pass
$(SIGNOFF_OUT)/hqm_port-b0.pass: | $(SIGNOFF_OUT)/hqm_port.pass
$(SIGNOFF_OUT)/hqm_port-c0.pass: | $(SIGNOFF_OUT)/hqm_port-b0.pass
SIGNOFF_RUN_JOBS = $(if $(filter 1,$(SIGNOFF_TOPS_TOGETHER)),7,$(SIGNOFF_JOBS))
ifneq ($(SIGNOFF_TOPS_TOGETHER),1)
$(SIGNOFF_OUT)/hqm.pass: | $(SIGNOFF_OUT)/hqm_port-c0.pass
$(SIGNOFF_OUT)/hqm-b0.pass: | $(SIGNOFF_OUT)/hqm.pass
$(SIGNOFF_OUT)/hqm-c0.pass: | $(SIGNOFF_OUT)/hqm-b0.pass
else
$(SIGNOFF_OUT)/hqm-c0.pass: | $(SIGNOFF_OUT)/hqm.pass
endif

define SIGNOFF_CONFIG
STAMP_FILES_signoff-$(1) = $$(SIGNOFF_SOURCES) $$(call signoff_built,$(1)) $$(SIGNOFF_BELOW_$(1))
STAMP_WORDS_signoff-$(1) = signoff run -j $$(SIGNOFF_RUN_JOBS) $$(SIGNOFF_FLAGS) signoff/$(1).toml $$(SIGNOFF_VERSION)
$(SIGNOFF_OUT)/$(1).pass: build/stamps/signoff-$(1).sum $$(call signoff_built,$(1)) $$(SIGNOFF_BELOW_$(1))
	mkdir -p $(SIGNOFF_OUT)
	rm -f $$@
	signoff run -j $$(SIGNOFF_RUN_JOBS) $$(SIGNOFF_FLAGS) signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) \
		2>&1 | tee $(SIGNOFF_OUT)/$(1).out; \
	grep '^SIGNOFF PASS $(1):' $(SIGNOFF_OUT)/$(1).out > $$@.new \
		&& mv $$@.new $$@ || { rm -f $$@.new; echo $(1) >> $(SIGNOFF_FAILED); }
endef
$(foreach config,$(SIGNOFF_CONFIGS),$(eval $(call SIGNOFF_CONFIG,$(config))))

.PHONY: signoff signoff-start
signoff-start:
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)

signoff: signoff-start
	$(MAKE) signoff-runs
	for check in $(SIGNOFF_CHECKS) $(SIGNOFF_CHECKS_B0) $(SIGNOFF_CHECKS_C0); do $(MAKE) $$check || echo $$check >> $(SIGNOFF_FAILED); done
	python3 tools/bench_fourstate.py || echo four-state >> $(SIGNOFF_FAILED)
	python3 tools/bench_fourstate.py --design designs/hqm-b0.json --work build/tb/fourstate-b0 || echo four-state-b0 >> $(SIGNOFF_FAILED)
	python3 tools/bench_fourstate.py --design designs/hqm-c0.json --work build/tb/fourstate-c0 || echo four-state-c0 >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "sign-off passed: hqm_port, hqm, hqm_port-b0, hqm-b0, hqm_port-c0, hqm-c0 and the project's checks"

# Every layout, then the six runs. A run that fails is listed and the others go on.
.PHONY: signoff-runs
signoff-runs: finish views $(TOP)/synth.v finish-top rtl-b0 tb-b0 eco-b0 gds-top-b0 rtl-c0 tb-c0 synth-port-c0 synth-top-c0 eco-c0 \
	$(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_OUT)/$(config).pass)
