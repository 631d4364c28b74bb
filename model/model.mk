# ============================================================================
# model.mk
# Protocol model checks, run by make model
# ============================================================================

MODEL_DIR     ?= model
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 2
MODEL_TIMEOUT ?= 300
MODEL_CHECK    = MODEL_BUILD=$(MODEL_BUILD) MODEL_THREADS=$(MODEL_THREADS) MODEL_TIMEOUT=$(MODEL_TIMEOUT) sh $(MODEL_DIR)/check.sh

MESSAGES      = $(MODEL_DIR)/messages.m
PIPELINE      = $(MODEL_DIR)/slice_pipeline.m

.PHONY: model model-messages model-pipeline model-mutants

model: model-messages model-pipeline model-mutants

model-messages:
	$(MODEL_CHECK) $(MESSAGES) messages pass

model-pipeline:
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline pass
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_one_entry pass \
	  's/^  ENTRIES      : 2;/  ENTRIES      : 1;/'

# Every mutant must be reported by the checker.
model-mutants:
	$(MODEL_CHECK) $(MESSAGES) messages_core_reset_as_planned fail \
	  '/free_tag(req_tag);/d'
	$(MODEL_CHECK) $(MESSAGES) messages_xlat_reset_keeps_table fail \
	  '/rule "xlat_rst_n pulse"/,/^end;/s/^    free_tag(t);$$/    table[t].busy := table[t].busy;/'
	$(MODEL_CHECK) $(MESSAGES) messages_core_reset_frees_tags fail \
	  '/rule "core_rst_n pulse"/,/^begin/s/^begin$$/begin\n  for t: tag_t do free_tag(t); end;/'
	$(MODEL_CHECK) $(MESSAGES) messages_completion_matches_miss_only fail \
	  's/if (queue\[s\].entry\[p\].state = MISS | queue\[s\].entry\[p\].state = REQUESTED) &/if queue[s].entry[p].state = MISS \&/'
	$(MODEL_CHECK) $(MESSAGES) messages_ack_ignores_granted fail \
	  's/inv_busy & !done_valid & !out_before_inv &/inv_busy \& !done_valid \&/'
	$(MODEL_CHECK) $(MESSAGES) messages_orphan_joinable fail \
	  's/table\[t\].busy & !table\[t\].orphan & table\[t\].context/table[t].busy \& table[t].context/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_as_planned fail $(UNRESERVED) \
	  's/ & old\[s\].available;$$/;/' \
	  's/^  COPIES       : 2;/  COPIES       : 3;/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_head_blind fail \
	  's/^        apply_copy(new\[s\].entry\[q\], r);/        if q > 0 then apply_copy(new[s].entry[q], r); end;/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_completion_matches_miss_only fail \
	  's/(state = LOOKUP | state = MISS | state = REQUESTED)/(state = LOOKUP | state = MISS)/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_lookup_blind_to_invalidation fail \
	  's/^    if changes(l.state, l.page, r) then/    if changes(l.state, l.page, r) \& r.kind = COMPLETION then/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_same_edge_grant_uncounted fail \
	  's/new_output\[b\].before_inv := true;/new_output[b].before_inv := !granted;/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_fill_without_read fail \
	  's/if old\[s\].matched_q\[[01]\] then/if false then/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_stage2_waits fail $(STAGE2_WAITS)
	# outputs that keep the last read, as latch-type macro outputs would
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_stage2_waits_outputs_held fail $(STAGE2_WAITS) \
	  's/^    empty_port(new\[s\].port);/    new[s].port := old[s].port;/' \
	  's/^  COPIES       : 3;/  COPIES       : 4;/' \
	  's/^  SLICES       : 2;/  SLICES       : 1;/'

# Stall of the plan: stage 3 holds while the queue is full, with stages 2
# and 1 behind it, and no place is reserved before the cache read.
STAGE2_WAITS = \
	  's/^    popping: boolean;/    popping: boolean;\n    held: boolean;/' \
	  '/-- Stage 3 writes the queue tail/,/^    end;/s/^    if old\[s\].stage3.valid then/    held := old[s].stage3.valid \& new[s].count = ENTRIES;\n    if old[s].stage3.valid \& !held then/' \
	  '/-- stage 2 registers/,/^    end;/s/^    if old\[s\].stage2.valid then/    if held then\n      apply_lookup(new[s].stage3, r);\n    elsif old[s].stage2.valid then/' \
	  's/assert old\[s\].count < ENTRIES "queue overflow"/assert new[s].count < ENTRIES "queue overflow"/' \
	  's/ & old\[s\].available;$$/ \& !(held \& old[s].stage2.valid);/' \
	  's/^      empty_lookup(new\[s\].stage2);/      if !(held \& old[s].stage2.valid) then empty_lookup(new[s].stage2); end;/' \
	  $(UNRESERVED) \
	  's/^  ENTRIES      : 2;/  ENTRIES      : 1;/' \
	  's/^  COPIES       : 2;/  COPIES       : 3;/'

# No count of reserved places
UNRESERVED = \
	  's/^      new\[s\].reserved := .*/      new[s].reserved := 0;/' \
	  '/reserved count differs/d'
