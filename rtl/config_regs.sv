// ============================================================================
// config_regs.sv
// AXI4-Lite slave with group and context tables
// ============================================================================

module config_regs
  import lebrija_mcr_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset,

  // AXI4-Lite slave
  input  logic                               axi_awvalid,
  output logic                               axi_awready,
  input  logic [11:0]                        axi_awaddr,
  input  logic                               axi_wvalid,
  output logic                               axi_wready,
  input  logic [31:0]                        axi_wdata,
  input  logic [3:0]                         axi_wstrb,
  output logic                               axi_bvalid,
  input  logic                               axi_bready,
  output logic [1:0]                         axi_bresp,
  input  logic                               axi_arvalid,
  output logic                               axi_arready,
  input  logic [11:0]                        axi_araddr,
  output logic                               axi_rvalid,
  input  logic                               axi_rready,
  output logic [31:0]                        axi_rdata,
  output logic [1:0]                         axi_rresp,

  // Tables and control, read by core_clk logic
  output logic [GROUP_COUNT*DEST_COUNT-1:0]  group_table,
  output logic [CONTEXT_COUNT-1:0]           context_valid,
  output logic [CONTEXT_COUNT*PASID_W-1:0]   context_pasid,
  output logic                               control_hold,
  output logic                               counters_clear,
  output logic                               fault_clear,

  // Held context write, four-phase handshake with core_clk logic
  output logic                               context_update_request,
  output logic [CONTEXT_W-1:0]               context_update_index,
  input  logic                               context_update_done,

  // Status, counters and fault record from core_clk logic
  input  logic                               status_ready,
  input  logic                               status_invalidation_busy,
  input  logic [COUNTER_COUNT*32-1:0]        counter_values,
  input  logic [31:0]                        fault_info,
  input  logic [31:0]                        fault_address_low,
  input  logic [15:0]                        fault_address_high
);

endmodule
