// ============================================================================
// egress.sv
// Copy arbiter, grant registers and output FIFO
// ============================================================================

module egress
  import lebrija_mcr_pkg::*;
  import copy_pkg::*;
#(
  parameter int ERROR_DEPTH = 4
) (
  input  logic                                 core_clk,
  input  logic                                 arbiter_clk,
  input  logic                                 egress_clk,
  input  logic                                 test_mode,
  input  logic                                 reset,

  // Slice heads
  input  logic [DEST_COUNT-1:0]                head_request,
  input  logic [DEST_COUNT-1:0][HEADER_W-1:0]  head_header,
  input  logic [DEST_COUNT-1:0][PPN_W-1:0]     head_ppn,
  input  logic [DEST_COUNT-1:0][2:0]           head_state,
  output logic [DEST_COUNT-1:0]                pop,

  // Unmapped descriptors from the ingress
  input  logic                                 error_push_valid,
  input  logic [HEADER_W-1:0]                  error_push_header,
  input  logic [DEST_W-1:0]                    error_push_dest,

  // Header store
  output logic                                 header_read_enable,
  output logic [HEADER_W-1:0]                  header_read_address,
  input  logic [DESC_W-1:0]                    header_read_data,
  output logic                                 grant_valid,
  output logic [HEADER_W-1:0]                  grant_header,
  input  logic                                 grant_last,

  // Copy output
  output logic                                 copy_valid,
  input  logic                                 copy_ready,
  output logic [DESC_W-1:0]                    copy_desc,
  output logic [DEST_W-1:0]                    copy_dest,
  output logic                                 copy_last,
  output logic [1:0]                           copy_error,

  // Credits back to the ingress, one per slice and one for the error path
  output logic [DEST_COUNT:0]                  credit_return,

  // Beats granted and not yet left, for invalidation acknowledgement
  output logic [2:0]                           outstanding,
  output logic                                 beat_left,
  output logic                                 empty,

  // Events and fault record
  output logic                                 event_copy,
  output logic                                 event_error_beat,
  output logic                                 fault_capture,
  output logic [1:0]                           fault_error,
  output logic [DEST_W-1:0]                    fault_dest,
  output logic [15:0]                          fault_handle,
  output logic [VADDR_W-1:0]                   fault_vaddr,

  // Root gate enables
  input  logic                                 slice_activity,
  input  logic                                 wake,
  output logic                                 arbiter_clock_enable,
  output logic                                 egress_clock_enable
);

  localparam int REQUEST_COUNT    = DEST_COUNT + 1;
  localparam int OUTPUT_CREDITS   = 4;
  localparam int ERROR_POINTER_W  = $clog2(ERROR_DEPTH);

  // ==========================================================================
  // Error path queue (arbiter branch)
  // ==========================================================================

  logic [HEADER_W-1:0]        error_header [ERROR_DEPTH];
  logic [DEST_W-1:0]          error_dest [ERROR_DEPTH];
  logic [ERROR_POINTER_W-1:0] error_read_pointer;
  logic [ERROR_POINTER_W-1:0] error_write_pointer;
  logic [ERROR_POINTER_W:0]   error_count;
  logic                       error_request;
  logic                       error_pop;

  assign error_request = error_count != '0;

  always_ff @(posedge arbiter_clk) begin
    if (reset) begin
      error_read_pointer  <= '0;
      error_write_pointer <= '0;
      error_count         <= '0;
    end
    else begin
      if (error_push_valid) begin
        error_write_pointer <= error_write_pointer + 1'b1;
      end
      if (error_pop) begin
        error_read_pointer <= error_read_pointer + 1'b1;
      end
      error_count <= error_count + (ERROR_POINTER_W+1)'(error_push_valid) - (ERROR_POINTER_W+1)'(error_pop);
    end
  end

  always_ff @(posedge arbiter_clk) begin
    if (error_push_valid) begin
      error_header[error_write_pointer] <= error_push_header;
      error_dest[error_write_pointer]   <= error_push_dest;
    end
  end

  // ==========================================================================
  // Round-robin arbiter
  // ==========================================================================

  logic                     credit_ok;
  logic [2:0]               output_credits;
  logic [REQUEST_COUNT-1:0] request;
  logic [REQUEST_COUNT-1:0] priority_mask;
  logic [REQUEST_COUNT-1:0] masked_request;
  logic [REQUEST_COUNT-1:0] lower_masked;
  logic [REQUEST_COUNT-1:0] lower_request;
  logic [REQUEST_COUNT-1:0] grant;
  logic [REQUEST_COUNT-1:0] above_grant;
  logic                     grant_any;

  assign request        = {error_request, head_request};
  assign masked_request = request & priority_mask;
  assign grant_any      = (|request) & credit_ok;

  // Both priority searches run side by side, each prefix its own OR tree,
  // and the credit enters last, to keep the loop through the heads shallow
  always_comb begin
    for (int index = 0; index < REQUEST_COUNT; index++) begin
      lower_masked[index]  = |(masked_request & ((REQUEST_COUNT'(1) << index) - REQUEST_COUNT'(1)));
      lower_request[index] = |(request & ((REQUEST_COUNT'(1) << index) - REQUEST_COUNT'(1)));
      above_grant[index]   = |(grant & ((REQUEST_COUNT'(1) << index) - REQUEST_COUNT'(1)));
    end
  end

  assign grant = ((|masked_request) ? (masked_request & ~lower_masked) : (request & ~lower_request))
               & {REQUEST_COUNT{credit_ok}};
  assign pop       = grant[DEST_COUNT-1:0];
  assign error_pop = grant[DEST_COUNT];

  // ==========================================================================
  // Grant multiplexer and header read address
  // ==========================================================================

  logic [HEADER_W-1:0] select_header;
  logic [PPN_W-1:0]    select_ppn;
  logic [2:0]          select_state;
  logic [DEST_W-1:0]   select_dest;

  always_comb begin
    select_header = grant[DEST_COUNT] ? error_header[error_read_pointer] : '0;
    select_ppn    = '0;
    select_state  = grant[DEST_COUNT] ? STATE_UNMAPPED : 3'b000;
    select_dest   = grant[DEST_COUNT] ? error_dest[error_read_pointer] : '0;
    for (int index = 0; index < DEST_COUNT; index++) begin
      if (grant[index]) begin
        select_header = select_header | head_header[index];
        select_ppn    = select_ppn | head_ppn[index];
        select_state  = select_state | head_state[index];
        select_dest   = select_dest | DEST_W'(index);
      end
    end
  end

  // The header macros sample this address at the grant edge
  assign header_read_enable  = grant_any;
  assign header_read_address = select_header;

  logic [PPN_W-1:0]  grant_ppn;
  logic [1:0]        grant_error;
  logic [DEST_W-1:0] grant_dest;
  logic              leave;

  assign leave = copy_valid & copy_ready;

  always_ff @(posedge arbiter_clk) begin
    if (reset) begin
      grant_valid    <= 1'b0;
      priority_mask  <= '0;
      output_credits <= 3'(OUTPUT_CREDITS);
      credit_ok      <= 1'b1;
    end
    else begin
      grant_valid <= grant_any;
      if (grant_any) begin
        priority_mask <= above_grant;
      end
      output_credits <= output_credits - 3'(grant_any) + 3'(leave);
      credit_ok      <= (output_credits - 3'(grant_any) + 3'(leave)) != 3'd0;
    end
  end

  always_ff @(posedge arbiter_clk) begin
    if (grant_any) begin
      grant_header <= select_header;
      grant_ppn    <= select_ppn;
      grant_error  <= select_state[1:0];
      grant_dest   <= select_dest;
    end
  end

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  logic [DESC_W-1:0] beat_desc;
  logic [1:0]        beat_error;

  assign beat_error = grant_error;

  // A translated copy carries the physical page in the page number field
  always_comb begin
    beat_desc = header_read_data;
    if (beat_error == ERROR_NONE) begin
      beat_desc[PAGE_MSB:PAGE_LSB] = (PAGE_MSB - PAGE_LSB + 1)'(grant_ppn);
    end
  end

  // ==========================================================================
  // Output FIFO: port register and three beats behind it
  // ==========================================================================

  localparam int BODY_DEPTH = OUTPUT_CREDITS - 1;

  logic              port_valid;
  logic [DESC_W-1:0] body_desc [BODY_DEPTH];
  logic [DEST_W-1:0] body_dest [BODY_DEPTH];
  logic              body_last [BODY_DEPTH];
  logic [1:0]        body_error [BODY_DEPTH];
  logic [1:0]        body_read_pointer;
  logic [1:0]        body_write_pointer;
  logic [1:0]        body_count;
  logic              port_free;
  logic              body_empty;
  logic              body_push;
  logic              body_pop;

  function automatic logic [1:0] body_step(logic [1:0] pointer);
    if (pointer == 2'(BODY_DEPTH - 1)) begin
      return 2'd0;
    end
    return pointer + 2'd1;
  endfunction

  assign port_free  = ~port_valid | copy_ready;
  assign body_empty = body_count == 2'd0;
  assign body_pop   = port_free & ~body_empty;
  assign body_push  = grant_valid & ~(port_free & body_empty);

  always_ff @(posedge egress_clk) begin
    if (reset) begin
      port_valid         <= 1'b0;
      body_read_pointer  <= '0;
      body_write_pointer <= '0;
      body_count         <= '0;
    end
    else begin
      if (port_free) begin
        port_valid <= ~body_empty | grant_valid;
      end
      if (body_pop) begin
        body_read_pointer <= body_step(body_read_pointer);
      end
      if (body_push) begin
        body_write_pointer <= body_step(body_write_pointer);
      end
      body_count <= body_count + 2'(body_push) - 2'(body_pop);
    end
  end

  always_ff @(posedge egress_clk) begin
    if (port_free) begin
      if (!body_empty) begin
        copy_desc  <= body_desc[body_read_pointer];
        copy_dest  <= body_dest[body_read_pointer];
        copy_last  <= body_last[body_read_pointer];
        copy_error <= body_error[body_read_pointer];
      end
      else if (grant_valid) begin
        copy_desc  <= beat_desc;
        copy_dest  <= grant_dest;
        copy_last  <= grant_last;
        copy_error <= beat_error;
      end
    end
  end

  // Each beat behind the port register has its own leaf gate
  for (genvar slot = 0; slot < BODY_DEPTH; slot++) begin : g_body
    logic              slot_clk;
    logic [DESC_W-1:0] slot_desc;
    logic [DEST_W-1:0] slot_dest;
    logic              slot_last;
    logic [1:0]        slot_error;

    clock_gate u_slot_gate (
      .clk         (egress_clk),
      .enable      (body_push & (body_write_pointer == 2'(slot))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_desc  <= beat_desc;
      slot_dest  <= grant_dest;
      slot_last  <= grant_last;
      slot_error <= beat_error;
    end

    assign body_desc[slot]  = slot_desc;
    assign body_dest[slot]  = slot_dest;
    assign body_last[slot]  = slot_last;
    assign body_error[slot] = slot_error;
  end

  // The synchronized reset removes the beat from the port at once
  assign copy_valid  = port_valid & ~reset;
  assign outstanding = 3'(OUTPUT_CREDITS) - output_credits;

  // ==========================================================================
  // Events, credits and enables (ungated branch)
  // ==========================================================================

  logic egress_busy;

  assign egress_busy = port_valid | ~body_empty | grant_valid | error_request;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      credit_return        <= '0;
      beat_left            <= 1'b0;
      empty                <= 1'b1;
      event_copy           <= 1'b0;
      event_error_beat     <= 1'b0;
      fault_capture        <= 1'b0;
      arbiter_clock_enable <= 1'b1;
      egress_clock_enable  <= 1'b1;
    end
    else begin
      credit_return        <= grant;
      beat_left            <= leave;
      empty                <= ~egress_busy;
      event_copy           <= leave & (copy_error == ERROR_NONE);
      event_error_beat     <= leave & (copy_error != ERROR_NONE);
      fault_capture        <= leave & (copy_error != ERROR_NONE);
      arbiter_clock_enable <= slice_activity | wake | egress_busy | (output_credits != 3'(OUTPUT_CREDITS));
      egress_clock_enable  <= egress_busy | (|head_request);
    end
  end

  always_ff @(posedge core_clk) begin
    if (leave) begin
      fault_error  <= copy_error;
      fault_dest   <= copy_dest;
      fault_handle <= copy_desc[HANDLE_MSB:HANDLE_LSB];
      fault_vaddr  <= copy_desc[VADDR_W-1:0];
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge arbiter_clk) begin
    if (!reset) begin
      assert ((grant & (grant - 1'b1)) == '0)
        else $error("arbiter grant not one-hot");
      assert (!(grant_any && output_credits == 3'd0))
        else $error("output credit underflow");
      assert (!(error_push_valid && error_count == (ERROR_POINTER_W+1)'(ERROR_DEPTH)))
        else $error("error path overflow");
    end
  end

  always_ff @(posedge egress_clk) begin
    if (!reset) begin
      assert (!(body_push && body_count == 2'(BODY_DEPTH)))
        else $error("output FIFO overflow");
    end
  end

endmodule
