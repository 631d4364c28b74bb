# ============================================================================
# tools.mk
# Commands and flags of the synthesis, layout and check tools
# ============================================================================

# Synthesis: a Tcl script that reads its settings from the environment
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_CMD    = $(SYNTH) $(SYNTH_SCRIPT)

# Place and route: OpenROAD commands, one script a stage, tool settings in
# the hooks
LAYOUT       = laypnr
LAYOUT_CMD   = $(LAYOUT) -exit
LAYOUT_HOOKS = tools/hooks

# Simulation, four-state, for the benches and the netlist runs
SIM          = poppy
SIM_CMD      = $(SIM) sim

# Equivalence check of the last netlist against the RTL
EQUIV        = eqcheck
EQUIV_CMD    = $(EQUIV) --config

# Open tools for pictures, the GDS merge and the project's own checks
OPENROAD     = openroad
KLAYOUT      = klayout
PYTHON       = python3

export LAYOUT_HOOKS
