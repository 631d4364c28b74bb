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
  output logic        xlat_reset,

  // Copy of core_reset for the ing_ready gate alone
  output logic        core_port_reset,

  // core_rst_n synchronized to xlat_clk, for the translation port handshakes
  output logic        core_reset_xlat
);

  logic        cfg_divider;
  logic [1:0]  xlat_divider;
  logic [15:0] slice_gate_enable;
  logic        ingress_gate_enable;
  logic        arbiter_gate_enable;
  logic        egress_gate_enable;

  // ==========================================================================
  // Test mux ahead of the dividers
  // ==========================================================================

  clock_mux u_core_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  // ==========================================================================
  // Dividers
  // ==========================================================================

  // No reset: div_sync sets the phase. The edge that samples it loads the
  // state just before a rising edge of both outputs, so cfg_clk and xlat_clk
  // rise together at the next core_clk edge. The /4 is a two-bit Johnson
  // counter whose upper bit is the clock.
  always_ff @(posedge core_root_clk) begin
    if (div_sync) begin
      cfg_divider  <= 1'b0;
      xlat_divider <= 2'b01;
    end
    else begin
      cfg_divider  <= ~cfg_divider;
      xlat_divider <= {xlat_divider[0], ~xlat_divider[1]};
    end
  end

  // ==========================================================================
  // Test muxes after the dividers
  // ==========================================================================

  clock_mux u_cfg_mux (
    .clk0    (cfg_divider),
    .clk1    (core_root_clk),
    .select  (test_mode),
    .clk_out (cfg_root_clk)
  );

  clock_mux u_xlat_mux (
    .clk0    (xlat_divider[1]),
    .clk1    (core_root_clk),
    .select  (test_mode),
    .clk_out (xlat_root_clk)
  );

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  reset_sync #(
    .PORT_COPY (1'b1)
  ) u_core_reset_sync (
    .clk            (core_root_clk),
    .reset_n_in     (core_rst_n),
    .test_mode      (test_mode),
    .reset_out      (core_reset),
    .port_reset_out (core_port_reset)
  );

  reset_sync u_cfg_reset_sync (
    .clk            (cfg_root_clk),
    .reset_n_in     (cfg_rst_n),
    .test_mode      (test_mode),
    .reset_out      (cfg_reset),
    .port_reset_out ()
  );

  reset_sync u_xlat_reset_sync (
    .clk            (xlat_root_clk),
    .reset_n_in     (xlat_rst_n),
    .test_mode      (test_mode),
    .reset_out      (xlat_reset),
    .port_reset_out ()
  );

  // The translation ports on xlat_clk are gated by core_rst_n too, through a
  // synchronizer of the pin on xlat_clk. It releases after the core one, and
  // the core side frees withdrawn tags only while both are asserted.
  reset_sync u_core_reset_xlat_sync (
    .clk            (xlat_root_clk),
    .reset_n_in     (core_rst_n),
    .test_mode      (test_mode),
    .reset_out      (core_reset_xlat),
    .port_reset_out ()
  );

  // ==========================================================================
  // Root clock gates
  // ==========================================================================

  // Gates stay open through core reset so that the synchronous reset reaches
  // every register behind them
  assign slice_gate_enable   = slice_clock_enable | {16{core_reset}};
  assign ingress_gate_enable = ingress_clock_enable | core_reset;
  assign arbiter_gate_enable = arbiter_clock_enable | core_reset;
  assign egress_gate_enable  = egress_clock_enable | core_reset;

  for (genvar slice = 0; slice < 16; slice++) begin : g_slice
    clock_gate u_slice_gate (
      .clk         (core_root_clk),
      .enable      (slice_gate_enable[slice]),
      .test_enable (test_mode),
      .gated_clk   (slice_clk[slice])
    );
  end

  clock_gate u_ingress_gate (
    .clk         (core_root_clk),
    .enable      (ingress_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (ingress_clk)
  );

  clock_gate u_arbiter_gate (
    .clk         (core_root_clk),
    .enable      (arbiter_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (arbiter_clk)
  );

  clock_gate u_egress_gate (
    .clk         (core_root_clk),
    .enable      (egress_gate_enable),
    .test_enable (test_mode),
    .gated_clk   (egress_clk)
  );

endmodule
