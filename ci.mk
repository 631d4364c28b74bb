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

# Full-size flow through detailed routing
ci-layout: route

# Constraints and taps of the placed design
ci-early: place
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/3_place.def --out $(CI_OUT)/early

# Macros, supplies, routing, slack and markers of the routed design. Slack is
# read after the routed database's repair stage, the last one that changes
# the netlist.
ci-gates: eco
	$(CHECK_ENV) DEF=$(BUILD)/5_route.def $(OPENROAD) -exit scripts/ci_layout_gate.tcl > $(CI_OUT)/layout_gate.log 2>&1; \
	  status=$$?; grep -E "^(macros|supplies|unrouted|layout gate)" $(CI_OUT)/layout_gate.log; exit $$status
	$(PYTHON) scripts/ci_pending_gate.py $(LOGS)/6_eco.log $(REPORTS)/5_route.drc.rpt signoff/pending

ci: ci-function benches ci-layout ci-early check-floorplan ci-gates equiv
