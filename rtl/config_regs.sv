// ============================================================================
// config_regs.sv
// AXI4-Lite slave with group and context tables
// ============================================================================

module config_regs
  import lebrija_mcr_pkg::*;
(
  input  logic                               clk,
  input  logic                               test_mode,
  input  logic                               reset,

  // AXI4-Lite slave
  input  logic                               axi_awvalid,
  output logic                               axi_awready,
  input  logic [11:0]                        axi_awaddr,
  input  logic                               axi_wvalid,
  output logic                               axi_wready,
  input  logic [31:0]                        axi_wdata,
  input  logic [3:0]                         axi_wstrb,
  output logic                               axi_bvalid,
  input  logic                               axi_bready,
  output logic [1:0]                         axi_bresp,
  input  logic                               axi_arvalid,
  output logic                               axi_arready,
  input  logic [11:0]                        axi_araddr,
  output logic                               axi_rvalid,
  input  logic                               axi_rready,
  output logic [31:0]                        axi_rdata,
  output logic [1:0]                         axi_rresp,

  // Tables and control, read by core_clk logic
  output logic [GROUP_COUNT*DEST_COUNT-1:0]  group_table,
  output logic [DEST_COUNT-1:0]              dest_enable,
  output logic [CONTEXT_COUNT-1:0]           context_valid,
  output logic [CONTEXT_COUNT*PASID_W-1:0]   context_pasid,
  output logic                               control_hold,
  output logic                               counters_clear,
  output logic                               fault_clear,

  // Held context write, four-phase handshake with core_clk logic
  output logic                               context_update_request,
  output logic [CONTEXT_W-1:0]               context_update_index,
  input  logic                               context_update_done,

  // Status, counters and fault record from core_clk logic
  input  logic                               status_ready,
  input  logic                               status_invalidation_busy,
  input  logic [COUNTER_COUNT*32-1:0]        counter_values,
  input  logic [31:0]                        fault_info,
  input  logic [31:0]                        fault_address_low,
  input  logic [15:0]                        fault_address_high
);

  // ==========================================================================
  // Address decode
  // ==========================================================================

  typedef enum logic [3:0] {
    REGISTER_CONTROL,
    REGISTER_STATUS,
    REGISTER_FAULT_INFO,
    REGISTER_FAULT_ADDRESS_LOW,
    REGISTER_FAULT_ADDRESS_HIGH,
    REGISTER_DEST_ENABLE,
    REGISTER_COUNTER,
    REGISTER_GROUP,
    REGISTER_CONTEXT,
    REGISTER_UNMAPPED
  } register_kind_t;

  localparam logic [9:0] WORD_CONTROL       = ADDR_CONTROL[11:2];
  localparam logic [9:0] WORD_STATUS        = ADDR_STATUS[11:2];
  localparam logic [9:0] WORD_FAULT_INFO    = ADDR_FAULT_INFO[11:2];
  localparam logic [9:0] WORD_FAULT_ADDR_L  = ADDR_FAULT_ADDR_L[11:2];
  localparam logic [9:0] WORD_FAULT_ADDR_H  = ADDR_FAULT_ADDR_H[11:2];
  localparam logic [9:0] WORD_DEST_ENABLE   = ADDR_DEST_ENABLE[11:2];
  localparam logic [9:0] WORD_COUNTER_FIRST = ADDR_COUNTER_BASE[11:2];
  localparam logic [9:0] WORD_COUNTER_LAST  = WORD_COUNTER_FIRST + 10'(COUNTER_COUNT - 1);
  localparam logic [3:0] PAGE_GROUP         = ADDR_GROUP_BASE[11:8];
  localparam logic [5:0] BLOCK_CONTEXT      = ADDR_CONTEXT_BASE[11:6];

  function automatic register_kind_t decode(input logic [9:0] word);
    register_kind_t kind;
    kind = REGISTER_UNMAPPED;
    if (word == WORD_CONTROL) begin
      kind = REGISTER_CONTROL;
    end
    else if (word == WORD_STATUS) begin
      kind = REGISTER_STATUS;
    end
    else if (word == WORD_FAULT_INFO) begin
      kind = REGISTER_FAULT_INFO;
    end
    else if (word == WORD_FAULT_ADDR_L) begin
      kind = REGISTER_FAULT_ADDRESS_LOW;
    end
    else if (word == WORD_FAULT_ADDR_H) begin
      kind = REGISTER_FAULT_ADDRESS_HIGH;
    end
    else if (word == WORD_DEST_ENABLE) begin
      kind = REGISTER_DEST_ENABLE;
    end
    else if (word >= WORD_COUNTER_FIRST && word <= WORD_COUNTER_LAST) begin
      kind = REGISTER_COUNTER;
    end
    else if (word[9:6] == PAGE_GROUP) begin
      kind = REGISTER_GROUP;
    end
    else if (word[9:4] == BLOCK_CONTEXT) begin
      kind = REGISTER_CONTEXT;
    end
    return kind;
  endfunction

  // ==========================================================================
  // Tables and control
  // ==========================================================================

  logic [DEST_COUNT-1:0] group_entry         [GROUP_COUNT];
  logic [DEST_COUNT-1:0] destination_enable;
  logic                  context_entry_valid [CONTEXT_COUNT];
  logic [PASID_W-1:0]    context_entry_pasid [CONTEXT_COUNT];

  for (genvar group = 0; group < GROUP_COUNT; group++) begin : g_group_out
    assign group_table[group*DEST_COUNT +: DEST_COUNT] = group_entry[group];
  end

  assign dest_enable = destination_enable;

  for (genvar entry = 0; entry < CONTEXT_COUNT; entry++) begin : g_context_out
    assign context_valid[entry]                    = context_entry_valid[entry];
    assign context_pasid[entry*PASID_W +: PASID_W] = context_entry_pasid[entry];
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic                  address_held;
  logic [9:0]            write_word;
  logic                  data_held;
  logic [31:0]           write_data;
  logic [3:0]            write_strobe;
  logic                  write_response_valid;
  logic [1:0]            write_response;
  logic                  update_request;
  logic [CONTEXT_W-1:0]  update_index;

  register_kind_t        write_kind;
  logic                  write_pending;
  logic [GROUP_W-1:0]    write_group;
  logic [CONTEXT_W-1:0]  write_context;
  logic                  old_valid;
  logic [PASID_W-1:0]    old_pasid;
  logic                  new_valid;
  logic [PASID_W-1:0]    new_pasid;
  logic [DEST_COUNT-1:0] new_bitmap;
  logic                  context_write_held;
  logic                  update_start;
  logic                  update_finish;
  logic                  write_apply;
  logic                  write_allowed;

  assign axi_awready = ~reset & ~address_held & ~write_response_valid;
  assign axi_wready  = ~reset & ~data_held & ~write_response_valid;
  assign axi_bvalid  = write_response_valid & ~reset;
  assign axi_bresp   = write_response;

  assign context_update_request = update_request;
  assign context_update_index   = update_index;

  // Write decode from the held address and data
  assign write_kind    = decode(write_word);
  assign write_pending = address_held & data_held;
  assign write_group   = write_word[GROUP_W-1:0];
  assign write_context = write_word[CONTEXT_W-1:0];

  assign old_valid = context_entry_valid[write_context];
  assign old_pasid = context_entry_pasid[write_context];

  assign new_valid        = write_strobe[3] ? write_data[31] : old_valid;
  assign new_pasid[7:0]   = write_strobe[0] ? write_data[7:0] : old_pasid[7:0];
  assign new_pasid[15:8]  = write_strobe[1] ? write_data[15:8] : old_pasid[15:8];
  assign new_pasid[19:16] = write_strobe[2] ? write_data[19:16] : old_pasid[19:16];
  assign new_bitmap[7:0]  = write_strobe[0] ? write_data[7:0] : group_entry[write_group][7:0];
  assign new_bitmap[15:8] = write_strobe[1] ? write_data[15:8] : group_entry[write_group][15:8];

  // A write that changes or clears a valid context waits for the core's drain
  assign context_write_held = (write_kind == REGISTER_CONTEXT) & old_valid & (~new_valid | (new_pasid != old_pasid));

  // A new request waits for done to fall from the previous one. Done is
  // registered here before the held write applies, which keeps the core's
  // handshake off the table enables, so the write takes effect one cfg_clk
  // edge after it is seen.
  assign update_start  = write_pending & context_write_held & ~context_update_done;
  assign write_apply   = (write_pending & ~context_write_held) | update_finish;

  always_comb begin
    case (write_kind)
      REGISTER_CONTROL:     write_allowed = 1'b1;
      REGISTER_FAULT_INFO:  write_allowed = 1'b1;
      REGISTER_DEST_ENABLE: write_allowed = 1'b1;
      REGISTER_GROUP:       write_allowed = 1'b1;
      REGISTER_CONTEXT:     write_allowed = 1'b1;
      default:              write_allowed = 1'b0;
    endcase
  end

  // Handshake and response
  always_ff @(posedge clk) begin
    if (reset) begin
      address_held         <= 1'b0;
      data_held            <= 1'b0;
      write_response_valid <= 1'b0;
      write_response       <= RESP_OKAY;
      update_request       <= 1'b0;
      update_index         <= '0;
      update_finish        <= 1'b0;
    end
    else begin
      update_finish <= update_request & context_update_done & ~update_finish;

      if (axi_awvalid & axi_awready) begin
        address_held <= 1'b1;
      end

      if (axi_wvalid & axi_wready) begin
        data_held <= 1'b1;
      end

      if (update_start) begin
        update_request <= 1'b1;
        update_index   <= write_context;
      end

      if (write_apply) begin
        address_held         <= 1'b0;
        data_held            <= 1'b0;
        update_request       <= 1'b0;
        write_response_valid <= 1'b1;
        write_response       <= write_allowed ? RESP_OKAY : RESP_SLVERR;
      end
      else if (axi_bready & write_response_valid) begin
        write_response_valid <= 1'b0;
      end
    end
  end

  // Held address and data
  always_ff @(posedge clk) begin
    if (axi_awvalid & axi_awready) begin
      write_word <= axi_awaddr[11:2];
    end

    if (axi_wvalid & axi_wready) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
  end

  // Register updates
  always_ff @(posedge clk) begin
    if (reset) begin
      control_hold   <= 1'b0;
      counters_clear <= 1'b0;
      fault_clear    <= 1'b0;
    end
    else begin
      counters_clear <= write_apply & (write_kind == REGISTER_CONTROL) & write_strobe[0] & write_data[1];
      fault_clear    <= write_apply & (write_kind == REGISTER_FAULT_INFO) & write_strobe[3] & write_data[31];

      if (write_apply & (write_kind == REGISTER_CONTROL) & write_strobe[0]) begin
        control_hold <= write_data[0];
      end
    end
  end

  // The tables change only when a held write applies, so their clocks are
  // gated on that and on reset. Both enables come from cfg_clk registers.
  // The destination enables share the group table's gate.
  logic group_enable;
  logic context_enable;
  logic group_clk;
  logic context_clk;

  assign group_enable   = reset | (write_apply & ((write_kind == REGISTER_GROUP) | (write_kind == REGISTER_DEST_ENABLE)));
  assign context_enable = reset | (write_apply & (write_kind == REGISTER_CONTEXT));

  clock_gate u_group_gate (
    .clk         (clk),
    .enable      (group_enable),
    .test_enable (test_mode),
    .gated_clk   (group_clk)
  );

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_enable),
    .test_enable (test_mode),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int group = 0; group < GROUP_COUNT; group++) begin
      if (reset) begin
        group_entry[group] <= '0;
      end
      else if (write_apply & (write_kind == REGISTER_GROUP) & (write_group == GROUP_W'(group))) begin
        group_entry[group] <= new_bitmap;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    if (reset) begin
      destination_enable <= '1;
    end
    else if (write_apply & (write_kind == REGISTER_DEST_ENABLE)) begin
      if (write_strobe[0]) begin
        destination_enable[7:0] <= write_data[7:0];
      end
      if (write_strobe[1]) begin
        destination_enable[15:8] <= write_data[15:8];
      end
    end
  end

  always_ff @(posedge context_clk) begin
    for (int entry = 0; entry < CONTEXT_COUNT; entry++) begin
      if (reset) begin
        context_entry_valid[entry] <= 1'b0;
        context_entry_pasid[entry] <= '0;
      end
      else if (write_apply & (write_kind == REGISTER_CONTEXT) & (write_context == CONTEXT_W'(entry))) begin
        context_entry_valid[entry] <= new_valid;
        context_entry_pasid[entry] <= new_pasid;
      end
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic                  read_held;
  logic [9:0]            read_word;
  logic                  read_response_valid;
  logic [31:0]           read_data;
  logic [1:0]            read_response;

  register_kind_t        read_kind;
  logic [31:0]           read_value;
  logic [31:0]           counter_word [COUNTER_COUNT];

  assign axi_arready = ~reset & ~read_held & ~read_response_valid;
  assign axi_rvalid  = read_response_valid & ~reset;
  assign axi_rdata   = read_data;
  assign axi_rresp   = read_response;

  for (genvar index = 0; index < COUNTER_COUNT; index++) begin : g_counter_word
    assign counter_word[index] = counter_values[index*32 +: 32];
  end

  assign read_kind = decode(read_word);

  // Counters and the fault record come straight from core_clk registers
  // across the edge-aligned crossing, a timed path of one core period.
  always_comb begin
    case (read_kind)
      REGISTER_CONTROL:            read_value = {31'd0, control_hold};
      REGISTER_STATUS:             read_value = {29'd0, status_invalidation_busy, update_request, status_ready};
      REGISTER_FAULT_INFO:         read_value = fault_info;
      REGISTER_FAULT_ADDRESS_LOW:  read_value = fault_address_low;
      REGISTER_FAULT_ADDRESS_HIGH: read_value = {16'd0, fault_address_high};
      REGISTER_DEST_ENABLE:        read_value = {16'd0, destination_enable};
      REGISTER_COUNTER:            read_value = counter_word[read_word[2:0]];
      REGISTER_GROUP:              read_value = {16'd0, group_entry[read_word[GROUP_W-1:0]]};
      REGISTER_CONTEXT:            read_value = {context_entry_valid[read_word[CONTEXT_W-1:0]], 11'd0, context_entry_pasid[read_word[CONTEXT_W-1:0]]};
      default:                     read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_held           <= 1'b0;
      read_word           <= '0;
      read_response_valid <= 1'b0;
      read_data           <= '0;
      read_response       <= RESP_OKAY;
    end
    else begin
      if (axi_arvalid & axi_arready) begin
        read_held <= 1'b1;
        read_word <= axi_araddr[11:2];
      end

      if (read_held) begin
        read_held           <= 1'b0;
        read_response_valid <= 1'b1;
        read_data           <= read_value;
        read_response       <= (read_kind == REGISTER_UNMAPPED) ? RESP_SLVERR : RESP_OKAY;
      end
      else if (axi_rready & read_response_valid) begin
        read_response_valid <= 1'b0;
      end
    end
  end

endmodule
