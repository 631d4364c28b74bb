// ============================================================================
// xcheck_tb.sv
// Known control outputs after the resets, four-state
// ============================================================================

`timescale 1ns/1ps

module xcheck_tb;

  import lebrija_mcr_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real PERIOD_NS         = 0.6667;
  localparam int  SYNC_EDGE         = 4;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  CFG_RESET_CYCLES  = 32;
  localparam int  XLAT_RESET_CYCLES = 64;
  localparam int  RELEASE_EDGE      = SYNC_EDGE + XLAT_RESET_CYCLES + 1;
  localparam int  READY_LIMIT       = 300;
  localparam int  WAIT_LIMIT        = 2000;

  // Checking starts at the first core edge after the last reset ends. The
  // resets clear the outputs' registers while they are asserted, so no
  // synchronizer delay is allowed for.
  localparam int  CHECK_DELAY       = 0;
  localparam int  CHECK_EDGE        = RELEASE_EDGE + CHECK_DELAY;

  localparam bit [19:0] PASID         = 20'h1_2345;
  localparam bit [19:0] UNKNOWN_PASID = 20'h0_ABCD;
  localparam bit [15:0] BITMAP        = 16'h0006;
  localparam bit [29:0] PPN           = 30'h0ABC_DEF0;

  // ==========================================================================
  // Ports
  // ==========================================================================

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

  lebrija_mcr dut (.*);

  // ==========================================================================
  // Run state
  // ==========================================================================

  typedef struct packed {
    logic [1:0]         kind;
    logic [TAG_W-1:0]   tag;
    logic [PASID_W-1:0] pasid;
    logic [VPN_W-1:0]   vpn;
  } response_t;

  int                edge_count;
  int                failures;
  int                unknown_edges;
  int                first_unknown_edge;
  int                last_unknown_edge;
  bit                checking;
  logic [DESC_W-1:0] ingress_queue[$];
  response_t         response_queue[$];
  int                accepted;
  int                beats;
  int                last_beats;
  int                error_beats;
  int                unmapped_beats;
  int                requests;
  int                responses;
  int                acknowledgements;
  logic [TAG_W-1:0]  acknowledged_tag;

  // Outputs sampled half a cycle before each edge
  logic              s_ing_ready;
  logic              s_copy_valid;
  logic              s_copy_last;
  logic [1:0]        s_copy_error;
  logic              s_req_valid;
  logic [TAG_W-1:0]  s_req_tag;
  logic [PASID_W-1:0] s_req_pasid;
  logic [VPN_W-1:0]  s_req_vpn;
  logic              s_rsp_ready;
  logic              s_done_valid;
  logic [TAG_W-1:0]  s_done_tag;
  logic              s_awready;
  logic              s_wready;
  logic              s_bvalid;
  logic [1:0]        s_bresp;
  logic              s_arready;
  logic              s_rvalid;
  logic [31:0]       s_rdata;
  logic [1:0]        s_rresp;

  // ==========================================================================
  // Clock and divided edges
  // ==========================================================================

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // div_sync is high at SYNC_EDGE, so both divided clocks rise at the next
  // core edge and every second or fourth edge from there
  function automatic bit is_cfg_edge(int e);
    return e > SYNC_EDGE && ((e - SYNC_EDGE - 1) % 2) == 0;
  endfunction

  function automatic bit is_xlat_edge(int e);
    return e > SYNC_EDGE && ((e - SYNC_EDGE - 1) % 4) == 0;
  endfunction

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================

  function automatic string unknown_outputs();
    string names = "";
    if ($isunknown(ing_ready))       names = {names, " ing_ready"};
    if ($isunknown(copy_valid))      names = {names, " copy_valid"};
    if ($isunknown(copy_last))       names = {names, " copy_last"};
    if ($isunknown(copy_error))      names = {names, " copy_error"};
    if ($isunknown(xlat_req_valid))  names = {names, " xlat_req_valid"};
    if ($isunknown(xlat_rsp_ready))  names = {names, " xlat_rsp_ready"};
    if ($isunknown(xlat_done_valid)) names = {names, " xlat_done_valid"};
    if ($isunknown(axi_awready))     names = {names, " axi_awready"};
    if ($isunknown(axi_wready))      names = {names, " axi_wready"};
    if ($isunknown(axi_arready))     names = {names, " axi_arready"};
    if ($isunknown(axi_bvalid))      names = {names, " axi_bvalid"};
    if ($isunknown(axi_rvalid))      names = {names, " axi_rvalid"};
    return names;
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      automatic string names = unknown_outputs();
      if (names != "") begin
        failures++;
        unknown_edges++;
        if (unknown_edges == 1) first_unknown_edge = edge_count + 1;
        last_unknown_edge = edge_count + 1;
        if (unknown_edges <= 10) $error("XCHECK edge %0d: unknown control output:%s", edge_count + 1, names);
      end
    end
  end

  task automatic fail(string message);
    failures++;
    $error("XCHECK edge %0d: %s", edge_count, message);
  endtask

  // ==========================================================================
  // One core cycle: sample, edge, then the agents' transfers and drives
  // ==========================================================================

  task automatic cycle();
    @(negedge core_clk);
    s_ing_ready  = ing_ready;
    s_copy_valid = copy_valid;
    s_copy_last  = copy_last;
    s_copy_error = copy_error;
    s_req_valid  = xlat_req_valid;
    s_req_tag    = xlat_req_tag;
    s_req_pasid  = xlat_req_pasid;
    s_req_vpn    = xlat_req_vpn;
    s_rsp_ready  = xlat_rsp_ready;
    s_done_valid = xlat_done_valid;
    s_done_tag   = xlat_done_tag;
    s_awready    = axi_awready;
    s_wready     = axi_wready;
    s_bvalid     = axi_bvalid;
    s_bresp      = axi_bresp;
    s_arready    = axi_arready;
    s_rvalid     = axi_rvalid;
    s_rdata      = axi_rdata;
    s_rresp      = axi_rresp;

    @(posedge core_clk);
    edge_count++;
    #(PERIOD_NS / 4.0);
    div_sync = (edge_count + 1 == SYNC_EDGE);

    // Ingress
    if (ing_valid && s_ing_ready === 1'b1) begin
      void'(ingress_queue.pop_front());
      accepted++;
    end
    ing_valid = ingress_queue.size() > 0;
    ing_desc  = ingress_queue.size() > 0 ? ingress_queue[0] : '0;

    // Copy output
    if (copy_ready && s_copy_valid === 1'b1) begin
      beats++;
      if (s_copy_last === 1'b1) last_beats++;
      if (s_copy_error !== ERROR_NONE) error_beats++;
      if (s_copy_error === ERROR_UNMAPPED) unmapped_beats++;
    end

    // Translation agent
    if (is_xlat_edge(edge_count)) begin
      if (xlat_req_ready && s_req_valid === 1'b1) begin
        requests++;
        response_queue.push_back('{KIND_COMPLETION, s_req_tag, s_req_pasid, s_req_vpn});
      end
      if (xlat_rsp_valid && s_rsp_ready === 1'b1) begin
        if (response_queue[0].kind == KIND_COMPLETION) responses++;
        void'(response_queue.pop_front());
      end
      if (xlat_done_ready && s_done_valid === 1'b1) begin
        acknowledgements++;
        acknowledged_tag = s_done_tag;
      end
      xlat_rsp_valid    = response_queue.size() > 0;
      xlat_rsp_kind     = response_queue.size() > 0 ? response_queue[0].kind : '0;
      xlat_rsp_tag      = response_queue.size() > 0 ? response_queue[0].tag : '0;
      xlat_rsp_pasid    = response_queue.size() > 0 ? response_queue[0].pasid : '0;
      xlat_rsp_vpn      = response_queue.size() > 0 ? response_queue[0].vpn : '0;
      xlat_rsp_ppn      = response_queue.size() > 0 ? PPN : '0;
      xlat_rsp_write_ok = response_queue.size() > 0;
    end
  endtask

  task automatic cycles(int n);
    repeat (n) cycle();
  endtask

  // ==========================================================================
  // AXI4-Lite accesses, one at a time
  // ==========================================================================

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_done = 0;
    bit data_done    = 0;
    int n            = 0;
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_bready  = 1'b1;
    forever begin
      cycle();
      n++;
      if (is_cfg_edge(edge_count)) begin
        if (axi_awvalid && s_awready === 1'b1) address_done = 1;
        if (axi_wvalid && s_wready === 1'b1) data_done = 1;
        if (axi_bready && s_bvalid === 1'b1) begin
          if (!(address_done && data_done)) fail("write response before address and data");
          if (s_bresp !== RESP_OKAY) fail($sformatf("write to %h answered %b", address, s_bresp));
          break;
        end
        axi_awvalid = !address_done;
        axi_wvalid  = !data_done;
      end
      if (n > WAIT_LIMIT) begin
        fail($sformatf("write to %h not answered in %0d cycles", address, WAIT_LIMIT));
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b0;
    axi_awaddr  = '0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_done = 0;
    int n            = 0;
    data        = 'x;
    response    = 'x;
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    axi_rready  = 1'b1;
    forever begin
      cycle();
      n++;
      if (is_cfg_edge(edge_count)) begin
        if (axi_arvalid && s_arready === 1'b1) address_done = 1;
        if (axi_rready && s_rvalid === 1'b1) begin
          if (!address_done) fail("read data before the address");
          data     = s_rdata;
          response = s_rresp;
          break;
        end
        axi_arvalid = !address_done;
      end
      if (n > WAIT_LIMIT) begin
        fail($sformatf("read of %h not answered in %0d cycles", address, WAIT_LIMIT));
        break;
      end
    end
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    axi_araddr  = '0;
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  function automatic logic [DESC_W-1:0] descriptor(logic [19:0] pasid, logic [35:0] page, int handle);
    logic [DESC_W-1:0] d = '0;
    d[PAGE_MSB:PAGE_LSB]         = page;
    d[PASID_MSB:PASID_LSB]       = pasid;
    d[GROUP_MSB:GROUP_LSB]       = 6'd0;
    d[SRC_PORT_MSB:SRC_PORT_LSB] = 4'd0;
    d[HANDLE_MSB:HANDLE_LSB]     = 16'(handle);
    return d;
  endfunction

  task automatic wait_beats(int count, string what);
    int n = 0;
    while (last_beats < count) begin
      cycle();
      n++;
      if (n > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d descriptors finished in %0d cycles", what, last_beats, count, WAIT_LIMIT));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    logic [31:0] data;
    logic [1:0]  response;
    int          n;

    div_sync          = 1'b0;
    core_rst_n        = 1'b0;
    cfg_rst_n         = 1'b0;
    xlat_rst_n        = 1'b0;
    ing_valid         = 1'b0;
    ing_desc          = '0;
    copy_ready        = 1'b0;
    xlat_req_ready    = 1'b0;
    xlat_rsp_valid    = 1'b0;
    xlat_rsp_kind     = '0;
    xlat_rsp_tag      = '0;
    xlat_rsp_pasid    = '0;
    xlat_rsp_vpn      = '0;
    xlat_rsp_ppn      = '0;
    xlat_rsp_write_ok = 1'b0;
    xlat_rsp_fault    = 1'b0;
    xlat_done_ready   = 1'b0;
    axi_awvalid       = 1'b0;
    axi_awaddr        = '0;
    axi_wvalid        = 1'b0;
    axi_wdata         = '0;
    axi_wstrb         = '0;
    axi_bready        = 1'b0;
    axi_arvalid       = 1'b0;
    axi_araddr        = '0;
    axi_rready        = 1'b0;
    scan_clk          = 1'b0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    edge_count        = 0;
    failures          = 0;
    unknown_edges     = 0;
    checking          = 0;

    // Every reset at its minimum length. The divided clocks have no phase
    // until div_sync, so their resets count from the first divided edge.
    cycles(CORE_RESET_CYCLES);
    core_rst_n = 1'b1;
    cycles(SYNC_EDGE + CFG_RESET_CYCLES - CORE_RESET_CYCLES);
    cfg_rst_n = 1'b1;
    cycles(XLAT_RESET_CYCLES - CFG_RESET_CYCLES);
    xlat_rst_n = 1'b1;
    if (edge_count + 1 != RELEASE_EDGE) fail("reset sequence out of step");
    $display("XCHECK resets asserted from time 0, all released from edge %0d, checked from edge %0d",
             edge_count + 1, CHECK_EDGE);

    // Idle with every input at 0
    cycles(CHECK_DELAY);
    checking = 1;
    n = 0;
    while (s_ing_ready !== 1'b1) begin
      cycle();
      n++;
      if (n > READY_LIMIT) begin
        fail($sformatf("ing_ready still low %0d cycles after the resets", READY_LIMIT + CHECK_DELAY));
        break;
      end
    end
    cycles(32);

    // Tables
    copy_ready      = 1'b1;
    xlat_req_ready  = 1'b1;
    xlat_done_ready = 1'b1;
    axi_write(ADDR_CONTEXT_BASE, {1'b1, 11'b0, PASID});
    axi_write(ADDR_GROUP_BASE, {16'b0, BITMAP});
    axi_read(ADDR_CONTEXT_BASE, data, response);
    if (data !== {1'b1, 11'b0, PASID} || response !== RESP_OKAY)
      fail($sformatf("CONTEXT[0] read %h response %b", data, response));

    // Misses on one page, then hits
    for (int i = 0; i < 3; i++) ingress_queue.push_back(descriptor(PASID, 36'h1_0000_0040, i));
    wait_beats(3, "misses");
    for (int i = 3; i < 6; i++) ingress_queue.push_back(descriptor(PASID, 36'h1_0000_0040, i));
    wait_beats(6, "hits");

    // Global invalidation and its acknowledgement
    response_queue.push_back('{KIND_INV_ALL, 4'd5, PASID, 36'h0});
    n = 0;
    while (acknowledgements == 0 && n <= WAIT_LIMIT) begin
      cycle();
      n++;
    end
    if (acknowledgements != 1 || acknowledged_tag !== 4'd5)
      fail($sformatf("%0d acknowledgements, last tag %h, after the invalidation", acknowledgements, acknowledged_tag));

    // Unmapped descriptor and a read of an unmapped address
    ingress_queue.push_back(descriptor(UNKNOWN_PASID, 36'h1_0000_0041, 6));
    wait_beats(7, "unmapped");
    axi_read(12'hFF0, data, response);
    if (response !== RESP_SLVERR) fail($sformatf("unmapped read answered %b", response));
    cycles(64);

    // Outcome
    if (accepted != 7) fail($sformatf("%0d descriptors accepted, expected 7", accepted));
    if (beats != 13 || last_beats != 7 || error_beats != 1 || unmapped_beats != 1)
      fail($sformatf("%0d beats, %0d last, %0d error, %0d unmapped; expected 13, 7, 1, 1",
                     beats, last_beats, error_beats, unmapped_beats));
    if (requests < 1 || requests != responses)
      fail($sformatf("%0d requests and %0d completions", requests, responses));
    $display("XCHECK %0d edges checked from edge %0d: %0d descriptors, %0d beats, %0d requests, %0d acknowledgements",
             edge_count - CHECK_EDGE + 1, CHECK_EDGE, accepted, beats, requests, acknowledgements);
    if (unknown_edges > 0)
      $display("XCHECK control outputs unknown at %0d edges, from edge %0d to edge %0d",
               unknown_edges, first_unknown_edge, last_unknown_edge);
    if (failures == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d failures", failures);
    $finish;
  end

endmodule
