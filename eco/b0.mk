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

# B0 LAYOUT
# The patch is worked out from the routed A0 netlist and the B0 synthesis, and then applied to the
# routed A0 database in one stage: new cells, moved loads, clock leaves, scan chain, routes and repair.
B0_PORT := $(B0)/hqm_port

STAMP_FILES_patch-b0 = $(PORT)/final.v $(B0_PORT)/synth.v eco/b0_patch.py eco/netlist_sim.py
STAMP_WORDS_patch-b0 = python3 eco/b0_patch.py $(KIT_LIBERTY)
$(B0_PORT)/patch.tcl $(B0_PORT)/patch.txt &: build/stamps/patch-b0.sum $(PORT)/final.v $(B0_PORT)/synth.v
	python3 eco/b0_patch.py --a0 $(PORT)/final.v --b0 $(B0_PORT)/synth.v $(addprefix --lib ,$(KIT_LIBERTY)) \
		--tcl $(B0_PORT)/patch.tcl --report $(B0_PORT)/patch.txt

.PHONY: eco-b0 views-b0
eco-b0: $(B0_PORT)/final.gds $(B0_PORT)/final.png views-b0

STAMP_FILES_eco-b0 = $(PORT)/final.odb $(PORT)/final.spef $(PORT)/scan_chains_cts.txt $(B0_PORT)/patch.tcl \
	eco/b0_layout.tcl tools/hooks/eco_repair.tcl tools/hooks/route_check.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_eco-b0 = $(PNR) eco/b0_layout.tcl $(PNR_VERSION)
$(B0_PORT)/final.odb $(B0_PORT)/final.def $(B0_PORT)/final.v $(B0_PORT)/final.spef $(B0_PORT)/scan_chains_cts.txt &: \
		build/stamps/eco-b0.sum $(PORT)/final.odb $(PORT)/final.spef $(B0_PORT)/patch.tcl
	RESULTS=$(B0_PORT) A0_RESULTS=$(PORT) PATCH=$(B0_PORT)/patch.tcl $(PNR) eco/b0_layout.tcl > $(B0_PORT)/eco.log 2>&1 || \
		{ tail -30 $(B0_PORT)/eco.log; exit 1; }
	cat $(B0_PORT)/eco_changes.txt
	head -2 $(B0_PORT)/final_timing.rpt

STREAM_GDS_B0 = $(subst $(PORT)/final,$(B0_PORT)/final,$(STREAM_GDS))
STAMP_FILES_gds-port-b0 = $(B0_PORT)/final.def flow/stream_gds.py
STAMP_WORDS_gds-port-b0 = $(STREAM_GDS_B0)
$(B0_PORT)/final.gds: build/stamps/gds-port-b0.sum $(B0_PORT)/final.def
	$(STREAM_GDS_B0) > $(B0_PORT)/stream.log 2>&1 || { tail -20 $(B0_PORT)/stream.log; exit 1; }
	tail -1 $(B0_PORT)/stream.log

$(B0_PORT)/final.png: $(B0_PORT)/final.def flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B0_PORT)/final.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash flow/final_picture.tcl \
		> $(B0_PORT)/final_picture.log 2>&1 || { tail -20 $(B0_PORT)/final_picture.log; exit 1; }

# The control column with the new cells highlighted, for the run record.
.PHONY: picture-eco-b0
picture-eco-b0: $(B0_PORT)/eco.png
$(B0_PORT)/eco.png: $(B0_PORT)/final.def eco/b0_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(B0_PORT)/final.def PICTURE_PNG=$@ $(OPENROAD) -exit -no_splash eco/b0_picture.tcl \
		> $(B0_PORT)/eco_picture.log 2>&1 || { tail -20 $(B0_PORT)/eco_picture.log; exit 1; }

views-b0: $(B0_PORT)/views/hqm_port.lef $(foreach corner,slow typical fast,$(B0_PORT)/views/hqm_port_$(corner).lib)

