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

.PHONY: ci ci-function ci-function-1.4 ci-benches ci-layout ci-early ci-gates ci-spares ci-metal ci-checks

# Bench, coverage and mutants of release 1.5, on the patched RTL and bench
ci-function: $(ECO_DESIGN)
	@mkdir -p $(CI_OUT)
	signoff run signoff/$(DESIGN)_metal.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/function

# Release 1.4's bench on the repository's RTL, then release 1.5's on the
# patched copy
ci-benches: $(ECO_DESIGN)
	$(MAKE) --no-print-directory benches
	$(MAKE) --no-print-directory benches RELEASE=1.5 $(SOURCE_CHECKS)

# The RTL's synthesis, which the equivalence check pairs with, release 1.2
# rebuilt from its commit and checked against its record, release 1.3's
# stages checked against theirs, and the spare islands through their routing
ci-layout: synth spares_route base-check start-check

# Constraints and taps of the placed islands, before their routing
ci-early: spares
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/6_4_spares.def --out $(CI_OUT)/early

# Macros, supplies, routing, slack and markers of the routed islands
ci-gates: spares_route
	@mkdir -p $(CI_OUT)
	$(CHECK_ENV) DEF=$(BUILD)/6_5_spares_route.def $(OPENROAD) -exit scripts/ci_layout_gate.tcl > $(CI_OUT)/layout_gate.log 2>&1; \
	  status=$$?; grep -E "^(macros|supplies|unrouted|layout gate)" $(CI_OUT)/layout_gate.log; exit $$status
	$(PYTHON) scripts/ci_pending_gate.py $(LOGS)/6_5_spares_route.log $(REPORTS)/6_5_spares_route.drc.rpt signoff/pending

# The islands, and the spare and scan checks against bad inputs
ci-spares: spares_route
	$(MAKE) --no-print-directory spare-check SPARE_DEF=$(BUILD)/6_5_spares_route.def
	$(MAKE) --no-print-directory spare-check-bad SPARE_DEF=$(BUILD)/6_5_spares_route.def
	$(MAKE) --no-print-directory scan-check SCAN_NETLIST=$(BUILD)/6_5_spares_route.v
	$(MAKE) --no-print-directory scan-bad-inputs SCAN_NETLIST=$(BUILD)/6_5_spares_route.v

# Release 1.4's final database against run 26, the metal stage on it, its
# netlist proved equal to the patched RTL, and its spares and scan chains
ci-metal: $(ECO_DESIGN)
	$(MAKE) --no-print-directory final-check
	$(MAKE) --no-print-directory metal
	$(MAKE) --no-print-directory equiv-metal
	$(MAKE) --no-print-directory equiv-metal-bad
	$(MAKE) --no-print-directory spare-check SPARE_OUT=$(CI_OUT)/metal_spares \
	  SPARE_DEF=$(BUILD)/8_metal.def SPARE_IN_USE=$(REPORTS)/8_metal.spares
	$(MAKE) --no-print-directory spare-check-bad SPARE_OUT=$(CI_OUT)/metal_spares \
	  SPARE_DEF=$(BUILD)/8_metal.def SPARE_IN_USE=$(REPORTS)/8_metal.spares
	$(MAKE) --no-print-directory scan-check SCAN_OUT=$(CI_OUT)/metal_scan SCAN_NETLIST=$(BUILD)/8_metal.v \
	  SCAN_MUX_TABLE=$(REPORTS)/8_metal.scan SCAN_SPARES_IN_USE=$(REPORTS)/8_metal.spares
	$(MAKE) --no-print-directory scan-bad-inputs SCAN_OUT=$(CI_OUT)/metal_scan SCAN_NETLIST=$(BUILD)/8_metal.v \
	  SCAN_MUX_TABLE=$(REPORTS)/8_metal.scan SCAN_SPARES_IN_USE=$(REPORTS)/8_metal.spares

# The layout from the floorplan check on, after the islands' routing
ci-checks: ci-layout
	$(MAKE) --no-print-directory -k check-floorplan ci-gates ci-spares equiv ci-metal

# Four parts side by side once the patched sources stand: the function
# checks, the mutants of the new logic, the benches, and the layout, whose
# early check joins it once the islands are placed. Each part runs its own steps one at a time at a fixed
# thread count, so runs repeat exactly.
ci: $(ECO_DESIGN)
	$(MAKE) --no-print-directory -k -j4 ci-part-function ci-part-mutants ci-part-benches ci-part-layout

.PHONY: ci-part-function ci-part-mutants ci-part-benches ci-part-layout
ci-part-function:
	$(MAKE) --no-print-directory -j1 ci-function THREADS=$(CI_FUNCTION_THREADS)
ci-part-mutants:
	$(MAKE) --no-print-directory -j1 eco-mutants ECO_MUTANT_JOBS=$(CI_MUTANT_JOBS)
ci-part-benches:
	$(MAKE) --no-print-directory -j1 ci-benches
ci-part-layout:
	$(MAKE) --no-print-directory -j1 spares THREADS=$(CI_LAYOUT_THREADS)
	$(MAKE) --no-print-directory -k -j2 ci-part-early ci-part-checks
.PHONY: ci-part-early ci-part-checks
ci-part-early:
	$(MAKE) --no-print-directory -j1 ci-early THREADS=$(CI_EARLY_THREADS)
ci-part-checks:
	$(MAKE) --no-print-directory -j1 -k ci-checks THREADS=$(CI_LAYOUT_THREADS)
