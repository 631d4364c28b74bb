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
  output logic [DEST_COUNT-1:0]                pop,
  input  logic [DEST_COUNT-1:0][PPN_W-1:0]     granted_ppn,
  input  logic [DEST_COUNT-1:0][1:0]           granted_error,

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
  logic [REQUEST_COUNT-1:0] winner;
  logic [REQUEST_COUNT-1:0] above_winner;
  logic [REQUEST_COUNT-1:0] grant;
  logic                     grant_any;

  assign request        = {error_request, head_request};
  assign masked_request = request & priority_mask;
  assign grant_any      = (|request) & credit_ok;

  // Both priority searches run side by side, each prefix its own OR tree,
  // and the credit enters last, to keep the loop through the heads shallow.
  // The mask above the winner is the prefix of the search that chose it, so
  // the next mask needs no logic after the grant.
  always_comb begin
    for (int index = 0; index < REQUEST_COUNT; index++) begin
      lower_masked[index]  = |(masked_request & ((REQUEST_COUNT'(1) << index) - REQUEST_COUNT'(1)));
      lower_request[index] = |(request & ((REQUEST_COUNT'(1) << index) - REQUEST_COUNT'(1)));
    end
  end

  assign winner       = (|masked_request) ? (masked_request & ~lower_masked) : (request & ~lower_request);
  assign above_winner = (|masked_request) ? lower_masked : lower_request;
  assign grant        = winner & {REQUEST_COUNT{credit_ok}};
  assign pop          = grant[DEST_COUNT-1:0];
  assign error_pop    = grant[DEST_COUNT];

  // ==========================================================================
  // Grant multiplexer and header read address
  // ==========================================================================

  // Only the header index is selected in the grant cycle, for the header
  // macros. Without a credit nothing loads or reads. Page, error code and
  // destination are selected in the next cycle by the registered one-hot
  // grant, from the entry that each slice popped last.

  // Index of the lowest requester, by a tree of two-way selects whose
  // selects are the requests themselves. The masked and the plain tree run
  // beside the priority search, so the index never waits for the one-hot
  // winner and its fan-out.
  function automatic logic [HEADER_W-1:0] first_header(
    logic [REQUEST_COUNT-1:0]               valid,
    logic [REQUEST_COUNT-1:0][HEADER_W-1:0] header
  );
    logic [31:0]               level_valid;
    logic [31:0][HEADER_W-1:0] level_header;
    level_valid  = 32'(valid);
    level_header = '0;
    for (int index = 0; index < REQUEST_COUNT; index++) begin
      level_header[index] = header[index];
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int index = 0; index < width; index++) begin
        level_header[index] = level_valid[2*index] ? level_header[2*index] : level_header[2*index+1];
        level_valid[index]  = level_valid[2*index] | level_valid[2*index+1];
      end
    end
    return level_header[0];
  endfunction

  logic [REQUEST_COUNT-1:0][HEADER_W-1:0] request_header;
  logic [HEADER_W-1:0]                    select_header;

  assign request_header = {error_header[error_read_pointer], head_header};
  assign select_header  = (|masked_request) ? first_header(masked_request, request_header)
                                            : first_header(request, request_header);

  // The header macros sample this address at the grant edge
  assign header_read_enable  = grant_any;
  assign header_read_address = select_header;

  logic [REQUEST_COUNT-1:0] grant_select;
  logic [DEST_W-1:0]        grant_error_dest;
  logic [PPN_W-1:0]         grant_ppn;
  logic [1:0]               grant_error;
  logic [DEST_W-1:0]        grant_dest;
  logic                     port_valid;
  logic                     leave;

  assign leave = copy_valid & copy_ready;

  // copy_ready arrives late from the crossbar, so both credit counts are
  // formed ahead and copy_ready only selects between them
  logic [2:0] credits_stay;
  logic [2:0] credits_leave;
  logic       credit_ok_stay;
  logic       credit_ok_leave;

  always_comb begin
    credits_stay    = grant_any ? output_credits - 3'd1 : output_credits;
    credit_ok_stay  = grant_any ? output_credits > 3'd1 : credit_ok;
    credits_leave   = credits_stay;
    credit_ok_leave = credit_ok_stay;
    if (port_valid) begin
      credits_leave   = grant_any ? output_credits : output_credits + 3'd1;
      credit_ok_leave = 1'b1;
    end
  end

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
        priority_mask <= above_winner;
      end
      output_credits <= copy_ready ? credits_leave : credits_stay;
      credit_ok      <= copy_ready ? credit_ok_leave : credit_ok_stay;
    end
  end

  always_ff @(posedge arbiter_clk) begin
    if (grant_any) begin
      grant_header     <= select_header;
      grant_select     <= winner;
      grant_error_dest <= error_dest[error_read_pointer];
    end
  end

  always_comb begin
    grant_ppn   = '0;
    grant_error = grant_select[DEST_COUNT] ? STATE_UNMAPPED[1:0] : 2'b00;
    grant_dest  = grant_select[DEST_COUNT] ? grant_error_dest : '0;
    for (int index = 0; index < DEST_COUNT; index++) begin
      if (grant_select[index]) begin
        grant_ppn   = grant_ppn | granted_ppn[index];
        grant_error = grant_error | granted_error[index];
        grant_dest  = grant_dest | DEST_W'(index);
      end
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

  logic [DESC_W-1:0] body_desc [BODY_DEPTH];
  logic [DEST_W-1:0] body_dest [BODY_DEPTH];
  logic              body_last [BODY_DEPTH];
  logic [1:0]        body_error [BODY_DEPTH];
  logic [1:0]        body_read_pointer;
  logic [1:0]        body_write_pointer;
  logic [1:0]        body_count;
  logic              port_free;
  logic              port_load;
  logic              port_clk;
  logic              body_empty;
  logic              body_push;
  logic              body_pop;

  function automatic logic [1:0] body_step(logic [1:0] pointer);
    if (pointer == 2'(BODY_DEPTH - 1)) begin
      return 2'd0;
    end
    return pointer + 2'd1;
  endfunction

  // copy_ready reaches only the pointers, the valid bit and the port
  // register's leaf gate, each through a gate or two
  assign port_free  = ~port_valid | copy_ready;
  assign port_load  = port_free & (~body_empty | grant_valid);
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

  clock_gate u_port_gate (
    .clk         (egress_clk),
    .enable      (port_load),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (!body_empty) begin
      copy_desc  <= body_desc[body_read_pointer];
      copy_dest  <= body_dest[body_read_pointer];
      copy_last  <= body_last[body_read_pointer];
      copy_error <= body_error[body_read_pointer];
    end
    else begin
      copy_desc  <= beat_desc;
      copy_dest  <= grant_dest;
      copy_last  <= grant_last;
      copy_error <= beat_error;
    end
  end

  // Each beat behind the port register has its own leaf gate. A granted beat
  // is always written at the write pointer, which stays put when the beat
  // goes straight to the port, so copy_ready stays out of these enables.
  for (genvar slot = 0; slot < BODY_DEPTH; slot++) begin : g_body
    logic              slot_clk;
    logic [DESC_W-1:0] slot_desc;
    logic [DEST_W-1:0] slot_dest;
    logic              slot_last;
    logic [1:0]        slot_error;

    clock_gate u_slot_gate (
      .clk         (egress_clk),
      .enable      (grant_valid & (body_write_pointer == 2'(slot))),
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

  // The record follows the presented beat, so copy_ready does not enable
  // it. fault_capture marks the edge at which that beat left.
  always_ff @(posedge core_clk) begin
    if (copy_valid) begin
      fault_error  <= copy_error;
      fault_dest   <= copy_dest;
      fault_handle <= copy_desc[HANDLE_MSB:HANDLE_LSB];
      fault_vaddr  <= copy_desc[VADDR_W-1:0];
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  logic [HEADER_W-1:0] winner_header;

  always_comb begin
    winner_header = '0;
    for (int index = 0; index < REQUEST_COUNT; index++) begin
      if (winner[index]) begin
        winner_header = winner_header | request_header[index];
      end
    end
  end

  always_ff @(posedge arbiter_clk) begin
    if (!reset) begin
      assert ((grant & (grant - 1'b1)) == '0)
        else $error("arbiter grant not one-hot");
      assert (!grant_any || select_header == winner_header)
        else $error("header index differs from the winner's");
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
