# SIGN-OFF
# Both levels of A0, then of B0, are built to GDS and judged whole, each partition ahead of its top,
# since the top's levels check reads its verdict. A whole run can take 36 GB, so no two run side by
# side. The project's own checks follow. Every step runs, and the rule fails at the end if any failed.
SIGNOFF_OUT := build/signoff
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
SIGNOFF_FLAGS ?=
SIGNOFF_CHECKS := flat-timing scan-sim-port scan-sim-top targets-port targets-top
SIGNOFF_CHECKS_B0 := equiv-port-b0 flat-timing-b0 scan-sim-port-b0 scan-sim-top-b0 targets-port-b0 targets-top-b0

.PHONY: signoff
signoff: finish views $(TOP)/synth.v finish-top rtl-b0 tb-b0 eco-b0 gds-top-b0
	mkdir -p $(SIGNOFF_OUT)
	rm -f $(SIGNOFF_FAILED)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/hqm_port.toml --out $(SIGNOFF_OUT)/hqm_port \
		|| echo hqm_port >> $(SIGNOFF_FAILED)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/hqm.toml --out $(SIGNOFF_OUT)/hqm \
		|| echo hqm >> $(SIGNOFF_FAILED)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/hqm_port-b0.toml --out $(SIGNOFF_OUT)/hqm_port-b0 \
		|| echo hqm_port-b0 >> $(SIGNOFF_FAILED)
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/hqm-b0.toml --out $(SIGNOFF_OUT)/hqm-b0 \
		|| echo hqm-b0 >> $(SIGNOFF_FAILED)
	for check in $(SIGNOFF_CHECKS) $(SIGNOFF_CHECKS_B0); do $(MAKE) $$check || echo $$check >> $(SIGNOFF_FAILED); done
	python3 tools/bench_fourstate.py || echo four-state >> $(SIGNOFF_FAILED)
	python3 tools/bench_fourstate.py --design designs/hqm-b0.json --work build/tb/fourstate-b0 || echo four-state-b0 >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "sign-off failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "sign-off passed: hqm_port, hqm, hqm_port-b0, hqm-b0 and the project's checks"
