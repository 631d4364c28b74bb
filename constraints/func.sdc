# ==============================================================================
# func.sdc
# Functional mode constraints, in ps and fF
# ==============================================================================

# The flow sources this file again once the clock tree is built, with
# ::clock_tree_built set to 1. Clocks are then propagated and every port budget
# is taken from the mean clock arrival of its domain.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------

# Functional mode: test_mode low passes core_clk through every test clock mux
# and leaves the resets and clock gates to the logic
set_case_analysis 0 [get_ports test_mode]

# Functional mode: scan_en low keeps every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# The quarter rate clock may not exceed 2,666.7 ps, so the core period is a
# quarter of that rather than the rounded 666.7 ps
create_clock -name core_clk -period 666.675 [get_ports core_clk]

# Divided clocks, defined on the output of the test mux behind each divider,
# because the tree builder can't start a generated clock on a divider flop.
# Both dividers restart on div_sync and rise with a core_clk rising edge, so
# every crossing between the three clocks is timed as a synchronous path.
create_generated_clock -name cfg_clk -source [get_ports core_clk] \
  -master_clock core_clk -divide_by 2 \
  [get_pins u_clock_reset.u_cfg_mux.u_out/Y]

# Quarter rate clock of the translation interface, on its test mux output
create_generated_clock -name xlat_clk -source [get_ports core_clk] \
  -master_clock core_clk -divide_by 4 \
  [get_pins u_clock_reset.u_xlat_mux.u_out/Y]

set_clock_uncertainty -setup 20.0 [get_clocks core_clk]
set_clock_uncertainty -setup 40.0 [get_clocks cfg_clk]
set_clock_uncertainty -setup 80.0 [get_clocks xlat_clk]
set_clock_uncertainty -hold  8.0  [get_clocks {core_clk cfg_clk xlat_clk}]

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

set core_outside [at_mean_arrival core_clk]
set cfg_outside  [at_mean_arrival cfg_clk]
set xlat_outside [at_mean_arrival xlat_clk]

# Ingress link, west edge
set ingress_inputs  [get_ports {ing_valid ing_desc[*]}]
set ingress_outputs [get_ports ing_ready]
set_input_delay  {*}$core_outside -max 270.0 $ingress_inputs
set_input_delay  {*}$core_outside -min   0.0 $ingress_inputs
set_output_delay {*}$core_outside -max 270.0 $ingress_outputs
set_output_delay {*}$core_outside -min   0.0 $ingress_outputs

# Copy output to the crossbar, east edge
set copy_inputs  [get_ports copy_ready]
set copy_outputs [get_ports {copy_valid copy_desc[*] copy_dest[*] copy_last copy_error[*]}]
set_input_delay  {*}$core_outside -max 330.0 $copy_inputs
set_input_delay  {*}$core_outside -min   0.0 $copy_inputs
set_output_delay {*}$core_outside -max 330.0 $copy_outputs
set_output_delay {*}$core_outside -min   0.0 $copy_outputs

# Divider sync, north edge
# The chip spreads one pulse to every block that divides core_clk, so the
# outside takes 45% of the period. The divider flops are clocked from the
# root, ahead of the registers' mean arrival by the depth of the tree, which
# the inside half loses.
set_input_delay  {*}$core_outside -max 300.0 [get_ports div_sync]
set_input_delay  {*}$core_outside -min   0.0 [get_ports div_sync]

# Scan ports, south edge
# The chains carry no data in this mode, but the scan flops still check their
# scan inputs. The ports are timed on core_clk with the same 30% share outside
# as in shift, so no chain end is left unconstrained.
set scan_inputs  [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_outside -max 200.0 $scan_inputs
set_input_delay  {*}$core_outside -min   0.0 $scan_inputs
set_output_delay {*}$core_outside -max 200.0 $scan_outputs
set_output_delay {*}$core_outside -min   0.0 $scan_outputs

# AXI4-Lite configuration port, north edge
set axi_inputs  [get_ports -filter "direction == input"  {axi_*}]
set axi_outputs [get_ports -filter "direction == output" {axi_*}]
set_input_delay  {*}$cfg_outside -max 730.0 $axi_inputs
set_input_delay  {*}$cfg_outside -min   0.0 $axi_inputs
set_output_delay {*}$cfg_outside -max 730.0 $axi_outputs
set_output_delay {*}$cfg_outside -min   0.0 $axi_outputs

# Translation interface, north edge
set xlat_inputs  [get_ports -filter "direction == input"  {xlat_req_* xlat_rsp_* xlat_done_*}]
set xlat_outputs [get_ports -filter "direction == output" {xlat_req_* xlat_rsp_* xlat_done_*}]
set_input_delay  {*}$xlat_outside -max 1200.0 $xlat_inputs
set_input_delay  {*}$xlat_outside -min    0.0 $xlat_inputs
set_output_delay {*}$xlat_outside -max 1200.0 $xlat_outputs
set_output_delay {*}$xlat_outside -min    0.0 $xlat_outputs

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# Each raw reset is asynchronous and reaches only the two flops of its own
# synchronizer, whose release is resynchronized. It is bounded to one period of
# its domain's clock, so an assertion clears both stages within one cycle, and
# its removal check is dropped because the release may come at any time.
set_max_delay 666.675 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Raw configuration reset, bounded to one cfg_clk period as above
set_max_delay 1333.35 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports cfg_rst_n]

# Raw translation reset, bounded to one xlat_clk period as above
set_max_delay 2666.7 -ignore_clock_latency -from [get_ports xlat_rst_n]
set_false_path -hold -from [get_ports xlat_rst_n]
