// ============================================================================
// queue_depth_tb.sv
// Single-destination hit stream at the smallest and planned depths
// ============================================================================

`timescale 1ns/1ps

module queue_depth_harness #(
  parameter int QUEUE_DEPTH = 12
);

  import lebrija_mcr_pkg::*;

  logic                core_clk;
  logic                div_sync;
  logic                core_rst_n;
  logic                cfg_rst_n;
  logic                xlat_rst_n;
  logic                ing_valid;
  logic                ing_ready;
  logic [DESC_W-1:0]   ing_desc;
  logic                copy_valid;
  logic                copy_ready;
  logic [DESC_W-1:0]   copy_desc;
  logic [DEST_W-1:0]   copy_dest;
  logic                copy_last;
  logic [1:0]          copy_error;
  logic                xlat_req_valid;
  logic                xlat_req_ready;
  logic [TAG_W-1:0]    xlat_req_tag;
  logic [PASID_W-1:0]  xlat_req_pasid;
  logic [VPN_W-1:0]    xlat_req_vpn;
  logic                xlat_rsp_valid;
  logic                xlat_rsp_ready;
  logic [1:0]          xlat_rsp_kind;
  logic [TAG_W-1:0]    xlat_rsp_tag;
  logic [PASID_W-1:0]  xlat_rsp_pasid;
  logic [VPN_W-1:0]    xlat_rsp_vpn;
  logic [PPN_W-1:0]    xlat_rsp_ppn;
  logic                xlat_rsp_write_ok;
  logic                xlat_rsp_fault;
  logic                xlat_done_valid;
  logic                xlat_done_ready;
  logic [TAG_W-1:0]    xlat_done_tag;
  logic                axi_awvalid;
  logic                axi_awready;
  logic [11:0]         axi_awaddr;
  logic                axi_wvalid;
  logic                axi_wready;
  logic [31:0]         axi_wdata;
  logic [3:0]          axi_wstrb;
  logic                axi_bvalid;
  logic                axi_bready;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid;
  logic                axi_arready;
  logic [11:0]         axi_araddr;
  logic                axi_rvalid;
  logic                axi_rready;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;
  logic                scan_clk;
  logic                scan_en;
  logic                test_mode;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  lebrija_mcr #(.QUEUE_DEPTH(QUEUE_DEPTH)) dut (.*);

  lebrija_mcr_bench #(.FIXED_TEST("stream"), .STANDALONE(1'b0), .QUEUE_DEPTH(QUEUE_DEPTH)) bench (.*);

endmodule

module queue_depth_tb;

  queue_depth_harness #(.QUEUE_DEPTH(4))  depth4 ();
  queue_depth_harness #(.QUEUE_DEPTH(12)) depth12 ();

  initial begin
    bit bad = 0;
    wait (depth4.bench.done && depth12.bench.done);
    $display("FIGURE depth4_copy_rate_pct %0.1f", depth4.bench.copy_rate);
    $display("FIGURE depth12_copy_rate_pct %0.1f", depth12.bench.copy_rate);
    if (depth4.bench.failed || depth12.bench.failed) bad = 1;
    if (depth4.bench.copy_rate < 99.0 || depth12.bench.copy_rate < 99.0) begin
      $display("BENCH FAIL single-destination hit stream below one copy a cycle");
      bad = 1;
    end
    if (!bad) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
