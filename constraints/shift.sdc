# ==============================================================================
# shift.sdc
# Scan shift mode constraints, in ps and fF
# ==============================================================================

# The flow sources this file again once the clock tree is built, with
# ::clock_tree_built set to 1. The clock is then propagated and every port
# budget is taken from the mean arrival of scan_clk.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Shift: test_mode high sends scan_clk through every test clock mux, past the
# dividers, forces the clock gates on and holds the synchronized resets off
set_case_analysis 1 [get_ports test_mode]

# Shift: scan_en high puts every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Only scan_clk runs in shift. core_clk stops at the first test mux.
create_clock -name scan_clk -period 10000.0 [get_ports scan_clk]

set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold    8.0 [get_clocks scan_clk]

if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they take twice the derate
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Sign-off reads its helper from its own install, so the default path stays
# absolute. SIGNOFF_SDC_TCL can point elsewhere, for example for synthesis.
if {[info exists ::env(SIGNOFF_SDC_TCL)]} {
  source $::env(SIGNOFF_SDC_TCL)
} else {
  source /opt/signoff/sdc.tcl
}

set scan_outside [at_mean_arrival scan_clk]

# Scan chains, south edge
# The chip's test controller is a long route away, so it takes 30% of the
# shift period on each side. scan_en and test_mode get the same budget,
# although both are held in this mode.
set test_inputs  [get_ports {scan_in[*] scan_en test_mode}]
set test_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$scan_outside -max 3000.0 $test_inputs
set_input_delay  {*}$scan_outside -min    0.0 $test_inputs
set_output_delay {*}$scan_outside -max 3000.0 $test_outputs
set_output_delay {*}$scan_outside -min    0.0 $test_outputs

# Functional ports
# The scan flops still check their functional inputs while shifting, so every
# functional port is timed on scan_clk with the same 30% on each side.
set functional_inputs [get_ports -filter "direction == input" \
  {ing_* copy_* xlat_req_* xlat_rsp_* xlat_done_* axi_* div_sync}]
set functional_outputs [get_ports -filter "direction == output" \
  {ing_* copy_* xlat_req_* xlat_rsp_* xlat_done_* axi_*}]
set_input_delay  {*}$scan_outside -max 3000.0 $functional_inputs
set_input_delay  {*}$scan_outside -min    0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 3000.0 $functional_outputs
set_output_delay {*}$scan_outside -min    0.0 $functional_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The raw resets still reach their synchronizers in shift, whose outputs
# test_mode holds off. They keep the functional bounds of one period of their
# domain's clock, and no removal check, since they are asynchronous.
set_max_delay 666.675 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Raw configuration reset, bounded as in functional mode
set_max_delay 1333.35 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Raw translation reset, bounded as in functional mode
set_max_delay 2666.7 -ignore_clock_latency -from [get_ports xlat_rst_n]
set_false_path -hold -from [get_ports xlat_rst_n]