STAMP_FILES_views-port-b0 = $(B0_PORT)/final.odb $(B0_PORT)/final.spef flow/views.tcl $(PORT_STAGE_FILES)
STAMP_WORDS_views-port-b0 = $(PNR) flow/views.tcl $(PNR_VERSION)
$(B0_PORT)/views/hqm_port.lef: build/stamps/views-port-b0.sum $(B0_PORT)/final.odb
	RESULTS=$(B0_PORT) VIEW=abstract $(PNR) flow/views.tcl > $(B0_PORT)/views_abstract.log 2>&1 || \
		{ tail -30 $(B0_PORT)/views_abstract.log; exit 1; }

$(B0_PORT)/views/hqm_port_%.lib: build/stamps/views-port-b0.sum $(B0_PORT)/final.odb $(B0_PORT)/final.spef
	RESULTS=$(B0_PORT) VIEW=$* $(PNR) flow/views.tcl > $(B0_PORT)/views_$*.log 2>&1 || \
		{ tail -30 $(B0_PORT)/views_$*.log; exit 1; }

# B0 EQUIVALENCE
# The routed B0 netlist against the patched RTL.
.PHONY: equiv-port-b0
equiv-port-b0: $(B0_PORT)/equiv.pass

STAMP_FILES_reference-port-b0 = $(B0_PORT_RTL)
STAMP_WORDS_reference-port-b0 = $(call EQUIV_REF,hqm_port,$(B0_PORT)/ref.v,$(B0_PORT_RTL)) $(SYNTH_VERSION)
$(B0_PORT)/ref.v: build/stamps/reference-port-b0.sum
	mkdir -p $(@D)
	$(call EQUIV_REF,hqm_port,$@,$(B0_PORT_RTL)) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

STAMP_FILES_equiv-port-b0 = $(B0_PORT)/ref.v $(B0_PORT)/final.v $(B0_PORT)/synth.v $(EQUIV_TOOL_FILES)
STAMP_WORDS_equiv-port-b0 = $(B0_PORT)/final.v $(EQUIV_VERSION)
$(B0_PORT)/equiv.pass: build/stamps/equiv-port-b0.sum $(B0_PORT)/ref.v $(B0_PORT)/final.v $(B0_PORT)/synth.v
	rm -f $@
	$(call EQUIV,hqm_port,$(B0_PORT)/equiv,$(B0_PORT)/final.v,$(B0_PORT)/ref.v,$(B0_PORT)/stages)
	touch $@

# B0 TOP
# The A0 top as it stands, streamed with the B0 partition's layout.
B0_TOP := $(B0)/hqm

.PHONY: gds-top-b0
gds-top-b0: $(B0_TOP)/final.gds
STREAM_TOP_GDS_B0 = $(subst --out $(TOP)/,--out $(B0_TOP)/,$(subst $(PORT)/,$(B0_PORT)/,$(STREAM_TOP_GDS)))
STAMP_FILES_gds-top-b0 = $(TOP)/final.def $(B0_PORT)/final.gds $(B0_PORT)/views/hqm_port.lef flow/top_stream_gds.py
STAMP_WORDS_gds-top-b0 = $(STREAM_TOP_GDS_B0)
$(B0_TOP)/final.gds: build/stamps/gds-top-b0.sum $(TOP)/final.def $(B0_PORT)/final.gds $(B0_PORT)/views/hqm_port.lef
	mkdir -p $(@D)
	$(STREAM_TOP_GDS_B0) > $(B0_TOP)/stream.log 2>&1 || { tail -20 $(B0_TOP)/stream.log; exit 1; }
	tail -1 $(B0_TOP)/stream.log

# B0 PROJECT CHECKS
# Scan shift, targets and flat timing of B0, with the A0 top and the B0 partition.
.PHONY: scan-sim-port-b0 scan-sim-top-b0 targets-port-b0 targets-top-b0 flat-timing-b0
scan-sim-port-b0: $(B0_PORT)/final.v $(B0_PORT)/scan_chains_cts.txt
	python3 scripts/scan_shift_sim.py --netlist $(B0_PORT)/final.v --chains $(B0_PORT)/scan_chains_cts.txt \
		--work $(CHECKS)/scan_sim_port_b0

