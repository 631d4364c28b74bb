// ============================================================================
// copy_pkg.sv
// Copy records, states and the broadcast bus
// ============================================================================

package copy_pkg;

  import lebrija_mcr_pkg::*;

  // ==========================================================================
  // Copy states
  // ==========================================================================

  // Bit 2 marks a copy that has its result and may be granted. Bits 1:0 of a
  // finished copy are its copy_error code.
  localparam logic [2:0] STATE_MISS      = 3'b000;
  localparam logic [2:0] STATE_REQUESTED = 3'b001;
  localparam logic [2:0] STATE_LOOKUP    = 3'b010;
  localparam logic [2:0] STATE_HIT       = 3'b100;
  localparam logic [2:0] STATE_FAULT     = 3'b101;
  localparam logic [2:0] STATE_UNMAPPED  = 3'b110;
  localparam logic [2:0] STATE_ABORTED   = 3'b111;

  typedef struct packed {
    logic                 valid;
    logic [2:0]           state;
    logic [HEADER_W-1:0]  header;
    logic [CONTEXT_W-1:0] context_index;
    logic [VPN_W-1:0]     vpn;
    logic [PPN_W-1:0]     ppn;
  } copy_t;

  // ==========================================================================
  // Broadcast bus
  // ==========================================================================

  localparam logic [2:0] BROADCAST_COMPLETE   = 3'd1;
  localparam logic [2:0] BROADCAST_INVALIDATE = 3'd2;
  localparam logic [2:0] BROADCAST_MARK       = 3'd3;
  localparam logic [2:0] BROADCAST_REQUEUE    = 3'd4;
  localparam logic [2:0] BROADCAST_ABORT      = 3'd5;
  localparam logic [2:0] BROADCAST_CLEAR      = 3'd6;

  typedef struct packed {
    logic                     valid;
    logic [2:0]               kind;
    logic [CONTEXT_COUNT-1:0] context_mask;
    logic                     every_entry;
    logic                     page_only;
    logic [VPN_W-1:0]         vpn;
    logic [PPN_W-1:0]         ppn;
    logic                     write_ok;
    logic                     fault;
  } broadcast_t;

  // ==========================================================================
  // Broadcast compare
  // ==========================================================================

  function automatic logic broadcast_selects(copy_t entry, broadcast_t broadcast);
    logic context_match;
    logic page_match;
    context_match = broadcast.context_mask[entry.context_index];
    page_match = entry.vpn == broadcast.vpn;
    return broadcast.every_entry | (context_match & (page_match | ~broadcast.page_only));
  endfunction

  // True when the broadcast changes the copy
  function automatic logic broadcast_changes(copy_t entry, broadcast_t broadcast);
    logic applies;
    applies = 1'b0;
    case (broadcast.kind)
      BROADCAST_COMPLETE:   applies = ~entry.state[2];
      BROADCAST_INVALIDATE: applies = (entry.state == STATE_HIT) | (entry.state == STATE_LOOKUP);
      BROADCAST_MARK:       applies = entry.state == STATE_MISS;
      BROADCAST_REQUEUE:    applies = entry.state == STATE_REQUESTED;
      BROADCAST_ABORT:      applies = ~entry.state[2];
      default:              applies = 1'b0;
    endcase
    return broadcast.valid & entry.valid & applies & broadcast_selects(entry, broadcast);
  endfunction

  function automatic logic [2:0] broadcast_state(copy_t entry, broadcast_t broadcast);
    logic [2:0] state;
    state = entry.state;
    if (broadcast_changes(entry, broadcast)) begin
      case (broadcast.kind)
        BROADCAST_COMPLETE:   state = (broadcast.fault | ~broadcast.write_ok) ? STATE_FAULT : STATE_HIT;
        BROADCAST_INVALIDATE: state = STATE_MISS;
        BROADCAST_MARK:       state = STATE_REQUESTED;
        BROADCAST_REQUEUE:    state = STATE_MISS;
        BROADCAST_ABORT:      state = STATE_ABORTED;
        default:              state = entry.state;
      endcase
    end
    return state;
  endfunction

  function automatic copy_t broadcast_apply(copy_t entry, broadcast_t broadcast);
    copy_t result;
    result       = entry;
    result.state = broadcast_state(entry, broadcast);
    if (broadcast_changes(entry, broadcast) && broadcast.kind == BROADCAST_COMPLETE) begin
      result.ppn = broadcast.ppn;
    end
    return result;
  endfunction

endpackage
