# ============================================================================
# checks.mk
# Unknown outputs, scan chains, SLVT share, idle power and views
# ============================================================================

.PHONY: xcheck scan-check scan-bad-inputs slvt power-ratio check-cells check-views picture-small benches

CHECKS := build/checks

# Limits of the specification
SLVT_LIMIT_PCT  ?= 32
POWER_LIMIT_PCT ?= 15

# Inputs, each may be given on the command line
XCHECK_NETLIST     ?= $(NETLIST)
SCAN_NETLIST       ?= $(BUILD)/3_place.v
SCAN_MUX_TABLE     ?=
SCAN_SPARES_IN_USE ?=
SLVT_INPUT         ?= $(NETLIST)
POWER_NETLIST      ?= $(NETLIST)
POWER_SPEF         ?=

# Results
XCHECK_OUT ?= $(CHECKS)/xcheck
SCAN_OUT   ?= $(CHECKS)/scan
POWER_OUT  ?= $(CHECKS)/power

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------

# Defaults for a make include that does not set these
SIM_TOP_OPTION        ?= --top
SIM_SEED_OPTION       ?= --seed
SIM_SEED              ?= 1
SIM_GATE_OPTIONS      ?= -nospecify
SIM_TWO_STATE_OPTIONS ?= --two-state=random:1 --two-state-module $(DESIGN)
STA                   ?= sta
TCLSH                 ?= tclsh

SIM_ENV = SIM_CMD="$(SIM_CMD)" SIM_TOP_OPTION="$(SIM_TOP_OPTION)" SIM_SEED_OPTION="$(SIM_SEED_OPTION)" \
          SIM_SEED="$(SIM_SEED)" SIM_GATE_OPTIONS="$(SIM_GATE_OPTIONS)" MACROS="$(MACROS)"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit has simulation models of its RVT cells alone. LVT and SLVT copies
# are written here at run time with the module names changed and without the
# primitives, which the RVT files already define.
KIT_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS    := $(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v) $(KIT_MODELS)/empty.v
CELL_MODELS  := $(KIT_CELLS) $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v

$(CHECKS)/cells/asap7_cells_%.v: $(KIT_CELLS)
	@mkdir -p $(@D)
	@test -n "$(wildcard $(KIT_MODELS)/asap7sc7p5t_*.v)" || { echo "no kit cell models in $(KIT_MODELS)"; exit 1; }
	for file in $(KIT_CELLS); do \
	  awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' $$file | \
	  sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g'; \
	done > $@

check-cells: $(CHECKS)/cells/asap7_cells_L.v $(CHECKS)/cells/asap7_cells_SL.v

# ----------------------------------------------------------------------------
# Unknown control outputs after reset, RTL and netlist
# ----------------------------------------------------------------------------

xcheck: check-cells
	$(SIM_ENV) RTL_FILES="$(RTL_FILES)" XCHECK_OUT=$(XCHECK_OUT) \
	  bash tests/xcheck/run.sh $(XCHECK_NETLIST) $(CELL_MODELS)

# ----------------------------------------------------------------------------
# Shift through every scan chain of a stitched netlist
# ----------------------------------------------------------------------------

SCAN_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
            $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# A metal ECO netlist also takes its scan multiplexer table and its list of
# spares in use
SCAN_ENV = $(SIM_ENV) OPENROAD="$(OPENROAD)" SCAN_LEFS="$(SCAN_LEFS)" SCAN_TOP=$(DESIGN) \
           SCAN_MUX_TABLE="$(SCAN_MUX_TABLE)" SCAN_SPARES_IN_USE="$(SCAN_SPARES_IN_USE)"

scan-check: check-cells
	$(SCAN_ENV) SCAN_OUT=$(SCAN_OUT) bash tests/scan/run.sh $(SCAN_NETLIST) $(CELL_MODELS)

# Netlists derived from SCAN_NETLIST, each against its expected outcome: an
# unchained functional flop and a spare flop in a chain fail, spares pass.
# With a multiplexer table, the netlist without it and with a bad one fail.
scan-bad-inputs: check-cells
	$(SCAN_ENV) SCAN_OUT=$(SCAN_OUT)/bad_inputs bash tests/scan/bad_inputs.sh $(SCAN_NETLIST) $(CELL_MODELS)

# ----------------------------------------------------------------------------
# SLVT share of the cells
# ----------------------------------------------------------------------------

slvt:
	@mkdir -p $(CHECKS)
	$(TCLSH) scripts/slvt_share.tcl $(SLVT_INPUT) $(SLVT_LIMIT_PCT) > $(CHECKS)/slvt.rpt; \
	  status=$$?; cat $(CHECKS)/slvt.rpt; exit $$status

# ----------------------------------------------------------------------------
# Idle to full-load standard-cell power, typical corner
# ----------------------------------------------------------------------------

