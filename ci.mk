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
ci-layout: synth $(BUILD)/$(CI_ROUTE).odb

# Constraints and taps of the placed islands, before their routing
ci-early: spares
	signoff run signoff/$(DESIGN).toml -j $(THREADS) --early $(BUILD)/6_4_spares.def --out $(CI_OUT)/early

# Macros, supplies and routing of the last route, then its slack in both
# modes at both corners and its router markers against signoff/pending
ci-gates: $(BUILD)/$(CI_ROUTE).odb
	@mkdir -p $(CI_OUT)
	$(CHECK_ENV) DEF=$(BUILD)/$(CI_ROUTE).def $(OPENROAD) -exit scripts/ci_layout_gate.tcl > $(CI_OUT)/layout_gate.log 2>&1; \
	  status=$$?; grep -E "^(macros|supplies|unrouted|layout gate)" $(CI_OUT)/layout_gate.log; exit $$status
	$(MAKE) --no-print-directory ci-timing
	$(MAKE) --no-print-directory ci-timing-bad

# Each mode and corner is timed in an openroad session of its own, on the
# parasitics that the stage extracted. A fresh extraction in openroad read
# the div_sync port path about 10 ps easier than sign-off did.
TIMING_OUT    := $(CI_OUT)/timing
TIMING_SCENES := func_slow func_fast shift_slow shift_fast
TIMING_ENV     = $(CHECK_ENV) DEF=$(BUILD)/$(CI_ROUTE).def SPEF=$(BUILD)/$(CI_ROUTE).spef \
                 FUNC_SDC="$(FUNC_SDC)" SHIFT_SDC="$(SHIFT_SDC)" THREADS=1
TIMING_GATE    = $(PYTHON) scripts/ci_pending_gate.py

.PHONY: ci-timing ci-timing-bad
ci-timing: $(BUILD)/$(CI_ROUTE).odb
	@rm -rf $(TIMING_OUT) && mkdir -p $(TIMING_OUT)
	for scene in $(TIMING_SCENES); do \
	  $(TIMING_ENV) TIMING_MODE=$${scene%_*} TIMING_CORNER=$${scene#*_} TIMING_REPORT=$(TIMING_OUT)/$$scene.rpt \
	    $(OPENROAD) -exit scripts/ci_timing_gate.tcl > $(TIMING_OUT)/$$scene.log 2>&1 & \
	done; wait
	$(TIMING_GATE) --pending signoff/pending --drc $(REPORTS)/$(CI_ROUTE).drc.rpt --log $(LOGS)/$(CI_ROUTE).log \
	  $(foreach scene,$(TIMING_SCENES),$(TIMING_OUT)/$(scene).rpt)

# Copies of the gate's reports, each spoilt in one way, against an empty
# pending list, after ci-timing: each must fail, and for its own reason
TIMING_BAD := $(TIMING_OUT)/bad
ci-timing-bad:
	@rm -rf $(TIMING_BAD)
	@for case in marker negative cut; do mkdir -p $(TIMING_BAD)/$$case; \
	  cp $(REPORTS)/$(CI_ROUTE).drc.rpt $(foreach scene,$(TIMING_SCENES),$(TIMING_OUT)/$(scene).rpt) $(TIMING_BAD)/$$case/; done
	@: > $(TIMING_BAD)/pending
	@printf 'violation type: Short\n\tsrcs: net:bad_a net:bad_b\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' \
	  >> $(TIMING_BAD)/marker/$(CI_ROUTE).drc.rpt
	@sed -i 's/^hold_ps .*/hold_ps      -0.004 1 bad\/D/' $(TIMING_BAD)/negative/shift_fast.rpt
	@sed -i '6,$$d' $(TIMING_BAD)/cut/func_slow.rpt
	@for case in marker:'router markers in $(CI_ROUTE).drc.rpt are not listed' \
	  negative:'hold slack -0.004 ps in shift at fast' cut:'func_slow.rpt holds 5 lines'; do \
	  folder=$(TIMING_BAD)/$${case%%:*}; \
	  $(TIMING_GATE) --pending $(TIMING_BAD)/pending --drc $$folder/$(CI_ROUTE).drc.rpt \
	    $(foreach scene,$(TIMING_SCENES),$$folder/$(scene).rpt) > $$folder/gate.log; status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "FAIL.*$${case#*:}" $$folder/gate.log; then \
	    cat $$folder/gate.log; echo "ci-timing-bad: $${case%%:*} did not fail as it must"; exit 1; fi; \
	  grep "FAIL.*$${case#*:}" $$folder/gate.log; done
	@echo "ci-timing-bad: every bad input fails"

# The islands, and the spare and scan checks against bad inputs
ci-spares: $(BUILD)/$(CI_ROUTE).odb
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
