# ============================================================================
# Makefile
# Lebrija-MCR from RTL to GDS, hand-off views and sign-off
# ============================================================================

DESIGN      ?= lebrija_mcr
QUEUE_DEPTH ?= 4
THREADS     ?= 8

BUILD       ?= build/$(DESIGN)
REPORTS     := $(BUILD)/reports
LOGS        := $(BUILD)/logs
STAMPS      := $(BUILD)/stamps
VIEWS       := $(BUILD)/views

include tools/tools.mk

.DEFAULT_GOAL := finish
.PHONY: synth floorplan place cts route eco spares spares_route finish views signoff check-floorplan ir-estimate check-clocks check-clocks-bad clock-record picture hand-mutants clean FORCE
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The RTL file list and the constraints belong to design.json and constraints/.
# Both may be overridden on the command line.
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC  ?= constraints/func.sdc
SHIFT_SDC ?= constraints/shift.sdc
FLOW_SDC  ?= $(FUNC_SDC)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SIGNOFF_HOME := $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
MACROS       := fakeram_256x64 fakeregfile_128x64

# LVT first: it gives the units and the flops. RVT and SLVT join for leakage
# and speed, SLVT within its share of cells.
VT_TAGS ?= L R SL

lib_set = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)

SLOW_LIB_FILES    := $(call lib_set,SS)
FAST_LIB_FILES    := $(call lib_set,FF)
TYPICAL_LIB_FILES := $(call lib_set,TT)
MACRO_SLOW_LIBS   := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

export DESIGN QUEUE_DEPTH THREADS PLATFORM_DIR VT_TAGS MACROS SIGNOFF_HOME
export SLOW_LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES MACRO_SLOW_LIBS

# ----------------------------------------------------------------------------
# Release
# ----------------------------------------------------------------------------

