// ============================================================================
// dest_slice.sv
// Translation cache, lookup stages and ordering queue
// ============================================================================

module dest_slice
  import lebrija_mcr_pkg::*;
  import copy_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                 core_clk,
  input  logic                 slice_clk,
  input  logic                 arbiter_clk,
  input  logic                 test_mode,
  input  logic                 reset,

  // Copies from the ingress
  input  logic                 push_valid,
  input  copy_t                push_copy,
  output logic                 stage1_release,
  input  logic                 ingress_wake,

  // Broadcast bus, from the source register in the translation unit
  input  broadcast_t           broadcast_in,

  // Oldest miss offered to the request selector
  output logic                 offer_valid,
  output logic [CONTEXT_W-1:0] offer_context,
  output logic [VPN_W-1:0]     offer_vpn,

  // Head copy to the arbiter, and the copy it granted last
  output logic                 head_request,
  output logic [HEADER_W-1:0]  head_header,
  input  logic                 pop,
  output logic [PPN_W-1:0]     granted_ppn,
  output logic [1:0]           granted_error,

  // Status
  output logic                 empty,
  output logic                 engine_idle,
  output logic                 clearing,
  output logic                 miss_event,
  output logic                 activity,
  output logic                 clock_enable
);

  // The queue holds QUEUE_DEPTH copies behind its head, and the head is the
  // entry at the read pointer
  localparam int ENTRY_COUNT = QUEUE_DEPTH + 1;
  localparam int RESERVED_W  = $clog2(ENTRY_COUNT + 1);

  localparam logic [2:0] OP_NONE  = 3'd0;
  localparam logic [2:0] OP_FILL  = 3'd1;
  localparam logic [2:0] OP_SET   = 3'd2;
  localparam logic [2:0] OP_WALK  = 3'd3;
  localparam logic [2:0] OP_BLIND = 3'd4;

  // ==========================================================================
  // Broadcast capture near the slice
  // ==========================================================================

  logic       broadcast_clk;
  logic       broadcast_valid;
  broadcast_t broadcast_payload;
  broadcast_t broadcast;

  clock_gate u_broadcast_gate (
    .clk         (core_clk),
    .enable      (broadcast_in.valid | reset),
    .test_enable (test_mode),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_payload <= broadcast_in;
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
    end
    else begin
      broadcast_valid <= broadcast_in.valid;
    end
  end

  always_comb begin
    broadcast       = broadcast_payload;
    broadcast.valid = broadcast_valid;
  end

  // ==========================================================================
  // Declarations
  // ==========================================================================

  copy_t                  lookup1 [2];
  copy_t                  lookup2;
  copy_t                  lookup3;
  copy_t                  head;
  copy_t                  queue_entry [ENTRY_COUNT];
  logic [ENTRY_COUNT-1:0] queue_valid;
  logic [ENTRY_COUNT-1:0] entry_ready;
  logic [ENTRY_COUNT-1:0] read_pointer;
  logic [ENTRY_COUNT-1:0] write_pointer;

  logic [63:0]            read_data [2];
  logic                   read_issued;

  logic [2:0]             engine_op;
  logic [1:0]             engine_phase;
  logic [SET_W-1:0]       engine_set;
  logic [CONTEXT_COUNT-1:0] engine_mask;
  logic [VPN_W-1:0]       engine_vpn;
  logic [PPN_W-1:0]       engine_ppn;
  logic                   engine_write_ok;
  logic                   engine_match;
  logic                   replace_way;

  // ==========================================================================
  // Lookup stage 1 issue
  // ==========================================================================

  logic [RESERVED_W-1:0] reserved;
  logic [RESERVED_W-1:0] reserved_up;
  logic                  slot_available;
  logic                  engine_claim;
  logic                  issue;

  // Every copy that has read the cache must find a place in the queue, so
  // stage 1 reads only when one is free for it. reserved counts the copies
  // in stages 2 and 3 and in the queue, and the check is registered from
  // the count's next value, so pops of this cycle are not counted.
  //
  // The issue strobe goes straight back to the ingress's slot count, so it
  // is formed from registers alone, engine_busy being a copy of the
  // engine's claim on the port
  logic engine_busy;

  assign engine_claim   = engine_op != OP_NONE;
  assign issue          = lookup1[0].valid & ~engine_busy & slot_available;
  assign stage1_release = issue;
  assign reserved_up    = reserved + RESERVED_W'(issue);

  // ==========================================================================
  // Lookup stage registers
  // ==========================================================================

  copy_t      lookup1_applied [2];
  copy_t      lookup1_kept [2];
  copy_t      lookup1_next [2];
  logic [1:0] landing;

  // The broadcast is applied to both slots ahead of the issue select
  always_comb begin
    lookup1_applied[0] = broadcast_apply(lookup1[0], broadcast);
    lookup1_applied[1] = broadcast_apply(lookup1[1], broadcast);
    lookup1_kept[0]    = issue ? lookup1_applied[1] : lookup1_applied[0];
    lookup1_kept[1]    = issue ? '0 : lookup1_applied[1];
  end

  // The slot that a copy would land in is known from local registers, so
  // an empty slot loads the ingress's copy in every cycle and push_valid
  // only sets its valid bit. This keeps the late push off the data selects.
  assign landing[0] = ~lookup1_kept[0].valid;
  assign landing[1] = lookup1_kept[0].valid & ~lookup1_kept[1].valid;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      lookup1_next[slot] = lookup1_kept[slot];
      if (landing[slot]) begin
        lookup1_next[slot]       = push_copy;
        lookup1_next[slot].valid = push_valid;
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      lookup1[0] <= '0;
      lookup1[1] <= '0;
      lookup2    <= '0;
      lookup3    <= '0;
    end
    else begin
      lookup1[0] <= lookup1_next[0];
      lookup1[1] <= lookup1_next[1];
      lookup2    <= issue ? broadcast_apply(lookup1[0], broadcast) : '0;
      lookup3    <= broadcast_apply(lookup2, broadcast);
    end
  end

  // ==========================================================================
  // Cache port
  // ==========================================================================

  logic [1:0]       way_enable;
  logic [1:0]       way_write;
  logic [SET_W-1:0] cache_address;
  logic [63:0]      way_write_data;
  logic             command_valid;
  logic [1:0]       command_enable;
  logic [1:0]       command_write;
  logic [SET_W-1:0] command_address;
  logic             command_fill;

  // The engine's port command is registered a cycle ahead, next to the
  // macros, so the engine state reaches their pins through one mux alone.
  // Only a FILL writes a valid entry, and every other write clears one.
  assign way_enable    = command_valid ? command_enable : {2{issue}};
  assign way_write     = command_write;
  assign cache_address = command_valid ? command_address : lookup1[0].vpn[SET_W-1:0];

  xlat_cache_ram u_way0 (
    .clk         (slice_clk),
    .test_enable (test_mode),
    .enable      (way_enable[0]),
    .write       (way_write[0]),
    .address     (cache_address),
    .write_data  (way_write_data),
    .read_data   (read_data[0])
  );

  xlat_cache_ram u_way1 (
    .clk         (slice_clk),
    .test_enable (test_mode),
    .enable      (way_enable[1]),
    .write       (way_write[1]),
    .address     (cache_address),
    .write_data  (way_write_data),
    .read_data   (read_data[1])
  );

  // ==========================================================================
  // Read compare, registered with lookup stage 3
  // ==========================================================================

  // Both ways are compared straight from the macro outputs, for the copy in
  // stage 2 and for the engine at once, and only the results are registered.
  // This keeps 128 data flops per slice out of the design.
  logic [1:0]       way_hit;
  logic [63:0]      hit_entry;
  logic [1:0]       present;
  logic [1:0]       vacant;
  logic [1:0]       clear_way;
  logic             compare_clk;
  logic             lookup_hit;
  logic             hit_write_ok;
  logic [PPN_W-1:0] hit_ppn;
  copy_t            looked_up;
  copy_t            lookup3_result;

  for (genvar way = 0; way < 2; way++) begin : g_compare
    assign way_hit[way] = read_data[way][ENTRY_VALID]
                        & (read_data[way][ENTRY_CTX_LSB +: CONTEXT_W] == lookup2.context_index)
                        & (read_data[way][ENTRY_TAG_LSB +: CACHE_TAG_W] == lookup2.vpn[VPN_W-1:SET_W]);
  end

  assign hit_entry = way_hit[0] ? read_data[0] : read_data[1];

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end
    else begin
      read_issued <= (|way_enable) & ~(|way_write);
    end
  end

  clock_gate u_compare_gate (
    .clk         (slice_clk),
    .enable      (read_issued),
    .test_enable (test_mode),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    lookup_hit   <= |way_hit;
    hit_write_ok <= hit_entry[ENTRY_WRITE_OK];
    hit_ppn      <= hit_entry[ENTRY_PPN_LSB +: PPN_W];
  end

  always_comb begin
    looked_up = lookup3;
    if (lookup3.state == STATE_LOOKUP) begin
      if (!lookup_hit) begin
        looked_up.state = STATE_MISS;
      end
      else if (hit_write_ok) begin
        looked_up.state = STATE_HIT;
      end
      else begin
        looked_up.state = STATE_FAULT;
      end
      looked_up.ppn = hit_ppn;
    end
    lookup3_result = broadcast_apply(looked_up, broadcast);
  end

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      miss_event <= 1'b0;
    end
    else begin
      miss_event <= lookup3.valid & (lookup3.state == STATE_LOOKUP) & ~lookup_hit;
    end
  end

  // ==========================================================================
  // Ordering queue pointers and head (arbiter branch)
  // ==========================================================================

  logic                   enqueue;
  logic [ENTRY_COUNT-1:0] entry_write;
  logic [ENTRY_COUNT-1:0] entry_change;
  logic [2:0]             applied_state [ENTRY_COUNT];

  // Both pointers are one-hot, so that selects need no decode
  function automatic logic [ENTRY_COUNT-1:0] pointer_step(logic [ENTRY_COUNT-1:0] pointer);
    return {pointer[ENTRY_COUNT-2:0], pointer[ENTRY_COUNT-1]};
  endfunction

  // Stage 3 writes the tail, which is the head itself when the queue is empty
  assign enqueue = lookup3.valid;

  // The head stays in its entry, where it takes part in every broadcast like
  // the rest, and a pop only moves the read pointer. Each entry keeps a copy
  // of its grantable bit on this branch, so the loop from the request through
  // the arbiter and back to the pointer starts and ends here and the pop
  // fans out to a few flops alone.
  always_ff @(posedge arbiter_clk) begin
    if (reset) begin
      queue_valid    <= '0;
      entry_ready    <= '0;
      read_pointer   <= ENTRY_COUNT'(1);
      write_pointer  <= ENTRY_COUNT'(1);
      reserved       <= '0;
      slot_available <= 1'b1;
    end
    else begin
      for (int index = 0; index < ENTRY_COUNT; index++) begin
        if (entry_write[index]) begin
          queue_valid[index] <= 1'b1;
          entry_ready[index] <= lookup3_result.state[2];
        end
        else if (entry_change[index]) begin
          entry_ready[index] <= applied_state[index][2];
        end
        if (pop && read_pointer[index]) begin
          queue_valid[index] <= 1'b0;
          entry_ready[index] <= 1'b0;
        end
      end
      if (pop) begin
        read_pointer <= pointer_step(read_pointer);
      end
      if (enqueue) begin
        write_pointer <= pointer_step(write_pointer);
      end
      reserved       <= pop ? reserved_up - RESERVED_W'(1) : reserved_up;
      slot_available <= pop | (reserved_up <= RESERVED_W'(QUEUE_DEPTH));
    end
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRY_COUNT; index++) begin
      if (read_pointer[index]) begin
        head       = head | queue_entry[index];
        head.valid = queue_valid[index];
      end
    end
  end

  assign head_request = |(read_pointer & entry_ready);
  assign head_header  = head.header;

  // The head's page and error code are registered in every cycle, so after
  // a pop the register holds the granted copy's while the egress takes them
  // in the cycle after the grant, and the egress selects among registers.
  always_ff @(posedge arbiter_clk) begin
    granted_ppn   <= head.ppn;
    granted_error <= head.state[1:0];
  end

  // ==========================================================================
  // Queue entries, each behind its own leaf gate
  // ==========================================================================

  logic completion_broadcast;

  assign completion_broadcast = broadcast.kind == BROADCAST_COMPLETE;

  // Each entry has three leaf gates: the copy's identity loads only when
  // written, its page also on a completion, and its state on every change.
  for (genvar index = 0; index < ENTRY_COUNT; index++) begin : g_entry
    logic                 identity_clk;
    logic                 page_clk;
    logic                 state_clk;
    logic [HEADER_W-1:0]  stored_header;
    logic [CONTEXT_W-1:0] stored_context;
    logic [VPN_W-1:0]     stored_vpn;
    logic [PPN_W-1:0]     stored_ppn;
    logic [2:0]           stored_state;
    copy_t                entry_view;

    always_comb begin
      entry_view       = queue_entry[index];
      entry_view.valid = queue_valid[index];
    end

    assign entry_write[index]   = lookup3.valid & write_pointer[index];
    assign entry_change[index]  = broadcast_changes(entry_view, broadcast);
    assign applied_state[index] = broadcast_state(entry_view, broadcast);

    clock_gate u_identity_gate (
      .clk         (slice_clk),
      .enable      (entry_write[index]),
      .test_enable (test_mode),
      .gated_clk   (identity_clk)
    );

    clock_gate u_page_gate (
      .clk         (slice_clk),
      .enable      (entry_write[index] | (entry_change[index] & completion_broadcast)),
      .test_enable (test_mode),
      .gated_clk   (page_clk)
    );

    clock_gate u_state_gate (
      .clk         (slice_clk),
      .enable      (entry_write[index] | entry_change[index]),
      .test_enable (test_mode),
      .gated_clk   (state_clk)
    );

    always_ff @(posedge identity_clk) begin
      stored_header  <= lookup3_result.header;
      stored_context <= lookup3_result.context_index;
      stored_vpn     <= lookup3_result.vpn;
    end

    always_ff @(posedge page_clk) begin
      stored_ppn <= entry_write[index] ? lookup3_result.ppn : broadcast.ppn;
    end

    always_ff @(posedge state_clk) begin
      stored_state <= entry_write[index] ? lookup3_result.state : applied_state[index];
    end

    always_comb begin
      queue_entry[index]               = '0;
      queue_entry[index].valid         = 1'b1;
      queue_entry[index].state         = stored_state;
      queue_entry[index].header        = stored_header;
      queue_entry[index].context_index = stored_context;
      queue_entry[index].vpn           = stored_vpn;
      queue_entry[index].ppn           = stored_ppn;
    end
  end

  // ==========================================================================
  // Oldest miss offer
  // ==========================================================================

  logic [ENTRY_COUNT-1:0] miss_vector;
  logic [ENTRY_COUNT-1:0] after_read;
  logic [ENTRY_COUNT-1:0] miss_after;
  logic [ENTRY_COUNT-1:0] miss_chosen;
  logic [ENTRY_COUNT-1:0] miss_first;
  copy_t                  miss_entry;

  for (genvar index = 0; index < ENTRY_COUNT; index++) begin : g_miss
    assign miss_vector[index] = queue_valid[index] & (queue_entry[index].state == STATE_MISS);
  end

  // Entries at or after the read pointer, from a decode of the pointer
  always_comb begin
    for (int index = 0; index < ENTRY_COUNT; index++) begin
      after_read[index] = |(read_pointer & ((ENTRY_COUNT'(2) << index) - ENTRY_COUNT'(1)));
    end
  end

  assign miss_after  = miss_vector & after_read;
  assign miss_chosen = (|miss_after) ? miss_after : miss_vector;

  always_comb begin
    for (int index = 0; index < ENTRY_COUNT; index++) begin
      miss_first[index] = miss_chosen[index]
                        & ~(|(miss_chosen & ((ENTRY_COUNT'(1) << index) - ENTRY_COUNT'(1))));
    end
    miss_entry = '0;
    for (int index = 0; index < ENTRY_COUNT; index++) begin
      if (miss_first[index]) begin
        miss_entry = miss_entry | queue_entry[index];
      end
    end
  end

  always_ff @(posedge slice_clk) begin
    if (reset) begin
      offer_valid <= 1'b0;
    end
    else begin
      offer_valid <= |miss_vector;
    end
  end

  always_ff @(posedge slice_clk) begin
    offer_context <= miss_entry.context_index;
    offer_vpn     <= miss_entry.vpn;
  end

  // ==========================================================================
  // Fill and invalidation engine
  // ==========================================================================

  logic                    fill_match;
  logic [2:0]              broadcast_op;
  logic                    engine_start;
  logic                    engine_done;
  logic [CONTEXT_W-1:0]    engine_context;
  logic                    fill_way;
  logic                    fill_replaces;

  // A completion fills only the caches of slices that hold a copy it serves.
  // The match is registered and checked in the fill's first phase, so the
  // start of an operation does not wait on the compare.
  always_comb begin
    fill_match = |entry_change;
    fill_match = fill_match | broadcast_changes(lookup1[0], broadcast);
    fill_match = fill_match | broadcast_changes(lookup1[1], broadcast);
    fill_match = fill_match | broadcast_changes(lookup2, broadcast);
    fill_match = fill_match | broadcast_changes(lookup3, broadcast);
  end

  always_comb begin
    broadcast_op = OP_NONE;
    if (broadcast.valid) begin
      case (broadcast.kind)
        BROADCAST_COMPLETE: begin
          if (!broadcast.fault) begin
            broadcast_op = OP_FILL;
          end
        end
        BROADCAST_INVALIDATE, BROADCAST_CLEAR: begin
          if (broadcast.every_entry) begin
            broadcast_op = OP_BLIND;
          end
          else if (broadcast.page_only) begin
            broadcast_op = OP_SET;
          end
          else if (|broadcast.context_mask) begin
            broadcast_op = OP_WALK;
          end
        end
        BROADCAST_ABORT: broadcast_op = OP_BLIND;
        default:         broadcast_op = OP_NONE;
      endcase
    end
  end

  // A full clear takes over from any operation, and any clear from a fill,
  // since a fill is never needed for correct results. Whatever arrives during
  // a full clear is covered by it, and a fill that finds the engine busy is
  // dropped.
  always_comb begin
    engine_start = 1'b0;
    case (broadcast_op)
      OP_BLIND:        engine_start = engine_op != OP_BLIND;
      OP_SET, OP_WALK: engine_start = (engine_op == OP_NONE) | (engine_op == OP_FILL);
      OP_FILL:         engine_start = engine_op == OP_NONE;
      default:         engine_start = 1'b0;
    endcase
  end

  always_comb begin
    engine_context = '0;
    for (int index = 0; index < CONTEXT_COUNT; index++) begin
      if (engine_mask[index]) begin
        engine_context = engine_context | CONTEXT_W'(index);
      end
    end
  end

  for (genvar way = 0; way < 2; way++) begin : g_engine_compare
    logic [CONTEXT_W-1:0] entry_context;
    logic                 tag_match;
    assign entry_context  = read_data[way][ENTRY_CTX_LSB +: CONTEXT_W];
    assign tag_match      = read_data[way][ENTRY_TAG_LSB +: CACHE_TAG_W] == engine_vpn[VPN_W-1:SET_W];
    assign present[way]   = read_data[way][ENTRY_VALID] & (entry_context == engine_context) & tag_match;
    assign vacant[way]    = ~read_data[way][ENTRY_VALID];
    assign clear_way[way] = read_data[way][ENTRY_VALID] & engine_mask[entry_context]
                          & (tag_match | (engine_op == OP_WALK));
  end

  // A page already present is rewritten in its own way, never twice. The
  // choice is made from the read data in the cycle before the write.
  logic fill_replaces_q;

  always_comb begin
    fill_replaces = 1'b0;
    if (present[0]) begin
      fill_way = 1'b0;
    end
    else if (present[1]) begin
      fill_way = 1'b1;
    end
    else if (vacant[0]) begin
      fill_way = 1'b0;
    end
    else if (vacant[1]) begin
      fill_way = 1'b1;
    end
    else begin
      fill_way      = replace_way;
      fill_replaces = 1'b1;
    end
  end

  assign way_write_data = {command_fill, engine_write_ok, engine_context, engine_vpn[VPN_W-1:SET_W], engine_ppn};

  // Engine steps. FILL and SET read in phase 0, wait in phase 1 for the
  // read data, and write in phase 2; a FILL without a matching copy ends in
  // phase 0. WALK reads two sets in phases 0 and 1 and writes them back in
  // phases 2 and 3. BLIND writes one set a cycle.
  always_comb begin
    case (engine_op)
      OP_BLIND: engine_done = engine_set == '1;
      OP_FILL:  engine_done = ((engine_phase == 2'd0) & ~engine_match) | (engine_phase == 2'd2);
      OP_SET:   engine_done = engine_phase == 2'd2;
      OP_WALK:  engine_done = (engine_phase == 2'd3) & (engine_set[SET_W-1:1] == '1);
      default:  engine_done = 1'b0;
    endcase
  end

  logic [2:0]       engine_op_next;
  logic [1:0]       engine_phase_next;
  logic [SET_W-1:0] engine_set_next;
  logic [SET_W-1:0] engine_index_next;
  logic             engine_match_next;

  always_comb begin
    engine_op_next    = engine_op;
    engine_phase_next = engine_phase;
    engine_set_next   = engine_set;
    if (reset) begin
      // Every cache is cleared after reset, which also removes whatever the
      // macros held at power-up
      engine_op_next    = OP_BLIND;
      engine_phase_next = '0;
      engine_set_next   = '0;
    end
    else if (engine_start) begin
      engine_op_next    = broadcast_op;
      engine_phase_next = '0;
      engine_set_next   = '0;
    end
    else if (engine_op != OP_NONE) begin
      engine_phase_next = engine_phase + 2'd1;
      if (engine_op == OP_BLIND) begin
        engine_set_next = engine_set + SET_W'(1);
      end
      if (engine_op == OP_WALK && engine_phase == 2'd3) begin
        engine_set_next = engine_set + SET_W'(2);
      end
      if (engine_done) begin
        engine_op_next = OP_NONE;
      end
    end
  end

  assign engine_index_next = engine_start ? broadcast.vpn[SET_W-1:0] : engine_vpn[SET_W-1:0];
  assign engine_match_next = engine_start ? fill_match : engine_match;

  // Port use of the next cycle. A write phase takes its ways from the read
  // data now at the macro outputs, which is the set that it writes.
  logic [1:0]       command_enable_next;
  logic [1:0]       command_write_next;
  logic [SET_W-1:0] command_address_next;

  always_comb begin
    command_enable_next  = 2'b00;
    command_write_next   = 2'b00;
    command_address_next = engine_set_next;
    case (engine_op_next)
      OP_BLIND: begin
        command_enable_next = 2'b11;
        command_write_next  = 2'b11;
      end
      OP_FILL: begin
        command_address_next = engine_index_next;
        if (engine_phase_next == 2'd0) begin
          command_enable_next = {2{engine_match_next}};
        end
        if (engine_phase_next == 2'd2) begin
          command_enable_next[fill_way] = 1'b1;
          command_write_next[fill_way]  = 1'b1;
        end
      end
      OP_SET: begin
        command_address_next = engine_index_next;
        if (engine_phase_next == 2'd0) begin
          command_enable_next = 2'b11;
        end
        if (engine_phase_next == 2'd2) begin
          command_enable_next = clear_way;
          command_write_next  = clear_way;
        end
      end
      OP_WALK: begin
        command_address_next = {engine_set_next[SET_W-1:1], engine_phase_next[0]};
        if (engine_phase_next[1] == 1'b0) begin
          command_enable_next = 2'b11;
        end
        else begin
          command_enable_next = clear_way;
          command_write_next  = clear_way;
        end
      end
      default: begin
        command_enable_next = 2'b00;
      end
    endcase
  end

  always_ff @(posedge slice_clk) begin
    engine_op       <= engine_op_next;
    engine_busy     <= engine_op_next != OP_NONE;
    engine_phase    <= engine_phase_next;
    engine_set      <= engine_set_next;
    command_valid   <= engine_op_next != OP_NONE;
    command_enable  <= command_enable_next;
    command_write   <= command_write_next;
    command_address <= command_address_next;
    command_fill    <= engine_op_next == OP_FILL;
    fill_replaces_q <= fill_replaces;
    if (reset) begin
      replace_way <= 1'b0;
    end
    else if (!engine_start && engine_op == OP_FILL && engine_phase == 2'd2 && fill_replaces_q) begin
      replace_way <= ~replace_way;
    end
  end

  logic engine_clk;

  clock_gate u_engine_gate (
    .clk         (slice_clk),
    .enable      (engine_start),
    .test_enable (test_mode),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    engine_mask     <= broadcast.context_mask;
    engine_vpn      <= broadcast.vpn;
    engine_ppn      <= broadcast.ppn;
    engine_write_ok <= broadcast.write_ok;
    engine_match    <= fill_match;
  end

  // ==========================================================================
  // Status and clock enable
  // ==========================================================================

  logic slice_busy;

  assign slice_busy = lookup1[0].valid | lookup1[1].valid | lookup2.valid | lookup3.valid
                    | (|queue_valid);

  assign activity = slice_busy | engine_claim | broadcast_valid | offer_valid
                  | miss_event | read_issued;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      empty        <= 1'b1;
      engine_idle  <= 1'b0;
      clearing     <= 1'b1;
      clock_enable <= 1'b1;
    end
    else begin
      empty        <= ~slice_busy;
      engine_idle  <= ~engine_claim;
      clearing     <= (engine_op == OP_BLIND) | (engine_op == OP_WALK);
      clock_enable <= activity | ingress_wake | broadcast_in.valid | push_valid;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge slice_clk) begin
    if (!reset) begin
      assert (!(push_valid && lookup1[1].valid && !issue))
        else $error("lookup stage 1 overflow");
      assert (!((broadcast_op == OP_SET || broadcast_op == OP_WALK)
                && (engine_op == OP_SET || engine_op == OP_WALK)))
        else $error("cache clear over a running clear");
      assert (!(enqueue && (write_pointer & queue_valid) != '0))
        else $error("ordering queue overflow");
      assert (!(lookup2.valid && !read_issued))
        else $error("lookup stage 2 without a read of its own");
      assert (engine_busy == engine_claim)
        else $error("engine_busy differs from the engine state");
    end
  end

  always_ff @(posedge arbiter_clk) begin
    if (!reset) begin
      assert (!(pop && !head_request))
        else $error("pop without a finished head");
      assert (32'(reserved) == 32'(lookup2.valid) + 32'(lookup3.valid) + $countones(queue_valid))
        else $error("reserved count differs from the copies held");
      assert ((entry_ready & ~queue_valid) == '0)
        else $error("grantable bit on an empty entry");
      assert (!(pop && (entry_write & read_pointer) != '0))
        else $error("granted entry written at its pop");
    end
  end

endmodule
