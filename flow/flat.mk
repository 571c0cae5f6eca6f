# FLAT TIMING
# The top and every partition timed as one design from the two levels' sign-off outputs, in one
# session for each mode and corner. All four sessions run, and the rule fails afterwards if any failed.
FLAT := build/flat
FLAT_TOP_RUN ?= build/signoff/hqm
FLAT_PORT_RUN ?= build/signoff/hqm_port
FLAT_MODES := func shift
FLAT_CORNERS := SS FF

.PHONY: flat-timing
flat-timing:
	rm -rf $(FLAT)
	mkdir -p $(FLAT)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(FLAT)/$$mode.$$corner.log; \
	    summary=$(FLAT)/$$mode/$$corner/summary.txt; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_BLOCK_RUN=$(FLAT_PORT_RUN) \
	      FLAT_OUT=$(FLAT) $(PNR) flow/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    if [ -s $$summary ]; then \
	      { cat $$summary; echo; } >> $(FLAT)/summary.txt; \
	    else \
	      failed=1; \
	      printf '%-5s %s  FAIL  no result, %s ends with: %s\n\n' $$mode $$corner $$log "$$(tail -1 $$log)" >> $(FLAT)/summary.txt; \
	    fi; \
	  done; \
	done; \
	cat $(FLAT)/summary.txt; \
	exit $$failed
