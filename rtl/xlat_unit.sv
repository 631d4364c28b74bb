// ============================================================================
// xlat_unit.sv
// Request selection, request table, responses and broadcast
// ============================================================================

module xlat_unit
  import lebrija_mcr_pkg::*;
  import copy_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                xlat_clk,
  input  logic                                test_mode,
  input  logic                                core_reset,
  input  logic                                cfg_reset,
  input  logic                                xlat_reset,
  input  logic                                core_reset_xlat,

  // Translation requests
  output logic                                xlat_req_valid,
  input  logic                                xlat_req_ready,
  output logic [TAG_W-1:0]                    xlat_req_tag,
  output logic [PASID_W-1:0]                  xlat_req_pasid,
  output logic [VPN_W-1:0]                    xlat_req_vpn,

  // Translation responses
  input  logic                                xlat_rsp_valid,
  output logic                                xlat_rsp_ready,
  input  logic [1:0]                          xlat_rsp_kind,
  input  logic [TAG_W-1:0]                    xlat_rsp_tag,
  input  logic [PASID_W-1:0]                  xlat_rsp_pasid,
  input  logic [VPN_W-1:0]                    xlat_rsp_vpn,
  input  logic [PPN_W-1:0]                    xlat_rsp_ppn,
  input  logic                                xlat_rsp_write_ok,
  input  logic                                xlat_rsp_fault,

  // Invalidation acknowledgements
  output logic                                xlat_done_valid,
  input  logic                                xlat_done_ready,
  output logic [TAG_W-1:0]                    xlat_done_tag,

  // Context table and held context write
  input  logic [CONTEXT_COUNT-1:0]            context_valid,
  input  logic [CONTEXT_COUNT*PASID_W-1:0]    context_pasid,
  input  logic                                context_update_request,
  input  logic [CONTEXT_W-1:0]                context_update_index,
  output logic                                context_update_done,

  // Slices
  input  logic [DEST_COUNT-1:0]               offer_valid,
  input  logic [DEST_COUNT-1:0][CONTEXT_W-1:0] offer_context,
  input  logic [DEST_COUNT-1:0][VPN_W-1:0]    offer_vpn,
  output broadcast_t                          broadcast,
  input  logic [DEST_COUNT-1:0]               slice_engine_idle,
  input  logic [DEST_COUNT-1:0]               slice_clearing,
  input  logic [DEST_COUNT-1:0]               slice_empty,

  // Drain and acknowledgement inputs
  input  logic                                ingress_empty,
  input  logic                                egress_empty,
  input  logic [2:0]                          egress_outstanding,
  input  logic                                egress_beat_left,

  // Status
  output logic                                context_hold,
  output logic                                status_ready,
  output logic                                status_invalidation_busy,
  output logic                                event_request,
  output logic                                event_invalidation
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Request table and staging, on core_clk under xlat_rst_n only
  logic [TAG_COUNT-1:0] table_busy;
  logic [TAG_COUNT-1:0] table_stale;
  logic [CONTEXT_W-1:0] table_context [TAG_COUNT];
  logic [VPN_W-1:0]     table_vpn [TAG_COUNT];
  logic                 staging_valid;
  logic [TAG_W-1:0]     staging_tag;
  logic [PASID_W-1:0]   staging_pasid;
  logic [VPN_W-1:0]     staging_vpn;

  // xlat_clk side
  logic                 request_valid;
  logic                 request_load;
  logic                 request_transfer;
  logic                 load_toggle;
  logic                 sent_toggle;
  logic [TAG_COUNT-1:0] outstanding_sent;
  logic                 response_ready;
  logic                 response_capture;
  logic                 response_toggle;
  logic [1:0]           response_kind;
  logic [TAG_W-1:0]     response_tag;
  logic [PASID_W-1:0]   response_pasid;
  logic [VPN_W-1:0]     response_vpn;
  logic [PPN_W-1:0]     response_ppn;
  logic                 response_write_ok;
  logic                 response_fault;
  logic                 response_live;
  logic                 invalidation_active;
  logic                 invalidation_active_next;
  logic [TAG_W-1:0]     invalidation_tag;
  logic                 done_valid;
  logic                 done_transfer;
  logic                 done_toggle;

  // Core side
  logic [TAG_COUNT-1:0] lower_free;
  logic [TAG_COUNT-1:0] first_free;
  logic                 clearing_any;
  logic                 acknowledge_request;
  logic                 allocate;
  logic [TAG_W-1:0]     allocate_tag;
  logic                 pick_valid;
  logic [CONTEXT_W-1:0] pick_context;
  logic [VPN_W-1:0]     pick_vpn;
  logic                 restart_pending;
  logic                 withdraw;

  // ==========================================================================
  // Request port (xlat_clk)
  // ==========================================================================

  assign request_transfer = xlat_req_valid & xlat_req_ready;
  assign request_load     = staging_valid & ~core_reset_xlat & (~request_valid | request_transfer);

  always_ff @(posedge xlat_clk) begin
    if (xlat_reset) begin
      request_valid <= 1'b0;
      load_toggle   <= 1'b0;
      sent_toggle   <= 1'b0;
    end
    else begin
      if (request_transfer) begin
        sent_toggle <= ~sent_toggle;
      end
      if (request_transfer || core_reset_xlat) begin
        request_valid <= 1'b0;
      end
      if (request_load) begin
        request_valid <= 1'b1;
        load_toggle   <= ~load_toggle;
      end
    end
  end

  always_ff @(posedge xlat_clk) begin
    if (request_load) begin
      xlat_req_tag   <= staging_tag;
      xlat_req_pasid <= staging_pasid;
      xlat_req_vpn   <= staging_vpn;
    end
  end

  // A request not yet sent when core_rst_n asserts is withdrawn, and its tag
  // freed, since no copy will wait for it after the reset. The xlat_clk
  // synchronizer of core_rst_n never releases before core_reset.
  assign xlat_req_valid = request_valid & ~core_reset_xlat & ~xlat_reset;

  // ==========================================================================
  // Outstanding tags (xlat_clk)
  // ==========================================================================

  // A tag is outstanding from the edge at which its request transfers until
  // its completion is taken. A completion for any other tag is taken and
  // ignored, so it frees no tag and changes no copy.
  always_ff @(posedge xlat_clk) begin
    if (xlat_reset) begin
      outstanding_sent <= '0;
    end
    else begin
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (response_capture && xlat_rsp_kind == KIND_COMPLETION && xlat_rsp_tag == TAG_W'(tag)) begin
          outstanding_sent[tag] <= 1'b0;
        end
        if (request_transfer && xlat_req_tag == TAG_W'(tag)) begin
          outstanding_sent[tag] <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Response register and acknowledgement (xlat_clk)
  // ==========================================================================

  assign xlat_rsp_ready           = response_ready & ~core_reset_xlat & ~xlat_reset;
  assign response_capture         = xlat_rsp_valid & xlat_rsp_ready;
  assign done_transfer            = done_valid & xlat_done_ready;
  assign invalidation_active_next = (invalidation_active & ~done_transfer)
                                  | (response_capture & (xlat_rsp_kind != KIND_COMPLETION));

  // Responses are held while any cache runs a full clear, so a fill never
  // queues behind one, and until the clear after xlat_rst_n has finished
  always_ff @(posedge xlat_clk) begin
    if (xlat_reset) begin
      response_ready      <= 1'b0;
      response_toggle     <= 1'b0;
      invalidation_active <= 1'b0;
      done_valid          <= 1'b0;
      done_toggle         <= 1'b0;
    end
    else begin
      response_ready      <= ~invalidation_active_next & ~clearing_any & ~restart_pending;
      invalidation_active <= invalidation_active_next;
      if (response_capture) begin
        response_toggle <= ~response_toggle;
      end
      if (done_transfer) begin
        done_valid  <= 1'b0;
        done_toggle <= ~done_toggle;
      end
      else if (acknowledge_request && invalidation_active && !done_valid) begin
        done_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge xlat_clk) begin
    if (response_capture) begin
      response_kind     <= xlat_rsp_kind;
      response_tag      <= xlat_rsp_tag;
      response_pasid    <= xlat_rsp_pasid;
      response_vpn      <= xlat_rsp_vpn;
      response_ppn      <= xlat_rsp_ppn;
      response_write_ok <= xlat_rsp_write_ok;
      response_fault    <= xlat_rsp_fault;
      response_live     <= outstanding_sent[xlat_rsp_tag];
    end
    if (response_capture && xlat_rsp_kind != KIND_COMPLETION) begin
      invalidation_tag <= xlat_rsp_tag;
    end
  end

  assign xlat_done_valid          = done_valid & ~xlat_reset;
  assign xlat_done_tag            = invalidation_tag;
  assign status_invalidation_busy = invalidation_active;

  // ==========================================================================
  // Crossing into core_clk
  // ==========================================================================

  // Each xlat_clk event flips a toggle; core_clk logic compares it with its
  // own copy, so an event is seen exactly once whatever the phase. The copies
  // follow the toggles through xlat_rst_n. An event of the xlat_clk edge at
  // which the synchronized reset rises is taken as usual, and none after it
  // while the reset lasts, because the toggles clear only at the next
  // xlat_clk edge, up to four core cycles later.
  logic crossing_reset;
  logic crossing_hold;
  logic response_seen;
  logic load_seen;
  logic sent_seen;
  logic done_seen;
  logic new_response;
  logic staging_taken;
  logic completion;
  logic completion_live;

  assign crossing_hold   = xlat_reset & crossing_reset;
  assign new_response    = (response_toggle != response_seen) & ~crossing_hold;
  assign staging_taken   = (load_toggle != load_seen) & ~crossing_hold;
  assign completion      = new_response & (response_kind == KIND_COMPLETION);
  assign completion_live = completion & response_live & table_busy[response_tag] & ~table_stale[response_tag];

  always_ff @(posedge core_clk) begin
    crossing_reset <= xlat_reset;
    response_seen  <= response_toggle;
    load_seen      <= load_toggle;
    sent_seen      <= sent_toggle;
    done_seen      <= done_toggle;
  end

  always_ff @(posedge core_clk) begin
    if (xlat_reset) begin
      event_request      <= 1'b0;
      event_invalidation <= 1'b0;
    end
    else begin
      event_request      <= sent_toggle != sent_seen;
      event_invalidation <= done_toggle != done_seen;
    end
  end

  // ==========================================================================
  // Outstanding request table and staging (core_clk, xlat_rst_n)
  // ==========================================================================

  // The table survives core_rst_n and cfg_rst_n. Those make busy tags stale,
  // so late completions free them and match nothing. Tags of requests that
  // core_rst_n withdraws before they were sent are freed only once the
  // xlat_clk synchronizer of the reset has closed the request port, because
  // until then the request register may still load and send one.
  assign withdraw = core_reset & core_reset_xlat;

  always_ff @(posedge core_clk) begin
    if (xlat_reset) begin
      table_busy    <= '0;
      table_stale   <= '0;
      staging_valid <= 1'b0;
    end
    else begin
      for (int tag = 0; tag < TAG_COUNT; tag++) begin
        if (core_reset || cfg_reset) begin
          table_stale[tag] <= table_busy[tag];
        end
        if (completion && response_live && response_tag == TAG_W'(tag)) begin
          table_busy[tag]  <= 1'b0;
          table_stale[tag] <= 1'b0;
        end
        if (allocate && allocate_tag == TAG_W'(tag)) begin
          table_busy[tag]  <= 1'b1;
          table_stale[tag] <= 1'b0;
        end
        if (withdraw && staging_valid && staging_tag == TAG_W'(tag)) begin
          table_busy[tag]  <= 1'b0;
          table_stale[tag] <= 1'b0;
        end
        if (withdraw && request_valid && xlat_req_tag == TAG_W'(tag)) begin
          table_busy[tag]  <= 1'b0;
          table_stale[tag] <= 1'b0;
        end
      end
      if (staging_taken || withdraw) begin
        staging_valid <= 1'b0;
      end
      if (allocate) begin
        staging_valid <= 1'b1;
      end
    end
  end

  for (genvar tag = 0; tag < TAG_COUNT; tag++) begin : g_table
    logic                 entry_clk;
    logic [CONTEXT_W-1:0] entry_context;
    logic [VPN_W-1:0]     entry_vpn;

    // The lowest free entry takes every pick, used or not, which keeps the
    // table compare out of the gate enable; a free entry's data is unused
    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (pick_valid & first_free[tag]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_context <= pick_context;
      entry_vpn     <= pick_vpn;
    end

    assign table_context[tag] = entry_context;
    assign table_vpn[tag]     = entry_vpn;
  end

  logic staging_clk;

  // The table search decides the load late, so it reaches the 60 staging
  // bits through their leaf gate alone
  clock_gate u_staging_gate (
    .clk         (core_clk),
    .enable      (allocate),
    .test_enable (test_mode),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_tag   <= allocate_tag;
    staging_pasid <= context_pasid[pick_context*PASID_W +: PASID_W];
    staging_vpn   <= pick_vpn;
  end

  // ==========================================================================
  // Request selection, stage A: round robin over the slices' offers
  // ==========================================================================

  logic [2:0]            quiet_count;
  logic                  selector_enable;
  logic [DEST_COUNT-1:0] offer_seen;
  logic [DEST_COUNT-1:0] offers;
  logic [DEST_COUNT-1:0] offer_mask;
  logic [DEST_COUNT-1:0] masked_offers;
  logic [DEST_COUNT-1:0] offer_candidate;
  logic [DEST_COUNT-1:0] lower_offer;
  logic [DEST_COUNT-1:0] offer_grant;
  logic [DEST_COUNT-1:0] above_offer;
  logic [CONTEXT_W-1:0]  select_context;
  logic [VPN_W-1:0]      select_vpn;

  // The round robin runs on the offers registered here a cycle earlier, so
  // the slices' valid bits reach a register across the die before any
  // logic. The chosen slice's data is taken as it stands now, and the pick
  // is dropped if that slice no longer offers or the selector is held.
  assign selector_enable = (quiet_count == 3'd0) & ~xlat_reset & ~cfg_reset;
  assign offers          = offer_seen;
  assign masked_offers   = offers & offer_mask;
  assign offer_candidate = (|masked_offers) ? masked_offers : offers;

  always_comb begin
    for (int index = 0; index < DEST_COUNT; index++) begin
      lower_offer[index] = |(offer_candidate & ((DEST_COUNT'(1) << index) - DEST_COUNT'(1)));
      above_offer[index] = |(offer_grant & ((DEST_COUNT'(1) << index) - DEST_COUNT'(1)));
    end
  end

  assign offer_grant = offer_candidate & ~lower_offer;

  always_comb begin
    select_context = '0;
    select_vpn     = '0;
    for (int index = 0; index < DEST_COUNT; index++) begin
      if (offer_grant[index]) begin
        select_context = select_context | offer_context[index];
        select_vpn     = select_vpn | offer_vpn[index];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      offer_seen <= '0;
      pick_valid <= 1'b0;
      offer_mask <= '0;
    end
    else begin
      offer_seen <= offer_valid;
      pick_valid <= |(offer_grant & offer_valid) & selector_enable;
      if (|offers) begin
        offer_mask <= above_offer;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    pick_context <= select_context;
    pick_vpn     <= select_vpn;
  end

  // ==========================================================================
  // Request selection, stage B: table check and issue
  // ==========================================================================

  logic [TAG_COUNT-1:0] table_match;
  logic                 table_hit;
  logic [2:0]           recent_count;
  logic [CONTEXT_W-1:0] recent_context;
  logic [VPN_W-1:0]     recent_vpn;
  logic                 recent_hit;
  logic                 selector_request;

  for (genvar tag = 0; tag < TAG_COUNT; tag++) begin : g_match
    assign table_match[tag] = table_busy[tag] & ~table_stale[tag]
                            & (table_context[tag] == pick_context)
                            & (table_vpn[tag] == pick_vpn);
  end

  assign table_hit = |table_match;

  always_comb begin
    for (int tag = 0; tag < TAG_COUNT; tag++) begin
      lower_free[tag] = |(~table_busy & ((TAG_COUNT'(1) << tag) - TAG_COUNT'(1)));
    end
    first_free   = ~table_busy & ~lower_free;
    allocate_tag = '0;
    for (int tag = 0; tag < TAG_COUNT; tag++) begin
      if (first_free[tag]) begin
        allocate_tag = allocate_tag | TAG_W'(tag);
      end
    end
  end

  // An offer can be up to four cycles older than the broadcast of a
  // completion. One for the page just completed is skipped, since its copies
  // already hold the result and a new request would be a duplicate.
  assign recent_hit = (recent_count != 3'd0)
                    & (recent_context == pick_context)
                    & (recent_vpn == pick_vpn);

  assign selector_request = pick_valid & selector_enable & ~recent_hit
                          & (table_hit | (~staging_valid & ~(&table_busy)));

  // ==========================================================================
  // Invalidation sequence
  // ==========================================================================

  localparam logic [2:0] INVALIDATION_IDLE    = 3'd0;
  localparam logic [2:0] INVALIDATION_CONVERT = 3'd1;
  localparam logic [2:0] INVALIDATION_SEND    = 3'd2;
  localparam logic [2:0] INVALIDATION_WAIT    = 3'd3;
  localparam logic [2:0] INVALIDATION_ACK     = 3'd4;

  logic [2:0]               invalidation_state;
  logic [2:0]               invalidation_wait;
  logic [2:0]               invalidation_remaining;
  logic [CONTEXT_COUNT-1:0] invalidation_mask;
  logic [CONTEXT_COUNT-1:0] pasid_match;
  logic                     invalidation_request;
  logic                     invalidation_grant;

  logic [CONTEXT_COUNT-1:0] pasid_match_q;

  for (genvar index = 0; index < CONTEXT_COUNT; index++) begin : g_pasid
    assign pasid_match[index] = context_valid[index]
                              & (context_pasid[index*PASID_W +: PASID_W] == response_pasid);
  end

  // The compare is registered on its own. The response register has held the
  // invalidation for two core cycles when CONVERT takes the mask.
  always_ff @(posedge core_clk) begin
    pasid_match_q <= pasid_match;
  end


  // A core reset restarts the sequence, which then waits for the clear that
  // follows the reset. The first cycle of xlat_rst_n restarts it too, as a
  // global invalidation with no acknowledgement (restart below).
  logic restart_start;

  assign restart_start = xlat_reset & ~restart_pending;

  always_ff @(posedge core_clk) begin
    if (core_reset || restart_start || !(invalidation_active || restart_pending)) begin
      invalidation_state  <= INVALIDATION_IDLE;
      acknowledge_request <= 1'b0;
    end
    else begin
      case (invalidation_state)
        INVALIDATION_IDLE: begin
          invalidation_state <= INVALIDATION_CONVERT;
        end
        INVALIDATION_CONVERT: begin
          invalidation_state <= INVALIDATION_SEND;
        end
        INVALIDATION_SEND: begin
          if (invalidation_grant) begin
            invalidation_state <= INVALIDATION_WAIT;
          end
        end
        INVALIDATION_WAIT: begin
          if (invalidation_wait >= 3'd5 && (&slice_engine_idle) && invalidation_remaining == 3'd0) begin
            invalidation_state  <= INVALIDATION_ACK;
            acknowledge_request <= 1'b1;
          end
        end
        default: begin
          acknowledge_request <= 1'b1;
        end
      endcase
    end
  end

  // Beats granted up to the edge after the broadcast reaches the slices may
  // carry the old translation. Their number is taken then, and each beat
  // that leaves from that edge on counts it down.
  always_ff @(posedge core_clk) begin
    if (invalidation_state == INVALIDATION_CONVERT) begin
      invalidation_mask <= pasid_match_q;
    end
    if (invalidation_state != INVALIDATION_WAIT) begin
      invalidation_wait <= 3'd0;
    end
    else if (invalidation_wait != 3'd7) begin
      invalidation_wait <= invalidation_wait + 3'd1;
    end
    if (invalidation_state == INVALIDATION_WAIT && invalidation_wait == 3'd2) begin
      invalidation_remaining <= egress_outstanding;
    end
    else if (invalidation_remaining != 3'd0) begin
      invalidation_remaining <= invalidation_remaining - 3'(egress_beat_left);
    end
  end

  // ==========================================================================
  // Held context write
  // ==========================================================================

  localparam logic [2:0] UPDATE_IDLE  = 3'd0;
  localparam logic [2:0] UPDATE_DRAIN = 3'd1;
  localparam logic [2:0] UPDATE_CLEAR = 3'd2;
  localparam logic [2:0] UPDATE_WAIT  = 3'd3;
  localparam logic [2:0] UPDATE_DONE  = 3'd4;

  logic [2:0] update_state;
  logic [2:0] update_count;
  logic       update_done;
  logic       drained;
  logic       update_request;
  logic       update_grant;

  assign drained        = ingress_empty & egress_empty & (&slice_empty);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      update_state <= UPDATE_IDLE;
      update_count <= 3'd0;
      update_done  <= 1'b0;
    end
    else begin
      case (update_state)
        UPDATE_IDLE: begin
          update_count <= 3'd0;
          if (context_update_request) begin
            update_state <= UPDATE_DRAIN;
          end
        end
        UPDATE_DRAIN: begin
          update_count <= drained ? update_count + 3'd1 : 3'd0;
          if (!context_update_request) begin
            update_state <= UPDATE_IDLE;
          end
          else if (update_count == 3'd3) begin
            update_state <= UPDATE_CLEAR;
          end
        end
        UPDATE_CLEAR: begin
          update_count <= 3'd0;
          if (!context_update_request) begin
            update_state <= UPDATE_IDLE;
          end
          else if (update_grant) begin
            update_state <= UPDATE_WAIT;
          end
        end
        UPDATE_WAIT: begin
          if (update_count != 3'd7) begin
            update_count <= update_count + 3'd1;
          end
          if (!context_update_request) begin
            update_state <= UPDATE_IDLE;
          end
          else if (update_count >= 3'd5 && (&slice_engine_idle)) begin
            update_state <= UPDATE_DONE;
            update_done  <= 1'b1;
          end
        end
        default: begin
          if (!context_update_request) begin
            update_state <= UPDATE_IDLE;
            update_done  <= 1'b0;
          end
        end
      endcase
    end
  end

  assign context_hold        = update_state != UPDATE_IDLE;
  // Done crosses to cfg_clk from a register of its own, away from the state
  // decode
  assign context_update_done = update_done;

  // ==========================================================================
  // Configuration and translation interface resets
  // ==========================================================================

  logic abort_done;
  logic abort_step;
  logic abort_request;
  logic abort_grant;
  logic cfg_reset_q;
  logic xlat_reset_q;
  logic requeue_request;
  logic requeue_grant;

  assign abort_request = cfg_reset & ~abort_done;

  // cfg_rst_n first invalidates every entry, which turns HIT copies into
  // MISS and clears the caches, then aborts every copy without a result, so
  // no copy that was not granted keeps a translation of a cleared context.
  // A core reset drops every copy itself, so it counts as the abort.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      abort_done      <= 1'b1;
      abort_step      <= 1'b0;
      cfg_reset_q     <= 1'b0;
      xlat_reset_q    <= 1'b0;
      requeue_request <= 1'b0;
      quiet_count     <= 3'd7;
    end
    else begin
      cfg_reset_q <= cfg_reset;
      if (!cfg_reset) begin
        abort_done <= 1'b0;
        abort_step <= 1'b0;
      end
      else if (abort_grant) begin
        abort_step <= 1'b1;
        abort_done <= abort_step;
      end
      // Copies that waited on the lost table go back to the miss state once
      // the reset ends, and are requested again with new tags
      xlat_reset_q <= xlat_reset;
      if (xlat_reset_q && !xlat_reset) begin
        requeue_request <= 1'b1;
      end
      else if (requeue_grant) begin
        requeue_request <= 1'b0;
      end
      if (xlat_reset || cfg_reset || requeue_request || abort_request || restart_pending) begin
        quiet_count <= 3'd7;
      end
      else if (quiet_count != 3'd0) begin
        quiet_count <= quiet_count - 3'd1;
      end
    end
  end

  // The agent forgets its invalidations at xlat_rst_n, so the block finishes
  // them all itself: every cache is cleared, HIT copies return to MISS and
  // granted beats leave before the interface takes a response again
  always_ff @(posedge core_clk) begin
    if (xlat_reset) begin
      restart_pending <= 1'b1;
    end
    else if (acknowledge_request && !xlat_reset_q && !requeue_request) begin
      restart_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Broadcast source
  // ==========================================================================

  logic       selector_grant;
  logic       broadcast_any;
  logic       payload_enable;
  broadcast_t broadcast_next;
  logic       broadcast_clk;
  logic       broadcast_valid;
  broadcast_t broadcast_payload;

  // An invalidation and a context clear never run in the caches together.
  // Each source's clear counts as running from its grant until every slice's
  // engine is idle, whatever its own sequence does meanwhile: the restart at
  // xlat_rst_n and a dropped context write leave their states while the
  // slices still walk.
  logic       invalidation_running;
  logic [2:0] invalidation_age;
  logic       update_running;
  logic [2:0] update_age;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      invalidation_running <= 1'b0;
      invalidation_age     <= 3'd0;
      update_running       <= 1'b0;
      update_age           <= 3'd0;
    end
    else begin
      if (invalidation_grant) begin
        invalidation_running <= 1'b1;
        invalidation_age     <= 3'd0;
      end
      else if (invalidation_running) begin
        if (invalidation_age != 3'd7) begin
          invalidation_age <= invalidation_age + 3'd1;
        end
        if (invalidation_age >= 3'd5 && (&slice_engine_idle)) begin
          invalidation_running <= 1'b0;
        end
      end
      if (update_grant) begin
        update_running <= 1'b1;
        update_age     <= 3'd0;
      end
      else if (update_running) begin
        if (update_age != 3'd7) begin
          update_age <= update_age + 3'd1;
        end
        if (update_age >= 3'd5 && (&slice_engine_idle)) begin
          update_running <= 1'b0;
        end
      end
    end
  end

  assign invalidation_request = (invalidation_state == INVALIDATION_SEND) & ~update_running;
  assign update_request       = (update_state == UPDATE_CLEAR) & ~invalidation_running;

  // Responses go first, so marks and completions reach the slices in the
  // order in which they changed the table. Every completion holds the other
  // sources for its cycle, live or not, which keeps the table lookup by
  // response_tag out of the grants and the staging enable. A completion that
  // is not live then leaves an empty broadcast cycle.
  assign invalidation_grant = invalidation_request & ~completion;
  assign abort_grant        = abort_request & ~completion & ~invalidation_request;
  assign requeue_grant      = requeue_request & ~completion & ~invalidation_request & ~abort_request;
  assign update_grant       = update_request & ~completion & ~invalidation_request & ~abort_request
                            & ~requeue_request;
  assign selector_grant     = selector_request & ~completion & ~invalidation_request & ~abort_request
                            & ~requeue_request & ~update_request;
  assign allocate           = selector_grant & ~table_hit;
  assign broadcast_any      = completion_live | invalidation_grant | abort_grant | requeue_grant
                            | update_grant | selector_grant;
  assign payload_enable     = completion | invalidation_request | abort_request | requeue_request
                            | update_request | pick_valid;

  always_comb begin
    broadcast_next = '0;
    if (completion) begin
      broadcast_next.kind         = BROADCAST_COMPLETE;
      broadcast_next.context_mask = CONTEXT_COUNT'(1) << table_context[response_tag];
      broadcast_next.page_only    = 1'b1;
      broadcast_next.vpn          = table_vpn[response_tag];
      broadcast_next.ppn          = response_ppn;
      broadcast_next.write_ok     = response_write_ok;
      broadcast_next.fault        = response_fault;
    end
    else if (invalidation_request) begin
      broadcast_next.kind         = BROADCAST_INVALIDATE;
      broadcast_next.context_mask = invalidation_mask;
      broadcast_next.every_entry  = restart_pending | (response_kind == KIND_INV_ALL);
      broadcast_next.page_only    = ~restart_pending & (response_kind == KIND_INV_PAGE);
      broadcast_next.vpn          = response_vpn;
    end
    else if (abort_request) begin
      broadcast_next.kind        = abort_step ? BROADCAST_ABORT : BROADCAST_INVALIDATE;
      broadcast_next.every_entry = 1'b1;
    end
    else if (requeue_request) begin
      broadcast_next.kind        = BROADCAST_REQUEUE;
      broadcast_next.every_entry = 1'b1;
    end
    else if (update_request) begin
      broadcast_next.kind         = BROADCAST_CLEAR;
      broadcast_next.context_mask = CONTEXT_COUNT'(1) << context_update_index;
    end
    else begin
      broadcast_next.kind         = BROADCAST_MARK;
      broadcast_next.context_mask = CONTEXT_COUNT'(1) << pick_context;
      broadcast_next.page_only    = 1'b1;
      broadcast_next.vpn          = pick_vpn;
    end
  end

  clock_gate u_broadcast_gate (
    .clk         (core_clk),
    .enable      (payload_enable),
    .test_enable (test_mode),
    .gated_clk   (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    broadcast_payload <= broadcast_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      broadcast_valid <= 1'b0;
    end
    else begin
      broadcast_valid <= broadcast_any;
    end
  end

  always_comb begin
    broadcast       = broadcast_payload;
    broadcast.valid = broadcast_valid;
  end

  // Last completion broadcast, for the stale-offer check
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      recent_count <= 3'd0;
    end
    else if (completion_live) begin
      recent_count <= 3'd5;
    end
    else if (recent_count != 3'd0) begin
      recent_count <= recent_count - 3'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (completion_live) begin
      recent_context <= table_context[response_tag];
      recent_vpn     <= table_vpn[response_tag];
    end
  end

  // ==========================================================================
  // Ready after reset: every cache cleared
  // ==========================================================================

  logic [2:0] clear_count;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      clearing_any <= 1'b1;
      clear_count  <= 3'd6;
      status_ready <= 1'b0;
    end
    else begin
      clearing_any <= |slice_clearing;
      if (cfg_reset || abort_request || clearing_any) begin
        clear_count <= 3'd6;
      end
      else if (clear_count != 3'd0) begin
        clear_count <= clear_count - 3'd1;
      end
      status_ready <= clear_count == 3'd0;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  logic [5:0] source_grant;
  logic [1:0] abort_delay;

  assign source_grant = {completion_live, invalidation_grant, abort_grant, requeue_grant, update_grant,
                         selector_grant};

  // Copies granted up to four cycles after cfg_rst_n takes effect may leave
  // translated, and no later ones, only if its first broadcast is granted
  // within two cycles
  always_ff @(posedge core_clk) begin
    if (!abort_request || abort_step) begin
      abort_delay <= 2'd0;
    end
    else if (abort_delay != 2'd3) begin
      abort_delay <= abort_delay + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert ((source_grant & (source_grant - 1'b1)) == '0)
        else $error("broadcast source conflict");
      assert (!(allocate && staging_valid))
        else $error("request staged over a pending one");
      assert (!(cfg_reset_q && !cfg_reset && !abort_done))
        else $error("cfg_rst_n released before its abort was sent");
      assert (!(abort_request && !abort_step && abort_delay == 2'd3))
        else $error("cfg_rst_n invalidation later than two cycles after the reset");
      assert (update_done == (update_state == UPDATE_DONE))
        else $error("context update done differs from its state");
    end
  end

endmodule
