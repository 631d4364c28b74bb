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

  // Header store: read in the cycle after the grant, release in the cycle
  // after the read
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

  // Error path credit back to the ingress
  output logic                                 error_credit_return,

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
  localparam int OUTPUT_CREDITS   = 5;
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
  // Grant registers and header read address
  // ==========================================================================

  // The grant edge registers the one-hot winner and every requester's
  // header index, without an enable, so the arbiter ends at plain register
  // inputs. The header macros sample the winner's index at the next edge,
  // and the page, error code and destination of the copy are taken then
  // from the page registers that each slice loads from its head. The winner
  // is registered twice, once for the index and once for the pages, to
  // halve the load on each select.

  logic [REQUEST_COUNT-1:0][HEADER_W-1:0] request_header;
  logic [REQUEST_COUNT-1:0][HEADER_W-1:0] offered_header;
  logic [REQUEST_COUNT-1:0]               grant_select;
  logic [REQUEST_COUNT-1:0]               page_select;
  logic [DEST_W-1:0]                      grant_error_dest;
  logic                                   read_valid;
  logic [HEADER_W-1:0]                    read_header;
  logic                                   port_valid;
  logic                                   leave;

  assign request_header = {error_header[error_read_pointer], head_header};
  assign leave          = copy_valid & copy_ready;

  // A credit comes back from the registered leave, so copy_ready stays at
  // the east edge. Its count before the grant is formed ahead, and the late
  // grant only selects.
  logic [2:0] credits_back;

  assign credits_back = output_credits + 3'(beat_left);

  always_ff @(posedge arbiter_clk) begin
    if (reset) begin
      read_valid     <= 1'b0;
      priority_mask  <= '0;
      output_credits <= 3'(OUTPUT_CREDITS);
      credit_ok      <= 1'b1;
    end
    else begin
      read_valid <= grant_any;
      if (grant_any) begin
        priority_mask <= above_winner;
      end
      output_credits <= grant_any ? credits_back - 3'd1 : credits_back;
      credit_ok      <= grant_any ? credits_back > 3'd1 : credits_back != 3'd0;
    end
  end

  always_ff @(posedge arbiter_clk) begin
    offered_header   <= request_header;
    grant_select     <= winner;
    page_select      <= winner;
    grant_error_dest <= error_dest[error_read_pointer];
  end

  always_comb begin
    read_header = '0;
    for (int index = 0; index < REQUEST_COUNT; index++) begin
      if (grant_select[index]) begin
        read_header = read_header | offered_header[index];
      end
    end
  end

  assign header_read_enable  = read_valid;
  assign header_read_address = read_header;

  // ==========================================================================
  // Beat stage (leaf gate)
  // ==========================================================================

  logic [PPN_W-1:0]    select_ppn;
  logic [1:0]          select_error;
  logic [DEST_W-1:0]   select_dest;
  logic                beat_clk;
  logic                beat_valid;
  logic [HEADER_W-1:0] beat_header;
  logic [PPN_W-1:0]    beat_ppn;
  logic [1:0]          beat_error;
  logic [DEST_W-1:0]   beat_dest;

  always_comb begin
    select_ppn   = '0;
    select_error = page_select[DEST_COUNT] ? STATE_UNMAPPED[1:0] : 2'b00;
    select_dest  = page_select[DEST_COUNT] ? grant_error_dest : '0;
    for (int index = 0; index < DEST_COUNT; index++) begin
      if (page_select[index]) begin
        select_ppn   = select_ppn | granted_ppn[index];
        select_error = select_error | granted_error[index];
        select_dest  = select_dest | DEST_W'(index);
      end
    end
  end

  always_ff @(posedge egress_clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end
    else begin
      beat_valid <= read_valid;
    end
  end

  clock_gate u_beat_gate (
    .clk         (egress_clk),
    .enable      (read_valid),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_header <= read_header;
    beat_ppn    <= select_ppn;
    beat_error  <= select_error;
    beat_dest   <= select_dest;
  end

  // The header store releases the beat's header in this cycle and returns
  // copy_last
  assign grant_valid  = beat_valid;
  assign grant_header = beat_header;

  // ==========================================================================
  // Beat assembly
  // ==========================================================================

  logic [DESC_W-1:0] beat_desc;

  // A translated copy carries the physical page in the page number field
  always_comb begin
    beat_desc = header_read_data;
    if (beat_error == ERROR_NONE) begin
      beat_desc[PAGE_MSB:PAGE_LSB] = (PAGE_MSB - PAGE_LSB + 1)'(beat_ppn);
    end
  end

  // ==========================================================================
  // Output FIFO: port register and four beats behind it
  // ==========================================================================

  localparam int BODY_DEPTH = OUTPUT_CREDITS - 1;

  logic [DESC_W-1:0] body_desc [BODY_DEPTH];
  logic [DEST_W-1:0] body_dest [BODY_DEPTH];
  logic              body_last [BODY_DEPTH];
  logic [1:0]        body_error [BODY_DEPTH];
  logic [1:0]        body_read_pointer;
  logic [1:0]        body_write_pointer;
  logic [2:0]        body_count;
  logic              port_load;
  logic              body_empty;
  logic              body_push;

  function automatic logic [1:0] body_step(logic [1:0] pointer);
    if (pointer == 2'(BODY_DEPTH - 1)) begin
      return 2'd0;
    end
    return pointer + 2'd1;
  endfunction

  // Each FIFO control register has its next value formed twice from
  // registers, once for a departure and once without, and copy_ready selects
  // between them as the last gate
  logic       have_beat;
  logic       push_leave;
  logic       push_stay;
  logic       pop_leave;
  logic       pop_stay;
  logic       load_leave;
  logic       load_stay;
  logic       port_valid_leave;
  logic       port_valid_stay;
  logic [1:0] read_pointer_leave;
  logic [1:0] read_pointer_stay;
  logic [1:0] write_pointer_leave;
  logic [1:0] write_pointer_stay;
  logic [2:0] count_leave;
  logic [2:0] count_stay;

  assign body_empty = body_count == 3'd0;
  assign have_beat  = ~body_empty | beat_valid;

  always_comb begin
    push_leave          = beat_valid & ~body_empty;
    pop_leave           = ~body_empty;
    load_leave          = have_beat;
    port_valid_leave    = have_beat;
    read_pointer_leave  = pop_leave ? body_step(body_read_pointer) : body_read_pointer;
    write_pointer_leave = push_leave ? body_step(body_write_pointer) : body_write_pointer;
    count_leave         = body_count + 3'(push_leave) - 3'(pop_leave);

    push_stay           = beat_valid & (port_valid | ~body_empty);
    pop_stay            = ~port_valid & ~body_empty;
    load_stay           = ~port_valid & have_beat;
    port_valid_stay     = port_valid | have_beat;
    read_pointer_stay   = pop_stay ? body_step(body_read_pointer) : body_read_pointer;
    write_pointer_stay  = push_stay ? body_step(body_write_pointer) : body_write_pointer;
    count_stay          = body_count + 3'(push_stay) - 3'(pop_stay);
  end

  assign port_load = copy_ready ? load_leave : load_stay;
  assign body_push = copy_ready ? push_leave : push_stay;

  always_ff @(posedge egress_clk) begin
    if (reset) begin
      port_valid         <= 1'b0;
      body_read_pointer  <= '0;
      body_write_pointer <= '0;
      body_count         <= '0;
    end
    else begin
      port_valid         <= copy_ready ? port_valid_leave : port_valid_stay;
      body_read_pointer  <= copy_ready ? read_pointer_leave : read_pointer_stay;
      body_write_pointer <= copy_ready ? write_pointer_leave : write_pointer_stay;
      body_count         <= copy_ready ? count_leave : count_stay;
    end
  end

  // The port register has no gate of its own: copy_ready arrives too late
  // for a gate enable, so it selects between the new beat and the one held
  logic [DESC_W-1:0] port_desc;
  logic [DEST_W-1:0] port_dest;
  logic              port_last;
  logic [1:0]        port_error;

  always_comb begin
    if (!body_empty) begin
      port_desc  = body_desc[body_read_pointer];
      port_dest  = body_dest[body_read_pointer];
      port_last  = body_last[body_read_pointer];
      port_error = body_error[body_read_pointer];
    end
    else begin
      port_desc  = beat_desc;
      port_dest  = beat_dest;
      port_last  = grant_last;
      port_error = beat_error;
    end
  end

  always_ff @(posedge egress_clk) begin
    if (port_load) begin
      copy_desc <= port_desc;
      copy_dest <= port_dest;
    end
  end

  // Last and error code are cleared by reset, so they are known before the
  // first beat
  always_ff @(posedge egress_clk) begin
    if (reset) begin
      copy_last  <= 1'b0;
      copy_error <= '0;
    end
    else if (port_load) begin
      copy_last  <= port_last;
      copy_error <= port_error;
    end
  end

  // Each beat behind the port register has its own leaf gate. A beat is
  // always written at the write pointer, which stays put when the beat goes
  // straight to the port, so copy_ready stays out of these enables.
  for (genvar slot = 0; slot < BODY_DEPTH; slot++) begin : g_body
    logic              slot_clk;
    logic [DESC_W-1:0] slot_desc;
    logic [DEST_W-1:0] slot_dest;
    logic              slot_last;
    logic [1:0]        slot_error;

    clock_gate u_slot_gate (
      .clk         (egress_clk),
      .enable      (beat_valid & (body_write_pointer == 2'(slot))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_desc  <= beat_desc;
      slot_dest  <= beat_dest;
      slot_last  <= grant_last;
      slot_error <= beat_error;
    end

    assign body_desc[slot]  = slot_desc;
    assign body_dest[slot]  = slot_dest;
    assign body_last[slot]  = slot_last;
    assign body_error[slot] = slot_error;
  end

  // The synchronized reset removes the beat from the port at once
  assign copy_valid = port_valid & ~reset;

  // A beat that left at the last edge still holds its credit for one cycle
  assign outstanding = 3'(OUTPUT_CREDITS) - output_credits - 3'(beat_left);

  // ==========================================================================
  // Events, credits and enables (ungated branch)
  // ==========================================================================

  logic egress_busy;

  assign egress_busy = port_valid | ~body_empty | read_valid | beat_valid | error_request;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      error_credit_return  <= 1'b0;
      beat_left            <= 1'b0;
      empty                <= 1'b1;
      event_copy           <= 1'b0;
      event_error_beat     <= 1'b0;
      fault_capture        <= 1'b0;
      arbiter_clock_enable <= 1'b1;
      egress_clock_enable  <= 1'b1;
    end
    else begin
      error_credit_return  <= grant[DEST_COUNT];
      beat_left            <= leave;
      empty                <= ~egress_busy;
      event_copy           <= leave & (copy_error == ERROR_NONE);
      event_error_beat     <= leave & (copy_error != ERROR_NONE);
      fault_capture        <= leave & (copy_error != ERROR_NONE);
      arbiter_clock_enable <= slice_activity | wake | egress_busy | (|head_request)
                            | (output_credits != 3'(OUTPUT_CREDITS));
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
      assert (!(body_push && body_count == 3'(BODY_DEPTH)))
        else $error("output FIFO overflow");
    end
  end

endmodule
