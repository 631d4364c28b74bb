# ============================================================================
# synth.tcl
# Synthesis of the block at the slow corner
# ============================================================================

# The make include passes everything through the environment.
set top         $::env(TOP)
set depth       $::env(QUEUE_DEPTH)
set rtl_files   $::env(RTL_FILES)
set cell_libs   $::env(SLOW_LIB_FILES)
set macro_libs  $::env(MACRO_SLOW_LIBS)
set sdc_file    $::env(SYNTH_SDC)
set out_dir     $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first library sets the units (ps, fF), so the macros' Liberty in ns
# and pF comes last.
read_liberty {*}$cell_libs
read_liberty {*}$macro_libs

# DFFHQx4 has no scan twin, so every flop must map to DFFHQN* for the swap to
# SDFH*. Scan flops, clock gates and delay cells are placed by the flow or by
# the RTL's wrappers, never inferred. The weak x1p and xp sizes stay barred
# as in the platform, because they crowd the pins on M1 and M2.
set_dont_use {
  DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL* DFFLQN*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$depth ne ""} {
  read_rtl -top $top -parameter QUEUE_DEPTH=$depth {*}$rtl_files
} else {
  read_rtl -top $top {*}$rtl_files
}

# Registers keep their names and stored polarity so that sign-off's RTL check
# and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells -keep_macros

# The constraints source sign-off's helper from its own install
read_sdc -read_dir $::env(SIGNOFF_HOME) $sdc_file

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort medium -stages $out_dir/stages

report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$top.v
