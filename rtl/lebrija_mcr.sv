// ============================================================================
// lebrija_mcr.sv
// Multicast write replication and translation top
// ============================================================================

module lebrija_mcr
  import lebrija_mcr_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  // Clocks, resets and divider sync
  input  logic                core_clk,
  input  logic                div_sync,
  input  logic                core_rst_n,
  input  logic                cfg_rst_n,
  input  logic                xlat_rst_n,

  // Ingress link
  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic [DESC_W-1:0]   ing_desc,

  // Copy output
  output logic                copy_valid,
  input  logic                copy_ready,
  output logic [DESC_W-1:0]   copy_desc,
  output logic [DEST_W-1:0]   copy_dest,
  output logic                copy_last,
  output logic [1:0]          copy_error,

  // Translation requests
  output logic                xlat_req_valid,
  input  logic                xlat_req_ready,
  output logic [TAG_W-1:0]    xlat_req_tag,
  output logic [PASID_W-1:0]  xlat_req_pasid,
  output logic [VPN_W-1:0]    xlat_req_vpn,

  // Translation responses
  input  logic                xlat_rsp_valid,
  output logic                xlat_rsp_ready,
  input  logic [1:0]          xlat_rsp_kind,
  input  logic [TAG_W-1:0]    xlat_rsp_tag,
  input  logic [PASID_W-1:0]  xlat_rsp_pasid,
  input  logic [VPN_W-1:0]    xlat_rsp_vpn,
  input  logic [PPN_W-1:0]    xlat_rsp_ppn,
  input  logic                xlat_rsp_write_ok,
  input  logic                xlat_rsp_fault,

  // Invalidation acknowledgements
  output logic                xlat_done_valid,
  input  logic                xlat_done_ready,
  output logic [TAG_W-1:0]    xlat_done_tag,

  // AXI4-Lite configuration
  input  logic                axi_awvalid,
  output logic                axi_awready,
  input  logic [11:0]         axi_awaddr,
  input  logic                axi_wvalid,
  output logic                axi_wready,
  input  logic [31:0]         axi_wdata,
  input  logic [3:0]          axi_wstrb,
  output logic                axi_bvalid,
  input  logic                axi_bready,
  output logic [1:0]          axi_bresp,
  input  logic                axi_arvalid,
  output logic                axi_arready,
  input  logic [11:0]         axi_araddr,
  output logic                axi_rvalid,
  input  logic                axi_rready,
  output logic [31:0]         axi_rdata,
  output logic [1:0]          axi_rresp,

  // Test
  input  logic                scan_clk,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

endmodule
