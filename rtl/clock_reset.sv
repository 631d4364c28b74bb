// ============================================================================
// clock_reset.sv
// Clock muxes, dividers, root gates and reset synchronizers
// ============================================================================

module clock_reset (
  input  logic        core_clk,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        div_sync,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,
  input  logic        xlat_rst_n,

  // Root gate enables, each from a register one cycle ahead
  input  logic [15:0] slice_clock_enable,
  input  logic        ingress_clock_enable,
  input  logic        arbiter_clock_enable,
  input  logic        egress_clock_enable,

  // Clock roots and branches
  output logic        core_root_clk,
  output logic        cfg_root_clk,
  output logic        xlat_root_clk,
  output logic [15:0] slice_clk,
  output logic        ingress_clk,
  output logic        arbiter_clk,
  output logic        egress_clk,

  // Synchronized resets, active high, each in its own domain
  output logic        core_reset,
  output logic        cfg_reset,
  output logic        xlat_reset
);

endmodule
