# ============================================================================
# ci.mk
# Continuous integration sequence
# ============================================================================

CI_OUT := build/ci

.PHONY: ci ci-function ci-layout ci-early ci-gates

# Bench, coverage and mutants on the RTL
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# The new RTL's synthesis, which the equivalence check pairs with, release
# 1.2 rebuilt from its commit and checked against its record, and the ECO
# through its routed repair
ci-layout: synth change_repair base-check

# Constraints and taps of the placed ECO, before its routing
ci-early: change
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/6_1_change.def --out $(CI_OUT)/early

# Macros, supplies, routing, slack and markers of the routed ECO. Slack is
# read after its repair stage, the last one that changes the netlist.
ci-gates: change_repair
	@mkdir -p $(CI_OUT)
	$(CHECK_ENV) DEF=$(BUILD)/6_3_change_repair.def $(OPENROAD) -exit scripts/ci_layout_gate.tcl > $(CI_OUT)/layout_gate.log 2>&1; \
	  status=$$?; grep -E "^(macros|supplies|unrouted|layout gate)" $(CI_OUT)/layout_gate.log; exit $$status
	$(PYTHON) scripts/ci_pending_gate.py $(LOGS)/6_3_change_repair.log $(REPORTS)/6_3_change_repair.drc.rpt signoff/pending

ci: ci-function benches ci-layout ci-early check-floorplan ci-gates equiv
