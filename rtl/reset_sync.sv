// ============================================================================
// reset_sync.sv
// Two-stage reset synchronizer, held off in test
// ============================================================================

module reset_sync #(
  parameter bit PORT_COPY = 1'b0
) (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out,
  output logic port_reset_out
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized as well as release, with no asynchronous
  // clear, so every port gated by the output changes only at an edge of its
  // own clock and the agent and the block agree on each transfer
  always_ff @(posedge clk) begin
    stage1 <= ~reset_n_in;
    stage2 <= stage1;
  end

  assign reset_out = stage2 & ~test_mode;

  // Port gating output. The first stage may feed only the second, so the
  // port gates take the second stage's own output.
  if (PORT_COPY) begin : g_port
    assign port_reset_out = stage2 & ~test_mode;
  end
  else begin : g_no_port
    assign port_reset_out = 1'b0;
  end

endmodule
