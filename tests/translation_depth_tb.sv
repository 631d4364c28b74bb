// ============================================================================
// translation_depth_tb.sv
// Translation interface cases at the largest queue depth
// ============================================================================

`timescale 1ns/1ps

module translation_depth_tb;

  import lebrija_mcr_pkg::*;

  localparam int QUEUE_DEPTH = 14;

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

  lebrija_mcr_bench #(.FIXED_TEST("translation"), .QUEUE_DEPTH(QUEUE_DEPTH)) bench (.*);

endmodule