scan-sim-top-b0: $(CHECKS_TOP_NETLIST) $(B0_PORT)/final.v
	python3 scripts/scan_shift_sim.py --netlist $(CHECKS_TOP_NETLIST) --block $(B0_PORT)/final.v \
		--work $(CHECKS)/scan_sim_top_b0

targets-port-b0: $(B0_PORT)/final.def $(B0_PORT)/final.v
	python3 scripts/check_targets.py --level hqm_port --def $(B0_PORT)/final.def --netlist $(B0_PORT)/final.v \
		--timing-report $(B0_PORT)/final_timing.rpt $(addprefix --lef ,$(CHECKS_LEFS)) \
		--config flow/port/config.tcl --openroad $(or $(OPENROAD),openroad) --work $(CHECKS)/targets_port_b0

targets-top-b0: $(CHECKS_TOP_DEF) $(CHECKS_TOP_NETLIST) $(B0_PORT)/final.v $(B0_PORT)/views/hqm_port.lef $(CHECKS_TOP_TIMING)
	python3 scripts/check_targets.py --level hqm --def $(CHECKS_TOP_DEF) --netlist $(CHECKS_TOP_NETLIST) \
		--timing-report $(CHECKS_TOP_TIMING) $(addprefix --lef ,$(CHECKS_LEFS) $(B0_PORT)/views/hqm_port.lef) \
		--block $(B0_PORT)/final.v --block-master hqm_port --work $(CHECKS)/targets_top_b0

flat-timing-b0:
	$(MAKE) flat-timing FLAT=build/flat-b0 FLAT_TOP_RUN=$(SIGNOFF_OUT)/hqm-b0 FLAT_PORT_RUN=$(SIGNOFF_OUT)/hqm_port-b0

# PROOF OF THE B0 BOUND
# The bank choice alone, with free inputs but for the slot phase and admission's free cell: the
# enqueue loses at most two slots in a row, a held dequeue goes in the next slot, and the banks never
# clash. The same proof must fail on A0 and on a copy that keeps the count after a win.
# The free cell is then proved on the partition, with the queue table, dequeue loop, egress,
# registers, macros and input FIFO storage cut to free values: every pending enqueue sees a next-free
# cell in some bank. That proof must fail on a copy of admission that does not drop when every cell
# is in use, where the induction finds a full bitmap with an admitted header.
B0_PROOF := $(B0)/proof
B0_PROOF_HELD := s/if (enq_lost) begin/if (enq_lost | enq_wins) begin/
B0_FREE_CELL_RTL := $(addprefix $(B0)/rtl/,hqm_pkg.sv hqm_port.sv hqm_port_in.sv hqm_admit.sv hqm_freelist.sv \
	hqm_first_free.sv hqm_bank_ctrl.sv hqm_deq.sv hqm_qtable.sv hqm_port_out.sv hqm_port_regs.sv hqm_hdr_bank.sv \
	hqm_sram_desc.sv hqm_sram_hdr.sv hqm_clock_gate.sv)
B0_FREE_CELL_MODELS := tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_R.v
B0_PROOF_NO_DROP := s/ | cells_full;$$/;/

# Two loss-count rules that differ from B0 only where a pending enqueue has no free cell: one counts
# such a slot as a loss, the other keeps the count through it. Under the free-cell lemma each must
# equal B0 at every output of the bank choice, and without it each must differ.
B0_MUTANT_COUNT := s/ & next_valid\[deq_bank\];/;/
B0_MUTANT_HOLD := /loss_count <= loss_count + 1/,/loss_count <= .0;/ s/^      else begin$$/      else if (~enq_pending | (|next_valid)) begin/

