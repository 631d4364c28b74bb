// ============================================================================
// ingress.sv
// Input register, group and context lookup, copy fan-out
// ============================================================================

module ingress
  import lebrija_mcr_pkg::*;
  import copy_pkg::*;
#(
  parameter int QUEUE_DEPTH = 12,
  parameter int ERROR_DEPTH = 4
) (
  input  logic                              core_clk,
  input  logic                              ingress_clk,
  input  logic                              test_mode,
  input  logic                              reset,
  input  logic                              cfg_reset,
  input  logic                              port_reset,

  // Ingress link
  input  logic                              ing_valid,
  output logic                              ing_ready,
  input  logic [DESC_W-1:0]                 ing_desc,

  // Tables
  input  logic [GROUP_COUNT*DEST_COUNT-1:0] group_table,
  input  logic [DEST_COUNT-1:0]             dest_enable,
  input  logic [CONTEXT_COUNT-1:0]          context_valid,
  input  logic [CONTEXT_COUNT*PASID_W-1:0]  context_pasid,

  // Holds
  input  logic                              accept_hold,
  input  logic                              context_hold,

  // Copies that left each slice's lookup stage 1
  input  logic [DEST_COUNT-1:0]             stage1_release,

  // Error path credit returned by the arbiter
  input  logic                              error_credit_return,

  // Header store
  input  logic                              free_valid,
  input  logic [HEADER_W-1:0]               free_index,
  output logic                              allocate,
  output logic [DEST_COUNT-1:0]             allocate_copies,
  output logic [DESC_W-1:0]                 header_data,

  // Copies to the slices
  output logic [DEST_COUNT-1:0]             push_valid,
  output copy_t                             push_copy,

  // Unmapped descriptors to the error path
  output logic                              error_push_valid,
  output logic [HEADER_W-1:0]               error_push_header,
  output logic [DEST_W-1:0]                 error_push_dest,

  // Status
  output logic                              wake,
  output logic                              empty,
  output logic                              clock_enable,
  output logic                              event_descriptor
);

  localparam int ERROR_W = $clog2(ERROR_DEPTH + 1);

  // ==========================================================================
  // Input register and skid (ungated branch, leaf gates)
  // ==========================================================================

  logic              ready_q;
  logic              accept;
  logic              main_valid;
  logic [DESC_W-1:0] main_desc;
  logic              skid_valid;
  logic [DESC_W-1:0] skid_desc;
  logic              main_free;
  logic              main_load;
  logic              skid_load;
  logic              skid_valid_next;
  logic              stage1_load;
  logic              main_clk;
  logic              skid_clk;
  logic              stage1_valid;
  logic              go;
  logic              go_mapped;

  // The core reset drops ready at once, through a copy of its synchronizer's
  // last stage. cfg_reset stays off the port so that ing_ready is launched by
  // core_clk registers alone. It lowers ready_q through accept_hold, so the
  // port falls one edge after cfg_reset rather than with it, and a descriptor
  // taken at that edge is treated like the others still in the input registers.
  assign ing_ready   = ready_q & ~port_reset;
  assign accept      = ing_valid & ing_ready;
  assign stage1_load = main_valid & (~stage1_valid | go);
  assign main_free   = ~main_valid | stage1_load;
  assign main_load   = main_free & (skid_valid | accept);
  assign skid_load   = ~main_free & accept;

  always_comb begin
    skid_valid_next = skid_valid;
    if (main_free) begin
      skid_valid_next = 1'b0;
    end
    if (skid_load) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reset) begin
      ready_q    <= 1'b0;
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else begin
      ready_q    <= ~skid_valid_next & ~accept_hold & ~context_hold;
      main_valid <= main_load | (main_valid & ~stage1_load);
      skid_valid <= skid_valid_next;
    end
  end

  // ing_valid arrives too late for a gate enable, so both gates open on
  // registers alone. While ing_ready is high the skid register is empty, so
  // it may take the link's data whenever the input register is full. The
  // input register loads whenever it is free and a descriptor can come, and
  // main_valid alone says whether one came.
  logic main_enable;
  logic skid_enable;

  assign main_enable = main_free & (ready_q | skid_valid);
  assign skid_enable = ready_q & main_valid;

  clock_gate u_main_gate (
    .clk         (core_clk),
    .enable      (main_enable),
    .test_enable (test_mode),
    .gated_clk   (main_clk)
  );

  clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (skid_enable),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  // The group number is split in two halves, each decoded on the way in, so
  // the table select in the next cycle starts from one-hot registers
  localparam int GROUP_HALF_W = GROUP_W / 2;
  localparam int GROUP_HALF   = 1 << GROUP_HALF_W;

  logic [DESC_W-1:0]     load_desc;
  logic [GROUP_W-1:0]    load_group;
  logic [GROUP_HALF-1:0] main_group_high;
  logic [GROUP_HALF-1:0] main_group_low;

  assign load_desc  = skid_valid ? skid_desc : ing_desc;
  assign load_group = load_desc[GROUP_MSB:GROUP_LSB];

  always_ff @(posedge main_clk) begin
    main_desc       <= load_desc;
    main_group_high <= GROUP_HALF'(1) << load_group[GROUP_W-1:GROUP_HALF_W];
    main_group_low  <= GROUP_HALF'(1) << load_group[GROUP_HALF_W-1:0];
  end

  always_ff @(posedge skid_clk) begin
    skid_desc <= ing_desc;
  end

  // ==========================================================================
  // Group bitmap and context
  // ==========================================================================

  logic [DEST_W-1:0]        source_port;
  logic [PASID_W-1:0]       pasid;
  logic [DEST_COUNT-1:0]    group_bitmap;
  logic [DEST_COUNT-1:0]    bitmap;
  logic [CONTEXT_COUNT-1:0] context_match;
  logic [CONTEXT_COUNT-1:0] lower_match;
  logic [CONTEXT_W-1:0]     context_index;
  logic                     unmapped;

  assign source_port = main_desc[SRC_PORT_MSB:SRC_PORT_LSB];
  assign pasid       = main_desc[PASID_MSB:PASID_LSB];

  always_comb begin
    group_bitmap = '0;
    for (int index = 0; index < GROUP_COUNT; index++) begin
      if (main_group_high[index >> GROUP_HALF_W] && main_group_low[index % GROUP_HALF]) begin
        group_bitmap = group_bitmap | group_table[index*DEST_COUNT +: DEST_COUNT];
      end
    end
  end

  always_comb begin
    bitmap = group_bitmap & dest_enable;
    bitmap[source_port] = 1'b0;
  end

  for (genvar index = 0; index < CONTEXT_COUNT; index++) begin : g_context
    assign context_match[index] = context_valid[index]
                                & (context_pasid[index*PASID_W +: PASID_W] == pasid);
  end

  // Lowest valid context with the descriptor's PASID
  always_comb begin
    for (int index = 0; index < CONTEXT_COUNT; index++) begin
      lower_match[index] = |(context_match & ((CONTEXT_COUNT'(1) << index) - CONTEXT_COUNT'(1)));
    end
    context_index = '0;
    for (int index = 0; index < CONTEXT_COUNT; index++) begin
      if (context_match[index] && !lower_match[index]) begin
        context_index = context_index | CONTEXT_W'(index);
      end
    end
  end

  assign unmapped = ~(|context_match) | ~(|bitmap);

  // ==========================================================================
  // Stage 1 registers (ingress branch)
  // ==========================================================================

  logic [DESC_W-1:0]     stage1_desc;
  logic [DEST_COUNT-1:0] stage1_bitmap;
  logic [DEST_COUNT-1:0] stage1_push_bitmap;
  logic [CONTEXT_W-1:0]  stage1_context;
  logic                  stage1_unmapped;
  logic                  stage1_abort;

  always_ff @(posedge ingress_clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage1_abort <= 1'b0;
    end
    else begin
      stage1_valid <= stage1_load | (stage1_valid & ~go);
      // Copies of a descriptor mapped around a configuration reset leave
      // aborted, since the tables they were mapped with are gone
      if (stage1_load) begin
        stage1_abort <= cfg_reset;
      end
      else if (cfg_reset) begin
        stage1_abort <= 1'b1;
      end
    end
  end

  logic stage1_clk;

  // The fan-out decision reaches these through the gate alone
  clock_gate u_stage1_gate (
    .clk         (ingress_clk),
    .enable      (stage1_load),
    .test_enable (test_mode),
    .gated_clk   (stage1_clk)
  );

  // The bitmap is kept twice: one copy stays beside the slot counters for
  // the fan-out decision, the other only gates the pushes to the slices
  always_ff @(posedge stage1_clk) begin
    stage1_desc        <= main_desc;
    stage1_bitmap      <= bitmap;
    stage1_push_bitmap <= bitmap;
    stage1_context     <= context_index;
    stage1_unmapped    <= unmapped;
  end

  // ==========================================================================
  // Stage 1 slots and error credits (ungated branch, leaf gate)
  // ==========================================================================

  // Each slice's two stage 1 slots are counted here from the slice's issue
  // strobe, so the fan-out decision uses local registers alone and only the
  // push crosses the die. A copy leaves stage 1 only with a queue entry
  // reserved, so the slots also bound what a slice holds and the
  // destinations need no credits of their own.

  logic                 credit_clk;
  logic [1:0]           slot [DEST_COUNT];
  logic [DEST_COUNT-1:0] slot_ok;
  logic [ERROR_W-1:0]   error_credit;
  logic                 error_credit_ok;
  logic [DEST_COUNT-1:0] take;
  logic                 error_take;

  assign take       = {DEST_COUNT{go_mapped}} & stage1_bitmap;
  assign error_take = go & stage1_unmapped;

  // The fan-out decision comes late, so each count is formed with and
  // without a take and the decision only selects. A slot count is also
  // formed for each value of the slice's issue strobe, which crosses the
  // die and selects last.
  logic [1:0]            slot_held [DEST_COUNT];
  logic [1:0]            slot_returned [DEST_COUNT];
  logic [1:0]            slot_next [DEST_COUNT];
  logic                  slot_ok_next [DEST_COUNT];
  logic [ERROR_W-1:0]    error_keep;
  logic [ERROR_W-1:0]    error_less;

  always_comb begin
    for (int index = 0; index < DEST_COUNT; index++) begin
      slot_held[index]     = take[index] ? slot[index] - 2'd1 : slot[index];
      slot_returned[index] = take[index] ? slot[index] : slot[index] + 2'd1;
      slot_next[index]     = stage1_release[index] ? slot_returned[index] : slot_held[index];
      slot_ok_next[index]  = stage1_release[index] ? ~take[index] | (slot[index] != 2'd0)
                                                   : (take[index] ? slot[index] > 2'd1 : slot[index] != 2'd0);
    end
    error_keep = error_credit + ERROR_W'(error_credit_return);
    error_less = error_keep - ERROR_W'(1);
  end

  clock_gate u_credit_gate (
    .clk         (core_clk),
    .enable      (go | error_credit_return | (|stage1_release) | reset),
    .test_enable (test_mode),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    if (reset) begin
      for (int index = 0; index < DEST_COUNT; index++) begin
        slot[index] <= 2'd2;
      end
      slot_ok         <= '1;
      error_credit    <= ERROR_W'(ERROR_DEPTH);
      error_credit_ok <= 1'b1;
    end
    else begin
      for (int index = 0; index < DEST_COUNT; index++) begin
        slot[index]      <= slot_next[index];
        slot_ok[index]   <= slot_ok_next[index];
      end
      error_credit    <= error_take ? error_less : error_keep;
      error_credit_ok <= error_take ? error_less != '0 : error_keep != '0;
    end
  end

  // ==========================================================================
  // Stage 2: header write and copy fan-out, all or nothing
  // ==========================================================================

  logic destinations_ready;

  assign destinations_ready = &(~stage1_bitmap | slot_ok);
  assign go = stage1_valid & free_valid
            & (stage1_unmapped ? error_credit_ok : destinations_ready);

  // The same decision for mapped descriptors alone, which gates the copies
  assign go_mapped = stage1_valid & free_valid & ~stage1_unmapped & destinations_ready;

  // One bit for each copy of the header, counted in the header store. An
  // unmapped descriptor has its one beat.
  assign allocate_copies = stage1_unmapped ? DEST_COUNT'(1) : stage1_bitmap;

  assign allocate    = go;
  assign header_data = stage1_desc;
  assign push_valid  = {DEST_COUNT{go_mapped}} & stage1_push_bitmap;

  always_comb begin
    push_copy               = '0;
    push_copy.valid         = 1'b1;
    push_copy.state         = stage1_abort ? STATE_ABORTED : STATE_LOOKUP;
    push_copy.header        = free_index;
    push_copy.context_index = stage1_context;
    push_copy.vpn           = stage1_desc[PAGE_MSB:PAGE_LSB];
  end

  assign error_push_valid  = error_take;
  assign error_push_header = free_index;
  assign error_push_dest   = stage1_desc[SRC_PORT_MSB:SRC_PORT_LSB];

  // ==========================================================================
  // Status and clock enable
  // ==========================================================================

  assign wake = main_valid | skid_valid | stage1_valid;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      empty            <= 1'b1;
      clock_enable     <= 1'b1;
      event_descriptor <= 1'b0;
    end
    else begin
      empty            <= ~main_valid & ~skid_valid & ~stage1_valid;
      clock_enable     <= accept | main_valid | skid_valid | stage1_valid;
      event_descriptor <= accept;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert (!(accept && skid_valid))
        else $error("descriptor accepted with a full skid register");
      assert (port_reset == reset)
        else $error("port gating reset differs from its synchronizer");
    end
  end

endmodule
