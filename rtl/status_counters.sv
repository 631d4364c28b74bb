// ============================================================================
// status_counters.sv
// Event counters and fault record
// ============================================================================

module status_counters
  import lebrija_mcr_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         counters_clear,
  input  logic                         fault_clear,

  // Events, each a single core cycle
  input  logic                         event_descriptor,
  input  logic                         event_copy,
  input  logic                         event_error_beat,
  input  logic [4:0]                   event_misses,
  input  logic                         event_request,
  input  logic                         event_invalidation,

  // Beat that left with an error
  input  logic                         fault_capture,
  input  logic [1:0]                   fault_error,
  input  logic [DEST_W-1:0]            fault_dest,
  input  logic [15:0]                  fault_handle,
  input  logic [VADDR_W-1:0]           fault_vaddr,

  output logic [COUNTER_COUNT*32-1:0]  counter_values,
  output logic [31:0]                  fault_info,
  output logic [31:0]                  fault_address_low,
  output logic [15:0]                  fault_address_high
);

endmodule
