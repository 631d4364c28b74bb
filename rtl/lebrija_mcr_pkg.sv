// ============================================================================
// lebrija_mcr_pkg.sv
// Shared sizes, descriptor fields and codes
// ============================================================================

package lebrija_mcr_pkg;

  // Sizes
  localparam int DEST_COUNT     = 16;
  localparam int DEST_W         = 4;
  localparam int HEADER_COUNT   = 128;
  localparam int HEADER_W       = 7;
  localparam int CONTEXT_COUNT  = 16;
  localparam int CONTEXT_W      = 4;
  localparam int GROUP_COUNT    = 64;
  localparam int GROUP_W        = 6;
  localparam int PASID_W        = 20;
  localparam int VADDR_W        = 48;
  localparam int VPN_W          = 36;
  localparam int PPN_W          = 30;
  localparam int TAG_W          = 4;
  localparam int TAG_COUNT      = 16;
  localparam int DESC_W         = 192;
  localparam int SET_W          = 8;
  localparam int CACHE_TAG_W    = 28;
  localparam int COUNT_W        = 5;

  // Descriptor fields (bit positions in ing_desc and copy_desc)
  localparam int VADDR_LSB      = 0;
  localparam int PAGE_LSB       = 12;
  localparam int PAGE_MSB       = 47;
  localparam int PASID_LSB      = 48;
  localparam int PASID_MSB      = 67;
  localparam int GROUP_LSB      = 68;
  localparam int GROUP_MSB      = 73;
  localparam int SRC_PORT_LSB   = 74;
  localparam int SRC_PORT_MSB   = 77;
  localparam int HANDLE_LSB     = 78;
  localparam int HANDLE_MSB     = 93;
  localparam int LENGTH_LSB     = 94;
  localparam int LENGTH_MSB     = 103;
  localparam int FIRST_BE_LSB   = 104;
  localparam int LAST_BE_MSB    = 111;
  localparam int REQUESTER_LSB  = 112;
  localparam int REQUESTER_MSB  = 127;
  localparam int TLP_TAG_LSB    = 128;
  localparam int TLP_TAG_MSB    = 137;
  localparam int TC_LSB         = 138;
  localparam int TC_MSB         = 140;
  localparam int ATTR_LSB       = 141;
  localparam int ATTR_MSB       = 143;

  // Copy error codes (copy_error)
  localparam logic [1:0] ERROR_NONE     = 2'b00;
  localparam logic [1:0] ERROR_FAULT    = 2'b01;
  localparam logic [1:0] ERROR_UNMAPPED = 2'b10;
  localparam logic [1:0] ERROR_ABORTED  = 2'b11;

  // Translation response kinds (xlat_rsp_kind)
  localparam logic [1:0] KIND_COMPLETION = 2'b00;
  localparam logic [1:0] KIND_INV_PAGE   = 2'b01;
  localparam logic [1:0] KIND_INV_PASID  = 2'b10;
  localparam logic [1:0] KIND_INV_ALL    = 2'b11;

  // Translation cache entry fields
  localparam int ENTRY_VALID    = 63;
  localparam int ENTRY_WRITE_OK = 62;
  localparam int ENTRY_CTX_LSB  = 58;
  localparam int ENTRY_TAG_LSB  = 30;
  localparam int ENTRY_PPN_LSB  = 0;

  // AXI4-Lite register map (byte addresses)
  localparam logic [11:0] ADDR_CONTROL      = 12'h000;
  localparam logic [11:0] ADDR_STATUS       = 12'h004;
  localparam logic [11:0] ADDR_FAULT_INFO   = 12'h008;
  localparam logic [11:0] ADDR_FAULT_ADDR_L = 12'h00C;
  localparam logic [11:0] ADDR_FAULT_ADDR_H = 12'h010;
  localparam logic [11:0] ADDR_DEST_ENABLE  = 12'h014;
  localparam logic [11:0] ADDR_COUNTER_BASE = 12'h020;
  localparam logic [11:0] ADDR_GROUP_BASE   = 12'h100;
  localparam logic [11:0] ADDR_CONTEXT_BASE = 12'h200;
  localparam int          COUNTER_COUNT     = 6;

  // Counter order from ADDR_COUNTER_BASE
  localparam int COUNTER_DESCRIPTORS   = 0;
  localparam int COUNTER_COPIES        = 1;
  localparam int COUNTER_ERROR_BEATS   = 2;
  localparam int COUNTER_MISSES        = 3;
  localparam int COUNTER_REQUESTS      = 4;
  localparam int COUNTER_INVALIDATIONS = 5;

  // AXI responses
  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

endpackage