.PHONY: proof-b0
proof-b0: $(B0_RTL)
	rm -rf $(B0_PROOF)
	for variant in b0 a0 held_count; do \
	    mkdir -p $(B0_PROOF)/$$variant; \
	    cp eco/b0_bound.sv eco/b0_bound.sby $(B0)/rtl/hqm_pkg.sv $(B0_PROOF)/$$variant/; \
	done
	cp $(B0)/rtl/hqm_bank_ctrl.sv $(B0_PROOF)/b0/
	cp rtl/hqm_bank_ctrl.sv $(B0_PROOF)/a0/
	sed '$(B0_PROOF_HELD)' $(B0)/rtl/hqm_bank_ctrl.sv > $(B0_PROOF)/held_count/hqm_bank_ctrl.sv
	! cmp -s $(B0)/rtl/hqm_bank_ctrl.sv $(B0_PROOF)/held_count/hqm_bank_ctrl.sv
	cd $(B0_PROOF)/b0 && sby -f b0_bound.sby > sby.log 2>&1 || { tail -20 sby.log; exit 1; }
	grep -h 'DONE' $(B0_PROOF)/b0/sby.log
	for variant in a0 held_count; do \
	    (cd $(B0_PROOF)/$$variant && sby -f b0_bound.sby prove > sby.log 2>&1); status=$$?; \
	    grep -h 'Assert failed' $(B0_PROOF)/$$variant/sby.log | sort -u | head -2; \
	    test $$status -eq 2 || { echo "$$variant: the proof ended with $$status, not with a failed assertion"; exit 1; }; \
	done
	for variant in free_cell no_drop; do \
	    mkdir -p $(B0_PROOF)/$$variant; \
	    cp eco/b0_free_cell.sv eco/b0_free_cell.sby $(B0_FREE_CELL_RTL) $(B0_FREE_CELL_MODELS) $(B0_PROOF)/$$variant/; \
	done
	sed '$(B0_PROOF_NO_DROP)' $(B0)/rtl/hqm_admit.sv > $(B0_PROOF)/no_drop/hqm_admit.sv
	! cmp -s $(B0)/rtl/hqm_admit.sv $(B0_PROOF)/no_drop/hqm_admit.sv
	(cd $(B0_PROOF)/no_drop && sby -j 1 -f b0_free_cell.sby prove > sby.log 2>&1; echo $$? > status) & \
	(cd $(B0_PROOF)/free_cell && sby -j 1 -f b0_free_cell.sby > sby.log 2>&1) || { tail -20 $(B0_PROOF)/free_cell/sby.log; exit 1; }; \
	wait
	grep -h 'DONE' $(B0_PROOF)/free_cell/sby.log
	grep -h 'Assert failed' $(B0_PROOF)/no_drop/sby.log | sort -u | head -2
	test "$$(cat $(B0_PROOF)/no_drop/status)" -ne 0 && grep -q 'Assert failed in hqm_port_free_cell: cells_bound$$' $(B0_PROOF)/no_drop/sby.log || \
	    { echo "no_drop: the proof ended with $$(cat $(B0_PROOF)/no_drop/status), not with a failed cell bound"; exit 1; }
	for mutant in count hold; do \
	    mkdir -p $(B0_PROOF)/mutant_$$mutant; \
	    cp eco/b0_mutant_miter.sv eco/b0_mutant_miter.sby $(B0)/rtl/hqm_pkg.sv $(B0)/rtl/hqm_bank_ctrl.sv $(B0_PROOF)/mutant_$$mutant/; \
	done
	sed -e 's/^module hqm_bank_ctrl$$/module hqm_bank_ctrl_mutant/' -e '$(B0_MUTANT_COUNT)' $(B0)/rtl/hqm_bank_ctrl.sv > $(B0_PROOF)/mutant_count/mutant.sv
	sed -e 's/^module hqm_bank_ctrl$$/module hqm_bank_ctrl_mutant/' -e '$(B0_MUTANT_HOLD)' $(B0)/rtl/hqm_bank_ctrl.sv > $(B0_PROOF)/mutant_hold/mutant.sv
	for mutant in count hold; do \
	    test $$(diff $(B0)/rtl/hqm_bank_ctrl.sv $(B0_PROOF)/mutant_$$mutant/mutant.sv | grep -c '^>') -eq 2 || { echo "mutant $$mutant: edit not applied"; exit 1; }; \
	    (cd $(B0_PROOF)/mutant_$$mutant && sby -f b0_mutant_miter.sby free_cell > sby_free_cell.log 2>&1) || { echo "mutant $$mutant differs from B0 under the free-cell lemma"; tail -5 $(B0_PROOF)/mutant_$$mutant/sby_free_cell.log; exit 1; }; \
	    grep -h 'DONE' $(B0_PROOF)/mutant_$$mutant/sby_free_cell.log; \
	    (cd $(B0_PROOF)/mutant_$$mutant && sby -f b0_mutant_miter.sby unconstrained > sby_unconstrained.log 2>&1); status=$$?; \
	    test $$status -eq 2 || { echo "mutant $$mutant: without the lemma the miter ended with $$status, not with a difference"; exit 1; }; \
	    echo "mutant $$mutant: equal to B0 under the free-cell lemma, different without it"; \
	done

