// ============================================================================
// lebrija_mcr_bench.sv
// Clocks, agents and tests around one replication block
// ============================================================================

`timescale 1ns/1ps

module lebrija_mcr_bench
  import lebrija_mcr_pkg::*;
  import lebrija_mcr_ref_pkg::*;
  import lebrija_mcr_agents_pkg::*;
#(
  parameter string FIXED_TEST  = "",
  parameter bit    STANDALONE  = 1'b1,
  parameter int    QUEUE_DEPTH = 4
) (
  // Clocks, resets and divider sync
  output logic                core_clk,
  output logic                div_sync,
  output logic                core_rst_n,
  output logic                cfg_rst_n,
  output logic                xlat_rst_n,

  // Ingress link
  output logic                ing_valid,
  input  logic                ing_ready,
  output logic [DESC_W-1:0]   ing_desc,

  // Copy output
  input  logic                copy_valid,
  output logic                copy_ready,
  input  logic [DESC_W-1:0]   copy_desc,
  input  logic [DEST_W-1:0]   copy_dest,
  input  logic                copy_last,
  input  logic [1:0]          copy_error,

  // Translation requests
  input  logic                xlat_req_valid,
  output logic                xlat_req_ready,
  input  logic [TAG_W-1:0]    xlat_req_tag,
  input  logic [PASID_W-1:0]  xlat_req_pasid,
  input  logic [VPN_W-1:0]    xlat_req_vpn,

  // Translation responses
  output logic                xlat_rsp_valid,
  input  logic                xlat_rsp_ready,
  output logic [1:0]          xlat_rsp_kind,
  output logic [TAG_W-1:0]    xlat_rsp_tag,
  output logic [PASID_W-1:0]  xlat_rsp_pasid,
  output logic [VPN_W-1:0]    xlat_rsp_vpn,
  output logic [PPN_W-1:0]    xlat_rsp_ppn,
  output logic                xlat_rsp_write_ok,
  output logic                xlat_rsp_fault,

  // Invalidation acknowledgements
  input  logic                xlat_done_valid,
  output logic                xlat_done_ready,
  input  logic [TAG_W-1:0]    xlat_done_tag,

  // AXI4-Lite configuration
  output logic                axi_awvalid,
  input  logic                axi_awready,
  output logic [11:0]         axi_awaddr,
  output logic                axi_wvalid,
  input  logic                axi_wready,
  output logic [31:0]         axi_wdata,
  output logic [3:0]          axi_wstrb,
  input  logic                axi_bvalid,
  output logic                axi_bready,
  input  logic [1:0]          axi_bresp,
  output logic                axi_arvalid,
  input  logic                axi_arready,
  output logic [11:0]         axi_araddr,
  input  logic                axi_rvalid,
  output logic                axi_rready,
  input  logic [31:0]         axi_rdata,
  input  logic [1:0]          axi_rresp,

  // Test
  output logic                scan_clk,
  output logic                scan_en,
  output logic                test_mode,
  output logic [15:0]         scan_in,
  input  logic [15:0]         scan_out
);

  // ==========================================================================
  // Groups and contexts used by the tests
  // ==========================================================================

  localparam int G_LOW8  = 0;
  localparam int G_HIGH8 = 1;
  localparam int G_ALL   = 2;
  localparam int G_ONE   = 3;
  localparam int G_PAIR  = 4;
  localparam int G_EMPTY = 5;
  localparam int G_SELF  = 6;
  localparam int G_TRIO  = 7;
  localparam int G_NINE  = 8;
  localparam int G_SPARE = 9;
  localparam int G_SPREAD = 16;

  localparam bit [15:0] GROUP_INIT [10] = '{16'h00FF, 16'hFF00, 16'hFFFF, 16'h0020, 16'h0204,
                                            16'h0000, 16'h0008, 16'h1402, 16'h0200, 16'h0410};

  localparam bit [19:0] UNKNOWN_PASID = 20'h0ABCD;

  // Places that hold copies: a slice's queue and lookup stage 1, the output
  // path's credits, and the ingress's input, skid and fan-out registers
  localparam int SLICE_PLACES   = QUEUE_DEPTH + 3;
  localparam int OUTPUT_CREDITS = 5;
  localparam int INGRESS_PLACES = 3;

  function automatic bit [19:0] ctx_pasid(int c);
    return 20'h1_0000 + 20'(c * 'h111);
  endfunction

  function automatic bit [35:0] pool_page(int i);
    return {4'h1, 24'(i >> 8), 8'(i)};
  endfunction

  // ==========================================================================
  // Run state
  // ==========================================================================

  real           period_ns = 0.6667;
  longint        seed = 1;
  string         test_name = "workload";
  bit            core_run;
  bit            scan_run;
  longint        edge_count;
  longint        sync_edge = -1;
  bit            checking;
  bit            random_drive;
  bit            failed;
  bit            keep_going;
  bit            done;
  bit            want_core_rst_n = 1;
  bit            want_cfg_rst_n = 1;
  bit            want_xlat_rst_n = 1;
  bit            want_sync;
  int            fresh_count;
  bit [15:0]     next_handle;
  real           copy_rate;
  bit            idle_expected;
  longint        watchdog_edges = 400000;

  // Reset pins as the model sees them, and pin changes timed inside a cycle
  bit            reset_level [3] = '{1'b1, 1'b1, 1'b1};
  longint        pin_edge [3] = '{-1, -1, -1};
  real           pin_delay [3];
  bit            pin_forked [3];
  longint        check_from;
  longint        reset_quiet_edge;
  longint        core_drop_at = -1;
  longint        cfg_effect_at = -1;
  longint        core_orphan_until = -1;
  longint        cfg_orphan_until = -1;
  realtime       core_rise_time = -1.0;

  bit            hs_ing;
  bit            hs_copy;
  bit            hs_req;
  bit            hs_rsp;
  bit            hs_done;
  bit            hs_aw;
  bit            hs_w;
  bit            hs_b;
  bit            hs_ar;
  bit            hs_r;

  mcr_model      model;
  bench_random   rng;
  bench_random   xlat_rng;
  bench_random   axi_rng;
  ingress_driver ingress;
  copy_sink      sink;
  xlat_agent     xlat;
  axi_master     axi;

  // ==========================================================================
  // Edge arithmetic
  // ==========================================================================

  function automatic bit is_xlat_edge(longint e);
    return sync_edge >= 0 && e > sync_edge && ((e - sync_edge - 1) % 4) == 0;
  endfunction

  function automatic bit is_cfg_edge(longint e);
    return sync_edge >= 0 && e > sync_edge && ((e - sync_edge - 1) % 2) == 0;
  endfunction

  function automatic longint next_xlat_edge(longint e);
    while (!is_xlat_edge(e)) e++;
    return e;
  endfunction

  // First edge of a domain's clock after core edge e: 0 core, 1 cfg, 2 xlat
  function automatic longint own_after(int domain, longint e);
    longint x = e + 1;
    if (domain == 1) while (!is_cfg_edge(x)) x++;
    if (domain == 2) while (!is_xlat_edge(x)) x++;
    return x;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      if (core_run) core_clk = ~core_clk;
    end
  endtask

  task automatic run_scan_clock();
    forever begin
      #5.0;
      if (scan_run) scan_clk = ~scan_clk;
    end
  endtask

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  // +keep_going prints every failure and runs on, for diagnosis only
  task automatic report_errors();
    if (model.errors.size() == 0) return;
    if (failed && !keep_going) return;
    failed = 1;
    foreach (model.errors[i]) begin
      if (i < 6 || keep_going) $display("BENCH FAIL %s%s", STANDALONE ? "" : $sformatf("[%m] "), model.errors[i]);
    end
    model.errors.delete();
    if (STANDALONE && !keep_going) $finish;
  endtask

  task automatic finish_run();
    report_errors();
    done = 1;
    if (STANDALONE) begin
      if (!failed) $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Per-edge work: transfers, controls, then the next drive
  // ==========================================================================

  task automatic apply_controls();
    div_sync = 1'b0;
    if (want_sync) begin
      div_sync  = 1'b1;
      sync_edge = edge_count + 1;
      want_sync = 0;
    end
    apply_reset(R_CORE, want_core_rst_n);
    apply_reset(R_CFG, want_cfg_rst_n);
    apply_reset(R_XLAT, want_xlat_rst_n);
  endtask

  task automatic set_reset_pin(int r, bit value);
    case (r)
      R_CORE:  core_rst_n = value;
      R_CFG:   cfg_rst_n  = value;
      default: xlat_rst_n = value;
    endcase
  endtask

  // A pin change normally lands a quarter period after edge k. A timed one
  // is forked one step early and lands delay_ns after edge k + 1, and the
  // model takes it at the step of that edge, between the same two edges.
  task automatic apply_reset(int r, bit want);
    longint k = edge_count;
    if (want == reset_level[r]) return;
    if (pin_edge[r] == k + 1 && !pin_forked[r]) begin
      automatic int  rr = r;
      automatic bit  value = want;
      automatic real wait_ns = period_ns * 0.75 + pin_delay[r];
      pin_forked[r] = 1;
      fork
        begin
          #(wait_ns);
          set_reset_pin(rr, value);
        end
      join_none
      return;
    end
    if (pin_edge[r] > k) return;
    if (pin_edge[r] < 0) set_reset_pin(r, want);
    pin_edge[r]    = -1;
    pin_forked[r]  = 0;
    reset_level[r] = want;
    reset_event(r, want, k);
  endtask

  task automatic hold_port(int r, int p, longint from);
    model.block_port(r, p, from);
    if (from > reset_quiet_edge) reset_quiet_edge = from;
  endtask

  // Edges without transfers, from the interface specification's reset table;
  // the pin changed between core edges k and k + 1
  task automatic reset_event(int r, bit value, longint k);
    longint c1;
    longint x1;
    if (model.trace)
      $display("TRACE %0d reset %0d pin %0d, next cfg edge %0d, next xlat edge %0d", k, r, value, own_after(1, k),
               own_after(2, k));
    case (r)
      R_CORE: begin
        x1 = own_after(2, k + 2);
        if (!value) begin
          model.core_reset_assert();
          xlat.orphan_all();
          core_orphan_until = x1;
          core_drop_at      = k + 2;
          hold_port(R_CORE, P_ING, k + 3);
          hold_port(R_CORE, P_COPY, k + 3);
          hold_port(R_CORE, P_XREQ, own_after(2, k) + 8);
          hold_port(R_CORE, P_XRSP, own_after(2, k) + 8);
        end else begin
          model.core_reset_release();
          model.unblock_port(R_CORE, P_ING, k + 2);
          model.unblock_port(R_CORE, P_COPY, k + 2);
          model.unblock_port(R_CORE, P_XREQ, x1);
          model.unblock_port(R_CORE, P_XRSP, x1);
        end
      end
      R_CFG: begin
        c1 = own_after(1, k);
        if (!value) begin
          model.cfg_reset_assert();
          model.cfg_grant_end = c1 + 7;
          cfg_effect_at    = c1 + 2;
          hold_port(R_CFG, P_AXI, c1 + 4);
          hold_port(R_CFG, P_ING, c1 + 4);
        end else begin
          model.cfg_reset_release();
          cfg_orphan_until = k + 8;
          model.unblock_port(R_CFG, P_AXI, c1 + 2);
          model.unblock_port(R_CFG, P_ING, c1 + 2);
        end
      end
      default: begin
        x1 = own_after(2, k);
        if (!value) begin
          model.xlat_reset_assert();
          xlat.xlat_reset();
          xlat.forget_until = x1 + 4;
          hold_port(R_XLAT, P_XREQ, x1 + 8);
          hold_port(R_XLAT, P_XRSP, x1 + 8);
          hold_port(R_XLAT, P_XDONE, x1 + 8);
        end else begin
          model.xlat_reset_release();
          model.unblock_port(R_XLAT, P_XREQ, x1 + 4);
          model.unblock_port(R_XLAT, P_XRSP, x1 + 4);
          model.unblock_port(R_XLAT, P_XDONE, x1 + 4);
        end
      end
    endcase
    xlat.orphan_until = core_orphan_until > cfg_orphan_until ? core_orphan_until : cfg_orphan_until;
  endtask

  // Effects that follow the transfers of the window after an assertion. The
  // core side sees cfg_rst_n one core edge after cfg edge 2, and only then do
  // busy request entries stop serving copies.
  task automatic reset_effects(longint k);
    if (k == core_drop_at) model.core_reset_drop();
    if (k == cfg_effect_at) begin
      axi.cfg_reset();
      xlat.orphan_all();
      cfg_orphan_until = NEVER;
      xlat.orphan_until = NEVER;
      model.cfg_reset_seen(k + 1);
    end
  endtask

  // Changes the timed pin of reset r to value at delay_ns after the next
  // rising edge of core_clk; called just after an edge
  task automatic reset_pin_at(int r, bit value, real delay_ns);
    pin_edge[r]  = edge_count + 1;
    pin_delay[r] = delay_ns;
    case (r)
      R_CORE:  want_core_rst_n = value;
      R_CFG:   want_cfg_rst_n  = value;
      default: want_xlat_rst_n = value;
    endcase
  endtask

  task automatic drive_random();
    ing_valid         = rng.percent(50);
    ing_desc          = rng.wide();
    copy_ready        = rng.percent(50);
    xlat_req_ready    = rng.percent(50);
    xlat_rsp_valid    = rng.percent(30);
    xlat_rsp_kind     = 2'(rng.below(4));
    xlat_rsp_tag      = 4'(rng.below(16));
    xlat_rsp_pasid    = 20'(rng.next64());
    xlat_rsp_vpn      = 36'(rng.next64());
    xlat_rsp_ppn      = 30'(rng.next64());
    xlat_rsp_write_ok = rng.percent(50);
    xlat_rsp_fault    = rng.percent(50);
    xlat_done_ready   = rng.percent(50);
    axi_awvalid       = rng.percent(30);
    axi_awaddr        = 12'(rng.below(4096));
    axi_wvalid        = rng.percent(30);
    axi_wdata         = 32'(rng.next64());
    axi_wstrb         = 4'(rng.below(16));
    axi_bready        = rng.percent(50);
    axi_arvalid       = rng.percent(30);
    axi_araddr        = 12'(rng.below(4096));
    axi_rready        = rng.percent(50);
    div_sync          = rng.percent(10);
  endtask

  task automatic drive_agents(bit xlat_now, bit cfg_now);
    ingress.drive(edge_count);
    ing_valid  = ingress.valid;
    ing_desc   = ingress.desc;
    sink.drive();
    copy_ready = sink.ready;
    if (xlat_now) begin
      xlat.drive(edge_count);
      xlat_req_ready    = xlat.req_ready;
      xlat_rsp_valid    = xlat.rsp_valid;
      xlat_rsp_kind     = xlat.rsp_kind;
      xlat_rsp_tag      = xlat.rsp_tag;
      xlat_rsp_pasid    = xlat.rsp_pasid;
      xlat_rsp_vpn      = xlat.rsp_vpn;
      xlat_rsp_ppn      = xlat.rsp_ppn;
      xlat_rsp_write_ok = xlat.rsp_write_ok;
      xlat_rsp_fault    = xlat.rsp_fault;
      xlat_done_ready   = xlat.done_ready;
    end
    if (cfg_now) begin
      axi.drive();
      axi_awvalid = axi.awvalid;
      axi_awaddr  = axi.awaddr;
      axi_wvalid  = axi.wvalid;
      axi_wdata   = axi.wdata;
      axi_wstrb   = axi.wstrb;
      axi_bready  = axi.bready;
      axi_arvalid = axi.arvalid;
      axi_araddr  = axi.araddr;
      axi_rready  = axi.rready;
    end
  endtask

  task automatic step();
    bit     xlat_now = is_xlat_edge(edge_count);
    bit     cfg_now  = is_cfg_edge(edge_count);
    longint k        = edge_count;
    bit     copy_reset;
    bit     xlat_reset;
    if (checking && k >= check_from) begin
      copy_reset = model.port_blocked(P_COPY, k);
      xlat_reset = model.port_blocked(P_XREQ, k) || model.port_blocked(P_XDONE, k);
      ingress.edge_done(hs_ing);
      sink.edge_done(hs_copy, copy_reset);
      if (xlat_now) xlat.xlat_edge(hs_req, hs_rsp, hs_done, xlat_reset);
      if (cfg_now) axi.cfg_edge(hs_aw, hs_w, hs_b, hs_ar, hs_r);
      model.end_of_edge();
    end
    reset_effects(k);
    apply_controls();
    if (random_drive) drive_random();
    else drive_agents(xlat_now, cfg_now);
    if (k > watchdog_edges) begin
      model.error($sformatf("watchdog: run passed %0d core cycles", watchdog_edges));
    end
  endtask

  // Samples just before the coming edge; outputs settle at the clock edge
  // and the bench drives a quarter period later, so no value is in motion.
  task automatic sample();
    longint next = edge_count + 1;
    bit     xlat_next = is_xlat_edge(next);
    bit     cfg_next  = is_cfg_edge(next);

    hs_ing        = ing_valid && (ing_ready === 1'b1);
    sink.s_valid  = (copy_valid === 1'b1);
    sink.s_desc   = copy_desc;
    sink.s_dest   = copy_dest;
    sink.s_last   = copy_last;
    sink.s_error  = copy_error;
    hs_copy       = sink.s_valid && copy_ready;

    hs_req  = 0;
    hs_rsp  = 0;
    hs_done = 0;
    if (xlat_next) begin
      xlat.s_req_valid  = (xlat_req_valid === 1'b1);
      xlat.s_req_tag    = xlat_req_tag;
      xlat.s_req_pasid  = xlat_req_pasid;
      xlat.s_req_vpn    = xlat_req_vpn;
      xlat.s_rsp_ready  = (xlat_rsp_ready === 1'b1);
      xlat.s_done_valid = (xlat_done_valid === 1'b1);
      xlat.s_done_tag   = xlat_done_tag;
      hs_req  = xlat.s_req_valid && xlat_req_ready;
      hs_rsp  = xlat_rsp_valid && xlat.s_rsp_ready;
      hs_done = xlat.s_done_valid && xlat_done_ready;
    end

    hs_aw = 0;
    hs_w  = 0;
    hs_b  = 0;
    hs_ar = 0;
    hs_r  = 0;
    if (cfg_next) begin
      axi.s_bvalid = (axi_bvalid === 1'b1);
      axi.s_bresp  = axi_bresp;
      axi.s_rvalid = (axi_rvalid === 1'b1);
      axi.s_rdata  = axi_rdata;
      axi.s_rresp  = axi_rresp;
      hs_aw = axi_awvalid && (axi_awready === 1'b1);
      hs_w  = axi_wvalid && (axi_wready === 1'b1);
      hs_b  = axi.s_bvalid && axi_bready;
      hs_ar = axi_arvalid && (axi_arready === 1'b1);
      hs_r  = axi.s_rvalid && axi_rready;
    end

    if (checking && next >= check_from) begin
      check_levels(next, xlat_next, cfg_next);
      if (xlat_rsp_ready === 1'b1) model.xlat_ready_seen(next);
    end
  endtask

  task automatic check_levels(longint e, bit xlat_next, bit cfg_next);
    if ($isunknown({ing_ready, copy_valid, xlat_req_valid, xlat_rsp_ready, xlat_done_valid,
                    axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid}))
      model.error("control output unknown");
    if (copy_valid === 1'b1 && $isunknown({copy_desc, copy_dest, copy_last, copy_error}))
      model.error("copy beat unknown while copy_valid is high");
    if (xlat_req_valid === 1'b1 && $isunknown({xlat_req_tag, xlat_req_pasid, xlat_req_vpn}))
      model.error("translation request unknown while valid");
    if (xlat_done_valid === 1'b1 && $isunknown(xlat_done_tag))
      model.error("acknowledgement tag unknown while valid");
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) model.error("axi_bresp unknown while valid");
    if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) model.error("axi_rdata unknown while valid");

    // Ports that a reset holds low at edge e
    if (model.port_blocked(P_COPY, e) && copy_valid !== 1'b0)
      model.error($sformatf("copy_valid high at edge %0d, where core_rst_n holds it low", e));
    if (model.port_blocked(P_ING, e) && ing_ready !== 1'b0)
      model.error($sformatf("ing_ready high at edge %0d, where a reset holds it low", e));
    if (xlat_next && model.port_blocked(P_XREQ, e) && xlat_req_valid !== 1'b0)
      model.error($sformatf("xlat_req_valid high at edge %0d, where a reset holds it low", e));
    if (xlat_next && model.port_blocked(P_XRSP, e) && xlat_rsp_ready !== 1'b0)
      model.error($sformatf("xlat_rsp_ready high at edge %0d, where a reset holds it low", e));
    if (xlat_next && model.port_blocked(P_XDONE, e) && xlat_done_valid !== 1'b0)
      model.error($sformatf("xlat_done_valid high at edge %0d, where xlat_rst_n holds it low", e));
    if (cfg_next && model.port_blocked(P_AXI, e) &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 || axi_bvalid !== 1'b0 ||
         axi_rvalid !== 1'b0))
      model.error($sformatf("AXI ready or valid high at edge %0d, where cfg_rst_n holds it low", e));
  endtask

  // ==========================================================================
  // Port signals move only at edges of their own port clock
  // ==========================================================================

  always @(posedge core_clk) core_rise_time = $realtime;

  // The agents sample ahead of the edge by their outside delay (up to
  // 1,200 ps on xlat_clk), so a change between edges can make the two sides
  // disagree on a transfer
  task automatic port_moved(int domain, string what);
    realtime t = $realtime;
    #0.001;
    if (!checking || edge_count < check_from || scan_en) return;
    if (t != core_rise_time || (domain == 1 && !is_cfg_edge(edge_count)) ||
        (domain == 2 && !is_xlat_edge(edge_count)))
      model.error($sformatf("%s changed at %0.3f ns, between edges of its port clock", what, t));
  endtask

  always @(ing_ready) port_moved(0, "ing_ready");
  always @(copy_valid) port_moved(0, "copy_valid");
  always @(copy_desc or copy_dest or copy_last or copy_error) if (copy_valid === 1'b1) port_moved(0, "copy beat");
  always @(xlat_req_valid) port_moved(2, "xlat_req_valid");
  always @(xlat_req_tag or xlat_req_pasid or xlat_req_vpn) if (xlat_req_valid === 1'b1) port_moved(2, "xlat_req data");
  always @(xlat_rsp_ready) port_moved(2, "xlat_rsp_ready");
  always @(xlat_done_valid) port_moved(2, "xlat_done_valid");
  always @(xlat_done_tag) if (xlat_done_valid === 1'b1) port_moved(2, "xlat_done_tag");
  always @(axi_awready or axi_wready or axi_arready) port_moved(1, "AXI ready");
  always @(axi_bvalid) port_moved(1, "axi_bvalid");
  always @(axi_bresp) if (axi_bvalid === 1'b1) port_moved(1, "axi_bresp");
  always @(axi_rvalid) port_moved(1, "axi_rvalid");
  always @(axi_rdata or axi_rresp) if (axi_rvalid === 1'b1) port_moved(1, "AXI read data");

  task automatic step_loop();
    forever begin
      @(posedge core_clk);
      edge_count++;
      model.now = edge_count;
      #(period_ns * 0.25);
      step();
      @(negedge core_clk);
      sample();
      report_errors();
    end
  endtask

  // ==========================================================================
  // Scenario helpers
  // ==========================================================================

  task automatic next_edge();
    @(posedge core_clk);
    #(period_ns * 0.1);
  endtask

  task automatic settle(int n);
    repeat (n) next_edge();
  endtask

  function automatic bit [35:0] fresh_page(int cls = 1);
    fresh_count++;
    return {4'(cls), 4'h8, 20'(fresh_count >> 8), 8'(fresh_count)};
  endfunction

  function automatic bit [35:0] random_page(int pool = 64, int odd_pct = 16);
    int r = rng.below(100);
    if (r < odd_pct / 2) return {4'hF, 24'h1, 8'(rng.below(16))};
    if (r < odd_pct) return {4'hE, 24'h1, 8'(rng.below(16))};
    return pool_page(rng.below(pool));
  endfunction

  function automatic desc_t make_desc(int group, bit [19:0] pasid, bit [35:0] vpn, int src);
    desc_t d = rng.wide();
    while (model.seq_by_handle.exists(next_handle)) next_handle++;
    d[PAGE_MSB:PAGE_LSB]         = vpn;
    d[PASID_MSB:PASID_LSB]       = pasid;
    d[GROUP_MSB:GROUP_LSB]       = 6'(group);
    d[SRC_PORT_MSB:SRC_PORT_LSB] = 4'(src);
    d[HANDLE_MSB:HANDLE_LSB]     = next_handle;
    next_handle++;
    return d;
  endfunction

  function automatic desc_t random_desc(int groups = 16, int unknown_pct = 2);
    int        g = rng.below(groups);
    bit [19:0] pasid = rng.percent(unknown_pct) ? UNKNOWN_PASID : ctx_pasid(rng.below(8));
    return make_desc(g, pasid, random_page(), rng.below(16));
  endfunction

  task automatic push_random(int n, int gap_max, int groups = 16, int unknown_pct = 2);
    longint at = edge_count;
    for (int i = 0; i < n; i++) begin
      at += rng.range(0, gap_max);
      ingress.push(random_desc(groups, unknown_pct), at);
    end
  endtask

  task automatic drain(int limit = 20000);
    int n = 0;
    while (!(model.inflight_count() == 0 && ingress.idle() && xlat.quiet() && axi.idle())) begin
      next_edge();
      n++;
      if (n > limit) begin
        model.error($sformatf("drain: nothing finished in %0d cycles: %s (agent outstanding %0d, offer %0d)",
                              limit, model.drain_report(), xlat.outstanding(), ingress.valid));
        settle(2);
        return;
      end
    end
  endtask

  task automatic wait_op(axi_op op, int limit = 20000);
    int n = 0;
    while (!op.done) begin
      next_edge();
      n++;
      if (n > limit) begin
        model.error($sformatf("AXI access to %h not answered in %0d cycles", op.addr, limit));
        settle(2);
        return;
      end
    end
  endtask

  task automatic axi_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_op op = axi.write(addr, data, strb);
    wait_op(op);
  endtask

  task automatic axi_read(bit [11:0] addr, output bit [31:0] data);
    axi_op op = axi.read(addr);
    wait_op(op);
    data = op.rdata;
  endtask

  task automatic wait_tag(bit [19:0] pasid, bit [35:0] vpn, output int tag, input int limit = 400);
    int n = 0;
    tag = xlat.find_tag(pasid, vpn);
    while (tag < 0) begin
      next_edge();
      tag = xlat.find_tag(pasid, vpn);
      n++;
      if (n > limit) begin
        model.error($sformatf("no request for PASID %h page %h within %0d cycles", pasid, vpn, limit));
        settle(2);
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 300);
    int n = 0;
    while (ing_ready !== 1'b1) begin
      next_edge();
      n++;
      if (n > limit) begin
        model.error($sformatf("ing_ready still low %0d cycles after the reset", limit));
        return;
      end
    end
  endtask

  task automatic setup_tables(int random_groups = 6);
    for (int c = 0; c < 8; c++) axi_write(ADDR_CONTEXT_BASE + 12'(4 * c), {1'b1, 11'b0, ctx_pasid(c)});
    for (int g = 0; g < 10; g++) axi_write(ADDR_GROUP_BASE + 12'(4 * g), {16'b0, GROUP_INIT[g]});
    for (int g = 10; g < 10 + random_groups; g++)
      axi_write(ADDR_GROUP_BASE + 12'(4 * g), {16'b0, 16'(rng.next64())});
  endtask

  // Drives random inputs with resets released, so that the resets start from
  // a state that traffic left, then resets every domain.
  task automatic power_up(bit together = 1);
    random_drive = 1;
    settle(48);
    random_drive = 0;
    settle(2);
    want_sync = 1;
    settle(3);

    // From a random start the ports are judged only from the first edge at
    // which every reset holds them
    reset_quiet_edge = 0;
    want_core_rst_n  = 0;
    want_cfg_rst_n   = 0;
    want_xlat_rst_n  = 0;
    settle(1);
    check_from = reset_quiet_edge;
    checking   = 1;
    settle(65);
    if (together) begin
      want_core_rst_n = 1;
      want_cfg_rst_n  = 1;
      want_xlat_rst_n = 1;
    end else begin
      want_xlat_rst_n = 1;
      settle(rng.range(1, 7));
      want_cfg_rst_n = 1;
      settle(rng.range(1, 7));
      want_core_rst_n = 1;
    end
    settle(1);
    wait_ready();
  endtask

  task automatic scan_prelude();
    @(negedge core_clk);
    core_run  = 0;
    test_mode = 1;
    scan_en   = 1;
    #20.0;
    scan_run = 1;
    repeat (40) begin
      @(negedge scan_clk);
      scan_in = 16'(rng.next64());
    end
    scan_run = 0;
    #20.0;
    scan_en   = 0;
    test_mode = 0;
    scan_in   = 0;
    #5.0;
    core_run = 1;
  endtask

  task automatic measure_rate(int window, output real pct, output longint t0, output longint t1);
    longint b0;
    longint start = sink.beats;
    int     n = 0;
    while (sink.beats == start && n < 2000) begin
      next_edge();
      n++;
    end
    settle(48);
    t0 = edge_count;
    b0 = sink.beats;
    settle(window);
    t1 = edge_count;
    pct = 100.0 * real'(sink.beats - b0) / real'(t1 - t0);
  endtask

  // ==========================================================================
  // Test: sustained all-hit workload
  // ==========================================================================

  task automatic test_workload();
    longint requests_warm;
    int     worst = 0;
    real    single_rate;
    longint t0;
    longint t1;
    realtime idle_start;
    realtime idle_end;

    power_up();
    setup_tables();
    xlat.lat_min = 1;
    xlat.lat_max = 3;

    // Warm every cache by misses
    for (int i = 0; i < 32; i++) begin
      ingress.push(make_desc(G_LOW8, ctx_pasid(0), pool_page(i), 12));
      ingress.push(make_desc(G_LOW8, ctx_pasid(1), pool_page(i), 12));
      ingress.push(make_desc(G_ONE, ctx_pasid(2), pool_page(32 + i), 0));
    end
    drain();
    requests_warm = xlat.requests;

    // First copy of single writes into an idle block
    for (int i = 0; i < 8; i++) begin
      desc_t     d;
      bit [15:0] h;
      int        latency;
      if (i % 2 == 1) d = make_desc(G_ONE, ctx_pasid(2), pool_page(32 + rng.below(32)), 0);
      else d = make_desc(G_LOW8, ctx_pasid(i % 4 == 0 ? 0 : 1), pool_page(rng.below(32)), 12);
      h = d[HANDLE_MSB:HANDLE_LSB];
      settle(40);
      ingress.push(d);
      drain();
      latency = int'(sink.first_beat_edge[h] - ingress.accept_edge_of[h]);
      if (latency > worst) worst = latency;
      if (latency > 9)
        model.error($sformatf("first copy of an all-hit write into an idle block left %0d cycles after acceptance",
                              latency));
    end
    $display("FIGURE first_copy_cycles %0d", worst);

    // Back-to-back hits to one destination with distinct pages
    for (int i = 0; i < 240; i++) ingress.push(make_desc(G_ONE, ctx_pasid(2), pool_page(32 + i % 32), 0));
    measure_rate(160, single_rate, t0, t1);
    $display("FIGURE single_dest_copy_rate_pct %0.1f", single_rate);
    if (single_rate < 99.0)
      model.error($sformatf("single-destination hit stream ran at %0.1f%% of the copy port", single_rate));
    drain();

    // Idle with clocks running
    idle_start = $realtime;
    settle(1500);
    idle_end = $realtime;
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", idle_end);

    // Full load
    for (int i = 0; i < 760; i++)
      ingress.push(make_desc(G_LOW8, ctx_pasid(rng.below(2)), pool_page(rng.below(32)), 8 + rng.below(8)));
    measure_rate(3000, copy_rate, t0, t1);
    $display("FIGURE load_start_ns %0.1f", real'(t0) * period_ns);
    $display("FIGURE load_end_ns %0.1f", real'(t1) * period_ns);
    $display("FIGURE copy_rate_pct %0.1f", copy_rate);
    if (copy_rate < 99.0)
      model.error($sformatf("all-hit workload ran at %0.1f%% of the copy port", copy_rate));
    drain();
    if (xlat.requests != requests_warm)
      model.error($sformatf("%0d translation requests during all-hit traffic", xlat.requests - requests_warm));
  endtask

  // ==========================================================================
  // Test: misses, completions, faults and unmapped descriptors
  // ==========================================================================

  task automatic expect_requests(longint start, longint n, string what);
    if (xlat.requests - start != n)
      model.error($sformatf("%s: %0d translation requests, expected %0d", what, xlat.requests - start, n));
  endtask

  task automatic test_misses();
    longint    r0;
    int        tag;
    bit [35:0] p;
    bit [19:0] pa = ctx_pasid(3);

    power_up(0);
    setup_tables();
    xlat.lat_min = 1;
    xlat.lat_max = 8;

    // Miss at the head of an idle destination
    settle(30);
    r0 = xlat.requests;
    ingress.push(make_desc(G_ONE, pa, fresh_page(), 0));
    drain();
    expect_requests(r0, 1, "single miss");

    // Two destinations miss one page together
    r0 = xlat.requests;
    ingress.push(make_desc(G_PAIR, pa, fresh_page(), 0));
    drain();
    expect_requests(r0, 1, "one page missed by two destinations");
    r0 = xlat.requests;
    p = fresh_page();
    xlat.lat_min = 10;
    xlat.lat_max = 12;
    ingress.push(make_desc(G_ONE, pa, p, 0));
    ingress.push(make_desc(G_NINE, pa, p, 0));
    ingress.push(make_desc(G_TRIO, pa, p, 0));
    drain();
    expect_requests(r0, 1, "one page missed by three descriptors in a row");
    xlat.lat_min = 1;
    xlat.lat_max = 8;

    // Completion against a second copy in each lookup stage
    model.strict_requests = 1;
    for (int o = -14; o <= 4; o++) begin
      longint k;
      p = fresh_page();
      xlat.hold_page(pa, p);
      ingress.push(make_desc(G_ONE, pa, p, 0));
      wait_tag(pa, p, tag);
      k = next_xlat_edge(edge_count + 20);
      xlat.schedule_completion(tag, k);
      xlat.release_page(pa, p);
      ingress.push(make_desc(G_NINE, pa, p, 0), k + o);
      drain();
    end

    // Faults and pages without write permission
    r0 = xlat.requests;
    p = fresh_page(4'hF);
    ingress.push(make_desc(G_PAIR, pa, p, 0));
    drain();
    ingress.push(make_desc(G_PAIR, pa, p, 0));
    drain();
    expect_requests(r0, 2, "faulting page twice");
    r0 = xlat.requests;
    p = fresh_page(4'hE);
    ingress.push(make_desc(G_PAIR, pa, p, 0));
    drain();
    ingress.push(make_desc(G_PAIR, pa, p, 0));
    drain();
    expect_requests(r0, 1, "read-only page twice");
    model.strict_requests = 0;

    // Unmapped descriptors
    ingress.push(make_desc(G_PAIR, UNKNOWN_PASID, pool_page(1), 0));
    ingress.push(make_desc(G_EMPTY, pa, pool_page(2), 4));
    ingress.push(make_desc(G_SELF, pa, pool_page(3), 3));
    ingress.push(make_desc(G_SELF, pa, pool_page(3), 4));
    ingress.push(make_desc(G_ONE, pa, pool_page(4), 5));
    drain();

    // Random mix, completions in random order
    xlat.lat_min = 1;
    xlat.lat_max = 14;
    push_random(500, 4);
    drain(40000);
  endtask

  // ==========================================================================
  // Test: invalidations against copies in every state
  // ==========================================================================

  task automatic warm(int group, bit [19:0] pasid, bit [35:0] page, int src);
    ingress.push(make_desc(group, pasid, page, src));
    drain();
  endtask

  task automatic test_invalidate();
    int        tag;
    bit [35:0] p;
    bit [35:0] q;
    bit [35:0] f;
    bit [19:0] pa = ctx_pasid(4);
    longint    k;

    power_up();
    setup_tables();
    xlat.lat_min = 1;
    xlat.lat_max = 4;

    // Invalidation against a copy in each stage from ingress to the port
    model.strict_requests = 1;
    for (int o = -16; o <= 4; o++) begin
      bit [1:0] kind = 2'(1 + ((o + 16) % 3));
      p = pool_page(o + 40);
      warm(G_ONE, pa, p, 0);
      k = next_xlat_edge(edge_count + 24);
      xlat.schedule_invalidation(kind, pa, p, k);
      ingress.push(make_desc(G_ONE, pa, p, 0), k + o);
      ingress.push(make_desc(G_ONE, pa, p, 0), k + o + 1);
      drain();
    end
    model.strict_requests = 0;

    // MISS and REQUESTED copies: every tag held, then more misses
    xlat.hold_all = 1;
    for (int i = 0; i < 20; i++) ingress.push(make_desc(i % 2 ? G_ONE : G_NINE, pa, pool_page(100 + i), 0));
    settle(200);
    xlat.schedule_invalidation(KIND_INV_PAGE, pa, pool_page(100), 0);
    xlat.schedule_invalidation(KIND_INV_PAGE, pa, pool_page(119), 0);
    xlat.schedule_invalidation(KIND_INV_PASID, pa, 0, 0);
    settle(200);
    xlat.hold_all = 0;
    drain();

    // Queued HIT copies behind a REQUESTED head
    p = pool_page(130);
    q = pool_page(131);
    warm(G_ONE, pa, p, 0);
    xlat.hold_page(pa, q);
    ingress.push(make_desc(G_ONE, pa, q, 0));
    for (int i = 0; i < 6; i++) ingress.push(make_desc(G_ONE, pa, p, 0));
    settle(60);
    xlat.schedule_invalidation(KIND_INV_PAGE, pa, p, 0);
    settle(100);
    xlat.release_page(pa, q);
    drain();

    // Head registers and granted copies held at the copy port
    p = pool_page(140);
    warm(G_LOW8, pa, p, 12);
    sink.force_low = 1;
    for (int i = 0; i < 6; i++) ingress.push(make_desc(G_LOW8, pa, p, 12));
    settle(80);
    xlat.schedule_invalidation(KIND_INV_PAGE, pa, p, 0);
    settle(300);
    sink.force_low = 0;
    drain();

    // FAULT copy behind a REQUESTED head
    q = pool_page(150);
    f = {4'hF, 24'h1, 8'd150};
    xlat.hold_page(pa, q);
    ingress.push(make_desc(G_ONE, pa, q, 0));
    ingress.push(make_desc(G_ONE, pa, f, 0));
    settle(80);
    xlat.schedule_invalidation(KIND_INV_PAGE, pa, f, 0);
    settle(60);
    xlat.release_page(pa, q);
    drain();

    // Completion and invalidation of one page back to back, both orders,
    // with further copies arriving in the lookup stages
    for (int order = 0; order < 4; order++) begin
      p = pool_page(160 + order);
      xlat.hold_page(pa, p);
      ingress.push(make_desc(G_PAIR, pa, p, 0));
      wait_tag(pa, p, tag);
      k = next_xlat_edge(edge_count + 20);
      if (order % 2 == 0) begin
        xlat.schedule_completion(tag, k);
        xlat.schedule_invalidation(KIND_INV_PAGE, pa, p, k + 4);
      end else begin
        xlat.schedule_invalidation(KIND_INV_PAGE, pa, p, k);
        xlat.schedule_completion(tag, k + 4);
      end
      xlat.release_page(pa, p);
      if (order >= 2) ingress.push(make_desc(G_ONE, pa, p, 0), k - 1);
      drain();
    end

    // Invalidation of a PASID that no context holds
    xlat.schedule_invalidation(KIND_INV_PASID, UNKNOWN_PASID, 0, 0);
    xlat.schedule_invalidation(KIND_INV_PAGE, UNKNOWN_PASID, pool_page(3), 0);
    drain();

    setup_spread_groups();
    completion_by_page();
    invalidation_at_stage3();

    // Random traffic under random invalidations
    sink.ready_pct = 85;
    xlat.lat_max = 10;
    xlat.done_ready_pct = 70;
    fork
      push_random(400, 5, 16, 1);
      random_invalidations(3000, 40, 160);
    join
    drain(40000);
  endtask

  // Waits until the agent has taken n acknowledgements since the count a
  task automatic wait_acknowledged(longint a, int n = 1, int limit = 2000);
    int waited = 0;
    while (xlat.acks < a + n) begin
      next_edge();
      waited++;
      if (waited > limit) begin
        model.error($sformatf("invalidation not acknowledged within %0d cycles", limit));
        return;
      end
    end
  endtask

  // Destinations 6 and 7 each queue a head of page first, a copy of page
  // second, a HIT of a cached page, a second copy of first and a FAULT of a
  // read-only page. Only first is completed. Its copies must take its page
  // and no other copy may change. After the head has left, an invalidation
  // of first must return only the queued copy of first to MISS, which then
  // leaves with the page mapped after the invalidation, and the order of the
  // five copies at the copy port is kept.
  task automatic completion_by_page();
    bit [19:0] pa = ctx_pasid(6);
    int        g = G_SPREAD + 16 + 6;
    bit [35:0] first;
    bit [35:0] second;
    bit [35:0] cached;
    bit [35:0] read_only;
    bit [15:0] head_handle;
    desc_t     d;
    longint    a;
    int        tag;
    int        n;

    model.phase = "completion_by_page";
    model.strict_requests = 1;
    for (int round = 0; round < 2; round++) begin
      first     = fresh_page();
      second    = fresh_page();
      cached    = fresh_page();
      read_only = fresh_page(4'hE);
      warm(g, pa, cached, 0);
      warm(g, pa, read_only, 0);
      xlat.hold_page(pa, first);
      xlat.hold_page(pa, second);
      d = make_desc(g, pa, first, 0);
      head_handle = d[HANDLE_MSB:HANDLE_LSB];
      ingress.push(d);
      ingress.push(make_desc(g, pa, second, 0));
      ingress.push(make_desc(g, pa, cached, 0));
      ingress.push(make_desc(g, pa, first, 0));
      ingress.push(make_desc(g, pa, read_only, 0));
      wait_tag(pa, first, tag);
      wait_tag(pa, second, tag);
      settle(20 + 10 * round);

      // Completion of first alone
      xlat.release_page(pa, first);
      n = 0;
      while (!(sink.error_of.exists({head_handle, 4'd6}) && sink.error_of.exists({head_handle, 4'd7}))
             && n < 400) begin
        next_edge();
        n++;
      end
      if (n >= 400) model.error("head copies of the completed page did not leave");
      settle(20);

      // Invalidation of first while second heads both queues
      a = xlat.acks;
      xlat.schedule_invalidation(KIND_INV_PAGE, pa, first, 0);
      wait_acknowledged(a);
      settle(30);
      xlat.release_page(pa, second);
      drain();
    end
    model.strict_requests = 0;
    model.phase = "";
  endtask

  // A copy of a cached page meets an invalidation of that page in each
  // lookup stage, in destinations 6 and 7, behind a head whose completion is
  // withheld until the invalidation has been acknowledged. A read hit that
  // meets the invalidation in lookup stage 3 must become MISS, so no copy may
  // leave with the page that the invalidation removed.
  task automatic invalidation_at_stage3();
    bit [19:0] pa = ctx_pasid(6);
    int        g = G_SPREAD + 16 + 6;
    bit [35:0] p;
    bit [35:0] head;
    longint    k;
    longint    a;
    int        tag;

    model.phase = "invalidation_at_stage3";
    model.strict_requests = 1;
    for (int o = -14; o <= 4; o++) begin
      p    = fresh_page();
      head = fresh_page();
      warm(g, pa, p, 0);
      xlat.hold_page(pa, head);
      ingress.push(make_desc(g, pa, head, 0));
      wait_tag(pa, head, tag);
      a = xlat.acks;
      k = next_xlat_edge(edge_count + 24);
      xlat.schedule_invalidation(KIND_INV_PAGE, pa, p, k);
      ingress.push(make_desc(g, pa, p, 0), k + o);
      ingress.push(make_desc(g, pa, p, 0), k + o + 1);
      wait_acknowledged(a);
      settle(8);
      xlat.release_page(pa, head);
      drain();
    end
    model.strict_requests = 0;
    model.phase = "";
  endtask

  task automatic random_invalidations(int cycles, int gap_min, int gap_max);
    longint stop = edge_count + cycles;
    while (edge_count < stop) begin
      int        r = rng.below(10);
      bit [19:0] pasid = ctx_pasid(rng.below(8));
      settle(rng.range(gap_min, gap_max));
      if (r < 6) xlat.schedule_invalidation(KIND_INV_PAGE, pasid, random_page(), 0);
      else if (r < 9) xlat.schedule_invalidation(KIND_INV_PASID, pasid, 0, 0);
      else xlat.schedule_invalidation(KIND_INV_ALL, 0, 0, 0);
    end
  endtask

  // ==========================================================================
  // Test: copy port back-pressure
  // ==========================================================================

  task automatic test_backpressure();
    power_up();
    setup_tables();
    xlat.lat_min = 1;
    xlat.lat_max = 8;
    push_random(200, 2, 16, 2);
    drain(40000);
    sink.ready_pct = 50;
    push_random(300, 1, 16, 2);
    drain(40000);
    sink.ready_pct = 90;
    sink.stall_pct = 8;
    sink.stall_min = 100;
    sink.stall_max = 500;
    xlat.req_ready_pct = 60;
    fork
      push_random(400, 2, 16, 2);
      random_invalidations(2500, 100, 300);
    join
    drain(40000);
    sink.stall_pct = 0;
    sink.ready_pct = 10;
    push_random(60, 0, 3, 0);
    drain(40000);
  endtask

  // ==========================================================================
  // Test: registers over AXI4-Lite
  // ==========================================================================

  task automatic read_expect(bit [11:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    axi_read(addr, data);
    if (data != expected) model.error($sformatf("%s: read %h, expected %h", what, data, expected));
  endtask

  task automatic test_axi();
    bit [31:0] data;
    bit [11:0] unmapped [12] = '{12'h040, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h080, 12'h0FC,
                                 12'h240, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    bit [11:0] read_only [9] = '{12'h004, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028, 12'h02C,
                                 12'h030, 12'h034};
    bit [19:0] pa = ctx_pasid(6);
    bit [35:0] p;
    axi_op     wop;
    axi_op     rop;
    longint    r0;

    power_up();
    axi.bready_pct = 70;
    axi.rready_pct = 70;
    axi.max_delay  = 3;

    // Every register after reset
    for (int a = 0; a < 'h240; a += 4) begin
      if (a >= 'h40 && a < 'h100 && a % 'h40 != 0) continue;
      axi_read(12'(a), data);
    end
    foreach (unmapped[i]) axi_read(unmapped[i], data);
    axi_read(12'h103, data);

    // Tables with random data and strobes, reserved bits included
    for (int g = 0; g < 64; g++) axi_write(ADDR_GROUP_BASE + 12'(4 * g), 32'(rng.next64()), 4'(rng.below(16)));
    for (int c = 0; c < 16; c++) axi_write(ADDR_CONTEXT_BASE + 12'(4 * c), 32'(rng.next64()), 4'(rng.below(16)));
    for (int a = 'h100; a < 'h240; a += 4) axi_read(12'(a), data);
    axi_write(12'h105, 32'hFFFF_FFFF, 4'b0010);
    axi_read(12'h104, data);
    enable_strobes();

    // Read-only and unmapped writes
    foreach (read_only[i]) axi_write(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) axi_write(unmapped[i], 32'hFFFF_FFFF);
    for (int a = 0; a < 'h40; a += 4) axi_read(12'(a), data);
    axi_read(12'h1FC, data);
    axi_read(12'h200, data);

    // Read and write of one register together
    wop = axi.write(ADDR_GROUP_BASE + 12'h024, 32'h0000_5A5A);
    rop = axi.read(ADDR_GROUP_BASE + 12'h024);
    wait_op(wop);
    wait_op(rop);

    // Counters with exact figures after quiet traffic
    setup_tables(0);
    axi_write(ADDR_CONTROL, 32'h2);
    read_expect(ADDR_CONTROL, 32'h0, "CONTROL after clearing counters");
    settle(20);
    r0 = xlat.requests;
    for (int i = 0; i < 12; i++) begin
      ingress.push(make_desc(G_PAIR, pa, fresh_page(), 0));
      drain();
    end
    read_expect(ADDR_COUNTER_BASE + 12'h0C, 32'd24, "MISSES after 12 single misses to two destinations");
    read_expect(ADDR_COUNTER_BASE + 12'h10, 32'(xlat.requests - r0), "REQUESTS");
    read_expect(ADDR_COUNTER_BASE + 12'h00, 32'd12, "DESCRIPTORS");
    read_expect(ADDR_COUNTER_BASE + 12'h04, 32'd24, "COPIES");

    // Back-to-back events and reads while counting
    for (int i = 0; i < 16; i++) ingress.push(make_desc(G_LOW8, pa, pool_page(i), 12));
    drain();
    for (int i = 0; i < 150; i++) ingress.push(make_desc(G_LOW8, pa, pool_page(i % 16), 12));
    for (int i = 0; i < 40; i++) begin
      axi_read(ADDR_COUNTER_BASE + 12'(4 * (i % 3)), data);
    end
    drain();
    for (int i = 0; i < 6; i++) axi_read(ADDR_COUNTER_BASE + 12'(4 * i), data);

    // Fault record
    settle(20);
    read_expect(ADDR_FAULT_INFO, 32'h0, "FAULT_INFO before any error");
    p = {4'hF, 24'h2, 8'd7};
    ingress.push(make_desc(G_ONE, pa, p, 0));
    drain();
    axi_read(ADDR_FAULT_INFO, data);
    if (!data[31]) model.error("FAULT_INFO not valid after a faulting copy");
    axi_read(ADDR_FAULT_ADDR_L, data);
    axi_read(ADDR_FAULT_ADDR_H, data);
    ingress.push(make_desc(G_PAIR, UNKNOWN_PASID, pool_page(1), 9));
    drain();
    axi_read(ADDR_FAULT_INFO, data);
    axi_write(ADDR_FAULT_INFO, 32'h8000_0000, 4'b0111);
    axi_read(ADDR_FAULT_INFO, data);
    if (!data[31]) model.error("FAULT_INFO cleared by a write without byte 3");
    axi_write(ADDR_FAULT_INFO, 32'h7FFF_FFFF);
    axi_read(ADDR_FAULT_INFO, data);
    if (!data[31]) model.error("FAULT_INFO cleared by a write of 0 to bit 31");
    axi_write(ADDR_FAULT_INFO, 32'h8000_0000, 4'b1000);
    axi_read(ADDR_FAULT_INFO, data);
    if (data[31]) model.error("FAULT_INFO still valid after clearing");
    ingress.push(make_desc(G_PAIR, UNKNOWN_PASID, pool_page(2), 11));
    drain();
    axi_read(ADDR_FAULT_INFO, data);
    axi_read(ADDR_FAULT_ADDR_L, data);
    axi_read(ADDR_FAULT_ADDR_H, data);

    // Invalidations counted, STATUS while one waits at the copy port
    r0 = xlat.acks;
    for (int i = 0; i < 3; i++) xlat.schedule_invalidation(KIND_INV_PAGE, pa, pool_page(200 + i), 0);
    drain();
    axi_read(ADDR_COUNTER_BASE + 12'h14, data);
    if (xlat.acks - r0 != 3) model.error("three invalidations not acknowledged");
    warm(G_LOW8, pa, pool_page(3), 12);
    sink.force_low = 1;
    for (int i = 0; i < 4; i++) ingress.push(make_desc(G_LOW8, pa, pool_page(3), 12));
    settle(60);
    xlat.schedule_invalidation(KIND_INV_PAGE, pa, pool_page(3), 0);
    settle(60);
    for (int i = 0; i < 3; i++) axi_read(ADDR_STATUS, data);
    sink.force_low = 0;
    drain();
    axi_read(ADDR_STATUS, data);

    // Held context write, seen in STATUS
    p = fresh_page();
    xlat.hold_page(ctx_pasid(7), p);
    ingress.push(make_desc(G_ONE, ctx_pasid(7), p, 0));
    settle(60);
    wop = axi.write(ADDR_CONTEXT_BASE + 12'h1C, {1'b1, 11'b0, 20'h0_7007});
    settle(80);
    for (int i = 0; i < 3; i++) axi_read(ADDR_STATUS, data);
    xlat.release_page(ctx_pasid(7), p);
    wait_op(wop);
    drain();
    axi_read(ADDR_STATUS, data);

    // Hold
    axi_write(ADDR_CONTROL, 32'h1);
    read_expect(ADDR_CONTROL, 32'h1, "CONTROL with hold");
    for (int i = 0; i < 4; i++) ingress.push(make_desc(G_ONE, pa, pool_page(i), 0));
    settle(200);
    axi_write(ADDR_CONTROL, 32'h0, 4'b0001);
    drain();

    // Counter clear while counting
    for (int i = 0; i < 60; i++) ingress.push(make_desc(G_LOW8, pa, pool_page(i % 16), 12));
    settle(100);
    axi_write(ADDR_CONTROL, 32'h2);
    for (int i = 0; i < 6; i++) axi_read(ADDR_COUNTER_BASE + 12'(4 * i), data);
    drain();
    for (int i = 0; i < 3; i++) axi_read(ADDR_COUNTER_BASE + 12'(4 * i), data);

    fault_overflow();
  endtask

  // ==========================================================================
  // Fault record overflow
  // ==========================================================================

  typedef struct {
    bit [15:0] first;
    bit [15:0] handle;
    longint    taken;
    longint    rise;
    longint    read;
    longint    reset;
    bit [31:0] data;
  } fault_trial_t;

  // One unmapped beat, which leaves with copy_error 2 to destination src
  task automatic fault_beat(int src, output bit [15:0] handle);
    desc_t d = make_desc(G_PAIR, UNKNOWN_PASID, pool_page(src), src);
    handle = d[HANDLE_MSB:HANDLE_LSB];
    ingress.push(d);
    drain();
  endtask

  task automatic fault_clear();
    axi_write(ADDR_FAULT_INFO, 32'h8000_0000, 4'b1000);
  endtask

  // The model checks every field of the read as well
  task automatic fault_expect(bit valid, bit overflow, bit [15:0] handle, string what);
    bit [31:0] data;
    axi_read(ADDR_FAULT_INFO, data);
    if (data[31] != valid || data[30] != overflow || (valid && data[15:0] != handle))
      model.error($sformatf("%s: FAULT_INFO %h, expected valid %0d, overflow %0d%s", what, data, valid, overflow,
                            valid ? $sformatf(", handle %h", handle) : ""));
  endtask

  // After a clear, and a first beat if valid_before is set, an unmapped
  // beat, a clear, a read of FAULT_INFO and core_rst_n start the given
  // number of core cycles after cfg edge S; a negative figure leaves one
  // out. Gives, counted from S, the edge at which the record took the beat,
  // the cfg edge at which bvalid rose, the edge whose record the read
  // returned and the edge before core_rst_n fell.
  task automatic fault_trial(bit valid_before, int beat_at, int clear_at, int read_at, int reset_at,
                             output fault_trial_t t);
    axi_op  wop;
    axi_op  rop;
    desc_t  d;
    longint start;
    int     last = beat_at;
    if (clear_at > last) last = clear_at;
    if (read_at > last) last = read_at;
    if (reset_at > last) last = reset_at;

    fault_clear();
    t.first = 0;
    if (valid_before) fault_beat(1, t.first);
    while (!is_cfg_edge(edge_count)) next_edge();
    start = edge_count;
    for (int e = 0; e <= last; e++) begin
      if (e == beat_at) begin
        d        = make_desc(G_PAIR, UNKNOWN_PASID, pool_page(3), 3);
        t.handle = d[HANDLE_MSB:HANDLE_LSB];
        ingress.push(d);
      end
      if (e == clear_at) begin
        wop = axi.write(ADDR_FAULT_INFO, 32'h8000_0000, 4'b1000);
        wop.aw_delay = 0;
        wop.w_delay  = 0;
      end
      if (e == read_at) rop = axi.read(ADDR_FAULT_INFO);
      if (e == reset_at) want_core_rst_n = 0;
      next_edge();
    end

    t.taken = -1;
    t.rise  = -1;
    t.read  = -1;
    t.reset = -1;
    t.data  = 0;
    if (reset_at >= 0) begin
      t.reset = model.core_assert_edge - start;
      while (edge_count < model.core_assert_edge + 16) next_edge();
      want_core_rst_n = 1;
      settle(1);
      wait_ready();
    end
    if (wop != null) begin
      wait_op(wop);
      t.rise = wop.bvalid_edge - 2 - start;
    end
    if (rop != null) begin
      wait_op(rop);
      t.read = rop.rvalid_edge - READ_RECORD_LAG - start;
      t.data = rop.rdata;
    end
    drain();
    if (beat_at >= 0) t.taken = sink.last_beat + 1 - start;
  endtask

  // The clear's core edges are bvalid edge + 1 and + 2. The beat is taken
  // at each edge from bvalid edge - 1 to + 4, and for each the read returns
  // the record after the bvalid edge, + 2 and + 4. The first trial finds the
  // offsets, and every later one must land exactly.
  task automatic fault_clear_sweep();
    fault_trial_t t;
    longint       beat_offset;
    longint       read_offset;
    string        what;

    fault_trial(0, 16, 16, 16, -1, t);
    beat_offset = t.taken - t.rise;
    read_offset = t.read - t.rise;
    for (int valid_before = 0; valid_before < 2; valid_before++) begin
      for (int at = -1; at <= 4; at++) begin
        for (int read_at = 0; read_at <= 4; read_at += 2) begin
          what = $sformatf("clear at bvalid edge + 1 and + 2, beat taken at + %0d, read after + %0d, %s before", at,
                           read_at, valid_before ? "valid" : "empty");
          fault_trial(valid_before, int'(16 + at - beat_offset), 16, int'(16 + read_at - read_offset), -1, t);
          if (t.taken - t.rise != at || t.read - t.rise != read_at)
            model.error($sformatf("%s: beat taken at + %0d and read after + %0d", what, t.taken - t.rise,
                                  t.read - t.rise));
          fault_expect(at > 2, 0, t.handle, what);
        end
      end
    end
  endtask

  // A read returns the record after one edge E, so a beat taken at E shows
  // and one taken at E + 1 does not
  task automatic fault_read_sweep(output longint beat_delay, output longint read_delay);
    fault_trial_t t;
    longint       offset;
    string        what;
    bit           shows;

    fault_trial(0, 16, -1, 16, -1, t);
    beat_delay = t.taken - 16;
    read_delay = t.read - 16;
    offset     = t.taken - t.read;
    for (int valid_before = 0; valid_before < 2; valid_before++) begin
      for (int at = -2; at <= 2; at++) begin
        what = $sformatf("read of the record after E, beat taken at E %s %0d, %s before", at < 0 ? "-" : "+",
                         at < 0 ? -at : at, valid_before ? "valid" : "empty");
        fault_trial(valid_before, int'(16 + at - offset), -1, 16, -1, t);
        if (t.taken - t.read != at) model.error($sformatf("%s: beat taken at E + %0d", what, t.taken - t.read));
        shows = at <= 0;
        if (t.data[31] != (valid_before || shows) || t.data[30] != (valid_before && shows) ||
            (t.data[31] && t.data[15:0] != (valid_before ? t.first : t.handle)))
          model.error($sformatf("%s: FAULT_INFO %h", what, t.data));
        fault_expect(1, valid_before, valid_before ? t.first : t.handle, what);
      end
    end
  endtask

  // core_rst_n falls after edge k, and the record takes the reset from edge
  // k + 3, so a beat that leaves at k + 2 is not recorded. Beats leave at k
  // to k + 2, and reads return the record after k + 1 and k + 3.
  task automatic fault_core_reset_sweep(longint beat_delay, longint read_delay);
    fault_trial_t t;
    string        what;
    bit           shows;

    for (int valid_before = 0; valid_before < 2; valid_before++) begin
      for (int leave = 0; leave <= 2; leave++) begin
        for (int read_at = 1; read_at <= 3; read_at += 2) begin
          what = $sformatf("core_rst_n after edge k, beat left at k + %0d, read after k + %0d, %s before", leave,
                           read_at, valid_before ? "valid" : "empty");
          fault_trial(valid_before, int'(16 + read_delay - read_at + leave + 1 - beat_delay), -1, 16,
                      int'(16 + read_delay - read_at), t);
          if (t.taken - 1 - t.reset != leave || t.read - t.reset != read_at)
            model.error($sformatf("%s: beat left at k + %0d and read after k + %0d", what, t.taken - 1 - t.reset,
                                  t.read - t.reset));
          shows = read_at == 1 && leave == 0;
          if (t.data[31] != (shows || (valid_before && read_at == 1)) || t.data[30] != (shows && valid_before))
            model.error($sformatf("%s: FAULT_INFO %h", what, t.data));
          fault_expect(0, 0, 0, what);
        end
      end
    end
  endtask

  task automatic fault_overflow();
    bit [15:0] first;
    bit [15:0] handle;
    bit [31:0] data;
    axi_op     rops [4];
    longint    beat_delay;
    longint    read_delay;

    model.phase = "fault_overflow";

    // First, second and third error after a clear
    fault_clear();
    fault_expect(0, 0, 0, "FAULT_INFO after a clear");
    fault_beat(5, first);
    fault_expect(1, 0, first, "first error after a clear");
    fault_beat(6, handle);
    fault_expect(1, 1, first, "second error");
    fault_beat(7, handle);
    fault_expect(1, 1, first, "third error");

    // Writes that leave the record as it is
    axi_write(ADDR_FAULT_INFO, 32'h4000_0000);
    fault_expect(1, 1, first, "write of 1 to overflow alone");
    axi_write(ADDR_FAULT_INFO, 32'h7FFF_FFFF);
    fault_expect(1, 1, first, "write of 0 to bit 31");
    axi_write(ADDR_FAULT_INFO, 32'hFFFF_FFFF, 4'b0111);
    fault_expect(1, 1, first, "write of bit 31 without byte 3");

    // Clear with overflow set
    fault_clear();
    fault_expect(0, 0, 0, "clear with overflow set");
    axi_read(ADDR_FAULT_ADDR_L, data);
    axi_read(ADDR_FAULT_ADDR_H, data);
    fault_beat(8, first);
    fault_expect(1, 0, first, "first error after clearing an overflow");

    fault_clear_sweep();
    fault_read_sweep(beat_delay, read_delay);
    fault_core_reset_sweep(beat_delay, read_delay);

    // core_rst_n alone under traffic with overflow set, reads during the
    // reset and from its release
    fault_clear();
    fault_beat(1, first);
    fault_beat(2, handle);
    fault_expect(1, 1, first, "overflow before core_rst_n");
    push_random(60, 1, 10, 20);
    while (!ingress.idle()) next_edge();
    settle(4);
    want_core_rst_n = 0;
    settle(6);
    axi_read(ADDR_FAULT_INFO, data);
    if (data[31:30] != 0) model.error($sformatf("FAULT_INFO %h during core_rst_n", data));
    while (edge_count < model.core_assert_edge + 16) next_edge();
    want_core_rst_n = 1;
    foreach (rops[i]) rops[i] = axi.read(ADDR_FAULT_INFO);
    foreach (rops[i]) begin
      wait_op(rops[i]);
      if (rops[i].rdata[31:30] != 0)
        model.error($sformatf("read %0d after core_rst_n: FAULT_INFO %h", i, rops[i].rdata));
    end
    if (rops[0].rvalid_edge - READ_RECORD_LAG > model.core_release_edge + 8)
      model.error($sformatf("first read after core_rst_n returned the record after edge %0d, released at %0d",
                            rops[0].rvalid_edge - READ_RECORD_LAG, model.core_release_edge));
    wait_ready();
    drain();
    fault_beat(4, first);
    fault_expect(1, 0, first, "first error after core_rst_n");

    // cfg_rst_n alone keeps the record, overflow included
    fault_beat(9, handle);
    fault_expect(1, 1, first, "overflow before cfg_rst_n");
    want_cfg_rst_n = 0;
    settle(34);
    want_cfg_rst_n = 1;
    settle(4);
    wait_ready();
    fault_expect(1, 1, first, "overflow after cfg_rst_n alone");
    axi_read(ADDR_FAULT_ADDR_L, data);
    axi_read(ADDR_FAULT_ADDR_H, data);
    fault_clear();
    fault_expect(0, 0, 0, "clear after cfg_rst_n");
    setup_tables(0);

    model.phase = "";
  endtask

  // ==========================================================================
  // Test: table writes under traffic and cfg_rst_n
  // ==========================================================================

  task automatic group_writes(int cycles);
    longint stop = edge_count + cycles;
    while (edge_count < stop) begin
      settle(rng.range(10, 40));
      axi_write(ADDR_GROUP_BASE + 12'(4 * (10 + rng.below(4))), 32'(rng.next64()), 4'(rng.below(16)));
    end
  endtask

  task automatic test_tables();
    bit [19:0] x = ctx_pasid(5);
    bit [19:0] y = 20'h0_7777;
    bit [35:0] p;
    axi_op     op;

    power_up();
    setup_tables(4);
    xlat.lat_min = 1;
    xlat.lat_max = 8;

    // Group writes under traffic
    fork
      begin
        longint at = edge_count;
        for (int i = 0; i < 300; i++) begin
          at += rng.range(0, 3);
          ingress.push(make_desc(10 + rng.below(4), ctx_pasid(rng.below(8)), random_page(32, 0), rng.below(16)),
                       at);
        end
      end
      group_writes(1500);
    join
    drain(40000);

    // Destination enables under traffic
    fork
      begin
        longint at = edge_count;
        for (int i = 0; i < 200; i++) begin
          at += rng.range(0, 3);
          ingress.push(make_desc(rng.below(14), ctx_pasid(rng.below(8)), random_page(32, 0), rng.below(16)), at);
        end
      end
      enable_writes(1000);
    join
    drain(40000);
    axi_write(ADDR_DEST_ENABLE, 32'h0000_FFFF);

    // Context rewrite from PASID x to y under traffic
    for (int i = 0; i < 16; i++) ingress.push(make_desc(G_LOW8, x, pool_page(i), 12));
    drain();
    p = pool_page(20);
    xlat.hold_page(x, p);
    ingress.push(make_desc(G_LOW8, x, p, 12));
    fork
      begin
        longint at = edge_count;
        for (int i = 0; i < 200; i++) begin
          at += rng.range(0, 3);
          ingress.push(make_desc(G_LOW8, i % 2 ? x : y, pool_page(rng.below(16)), 12), at);
        end
      end
      begin
        settle(100);
        op = axi.write(ADDR_CONTEXT_BASE + 12'h14, {1'b1, 11'b0, y});
        settle(150);
        xlat.release_page(x, p);
        wait_op(op);
      end
    join
    drain(40000);

    // Unchanged value and invalid to valid take effect at once
    p = fresh_page();
    xlat.hold_page(y, p);
    ingress.push(make_desc(G_ONE, y, p, 0));
    settle(60);
    axi_write(ADDR_CONTEXT_BASE + 12'h14, {1'b1, 11'b0, y});
    axi_write(ADDR_CONTEXT_BASE + 12'h24, {1'b1, 11'b0, 20'h0_9999});
    ingress.push(make_desc(G_ONE, 20'h0_9999, pool_page(5), 0));
    settle(40);
    xlat.release_page(y, p);
    drain();

    // Context cleared under traffic
    fork
      push_random(150, 3, 10, 0);
      begin
        settle(80);
        axi_write(ADDR_CONTEXT_BASE + 12'h18, 32'h0);
      end
    join
    drain(40000);

    // cfg_rst_n under traffic with requests outstanding and a held context write
    for (int round = 0; round < 4; round++) begin
      setup_tables(4);
      axi_write(ADDR_DEST_ENABLE, {16'b0, 16'(rng.next64()) | 16'h0204});
      p = fresh_page();
      xlat.hold_page(ctx_pasid(2), p);
      ingress.push(make_desc(G_PAIR, ctx_pasid(2), p, 0));
      push_random(60, 2, 10, 0);
      settle(rng.range(60, 120));
      op = axi.write(ADDR_CONTEXT_BASE + 12'h08, {1'b1, 11'b0, 20'h0_2222});
      settle(rng.range(2, 12) + round);
      want_cfg_rst_n = 0;
      void'(axi.read(ADDR_GROUP_BASE));
      settle(32);
      want_cfg_rst_n = 1;
      settle(rng.range(0, 3));
      ingress.push(random_desc(10, 0));
      settle(40);
      xlat.release_page(ctx_pasid(2), p);
      drain(40000);
      read_expect(ADDR_DEST_ENABLE, 32'h0000_FFFF, "DEST_ENABLE after cfg_rst_n");
    end
    setup_tables(4);
    push_random(100, 2, 14, 0);
    drain(40000);

    cfg_reset_hit_copies();
    pasid_in_two_contexts();
  endtask

  // HIT copies of context 3, page x, wait in destination 5 while the copy
  // port is full of other beats (modes 0 and 1) or behind a REQUESTED head
  // (mode 2). cfg_rst_n alone clears the tables. The agent then invalidates
  // the page and reuses it (mode 0), or software gives context 3 another
  // PASID and the agent invalidates everything (modes 1 and 2). Every
  // watched copy must leave with copy_error 3.
  task automatic cfg_reset_hit_copies();
    bit [19:0] pa = ctx_pasid(3);
    bit [19:0] next_pasid = 20'h0_9009;
    bit [35:0] x;
    bit [35:0] y;
    bit [35:0] head;
    bit [15:0] watched[$];
    desc_t     d;
    int        tag_unused;

    model.phase = "cfg_reset_hit_copies";
    for (int mode = 0; mode < 3; mode++) begin
      setup_tables(0);
      watched.delete();
      x = fresh_page();
      y = fresh_page();
      warm(G_ONE, pa, x, 0);
      warm(G_NINE, pa, y, 0);
      if (mode < 2) begin
        sink.force_low = 1;
        for (int i = 0; i < 6; i++) ingress.push(make_desc(G_NINE, pa, y, 0));
        settle(30);
      end else begin
        head = fresh_page();
        xlat.hold_page(pa, head);
        ingress.push(make_desc(G_ONE, pa, head, 0));
        wait_tag(pa, head, tag_unused);
      end
      for (int i = 0; i < 3; i++) begin
        d = make_desc(G_ONE, pa, x, 0);
        watched.push_back(d[HANDLE_MSB:HANDLE_LSB]);
        ingress.push(d);
      end
      settle(40);

      want_cfg_rst_n = 0;
      settle(32);
      want_cfg_rst_n = 1;
      settle(4);
      wait_ready();
      setup_groups_only();
      if (mode == 0) begin
        xlat.schedule_invalidation(KIND_INV_PAGE, pa, x, 0);
      end else begin
        axi_write(ADDR_CONTEXT_BASE + 12'h0C, {1'b1, 11'b0, next_pasid});
        xlat.schedule_invalidation(KIND_INV_ALL, 0, 0, 0);
      end
      settle(60);
      if (mode == 2) xlat.release_page(pa, head);
      sink.force_low = 0;
      drain();
      foreach (watched[i]) begin
        if (!sink.error_of.exists({watched[i], 4'd5}))
          model.error($sformatf("HIT copy (handle %h) held across cfg_rst_n did not leave", watched[i]));
        else if (sink.error_of[{watched[i], 4'd5}] != int'(ERROR_ABORTED))
          model.error($sformatf("HIT copy (handle %h) held across cfg_rst_n left with copy_error %0d, expected 3",
                                watched[i], sink.error_of[{watched[i], 4'd5}]));
      end
    end
    setup_tables(0);
    model.phase = "";
  endtask

  task automatic setup_groups_only();
    for (int g = 0; g < 10; g++) axi_write(ADDR_GROUP_BASE + 12'(4 * g), {16'b0, GROUP_INIT[g]});
  endtask

  // Context 3 holds a PASID and a head copy of context 3 waits for its
  // completion. The PASID is written into context 1, which was invalid, and
  // takes effect at once with OKAY. New copies of that PASID then take
  // context 1 and request the same page with a tag of their own. Both
  // completions must reach their own copies, and a page invalidation of the
  // PASID must reach the HIT copies and cache entries of both contexts.
  task automatic pasid_in_two_contexts();
    bit [19:0] pa = ctx_pasid(3);
    bit [35:0] x;
    bit [35:0] z;
    bit [31:0] data;
    int        tag;
    axi_op     op;

    model.phase = "pasid_in_two_contexts";
    setup_tables(0);
    axi_write(ADDR_CONTEXT_BASE + 12'h04, 32'h0);
    for (int round = 0; round < 2; round++) begin
      x = fresh_page();
      z = fresh_page();
      warm(G_NINE, pa, z, 0);
      xlat.hold_page(pa, x);
      ingress.push(make_desc(G_ONE, pa, x, 0));
      wait_tag(pa, x, tag);
      op = axi.write(ADDR_CONTEXT_BASE + 12'h04, {1'b1, 11'b0, pa});
      wait_op(op);
      if (op.resp != RESP_OKAY) model.error($sformatf("write of a PASID into a second context answered %0d", op.resp));
      read_expect(ADDR_CONTEXT_BASE + 12'h04, {1'b1, 11'b0, pa}, "context 1 after taking the PASID of context 3");
      ingress.push(make_desc(G_ONE, pa, x, 0));
      ingress.push(make_desc(G_NINE, pa, x, 0));
      ingress.push(make_desc(G_NINE, pa, z, 0));
      settle(80);
      xlat.release_page(pa, x);
      drain();

      // Context 1 now has x and z cached, context 3 has x in destination 5
      // and z in destination 9. Other beats fill the stopped copy port first,
      // so the copies of x and z stay in their queues.
      warm(G_LOW8, ctx_pasid(0), pool_page(0), 12);
      sink.force_low = 1;
      for (int i = 0; i < 2; i++) ingress.push(make_desc(G_LOW8, ctx_pasid(0), pool_page(0), 12));
      settle(30);
      ingress.push(make_desc(G_ONE, pa, x, 0));
      ingress.push(make_desc(G_NINE, pa, z, 0));
      settle(40);
      if (round == 0) xlat.schedule_invalidation(KIND_INV_PAGE, pa, x, 0);
      else xlat.schedule_invalidation(KIND_INV_PASID, pa, 0, 0);
      settle(round == 0 ? 60 : 600);
      sink.force_low = 0;
      drain();

      // Context 1 cleared again; its copies are gone, and context 3 serves
      axi_write(ADDR_CONTEXT_BASE + 12'h04, 32'h0);
      ingress.push(make_desc(G_PAIR, pa, x, 0));
      ingress.push(make_desc(G_PAIR, pa, z, 0));
      drain();
    end
    axi_write(ADDR_CONTEXT_BASE + 12'h04, {1'b1, 11'b0, ctx_pasid(1)});
    model.phase = "";
  endtask

  // ==========================================================================
  // Test: destination enables
  // ==========================================================================

  desc_t enable_sent [$];

  task automatic enable_writes(int cycles);
    longint stop = edge_count + cycles;
    while (edge_count < stop) begin
      settle(rng.range(10, 40));
      axi_write(ADDR_DEST_ENABLE, 32'(rng.next64() | rng.next64()), 4'(rng.below(16)));
    end
  endtask

  // Each byte lane alone, none, and the reserved lanes and bits
  task automatic enable_strobes();
    axi_write(ADDR_DEST_ENABLE, 32'h0000_0000, 4'b0001);
    read_expect(ADDR_DEST_ENABLE, 32'h0000_FF00, "DEST_ENABLE after clearing byte 0 alone");
    axi_write(ADDR_DEST_ENABLE, 32'h0000_0000, 4'b0010);
    read_expect(ADDR_DEST_ENABLE, 32'h0000_0000, "DEST_ENABLE after clearing byte 1 alone");
    axi_write(ADDR_DEST_ENABLE, 32'hFFFF_5AA5, 4'b0001);
    read_expect(ADDR_DEST_ENABLE, 32'h0000_00A5, "DEST_ENABLE after writing byte 0 alone");
    axi_write(ADDR_DEST_ENABLE, 32'hFFFF_5AC3, 4'b0010);
    read_expect(ADDR_DEST_ENABLE, 32'h0000_5AA5, "DEST_ENABLE after writing byte 1 alone");
    axi_write(ADDR_DEST_ENABLE, 32'h0000_0000, 4'b0000);
    read_expect(ADDR_DEST_ENABLE, 32'h0000_5AA5, "DEST_ENABLE after a write without strobes");
    axi_write(ADDR_DEST_ENABLE, 32'hFFFF_0000, 4'b1100);
    read_expect(ADDR_DEST_ENABLE, 32'h0000_5AA5, "DEST_ENABLE after a write of the reserved bytes alone");
    axi_write(ADDR_DEST_ENABLE, 32'hFFFF_C33C);
    read_expect(ADDR_DEST_ENABLE, 32'h0000_C33C, "DEST_ENABLE after a write with reserved bits set");
    axi_write(ADDR_DEST_ENABLE + 12'h3, 32'hFFFF_FFFF, 4'b0011);
    read_expect(ADDR_DEST_ENABLE + 12'h2, 32'h0000_FFFF, "DEST_ENABLE through an unaligned address");
  endtask

  // Bitmaps that setup_tables and setup_spread_groups write
  function automatic bit [15:0] group_bitmap(int group);
    int d = (group - G_SPREAD) % 16;
    if (group < 10) return GROUP_INIT[group];
    if (group >= G_SPREAD && group < G_SPREAD + 16) return 16'b1 << d;
    if (group >= G_SPREAD + 16 && group < G_SPREAD + 32) return (16'b1 << d) | (16'b1 << ((d + 1) % 16));
    return 16'h0000;
  endfunction

  function automatic bit [15:0] expected_ports(desc_t d, bit [15:0] enable);
    return group_bitmap(int'(d[GROUP_MSB:GROUP_LSB])) & enable & ~(16'b1 << d[SRC_PORT_MSB:SRC_PORT_LSB]);
  endfunction

  // A drained descriptor left copies with copy_error 0 at exactly the ports
  // of mask, or with mask empty one unmapped beat at src_port
  task automatic expect_ports(desc_t d, bit [15:0] mask, string what);
    bit [15:0] h = d[HANDLE_MSB:HANDLE_LSB];
    int        src = int'(d[SRC_PORT_MSB:SRC_PORT_LSB]);
    bit        due;
    int        err;
    for (int p = 0; p < DEST_COUNT; p++) begin
      due = mask == 0 ? p == src : mask[p];
      err = mask == 0 ? int'(ERROR_UNMAPPED) : int'(ERROR_NONE);
      if (!sink.error_of.exists({h, 4'(p)})) begin
        if (due) model.error($sformatf("%s (handle %h): no beat at port %0d", what, h, p));
      end else if (!due) begin
        model.error($sformatf("%s (handle %h): beat at port %0d, expected only %h", what, h, p, mask));
      end else if (sink.error_of[{h, 4'(p)}] != err) begin
        model.error($sformatf("%s (handle %h): beat at port %0d with copy_error %0d, expected %0d", what, h, p,
                              sink.error_of[{h, 4'(p)}], err));
      end
    end
  endtask

  task automatic enable_case(int group, int src, bit [15:0] enable, string what);
    desc_t d = make_desc(group, ctx_pasid(2), pool_page(rng.below(4)), src);
    axi_write(ADDR_DEST_ENABLE, {16'hFFFF, enable});
    ingress.push(d);
    drain();
    expect_ports(d, expected_ports(d, enable), what);
  endtask

  task automatic wait_drained(int limit = 20000);
    int n = 0;
    while (model.inflight_count() != 0 && n < limit) begin
      next_edge();
      n++;
    end
    if (model.inflight_count() != 0)
      model.error($sformatf("no drain under CONTROL.hold in %0d cycles: %s", limit, model.drain_report()));
  endtask

  // Firmware's sequence for a port whose link goes down or comes back
  task automatic set_enables_drained(bit [15:0] value, output longint done_edge);
    axi_op op;
    axi_write(ADDR_CONTROL, 32'h1);
    wait_drained();
    op = axi.write(ADDR_DEST_ENABLE, {16'b0, value});
    wait_op(op);
    done_edge = op.done_edge;
    axi_write(ADDR_CONTROL, 32'h0);
  endtask

  // Descriptors at random gaps to groups that hold destination dest
  task automatic enable_traffic(int dest, int count, int gap_max);
    int     groups [5];
    longint at = edge_count;
    desc_t  d;
    groups = '{G_ALL, dest < 8 ? G_LOW8 : G_HIGH8, G_SPREAD + dest, G_SPREAD + 16 + dest, G_PAIR};
    enable_sent.delete();
    for (int i = 0; i < count; i++) begin
      at += rng.range(0, gap_max);
      d = make_desc(groups[rng.below(5)], ctx_pasid(rng.below(8)), random_page(32, 0), rng.below(16));
      enable_sent.push_back(d);
      ingress.push(d, at);
    end
  endtask

  task automatic test_dest_enable();
    bit [19:0] pa = ctx_pasid(2);
    int        ports [2] = '{4, 13};
    int        dest;
    int        tag;
    int        latency;
    bit [15:0] h;
    bit [15:0] enables;
    bit [35:0] p;
    desc_t     d;
    desc_t     batch [$];
    axi_op     op;
    longint    a;
    longint    f;
    longint    off_edge;
    longint    on_edge;
    longint    off_issue;
    longint    on_issue;

    power_up();
    read_expect(ADDR_DEST_ENABLE, 32'h0000_FFFF, "DEST_ENABLE after reset");
    enable_strobes();
    setup_tables(0);
    setup_spread_groups();
    xlat.lat_min = 1;
    xlat.lat_max = 6;
    for (int i = 0; i < 4; i++) begin
      warm(G_ALL, pa, pool_page(i), 0);
      warm(G_ALL, pa, pool_page(i), 15);
    end

    // Each destination disabled alone, then enabled alone
    model.phase = "one destination";
    for (int e = 0; e < 2; e++) begin
      for (int i = 0; i < 16; i++) begin
        enables = e == 0 ? ~(16'b1 << i) : 16'b1 << i;
        enable_case(G_ALL, (i + 5) % 16, enables, $sformatf("G_ALL with DEST_ENABLE %h", enables));
      end
    end

    // src_port and the enables together
    model.phase = "src_port";
    enable_case(G_ALL, 7, 16'hFF7F, "G_ALL from port 7 with port 7 disabled");
    enable_case(G_ALL, 7, 16'h0080, "G_ALL from port 7 with port 7 enabled alone");
    enable_case(G_ALL, 7, 16'h0180, "G_ALL from port 7 with ports 7 and 8 enabled");
    enable_case(G_ALL, 7, 16'h0000, "G_ALL with every port disabled");
    enable_case(G_PAIR, 2, 16'hFDFF, "G_PAIR from port 2 with port 9 disabled");
    enable_case(G_PAIR, 5, 16'hFFFB, "G_PAIR from port 5 with port 2 disabled");
    enable_case(G_ONE, 5, 16'hFFDF, "G_ONE from its own disabled port");
    enable_case(G_SELF, 3, 16'hFFFF, "G_SELF from its own port");
    enable_case(G_TRIO, 10, 16'hEFFD, "G_TRIO from port 10 with ports 1 and 12 disabled");
    enable_case(G_TRIO, 10, 16'hFFFD, "G_TRIO from port 10 with port 1 disabled");
    enable_case(G_TRIO, 1, 16'hFBFF, "G_TRIO from port 1 with port 10 disabled");

    // Every destination of a group disabled, among mapped descriptors
    model.phase = "group disabled";
    axi_write(ADDR_DEST_ENABLE, 32'h0000_FF00);
    batch.delete();
    for (int i = 0; i < 16; i++) begin
      d = make_desc(i % 2 ? G_HIGH8 : G_LOW8, pa, pool_page(i % 4), i);
      batch.push_back(d);
      ingress.push(d);
    end
    drain();
    foreach (batch[i]) expect_ports(batch[i], expected_ports(batch[i], 16'hFF00), "G_LOW8 and G_HIGH8 with ports 0 to 7 disabled");

    // First copy of an all-hit write with some of its ports disabled
    model.phase = "first copy";
    axi_write(ADDR_DEST_ENABLE, 32'h0000_FF0F);
    for (int i = 0; i < 4; i++) begin
      d = make_desc(G_LOW8, pa, pool_page(i), 12);
      h = d[HANDLE_MSB:HANDLE_LSB];
      settle(40);
      ingress.push(d);
      drain();
      expect_ports(d, 16'h000F, "G_LOW8 with ports 4 to 7 disabled");
      latency = int'(sink.first_beat_edge[h] - ingress.accept_edge_of[h]);
      if (latency > 9)
        model.error($sformatf("first copy of an all-hit write with ports disabled left %0d cycles after acceptance",
                              latency));
    end
    axi_write(ADDR_DEST_ENABLE, 32'h0000_FFFF);

    // A port taken out and put back under traffic by the drain sequence
    foreach (ports[i]) begin
      dest = ports[i];
      model.phase = $sformatf("drained change of port %0d", dest);
      enable_traffic(dest, 150, 4);
      settle(150);
      set_enables_drained(~(16'b1 << dest), off_edge);
      settle(200);
      set_enables_drained(16'hFFFF, on_edge);
      drain(40000);
      foreach (enable_sent[j]) begin
        h   = enable_sent[j][HANDLE_MSB:HANDLE_LSB];
        a   = ingress.accept_edge_of[h];
        enables = a > off_edge && a < on_edge ? ~(16'b1 << dest) : 16'hFFFF;
        expect_ports(enable_sent[j], expected_ports(enable_sent[j], enables),
                     $sformatf("descriptor accepted at edge %0d, port %0d disabled at %0d and enabled at %0d", a, dest,
                               off_edge, on_edge));
      end
    end

    // The same without hold. Descriptors with a beat before the write keep
    // the old enables, and those accepted after its response take the new
    // ones. The rest may take either.
    dest = 9;
    model.phase = "free change of port 9";
    enable_traffic(dest, 150, 3);
    settle(100);
    off_issue = edge_count;
    op = axi.write(ADDR_DEST_ENABLE, {16'b0, ~(16'b1 << dest)});
    wait_op(op);
    off_edge = op.done_edge;
    settle(150);
    on_issue = edge_count;
    op = axi.write(ADDR_DEST_ENABLE, 32'h0000_FFFF);
    wait_op(op);
    on_edge = op.done_edge;
    drain(40000);
    foreach (enable_sent[j]) begin
      h = enable_sent[j][HANDLE_MSB:HANDLE_LSB];
      a = ingress.accept_edge_of[h];
      f = sink.first_beat_edge[h];
      if (f < off_issue || a > on_edge) enables = 16'hFFFF;
      else if (a > off_edge && f < on_issue) enables = ~(16'b1 << dest);
      else continue;
      expect_ports(enable_sent[j], expected_ports(enable_sent[j], enables),
                   $sformatf("descriptor accepted at edge %0d, port %0d disabled at %0d and enabled at %0d without hold",
                             a, dest, off_edge, on_edge));
    end

    // Copies fanned out before their ports are disabled still leave, from
    // behind a withheld completion and from a stopped copy port
    model.phase = "fanned out";
    p = fresh_page();
    xlat.hold_page(pa, p);
    batch.delete();
    for (int i = 0; i < 3; i++) begin
      d = make_desc(G_SPREAD + 16 + 6, pa, p, 0);
      batch.push_back(d);
      ingress.push(d);
    end
    wait_tag(pa, p, tag);
    settle(30);
    axi_write(ADDR_DEST_ENABLE, 32'h0000_FF3F);
    d = make_desc(G_SPREAD + 16 + 6, pa, p, 0);
    ingress.push(d);
    settle(30);
    xlat.release_page(pa, p);
    drain();
    foreach (batch[i]) expect_ports(batch[i], 16'h00C0, "copy waiting for its completion when its port was disabled");
    expect_ports(d, 16'h0000, "descriptor accepted after every port of its group was disabled");

    axi_write(ADDR_DEST_ENABLE, 32'h0000_FFFF);
    sink.force_low = 1;
    batch.delete();
    for (int i = 0; i < 3; i++) begin
      d = make_desc(G_LOW8, pa, pool_page(i), 12);
      batch.push_back(d);
      ingress.push(d);
    end
    for (int n = 0; n < 400 && !ingress.idle(); n++) next_edge();
    settle(20);
    axi_write(ADDR_DEST_ENABLE, 32'h0000_FF00);
    d = make_desc(G_LOW8, pa, pool_page(3), 12);
    ingress.push(d);
    settle(20);
    sink.force_low = 0;
    drain();
    foreach (batch[i]) expect_ports(batch[i], 16'h00FF, "copy at the stopped copy port when its port was disabled");
    expect_ports(d, 16'h0000, "descriptor accepted after every port of its group was disabled");

    // cfg_rst_n sets every enable again, also when it cuts a write to
    // DEST_ENABLE short
    for (int round = 0; round < 2; round++) begin
      model.phase = $sformatf("cfg_rst_n round %0d", round);
      axi_write(ADDR_DEST_ENABLE, 32'h0000_1234);
      push_random(20, 2, 10, 0);
      settle(20);
      if (round == 1) begin
        void'(axi.write(ADDR_DEST_ENABLE, 32'h0000_0000));
        settle(rng.range(0, 6));
      end
      want_cfg_rst_n = 0;
      settle(32);
      want_cfg_rst_n = 1;
      settle(4);
      wait_ready();
      drain(40000);
      read_expect(ADDR_DEST_ENABLE, 32'h0000_FFFF, "DEST_ENABLE after cfg_rst_n");
      setup_tables(0);
      setup_spread_groups();
      d = make_desc(G_ALL, pa, pool_page(0), 9);
      ingress.push(d);
      drain();
      expect_ports(d, 16'hFDFF, "G_ALL after cfg_rst_n");
    end

    // Enables written at random under random traffic
    model.phase = "random";
    fork
      push_random(300, 3, 16, 2);
      enable_writes(1500);
    join
    drain(40000);
    model.phase = "";
  endtask

  // ==========================================================================
  // Test: resets alone and together, in every phase of the divided clocks
  // ==========================================================================

  task automatic test_resets();
    scan_prelude();
    power_up(0);
    setup_tables();
    xlat.lat_min = 1;
    xlat.lat_max = 10;

    for (int i = 0; i < 24; i++) begin
      int        which = i % 6;
      int        phase = (i / 6 + i) % 4;
      bit        core = (which == 0 || which == 3 || which == 4);
      bit        cfg  = (which == 1 || which == 4 || which == 5);
      bit        xl   = (which == 2 || which == 3 || which == 4 || which == 5);
      bit [35:0] p    = fresh_page();
      bit [19:0] pa   = ctx_pasid(i % 8);
      longint    released;

      // Traffic with requests outstanding
      xlat.hold_page(pa, p);
      ingress.push(make_desc(G_PAIR, pa, p, 0));
      push_random(40, 3, 10, 2);
      settle(rng.range(30, 90));
      if (i % 3 == 0) xlat.schedule_invalidation(KIND_INV_PASID, ctx_pasid(rng.below(8)), 0, 0);
      while (((edge_count - sync_edge) % 4) != phase) next_edge();

      // Assert at the minimum length, then offer on every port
      // The offers start once the reset holds the ports, since transfers in
      // the first edges after the assertion still count
      want_core_rst_n = !core;
      want_cfg_rst_n  = !cfg;
      want_xlat_rst_n = !xl;
      settle(6);
      if (cfg) void'(axi.read(ADDR_GROUP_BASE + 12'h004));
      ingress.push(random_desc(10, 0));
      if (i % 2 == 0) begin
        settle(10);
        want_core_rst_n = 1;
        settle(16);
        want_cfg_rst_n = 1;
        settle(32);
        want_xlat_rst_n = 1;
      end else begin
        settle((xl ? 58 : cfg ? 26 : 10));
        want_core_rst_n = 1;
        want_cfg_rst_n  = 1;
        want_xlat_rst_n = 1;
      end
      settle(1);
      released = edge_count;
      if (core) wait_ready();
      if (cfg) setup_tables(0);
      xlat.release_page(pa, p);
      drain(40000);
      if (core && ingress.last_accept < released)
        model.error("descriptor offered across core_rst_n was not accepted");
    end

    // div_sync again in the same phase
    while (((edge_count + 1 - sync_edge) % 4) != 0) next_edge();
    want_sync = 1;
    push_random(100, 2, 10, 2);
    drain(40000);

    reset_between_edges();
    xlat_then_cfg_reset();
    setup_tables(0);
    held_write_over_walk();
  endtask

  // Each reset falls between clock edges while a completion is offered with
  // xlat_rsp_ready high, at 1,250, 600 and 100 ps ahead of the xlat_clk edge
  // of that transfer, and rises between edges too. Afterwards all 16 tags
  // must be in use at once, every destination must drain, and the counters
  // must agree with the transfers that the agents counted.
  task automatic reset_between_edges();
    real       ahead_ps [3] = '{1250.0, 600.0, 100.0};
    bit [35:0] p;
    bit [35:0] pages [16];
    bit [19:0] pa;
    bit [31:0] data;
    int        tag;
    int        r;
    int        m;
    real       before_ns;
    longint    x;

    model.phase = "reset_between_edges";
    setup_spread_groups();
    for (int i = 0; i < 9; i++) begin
      r  = i % 3;
      pa = ctx_pasid(i % 8);
      p  = fresh_page();
      before_ns = ahead_ps[i / 3] / 1000.0;

      // A completion due at xlat edge x, with traffic on the other ports
      xlat.hold_page(pa, p);
      ingress.push(make_desc(G_PAIR, pa, p, 0));
      wait_tag(pa, p, tag);
      push_random(12, 1, 10, 0);
      x = next_xlat_edge(edge_count + 16);
      xlat.schedule_completion(tag, x);
      xlat.release_page(pa, p);
      if (r == R_CFG) void'(axi.read(ADDR_GROUP_BASE + 12'h008));

      // The pin falls before_ns ahead of edge x, m core edges back
      m = int'($ceil(before_ns / period_ns));
      while (edge_count < x - m - 1) next_edge();
      reset_pin_at(r, 0, real'(m) * period_ns - before_ns);
      settle(r == R_CORE ? 17 : r == R_CFG ? 33 : 65);
      reset_pin_at(r, 1, period_ns * (0.15 + 0.3 * (i % 3)));
      settle(3);
      if (r != R_XLAT) wait_ready();
      if (r == R_CFG) begin
        setup_tables(0);
        setup_spread_groups();
      end
      drain(40000);

      // Every tag and every destination still serve
      xlat.hold_all = 1;
      for (int d = 0; d < 16; d++) begin
        pages[d] = fresh_page();
        ingress.push(make_desc(G_SPREAD + d, pa, pages[d], (d + 1) % 16));
      end
      for (int d = 0; d < 16; d++) wait_tag(pa, pages[d], tag, 1200);
      xlat.hold_all = 0;
      drain(40000);
      for (int c = 0; c < COUNTER_COUNT; c++) axi_read(ADDR_COUNTER_BASE + 12'(4 * c), data);
    end
    model.phase = "";
  endtask

  // ==========================================================================
  // Test: ing_ready at the edges of each reset
  // ==========================================================================

  bit        ready_watch;
  bit        ready_at [longint];
  bit [15:0] burst_handle [$];
  int        burst_dest [$];

  always @(negedge core_clk) if (ready_watch) ready_at[edge_count + 1] = (ing_ready === 1'b1);

  task automatic ready_tables();
    axi_write(ADDR_CONTEXT_BASE, {1'b1, 11'b0, ctx_pasid(0)});
    for (int d = 0; d < 16; d++) axi_write(ADDR_GROUP_BASE + 12'(4 * (G_SPREAD + d)), {16'b0, 16'b1 << d});
  endtask

  // One descriptor per destination in turn. Two such bursts into a drained
  // block put at most two copies in any slice, and its lookup stage 1 holds
  // two even while a full clear owns the cache port, so the fan-out never
  // stalls and ing_ready stays high unless a reset lowers it.
  task automatic offer_burst(int count);
    desc_t d;
    for (int i = 0; i < count; i++) begin
      d = make_desc(G_SPREAD + i % 16, ctx_pasid(0), pool_page(i % 16), (i + 1) % 16);
      burst_handle.push_back(d[HANDLE_MSB:HANDLE_LSB]);
      burst_dest.push_back(i % 16);
      ingress.push(d);
    end
  endtask

  function automatic int burst_at(longint e);
    foreach (burst_handle[i]) begin
      if (ingress.accept_edge_of.exists(burst_handle[i]) && ingress.accept_edge_of[burst_handle[i]] == e) return i;
    end
    return -1;
  endfunction

  function automatic string edge_name(longint e, longint base, string base_name);
    if (e == base) return base_name;
    if (base_name == "edge 1" && e > base) return $sformatf("edge %0d", e - base + 1);
    if (e < base) return $sformatf("%s - %0d", base_name, base - e);
    return $sformatf("%s + %0d", base_name, e - base);
  endfunction

  task automatic expect_ready(longint from, longint to, bit level, longint base, string base_name);
    longint first = -1;
    int     wrong = 0;
    string  seen;
    string  wanted;
    for (longint e = from; e <= to; e++) begin
      if (!ready_at.exists(e) || ready_at[e] != level) begin
        if (first < 0) first = e;
        wrong++;
      end
    end
    if (first < 0) return;
    if (!ready_at.exists(first)) seen = "not sampled";
    else if (ready_at[first]) seen = "high";
    else seen = "low";
    if (level) wanted = "high";
    else wanted = "low";
    model.error($sformatf("ing_ready %s at edge %0d (%s), expected %s; wrong at %0d of the %0d edges from %s to %s",
                          seen, first, edge_name(first, base, base_name), wanted, wrong, to - from + 1,
                          edge_name(from, base, base_name), edge_name(to, base, base_name)));
  endtask

  task automatic expect_copy(int i, bit [1:0] err, string what);
    bit [15:0] h    = burst_handle[i];
    int        dest = err == ERROR_UNMAPPED ? (burst_dest[i] + 1) % 16 : burst_dest[i];
    if (!sink.error_of.exists({h, 4'(dest)}))
      model.error($sformatf("%s (handle %h) left no beat at port %0d", what, h, dest));
    else if (sink.error_of[{h, 4'(dest)}] != int'(err))
      model.error($sformatf("%s (handle %h) left with copy_error %0d, expected %0d", what, h,
                            sink.error_of[{h, 4'(dest)}], err));
  endtask

  task automatic expect_burst_accept(longint e, string what, output int i);
    i = burst_at(e);
    if (i < 0) model.error($sformatf("no descriptor accepted at edge %0d (%s) although ing_valid was high", e, what));
  endtask

  // First edge from the release on at which ing_ready is high
  task automatic ready_rise(longint released, output longint rise);
    while (ing_ready !== 1'b1 && edge_count < released + 310) next_edge();
    settle(1);
    rise = released;
    while (rise <= edge_count && !(ready_at.exists(rise) && ready_at[rise])) rise++;
    if (rise - released > 300)
      model.error($sformatf("ing_ready still low %0d core cycles after the release", rise - released));
  endtask

  task automatic new_burst(int count);
    burst_handle.delete();
    burst_dest.delete();
    offer_burst(count);
  endtask

  // Edge 1 is k + 1. Descriptors accepted at edges 1 and 2 are dropped.
  task automatic ready_core_reset();
    longint k;
    longint r;
    longint rise;
    int     i;

    model.phase = "ready_resets core_rst_n";
    drain();
    new_burst(16);
    settle(4);
    k = edge_count;
    want_core_rst_n = 0;
    settle(16);
    r = edge_count;
    want_core_rst_n = 1;
    ready_rise(r + 1, rise);
    $display("FIGURE ready_after_core_release_cycles %0d", rise - (r + 1));
    drain();

    expect_ready(k - 2, k + 2, 1'b1, k + 1, "edge 1");
    expect_ready(k + 3, rise - 1, 1'b0, k + 1, "edge 1");
    if (rise - (r + 1) < 256)
      model.error($sformatf("ing_ready rose %0d core cycles after the release, before every cache could be cleared",
                            rise - (r + 1)));
    for (int e = 1; e <= 2; e++) begin
      expect_burst_accept(k + e, $sformatf("edge %0d", e), i);
      if (i >= 0 && sink.first_beat_edge.exists(burst_handle[i]))
        model.error($sformatf("descriptor accepted at edge %0d (handle %h) left a beat, but core_rst_n drops it",
                              e, burst_handle[i]));
    end
    expect_burst_accept(rise, "first edge with ing_ready high after the release", i);
    if (i >= 0) expect_copy(i, ERROR_NONE, "descriptor offered across the release");
    model.phase = "";
  endtask

  // T is the first core_clk edge after cfg_clk edge 2. The descriptors
  // accepted at T - 1 and T leave the input register while the tables still
  // hold their old contents, and their copies enter as ABORTED.
  task automatic ready_cfg_reset(int phase, bit long_reset);
    longint k;
    longint t;
    longint r;
    longint release_cfg;
    longint rise;
    int     i;

    model.phase = long_reset ? "ready_resets long cfg_rst_n" : $sformatf("ready_resets cfg_rst_n phase %0d", phase);
    drain();
    while (((edge_count + 4 - sync_edge) % 2) != phase) next_edge();
    new_burst(16);
    settle(4);
    k = edge_count;
    t = own_after(1, k) + 3;
    want_cfg_rst_n = 0;
    settle(long_reset ? 340 : 32);
    r = edge_count;
    release_cfg = own_after(1, r);
    want_cfg_rst_n = 1;
    settle(1);

    // Tables are written again while the caches clear, except after the
    // long reset, whose first descriptors must find them clear
    if (!long_reset) ready_tables();
    ready_rise(r + 1, rise);
    if (long_reset) begin
      settle(20);
      ready_tables();
      $display("FIGURE ready_after_long_cfg_release_cycles %0d", rise - (r + 1));
    end else begin
      $display("FIGURE ready_after_cfg_assert_cycles_phase%0d %0d", phase, rise - (k + 1));
    end
    drain();

    expect_ready(k - 2, t, 1'b1, t, "T");
    expect_ready(t + 1, rise - 1, 1'b0, t, "T");
    if (!long_reset && rise < t + 256)
      model.error($sformatf("ing_ready rose at T + %0d, before every cache could be cleared", rise - t));
    if (long_reset && rise < release_cfg + 3)
      model.error($sformatf("ing_ready rose at edge %0d, before the first core_clk edge after cfg_clk edge 2 of the release (edge %0d)",
                            rise, release_cfg + 3));
    expect_burst_accept(t - 1, "T - 1", i);
    if (i >= 0) expect_copy(i, ERROR_ABORTED, "descriptor accepted at T - 1");
    expect_burst_accept(t, "T", i);
    if (i >= 0) expect_copy(i, ERROR_ABORTED, "descriptor accepted at T");
    expect_burst_accept(rise, "first edge with ing_ready high after the release", i);
    if (i >= 0 && long_reset) expect_copy(i, ERROR_UNMAPPED, "descriptor accepted with the tables still clear");
    model.phase = "";
  endtask

  // xlat_rst_n with a descriptor offered at every edge across the assertion.
  // X2 is xlat_clk edge 2. ing_ready has no port edge for this reset and
  // falls through STATUS.ready once the full clear has started, so with no
  // invalidation in progress the first edge without a transfer is X2 + 12 or
  // X2 + 13. It rises 277 or 278 core cycles after xlat_clk edge 1 whatever
  // the length of the reset, so it is high again before a long reset ends.
  localparam int XLAT_FALL_FIRST = 12;
  localparam int XLAT_FALL_LAST  = 13;
  localparam int XLAT_RISE_FIRST = 277;
  localparam int XLAT_RISE_LAST  = 278;
  localparam int XLAT_RISE_LIMIT = 300;
  localparam int XLAT_SETTLED    = 16;

  task automatic ready_xlat_reset(int phase, bit long_reset);
    longint k;
    longint x1;
    longint x2;
    longint r;
    longint release_x2;
    longint fall;
    longint rise;
    longint latest;
    int     i;

    model.phase = long_reset ? "ready_resets long xlat_rst_n" : $sformatf("ready_resets xlat_rst_n phase %0d", phase);
    drain();
    while (((edge_count + 4 - sync_edge) % 4) != phase) next_edge();
    new_burst(32);
    settle(4);
    k  = edge_count;
    x1 = own_after(2, k);
    x2 = x1 + 4;
    want_xlat_rst_n = 0;
    settle(long_reset ? 340 : 64);
    r = edge_count;
    release_x2 = own_after(2, r) + 4;
    want_xlat_rst_n = 1;

    // Long enough for a late rise and the settled window behind it
    latest = x1 + XLAT_RISE_LIMIT;
    if (release_x2 > latest) latest = release_x2;
    while (edge_count < latest + XLAT_SETTLED + 2) next_edge();
    drain();

    // Fall and rise as sampled
    fall = k - 2;
    while (fall <= edge_count && ready_at.exists(fall) && ready_at[fall]) fall++;
    rise = fall;
    while (rise <= edge_count && !(ready_at.exists(rise) && ready_at[rise])) rise++;
    $display("FIGURE ready_xlat_fall_after_x2_%s %0d", long_reset ? "long" : $sformatf("phase%0d", phase), fall - x2);
    $display("FIGURE ready_xlat_rise_after_x1_%s %0d", long_reset ? "long" : $sformatf("phase%0d", phase), rise - x1);

    // High and accepting until the clear can have started
    expect_ready(k - 2, x2 + XLAT_FALL_FIRST - 1, 1'b1, x2, "X2");
    for (longint e = k - 2; e < fall && e < x2 + XLAT_FALL_LAST; e++)
      expect_burst_accept(e, edge_name(e, x2, "X2"), i);

    // Low from the fall, high again once the clear is over
    if (fall > x2 + XLAT_FALL_LAST)
      model.error($sformatf("ing_ready high at every edge from X2 - %0d to X2 + %0d, although the full clear has started by then",
                            x2 - (k - 2), XLAT_FALL_LAST));
    else if (rise > edge_count)
      model.error($sformatf("ing_ready low from X2 + %0d to the end of the run", fall - x2));
    else begin
      if (rise < x1 + XLAT_RISE_FIRST || rise > x1 + XLAT_RISE_LAST)
        model.error($sformatf("ing_ready rose at xlat edge 1 + %0d, expected + %0d or + %0d when the full clear ends",
                              rise - x1, XLAT_RISE_FIRST, XLAT_RISE_LAST));
      if (rise > x1 + XLAT_RISE_LIMIT)
        model.error($sformatf("ing_ready still low %0d core cycles after xlat edge 1", rise - x1));
      expect_ready(rise, (rise > release_x2 ? rise : release_x2) + XLAT_SETTLED, 1'b1, x2, "X2");
      expect_burst_accept(rise, "first edge with ing_ready high after the clear", i);
    end

    // Every descriptor accepted once and translated as usual
    foreach (burst_handle[j]) begin
      if (!ingress.accept_edge_of.exists(burst_handle[j]))
        model.error($sformatf("descriptor %0d of the burst (handle %h) was never accepted", j, burst_handle[j]));
      else
        expect_copy(j, ERROR_NONE, "descriptor offered across xlat_rst_n");
    end
    model.phase = "";
  endtask

  task automatic test_ready_resets();
    power_up();
    ready_tables();
    xlat.lat_min = 1;
    xlat.lat_max = 4;
    ready_watch = 1;
    ready_core_reset();
    for (int phase = 0; phase < 2; phase++) ready_cfg_reset(phase, 1'b0);
    ready_cfg_reset(0, 1'b1);
    for (int phase = 0; phase < 4; phase++) ready_xlat_reset(phase, 1'b0);
    ready_xlat_reset(0, 1'b1);
    ready_watch = 0;
  endtask

  // ==========================================================================
  // Test: everything at random
  // ==========================================================================

  task automatic test_random();
    power_up(rng.below(2));
    setup_tables(6);
    xlat.lat_min = 1;
    xlat.lat_max = rng.range(4, 16);
    xlat.req_ready_pct  = rng.range(50, 100);
    xlat.done_ready_pct = rng.range(50, 100);
    sink.ready_pct = rng.range(60, 100);
    sink.stall_pct = rng.range(0, 3);
    fork
      push_random(900, 3, 16, 3);
      random_invalidations(5000, 60, 240);
      begin
        for (int i = 0; i < 12; i++) begin
          settle(rng.range(100, 400));
          axi_write(ADDR_GROUP_BASE + 12'(4 * (10 + rng.below(6))), 32'(rng.next64()));
          if (i % 3 == 1) axi_write(ADDR_DEST_ENABLE, 32'(rng.next64() | rng.next64()));
        end
      end
    join
    drain(60000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    core_clk          = 1'b0;
    scan_clk          = 1'b0;
    div_sync          = 1'b0;
    core_rst_n        = 1'b1;
    cfg_rst_n         = 1'b1;
    xlat_rst_n        = 1'b1;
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
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    scan_run          = 1'b0;
    edge_count        = 0;
    failed            = 0;
    done              = 0;
    checking          = 0;
    check_from        = 0;
    reset_quiet_edge  = 0;
    want_sync         = 0;
    pin_forked        = '{1'b0, 1'b0, 1'b0};
    pin_delay         = '{0.0, 0.0, 0.0};
    hs_ing            = 0;
    hs_copy           = 0;
    hs_req            = 0;
    hs_rsp            = 0;
    hs_done           = 0;
    hs_aw             = 0;
    hs_w              = 0;
    hs_b              = 0;
    hs_ar             = 0;
    hs_r              = 0;
    random_drive      = 0;
    idle_expected     = 0;
    fresh_count       = 0;
    next_handle       = 0;

    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    if (FIXED_TEST != "") test_name = FIXED_TEST;
    else void'($value$plusargs("test=%s", test_name));

    model   = new(longint'(seed));
    model.trace = $test$plusargs("trace");
    keep_going  = $test$plusargs("keep_going");
    rng     = new(longint'(seed) ^ 64'h1234_5678);
    ingress = new(model);
    sink    = new(model, rng);
    xlat_rng = new(longint'(seed) ^ 64'h0BAD_F00D);
    axi_rng  = new(longint'(seed) ^ 64'h00C0_FFEE);
    xlat     = new(model, xlat_rng);
    axi      = new(model, axi_rng);

    core_run = 1;
    fork
      run_core_clock();
      run_scan_clock();
      step_loop();
    join_none

    case (test_name)
      "workload":     test_workload();
      "misses":       test_misses();
      "invalidate":   test_invalidate();
      "backpressure": test_backpressure();
      "axi":          test_axi();
      "tables":       test_tables();
      "resets":       test_resets();
      "ready_resets": test_ready_resets();
      "random":       test_random();
      "dest_enable":  test_dest_enable();
      "queues":       test_queues();
      "caches":       test_caches();
      "protocol":     test_protocol();
      "stream":       test_stream();
      "idle":         test_idle();
      "translation":  test_translation();
      default: model.error($sformatf("unknown test %s", test_name));
    endcase
    settle(50);
    finish_run();
  end

  // ==========================================================================
  // Helpers of the queue, cache and protocol tests
  // ==========================================================================

  // Groups G_SPREAD + d hold destination d alone, G_SPREAD + 16 + d hold d
  // and d + 1
  task automatic setup_spread_groups();
    for (int d = 0; d < 16; d++) begin
      axi_write(ADDR_GROUP_BASE + 12'(4 * (G_SPREAD + d)), {16'b0, 16'b1 << d});
      axi_write(ADDR_GROUP_BASE + 12'(4 * (G_SPREAD + 16 + d)), {16'b0, (16'b1 << d) | (16'b1 << ((d + 1) % 16))});
    end
  endtask

  task automatic wait_stalled(int quiet = 80, int limit = 3000);
    longint last = ingress.accepted;
    int     still = 0;
    int     n = 0;
    while (still < quiet && n < limit) begin
      next_edge();
      n++;
      if (ingress.accepted != last) begin
        last  = ingress.accepted;
        still = 0;
      end else begin
        still++;
      end
    end
  endtask

  task automatic wait_request_offered(int limit = 400);
    int n = 0;
    while (xlat_req_valid !== 1'b1) begin
      next_edge();
      n++;
      if (n > limit) begin
        model.error($sformatf("xlat_req_valid not raised within %0d cycles of a miss", limit));
        return;
      end
    end
  endtask

  task automatic pulse_core_reset();
    want_core_rst_n = 0;
    settle(16);
    want_core_rst_n = 1;
    settle(1);
    wait_ready();
  endtask

  // ==========================================================================
  // Test: full queues, requests behind a waiting head, full header buffer
  // ==========================================================================

  task automatic test_queues();
    bit [19:0] pa = ctx_pasid(1);
    bit [35:0] hit_page [4];
    bit [35:0] head_page;
    bit [35:0] held_page;
    bit [35:0] first [16];
    bit [35:0] second [16];
    int        tag;

    power_up();
    setup_tables(0);
    setup_spread_groups();
    xlat.lat_min = 1;
    xlat.lat_max = 12;
    for (int i = 0; i < 4; i++) begin
      hit_page[i] = pool_page(i);
      ingress.push(make_desc(G_ALL, pa, hit_page[i], 0));
      ingress.push(make_desc(G_ALL, pa, hit_page[i], 15));
    end
    drain();

    // Every destination filled past its credits behind a head that waits,
    // with hits, misses answered out of order and a queued page invalidated.
    // The last round sends every copy to one page.
    for (int round = 0; round < 3; round++) begin
      int src = (round * 7) % 16;
      head_page = fresh_page();
      held_page = fresh_page();
      xlat.hold_page(pa, head_page);
      xlat.hold_page(pa, held_page);
      ingress.push(make_desc(G_ALL, pa, head_page, src));
      for (int i = 0; i < 15; i++) begin
        bit [35:0] p;
        if (round == 2) p = head_page;
        else if (i == 5) p = held_page;
        else if (i % 3 == 1) p = hit_page[(i + round) % 4];
        else p = fresh_page();
        ingress.push(make_desc(G_ALL, pa, p, src));
      end
      settle(240);
      if (round == 1) xlat.schedule_invalidation(KIND_INV_PAGE, pa, hit_page[2], 0);
      settle(80);
      xlat.release_page(pa, held_page);
      settle(60);
      xlat.release_page(pa, head_page);
      drain();
    end

    // Each destination requests its next page while the completion of its
    // head's page is withheld
    for (int batch = 0; batch < 2; batch++) begin
      for (int j = 0; j < 8; j++) begin
        int d = 8 * batch + j;
        first[d]  = fresh_page();
        second[d] = fresh_page();
        xlat.hold_page(pa, first[d]);
        xlat.hold_page(pa, second[d]);
        ingress.push(make_desc(G_SPREAD + d, pa, first[d], (d + 1) % 16));
        ingress.push(make_desc(G_SPREAD + d, pa, second[d], (d + 1) % 16));
      end
      for (int j = 0; j < 8; j++) wait_tag(pa, second[8 * batch + j], tag);
      for (int j = 0; j < 8; j++) begin
        xlat.release_page(pa, first[8 * batch + j]);
        xlat.release_page(pa, second[8 * batch + j]);
      end
      drain();
    end

    // Copy port stopped until the ingress stops. Only the few beats granted
    // into the output FIFO free their headers then, so each run takes the
    // header indices nearly in order, and a descriptor of two copies after
    // single ones gives each high index a count that differs from its
    // neighbours' at its first use.
    stopped_port_fill(1, 200, 0);
    for (int t = 60; t < 124; t++) stopped_port_fill(0, t, 1);
    stopped_port_fill(2, 200, 0);

    // What one destination and the whole block hold with the copy port
    // stopped
    single_destination_fill(7, 1);
    single_destination_fill(0, 1);
    single_destination_fill(7, 0);
    every_destination_fill();
  endtask

  // A stream to one destination with the copy port stopped, of misses whose
  // completions are withheld or of hits. The ingress stops when the slice
  // holds its queue entries and its two lookup stage 1 entries. A miss is
  // never granted, and a hit stream fills the output path's credits first,
  // so beyond those and the ingress's own registers no descriptor may be
  // accepted. One copy more would mean a place taken without reservation.
  task automatic single_destination_fill(int dest, bit misses);
    bit [19:0] pa = ctx_pasid(1);
    bit [35:0] hit_page [4];
    longint    start;
    longint    held;
    int        limit = SLICE_PLACES + INGRESS_PLACES + (misses ? 0 : OUTPUT_CREDITS);
    string     kind = "hits";

    if (misses) kind = "misses";
    for (int i = 0; i < 4; i++) begin
      hit_page[i] = fresh_page();
      if (!misses) warm(G_SPREAD + dest, pa, hit_page[i], (dest + 8) % 16);
    end
    start = ingress.accepted;
    sink.force_low = 1;
    xlat.hold_all = misses;
    for (int i = 0; i < 3 * limit; i++)
      ingress.push(make_desc(G_SPREAD + dest, pa, misses ? fresh_page() : hit_page[i % 4], (dest + 8) % 16));
    wait_stalled(80);
    held = ingress.accepted - start;
    $display("FIGURE %s_to_destination_%0d_accepted %0d", kind, dest, held);
    if (held > limit)
      model.error($sformatf("%0d descriptors to destination %0d accepted with the copy port stopped (%s), but its slice, the output credits and the ingress registers hold %0d",
                            held, dest, kind, limit));
    xlat.hold_all = 0;
    sink.force_low = 0;
    drain();
  endtask

  // Single-destination writes to every destination in turn with the copy
  // port stopped, until the ingress stops
  task automatic every_destination_fill();
    longint start = ingress.accepted;
    longint held;
    int     limit = DEST_COUNT * SLICE_PLACES + OUTPUT_CREDITS + INGRESS_PLACES;

    sink.force_low = 1;
    for (int i = 0; i < 160; i++)
      ingress.push(make_desc(G_SPREAD + i % 16, ctx_pasid(1), pool_page(i % 4), (i + 8) % 16));
    wait_stalled(80);
    held = ingress.accepted - start;
    $display("FIGURE every_destination_accepted %0d", held);
    if (held > limit)
      model.error($sformatf("%0d single-destination descriptors accepted with the copy port stopped, but the slices, the output credits and the ingress registers hold %0d",
                            held, limit));
    sink.force_low = 0;
    drain();
  endtask

  // Pattern 0: singles with a pair last. 1: singles and pairs alternating.
  // 2: singles with unmapped descriptors among them.
  task automatic stopped_port_fill(int pattern, int count, bit unmapped_first);
    bit [19:0] pa = ctx_pasid(1);
    sink.force_low = 1;
    if (unmapped_first) begin
      for (int i = 0; i < 4; i++) ingress.push(make_desc(G_EMPTY, pa, pool_page(i), i));
    end
    for (int i = 0; i < count; i++) begin
      int d = pattern == 0 ? i % 16 : (i * 5) % 16;
      int g = G_SPREAD + d;
      if (pattern == 1 && i % 2 == 1) g = G_SPREAD + 16 + d;
      if (pattern == 2 && i % 29 == 3) g = G_EMPTY;
      ingress.push(make_desc(g, pa, pool_page(i % 4), (d + 8) % 16));
    end
    if (pattern == 0) begin
      int d = count % 16 == 15 ? 0 : count % 16;
      ingress.push(make_desc(G_SPREAD + 16 + d, pa, pool_page(count % 4), (d + 8) % 16));
    end
    wait_stalled(pattern == 0 ? 16 : 80);
    sink.force_low = 0;
    drain();
  endtask

  // ==========================================================================
  // Test: caches of every destination and context
  // ==========================================================================

  task automatic test_caches();
    bit [19:0] shared = 20'h0_5A5A;
    bit [35:0] page [16];
    bit [35:0] other [16];
    bit [35:0] p;
    longint    r0;
    int        inv_pasid [4] = '{2, 5, 10, 15};

    power_up();
    setup_tables(0);
    xlat.lat_min = 1;
    xlat.lat_max = 6;
    model.strict_requests = 1;

    // Two contexts of one PASID: copies take the lower, and clearing the
    // higher leaves the lower's entries
    axi_write(ADDR_CONTEXT_BASE + 12'(4 * 8), {1'b1, 11'b0, shared});
    for (int h = 9; h < 16; h++) begin
      p = fresh_page();
      axi_write(ADDR_CONTEXT_BASE + 12'(4 * h), {1'b1, 11'b0, shared});
      warm(G_PAIR, shared, p, 0);
      axi_write(ADDR_CONTEXT_BASE + 12'(4 * h), 32'h0);
      r0 = xlat.requests;
      warm(G_PAIR, shared, p, 0);
      expect_requests(r0, 0, $sformatf("page of context 8 after context %0d of the same PASID was cleared", h));
    end

    // Two pages of each context in one set of every destination, so both
    // ways hold entries, then all of them hit. Each pair drains first,
    // because a copy still waiting in the ingress for credits is not yet
    // matched by a completion.
    for (int c = 8; c < 16; c++) axi_write(ADDR_CONTEXT_BASE + 12'(4 * c), {1'b1, 11'b0, ctx_pasid(c)});
    for (int c = 0; c < 16; c++) begin
      page[c]  = fresh_page();
      other[c] = page[c] + 36'h100;
    end
    touch_every_page(page, 0);
    touch_every_page(other, 1);
    r0 = xlat.requests;
    touch_every_page(page, 3);
    touch_every_page(other, 4);
    expect_requests(r0, 0, "pages already filled into both ways of every destination");

    // Page, PASID and global invalidations, each followed by every page in
    // every destination
    for (int step = 0; step < 3; step++) begin
      case (step)
        0: for (int c = 0; c < 16; c++) begin
          xlat.schedule_invalidation(KIND_INV_PAGE, ctx_pasid(c), page[c], 0);
          xlat.schedule_invalidation(KIND_INV_PAGE, ctx_pasid(c), other[c], 0);
        end
        1: foreach (inv_pasid[i]) xlat.schedule_invalidation(KIND_INV_PASID, ctx_pasid(inv_pasid[i]), 0, 0);
        default: xlat.schedule_invalidation(KIND_INV_ALL, 0, 0, 0);
      endcase
      drain();
      touch_every_page(page, 5 + step);
      touch_every_page(other, 8 + step);
    end
    model.strict_requests = 0;

    stalled_lookup_other_set();
    replacement_bit();
  endtask

  // Page of tag n in set index, in a class of its own
  function automatic bit [35:0] tag_page(int n, bit [7:0] index);
    return {4'h2, 4'h6, 20'(n), index};
  endfunction

  // A copy to set 9 waits in the lookup stages of a full destination while
  // an invalidation of another PASID reads every set, or set 255, through
  // the one cache port. Set 255 holds a valid entry of the copy's context
  // and tag, so a copy that took the last read's data would leave with the
  // page of set 255. Modes: 0 a REQUESTED head holds the queue, 1 the copy
  // port is stopped. Copies ahead of the watched copy vary its place.
  task automatic stalled_lookup_other_set();
    bit [19:0] pa = ctx_pasid(3);
    bit [19:0] other = ctx_pasid(1);
    bit [35:0] hit_page = tag_page(1000, 8'h40);
    bit [35:0] far;
    bit [35:0] near;
    bit [35:0] head;
    bit [15:0] h;
    int        ahead;
    int        mode;
    string     why;

    model.phase = "stalled_lookup_other_set";
    warm(G_ONE, pa, hit_page, 0);
    warm(G_ONE, other, tag_page(1001, 8'hFF), 0);
    for (int v = 0; v < 12; v++) begin
      desc_t d;
      mode  = v % 2;
      ahead = mode == 0 ? 3 + (v / 2) % 3 : 8 + (v / 2) % 3;
      far   = tag_page(v, 8'hFF);
      near  = tag_page(v, 8'h09);
      warm(G_ONE, pa, far, 0);
      if (v >= 6) warm(G_ONE, pa, near, 0);
      if (mode == 0) begin
        head = fresh_page();
        xlat.hold_page(pa, head);
        ingress.push(make_desc(G_ONE, pa, head, 0));
      end else begin
        sink.force_low = 1;
      end
      for (int i = 0; i < ahead; i++) ingress.push(make_desc(G_ONE, pa, hit_page, 0));
      d = make_desc(G_ONE, pa, near, 0);
      h = d[HANDLE_MSB:HANDLE_LSB];
      ingress.push(d);
      for (int n = 0; n < 400 && !ingress.idle(); n++) next_edge();
      settle(v % 5);
      if (v % 3 == 2) xlat.schedule_invalidation(KIND_INV_PAGE, other, tag_page(1001, 8'hFF), 0);
      else xlat.schedule_invalidation(KIND_INV_PASID, other, 0, 0);
      settle(v % 3 == 2 ? 80 : 620);
      if (mode == 0) xlat.release_page(pa, head);
      sink.force_low = 0;
      drain();
      if (!sink.error_of.exists({h, 4'd5}))
        model.error($sformatf("watched copy to set 9 (handle %h) did not leave", h));
    end

    // The walk starts around the edge at which the watched copy issues its
    // read into an idle destination
    for (int o = -9; o <= 0; o++) begin
      longint k;
      far  = tag_page(20 + o, 8'hFF);
      near = tag_page(20 + o, 8'h09);
      warm(G_ONE, pa, far, 0);
      k = next_xlat_edge(edge_count + 24);
      xlat.schedule_invalidation(KIND_INV_PASID, other, 0, k);
      ingress.push(make_desc(G_ONE, pa, near, 0), k + o);
      ingress.push(make_desc(G_ONE, pa, near, 0), k + o + 1);
      drain();
    end
    model.phase = "";
  endtask

  // Destinations 0, 6, 9 and 15 each fill two sets of their own, S (A0 plus
  // the destination) and T (B0 plus the destination), which no other page of
  // the run reaches. Page n is tag_page(n) in S or T. Each round sends page n
  // to every destination and drains, so a slice fills one page at a time and
  // the round sends 4 requests. Two fills of new pages leave a set full from
  // any start, and every later fill of a new page into it replaces a valid
  // entry. Two replacing fills in a row in one slice take different ways, so
  // both of their pages stay held whatever the replacement bit was before.
  // Pages 0 and 1 fill S, and 2 and 3 fill T. After pages 4 and 5 in S,
  // copies of both must hit with no request, and copies of pages 0 and 1
  // must then miss with 2. Pages 6 in S, 7 in T and 8 in S all replace, and
  // the bit is one per slice, so page 8 takes the way of page 6. A copy of
  // page 8 must hit with no request, and a copy of page 6 must then miss
  // with 1. Page 7 is invalidated before page 9 in S, page 10 into the
  // invalid way of T and page 11 in S. The fill of page 10 replaces nothing
  // and leaves the bit, so copies of pages 9 and 11 must hit with no request.
  task automatic replacement_bit();
    bit [19:0] pa = ctx_pasid(6);
    int        dest [4] = '{0, 6, 9, 15};
    bit        in_t [12] = '{0, 0, 1, 1, 0, 0, 0, 1, 0, 0, 1, 0};
    int        group [4];
    int        src [4];
    bit [7:0]  set_s [4];
    bit [7:0]  set_t [4];
    bit [35:0] page [12][4];
    longint    r0;

    model.phase = "replacement_bit";
    foreach (dest[i]) begin
      group[i] = G_SPREAD + dest[i];
      src[i]   = (dest[i] + 8) % 16;
      set_s[i] = 8'hA0 + 8'(dest[i]);
      set_t[i] = 8'hB0 + 8'(dest[i]);
      for (int n = 0; n < 12; n++) page[n][i] = tag_page(n, in_t[n] ? set_t[i] : set_s[i]);
      axi_write(ADDR_GROUP_BASE + 12'(4 * group[i]), {16'b0, 16'b1 << dest[i]});
    end

    for (int n = 0; n < 12; n++) begin
      if (n == 9) begin
        foreach (dest[i]) xlat.schedule_invalidation(KIND_INV_PAGE, pa, page[7][i], 0);
        drain();
      end

      // Fill round
      r0 = xlat.requests;
      foreach (dest[i]) ingress.push(make_desc(group[i], pa, page[n][i], src[i]));
      drain();
      expect_requests(r0, 4, $sformatf("fill of page %0d in destinations 0, 6, 9 and 15", n));

      // Two replacing fills in a row
      if (n == 5) foreach (dest[i]) begin
        r0 = xlat.requests;
        ingress.push(make_desc(group[i], pa, page[4][i], src[i]));
        ingress.push(make_desc(group[i], pa, page[5][i], src[i]));
        drain();
        expect_requests(r0, 0, $sformatf("destination %0d set %h, pages of two replacing fills in a row", dest[i],
                                         set_s[i]));
        r0 = xlat.requests;
        ingress.push(make_desc(group[i], pa, page[0][i], src[i]));
        ingress.push(make_desc(group[i], pa, page[1][i], src[i]));
        drain();
        expect_requests(r0, 2, $sformatf("destination %0d set %h, older pages after two replacing fills", dest[i],
                                         set_s[i]));
      end

      // Replacing fill of T between two of S
      if (n == 8) foreach (dest[i]) begin
        r0 = xlat.requests;
        warm(group[i], pa, page[8][i], src[i]);
        expect_requests(r0, 0, $sformatf("destination %0d set %h, page of the last replacing fill", dest[i],
                                         set_s[i]));
        r0 = xlat.requests;
        warm(group[i], pa, page[6][i], src[i]);
        expect_requests(r0, 1, $sformatf("destination %0d set %h, page evicted after a replacing fill of set %h",
                                         dest[i], set_s[i], set_t[i]));
      end

      // Fill of the invalid way of T between two replacing fills of S
      if (n == 11) foreach (dest[i]) begin
        r0 = xlat.requests;
        ingress.push(make_desc(group[i], pa, page[9][i], src[i]));
        ingress.push(make_desc(group[i], pa, page[11][i], src[i]));
        drain();
        expect_requests(r0, 0, $sformatf("destination %0d set %h, pages of replacing fills around a fill of an invalid way of set %h",
                                         dest[i], set_s[i], set_t[i]));
      end
    end
    model.phase = "";
  endtask

  // Two descriptors of each context's page, which between them reach every
  // destination
  task automatic touch_every_page(bit [35:0] page [16], int offset);
    for (int c = 0; c < 16; c++) begin
      ingress.push(make_desc(G_ALL, ctx_pasid(c), page[c], (c + offset) % 16));
      ingress.push(make_desc(G_ALL, ctx_pasid(c), page[c], (c + offset + 1) % 16));
      drain();
    end
  endtask

  // ==========================================================================
  // Test: counterexamples of the protocol models
  // ==========================================================================

  task automatic test_protocol();
    bit [19:0] pa = ctx_pasid(2);
    bit [35:0] p;
    bit [35:0] p1;
    bit [35:0] pages [16];
    longint    r0;
    longint    k;
    int        tag;

    power_up();
    setup_tables(0);
    setup_spread_groups();
    xlat.lat_min = 1;
    xlat.lat_max = 6;

    // core_rst_n while a request waits for xlat_req_ready: the request is
    // withdrawn and its tag freed, so all 16 tags serve later misses
    for (int round = 0; round < 3; round++) begin
      xlat.req_ready_pct = 0;
      ingress.push(make_desc(G_SPREAD + round, pa, fresh_page(), 8));
      wait_request_offered();
      settle(rng.range(0, 8));
      pulse_core_reset();
      xlat.req_ready_pct = 100;
      drain();
    end
    xlat.hold_all = 1;
    for (int d = 0; d < 16; d++) begin
      pages[d] = fresh_page();
      ingress.push(make_desc(G_SPREAD + d, pa, pages[d], (d + 1) % 16));
    end
    for (int d = 0; d < 16; d++) wait_tag(pa, pages[d], tag, 800);
    xlat.hold_all = 0;
    drain();

    // A tag that the agent holds across core_rst_n or cfg_rst_n is not
    // joined by a later miss on its page, whose completion would match nothing
    for (int which = 0; which < 2; which++) begin
      p = fresh_page();
      xlat.hold_page(pa, p);
      xlat.hold_orphans = 1;
      ingress.push(make_desc(G_ONE, pa, p, 0));
      wait_tag(pa, p, tag);
      if (which == 0) begin
        pulse_core_reset();
      end else begin
        want_cfg_rst_n = 0;
        settle(32);
        want_cfg_rst_n = 1;
        settle(4);
        wait_ready();
        setup_tables(0);
        setup_spread_groups();
      end
      ingress.push(make_desc(G_ONE, pa, p, 0));
      wait_tag(pa, p, tag, 800);
      xlat.release_page(pa, p);
      settle(40);
      xlat.hold_orphans = 0;
      drain();
    end

    // xlat_rst_n with a request outstanding: the copy is requested again
    p = fresh_page();
    xlat.hold_page(pa, p);
    ingress.push(make_desc(G_PAIR, pa, p, 0));
    wait_tag(pa, p, tag);
    want_xlat_rst_n = 0;
    settle(64);
    want_xlat_rst_n = 1;
    xlat.release_page(pa, p);
    drain();

    xlat_reset_after_invalidation();

    // A second fill of a page that the set already holds, from a copy that
    // meets the completion in a lookup stage, keeps the other way's page
    model.strict_requests = 1;
    for (int o = -12; o <= 4; o += 2) begin
      p  = fresh_page();
      p1 = p + 36'h100;
      warm(G_ONE, pa, p1, 0);
      warm(G_ONE, pa, p, 0);
      xlat.hold_page(pa, p1);
      ingress.push(make_desc(G_NINE, pa, p1, 0));
      wait_tag(pa, p1, tag);
      k = next_xlat_edge(edge_count + 20);
      xlat.schedule_completion(tag, k);
      xlat.release_page(pa, p1);
      ingress.push(make_desc(G_ONE, pa, p1, 0), k + o);
      drain();
      r0 = xlat.requests;
      warm(G_ONE, pa, p, 0);
      warm(G_ONE, pa, p1, 0);
      expect_requests(r0, 0, "both pages of a set after a second fill of one of them");
    end
    model.strict_requests = 0;

    // Registers written by a master that sends the next write's data ahead of
    // the current write's address
    axi.early_w = 1;
    for (int i = 0; i < 4; i++) begin
      axi_op first_op;
      axi_op next_op;
      bit [31:0] data;
      first_op = axi.write(ADDR_GROUP_BASE + 12'(4 * (48 + i)), {16'b0, 16'h1111 * 16'(i + 1)});
      first_op.aw_delay = 5;
      first_op.w_delay  = 0;
      next_op = axi.write(ADDR_GROUP_BASE + 12'(4 * (52 + i)), {16'b0, 16'h0F0F ^ 16'(i)});
      wait_op(first_op);
      wait_op(next_op);
      read_expect(ADDR_GROUP_BASE + 12'(4 * (48 + i)), {16'b0, 16'h1111 * 16'(i + 1)}, "group written ahead of data for the next write");
      read_expect(ADDR_GROUP_BASE + 12'(4 * (52 + i)), {16'b0, 16'h0F0F ^ 16'(i)}, "group written after early data was offered");
    end
    axi.early_w = 0;

    early_completion();
  endtask

  // A page cached in eight destinations, with HIT copies of it queued behind
  // a stopped copy port. The agent's page invalidation is accepted, and
  // xlat_rst_n falls 0 to 7 core cycles later, before or after its
  // broadcast. The agent forgets the invalidation and reuses the page, so no
  // copy may leave with the old page once xlat_rsp_ready has risen again.
  task automatic xlat_reset_after_invalidation();
    bit [19:0] pa = ctx_pasid(5);
    bit [35:0] p;
    int        n;

    model.phase = "xlat_reset_after_invalidation";
    for (int o = 0; o < 8; o++) begin
      p = fresh_page();
      warm(G_LOW8, pa, p, 12);
      sink.force_low = 1;
      for (int i = 0; i < 6; i++) ingress.push(make_desc(G_LOW8, pa, p, 12));
      settle(40);
      xlat.schedule_invalidation(KIND_INV_PAGE, pa, p, 0);
      n = 0;
      while (!model.inv_pending && n < 200) begin
        next_edge();
        n++;
      end
      if (!model.inv_pending) model.error("page invalidation not accepted with the copy port stopped");
      settle(o);
      want_xlat_rst_n = 0;
      settle(64);
      want_xlat_rst_n = 1;
      settle(20 + 10 * (o % 3));
      sink.force_low = 0;
      drain();
    end
    model.phase = "";
  endtask

  // ==========================================================================
  // Cases of the translation interface and the resets
  // ==========================================================================

  // Group 1 is rewritten by these cases and restored after them
  localparam int        G_CASE      = 1;
  localparam bit [29:0] EARLY_PPN   = 30'h3AB_CDEF;
  localparam bit [29:0] REQUEST_PPN = 30'h012_3456;

  task automatic expect_page(bit [15:0] h, int dest, bit [29:0] ppn, string what);
    if (!sink.error_of.exists({h, 4'(dest)}))
      model.error($sformatf("%s (handle %h) left no beat at port %0d", what, h, dest));
    else if (sink.error_of[{h, 4'(dest)}] != int'(ERROR_NONE) || sink.page_of[{h, 4'(dest)}] != ppn)
      model.error($sformatf("%s (handle %h) left port %0d with copy_error %0d and page %h, expected 0 and page %h",
                            what, h, dest, sink.error_of[{h, 4'(dest)}], sink.page_of[{h, 4'(dest)}], ppn));
  endtask

  // The agent holds xlat_req_ready low while the block offers the miss of
  // page 180, and at the next xlat_clk edge returns a completion with the
  // offered tag. That request is not outstanding yet, so the completion
  // must change no copy and free no tag. xlat_req_ready rises 8 to 48 core
  // cycles later and the request transfers. While its completion is
  // withheld, a second miss must take another tag, and both copies of the
  // first must leave with the page of the completion that answers it.
  task automatic early_completion();
    bit [19:0] pa = 20'h0_BAD0;
    bit [35:0] p = 36'h180;
    bit [35:0] q = 36'h181;
    bit [31:0] old_context = model.register_value(ADDR_CONTEXT_BASE);
    bit [31:0] old_group = model.register_value(ADDR_GROUP_BASE + 12'(4 * G_CASE));
    int        ready_pct = xlat.req_ready_pct;
    desc_t     d;
    int        tag;
    int        second;
    int        n;

    model.phase = "early_completion";
    axi_write(ADDR_CONTEXT_BASE, {1'b1, 11'b0, pa});
    axi_write(ADDR_GROUP_BASE + 12'(4 * G_CASE), 32'h0000_0006);
    model.ppn_used[EARLY_PPN]   = 1;
    model.ppn_used[REQUEST_PPN] = 1;
    for (int delay = 8; delay <= 48; delay += 4) begin
      model.page_ppn[page_key(pa, p)] = REQUEST_PPN;
      xlat.hold_page(pa, p);
      xlat.req_ready_pct = 0;
      xlat.early_ppn     = EARLY_PPN;
      xlat.early_taken   = 0;
      xlat.early_armed   = 1;
      d = make_desc(G_CASE, pa, p, 0);
      ingress.push(d);
      for (n = 0; n < 400 && !xlat.early_taken; n++) next_edge();
      if (!xlat.early_taken) model.error("completion with the tag of the waiting request not accepted");
      while (edge_count < xlat.early_edge + delay) next_edge();
      xlat.req_ready_pct = 100;
      wait_tag(pa, p, tag);
      ingress.push(make_desc(G_CASE, pa, q, 0));
      wait_tag(pa, q, second);
      xlat.release_page(pa, p);
      drain();
      for (int dest = 1; dest <= 2; dest++)
        expect_page(d[HANDLE_MSB:HANDLE_LSB], dest, REQUEST_PPN,
                    $sformatf("copy of page %h, xlat_req_ready raised %0d cycles after the early completion", p,
                              delay));
      xlat.schedule_invalidation(KIND_INV_PAGE, pa, p, 0);
      xlat.schedule_invalidation(KIND_INV_PAGE, pa, q, 0);
      drain();
    end
    xlat.req_ready_pct = ready_pct;
    axi_write(ADDR_GROUP_BASE + 12'(4 * G_CASE), old_group);
    axi_write(ADDR_CONTEXT_BASE, old_context);
    model.phase = "";
  endtask

  // Makes the count of responses since the interface last left reset odd,
  // with a completion for a tag that is not outstanding if needed, so that
  // the last response taken is a completion
  task automatic odd_responses();
    longint taken = xlat.responses;
    if (taken % 2 == 0) begin
      xlat.stray_armed = 1;
      for (int n = 0; n < 40 && xlat.responses == taken; n++) next_edge();
    end
    if (xlat.responses % 2 == 0 || xlat.outstanding() != 0)
      model.error($sformatf("bench fault: %0d responses and %0d requests outstanding before the reset",
                            xlat.responses, xlat.outstanding()));
  endtask

  // xlat_rst_n falls when the last response taken is a completion and an odd
  // number of responses has been taken since the interface last left reset.
  // In each phase of the divided clocks it first falls alone on an idle
  // block. No response is transferred at xlat_clk edge 1 or 2, so nothing
  // holds the bus from its INVALIDATE at X2 + 4, and the first edge without
  // a transfer on the ingress link is X2 + 12. Then hit copies stream to
  // destinations 4 to 7 while cfg_rst_n falls 0 to 8 core cycles after
  // xlat_rst_n, both at their minimum lengths, and the model checks every
  // beat against the bounds of cfg_rst_n. The block's own assertion holds
  // the INVALIDATE of cfg_rst_n to edge T + 2.
  task automatic xlat_then_cfg_reset();
    bit [19:0] pa = 20'h0_C1C1;
    bit [31:0] context_word = {1'b1, 11'b0, pa};
    bit [11:0] context_addr = ADDR_CONTEXT_BASE + 12'h00C;
    bit [11:0] group_addr = ADDR_GROUP_BASE + 12'(4 * G_CASE);
    longint    start;
    longint    x1;
    longint    x2;
    int        n;

    axi_write(context_addr, context_word);
    axi_write(group_addr, 32'h0000_00F0);
    for (int phase = 0; phase < 4; phase++) begin

      // xlat_rst_n alone
      model.phase = $sformatf("xlat_then_cfg_reset phase %0d alone", phase);
      for (int i = 0; i < 4; i++) ingress.push(make_desc(G_CASE, pa, 36'h40 + 36'(i), 0));
      drain();
      odd_responses();
      while (((edge_count - sync_edge) % 4) != phase) next_edge();
      ready_watch = 1;
      want_xlat_rst_n = 0;
      x1 = own_after(2, edge_count);
      x2 = x1 + 4;
      settle(64);
      want_xlat_rst_n = 1;
      ready_watch = 0;
      if (xlat.last_response >= x1)
        model.error($sformatf("bench fault: response transferred at edge %0d, xlat_clk edge 1 is %0d",
                              xlat.last_response, x1));
      expect_ready(x2 - 4, x2 + 11, 1'b1, x2, "X2");
      expect_ready(x2 + 12, x2 + 20, 1'b0, x2, "X2");
      drain();

      for (int offset = 0; offset <= 8; offset++) begin
        model.phase = $sformatf("xlat_then_cfg_reset phase %0d offset %0d", phase, offset);
        for (int i = 0; i < 4; i++) ingress.push(make_desc(G_CASE, pa, 36'h40 + 36'(i), 0));
        drain();

        // Stream, then one completion more if the count is even
        start = ingress.accepted;
        for (int i = 0; i < 60; i++) ingress.push(make_desc(G_CASE, pa, 36'h40 + 36'(i % 4), 0));
        n = 0;
        while (ingress.accepted - start < 24 && n < 400) begin
          next_edge();
          n++;
        end
        odd_responses();

        // Both resets at their minimum lengths
        while (((edge_count - sync_edge) % 4) != phase) next_edge();
        want_xlat_rst_n = 0;
        settle(offset);
        want_cfg_rst_n = 0;
        settle(32);
        want_cfg_rst_n = 1;
        void'(axi.write(context_addr, context_word));
        void'(axi.write(group_addr, 32'h0000_00F0));
        settle(32 - offset);
        want_xlat_rst_n = 1;
        drain(40000);
      end
    end
    model.phase = "";
  endtask

  // Context 2 has hit copies queued behind a stopped copy port when software
  // gives it a new PASID, so the write is held. A PASID invalidation of
  // context 7 then starts a context walk in every slice, the copy port
  // drains, and the held write waits for the walk. xlat_rst_n falls before
  // the walk ends, for 64 to 84 core cycles. The write's own walk of 512
  // cycles may start only once the full clear of 256 that the reset starts
  // has ended, so its response comes no earlier than X2 + 768, and the old
  // entries of context 2 are gone afterwards.
  task automatic held_write_over_walk();
    bit [19:0] old_pasid = 20'h0_D1D1;
    bit [19:0] new_pasid = 20'h0_D2D2;
    bit [19:0] walked = 20'h0_D3D3;
    bit [11:0] context_addr = ADDR_CONTEXT_BASE + 12'h008;
    bit [11:0] walked_addr = ADDR_CONTEXT_BASE + 12'h01C;
    bit [11:0] group_addr = ADDR_GROUP_BASE + 12'(4 * G_CASE);
    bit [31:0] old_context = model.register_value(context_addr);
    bit [31:0] old_walked = model.register_value(walked_addr);
    bit [31:0] old_group = model.register_value(group_addr);
    int        fall_after [6] = '{60, 130, 200, 280, 350, 410};
    int        reset_length [6] = '{64, 84, 74, 64, 84, 74};
    int        ready_delay [6] = '{10, 30, 20, 20, 10, 30};
    int        count = QUEUE_DEPTH < 12 ? QUEUE_DEPTH : 12;
    axi_op     op;
    longint    a;
    longint    x2;
    longint    r0;
    int        n;

    axi_write(walked_addr, {1'b1, 11'b0, walked});
    axi_write(group_addr, 32'h0000_000E);
    for (int v = 0; v < 6; v++) begin
      model.phase = $sformatf("held_write_over_walk %0d", v);
      axi_write(context_addr, {1'b1, 11'b0, old_pasid});
      for (int i = 0; i < 3; i++) ingress.push(make_desc(G_CASE, old_pasid, 36'h60 + 36'(i), 0));
      ingress.push(make_desc(G_CASE, walked, 36'h70, 0));
      drain();

      // Hit copies wait in the queues while the write is held
      sink.force_low = 1;
      for (int i = 0; i < count; i++) ingress.push(make_desc(G_CASE, old_pasid, 36'h60 + 36'(i % 3), 0));
      for (n = 0; n < 400 && !ingress.idle(); n++) next_edge();
      settle(60);
      op = axi.write(context_addr, {1'b1, 11'b0, new_pasid});
      settle(30);
      xlat.schedule_invalidation(KIND_INV_PASID, walked, 0, 0);
      for (n = 0; n < 400 && !model.inv_pending; n++) next_edge();
      if (!model.inv_pending) model.error("PASID invalidation not accepted");
      a = model.inv_edge;
      settle(ready_delay[v]);
      sink.force_low = 0;

      // xlat_rst_n while the walk runs
      while (edge_count < a + fall_after[v]) next_edge();
      want_xlat_rst_n = 0;
      x2 = own_after(2, edge_count) + 4;
      settle(reset_length[v]);
      want_xlat_rst_n = 1;
      wait_op(op);
      if (op.done_edge < x2 + 768)
        model.error($sformatf("held write of context 2 answered at X2 + %0d, before its own walk could follow the full clear of xlat_rst_n",
                              op.done_edge - x2));
      drain();
      r0 = xlat.requests;
      warm(G_CASE, new_pasid, 36'h60, 0);
      expect_requests(r0, 1, "page 60 of context 2 after the held write");
    end
    axi_write(group_addr, old_group);
    axi_write(walked_addr, old_walked);
    axi_write(context_addr, old_context);
    model.phase = "";
  endtask

  // The three cases on their own, for the bench at other queue depths
  task automatic test_translation();
    power_up();
    setup_tables(0);
    xlat.lat_min = 1;
    xlat.lat_max = 6;
    early_completion();
    xlat_then_cfg_reset();
    setup_tables(0);
    held_write_over_walk();
  endtask

  // ==========================================================================
  // Test: traffic and idle windows (run by the clock gate bench)
  // ==========================================================================

  // The block first stays idle once the tables are written. Each round then
  // opens every gate with copies to every destination, hits, misses and an
  // invalidation, and leaves the block idle with every clock running.
  // idle_expected is set from the edge after the drain.
  task automatic test_idle();
    bit [19:0] pa = ctx_pasid(2);

    power_up();
    setup_tables(0);
    setup_spread_groups();
    xlat.lat_min = 1;
    xlat.lat_max = 6;
    drain();
    idle_expected = 1;
    settle(240);
    idle_expected = 0;
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 12; i++)
        ingress.push(make_desc(G_ALL, pa, round == 0 ? fresh_page() : pool_page(i % 6), i % 16));
      push_random(120, 2, 16, 2);
      if (round == 1) xlat.schedule_invalidation(KIND_INV_PAGE, pa, pool_page(1), 0);
      if (round == 2) xlat.schedule_invalidation(KIND_INV_PASID, pa, 0, 0);
      drain();
      idle_expected = 1;
      settle(240);
      idle_expected = 0;
    end
  endtask

  // ==========================================================================
  // Test: single-destination hit stream (run by the queue depth bench)
  // ==========================================================================

  task automatic test_stream();
    longint t0;
    longint t1;
    power_up();
    setup_tables(0);
    for (int i = 0; i < 16; i++) ingress.push(make_desc(G_ONE, ctx_pasid(0), pool_page(i), 0));
    drain();
    for (int i = 0; i < 400; i++) ingress.push(make_desc(G_ONE, ctx_pasid(0), pool_page(i % 16), 0));
    measure_rate(300, copy_rate, t0, t1);
    drain();

    // Copy port stopped until the ingress stops. At depth 4 the credits stop
    // it, but at depth 12 every header is in use first, so the free list
    // must hold the descriptor that finds none free.
    setup_spread_groups();
    stopped_port_fill(0, 200, 0);
  endtask

endmodule
