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
.PHONY: base base-check start-check final-check metal-rehearsal eco-source eco-synth eco-mutants metal synth floorplan place cts route eco change change_route change_repair spares spares_route finish views signoff check-floorplan ir-estimate check-clocks clock-record picture clean FORCE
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

# Release 1.5 is the default. Releases 1.3 and 1.4 end the flow at the
# finish stage, each from its own last stage, and keep their views in
# views/; release 1.5's come from the metal stage into views_metal/.
RELEASE ?= 1.5
ifeq ($(RELEASE),1.3)
FINISH_FROM := 6_3_change_repair
FINAL       := 7_final
else ifeq ($(RELEASE),1.4)
FINISH_FROM := 6_5_spares_route
FINAL       := 7_final
else ifeq ($(RELEASE),1.5)
FINISH_FROM := 6_5_spares_route
FINAL       := 8_metal
VIEWS       := $(BUILD)/views_metal
else
$(error RELEASE must be 1.3, 1.4 or 1.5; release 1.2 is built by make base)
endif

METAL_EDITS ?= eco/fault_overflow.edits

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
# Release 1.5 sources
# ----------------------------------------------------------------------------

# The RTL and bench of release 1.5 are those of the repository with the
# patches of eco/ applied, in a copy under the build folder. The copy's own
# design description names its files from its own root, and a second one
# names them from the repository's root, for sign-off.
ECO_DIR       := $(BUILD)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := eco/rtl.patch eco/tb.patch
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_RTL_FILES  = $(addprefix $(ECO_SRC)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_NETLIST   := $(ECO_DIR)/synth/$(DESIGN).v
ECO_COPIED    := design.json $(wildcard rtl/* tb/* tests/*.sv models/*)

SETTINGS_eco_source := $(ECO_PATCHES)
INPUTS_eco_source   := $(ECO_COPIED) $(ECO_PATCHES)
$(STAMPS)/eco_source.sha: $(INPUTS_eco_source)

$(ECO_DESIGN): $(STAMPS)/eco_source.sha
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r design.json rtl tb models $(ECO_SRC)/ && cp tests/*.sv $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	$(PYTHON) -c 'import json, sys; d = json.load(open("$(ECO_SRC)/design.json")); \
	  root = lambda f: "$(ECO_SRC)/" + f; d["files"] = [root(f) for f in d["files"]]; \
	  d["bench"]["files"] = [root(f) for f in d["bench"]["files"]]; d["model"] = root(d["model"]); \
	  json.dump(d, open("$@", "w"), indent=2)'

eco-source: $(ECO_DESIGN)

SETTINGS_eco_synth := $(QUEUE_DEPTH) $(VT_TAGS) $(FUNC_SDC)
INPUTS_eco_synth    = $(ECO_RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk
$(STAMPS)/eco_synth.sha: $(ECO_DESIGN)

$(ECO_NETLIST): $(STAMPS)/eco_synth.sha
	@mkdir -p $(ECO_DIR)/synth $(LOGS)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) SYNTH_DIR=$(ECO_DIR)/synth TOP=$(DESIGN) \
	  $(SYNTH_CMD) > $(LOGS)/1_eco_synth.log 2>&1 || { tail -20 $(LOGS)/1_eco_synth.log; exit 1; }
	@grep -E "^cells|^area" $(LOGS)/1_eco_synth.log

eco-synth: $(ECO_NETLIST)

# Mutants of the new logic, each a patch on top of the patched RTL, against
# the bench run that holds the record's cases. The unmutated copy must pass
# and every mutant must fail it.
ECO_MUTANT_RUNS ?= +test=axi +seed=4
ECO_MUTANT_JOBS ?= 2

eco-mutants: $(ECO_DESIGN)
	FLOW_HOME=$(FLOW_HOME) ECO_MUTANTS=$(CURDIR)/eco/mutants ECO_MUTANT_JOBS=$(ECO_MUTANT_JOBS) \
	  bash scripts/eco_mutants.sh $(ECO_SRC) $(ECO_DIR)/mutants "$(ECO_MUTANT_RUNS)"

# ----------------------------------------------------------------------------
# Release 1.2, the base of the ECO
# ----------------------------------------------------------------------------

# The routed layout that chip integration holds is rebuilt from the
# repository's history by its own makefile, in a folder of its own. Its
# content stamps keep it from being redone once built.
BASE_COMMIT := 6711339375f1903670db8c23350bddde97f0bc32
BASE_DIR    ?= build/base
BASE_BUILD  ?= $(BASE_DIR)/build/$(DESIGN)

$(BASE_DIR)/Makefile:
	@mkdir -p $(BASE_DIR)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)

base: $(BASE_DIR)/Makefile
	cd $(BASE_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKEOVERRIDES -u BUILD \
	  $(MAKE) --no-print-directory finish BUILD=build/$(DESIGN) THREADS=$(THREADS)

$(BASE_BUILD)/6_eco.odb:
	$(MAKE) --no-print-directory base

# The rebuilt base against release 1.2's recorded clock figures (run 22),
# which name every register's arrival at both corners
base-check: $(BASE_BUILD)/6_eco.odb
	@for corner in slow fast; do \
	  $(MAKE) --no-print-directory clock-record RECORD_DEF=$(BASE_BUILD)/7_final.def \
	    RECORD_SPEF=$(BASE_BUILD)/views/$(DESIGN).spef RECORD_CORNER=$$corner RECORD_WATCH='u_ingress.skid_desc*' \
	    RECORD_OUT=$(BASE_BUILD)/reports/clock_record_$$corner.txt > /dev/null || exit 1; \
	  diff runs/clock_record_run22_$$corner.txt $(BASE_BUILD)/reports/clock_record_$$corner.txt \
	    || { echo "base-check: $$corner clock record differs from run 22"; exit 1; }; \
	  echo "base-check: $$corner clock record equals run 22's"; done

$(BASE_BUILD)/reports/scan_chains.tsv: $(BASE_BUILD)/6_eco.odb

# Release 1.3's routed and repaired database, the start of release 1.4,
# against the clock records of run 24's build of the same stage
start-check: $(BUILD)/6_3_change_repair.odb
	@for corner in slow fast; do \
	  $(MAKE) --no-print-directory clock-record RECORD_DEF=$(BUILD)/6_3_change_repair.def \
	    RECORD_SPEF=$(BUILD)/6_3_change_repair.spef RECORD_CORNER=$$corner RECORD_WATCH='*destination_enable*' \
	    RECORD_OUT=$(REPORTS)/start_record_$$corner.txt > /dev/null || exit 1; \
	  diff runs/clock_record_run24_$$corner.txt $(REPORTS)/start_record_$$corner.txt \
	    || { echo "start-check: $$corner clock record differs from run 24"; exit 1; }; \
	  echo "start-check: $$corner clock record equals run 24's"; done
	@cat $(REPORTS)/6_3_change_repair.summary

# Release 1.4's final database with fill, the start of release 1.5, against
# run 26's build of it: the DEF byte for byte, and the clock records, which
# name the arrivals of the fault record's neighbours at both corners
final-check: $(BUILD)/7_final.odb
	@cd $(BUILD) && sha256sum -c $(CURDIR)/runs/release_1_4_final.sha256 \
	  || { echo "final-check: 7_final.def differs from run 26's"; exit 1; }
	@for corner in slow fast; do \
	  $(MAKE) --no-print-directory clock-record RECORD_DEF=$(BUILD)/7_final.def \
	    RECORD_SPEF=$(BUILD)/views/$(DESIGN).spef RECORD_CORNER=$$corner RECORD_WATCH='u_egress.fault_*' \
	    RECORD_OUT=$(REPORTS)/final_record_$$corner.txt > /dev/null || exit 1; \
	  diff runs/clock_record_run26_$$corner.txt $(REPORTS)/final_record_$$corner.txt \
	    || { echo "final-check: $$corner clock record differs from run 26"; exit 1; }; \
	  echo "final-check: $$corner clock record equals run 26's"; done
	@cat $(REPORTS)/7_final.summary

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# Each stage starts from the database of the one before and writes its own
# database, a DEF and a netlist.
LAYOUT_ENV = FLOW_DIR=flow RESULTS=$(BUILD) NETLIST=$(NETLIST) FLOW_SDC="$(FLOW_SDC)" \
             SHIFT_SDC="$(SHIFT_SDC)" BASE_RESULTS=$(BASE_BUILD) FINISH_FROM=$(FINISH_FROM) \
             METAL_START=$(BUILD) METAL_EDITS=$(METAL_EDITS)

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

# Release 1.3 is release 1.2's routed database with the destination enable
# register added by ECO: edits and placement, routing of the touched nets,
# repair of the changed paths, then fill as before. The stages above are
# the full implementation from the RTL, by which release 1.2 was built.
$(eval $(call layout_stage,change,6_1_change,$(BASE_BUILD)/6_eco.odb,flow/change.tcl flow/change_place.tcl $(BASE_BUILD)/reports/scan_chains.tsv))
$(eval $(call layout_stage,change_route,6_2_change_route,$(BUILD)/6_1_change.odb,flow/change_route.tcl))
$(eval $(call layout_stage,change_repair,6_3_change_repair,$(BUILD)/6_2_change_route.odb,flow/change_repair.tcl))

# Release 1.4 adds spare-cell islands to release 1.3's routed database:
# islands placed in free sites with their tie cells, then the tie nets
# routed. Release 1.3 is built with RELEASE=1.3, which ends the flow after
# its repair stage.
$(eval $(call layout_stage,spares,6_4_spares,$(BUILD)/6_3_change_repair.odb,flow/spares.tcl))
$(eval $(call layout_stage,spares_route,6_5_spares_route,$(BUILD)/6_4_spares.odb,flow/spares_route.tcl))

$(eval $(call layout_stage,finish,7_final,$(BUILD)/$(FINISH_FROM).odb,flow/finish.tcl))

# Release 1.5 is release 1.4's final database with fill, changed in metal
# alone by the edit list: spares of the islands rewired, the touched nets
# routed again, and every cell left as it stands.
$(eval $(call layout_stage,metal_eco,8_metal,$(BUILD)/7_final.odb,flow/metal_eco.tcl $(METAL_EDITS)))

metal: $(BUILD)/8_metal.odb

# ----------------------------------------------------------------------------
# Metal-only ECO rehearsal
# ----------------------------------------------------------------------------

# A spare NAND2 and flop of one island are wired beside live nets of the
# final database in a folder of their own, and the result is held to the
# release by the frozen check. Nothing of it is released.
REHEARSAL_BUILD ?= build/rehearsal
REHEARSAL_EDITS ?= runs/metal_rehearsal.edits

metal-rehearsal: $(BUILD)/7_final.odb
	@mkdir -p $(REHEARSAL_BUILD)/logs $(REHEARSAL_BUILD)/reports
	$(LAYOUT_ENV) RESULTS=$(REHEARSAL_BUILD) METAL_START=$(BUILD) METAL_EDITS=$(REHEARSAL_EDITS) \
	  $(LAYOUT_CMD) flow/metal_eco.tcl > $(REHEARSAL_BUILD)/logs/8_metal.log 2>&1 \
	  || { tail -30 $(REHEARSAL_BUILD)/logs/8_metal.log; exit 1; }
	@grep -h "^metal_eco: [0-9]\|^timing " $(REHEARSAL_BUILD)/logs/8_metal.log
	signoff run runs/metal_rehearsal.toml -D build=$(REHEARSAL_BUILD) -D release=$(BUILD) \
	  --only frozen --out $(REHEARSAL_BUILD)/signoff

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
IR_DEF   ?= $(BASE_BUILD)/2_floorplan.def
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

# The command's verdict first, then the project's own checks on the routed
# layout and its netlist; every one runs, and the target fails if any of them
# fails or cannot measure.
ROUTED_CHECKS = CHECKS=$(BUILD)/checks SCAN_NETLIST=$(BUILD)/$(FINAL).v SLVT_INPUT=$(BUILD)/$(FINAL).def \
                POWER_NETLIST=$(BUILD)/$(FINAL).v POWER_SPEF=$(VIEWS)/$(DESIGN).spef

SIGNOFF_JOBS ?= 8

# Release 1.5 is judged by its own configuration, with the patched sources
# for the benches and the RTL runs, and the metal stage's lists of the
# spares that it uses and of their scan multiplexer
ifeq ($(RELEASE),1.5)
SIGNOFF_CONFIG  := signoff/$(DESIGN)_metal.toml
SIGNOFF_NEEDS   := synth eco-synth views
ROUTED_CHECKS   += SCAN_MUX_TABLE=$(REPORTS)/8_metal.scan SCAN_SPARES_IN_USE=$(REPORTS)/8_metal.spares
SOURCE_CHECKS    = RTL_FILES="$(ECO_RTL_FILES)" DESIGN_JSON=$(ECO_DESIGN) BENCH_SOURCE=$(ECO_SRC) \
                   BENCH_OUT=$(ECO_DIR)/bench XCHECK_NETLIST=$(ECO_NETLIST)
SPARE_CHECKS    := SPARE_DEF=$(BUILD)/8_metal.def SPARE_IN_USE=$(REPORTS)/8_metal.spares
SIGNOFF_EXTRA   := equiv-metal
else
SIGNOFF_CONFIG  := signoff/$(DESIGN).toml
SIGNOFF_NEEDS   := synth views
SIGNOFF_EXTRA   := check-cells
endif

signoff: $(SIGNOFF_NEEDS)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory check-floorplan || status=1; \
	$(MAKE) --no-print-directory ir-estimate || status=1; \
	$(MAKE) --no-print-directory check-clocks || status=1; \
	$(MAKE) --no-print-directory slvt $(ROUTED_CHECKS) || status=1; \
	$(MAKE) --no-print-directory power-ratio $(ROUTED_CHECKS) $(SOURCE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory scan-check $(ROUTED_CHECKS) || status=1; \
	$(MAKE) --no-print-directory spare-check $(SPARE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory benches $(SOURCE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory xcheck $(SOURCE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_EXTRA) || status=1; \
	exit $$status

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
