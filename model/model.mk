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
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_as_planned fail \
	  's/hold := new\[s\].stage3.valid & new\[s\].count = DEPTH;/hold := false;/' \
	  's/^  COPIES       : 2;/  COPIES       : 3;/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_head_blind fail \
	  's/^        compare_copy(new\[s\].entry\[q\], r, matched\[s\]);/        if q > 0 then compare_copy(new[s].entry[q], r, matched[s]); end;/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_completion_matches_miss_only fail \
	  's/if c.page = r.page & (c.state = MISS | c.state = REQUESTED) then/if c.page = r.page \& c.state = MISS then/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_lookup_blind_to_invalidation fail \
	  's/elsif inv_covers(r.kind, r.page, l.page) & (l.outcome = LOOKUP | l.outcome = TAKEN_HIT) then/elsif false then/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_same_edge_grant_uncounted fail \
	  's/new_output\[b\].before_inv := true;/new_output[b].before_inv := !granted;/'
	$(MODEL_CHECK) $(PIPELINE) slice_pipeline_fill_without_read fail \
	  's/      if !present then/      if true then/'
