// ============================================================================
// clock_gates_tb.sv
// Root and queue entry clock gates closed while idle
// ============================================================================

`timescale 1ns/1ps

module clock_gates_tb;

  import lebrija_mcr_pkg::*;

  localparam int QUEUE_DEPTH  = 4;
  localparam int ENTRY_COUNT  = QUEUE_DEPTH + 1;
  localparam int ROOT_COUNT   = DEST_COUNT + 3;
  localparam int LEAF_COUNT   = DEST_COUNT * ENTRY_COUNT * 3;

  // Core cycles from the start of an idle window until every gate must be
  // closed (specification, section 7.3)
  localparam int CLOSE_CYCLES = 8;

  logic                core_clk;
  logic                div_sync;
  logic                core_rst_n;
  logic                cfg_rst_n;
  logic                xlat_rst_n;
  logic                ing_valid;
  logic                ing_ready;
  logic [DESC_W-1:0]   ing_desc;
  logic                copy_valid;
  logic                copy_ready;
  logic [DESC_W-1:0]   copy_desc;
  logic [DEST_W-1:0]   copy_dest;
  logic                copy_last;
  logic [1:0]          copy_error;
  logic                xlat_req_valid;
  logic                xlat_req_ready;
  logic [TAG_W-1:0]    xlat_req_tag;
  logic [PASID_W-1:0]  xlat_req_pasid;
  logic [VPN_W-1:0]    xlat_req_vpn;
  logic                xlat_rsp_valid;
  logic                xlat_rsp_ready;
  logic [1:0]          xlat_rsp_kind;
  logic [TAG_W-1:0]    xlat_rsp_tag;
  logic [PASID_W-1:0]  xlat_rsp_pasid;
  logic [VPN_W-1:0]    xlat_rsp_vpn;
  logic [PPN_W-1:0]    xlat_rsp_ppn;
  logic                xlat_rsp_write_ok;
  logic                xlat_rsp_fault;
  logic                xlat_done_valid;
  logic                xlat_done_ready;
  logic [TAG_W-1:0]    xlat_done_tag;
  logic                axi_awvalid;
  logic                axi_awready;
  logic [11:0]         axi_awaddr;
  logic                axi_wvalid;
  logic                axi_wready;
  logic [31:0]         axi_wdata;
  logic [3:0]          axi_wstrb;
  logic                axi_bvalid;
  logic                axi_bready;
  logic [1:0]          axi_bresp;
  logic                axi_arvalid;
  logic                axi_arready;
  logic [11:0]         axi_araddr;
  logic                axi_rvalid;
  logic                axi_rready;
  logic [31:0]         axi_rdata;
  logic [1:0]          axi_rresp;
  logic                scan_clk;
  logic                scan_en;
  logic                test_mode;
  logic [15:0]         scan_in;
  logic [15:0]         scan_out;

  lebrija_mcr #(.QUEUE_DEPTH(QUEUE_DEPTH)) dut (.*);

  lebrija_mcr_bench #(.FIXED_TEST("idle"), .STANDALONE(1'b0), .QUEUE_DEPTH(QUEUE_DEPTH)) bench (.*);

  // ==========================================================================
  // Gate cell pins
  // ==========================================================================

  logic [ROOT_COUNT-1:0] root_enable;
  logic [ROOT_COUNT-1:0] root_test;
  logic [LEAF_COUNT-1:0] leaf_enable;
  logic [LEAF_COUNT-1:0] leaf_test;

  for (genvar slice = 0; slice < DEST_COUNT; slice++) begin : g_root
    assign root_enable[slice] = dut.u_clock_reset.g_slice[slice].u_slice_gate.u_cell.ENA;
    assign root_test[slice]   = dut.u_clock_reset.g_slice[slice].u_slice_gate.u_cell.SE;
  end

  assign root_enable[DEST_COUNT]     = dut.u_clock_reset.u_ingress_gate.u_cell.ENA;
  assign root_test[DEST_COUNT]       = dut.u_clock_reset.u_ingress_gate.u_cell.SE;
  assign root_enable[DEST_COUNT + 1] = dut.u_clock_reset.u_arbiter_gate.u_cell.ENA;
  assign root_test[DEST_COUNT + 1]   = dut.u_clock_reset.u_arbiter_gate.u_cell.SE;
  assign root_enable[DEST_COUNT + 2] = dut.u_clock_reset.u_egress_gate.u_cell.ENA;
  assign root_test[DEST_COUNT + 2]   = dut.u_clock_reset.u_egress_gate.u_cell.SE;

  for (genvar slice = 0; slice < DEST_COUNT; slice++) begin : g_leaf_slice
    for (genvar entry = 0; entry < ENTRY_COUNT; entry++) begin : g_leaf_entry
      localparam int BASE = 3 * (slice * ENTRY_COUNT + entry);
      assign leaf_enable[BASE]     = dut.g_slice[slice].u_slice.g_entry[entry].u_identity_gate.u_cell.ENA;
      assign leaf_test[BASE]       = dut.g_slice[slice].u_slice.g_entry[entry].u_identity_gate.u_cell.SE;
      assign leaf_enable[BASE + 1] = dut.g_slice[slice].u_slice.g_entry[entry].u_page_gate.u_cell.ENA;
      assign leaf_test[BASE + 1]   = dut.g_slice[slice].u_slice.g_entry[entry].u_page_gate.u_cell.SE;
      assign leaf_enable[BASE + 2] = dut.g_slice[slice].u_slice.g_entry[entry].u_state_gate.u_cell.ENA;
      assign leaf_test[BASE + 2]   = dut.g_slice[slice].u_slice.g_entry[entry].u_state_gate.u_cell.SE;
    end
  end

  function automatic string root_name(int index);
    if (index < DEST_COUNT) return $sformatf("u_clock_reset.g_slice[%0d].u_slice_gate", index);
    if (index == DEST_COUNT) return "u_clock_reset.u_ingress_gate";
    if (index == DEST_COUNT + 1) return "u_clock_reset.u_arbiter_gate";
    return "u_clock_reset.u_egress_gate";
  endfunction

  function automatic string leaf_name(int index);
    string gate [3] = '{"u_identity_gate", "u_page_gate", "u_state_gate"};
    int    entry = index / 3;
    return $sformatf("g_slice[%0d].u_slice.g_entry[%0d].%s", entry / ENTRY_COUNT, entry % ENTRY_COUNT, gate[index % 3]);
  endfunction

  // ==========================================================================
  // Checks, half a cycle ahead of each rising edge
  // ==========================================================================

  int                    failures;
  int                    window_cycle;
  int                    windows;
  int                    close_worst;
  logic [ROOT_COUNT-1:0] root_opened;
  logic [LEAF_COUNT-1:0] leaf_opened;

  initial begin
    failures     = 0;
    window_cycle = -1;
    windows      = 0;
    close_worst  = 0;
    root_opened  = '0;
    leaf_opened  = '0;
  end

  task automatic gate_fail(string name, bit enable, bit test);
    failures++;
    if (failures <= 8)
      $display("BENCH FAIL %s open %0d core cycles into idle window %0d (ENA %b, SE %b)", name, window_cycle,
               windows, enable, test);
  endtask

  always @(negedge core_clk) begin
    if (bench.checking && !bench.idle_expected) begin
      root_opened = root_opened | (root_enable & ~root_test);
      leaf_opened = leaf_opened | (leaf_enable & ~leaf_test);
    end
    if (bench.idle_expected) begin
      if (window_cycle < 0) begin
        window_cycle = 0;
        windows++;
      end else begin
        window_cycle++;
      end
      if (root_enable !== '0 || root_test !== '0 || leaf_enable !== '0 || leaf_test !== '0) begin
        if (window_cycle > close_worst) close_worst = window_cycle;
        if (window_cycle >= CLOSE_CYCLES) begin
          for (int index = 0; index < ROOT_COUNT; index++)
            if (root_enable[index] !== 1'b0 || root_test[index] !== 1'b0)
              gate_fail(root_name(index), root_enable[index], root_test[index]);
          for (int index = 0; index < LEAF_COUNT; index++)
            if (leaf_enable[index] !== 1'b0 || leaf_test[index] !== 1'b0)
              gate_fail(leaf_name(index), leaf_enable[index], leaf_test[index]);
        end
      end
    end else begin
      window_cycle = -1;
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    bit bad = 0;
    wait (bench.done);
    $display("FIGURE idle_windows %0d", windows);
    $display("FIGURE gate_close_cycles %0d", close_worst);
    if (bench.failed || failures > 0) bad = 1;
    if (windows == 0) begin
      $display("BENCH FAIL no idle window was checked");
      bad = 1;
    end
    for (int index = 0; index < ROOT_COUNT; index++) begin
      if (!root_opened[index]) begin
        $display("BENCH FAIL %s never opened under traffic", root_name(index));
        bad = 1;
      end
    end
    for (int index = 0; index < LEAF_COUNT; index++) begin
      if (!leaf_opened[index]) begin
        $display("BENCH FAIL %s never opened under traffic", leaf_name(index));
        bad = 1;
      end
    end
    if (!bad) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #2000000.0;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
