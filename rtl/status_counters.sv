// ============================================================================
// status_counters.sv
// Event counters and fault record
// ============================================================================

module status_counters
  import lebrija_mcr_pkg::*;
(
  input  logic                         clk,
  input  logic                         test_mode,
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

  logic                     counter_reset;
  logic [4:0]               miss_count;
  logic [COUNTER_COUNT-1:0] counter_event;

  logic                     record_reset;
  logic                     record_valid;
  logic [1:0]               record_error;
  logic [DEST_W-1:0]        record_dest;
  logic [15:0]              record_handle;
  logic [VADDR_W-1:0]       record_vaddr;
  logic                     record_overflow;

  assign counter_reset = reset | counters_clear;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The miss count is a sum over the slices, so it is registered before
  // the adder
  always_ff @(posedge clk) begin
    if (counter_reset) begin
      miss_count <= '0;
    end
    else begin
      miss_count <= event_misses;
    end
  end

  assign counter_event[COUNTER_DESCRIPTORS]   = event_descriptor;
  assign counter_event[COUNTER_COPIES]        = event_copy;
  assign counter_event[COUNTER_ERROR_BEATS]   = event_error_beat;
  assign counter_event[COUNTER_MISSES]        = |miss_count;
  assign counter_event[COUNTER_REQUESTS]      = event_request;
  assign counter_event[COUNTER_INVALIDATIONS] = event_invalidation;

  // Each counter is clocked only for its own event and its reset. The
  // events all leave registers, which keeps the gate enables short.
  for (genvar index = 0; index < COUNTER_COUNT; index++) begin : g_counter
    logic        count_clk;
    logic [31:0] count;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (counter_reset | counter_event[index]),
      .test_enable (test_mode),
      .gated_clk   (count_clk)
    );

    if (index == COUNTER_MISSES) begin : g_sum
      // The event only selects, so a late event does not ride the carry chain
      always_ff @(posedge count_clk) begin
        if (counter_reset) begin
          count <= '0;
        end
        else if (counter_event[index]) begin
          count <= count + 32'(miss_count);
        end
      end
    end
    else begin : g_increment
      // The upper half steps when the lower half wraps. The wrap is known
      // one event ahead, so no carry runs across the whole word.
      logic low_full;

      always_ff @(posedge count_clk) begin
        if (counter_reset) begin
          count <= '0;
          low_full     <= 1'b0;
        end
        else if (counter_event[index]) begin
          count[15:0]  <= count[15:0] + 16'd1;
          count[31:16] <= count[31:16] + 16'(low_full);
          low_full     <= count[15:0] == 16'hFFFE;
        end
      end

      always_ff @(posedge clk) begin
        if (!reset) begin
          assert (low_full == (count[15:0] == 16'hFFFF))
            else $error("counter wrap flag out of step");
        end
      end
    end

    assign counter_values[index*32 +: 32] = count;
  end

  // ==========================================================================
  // Fault record
  // ==========================================================================

  assign record_reset = reset | fault_clear;

  // Only the first fault after a clear is kept
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_reset | (fault_capture & ~record_valid)),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (record_reset) begin
      record_valid  <= 1'b0;
      record_error  <= '0;
      record_dest   <= '0;
      record_handle <= '0;
      record_vaddr  <= '0;
    end
    else if (fault_capture & ~record_valid) begin
      record_valid  <= 1'b1;
      record_error  <= fault_error;
      record_dest   <= fault_dest;
      record_handle <= fault_handle;
      record_vaddr  <= fault_vaddr;
    end
  end

  // A further fault while the record is valid sets overflow. Its register
  // is not behind the record's gate, which is closed while valid is set,
  // and the clear wins over a capture at the same edge, as it does for
  // valid.
  always_ff @(posedge clk) begin
    if (record_reset) begin
      record_overflow <= 1'b0;
    end
    else if (fault_capture & record_valid) begin
      record_overflow <= 1'b1;
    end
  end

  assign fault_info         = {record_valid, record_overflow, 4'd0, record_error, 4'd0, record_dest, record_handle};
  assign fault_address_low  = record_vaddr[31:0];
  assign fault_address_high = record_vaddr[47:32];

endmodule
