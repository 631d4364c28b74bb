// ============================================================================
// reset_sync.sv
// Two-stage reset synchronizer, held off in test
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_out
);

  logic stage1_qn;
  logic stage2_qn;

  // The kit's flop has only QN, so the first stage is preset and the second
  // cleared. Both go to the asserted state at once, and QN of the second
  // stage is the active-high reset.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_n_in),
    .RESETN (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .SETN   (1'b1),
    .RESETN (reset_n_in),
    .QN     (stage2_qn)
  );

  assign reset_out = stage2_qn & ~test_mode;

endmodule
