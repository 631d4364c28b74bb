// ============================================================================
// scan_shift_tb.sv
// Shift a known pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and inversions traced from the netlist
  `include "scan_chains.svh"

  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int  EXTRA_BITS     = 128;

  function automatic int longest();
    int result = 0;
    foreach (CHAIN_LENGTH[i]) if (CHAIN_LENGTH[i] > result) result = CHAIN_LENGTH[i];
    return result;
  endfunction

  localparam int SHIFT_CYCLES = longest() + EXTRA_BITS;

  logic                   scan_clk;
  logic                   scan_en;
  logic                   test_mode;
  logic [CHAIN_COUNT-1:0] scan_in;
  wire  [CHAIN_COUNT-1:0] scan_out;

  `include "scan_dut.svh"

  bit    pattern  [CHAIN_COUNT][SHIFT_CYCLES];
  int    compared [CHAIN_COUNT];
  int    wrong    [CHAIN_COUNT];
  int    first_wrong [CHAIN_COUNT];
  int    failures;

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // A 32-bit xorshift per chain, started after a leading 0011, so runs of
  // both values and every transition occur near the start of each chain
  task automatic make_pattern();
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      bit [31:0] state = 32'h9E37_79B9 ^ (32'(chain) * 32'h0100_0193);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = cycle < 4 ? bit'(cycle >> 1) : state[0];
      end
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  // After the rising edge of cycle c the last stage of a chain of length L
  // holds the bit shifted in at cycle c - L + 1. scan_out is read late in the
  // low phase, so a lockup latch at the end of a chain has passed its data.
  task automatic compare(int cycle);
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int length = CHAIN_LENGTH[chain];
      if (length > 0 && cycle >= length - 1) begin
        logic expected = pattern[chain][cycle - length + 1] ^ CHAIN_INVERTS[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if (wrong[chain] == 0) first_wrong[chain] = cycle;
          wrong[chain]++;
        end
      end
    end
  endtask

  initial begin : main
    scan_clk  = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    failures  = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      compared[chain] = 0;
      wrong[chain]    = 0;
    end
    make_pattern();
    #(SCAN_PERIOD_NS * 2);

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) scan_in[chain] = pattern[chain][cycle];
      #(SCAN_PERIOD_NS / 4.0);
      scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0);
      scan_clk = 1'b0;
      #(SCAN_PERIOD_NS / 4.0);
      compare(cycle);
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        failures++;
        $error("SCAN chain %0d: not traced, nothing shifted", chain);
      end else if (wrong[chain] > 0) begin
        failures++;
        $error("SCAN chain %0d: %0d of %0d bits wrong, first at shift cycle %0d",
               chain, wrong[chain], compared[chain], first_wrong[chain]);
      end else begin
        $display("SCAN chain %0d: length %0d, %0d bits compared", chain, CHAIN_LENGTH[chain], compared[chain]);
      end
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
