// ============================================================================
// lebrija_mcr_agents.sv
// Bus agents of the replication block testbench
// ============================================================================

`timescale 1ns/1ps

package lebrija_mcr_agents_pkg;

  import lebrija_mcr_pkg::*;
  import lebrija_mcr_ref_pkg::*;

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  class ingress_driver;
    mcr_model model;
    bit       valid;
    desc_t    desc;
    desc_t    queue[$];
    longint   not_before[$];
    longint   accepted;
    longint   accept_edge_of [bit [15:0]];
    longint   last_accept = -1;

    function new(mcr_model m);
      model = m;
    endfunction

    function void push(desc_t d, longint at_edge = 0);
      queue.push_back(d);
      not_before.push_back(at_edge);
    endfunction

    function bit idle();
      return !valid && queue.size() == 0;
    endfunction

    function void edge_done(bit handshake);
      if (!handshake) return;
      model.accept(desc);
      accept_edge_of[desc[HANDLE_MSB:HANDLE_LSB]] = model.now;
      last_accept = model.now;
      accepted++;
      valid = 0;
    endfunction

    // Presents the next descriptor for acceptance at the following edge
    function void drive(longint k);
      if (!valid && queue.size() > 0 && not_before[0] <= k + 1) begin
        desc  = queue.pop_front();
        void'(not_before.pop_front());
        valid = 1;
      end
    endfunction
  endclass

  // ==========================================================================
  // Copy port sink
  // ==========================================================================

  class copy_sink;
    mcr_model    model;
    bench_random rng;
    bit          ready;
    int          ready_pct = 100;
    int          stall_pct;
    int          stall_min = 50;
    int          stall_max = 300;
    int          stall_left;
    bit          force_low;

    bit          s_valid;
    desc_t       s_desc;
    bit [3:0]    s_dest;
    bit          s_last;
    bit [1:0]    s_error;

    bit          p_pending;
    desc_t       p_desc;
    bit [3:0]    p_dest;
    bit          p_last;
    bit [1:0]    p_error;

    longint      beats;
    longint      last_beat = -1;
    longint      first_beat_edge [bit [15:0]];
    int          error_of [longint];
    bit [29:0]   page_of [longint];

    function new(mcr_model m, bench_random r);
      model = m;
      rng   = r;
    endfunction

    function void edge_done(bit handshake, bit reset_seen);
      if (p_pending && !reset_seen) begin
        if (!s_valid)
          model.error("copy_valid fell before the beat left");
        else if (s_desc !== p_desc || s_dest !== p_dest || s_last !== p_last || s_error !== p_error)
          model.error("copy beat changed while waiting for copy_ready");
      end
      if (handshake) begin
        model.beat(s_desc, int'(s_dest), s_error, s_last);
        beats++;
        last_beat = model.now;
        error_of[{s_desc[HANDLE_MSB:HANDLE_LSB], s_dest}] = int'(s_error);
        page_of[{s_desc[HANDLE_MSB:HANDLE_LSB], s_dest}]  = s_desc[41:12];
        if (!first_beat_edge.exists(s_desc[HANDLE_MSB:HANDLE_LSB]))
          first_beat_edge[s_desc[HANDLE_MSB:HANDLE_LSB]] = model.now;
      end
      p_pending = s_valid && !handshake;
      p_desc    = s_desc;
      p_dest    = s_dest;
      p_last    = s_last;
      p_error   = s_error;
    endfunction

    function void drive();
      if (force_low) begin
        ready = 0;
        return;
      end
      if (stall_left > 0) begin
        stall_left--;
        ready = 0;
        return;
      end
      if (stall_pct > 0 && rng.below(1000) < stall_pct) begin
        stall_left = rng.range(stall_min, stall_max);
        ready = 0;
        return;
      end
      ready = rng.percent(ready_pct);
    endfunction
  endclass

  // ==========================================================================
  // Translation agent
  // ==========================================================================

  typedef struct {
    bit        completion;
    bit [1:0]  kind;
    int        tag;
    bit [19:0] pasid;
    bit [35:0] vpn;
    longint    at_edge;
  } xlat_item_t;

  class xlat_agent;
    mcr_model    model;
    bench_random rng;

    // Pins driven
    bit          req_ready;
    bit          rsp_valid;
    bit [1:0]    rsp_kind;
    bit [3:0]    rsp_tag;
    bit [19:0]   rsp_pasid;
    bit [35:0]   rsp_vpn;
    bit [29:0]   rsp_ppn;
    bit          rsp_write_ok;
    bit          rsp_fault;
    bit          done_ready;

    // Pins sampled ahead of each xlat edge
    bit          s_req_valid;
    bit [3:0]    s_req_tag;
    bit [19:0]   s_req_pasid;
    bit [35:0]   s_req_vpn;
    bit          s_rsp_ready;
    bit          s_done_valid;
    bit [3:0]    s_done_tag;

    // Settings
    int          req_ready_pct = 100;
    int          done_ready_pct = 100;
    int          lat_min = 1;
    int          lat_max = 6;
    bit          hold_all;
    bit          hold_orphans;
    bit          held [longint];

    // Requests transferred up to this edge serve no copy (core_rst_n,
    // cfg_rst_n), and transfers up to forget_until are forgotten (xlat_rst_n)
    longint      orphan_until = -1;
    longint      forget_until = -1;
    bit          forget_offer;
    bit          forget_orphan;

    // Requests outstanding
    bit          out_valid  [TAG_COUNT];
    bit [19:0]   out_pasid  [TAG_COUNT];
    bit [35:0]   out_vpn    [TAG_COUNT];
    longint      out_due    [TAG_COUNT];
    longint      out_edge   [TAG_COUNT];
    bit          out_orphan [TAG_COUNT];
    bit          out_scripted [TAG_COUNT];

    // Completions outside the request table: one for the request on offer
    // before it transfers, and one for a tag that is not outstanding
    bit          early_armed;
    bit [29:0]   early_ppn;
    bit          early_taken;
    int          early_tag = -1;
    longint      early_edge = -1;
    bit          stray_armed;

    // Response on the bus
    xlat_item_t  script[$];
    bit          presenting;
    bit          present_dummy;
    bit          present_early;
    bit          present_completion;
    longint      present_since;
    bit [3:0]    inv_tag;
    bit [3:0]    next_inv_tag;

    // Previous offers, for stability
    bit          p_req;
    bit [3:0]    p_req_tag;
    bit [19:0]   p_req_pasid;
    bit [35:0]   p_req_vpn;
    bit          p_done;
    bit [3:0]    p_done_tag;

    // Statistics
    longint      requests;
    longint      completions;
    longint      responses;
    longint      last_response = -1;
    longint      acks;
    longint      last_request = -1;
    longint      last_ack = -1;

    function new(mcr_model m, bench_random r);
      model = m;
      rng   = r;
    endfunction

    function int outstanding();
      int n = 0;
      foreach (out_valid[t]) if (out_valid[t]) n++;
      return n;
    endfunction

    function int find_tag(bit [19:0] pasid, bit [35:0] vpn);
      foreach (out_valid[t]) begin
        if (out_valid[t] && !out_orphan[t] && out_pasid[t] == pasid && out_vpn[t] == vpn) return t;
      end
      return -1;
    endfunction

    function void hold_page(bit [19:0] pasid, bit [35:0] vpn);
      held[page_key(pasid, vpn)] = 1;
    endfunction

    function void release_page(bit [19:0] pasid, bit [35:0] vpn);
      held.delete(page_key(pasid, vpn));
    endfunction

    function void schedule_invalidation(bit [1:0] kind, bit [19:0] pasid, bit [35:0] vpn, longint at_edge);
      xlat_item_t it;
      it.completion = 0;
      it.kind       = kind;
      it.tag        = -1;
      it.pasid      = pasid;
      it.vpn        = vpn;
      it.at_edge    = at_edge;
      script.push_back(it);
    endfunction

    function void schedule_completion(int tag, longint at_edge);
      xlat_item_t it;
      it.completion = 1;
      it.kind       = KIND_COMPLETION;
      it.tag        = tag;
      it.pasid      = 0;
      it.vpn        = 0;
      it.at_edge    = at_edge;
      out_scripted[tag] = 1;
      script.push_back(it);
    endfunction

    function bit quiet();
      return script.size() == 0 && !presenting && !model.inv_pending;
    endfunction

    // ------------------------------------------------------------------------
    // Transfers at one xlat edge
    // ------------------------------------------------------------------------

    function void xlat_edge(bit hs_req, bit hs_rsp, bit hs_done, bit reset_seen);
      bit req_blocked  = model.port_blocked(P_XREQ, model.now);
      bit rsp_blocked  = model.port_blocked(P_XRSP, model.now);
      bit done_blocked = model.port_blocked(P_XDONE, model.now);

      if (hs_rsp) last_response = model.now;

      // Both sides forget what transfers before xlat_rst_n takes effect, but
      // a completion taken then may still reach copies that are granted
      // before the block clears them, so its page is recorded
      if (model.now <= forget_until) begin
        if (hs_rsp && (presenting ? present_dummy : forget_offer) && rsp_kind == KIND_COMPLETION)
          model.supply(rsp_pasid, rsp_vpn, rsp_ppn, rsp_write_ok, rsp_fault, presenting || forget_orphan);
        if (hs_rsp) begin
          presenting   = 0;
          forget_offer = 0;
        end
        p_req     = 0;
        p_done    = 0;
        responses = 0;
        return;
      end

      // Stability of the block's offers
      if (p_req && !reset_seen) begin
        if (!s_req_valid) model.error("xlat_req_valid fell before the transfer");
        else if (s_req_tag != p_req_tag || s_req_pasid != p_req_pasid || s_req_vpn != p_req_vpn)
          model.error("translation request changed before the transfer");
      end
      if (p_done && !reset_seen) begin
        if (!s_done_valid) model.error("xlat_done_valid fell before the transfer");
        else if (s_done_tag != p_done_tag) model.error("acknowledgement tag changed before the transfer");
      end
      if (s_done_valid) model.inval_seen_done();

      // Request
      if (hs_req) begin
        int same = 0;
        int last_same = -1;
        if (req_blocked) model.error("translation request transferred during a reset");
        if (out_valid[s_req_tag])
          model.error($sformatf("request reuses tag %0d, still outstanding since edge %0d", s_req_tag,
                                out_edge[s_req_tag]));
        // Each valid context of a PASID may have its own request for a page
        foreach (out_valid[t]) begin
          if (out_valid[t] && !out_orphan[t] && out_pasid[t] == s_req_pasid && out_vpn[t] == s_req_vpn) begin
            same++;
            last_same = t;
          end
        end
        if (same > 0 && same >= model.contexts_of(s_req_pasid))
          model.error($sformatf("request tag %0d repeats PASID %h page %h of outstanding tag %0d (%0d valid contexts hold the PASID)",
                                s_req_tag, s_req_pasid, s_req_vpn, last_same, model.contexts_of(s_req_pasid)));
        model.request(s_req_tag, s_req_pasid, s_req_vpn);
        out_valid[s_req_tag]  = 1;
        out_orphan[s_req_tag] = model.now <= orphan_until;
        out_scripted[s_req_tag] = 0;
        out_pasid[s_req_tag]  = s_req_pasid;
        out_vpn[s_req_tag]    = s_req_vpn;
        out_edge[s_req_tag]   = model.now;
        out_due[s_req_tag]    = model.now + 4 * rng.range(lat_min, lat_max);
        requests++;
        last_request = model.now;
      end

      // Acknowledgement
      if (hs_done) begin
        if (done_blocked) model.error("acknowledgement transferred during a reset");
        if (!model.inv_pending) model.error($sformatf("acknowledgement tag %0d without an invalidation", s_done_tag));
        else if (s_done_tag != inv_tag)
          model.error($sformatf("acknowledgement tag %0d, invalidation tag %0d", s_done_tag, inv_tag));
        else begin
          model.inval_ack();
          acks++;
          last_ack = model.now;
        end
      end else if (model.inv_pending && model.inv_edge < model.now && s_rsp_ready && !rsp_blocked) begin
        model.error("xlat_rsp_ready high while an invalidation waits for its acknowledgement");
      end

      // Response
      if (hs_rsp) begin
        if (rsp_blocked) model.error("translation response accepted during a reset");
        if (model.inv_pending && !hs_done)
          model.error("response accepted while an invalidation waits for its acknowledgement");
        if (!presenting) model.error("bench fault: response accepted with nothing offered");
        else if (present_dummy) begin
          model.supply(rsp_pasid, rsp_vpn, rsp_ppn, rsp_write_ok, rsp_fault, 1);
        end else if (present_early) begin
          model.supply_stray(rsp_pasid, rsp_vpn, rsp_ppn, rsp_write_ok, rsp_fault, int'(rsp_tag));
          early_taken = 1;
          early_tag   = int'(rsp_tag);
          early_edge  = model.now;
        end else if (present_completion) begin
          model.supply(rsp_pasid, rsp_vpn, rsp_ppn, rsp_write_ok, rsp_fault, out_orphan[rsp_tag]);
          out_valid[rsp_tag] = 0;
          completions++;
        end else begin
          model.inval_accept(rsp_kind, rsp_pasid, rsp_vpn);
        end
        presenting = 0;
        responses++;
      end else if (presenting && !rsp_blocked && !model.inv_pending && model.now - present_since > 800) begin
        model.error("translation response not accepted for 800 core cycles");
        present_since = model.now;
      end

      p_req       = s_req_valid && !hs_req;
      p_req_tag   = s_req_tag;
      p_req_pasid = s_req_pasid;
      p_req_vpn   = s_req_vpn;
      p_done      = s_done_valid && !hs_done;
      p_done_tag  = s_done_tag;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    function void orphan_all();
      foreach (out_valid[t]) if (out_valid[t]) out_orphan[t] = 1;
    endfunction

    // The agent forgets every request, response and invalidation that it
    // holds; invalidations scheduled for later are still sent
    function void xlat_reset();
      xlat_item_t keep[$];
      foreach (script[i]) if (!script[i].completion) keep.push_back(script[i]);
      script = keep;
      forget_offer  = presenting && (present_completion || present_dummy || present_early);
      forget_orphan = present_dummy || present_early || (present_completion && out_orphan[rsp_tag]);
      foreach (out_valid[t]) out_valid[t] = 0;
      presenting = 0;
      if (model.inv_pending) model.inval_drop();
      p_req  = 0;
      p_done = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Drive for the next xlat edge
    // ------------------------------------------------------------------------

    function int free_tag();
      int t0 = rng.below(TAG_COUNT);
      for (int i = 0; i < TAG_COUNT; i++) begin
        int t = (t0 + i) % TAG_COUNT;
        if (!out_valid[t] && !(s_req_valid && s_req_tag == t)) return t;
      end
      return -1;
    endfunction

    function void present_translation(int tag);
      bit [29:0] ppn;
      bit        write_ok;
      bit        fault;
      present_completion = 1;
      present_dummy      = 0;
      present_early      = 0;
      rsp_kind           = KIND_COMPLETION;
      rsp_tag            = 4'(tag);
      rsp_pasid          = out_pasid[tag];
      rsp_vpn            = out_vpn[tag];
      if (out_orphan[tag]) begin
        rsp_ppn      = model.fresh_ppn();
        rsp_write_ok = 1;
        rsp_fault    = 0;
      end else begin
        model.translate(out_pasid[tag], out_vpn[tag], ppn, write_ok, fault);
        rsp_ppn      = ppn;
        rsp_write_ok = write_ok;
        rsp_fault    = fault;
      end
    endfunction

    function void present_invalidation(xlat_item_t it);
      present_completion = 0;
      present_dummy      = 0;
      present_early      = 0;
      rsp_kind           = it.kind;
      rsp_tag            = next_inv_tag;
      inv_tag            = rsp_tag;
      next_inv_tag++;
      rsp_pasid          = it.pasid;
      rsp_vpn            = it.vpn;
      rsp_ppn            = 30'(rng.next64());
      rsp_write_ok       = rng.below(2);
      rsp_fault          = rng.below(2);
      case (it.kind)
        KIND_INV_PAGE:  model.remap_page(it.pasid, it.vpn);
        KIND_INV_PASID: model.remap_pasid(it.pasid);
        default:        model.remap_all();
      endcase
    endfunction

    function void present_dummy_completion();
      int t = free_tag();
      if (t < 0) return;
      present_completion = 0;
      present_dummy      = 1;
      present_early      = 0;
      rsp_kind           = KIND_COMPLETION;
      rsp_tag            = 4'(t);
      rsp_pasid          = DUMMY_PASID;
      rsp_vpn            = DUMMY_VPN;
      rsp_ppn            = model.fresh_ppn();
      rsp_write_ok       = 1;
      rsp_fault          = 0;
      presenting         = 1;
    endfunction

    // The tag, PASID and page of the request that the block offers but has
    // not yet transferred
    function void present_early_completion();
      present_completion = 0;
      present_dummy      = 0;
      present_early      = 1;
      rsp_kind           = KIND_COMPLETION;
      rsp_tag            = p_req_tag;
      rsp_pasid          = p_req_pasid;
      rsp_vpn            = p_req_vpn;
      rsp_ppn            = early_ppn;
      rsp_write_ok       = 1;
      rsp_fault          = 0;
      presenting         = 1;
    endfunction

    function void drive(longint k);
      bit blocked = model.in_core_reset() || model.in_xlat_reset();
      req_ready  = blocked ? 1'b1 : rng.percent(req_ready_pct);
      done_ready = blocked ? 1'b1 : rng.percent(done_ready_pct);

      // Under xlat_rst_n the agent offers only completions for tags that the
      // cleared table cannot hold, once both sides have forgotten the rest
      if (!presenting && model.in_xlat_reset()) begin
        if (k + 4 > forget_until) present_dummy_completion();
        if (presenting) present_since = k;
      end else if (!presenting) begin
        int cand[$];
        bit script_soon = script.size() > 0 && script[0].at_edge <= k + 8;
        if (early_armed && p_req && !out_valid[p_req_tag]) begin
          present_early_completion();
          early_armed = 0;
        end else if (stray_armed) begin
          present_dummy_completion();
          stray_armed = 0;
        end else if (script.size() > 0 && script[0].at_edge <= k + 4 &&
            (script[0].completion ? out_valid[script[0].tag] : !model.inv_pending)) begin
          xlat_item_t it = script.pop_front();
          if (it.completion) present_translation(it.tag);
          else present_invalidation(it);
          presenting = 1;
        end else if (script.size() > 0 && script[0].completion && !out_valid[script[0].tag]) begin
          model.error($sformatf("bench fault: scheduled completion of tag %0d that is not outstanding",
                                script[0].tag));
          void'(script.pop_front());
        end else if (!script_soon) begin
          foreach (out_valid[t]) begin
            if (out_valid[t] && out_due[t] <= k + 4 && !out_scripted[t] &&
                (out_orphan[t] ? !hold_orphans : (!hold_all && !held.exists(page_key(out_pasid[t], out_vpn[t])))))
              cand.push_back(t);
          end
          if (cand.size() > 0) begin
            present_translation(cand[rng.below(cand.size())]);
            presenting = 1;
          end
        end
        if (!presenting && blocked) present_dummy_completion();
        if (presenting) present_since = k;
      end
      rsp_valid = presenting;
    endfunction
  endclass

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  class axi_op;
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        aw_delay;
    int        w_delay;
    bit        w_early;
    bit        done;
    bit        aborted;
    bit [31:0] rdata;
    bit [1:0]  resp;
    longint    done_edge;
    longint    bvalid_edge = -1;
    longint    rvalid_edge = -1;
  endclass

  class axi_master;
    mcr_model    model;
    bench_random rng;

    // Pins driven
    bit          awvalid;
    bit [11:0]   awaddr;
    bit          wvalid;
    bit [31:0]   wdata;
    bit [3:0]    wstrb;
    bit          bready;
    bit          arvalid;
    bit [11:0]   araddr;
    bit          rready;

    // Pins sampled ahead of each cfg edge
    bit          s_bvalid;
    bit [1:0]    s_bresp;
    bit          s_rvalid;
    bit [31:0]   s_rdata;
    bit [1:0]    s_rresp;

    int          bready_pct = 100;
    int          rready_pct = 100;
    int          max_delay  = 2;
    bit          early_w;
    bit          early_offer;
    axi_op       early_op;

    axi_op       wq[$];
    axi_op       rq[$];
    axi_op       wop;
    axi_op       rop;
    int          w_age;
    bit          aw_done;
    bit          w_done;
    bit          ar_done;
    longint      ar_edge;

    function new(mcr_model m, bench_random r);
      model = m;
      rng   = r;
    endfunction

    function axi_op write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
      axi_op op = new();
      op.write    = 1;
      op.addr     = addr;
      op.data     = data;
      op.strb     = strb;
      op.aw_delay = rng.range(0, max_delay);
      op.w_delay  = rng.range(0, max_delay);
      wq.push_back(op);
      return op;
    endfunction

    function axi_op read(bit [11:0] addr);
      axi_op op = new();
      op.write = 0;
      op.addr  = addr;
      rq.push_back(op);
      return op;
    endfunction

    function bit idle();
      return wop == null && rop == null && wq.size() == 0 && rq.size() == 0;
    endfunction

    function void cfg_edge(bit hs_aw, bit hs_w, bit hs_b, bit hs_ar, bit hs_r);
      bit blocked = model.port_blocked(P_AXI, model.now);
      bit was_both = aw_done && w_done;

      if (blocked && (hs_aw || hs_w || hs_ar)) model.error("AXI transfer accepted during cfg_rst_n");

      if (hs_aw) begin
        if (wop == null || aw_done) model.error("bench fault: AW accepted with nothing offered");
        aw_done = 1;
      end
      if (hs_w && early_offer) begin
        early_op.w_early = 1;
      end else if (hs_w) begin
        if (wop == null || w_done) model.error("bench fault: W accepted with nothing offered");
        w_done = 1;
      end
      if (wop != null && aw_done && w_done && !was_both)
        model.reg_write_accept(wop.addr, wop.data, wop.strb);
      if (wop != null && aw_done && w_done && s_bvalid && !hs_aw && !hs_w) begin
        model.reg_bvalid_seen();
        if (wop.bvalid_edge < 0) wop.bvalid_edge = model.now;
      end
      if (hs_b) begin
        if (wop == null || !(aw_done && w_done) || ((hs_aw || hs_w) && !was_both)) begin
          if (!blocked) model.error("AXI write response without an accepted write");
        end else begin
          model.reg_write_done(s_bresp);
          wop.resp      = s_bresp;
          wop.done      = 1;
          wop.done_edge = model.now;
          wop           = null;
        end
      end

      // First cfg edge that samples rvalid high, which may come before rready
      if (rop != null && ar_done && s_rvalid) begin
        if (rop.rvalid_edge < 0) rop.rvalid_edge = model.now;
      end

      if (hs_ar) begin
        if (rop == null || ar_done) model.error("bench fault: AR accepted with nothing offered");
        ar_done = 1;
        ar_edge = model.now;
      end else if (hs_r) begin
        if (rop == null || !ar_done) begin
          if (!blocked) model.error("AXI read data without an accepted address");
        end else begin
          model.reg_read(rop.addr, s_rdata, s_rresp, ar_edge, rop.rvalid_edge);
          rop.rdata     = s_rdata;
          rop.resp      = s_rresp;
          rop.done      = 1;
          rop.done_edge = model.now;
          rop           = null;
        end
      end
    endfunction

    function void cfg_reset();
      early_op    = null;
      early_offer = 0;
      if (wop != null && (aw_done || w_done)) begin
        if (aw_done && w_done) model.reg_write_abandon();
        wop.aborted = 1;
        wop.done    = 1;
        wop         = null;
      end
      if (rop != null && ar_done) begin
        rop.aborted = 1;
        rop.done    = 1;
        rop         = null;
      end
    endfunction

    function void drive();
      if (wop == null && wq.size() > 0) begin
        wop     = wq.pop_front();
        w_age   = 0;
        aw_done = 0;
        w_done  = wop.w_early;
      end else if (wop != null) begin
        w_age++;
      end
      awvalid = wop != null && !aw_done && w_age >= wop.aw_delay;
      wvalid  = wop != null && !w_done && w_age >= wop.w_delay;
      if (wop != null) begin
        awaddr = wop.addr;
        wdata  = wop.data;
        wstrb  = wop.strb;
      end

      // A master may offer the next write's data while the address of the
      // current one is still to come
      if (early_op != null && (early_op.w_early || early_op == wop)) early_op = null;
      if (early_op == null && early_w && wop != null && w_done && !aw_done && wq.size() > 0) early_op = wq[0];
      early_offer = early_op != null;
      if (early_offer) begin
        wvalid = 1;
        wdata  = early_op.data;
        wstrb  = early_op.strb;
      end
      bready = rng.percent(bready_pct);

      if (rop == null && rq.size() > 0) begin
        rop     = rq.pop_front();
        ar_done = 0;
      end
      arvalid = rop != null && !ar_done;
      if (rop != null) araddr = rop.addr;
      rready = rng.percent(rready_pct);
    endfunction
  endclass

endpackage
