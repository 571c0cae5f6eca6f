# SIGN-OFF
# Both levels are built to GDS and judged whole, the partition first, since the top's levels check
# reads its verdict. A whole run can take 36 GB, so the two never run side by side. The project's own
# checks follow. Every step runs, and the rule fails at the end if any of them failed.
SIGNOFF_OUT := build/signoff
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := flat-timing scan-sim-port scan-sim-top targets-port targets-top

.PHONY: signoff
signoff: finish views $(TOP)/synth.v finish-top
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/hqm_port.toml --out $(SIGNOFF_OUT)/hqm_port \
		|| echo hqm_port >> $(SIGNOFF_FAILED)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/hqm.toml --out $(SIGNOFF_OUT)/hqm \
		|| echo hqm >> $(SIGNOFF_FAILED)
	for check in $(SIGNOFF_CHECKS); do $(MAKE) $$check || echo $$check >> $(SIGNOFF_FAILED); done
	python3 tools/bench_fourstate.py || echo four-state >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "sign-off passed: hqm_port, hqm and the project's checks"