# The macros have a single timing view, which serves the typical corner too
DESIGN_JSON ?= design.json
design_value = $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))' 2>/dev/null)

POWER_ENV = STA="$(STA)" SIM_TWO_STATE_OPTIONS="$(SIM_TWO_STATE_OPTIONS)" RTL_FILES="$(RTL_FILES)" \
            BENCH_TOP="$(call design_value,d["bench"]["top"])" \
            BENCH_FILES="$(call design_value," ".join(d["bench"]["files"]))" \
            PERIOD_NS="$(call design_value,d["clocks"][0]["period_ns"])" WORKLOAD=+test=workload \
            TYPICAL_LIB_FILES="$(TYPICAL_LIB_FILES)" MACRO_LIBS="$(MACRO_SLOW_LIBS)" FUNC_SDC=$(FUNC_SDC) \
            DESIGN=$(DESIGN) POWER_LIMIT_PCT=$(POWER_LIMIT_PCT) POWER_SPEF="$(POWER_SPEF)" \
            POWER_OUT=$(POWER_OUT)

power-ratio: check-cells
	$(SIM_ENV) $(POWER_ENV) bash scripts/power_ratio.sh $(POWER_NETLIST) $(CELL_MODELS)

# ----------------------------------------------------------------------------
# Benches outside sign-off's draw
# ----------------------------------------------------------------------------

# The twelve runs again, the single-destination stream at depths 4 and 12,
# the translation interface cases at depth 14, and the clock gates closed in
# idle, which reach inside the design
BENCH_SOURCE ?= .
BENCH_OUT    ?= $(BUILD)/bench

benches:
	FLOW_HOME=$(FLOW_HOME) BENCH_BUILD=$(abspath $(BENCH_OUT)) bash $(BENCH_SOURCE)/tb/run.sh

# ----------------------------------------------------------------------------
# Hand-off views against the layout and the specification
# ----------------------------------------------------------------------------

# The views are read where make views left them and are never rebuilt here.
# Each file may be given on the command line, such as a changed copy.
VIEW_LEF     ?= $(VIEWS)/$(DESIGN).lef
VIEW_GDS     ?= $(BUILD)/$(FINAL).gds
VIEW_LIB_DIR ?= $(VIEWS)
VIEW_OUT     ?= $(CHECKS)/views

VIEW_TECH_LEF  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VIEW_CELL_LEFS := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

VIEW_ENV = DESIGN=$(DESIGN) VIEWS=$(VIEWS) VIEW_LIB_DIR=$(VIEW_LIB_DIR) VIEW_OUT=$(VIEW_OUT) \
           MACROS="$(MACROS)" MACRO_LIBS="$(MACRO_SLOW_LIBS)" CELL_LEFS="$(VIEW_CELL_LEFS)"

# Every mode and corner of make views, one timer session each. The script
# takes the corner's cell libraries from the lists that the Makefile exports.
check-views:
	@mkdir -p $(VIEW_OUT)
	@status=0; \
	$(PYTHON) scripts/check_views.py --lef $(VIEW_LEF) --gds $(VIEW_GDS) \
	  --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --tech-lef $(VIEW_TECH_LEF) --design design.json || status=1; \
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    log=$(VIEW_OUT)/timing_$${mode}_$$corner.log; \
	    $(VIEW_ENV) MODE=$$mode CORNER=$$corner $(STA) -no_init -no_splash -exit scripts/check_views.tcl \
	      > $$log 2>&1 || status=1; \
	    grep -v '^Warning' $$log; \
	    grep -q '^check-views timing' $$log || \
	      { status=1; echo "check-views timing $${mode}_$$corner: FAIL, the session stopped before its summary"; }; \
	  done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Small picture of the final layout for the README
# ----------------------------------------------------------------------------

# Rendered 800 pixels wide, then cut to two bits a colour channel (64
# colours), which keeps the PNG well under 200 KB
PICTURE_DEF   ?= $(BUILD)/$(FINAL).def
PICTURE_SMALL ?= $(CHECKS)/layout_small.png
HIGHLIGHT     ?=

define reduce_colours
import sys
from klayout.lay import PixelBuffer
image = PixelBuffer.read_png(sys.argv[1])
for y in range(image.height()):
    for x in range(image.width()):
        pixel = image.pixel(x, y) & 0xc0c0c0
        image.set_pixel(x, y, 0xff000000 | pixel | pixel >> 2)
image.write_png(sys.argv[2])
endef
export reduce_colours

# A white ring edged in black around each marked cell, from the picture
# script's list of centres as fractions of the die
define mark_cells
import sys
from klayout.lay import PixelBuffer
image = PixelBuffer.read_png(sys.argv[1])
width, height = image.width(), image.height()
for line in open(sys.argv[2]):
    fx, fy = (float(value) for value in line.split())
    cx, cy = int(fx * (width - 1)), int((1.0 - fy) * (height - 1))
    for dy in range(-7, 8):
        for dx in range(-7, 8):
            distance = dx * dx + dy * dy
            if 0 <= cx + dx < width and 0 <= cy + dy < height and 16 <= distance <= 49:
                colour = 0xffffffff if 20 <= distance <= 36 else 0xff000000
                image.set_pixel(cx + dx, cy + dy, colour)
