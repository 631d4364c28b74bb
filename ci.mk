# ============================================================================
# ci.mk
# Continuous integration sequence
# ============================================================================

CI_OUT := build/ci

# Thread counts of the parallel parts, 15 cores in all: the early check
# starts once the function checks are well on
CI_FUNCTION_THREADS := 4
CI_MUTANT_JOBS      := 2
CI_EARLY_THREADS    := 3
CI_LAYOUT_THREADS   := 5

# The last detailed route of the layout that is handed over; the finish
# stage adds fill alone
CI_ROUTE := $(FINISH_FROM)

.PHONY: ci ci-function ci-layout ci-early ci-gates ci-spares ci-checks

# Bench, coverage and mutants of the RTL
ci-function:
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function

# The RTL's synthesis, which the equivalence check pairs with, and the
# layout through the spare islands' routing
ci-layout: synth $(CI_ROUTE)

# Constraints and taps of the placed islands, before their routing
ci-early: spares
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/6_4_spares.def --out $(CI_OUT)/early

# Macros, supplies and routing of the last route, then its slack in both
# modes at both corners and its router markers against signoff/pending
ci-gates: $(CI_ROUTE)
	@mkdir -p $(CI_OUT)
	$(CHECK_ENV) DEF=$(BUILD)/$(CI_ROUTE).def $(OPENROAD) -exit scripts/ci_layout_gate.tcl > $(CI_OUT)/layout_gate.log 2>&1; \
	  status=$$?; grep -E "^(macros|supplies|unrouted|layout gate)" $(CI_OUT)/layout_gate.log; exit $$status
	$(PYTHON) scripts/ci_pending_gate.py $(LOGS)/$(CI_ROUTE).log $(REPORTS)/$(CI_ROUTE).drc.rpt signoff/pending

# The islands, and the spare and scan checks against bad inputs
ci-spares: $(CI_ROUTE)
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(BUILD)/$(CI_ROUTE).def
	$(MAKE) --no-print-directory spare-check-bad SPARE_DEF=$(BUILD)/$(CI_ROUTE).def
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(BUILD)/$(CI_ROUTE).v
	$(MAKE) --no-print-directory scan-bad-inputs SCAN_NETLIST=$(BUILD)/$(CI_ROUTE).v

# The layout from the floorplan check on, after the islands' routing
ci-checks: ci-layout
	$(MAKE) --no-print-directory -k check-floorplan ci-gates ci-spares equiv

# Four parts side by side: the function checks, the hand-drawn mutants, the
# benches, and the layout, whose early check joins it once the islands are
# placed. Each part runs its own steps one at a time at a fixed thread
# count, so runs repeat exactly.
ci:
	$(MAKE) --no-print-directory -k -j4 ci-part-function ci-part-mutants ci-part-benches ci-part-layout

.PHONY: ci-part-function ci-part-mutants ci-part-benches ci-part-layout ci-part-early ci-part-checks
ci-part-function:
	$(MAKE) --no-print-directory -j1 ci-function THREADS=$(CI_FUNCTION_THREADS)
ci-part-mutants:
	$(MAKE) --no-print-directory -j1 hand-mutants MUTANT_JOBS=$(CI_MUTANT_JOBS)
ci-part-benches:
	$(MAKE) --no-print-directory -j1 benches
ci-part-layout:
	$(MAKE) --no-print-directory -j1 spares THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) --no-print-directory -k -j2 ci-part-early ci-part-checks
ci-part-early:
	$(MAKE) --no-print-directory -j1 ci-early THREADS=$(CI_EARLY_THREADS)
ci-part-checks:
	$(MAKE) --no-print-directory -j1 -k ci-checks THREADS=$(CI_LAYOUT_THREADS)
