// ============================================================================
// lebrija_mcr_ref.sv
// Reference model and scoreboard of the replication block
// ============================================================================

`timescale 1ns/1ps

package lebrija_mcr_ref_pkg;

  import lebrija_mcr_pkg::*;

  // ==========================================================================
  // Common types and constants
  // ==========================================================================

  localparam longint NEVER        = 64'sh3fff_ffff_ffff_ffff;
  localparam int     FILL_WINDOW  = 16;
  localparam int     COUNT_LAG    = 3;
  localparam int     COUNT_XLAT   = 12;
  localparam int     STATUS_SLACK = 20;
  localparam int     QUICK_WRITE  = 64;
  localparam int     HISTORY      = 32768;
  localparam int     OUT_CREDITS  = 5;

  // The interface specification has a FAULT_INFO read return the record
  // after the core edge before the cfg edge at which rvalid rises. In
  // zero-delay simulation the divided clock rises a delta after the core
  // registers have taken the coincident edge, so the read data register
  // takes the record after that edge, one edge later. The model follows
  // the simulator and counts back from the first cfg edge that samples
  // rvalid high.
  localparam int     READ_RECORD_LAG = 2;

  // Ports that a reset holds low, and the resets
  localparam int     P_ING        = 0;
  localparam int     P_COPY       = 1;
  localparam int     P_XREQ       = 2;
  localparam int     P_XRSP       = 3;
  localparam int     P_XDONE      = 4;
  localparam int     P_AXI        = 5;
  localparam int     PORT_COUNT   = 6;
  localparam int     R_CORE       = 0;
  localparam int     R_CFG        = 1;
  localparam int     R_XLAT       = 2;

  localparam bit [19:0] DUMMY_PASID = 20'hFFFFF;
  localparam bit [35:0] DUMMY_VPN   = 36'hF_FFFF_FFFF;

  typedef logic [DESC_W-1:0] desc_t;

  typedef struct {
    bit        unmapped;
    bit [15:0] mask;
  } mapping_t;

  typedef struct {
    longint accept_edge;
    longint leave_edge;
    int     seq;
  } span_t;

  typedef struct {
    int     counter;
    longint value;
    longint address_edge;
    longint data_edge;
  } count_check_t;

  // Fault record after one core edge, a beat that it takes, and a read of it
  typedef struct {
    bit        valid;
    bit        overflow;
    bit        unknown;
    bit [1:0]  error;
    bit [3:0]  dest;
    bit [15:0] handle;
    bit [47:0] vaddr;
  } fault_state_t;

  typedef struct {
    longint    taken_edge;
    bit [1:0]  error;
    bit [3:0]  dest;
    bit [15:0] handle;
    bit [47:0] vaddr;
  } fault_beat_t;

  typedef struct {
    int        word;
    bit [31:0] value;
    longint    record_edge;
    string     where;
  } fault_check_t;

  function automatic longint page_key(bit [19:0] pasid, bit [35:0] vpn);
    return longint'({pasid, vpn});
  endfunction

  function automatic longint span_key(longint key, int dest);
    return (key << 4) | longint'(dest);
  endfunction

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  // Own generator, so that a run repeats exactly whatever the simulator does
  // with $urandom.
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
      repeat (4) void'(next64());
    endfunction

    function longint unsigned next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned n);
      longint unsigned r;
      if (n == 0) return 0;
      r = next64() % longint'(n);
      return int'(r);
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo) return lo;
      return lo + int'(below(hi - lo + 1));
    endfunction

    function bit percent(int p);
      return below(100) < p;
    endfunction

    function desc_t wide();
      desc_t d;
      d[63:0]    = next64();
      d[127:64]  = next64();
      d[191:128] = next64();
      return d;
    endfunction
  endclass

  // ==========================================================================
  // Translation supplied by one completion
  // ==========================================================================

  class translation_record;
    int        id;
    bit [19:0] pasid;
    bit [35:0] vpn;
    bit [29:0] ppn;
    bit        write_ok;
    bit        fault;
    longint    supply_edge;
    longint    kill_edge  = NEVER;
    bit        killed_by_xlat_reset;
    longint    reset_edge = NEVER;
    bit        orphan;
    int        stray_tag = -1;
    bit [15:0] filled;
    bit        filled_known;
  endclass

  // ==========================================================================
  // Accepted descriptor and its expected copies
  // ==========================================================================

  class descriptor_record;
    int        seq;
    desc_t     desc;
    longint    accept_edge;
    mapping_t  alts[$];
    bit [15:0] spanned;
    bit [15:0] received;
    bit        first_seen;
    int        cfg_resets;
    longint    first_edge = NEVER;
    bit        late_mapped;

    function bit [19:0] pasid();
      return desc[PASID_MSB:PASID_LSB];
    endfunction

    function bit [35:0] vpn();
      return desc[PAGE_MSB:PAGE_LSB];
    endfunction

    function int src();
      return int'(desc[SRC_PORT_MSB:SRC_PORT_LSB]);
    endfunction

    function bit [15:0] handle();
      return desc[HANDLE_MSB:HANDLE_LSB];
    endfunction

    function bit has_mapped();
      foreach (alts[i]) if (!alts[i].unmapped) return 1;
      return 0;
    endfunction

    function bit has_unmapped();
      foreach (alts[i]) if (alts[i].unmapped) return 1;
      return 0;
    endfunction

    function bit [15:0] union_mask();
      bit [15:0] m = 0;
      foreach (alts[i]) if (!alts[i].unmapped) m |= alts[i].mask;
      return m;
    endfunction

    function void add_alt(mapping_t m);
      foreach (alts[i]) begin
        if (alts[i].unmapped == m.unmapped && alts[i].mask == m.mask) return;
      end
      alts.push_back(m);
    endfunction
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  class mcr_model;

    longint      now;
    string       errors[$];
    bench_random rng;

    // Register view
    bit [15:0]   group_map [GROUP_COUNT];
    bit [15:0]   dest_enable = 16'hFFFF;
    bit          ctx_valid [CONTEXT_COUNT];
    bit [19:0]   ctx_pasid [CONTEXT_COUNT];
    bit          hold;
    bit          hold_enforced;
    bit [15:0]   saved_group [GROUP_COUNT];
    bit [15:0]   saved_enable;
    bit          saved_valid [CONTEXT_COUNT];
    bit [19:0]   saved_pasid [CONTEXT_COUNT];

    bit          write_pending;
    bit [11:0]   write_addr;
    bit [31:0]   write_old;
    bit [31:0]   write_new;
    bit          write_held;
    bit          write_clear_counters;
    bit          write_clear_fault;
    longint      write_edge;
    longint      write_valid_edge = NEVER;
    bit [11:0]   last_write_addr;
    bit [31:0]   last_write_old;
    longint      last_write_done = -1;
    longint      held_start = NEVER;
    longint      held_end   = -1;
    longint      context_write_end = -1;

    // Descriptors in flight
    descriptor_record inflight [int];
    int          seq_by_handle [bit [15:0]];
    int          next_seq;
    int          last_seq [DEST_COUNT];
    span_t       spans [longint][$];

    // Translations supplied
    translation_record records[$];
    int          by_ppn  [bit [29:0]][$];
    int          by_page [longint][$];
    longint      last_supply [longint];
    longint      inv_page_edge [longint];
    longint      inv_pasid_edge [bit [19:0]];
    longint      inv_all_edge = -1;
    longint      xlat_reset_edge = -1;
    bit          strict_requests;
    bit          dropped_pages [longint];
    int          fill_pending[$];

    // Page table of the translation agent
    bit [29:0]   page_ppn [longint];
    bit          ppn_used [bit [29:0]];

    // Invalidation in progress
    bit          inv_pending;
    bit [1:0]    inv_kind;
    bit [19:0]   inv_pasid;
    bit [35:0]   inv_vpn;
    longint      inv_edge;
    longint      inv_done_seen = NEVER;
    longint      inv_last_end = -1;

    // Resets
    bit          core_reset;
    bit          cfg_reset;
    bit          xlat_reset;
    longint      core_assert_edge = -1;
    longint      core_release_edge = -1;
    longint      cfg_assert_edge = -1;
    longint      cfg_release_edge = -1;
    longint      xlat_assert_edge = -1;
    longint      xlat_release_edge = -1;
    int          cfg_reset_count;
    longint      cfg_reset_edges[$];
    longint      cfg_stale_edges[$];
    int          cfg_late_beats;
    longint      cfg_grant_end = NEVER;
    bit          cfg_remapped [int];
    bit          xlat_kill_pending;

    // Edges without transfers on each port, for each reset
    longint      block_from [3][PORT_COUNT];
    longint      block_to   [3][PORT_COUNT];
    string       phase = "";

    // Counters, one cumulative history entry per core edge
    longint      cum  [COUNTER_COUNT];
    longint      hist [COUNTER_COUNT][HISTORY];
    longint      hist_edge = -1;
    longint      clear_lo = -1;
    longint      clear_hi = -1;
    longint      base_lo [COUNTER_COUNT];
    longint      base_hi [COUNTER_COUNT];
    bit          base_lo_taken;
    bit          base_hi_taken;
    count_check_t count_checks[$];

    // Fault record, one state per core edge. The register state is unknown
    // until the first core_rst_n.
    fault_state_t fault_now = '{unknown: 1, default: 0};
    fault_state_t fault_hist [HISTORY];
    longint       fault_edge = -1;
    fault_beat_t  fault_beats[$];
    longint       fault_clears[$];
    longint       fault_reset_from = NEVER;
    longint       fault_reset_to   = NEVER;
    longint       fault_unknown_from = NEVER;
    fault_check_t fault_checks[$];

    // Statistics
    bit          trace;
    longint      beats_total;
    longint      beats_error;
    longint      accepted_total;

    function new(longint unsigned seed);
      rng = new(seed ^ 64'h5151_7777_0000_1234);
      foreach (last_seq[i]) last_seq[i] = -1;
      foreach (cum[i]) cum[i] = 0;
      foreach (block_from[r, p]) begin
        block_from[r][p] = NEVER;
        block_to[r][p]   = NEVER;
      end
    endfunction

    function void error(string msg);
      errors.push_back($sformatf("edge %0d%s: %s", now, phase == "" ? "" : {" [", phase, "]"}, msg));
    endfunction

    // A reset holds a port from its first edge without a transfer until the
    // port may rise again after the release
    function void block_port(int r, int p, longint from);
      block_from[r][p] = from;
      block_to[r][p]   = NEVER;
    endfunction

    function void unblock_port(int r, int p, longint to);
      block_to[r][p] = to;
    endfunction

    function bit port_blocked(int p, longint e);
      for (int r = 0; r < 3; r++) begin
        if (block_from[r][p] <= e && e <= block_to[r][p]) return 1;
      end
      return 0;
    endfunction

    // The agent treats its domain as in reset from the assertion to two
    // edges after the release
    function bit in_core_reset();
      return core_reset || (core_release_edge >= 0 && now <= core_release_edge + 2);
    endfunction

    function bit in_xlat_reset();
      return xlat_reset || (xlat_release_edge >= 0 && now <= xlat_release_edge + 2);
    endfunction

    // ========================================================================
    // Page table of the agent
    // ========================================================================

    function bit [29:0] fresh_ppn();
      bit [29:0] p;
      do begin
        p = 30'(rng.next64());
      end while (ppn_used.exists(p) || p == 0);
      ppn_used[p] = 1;
      return p;
    endfunction

    // Page classes by the top four bits of the page number: 0xF faults and
    // 0xE maps without write permission.
    function void translate(bit [19:0] pasid, bit [35:0] vpn,
                            output bit [29:0] ppn, output bit write_ok,
                            output bit fault);
      longint key = page_key(pasid, vpn);
      if (!page_ppn.exists(key)) page_ppn[key] = fresh_ppn();
      ppn      = page_ppn[key];
      fault    = (vpn[35:32] == 4'hF);
      write_ok = (vpn[35:32] != 4'hE);
    endfunction

    function void remap_page(bit [19:0] pasid, bit [35:0] vpn);
      page_ppn.delete(page_key(pasid, vpn));
    endfunction

    function void remap_pasid(bit [19:0] pasid);
      longint keys[$];
      foreach (page_ppn[k]) begin
        if (k[55:36] == pasid) keys.push_back(k);
      end
      foreach (keys[i]) page_ppn.delete(keys[i]);
    endfunction

    function void remap_all();
      page_ppn.delete();
    endfunction

    // ========================================================================
    // Table lookup
    // ========================================================================

    // Valid contexts that hold a PASID, the pending write included
    function int contexts_of(bit [19:0] pasid);
      int n = 0;
      int word = int'(write_addr[11:2]);
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        bit        v = ctx_valid[c];
        bit [19:0] p = ctx_pasid[c];
        if (write_pending && word == 'h80 + c && write_new[31]) begin
          v = 1;
          p = write_new[19:0];
        end
        if (v && p == pasid) n++;
      end
      return n;
    endfunction

    function bit [31:0] register_value(bit [11:0] addr);
      int word = int'(addr[11:2]);
      if (word == 0) return {31'b0, hold};
      if (word == 5) return {16'b0, dest_enable};
      if (word >= 'h40 && word < 'h80) return {16'b0, group_map[word - 'h40]};
      if (word >= 'h80 && word < 'h90) return {ctx_valid[word - 'h80], 11'b0, ctx_pasid[word - 'h80]};
      return 0;
    endfunction

    function mapping_t lookup(desc_t d, bit with_pending, bit cleared);
      mapping_t  m;
      bit [15:0] bitmap;
      bit        found = 0;
      int        g = int'(d[GROUP_MSB:GROUP_LSB]);
      int        src = int'(d[SRC_PORT_MSB:SRC_PORT_LSB]);
      bit [19:0] pasid = d[PASID_MSB:PASID_LSB];
      int        word;
      m.unmapped = 1;
      m.mask     = 0;
      if (cleared) return m;
      bitmap = group_map[g];
      word = int'(write_addr[11:2]);
      if (with_pending && write_pending && word == 'h40 + g) bitmap = write_new[15:0];
      if (with_pending && write_pending && word == 5) bitmap &= write_new[15:0];
      else bitmap &= dest_enable;
      for (int c = 0; c < CONTEXT_COUNT; c++) begin
        bit        v = ctx_valid[c];
        bit [19:0] p = ctx_pasid[c];
        if (with_pending && write_pending && word == 'h80 + c) begin
          v = write_new[31];
          p = write_new[19:0];
        end
        if (v && p == pasid) found = 1;
      end
      bitmap[src] = 1'b0;
      if (found && bitmap != 0) begin
        m.unmapped = 0;
        m.mask     = bitmap;
      end
      return m;
    endfunction

    // ========================================================================
    // Descriptor acceptance
    // ========================================================================

    function void swap_saved_tables();
      bit [15:0] g;
      bit        v;
      bit [19:0] p;
      g            = dest_enable;
      dest_enable  = saved_enable;
      saved_enable = g;
      foreach (group_map[i]) begin
        g            = group_map[i];
        group_map[i] = saved_group[i];
        saved_group[i] = g;
      end
      foreach (ctx_valid[i]) begin
        v            = ctx_valid[i];
        p            = ctx_pasid[i];
        ctx_valid[i] = saved_valid[i];
        ctx_pasid[i] = saved_pasid[i];
        saved_valid[i] = v;
        saved_pasid[i] = p;
      end
    endfunction

    function void add_spans(descriptor_record r, bit [15:0] dests);
      span_t s;
      longint key = page_key(r.pasid(), r.vpn());
      for (int d = 0; d < DEST_COUNT; d++) begin
        if (dests[d] && !r.spanned[d]) begin
          s.accept_edge = r.accept_edge;
          s.leave_edge  = NEVER;
          s.seq         = r.seq;
          spans[span_key(key, d)].push_back(s);
          if (spans[span_key(key, d)].size() > 48) void'(spans[span_key(key, d)].pop_front());
          r.spanned[d] = 1;
        end
      end
    endfunction

    function void close_span(descriptor_record r, int d);
      longint k = span_key(page_key(r.pasid(), r.vpn()), d);
      if (!spans.exists(k)) return;
      foreach (spans[k][i]) begin
        if (spans[k][i].seq == r.seq && spans[k][i].leave_edge == NEVER) spans[k][i].leave_edge = now;
      end
    endfunction

    function void accept(desc_t d);
      descriptor_record r;
      bit [15:0] handle = d[HANDLE_MSB:HANDLE_LSB];
      if (port_blocked(P_ING, now)) error("descriptor accepted while a reset holds ing_ready low");
      if (hold_enforced) error("descriptor accepted while CONTROL.hold is set");
      if (seq_by_handle.exists(handle)) begin
        error($sformatf("bench reused handle %h while in flight", handle));
        return;
      end
      r = new();
      r.seq         = next_seq++;
      r.desc        = d;
      r.accept_edge = now;
      r.cfg_resets  = cfg_reset_count;
      r.add_alt(lookup(d, 0, cfg_reset));
      if (write_pending) r.add_alt(lookup(d, 1, cfg_reset));
      // Just after the assertion of cfg_rst_n the lookup may still see the
      // tables as they were, and the copies then abort.
      if (cfg_reset && now <= cfg_assert_edge + 6) begin
        swap_saved_tables();
        r.add_alt(lookup(d, 0, 0));
        swap_saved_tables();
        r.cfg_resets  = cfg_reset_count - 1;
        r.late_mapped = 1;
      end
      add_spans(r, r.union_mask());
      inflight[r.seq] = r;
      seq_by_handle[handle] = r.seq;
      if (trace)
        $display("TRACE %0d accept descriptor %0d handle %h pasid %h page %h group %0d src %0d mapped %0d unmapped %0d dests %h",
                 now, r.seq, handle, r.pasid(), r.vpn(), d[GROUP_MSB:GROUP_LSB], r.src(), r.has_mapped(),
                 r.has_unmapped(), r.union_mask());
      cum[COUNTER_DESCRIPTORS]++;
      accepted_total++;
    endfunction

    // Gives descriptors that may not have read the tables yet the mapping
    // that a table change offers them.
    function void widen_unresolved(bit cleared);
      foreach (inflight[s]) begin
        descriptor_record r = inflight[s];
        if (!r.first_seen) begin
          r.add_alt(lookup(r.desc, 1, cleared));
          add_spans(r, r.union_mask());
        end
      end
    endfunction

    function void retire(descriptor_record r);
      for (int d = 0; d < DEST_COUNT; d++) if (r.spanned[d]) close_span(r, d);
      seq_by_handle.delete(r.handle());
      inflight.delete(r.seq);
    endfunction

    // ========================================================================
    // Copy beats
    // ========================================================================

    // The destinations that a completion filled are fixed once its window has
    // passed, before the span lists of a busy page drop the evidence
    function bit filled_into(translation_record t, int dest);
      if (t.filled_known) return t.filled[dest];
      return filled_scan(t, dest);
    endfunction

    function bit filled_scan(translation_record t, int dest);
      longint k = span_key(page_key(t.pasid, t.vpn), dest);
      if (!spans.exists(k)) return 0;
      foreach (spans[k][i]) begin
        if (spans[k][i].accept_edge <= t.supply_edge + FILL_WINDOW &&
            spans[k][i].leave_edge >= t.supply_edge) return 1;
      end
      return 0;
    endfunction

    // Edge from which the core side has seen the first cfg_rst_n after start;
    // completions broadcast before it still reach copies
    function longint cfg_reset_after(longint start);
      foreach (cfg_reset_edges[i]) begin
        if (cfg_reset_edges[i] >= start) return i < cfg_stale_edges.size() ? cfg_stale_edges[i] : NEVER;
      end
      return NEVER;
    endfunction

    function void cfg_reset_seen(longint e);
      cfg_stale_edges.push_back(e);
    endfunction

    // A completion of the descriptor's page with this page number arrived
    // after edge e
    function bit supplied_since(descriptor_record r, bit [29:0] ppn, longint e);
      if (!by_ppn.exists(ppn)) return 0;
      foreach (by_ppn[ppn][i]) begin
        translation_record t = records[by_ppn[ppn][i]];
        if (t.pasid == r.pasid() && t.vpn == r.vpn() && t.supply_edge > e) return 1;
      end
      return 0;
    endfunction

    function string check_translated(descriptor_record r, int dest, bit [29:0] ppn);
      string why = "no completion supplied it";
      longint reset_after = cfg_reset_after(r.accept_edge);
      if (!by_ppn.exists(ppn)) return why;
      foreach (by_ppn[ppn][i]) begin
        translation_record t = records[by_ppn[ppn][i]];
        if (t.pasid != r.pasid() || t.vpn != r.vpn())
          why = $sformatf("it belongs to PASID %h page %h", t.pasid, t.vpn);
        else if (t.stray_tag >= 0)
          why = $sformatf("it came from the completion at edge %0d, whose tag %0d was not outstanding", t.supply_edge,
                          t.stray_tag);
        else if (t.fault || !t.write_ok)
          why = "it was supplied without write permission or with a fault";
        else if (t.supply_edge >= now)
          why = "it was supplied later";
        else if (t.kill_edge <= now && t.killed_by_xlat_reset)
          why = $sformatf("xlat_rsp_ready rose at edge %0d after xlat_rst_n, when no translation from before the reset may remain", t.kill_edge);
        else if (t.kill_edge <= now)
          why = $sformatf("an invalidation acknowledged at edge %0d removed it", t.kill_edge);
        else if (r.accept_edge > t.reset_edge)
          why = $sformatf("a reset at edge %0d cleared it before the descriptor arrived", t.reset_edge);
        else if (t.supply_edge > reset_after && !r.late_mapped)
          why = "it arrived after a cfg_rst_n that should have aborted the copy";
        else if (!filled_into(t, dest))
          why = $sformatf("the completion at edge %0d found no copy of this destination to fill", t.supply_edge);
        else return "";
      end
      return why;
    endfunction

    function string check_faulted(descriptor_record r, int dest);
      string  why = "no completion gave a fault or withheld write permission";
      longint key = page_key(r.pasid(), r.vpn());
      longint reset_after = cfg_reset_after(r.accept_edge);
      if (!by_page.exists(key)) return why;
      foreach (by_page[key][i]) begin
        translation_record t = records[by_page[key][i]];
        if (t.stray_tag >= 0) continue;
        if (!(t.fault || !t.write_ok)) continue;
        if (t.supply_edge >= now) continue;
        if (r.accept_edge > t.kill_edge) begin
          why = "an invalidation removed that result before the descriptor arrived";
          continue;
        end
        if (r.accept_edge > t.reset_edge) begin
          why = "a reset cleared that result before the descriptor arrived";
          continue;
        end
        if (t.supply_edge > reset_after && !r.late_mapped) continue;
        if (t.fault) begin
          if (r.accept_edge <= t.supply_edge + FILL_WINDOW) return "";
          why = "a faulting completion is not cached, so a later copy cannot take it";
        end else begin
          if (filled_into(t, dest)) return "";
          why = "the completion found no copy of this destination to fill";
        end
      end
      return why;
    endfunction

    function void beat(desc_t cd, int dest, bit [1:0] err, bit last);
      descriptor_record r;
      bit [15:0] handle = cd[HANDLE_MSB:HANDLE_LSB];
      bit [15:0] got;
      mapping_t  keep[$];
      string     why;
      string     tag;

      beats_total++;
      if (trace)
        $display("TRACE %0d beat handle %h dest %0d error %0d last %0d page %h", now, handle, dest, err, last,
                 cd[47:12]);
      if (err != ERROR_NONE) beats_error++;
      if (err == ERROR_NONE) cum[COUNTER_COPIES]++;
      else cum[COUNTER_ERROR_BEATS]++;
      note_fault(cd, dest, err);

      if (port_blocked(P_COPY, now)) error("copy beat left while core_rst_n holds copy_valid low");
      if (!seq_by_handle.exists(handle)) begin
        error($sformatf("beat of no descriptor in flight: handle %h dest %0d error %0d last %0d",
                        handle, dest, err, last));
        return;
      end
      r = inflight[seq_by_handle[handle]];
      tag = $sformatf("descriptor %0d (handle %h, accepted at edge %0d) dest %0d", r.seq, handle,
                      r.accept_edge, dest);
      if (!r.first_seen) begin
        r.first_seen = 1;
        r.first_edge = now;
      end

      // Descriptor content
      if (err == ERROR_NONE) begin
        if (cd[191:48] !== r.desc[191:48] || cd[11:0] !== r.desc[11:0])
          error($sformatf("%s: copy_desc changed outside the page field", tag));
        if (cd[47:42] !== 6'b0)
          error($sformatf("%s: page field not a zero-extended 30-bit page (%h)", tag, cd[47:12]));
      end else if (cd !== r.desc) begin
        error($sformatf("%s: error beat %0d does not carry the ingress descriptor unchanged", tag, err));
      end

      // Unmapped descriptor
      if (err == ERROR_UNMAPPED) begin
        if (!r.has_unmapped()) error($sformatf("%s: unmapped beat for a mapped descriptor", tag));
        if (r.received != 0) error($sformatf("%s: unmapped beat after copies", tag));
        if (dest != r.src()) error($sformatf("%s: unmapped beat not sent to src_port %0d", tag, r.src()));
        if (!last) error($sformatf("%s: unmapped beat without copy_last", tag));
        retire(r);
        return;
      end

      // Destination set
      if (r.received[dest]) begin
        error($sformatf("%s: second copy to one destination", tag));
        return;
      end
      got = r.received | (16'b1 << dest);
      foreach (r.alts[i]) begin
        if (!r.alts[i].unmapped && (r.alts[i].mask & got) == got) keep.push_back(r.alts[i]);
      end
      if (keep.size() == 0) begin
        error($sformatf("%s: copy to a destination outside the group bitmap less src_port (received %h)",
                        tag, got));
        return;
      end
      r.received = got;
      close_span(r, dest);

      // Order within the destination
      if (r.seq < last_seq[dest])
        error($sformatf("%s: left after descriptor %0d to the same destination", tag, last_seq[dest]));
      else last_seq[dest] = r.seq;

      // Copies granted up to four core edges after cfg_rst_n takes effect
      // leave as they stand, and the output credits hold at most four of
      // them after that edge. Every other copy from before the reset aborts,
      // except the copies of a descriptor still in the input or skid
      // register, which is mapped with the tables written after the reset.
      if (err == ERROR_NONE && r.cfg_resets < cfg_reset_count && now > cfg_grant_end) begin
        if (r.late_mapped && supplied_since(r, cd[41:12], cfg_stale_edges.size() > 0 ? cfg_stale_edges[$] : NEVER)) begin
          cfg_remapped[r.seq] = 1;
          if (cfg_remapped.size() > 2)
            error($sformatf("%s: %0d descriptors from before the cfg_rst_n at edge %0d were replicated after it, but the input and skid registers hold two",
                            tag, cfg_remapped.size(), cfg_assert_edge));
        end else begin
          cfg_late_beats++;
          if (cfg_late_beats > OUT_CREDITS)
            error($sformatf("%s: translated beat of a copy from before the cfg_rst_n at edge %0d; %0d such beats after edge %0d, but only the %0d output credits can hold granted copies",
                            tag, cfg_assert_edge, cfg_late_beats, cfg_grant_end, OUT_CREDITS));
        end
      end

      // Translation
      case (err)
        ERROR_NONE: begin
          why = check_translated(r, dest, cd[41:12]);
          if (why != "") error($sformatf("%s: translated to page %h, but %s", tag, cd[41:12], why));
        end
        ERROR_FAULT: begin
          why = check_faulted(r, dest);
          if (why != "") error($sformatf("%s: left with copy_error 1, but %s", tag, why));
        end
        default: begin
          if (r.cfg_resets == cfg_reset_count)
            error($sformatf("%s: aborted beat without a cfg_rst_n since acceptance", tag));
        end
      endcase

      // copy_last
      r.alts.delete();
      if (last) begin
        foreach (keep[i]) if (keep[i].mask == got) r.alts.push_back(keep[i]);
        if (r.alts.size() == 0) begin
          error($sformatf("%s: copy_last with copies still due (received %h of %h)", tag, got,
                          keep[0].mask));
          r.alts = keep;
          return;
        end
        retire(r);
      end else begin
        foreach (keep[i]) if (keep[i].mask != got) r.alts.push_back(keep[i]);
        if (r.alts.size() == 0) begin
          error($sformatf("%s: last copy of the descriptor without copy_last", tag));
          retire(r);
          return;
        end
        for (int d = 0; d < DEST_COUNT; d++) begin
          if (r.spanned[d] && !r.union_mask()[d] && !r.received[d]) close_span(r, d);
        end
      end
    endfunction

    // ========================================================================
    // Translation interface
    // ========================================================================

    function bit covered(descriptor_record r, longint key);
      longint s;
      longint inv = inv_all_edge;
      if (!last_supply.exists(key)) return 0;
      s = last_supply[key];
      if (inv_page_edge.exists(key) && inv_page_edge[key] > inv) inv = inv_page_edge[key];
      if (inv_pasid_edge.exists(r.pasid()) && inv_pasid_edge[r.pasid()] > inv) inv = inv_pasid_edge[r.pasid()];
      return r.accept_edge <= s - 2 && inv < s && xlat_reset_edge < s;
    endfunction

    function void request(bit [3:0] tag, bit [19:0] pasid, bit [35:0] vpn);
      bit     found = 0;
      bit     justified = 0;
      longint key = page_key(pasid, vpn);
      if (trace) $display("TRACE %0d request tag %0d pasid %h page %h", now, tag, pasid, vpn);
      if (port_blocked(P_XREQ, now)) error("translation request accepted while a reset holds xlat_req_valid low");
      cum[COUNTER_REQUESTS]++;
      foreach (inflight[s]) begin
        descriptor_record r = inflight[s];
        if (r.pasid() == pasid && r.vpn() == vpn && r.accept_edge < now && r.has_mapped()) begin
          found = 1;
          if (!covered(r, key)) justified = 1;
        end
      end
      // A request prepared before core_rst_n may leave just after it
      if (!found && dropped_pages.exists(key) && (core_reset || now <= core_release_edge + 64)) found = 1;
      if (!found)
        error($sformatf("request tag %0d for PASID %h page %h that no waiting copy needs", tag, pasid, vpn));
      else if (strict_requests && !justified)
        error($sformatf("request tag %0d for PASID %h page %h after its completion reached every waiting copy",
                        tag, pasid, vpn));
    endfunction

    function void supply(bit [19:0] pasid, bit [35:0] vpn, bit [29:0] ppn, bit write_ok, bit fault,
                         bit orphan);
      translation_record t = new();
      longint key = page_key(pasid, vpn);
      if (trace)
        $display("TRACE %0d completion pasid %h page %h ppn %h write_ok %0d fault %0d orphan %0d", now, pasid, vpn,
                 ppn, write_ok, fault, orphan);
      t.id          = records.size();
      t.pasid       = pasid;
      t.vpn         = vpn;
      t.ppn         = ppn;
      t.write_ok    = write_ok;
      t.fault       = fault;
      t.supply_edge = now;
      t.orphan      = orphan;
      if (orphan) begin
        t.kill_edge  = now;
        t.reset_edge = now - 1;
      end else begin
        last_supply[key] = now;
      end
      records.push_back(t);
      fill_pending.push_back(t.id);
      by_ppn[ppn].push_back(t.id);
      by_page[key].push_back(t.id);
    endfunction

    // A completion whose tag was not outstanding is accepted and ignored
    function void supply_stray(bit [19:0] pasid, bit [35:0] vpn, bit [29:0] ppn, bit write_ok, bit fault, int tag);
      if (trace) $display("TRACE %0d completion of tag %0d, which is not outstanding", now, tag);
      supply(pasid, vpn, ppn, write_ok, fault, 1);
      records[$].stray_tag = tag;
    endfunction

    function void inval_accept(bit [1:0] kind, bit [19:0] pasid, bit [35:0] vpn);
      if (trace) $display("TRACE %0d invalidation kind %0d pasid %h page %h", now, kind, pasid, vpn);
      if (inv_pending) error("second invalidation accepted before the first was acknowledged");
      inv_pending   = 1;
      inv_kind      = kind;
      inv_pasid     = pasid;
      inv_vpn       = vpn;
      inv_edge      = now;
      inv_done_seen = NEVER;
      case (kind)
        KIND_INV_PAGE:  inv_page_edge[page_key(pasid, vpn)] = now;
        KIND_INV_PASID: inv_pasid_edge[pasid] = now;
        default:        inv_all_edge = now;
      endcase
    endfunction

    function void inval_seen_done();
      if (inv_pending && inv_done_seen == NEVER) inv_done_seen = now;
    endfunction

    function void inval_ack();
      if (trace) $display("TRACE %0d acknowledgement", now);
      foreach (records[i]) begin
        translation_record t = records[i];
        bit hit;
        if (t.supply_edge >= inv_edge) continue;
        case (inv_kind)
          KIND_INV_PAGE:  hit = (t.pasid == inv_pasid && t.vpn == inv_vpn);
          KIND_INV_PASID: hit = (t.pasid == inv_pasid);
          default:        hit = 1;
        endcase
        if (hit && t.kill_edge > now) t.kill_edge = now;
      end
      inv_pending  = 0;
      inv_last_end = now;
      cum[COUNTER_INVALIDATIONS]++;
    endfunction

    // xlat_rst_n leaves the invalidation unacknowledged, and the agent
    // forgets it
    function void inval_drop();
      inv_pending  = 0;
      inv_last_end = now;
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    function void kill_all_for_new_copies();
      foreach (records[i]) if (records[i].reset_edge > now) records[i].reset_edge = now;
      remap_all();
    endfunction

    function void core_reset_assert();
      if (trace) $display("TRACE %0d core reset assert", now);
      core_reset       = 1;
      core_assert_edge = now;
      clear_lo      = now;
      clear_hi      = NEVER;
      base_lo_taken = 0;
      base_hi_taken = 0;
    endfunction

    // Beats and descriptors of the first two core edges after the assertion
    // are real transfers; the rest of the block is dropped after them
    function void core_reset_drop();
      int seqs[$];
      if (trace) $display("TRACE %0d core reset takes effect", now);
      foreach (inflight[s]) dropped_pages[page_key(inflight[s].pasid(), inflight[s].vpn())] = 1;
      foreach (inflight[s]) seqs.push_back(s);
      foreach (seqs[i]) retire(inflight[seqs[i]]);
      kill_all_for_new_copies();
      fault_reset_from = now + 1;
      fault_reset_to   = NEVER;
    endfunction

    function void core_reset_release();
      if (trace) $display("TRACE %0d core reset release", now);
      core_reset        = 0;
      core_release_edge = now;
      clear_hi          = now + 4;
      if (fault_reset_to == NEVER) fault_reset_to = now + 2;
    endfunction

    // A descriptor with no beat yet at a cfg_rst_n may still wait at the
    // ingress and map under the tables written after the reset, so its copies
    // may then take later completions too.
    function void cfg_reset_assert();
      if (trace) $display("TRACE %0d cfg reset assert", now);
      cfg_reset       = 1;
      cfg_assert_edge = now;
      cfg_reset_count++;
      cfg_reset_edges.push_back(now);
      widen_unresolved(1);
      foreach (inflight[s]) if (!inflight[s].first_seen) inflight[s].late_mapped = 1;
      saved_group  = group_map;
      saved_enable = dest_enable;
      saved_valid  = ctx_valid;
      saved_pasid  = ctx_pasid;
      foreach (group_map[g]) group_map[g] = 0;
      dest_enable = 16'hFFFF;
      foreach (ctx_valid[c]) begin
        ctx_valid[c] = 0;
        ctx_pasid[c] = 0;
      end
      hold           = 0;
      hold_enforced  = 0;
      cfg_late_beats = 0;
      cfg_remapped.delete();
      kill_all_for_new_copies();
    endfunction

    function void cfg_reset_release();
      if (trace) $display("TRACE %0d cfg reset release", now);
      cfg_reset        = 0;
      cfg_release_edge = now;
    endfunction

    // The agent forgets every invalidation with the reset and may reuse
    // the pages at once; the block finishes them on its own
    function void xlat_reset_assert();
      if (trace) $display("TRACE %0d xlat reset assert", now);
      xlat_reset        = 1;
      xlat_assert_edge  = now;
      xlat_reset_edge   = now;
      xlat_kill_pending = 1;
      remap_all();
    endfunction

    // When xlat_rsp_ready first rises after xlat_rst_n, no translation from
    // before the reset is left in the block
    function void xlat_ready_seen(longint e);
      if (!xlat_kill_pending || xlat_reset || now <= xlat_release_edge) return;
      if (trace) $display("TRACE %0d xlat_rsp_ready up after xlat reset", now);
      foreach (records[i]) begin
        if (records[i].kill_edge > e) begin
          records[i].kill_edge = e;
          records[i].killed_by_xlat_reset = 1;
        end
      end
      xlat_kill_pending = 0;
    endfunction

    function void xlat_reset_release();
      if (trace) $display("TRACE %0d xlat reset release", now);
      xlat_reset        = 0;
      xlat_release_edge = now;
    endfunction

    // ========================================================================
    // Registers
    // ========================================================================

    function bit writable(bit [11:0] addr);
      int word = int'(addr[11:2]);
      return word == 0 || word == 2 || word == 5 || (word >= 'h40 && word < 'h90);
    endfunction

    function bit readable(bit [11:0] addr);
      int word = int'(addr[11:2]);
      return word <= 5 || (word >= 8 && word <= 13) || (word >= 'h40 && word < 'h90);
    endfunction

    function bit [31:0] apply_strobes(bit [31:0] old, bit [31:0] data, bit [3:0] strb);
      bit [31:0] m;
      for (int b = 0; b < 4; b++) m[8*b +: 8] = {8{strb[b]}};
      return (old & ~m) | (data & m);
    endfunction

    function void reg_write_accept(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      int        word = int'(addr[11:2]);
      bit [31:0] old;
      bit [31:0] value;
      if (port_blocked(P_AXI, now)) error("AXI write accepted while cfg_rst_n holds the slave");
      if (write_pending) error("bench issued a second AXI write before the response");
      if (trace) $display("TRACE %0d register write %h data %h strobes %h", now, addr, data, strb);
      write_pending        = 1;
      write_addr           = {addr[11:2], 2'b00};
      write_edge           = now;
      write_held           = 0;
      write_clear_counters = 0;
      write_clear_fault    = 0;
      write_valid_edge     = NEVER;
      old                  = register_value(write_addr);
      write_old            = old;
      write_new            = old;
      if (!writable(addr)) return;
      value = apply_strobes(old, data, strb);
      if (word == 0) begin
        write_new = {31'b0, value[0]};
        if (strb[0] && data[1]) begin
          write_clear_counters = 1;
          clear_lo = now;
          clear_hi = NEVER;
          base_lo_taken = 0;
          base_hi_taken = 0;
        end
        if (strb[0] && !data[0]) hold_enforced = 0;
      end else if (word == 2) begin
        if (strb[3] && data[31]) write_clear_fault = 1;
      end else if (word < 'h80) begin
        write_new = {16'b0, value[15:0]};
        widen_unresolved(0);
      end else begin
        write_new = {value[31], 11'b0, value[19:0]};
        write_held = old[31] && (write_new != old);
        if (write_held) held_start = now;
        widen_unresolved(0);
      end
    endfunction

    // bvalid rose at the cfg edge before this one, and a clear of the fault
    // record takes effect at the two core edges after that
    function void reg_bvalid_seen();
      if (write_pending && write_valid_edge == NEVER) begin
        write_valid_edge = now;
        if (write_clear_fault) begin
          fault_clears.push_back(now - 1);
          fault_clears.push_back(now);
        end
        if (!write_held && now - write_edge > QUICK_WRITE)
          error($sformatf("write to %h took %0d core cycles to respond, but takes effect at once",
                          write_addr, now - write_edge));
      end
    endfunction

    function void reg_write_done(bit [1:0] resp);
      int        word = int'(write_addr[11:2]);
      bit [19:0] old_pasid;
      bit        still_used = 0;
      bit [1:0]  expected = writable(write_addr) ? RESP_OKAY : RESP_SLVERR;
      if (!write_pending) begin
        error("AXI write response without a write");
        return;
      end
      if (trace) $display("TRACE %0d register write response %0d", now, resp);
      if (resp != expected)
        error($sformatf("write to %h answered %0d, expected %0d", write_addr, resp, expected));
      write_pending   = 0;
      last_write_addr = write_addr;
      last_write_old  = write_old;
      last_write_done = now;
      if (write_addr[11:8] == 4'h2) context_write_end = now;
      if (!writable(write_addr)) return;
      // A response taken after cfg_rst_n fell is complete, but the reset
      // clears the tables after it
      if (cfg_reset) return;
      if (word == 0) begin
        hold          = write_new[0];
        hold_enforced = write_new[0];
        if (write_clear_counters) clear_hi = now + 2;
      end else if (word == 2) begin
        // The clear took effect at the edges after bvalid rose
      end else if (word == 5) begin
        dest_enable = write_new[15:0];
      end else if (word < 'h80) begin
        group_map[word - 'h40] = write_new[15:0];
      end else begin
        old_pasid = ctx_pasid[word - 'h80];
        ctx_valid[word - 'h80] = write_new[31];
        ctx_pasid[word - 'h80] = write_new[19:0];
        if (write_held) begin
          held_end = now;
          foreach (inflight[s]) begin
            descriptor_record r = inflight[s];
            if (r.pasid() == old_pasid && r.accept_edge < write_edge && r.has_mapped())
              error($sformatf("context %0d write answered before descriptor %0d of PASID %h drained",
                              word - 'h80, r.seq, old_pasid));
          end
          for (int c = 0; c < CONTEXT_COUNT; c++) begin
            if (ctx_valid[c] && ctx_pasid[c] == old_pasid) still_used = 1;
          end
          if (!still_used) begin
            foreach (records[i]) begin
              if (records[i].pasid == old_pasid && records[i].reset_edge > now) records[i].reset_edge = now;
            end
            remap_pasid(old_pasid);
          end
        end
      end
    endfunction

    function void reg_write_abandon();
      if (write_pending && write_held) held_end = now;
      if (write_pending && write_addr[11:8] == 4'h2) context_write_end = now;
      if (write_pending && write_clear_counters) clear_hi = now + 4;
      if (write_pending && write_clear_fault && write_valid_edge == NEVER) fault_unknown_from = now - 1;
      write_pending = 0;
    endfunction

    // Read check; counters are judged a little later, once the edges around
    // the read are known.
    function void reg_read(bit [11:0] addr, bit [31:0] data, bit [1:0] resp, longint address_edge,
                           longint rvalid_edge);
      int           word = int'(addr[11:2]);
      bit [1:0]     expected_resp = readable(addr) ? RESP_OKAY : RESP_SLVERR;
      bit [31:0]    expected;
      bit           ok;
      count_check_t c;
      string        where = $sformatf("read of %h (address at edge %0d)", addr, address_edge);

      if (port_blocked(P_AXI, now)) error("AXI read answered while cfg_rst_n holds the slave");
      if (now <= address_edge) error($sformatf("%s: data with its address", where));
      if (resp != expected_resp) error($sformatf("%s: response %0d, expected %0d", where, resp, expected_resp));
      if (!readable(addr)) begin
        if (data != 0) error($sformatf("%s: unmapped read returned %h", where, data));
        return;
      end

      if (word >= 8 && word <= 13) begin
        c.counter      = word - 8;
        c.value        = longint'(data);
        c.address_edge = address_edge;
        c.data_edge    = now;
        count_checks.push_back(c);
        return;
      end

      case (word)
        1: check_status(data, address_edge, where);
        2, 3, 4: check_fault(word, data, rvalid_edge, where);
        default: begin
          expected = register_value(addr);
          ok = (data == expected);
          if (write_pending && write_addr[11:2] == addr[11:2]) ok |= (data == write_new);
          if (last_write_addr[11:2] == addr[11:2] && last_write_done >= address_edge - 2)
            ok |= (data == last_write_old);
          if (cfg_reset_edges.size() > 0 && cfg_reset_edges[$] >= address_edge - 2) ok = 1;
          if (!ok) error($sformatf("%s: returned %h, expected %h", where, data, expected));
        end
      endcase
    endfunction

    function void check_status(bit [31:0] data, longint a, string where);
      if (data[31:3] != 0) error($sformatf("%s: STATUS reserved bits set (%h)", where, data));
      if (!core_reset && core_release_edge >= 0 && a > core_release_edge + 300 && core_assert_edge < core_release_edge
          && !data[0])
        error($sformatf("%s: STATUS.ready clear long after core_rst_n", where));
      if (core_reset && a > core_assert_edge + 8 && data[0])
        error($sformatf("%s: STATUS.ready set during core_rst_n", where));
      if (!(write_pending && write_addr[11:8] == 4'h2) && context_write_end < a - STATUS_SLACK && data[1])
        error($sformatf("%s: STATUS context update set with none in progress", where));
      if (write_pending && write_held && write_edge < a - STATUS_SLACK && !data[1])
        error($sformatf("%s: STATUS context update clear during a held context write", where));
      if (!inv_pending && inv_last_end < a - STATUS_SLACK && data[2])
        error($sformatf("%s: STATUS invalidation set with none in progress", where));
      if (inv_pending && inv_edge < a - STATUS_SLACK && inv_done_seen > now && !data[2])
        error($sformatf("%s: STATUS invalidation clear during an invalidation", where));
    endfunction

    function void check_fault(int word, bit [31:0] data, longint rvalid_edge, string where);
      fault_check_t c;
      if (word == 2 && (data[29:26] != 0 || data[23:20] != 0))
        error($sformatf("%s: FAULT_INFO reserved bits set (%h)", where, data));
      if (word == 4 && data[31:16] != 0) error($sformatf("%s: FAULT_ADDR_HI reserved bits set (%h)", where, data));
      c.word        = word;
      c.value       = data;
      c.record_edge = rvalid_edge - READ_RECORD_LAG;
      c.where       = where;
      fault_checks.push_back(c);
    endfunction

    function void judge_fault(fault_check_t c);
      fault_state_t s;
      bit [31:0]    expected;
      string        why = "";
      if (c.record_edge <= fault_edge - HISTORY || c.record_edge < 0) begin
        error($sformatf("%s: fault record after edge %0d no longer held", c.where, c.record_edge));
        return;
      end
      s = fault_hist[c.record_edge % HISTORY];
      if (s.unknown) return;
      case (c.word)
        2: expected = {s.valid, s.overflow, 4'b0, s.error, 4'b0, s.dest, s.handle};
        3: expected = s.vaddr[31:0];
        default: expected = {16'b0, s.vaddr[47:32]};
      endcase
      if (c.value == expected) return;
      if (c.word == 2 && c.value[31] != expected[31]) why = {why, $sformatf(" valid %0d", c.value[31])};
      if (c.word == 2 && c.value[30] != expected[30]) why = {why, $sformatf(" overflow %0d", c.value[30])};
      error($sformatf("%s: returned %h, expected %h, the record after edge %0d%s", c.where, c.value, expected,
                      c.record_edge, why == "" ? "" : {", wrong:", why}));
    endfunction

    // The record takes the beat at the next core edge
    function void note_fault(desc_t cd, int dest, bit [1:0] err);
      fault_beat_t b;
      if (err == ERROR_NONE) return;
      b.taken_edge = now + 1;
      b.error      = err;
      b.dest       = 4'(dest);
      b.handle     = cd[HANDLE_MSB:HANDLE_LSB];
      b.vaddr      = cd[47:0];
      fault_beats.push_back(b);
    endfunction

    // A core_rst_n or a clear at an edge wins over a beat taken there. A
    // later beat sets overflow while valid is set.
    function void fault_advance(longint upto);
      for (longint e = fault_edge + 1; e <= upto; e++) begin
        fault_beat_t b;
        bit          taken = 0;
        bit          cleared = 0;
        while (fault_clears.size() > 0 && fault_clears[0] <= e) begin
          if (fault_clears[0] == e) cleared = 1;
          void'(fault_clears.pop_front());
        end
        while (fault_beats.size() > 0 && fault_beats[0].taken_edge <= e) begin
          b     = fault_beats.pop_front();
          taken = (b.taken_edge == e);
        end
        if (cleared || (fault_reset_from <= e && e <= fault_reset_to)) begin
          fault_now = '{default: 0};
        end else if (taken && !fault_now.unknown) begin
          if (fault_now.valid) begin
            fault_now.overflow = 1;
          end else begin
            fault_now.valid  = 1;
            fault_now.error  = b.error;
            fault_now.dest   = b.dest;
            fault_now.handle = b.handle;
            fault_now.vaddr  = b.vaddr;
          end
        end
        if (e >= fault_unknown_from) begin
          fault_now.unknown  = 1;
          fault_unknown_from = NEVER;
        end
        fault_hist[e % HISTORY] = fault_now;
        fault_edge = e;
      end
    endfunction

    // ========================================================================
    // Per-edge bookkeeping
    // ========================================================================

    function longint cum_at(int counter, longint at);
      if (at < 0) return 0;
      if (at > hist_edge) return cum[counter];
      return hist[counter][at % HISTORY];
    endfunction

    function void end_of_edge();
      count_check_t keep[$];
      // Entry at edge modulo HISTORY holds the counts after that edge
      for (int i = 0; i < COUNTER_COUNT; i++) begin
        for (longint e = hist_edge + 1; e <= now; e++) hist[i][e % HISTORY] = cum[i];
      end
      hist_edge = now;
      while (fill_pending.size() > 0 && records[fill_pending[0]].supply_edge + FILL_WINDOW < now) begin
        translation_record t = records[fill_pending.pop_front()];
        for (int d = 0; d < DEST_COUNT; d++) t.filled[d] = filled_scan(t, d);
        t.filled_known = 1;
      end
      if (clear_lo >= 0 && !base_lo_taken) begin
        for (int i = 0; i < COUNTER_COUNT; i++) base_lo[i] = cum_at(i, clear_lo - 2);
        base_lo_taken = 1;
      end
      if (clear_lo >= 0 && clear_hi != NEVER && now >= clear_hi + 2 && !base_hi_taken) begin
        for (int i = 0; i < COUNTER_COUNT; i++) base_hi[i] = cum_at(i, clear_hi + 2);
        base_hi_taken = 1;
      end
      foreach (count_checks[i]) begin
        count_check_t c = count_checks[i];
        if (now < c.data_edge + COUNT_XLAT) keep.push_back(c);
        else judge_count(c);
      end
      count_checks = keep;

      // A clear is known at the edge of its second core edge, so the record
      // is settled two edges back
      fault_advance(now - 2);
      while (fault_checks.size() > 0 && fault_checks[0].record_edge <= fault_edge) judge_fault(fault_checks.pop_front());
    endfunction

    function void judge_count(count_check_t c);
      longint lo_edge = c.address_edge - (c.counter >= COUNTER_MISSES ? COUNT_XLAT : COUNT_LAG);
      longint hi_edge = c.counter >= COUNTER_MISSES ? c.data_edge + COUNT_XLAT : c.data_edge;
      longint low;
      longint high;
      if (c.counter == COUNTER_MISSES) return;
      if (lo_edge + HISTORY / 2 < now) return;
      if (clear_lo >= 0 && (!base_hi_taken || clear_hi >= lo_edge - 2)) return;
      if (clear_lo >= 0) begin
        low  = cum_at(c.counter, lo_edge) - base_hi[c.counter];
        high = cum_at(c.counter, hi_edge) - base_lo[c.counter];
      end else begin
        low  = cum_at(c.counter, lo_edge);
        high = cum_at(c.counter, hi_edge);
      end
      if (low < 0) low = 0;
      if (c.value < (low & 64'hFFFF_FFFF) || c.value > (high & 64'hFFFF_FFFF))
        error($sformatf("counter %0d read %0d (address edge %0d, data edge %0d), expected %0d to %0d",
                        c.counter, c.value, c.address_edge, c.data_edge, low, high));
    endfunction

    // ========================================================================
    // Reports
    // ========================================================================

    function int inflight_count();
      return inflight.size();
    endfunction

    function string drain_report();
      string s = "";
      int    n = 0;
      foreach (inflight[k]) begin
        descriptor_record r = inflight[k];
        if (n < 8)
          s = {s, $sformatf(" [descriptor %0d handle %h accepted %0d pasid %h page %h received %h due %h%s]",
                            r.seq, r.handle(), r.accept_edge, r.pasid(), r.vpn(), r.received,
                            r.union_mask() & ~r.received, r.has_unmapped() ? " or unmapped" : "")};
        n++;
      end
      return $sformatf("%0d descriptors not finished:%s", n, s);
    endfunction

  endclass

endpackage