image.write_png(sys.argv[1])
endef
export mark_cells

picture-small:
	@mkdir -p $(dir $(PICTURE_SMALL))
	$(CHECK_ENV) QT_QPA_PLATFORM=offscreen DEF=$(PICTURE_DEF) IMAGE=$(PICTURE_SMALL:.png=_full.png) WIDTH=800 \
	  $(OPENROAD) -exit scripts/picture.tcl > $(PICTURE_SMALL:.png=.log) 2>&1 || { tail $(PICTURE_SMALL:.png=.log); exit 1; }
	$(PYTHON) -c "$$reduce_colours" $(PICTURE_SMALL:.png=_full.png) $(PICTURE_SMALL)
	@if [ -n "$(HIGHLIGHT)" ]; then $(PYTHON) -c "$$mark_cells" $(PICTURE_SMALL) $(PICTURE_SMALL:.png=_full.png).marks; fi
	@ls -l $(PICTURE_SMALL)

# ----------------------------------------------------------------------------
# Spare-cell islands
# ----------------------------------------------------------------------------

SPARE_DEF      ?= $(BUILD)/7_final.def
SPARE_IN_USE   ?=
SPARE_OUT      ?= $(REPORTS)
SPARE_LEF_ARGS  = --lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                        $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

.PHONY: spare-check spare-check-bad

# A metal ECO DEF takes its list of spares in use, which are exempt from the
# tie-off rule
SPARE_IN_USE_ARGS = $(if $(SPARE_IN_USE),--in-use $(SPARE_IN_USE))

# Counts, distance, tie-off, halo and leakage of the spare islands
spare-check: $(SPARE_DEF)
	@mkdir -p $(SPARE_OUT)
	$(PYTHON) scripts/check_spares.py $(SPARE_DEF) $(SPARE_LEF_ARGS) --liberty $(TYPICAL_LIB_FILES) \
	  $(SPARE_IN_USE_ARGS) --report $(SPARE_OUT)/spares.rpt --islands $(SPARE_OUT)/spare_islands.tsv

# The check must fail on an open spare input and on a missing island, each
# for that reason alone. With a list of spares in use, the DEF without the
# list must fail tie-off, and the list with a wrong master must fail in-use.
SPARE_BAD = $(SPARE_OUT)/spare_bad
SPARE_BAD_CASES = open_input:tie-off:$(SPARE_BAD)/open_input.def:$(SPARE_IN_USE) \
                  drop_island:distance:$(SPARE_BAD)/drop_island.def:$(SPARE_IN_USE) \
                  $(if $(SPARE_IN_USE),no_list:tie-off:$(SPARE_DEF): \
                                       wrong_master:in-use:$(SPARE_DEF):$(SPARE_BAD)/wrong_master.spares)

spare-check-bad: $(SPARE_DEF)
	@mkdir -p $(SPARE_BAD)
	$(PYTHON) scripts/spare_bad_def.py $(SPARE_DEF) \
	  --open-input $(SPARE_BAD)/open_input.def --drop-island $(SPARE_BAD)/drop_island.def
	@if [ -n "$(SPARE_IN_USE)" ]; then \
	  test -f "$(SPARE_IN_USE)" || { echo "spare-check-bad: $(SPARE_IN_USE) not found"; exit 1; }; \
	  sed -E '1s/_ASAP7_75t_(L|R|SL)$$/_ASAP7_75t_X/' $(SPARE_IN_USE) > $(SPARE_BAD)/wrong_master.spares; \
	fi
	@status=0; for case in $(SPARE_BAD_CASES); do \
	  name=$${case%%:*}; rest=$${case#*:}; rule=$${rest%%:*}; rest=$${rest#*:}; \
	  def=$${rest%%:*}; list=$${rest#*:}; report=$(SPARE_BAD)/$$name.def.rpt; label="$$def$${list:+ with $$list}"; \
	  if $(PYTHON) scripts/check_spares.py $$def $(SPARE_LEF_ARGS) $${list:+--in-use $$list} \
	       --report $$report > /dev/null; then \
	    echo "spare-check-bad: $$label passes"; status=1; \
	  elif grep -q "^spare check: FAIL ($$rule)$$" $$report; then \
	    echo "spare-check-bad: $$label fails $$rule as expected"; grep "FAIL    $$rule" $$report; \
	  else \
	    echo "spare-check-bad: $$label fails for another reason"; grep "^spare check" $$report; status=1; \
	  fi; \
	done; rm -f $(SPARE_BAD)/*.def; exit $$status