# The finish stage takes the routed database with the spare-cell islands
FINISH_FROM := 6_5_spares_route
FINAL       := 7_final

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes. Each stamp holds
# a hash of the input files and settings, and is rewritten only when that
# hash differs, so make sees a new date only on a real change. Each make
# writes its own temporary file, since parallel parts of CI share stamps.
$(STAMPS)/%.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; { echo '$(SETTINGS_$*)'; sha256sum $(INPUTS_$*) /dev/null; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "stamp: $* changed"; fi

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

NETLIST := $(BUILD)/synth/$(DESIGN).v

SETTINGS_synth := $(QUEUE_DEPTH) $(VT_TAGS) $(RTL_FILES) $(FUNC_SDC)
INPUTS_synth   := $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
$(STAMPS)/synth.sha: $(INPUTS_synth)

$(NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(BUILD)/synth $(LOGS)
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=$(BUILD)/synth TOP=$(DESIGN) \
	  $(SYNTH_CMD) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@grep -E "FLOW-040|^cells|^area" $(LOGS)/1_synth.log

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage starts from the database of the one before and writes its own
# database, a DEF and a netlist.
LAYOUT_ENV = FLOW_DIR=flow RESULTS=$(BUILD) NETLIST=$(NETLIST) FLOW_SDC="$(FLOW_SDC)" \
             SHIFT_SDC="$(SHIFT_SDC)" FINISH_FROM=$(FINISH_FROM)

# The thread count stays out of the stamps, so that a check run with another
# count does not rebuild the layout under it.
FLOW_COMMON := flow/setup.tcl $(FLOW_SDC) $(SHIFT_SDC) tools/tools.mk $(wildcard $(LAYOUT_HOOKS)/*.tcl)

define layout_stage
SETTINGS_$(1) := $(VT_TAGS) $(FLOW_SDC) $(SHIFT_SDC)
INPUTS_$(1)   := $(FLOW_COMMON) $(3) $(4)
$(STAMPS)/$(1).sha: $(3) $(4)

$(BUILD)/$(2).odb: $(STAMPS)/$(1).sha
	@mkdir -p $(LOGS) $(REPORTS)
	$(LAYOUT_ENV) $(LAYOUT_CMD) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }
	@grep -h "^timing " $(LOGS)/$(2).log || true

$(1): $(BUILD)/$(2).odb
endef

$(eval $(call layout_stage,floorplan,2_floorplan,$(NETLIST),flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl))
$(eval $(call layout_stage,place,3_place,$(BUILD)/2_floorplan.odb,flow/place.tcl flow/scan_stitch.tcl flow/clock_root.tcl))
$(eval $(call layout_stage,cts,4_cts,$(BUILD)/3_place.odb,flow/cts.tcl flow/clock_balance.tcl flow/port_clocks.tcl))
$(eval $(call layout_stage,route,5_route,$(BUILD)/4_cts.odb,flow/route.tcl))
$(eval $(call layout_stage,eco,6_eco,$(BUILD)/5_route.odb,flow/eco.tcl flow/port_eco.tcl flow/port_clocks.tcl flow/clock_eco.tcl flow/hold_surplus.tcl))

# Spare-cell islands go into free sites of the repaired database, their
# tie nets are routed, and the finish stage adds fill.
$(eval $(call layout_stage,spares,6_4_spares,$(BUILD)/6_eco.odb,flow/spares.tcl))
$(eval $(call layout_stage,spares_route,6_5_spares_route,$(BUILD)/6_4_spares.odb,flow/spares_route.tcl))

$(eval $(call layout_stage,finish,7_final,$(BUILD)/$(FINISH_FROM).odb,flow/finish.tcl))

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# KLayout merges the cells' GDS into the final DEF. The kit's fake memories
# have no GDS, so their empty cells are allowed by name. The technology
# file's LEF paths count from the DEF's folder.
GDS_ALLOW_EMPTY := fake.*
KLAYOUT_TECH    := $(BUILD)/klayout.lyt
CELL_GDS        := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
MACRO_GDS        = $(filter-out %fakeregfile_128x64.gds,$(wildcard $(foreach macro,$(MACROS),$(PLATFORM_DIR)/gds/$(macro).gds)))
GDS_LEFS        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(@D)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(GDS_LEFS) --reference-dir $(BUILD)

$(BUILD)/%.gds: $(BUILD)/%.odb $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(DESIGN) \
	  -rd in_def=$(BUILD)/$*.def -rd in_files="$(CELL_GDS) $(MACRO_GDS)" \
	  -rd seal_file= -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$*_gds.log 2>&1 || { tail -20 $(LOGS)/$*_gds.log; exit 1; }

finish: $(BUILD)/$(FINAL).gds

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Abstract, parasitics and netlist come from the finish stage. Each mode and
# corner gets its timing model in a session of its own, and each mode its
# constraints as timed on the layout.
VIEW_MODES   := func shift
VIEW_CORNERS := slow fast typical
VIEW_LIBS    := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(mode)_$(corner).lib))

view_mode   = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

$(VIEWS)/$(DESIGN)_%.lib: $(BUILD)/$(FINAL).gds flow/views.tcl $(wildcard $(LAYOUT_HOOKS)/views.tcl) $(FUNC_SDC) $(SHIFT_SDC)
	$(LAYOUT_ENV) CORNERS=$(call view_corner,$*) VIEW_CORNER=$(call view_corner,$*) VIEW_MODE=$(call view_mode,$*) \
	  VIEW_STAGE=$(FINAL) VIEW_DIR=$(VIEWS) \
	  $(LAYOUT_CMD) flow/views.tcl > $(LOGS)/8_view_$*.log 2>&1 || { tail -20 $(LOGS)/8_view_$*.log; exit 1; }

views: finish $(VIEW_LIBS)
	@for view in $(DESIGN).lef $(DESIGN).v $(DESIGN).spef $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
	  $(notdir $(VIEW_LIBS)); do \
	  test -s $(VIEWS)/$$view || { echo "views: $$view missing"; exit 1; }; done
	@ls -l $(VIEWS) $(BUILD)/$(FINAL).gds

# ----------------------------------------------------------------------------
# Project checks of the layout
# ----------------------------------------------------------------------------

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) VT_TAGS="$(VT_TAGS)" MACROS="$(MACROS)" FLOW_DIR=flow

# Floorplan and scan targets of a placed DEF, for CI
FLOORPLAN_DEF ?= $(BUILD)/$(FINISH_FROM).def
check-floorplan: $(FLOORPLAN_DEF)
	$(CHECK_ENV) DEF=$(FLOORPLAN_DEF) $(OPENROAD) -exit scripts/check_floorplan.tcl > $(REPORTS)/check_floorplan.log 2>&1; \
	  status=$$?; grep -v '^\[INFO\|^OpenROAD\|^Features\|^This program\|^Components\|license' $(REPORTS)/check_floorplan.log; exit $$status

# Static IR estimate of the floorplan's grid at full load
IR_DEF   ?= $(BUILD)/2_floorplan.def
IR_BUMPS ?= $(dir $(IR_DEF))reports/bumps.txt
ir-estimate: $(IR_DEF)
	$(PYTHON) scripts/ir_estimate.py $(IR_DEF) --bumps $(IR_BUMPS) \
	  --lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --macro-mw fakeram_256x64=3 fakeregfile_128x64=4 --cells-mw 90 --volts 0.7 \
	  --limit-pct 1.6 --report $(REPORTS)/ir_estimate.rpt

# Insertion delay and skew by clock domain at both corners, on the final
# layout's parasitics. An earlier stage's routed DEF and SPEF may be given.
CLOCKS_DEF  ?= $(BUILD)/$(FINAL).def
CLOCKS_SPEF ?= $(VIEWS)/$(DESIGN).spef
CLOCKS_LOG  ?= $(REPORTS)/check_clocks.log
CLOCKS_WATCH ?= spare_*
check-clocks: $(BUILD)/$(FINAL).odb
	$(CHECK_ENV) DEF=$(CLOCKS_DEF) SPEF=$(CLOCKS_SPEF) CHECK_WATCH='$(CLOCKS_WATCH)' \
	  SDC=$(FUNC_SDC) $(OPENROAD) -exit scripts/check_clocks.tcl > $(CLOCKS_LOG) 2>&1; \
	  status=$$?; grep -E '^(core|cfg|xlat|crossing|check|note)' $(CLOCKS_LOG); exit $$status

# The clock check at the slow corner on two bad inputs, which it must fail:
# xlat_clk's source latency set to 100 ps, which takes its registers about
# 230 ps ahead of core_clk's, and the leaf buffer above a core_clk crossing
# register disabled, which leaves that register with no clock arrival
CLOCKS_BAD_REGISTER ?= u_status_counters.g_counter[1].count[9]$$_DFFE_PP_
check-clocks-bad: $(BUILD)/$(FINAL).odb
	@mkdir -p $(REPORTS)
	@{ cat $(FUNC_SDC); echo 'set_clock_latency -source 100 [get_clocks xlat_clk]'; } > $(REPORTS)/clocks_bad_latency.sdc
	@{ cat $(FUNC_SDC); echo 'set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins {$(CLOCKS_BAD_REGISTER)/CLK}]] -filter "direction == output"]]'; } \
	  > $(REPORTS)/clocks_bad_leaf.sdc
	@for case in latency leaf; do \
	  $(CHECK_ENV) DEF=$(CLOCKS_DEF) SPEF=$(CLOCKS_SPEF) SDC=$(REPORTS)/clocks_bad_$$case.sdc CHECK_CORNER=slow \
	    $(OPENROAD) -exit scripts/check_clocks.tcl > $(REPORTS)/check_clocks_bad_$$case.log 2>&1 \
	    && { echo "check-clocks-bad: the check passed the $$case case"; exit 1; }; \
	  grep -E '^crossing' $(REPORTS)/check_clocks_bad_$$case.log; \
	  grep -qE '^crossing skew slow +FAIL' $(REPORTS)/check_clocks_bad_$$case.log \
	    || { echo "check-clocks-bad: the $$case case failed outside the crossings"; exit 1; }; \
	done
	@echo "check-clocks-bad: the check fails both bad inputs"

# Earliest and latest registers of a clock at one corner, with their branches
# and crossing partners
RECORD_DEF    ?= $(BUILD)/$(FINAL).def
RECORD_SPEF   ?= $(VIEWS)/$(DESIGN).spef
RECORD_CORNER ?= slow
RECORD_OUT    ?= $(REPORTS)/clock_record_$(RECORD_CORNER).txt
clock-record:
	$(CHECK_ENV) DEF=$(RECORD_DEF) SPEF=$(RECORD_SPEF) SDC=$(FUNC_SDC) CHECK_CORNER=$(RECORD_CORNER) \
	  $(OPENROAD) -exit scripts/clock_record.tcl > $(RECORD_OUT).log 2>&1; status=$$?; \
	  { echo "# Generated by make clock-record (scripts/clock_record.tcl), $(RECORD_CORNER) corner"; \
	    grep -v '^\[\|^OpenROAD\|^Features\|^This program\|^Components\|license' $(RECORD_OUT).log; } > $(RECORD_OUT); \
	  cat $(RECORD_OUT); exit $$status

# Pictures of a stage, from its DEF
PICTURE_STAGE ?= 3_place
picture: $(BUILD)/$(PICTURE_STAGE).def
	$(CHECK_ENV) QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(REPORTS)/$(PICTURE_STAGE).png WIDTH=1600 \
	  $(OPENROAD) -exit scripts/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail $(LOGS)/picture.log; exit 1; }

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The command and the project's own checks on the routed layout and its
# netlist run side by side in four lanes, each lane's steps one after the
# other into a log of its own; every step runs, the logs are printed in
# order, and the target fails if any step fails or cannot measure.
ROUTED_CHECKS = CHECKS=$(BUILD)/checks SCAN_NETLIST=$(BUILD)/$(FINAL).v SLVT_INPUT=$(BUILD)/$(FINAL).def \
                POWER_NETLIST=$(BUILD)/$(FINAL).v POWER_SPEF=$(VIEWS)/$(DESIGN).spef

SIGNOFF_JOBS   ?= 8
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SPARE_CHECKS   := SPARE_DEF=$(BUILD)/$(FINAL).def
SIGNOFF_LANES  := $(BUILD)/checks/lanes

LANE_1 := signoff-command
LANE_2 := benches
LANE_3 := check-clocks check-floorplan ir-estimate slvt scan-check spare-check
LANE_4 := power-ratio xcheck check-cells

.PHONY: signoff-command
signoff-command:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

define signoff_lane
.PHONY: signoff-lane-$(1)
signoff-lane-$(1):
	@mkdir -p $(SIGNOFF_LANES)
	@status=0; for step in $(LANE_$(1)); do \
	  echo "== make $$$$step"; \
	  $(MAKE) --no-print-directory $$$$step $(ROUTED_CHECKS) $(SPARE_CHECKS) || { status=1; echo "== make $$$$step FAILED"; }; \
	done > $(SIGNOFF_LANES)/lane_$(1).log 2>&1; exit $$$$status
endef
$(foreach lane,1 2 3 4,$(eval $(call signoff_lane,$(lane))))

signoff: synth views
	@status=0; $(MAKE) --no-print-directory -k -j4 signoff-lane-1 signoff-lane-2 signoff-lane-3 signoff-lane-4 \
	  || status=1; cat $(SIGNOFF_LANES)/lane_1.log $(SIGNOFF_LANES)/lane_3.log $(SIGNOFF_LANES)/lane_4.log \
	  $(SIGNOFF_LANES)/lane_2.log; exit $$status

# ----------------------------------------------------------------------------
# Hand-drawn mutants
# ----------------------------------------------------------------------------

# Mutants of the fault record's overflow and of the caches' replacement
# bit, each a patch on a copy of the sources, against the bench runs that
# hold their cases. The unmutated copy must pass and every mutant must fail
# one of them.
MUTANT_DIR  := $(BUILD)/hand_mutants
MUTANT_RUNS ?= "+test=axi +seed=4" "+test=caches +seed=10"
MUTANT_JOBS ?= 2

hand-mutants:
	rm -rf $(MUTANT_DIR)/src && mkdir -p $(MUTANT_DIR)/src
	cp -r design.json rtl tb models tests $(MUTANT_DIR)/src/
	FLOW_HOME=$(FLOW_HOME) MUTANT_JOBS=$(MUTANT_JOBS) \
	  bash scripts/hand_mutants.sh $(MUTANT_DIR)/src $(MUTANT_DIR)/runs $(MUTANT_RUNS)

# ----------------------------------------------------------------------------
# Protocol models, benches and checks of other owners
# ----------------------------------------------------------------------------

include model/model.mk
-include $(wildcard tb/*.mk)
-include tests/checks.mk
include tools/equiv.mk
include ci.mk

clean:
	rm -rf $(BUILD)
