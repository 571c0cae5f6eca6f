# MODEL CHECKING

MODEL_DIR := build/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODELS := hqm_queue hqm_slot hqm_slot_b0

.PHONY: model model-mutants

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(@D)
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	rumur --threads $(MODEL_THREADS) --output $@ $<

.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/mutants/%.m

# B0 SLOT MODEL
# Bank 0 gets four cells, the fewest at which a header meets a third conflict in a row,
# and bank 1 one cell. The review configuration alone keeps the run within the limit.
MODEL_B0_SED := -e 's/^  B0: false;/  B0: true;/' -e 's/^  BANK0_CELLS: 2;/  BANK0_CELLS: 4;/' \
  -e 's/^  CELLS: 4;/  CELLS: 5;/' -e 's/^  CONFIGS: 3;/  CONFIGS: 1;/'

$(MODEL_DIR)/hqm_slot_b0.m: model/hqm_slot.m
	@mkdir -p $(@D)
	sed $(MODEL_B0_SED) $< > $@
	@test $$(diff $< $@ | grep -c '^>') -eq 4 || { echo "hqm_slot_b0: edit did not apply"; exit 1; }

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A run that times out, stops on an error or leaves a cover unhit fails.
model: $(MODELS:%=$(MODEL_DIR)/%.bin)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$$name.bin > $$log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  if [ $$code -eq 0 ] && grep -q "No error found" $$log; then \
	    echo "$$name: pass, $$(grep 'states, ' $$log | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$$//'), $$seconds s"; \
	  else \
	    echo "$$name: FAIL (exit $$code, $$seconds s), see $$log"; \
	    grep -m 1 -A 1 "error trace" $$log; \
	    grep "not hit" $$log; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# MUTANTS

# Each mutant removes one rule of the pipeline or the protocol from a copy
# of its model. Every one must end in a counterexample.
MODEL_MUTANTS := slot_no_forward slot_no_last_bypass slot_early_count \
  slot_no_bank_rule slot_b0_never_wins slot_b0_count_kept \
  queue_early_count queue_store_reorder queue_always_linked

slot_no_forward_MODEL := hqm_slot
slot_no_forward_SED := -e 's/sel_cell := next_head;/sel_cell := head[sel_cls];/'

slot_no_last_bypass_MODEL := hqm_slot
slot_no_last_bypass_SED := -e 's/next_head := enq.cell;/next_head := desc_q.next;/'

slot_early_count_MODEL := hqm_slot
slot_early_count_SED := -e 's/stored\[deq.cls\] := stored\[deq.cls\] - 1;//' \
  -e 's/queued\[sel_cls\] := queued\[sel_cls\] - 1;/& stored[sel_cls] := stored[sel_cls] - 1;/' \
  -e '/^invariant "admission count/,/endforall;/d'

slot_no_bank_rule_MODEL := hqm_slot
slot_no_bank_rule_SED := -e 's/enq_bank := 1 - bank_of(sel_cell);/enq_bank := bank_of(sel_cell);/'

slot_b0_never_wins_MODEL := hqm_slot_b0
slot_b0_never_wins_SED := -e 's/enq_wins := B0 & conflict & loss_count = 2;/enq_wins := false;/'

slot_b0_count_kept_MODEL := hqm_slot_b0
slot_b0_count_kept_SED := -e 's/^      loss_count := 0;/      loss_count := (enq_wins ? 0 : loss_count);/'

queue_early_count_MODEL := hqm_queue
queue_early_count_SED := -e 's/stored\[m.cls\] := stored\[m.cls\] - 1;//' -e '/freed cell of an empty class/d' \
  -e 's/queued\[c\] := queued\[c\] - 1;/& stored[c] := stored[c] - 1;/'

queue_store_reorder_MODEL := hqm_queue
queue_store_reorder_SED := -e '/^-- PROPERTIES/i rule "store takes a later message first" channel[TABLE_STORE].count > 1 ==> var m: message_t; begin m := channel[TABLE_STORE].slots[0]; channel[TABLE_STORE].slots[0] := channel[TABLE_STORE].slots[1]; channel[TABLE_STORE].slots[1] := m; end;'

queue_always_linked_MODEL := hqm_queue
queue_always_linked_SED := -e 's/m.linked := !reading_single;/m.linked := true;/'

model_source = $(or $(wildcard model/$(1).m),$(MODEL_DIR)/$(1).m)

define model_mutant
$(MODEL_DIR)/mutants/$(1).m: $(call model_source,$($(1)_MODEL))
	@mkdir -p $$(@D)
	sed $($(1)_SED) $$< > $$@
	@! cmp -s $$< $$@ || { echo "$(1): edit did not apply"; exit 1; }
endef

$(foreach mutant,$(MODEL_MUTANTS),$(eval $(call model_mutant,$(mutant))))

model-mutants: $(MODEL_MUTANTS:%=$(MODEL_DIR)/mutants/%.bin)
	@status=0; \
	for name in $(MODEL_MUTANTS); do \
	  log=$(MODEL_DIR)/mutants/$$name.log; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/mutants/$$name.bin > $$log 2>&1; \
	  if grep -q "error trace" $$log; then \
	    echo "$$name: caught, $$(grep -m 1 -A 2 'error trace' $$log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "$$name: NOT CAUGHT, see $$log"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status