# B0 TESTBENCH
# A copy of tb/ with the B0 bench patch applied, exactly as for the RTL.
B0_TB := $(patsubst tb/%,$(B0)/tb/%,$(wildcard tb/*.sv tb/models/*.v))

.PHONY: tb-b0
tb-b0: $(B0_TB)

STAMP_FILES_tb-b0 = $(wildcard tb/*.sv tb/models/*.v) eco/b0_tb.patch
STAMP_WORDS_tb-b0 = patch -p2 --fuzz=0
$(B0_TB) &: build/stamps/tb-b0.sum
	rm -rf $(B0)/tb $(B0)/tb.new
	mkdir -p $(B0)
	cp -r tb $(B0)/tb.new
	patch -d $(B0)/tb.new -p2 --fuzz=0 --batch --forward --no-backup-if-mismatch < eco/b0_tb.patch
	mv $(B0)/tb.new $(B0)/tb

# CONFLICT RUN IN THE SIMULATOR
# The conflict run of the B0 bench on B0, and on A0, whose dequeue wins every conflict. On A0 the
# run must fail its bound of two slots, and the target passes only when the longest wait is far
# above it.
B0_RUNS = $(B0)/tb/runs
B0_CONFLICT_RUN := +test=conflict_bound +period_ns=1.111
A0_CONFLICT_SLOTS := 100
B0_BENCH_FILES = $(1) $(wildcard tb/models/*.v) $(B0)/tb/hqm_tb_pkg.sv $(B0)/tb/hqm_tb.sv

.PHONY: bench-conflict-b0 bench-conflict-a0
bench-conflict-b0: $(B0_RTL) $(B0_TB)
	mkdir -p $(B0_RUNS)
	printf '%s\n' $(call B0_BENCH_FILES,$(patsubst rtl/%,$(B0)/rtl/%,$(TOP_RTL))) > $(B0_RUNS)/conflict_b0.f
	$(SIM) -f $(B0_RUNS)/conflict_b0.f --top hqm_tb $(B0_CONFLICT_RUN) > $(B0_RUNS)/conflict_b0.log 2>&1 || \
	    { tail -20 $(B0_RUNS)/conflict_b0.log; exit 1; }
	grep -E '^(port [0-9]+:|FIGURE|BENCH)' $(B0_RUNS)/conflict_b0.log
	grep -qx 'BENCH PASS' $(B0_RUNS)/conflict_b0.log

bench-conflict-a0: $(B0_TB)
	mkdir -p $(B0_RUNS)
	printf '%s\n' $(call B0_BENCH_FILES,$(TOP_RTL)) > $(B0_RUNS)/conflict_a0.f
	$(SIM) -f $(B0_RUNS)/conflict_a0.f --top hqm_tb $(B0_CONFLICT_RUN) > $(B0_RUNS)/conflict_a0.log 2>&1 || true
	grep -E '^FIGURE|^BENCH|waits over two slots' $(B0_RUNS)/conflict_a0.log
	grep -q 'waits over two slots' $(B0_RUNS)/conflict_a0.log
	test "$$(awk '$$1 == "FIGURE" && $$2 == "enqueue_wait_slots" { print $$3 }' $(B0_RUNS)/conflict_a0.log)" -ge $(A0_CONFLICT_SLOTS)
