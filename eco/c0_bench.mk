# C0 BENCH RUNS
# Every run of the C0 bench on the C0 RTL, each with its own log. The runs and seeds are those
# of B0's bench.
C0_RUNS = $(C0)/tb/runs
C0_BENCH_FILES = $(1) $(wildcard tb/models/*.v) $(C0)/tb/hqm_tb_pkg.sv $(C0)/tb/hqm_tb.sv
C0_BENCH_RUNS := workload:1 priority:1 priority:2 admission:1 fill:1 conflict:1 core_reset:1 axi_reset:1 \
	axi:1 random:3 murphi:1 conflict_bound:1

.PHONY: bench-c0 bench-c0-on-b0 bench-c0-class-off
bench-c0: $(C0_RTL) $(C0_TB)
	mkdir -p $(C0_RUNS)
	printf '%s\n' $(call C0_BENCH_FILES,$(C0_TOP_RTL)) > $(C0_RUNS)/c0.f
	failed=0; \
	for run in $(C0_BENCH_RUNS); do \
	    name=$${run%:*}; seed=$${run#*:}; log=$(C0_RUNS)/$${name}_$$seed.log; start=$$SECONDS; \
	    $(SIM) -f $(C0_RUNS)/c0.f --top hqm_tb +test=$$name +seed=$$seed > $$log 2>&1 && grep -qx 'BENCH PASS' $$log; \
	    status=$$?; \
	    echo "$$name seed $$seed: $$(grep -m1 -E '^BENCH' $$log || echo 'no verdict') in $$((SECONDS - start)) s"; \
	    test $$status -eq 0 || { grep -E '^ERROR' $$log | head -5; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0 || { echo "$$failed runs of the C0 bench failed"; exit 1; }

# C0 BENCH ON B0
# B0 counts a dequeue at the bank read and reads revision 0 in ID. The axi_reset run reads ID after
# each AXI reset and ends with a port stopped with headers at its egress, so on B0 it must fail on
# those two counts and on nothing else.
C0_ON_B0_RUN := +test=axi_reset +seed=1
C0_ON_B0_ID := read 0000 gave 48514d00 resp 0, expected 48514d02
C0_ON_B0_HELD := resp 0 with the egress stopped,

bench-c0-on-b0: $(B0_RTL) $(C0_TB)
	mkdir -p $(C0_RUNS)
	printf '%s\n' $(call C0_BENCH_FILES,$(patsubst rtl/%,$(B0)/rtl/%,$(TOP_RTL))) > $(C0_RUNS)/on_b0.f
	$(SIM) -f $(C0_RUNS)/on_b0.f --top hqm_tb $(C0_ON_B0_RUN) > $(C0_RUNS)/on_b0.log 2>&1 || true
	grep -E '^(ERROR at|BENCH)' $(C0_RUNS)/on_b0.log
	grep -qx 'BENCH FAIL' $(C0_RUNS)/on_b0.log
	grep -q '$(C0_ON_B0_ID)' $(C0_RUNS)/on_b0.log
	grep -q '$(C0_ON_B0_HELD)' $(C0_RUNS)/on_b0.log
	! grep '^ERROR at' $(C0_RUNS)/on_b0.log | grep -v -e '$(C0_ON_B0_ID)' -e '$(C0_ON_B0_HELD)'

# C0 BENCH ON A CLASS ONE OFF
# A copy of C0 in which DEQ_COUNT[c] counts the headers that leave with class c + 1. The workload
# run must fail on it at the counter check, and on nothing else.
C0_CLASS_OFF := $(C0)/class_off
C0_CLASS_OFF_EDIT := s/(eg_taken_class == CLASS_WIDTH'(c))/(eg_taken_class == CLASS_WIDTH'((c + 1) % NUM_CLASSES))/
C0_CLASS_OFF_RUN := +test=workload +seed=1
C0_CLASS_OFF_COUNT := DEQ_COUNT\[[0-9]\] reads [0-9]* resp 0 once drained

bench-c0-class-off: $(C0_RTL) $(C0_TB)
	rm -rf $(C0_CLASS_OFF)
	mkdir -p $(C0_CLASS_OFF)
	cp -r $(C0)/rtl $(C0_CLASS_OFF)/rtl
	sed "$(C0_CLASS_OFF_EDIT)" $(C0)/rtl/hqm_port.sv > $(C0_CLASS_OFF)/rtl/hqm_port.sv
	test $$(diff $(C0)/rtl/hqm_port.sv $(C0_CLASS_OFF)/rtl/hqm_port.sv | grep -c '^>') -eq 1 || \
	    { echo "class-off copy: edit not applied"; exit 1; }
	printf '%s\n' $(call C0_BENCH_FILES,$(patsubst $(C0)/rtl/%,$(C0_CLASS_OFF)/rtl/%,$(C0_TOP_RTL))) > $(C0_CLASS_OFF)/bench.f
	$(SIM) -f $(C0_CLASS_OFF)/bench.f --top hqm_tb $(C0_CLASS_OFF_RUN) > $(C0_CLASS_OFF)/bench.log 2>&1 || true
	grep -E '^(ERROR at|BENCH)' $(C0_CLASS_OFF)/bench.log | head -6
	grep -qx 'BENCH FAIL' $(C0_CLASS_OFF)/bench.log
	grep -q '$(C0_CLASS_OFF_COUNT)' $(C0_CLASS_OFF)/bench.log
	! grep '^ERROR at' $(C0_CLASS_OFF)/bench.log | grep -v '$(C0_CLASS_OFF_COUNT)'
