// ============================================================================
// power_ratio.sv
// Activity of one workload window as a VCD
// ============================================================================

`timescale 1ns/1ps

// Runs as a second top beside the testbench. The window comes from the
// workload's own figures, so every net of the block is dumped from its start
// and the run ends at its end.
module power_window;

  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns) ||
        !$value$plusargs("power_vcd=%s", file) || to_ns <= from_ns) begin
      $error("POWER WINDOW missing: +power_from_ns, +power_to_ns and +power_vcd are needed");
      $finish;
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(2, lebrija_mcr_tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER WINDOW %0.1f ns to %0.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
