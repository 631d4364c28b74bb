# ============================================================================
# equiv.mk
# Equivalence check of the last netlist against the RTL
# ============================================================================

.PHONY: equiv equiv-mutant

EQUIV_DIR     ?= build/equiv/run
EQUIV_MUTANT_DIR ?= build/equiv/mutant
EQUIV_THREADS ?= 3
EQUIV_BUDGET  ?= 900

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# RTL and design description of another tree (a snapshot, say) may be given
# with EQUIV_SOURCE_DIR and EQUIV_BUILD.
EQUIV_SOURCE_DIR ?= .
EQUIV_BUILD      ?= $(BUILD)
EQUIV_RTL_FILES  ?= $(shell cd $(EQUIV_SOURCE_DIR) && $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The newest netlist of the flow. A stage netlist older than the one before
# it is left over from an earlier run, so age decides and not the stage name.
EQUIV_STAGES  := synth/$(DESIGN).v 2_floorplan.v 3_place.v 4_cts.v 5_route.v 6_eco.v 6_4_spares.v \
                 6_5_spares_route.v 7_final.v
EQUIV_NETLIST ?= $(firstword $(shell ls -t $(wildcard $(addprefix $(EQUIV_BUILD)/,$(EQUIV_STAGES))) 2>/dev/null))
EQUIV_HINTS   ?= $(wildcard $(EQUIV_BUILD)/synth/stages)

EQUIV_LIBS := $(SLOW_LIB_FILES) $(MACRO_SLOW_LIBS)

# The scan outputs carry the chains, which the RTL leaves tied
EQUIV_REMOVED_PORTS := scan_out

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

# The claim and its assumptions stand in the job file, which gets the
# libraries, threads and budget here.
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))')))

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real folder of $(EQUIV_DIR) with inputs in in/.
# Arguments: 1 run folder, 2 netlist
define equiv_run
	@test -n "$(2)" -a -f "$(2)" || { echo "equiv: no netlist ($(2))"; exit 1; }
	@test -n "$(EQUIV_RTL_FILES)" || { echo "equiv: no RTL files from $(EQUIV_SOURCE_DIR)/design.json"; exit 1; }
	@test -d "$(EQUIV_HINTS)" || { echo "equiv: no synthesis stages beside the netlist ($(EQUIV_BUILD)/synth/stages)"; exit 1; }
	rm -rf $(1) && mkdir -p $(1)/in
	run=$$(realpath $(1)) && cd $(EQUIV_SOURCE_DIR) && $(SYNTH) ref --top $(DESIGN) -G QUEUE_DEPTH=$(QUEUE_DEPTH) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(abspath $(lib))) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) --threads $(EQUIV_THREADS) \
	  --findings $$run/in/ref.findings -o $$run/in/ref.v $(EQUIV_RTL_FILES) \
	  > $$run/ref.log 2>&1 || { tail -20 $$run/ref.log; exit 1; }
	$(PYTHON) tools/equiv/strip_ports.py $(2) $(1)/in/net.v --top $(DESIGN) \
	  $(foreach port,$(EQUIV_REMOVED_PORTS),--port $(port)) $(EQUIV_NETLIST_EDIT)
	cp -r $(EQUIV_HINTS) $(1)/in/stages
	sed -e "s|@TOP@|$(DESIGN)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
	  tools/equiv/job.yaml.in > $(1)/job.yaml
	@echo "equiv: $(2) against $(EQUIV_SOURCE_DIR) QUEUE_DEPTH=$(QUEUE_DEPTH)" | tee $(1)/inputs.txt
	cd $$(realpath $(1)) && { env time -f "equiv: %e s wall, %M kB" $(EQUIV_CMD) job.yaml > run.log 2>&1; \
	  echo $$? > exit_code; }
endef

# Only exit 0 passes. No answer (2), a refusal or a crash fails like a
# difference.
equiv:
	$(call equiv_run,$(EQUIV_DIR),$(EQUIV_NETLIST))
	@grep -h "Verdict\|^equiv:" $(EQUIV_DIR)/run.log | cut -c1-1000
	@status=$$(cat $(EQUIV_DIR)/exit_code); test "$$status" = 0 \
	  || { echo "equiv: FAILED, exit $$status"; exit 1; }; echo "equiv: passed"

# A netlist with one gate before an output port changed must not pass
EQUIV_MUTANT_EDIT ?= --swap-gate AND3 OR3
equiv-mutant: EQUIV_NETLIST_EDIT = $(EQUIV_MUTANT_EDIT)
equiv-mutant:
	$(call equiv_run,$(EQUIV_MUTANT_DIR),$(EQUIV_NETLIST))
	@grep -h "Verdict\|^equiv:" $(EQUIV_MUTANT_DIR)/run.log | cut -c1-1000
	@status=$$(cat $(EQUIV_MUTANT_DIR)/exit_code); test "$$status" = 1 \
	  || { echo "equiv-mutant: FAILED, the changed netlist gave exit $$status, not 1"; exit 1; }; \
	  echo "equiv-mutant: passed, the changed netlist was found unequal"

# One run of the checker, its verdict left in EQUIV_DIR
.PHONY: equiv-run
equiv-run:
	$(call equiv_run,$(EQUIV_DIR),$(EQUIV_NETLIST))
