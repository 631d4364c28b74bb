// ============================================================================
// header_store.sv
// Header buffer, reference counts and free list
// ============================================================================

module header_store
  import lebrija_mcr_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  ingress_clk,
  input  logic                  arbiter_clk,
  input  logic                  test_mode,
  input  logic                  reset,

  // Allocation and header write from the ingress
  output logic                  free_valid,
  output logic [HEADER_W-1:0]   free_index,
  input  logic                  allocate,
  input  logic [DEST_COUNT-1:0] allocate_copies,
  input  logic [DESC_W-1:0]     write_data,

  // Header read at the edge after the grant
  input  logic                  read_enable,
  input  logic [HEADER_W-1:0]   read_address,
  output logic [DESC_W-1:0]     read_data,

  // Release in the cycle after the read
  input  logic                  release_valid,
  input  logic [HEADER_W-1:0]   release_header,
  output logic                  release_last
);

  // ==========================================================================
  // Header buffer
  // ==========================================================================

  header_ram u_header_ram (
    .write_clk     (ingress_clk),
    .write_enable  (allocate),
    .write_address (free_index),
    .write_data    (write_data),
    .read_clk      (arbiter_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Reference counts and free list, behind one leaf gate
  // ==========================================================================

  logic                    count_clk;
  logic                    count_enable;
  logic [COUNT_W-1:0]      reference_count [HEADER_COUNT];
  logic [HEADER_COUNT-1:0] free_bits;
  logic [HEADER_COUNT-1:0] release_decode;
  logic [HEADER_COUNT-1:0] load_decode;
  logic [HEADER_COUNT-1:0] reference_one;
  logic [HEADER_COUNT-1:0] first_free;
  logic [HEADER_W-1:0]     first_free_index;
  logic                    reserve_load;
  logic                    load_valid;
  logic [HEADER_W-1:0]     load_index;
  logic [DEST_COUNT-1:0]   load_copies;
  logic [COUNT_W-1:0]      load_count;

  assign count_enable = allocate | load_valid | release_valid | ~free_valid | reset;

  clock_gate u_count_gate (
    .clk         (core_clk),
    .enable      (count_enable),
    .test_enable (test_mode),
    .gated_clk   (count_clk)
  );

  for (genvar index = 0; index < HEADER_COUNT; index++) begin : g_decode
    assign release_decode[index]  = release_valid & (release_header == HEADER_W'(index));
    assign load_decode[index] = load_valid & (load_index == HEADER_W'(index));
    assign reference_one[index]   = reference_count[index] == COUNT_W'(1);
  end

  // The count of the released header decides copy_last
  assign release_last = reference_one[release_header];

  // Lowest free header, held ready in a register so that allocation never
  // waits on the search. The search takes the lowest group of eight with a
  // free header, then the lowest header in it.
  localparam int GROUP_SIZE   = 8;
  localparam int GROUP_TOTAL  = HEADER_COUNT / GROUP_SIZE;
  localparam int GROUP_BITS   = $clog2(GROUP_TOTAL);

  logic [GROUP_TOTAL-1:0] group_free;
  logic [GROUP_TOTAL-1:0] first_group;
  logic [GROUP_SIZE-1:0]  group_bits;
  logic [GROUP_SIZE-1:0]  first_bit;
  logic [GROUP_BITS-1:0]  group_index;
  logic [2:0]             bit_index;

  always_comb begin
    for (int group = 0; group < GROUP_TOTAL; group++) begin
      group_free[group] = |free_bits[group*GROUP_SIZE +: GROUP_SIZE];
    end
    for (int group = 0; group < GROUP_TOTAL; group++) begin
      first_group[group] = group_free[group]
                         & ~(|(group_free & ((GROUP_TOTAL'(1) << group) - GROUP_TOTAL'(1))));
    end
    group_bits  = '0;
    group_index = '0;
    for (int group = 0; group < GROUP_TOTAL; group++) begin
      if (first_group[group]) begin
        group_bits  = group_bits | free_bits[group*GROUP_SIZE +: GROUP_SIZE];
        group_index = group_index | GROUP_BITS'(group);
      end
    end
    for (int index = 0; index < GROUP_SIZE; index++) begin
      first_bit[index] = group_bits[index]
                       & ~(|(group_bits & ((GROUP_SIZE'(1) << index) - GROUP_SIZE'(1))));
    end
    bit_index = '0;
    for (int index = 0; index < GROUP_SIZE; index++) begin
      if (first_bit[index]) begin
        bit_index = bit_index | 3'(index);
      end
    end
    for (int group = 0; group < GROUP_TOTAL; group++) begin
      for (int index = 0; index < GROUP_SIZE; index++) begin
        first_free[group*GROUP_SIZE + index] = first_group[group] & first_bit[index];
      end
    end
  end

  assign first_free_index = {group_index, bit_index};

  assign reserve_load = ~free_valid | allocate;

  always_ff @(posedge count_clk) begin
    if (reset) begin
      free_bits  <= '1;
      free_valid <= 1'b0;
    end
    else begin
      if (reserve_load) begin
        free_valid <= |free_bits;
        free_index <= first_free_index;
      end
      for (int index = 0; index < HEADER_COUNT; index++) begin
        if (reserve_load && first_free[index]) begin
          free_bits[index] <= 1'b0;
        end
        if (release_decode[index] && reference_one[index]) begin
          free_bits[index] <= 1'b1;
        end
      end
    end
  end

  // The count is written one edge after allocation, from registers, so the
  // copy count and the fan-out decision stay off the 128 count enables, and
  // the copies are counted here from the registered bitmap. The earliest
  // release, of an unmapped beat, decrements one edge after that.
  always_ff @(posedge count_clk) begin
    if (reset) begin
      load_valid <= 1'b0;
    end
    else begin
      load_valid <= allocate;
    end
  end

  always_ff @(posedge count_clk) begin
    if (allocate) begin
      load_index  <= free_index;
      load_copies <= allocate_copies;
    end
  end

  always_comb begin
    load_count = '0;
    for (int index = 0; index < DEST_COUNT; index++) begin
      load_count = load_count + COUNT_W'(load_copies[index]);
    end
  end

  // Each count has its own decrementer, so consecutive grants of one header
  // never see a stale value
  always_ff @(posedge count_clk) begin
    for (int index = 0; index < HEADER_COUNT; index++) begin
      if (load_decode[index]) begin
        reference_count[index] <= load_count;
      end
      else if (release_decode[index]) begin
        reference_count[index] <= reference_count[index] - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!reset) begin
      assert (!(allocate && !free_valid))
        else $error("header allocated from an empty free list");
      assert (!(release_valid && reference_count[release_header] == '0))
        else $error("reference count underflow");
      assert (!(release_valid && load_valid && release_header == load_index))
        else $error("release of a header before its count was written");
    end
  end

endmodule
