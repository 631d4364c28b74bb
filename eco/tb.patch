diff -ruN a/tb/lebrija_mcr_agents.sv b/tb/lebrija_mcr_agents.sv
--- a/tb/lebrija_mcr_agents.sv
+++ b/tb/lebrija_mcr_agents.sv
@@ -534,6 +534,8 @@
     bit [31:0] rdata;
     bit [1:0]  resp;
     longint    done_edge;
+    longint    bvalid_edge = -1;
+    longint    rvalid_edge = -1;
   endclass
 
   class axi_master;
@@ -622,7 +624,10 @@
       end
       if (wop != null && aw_done && w_done && !was_both)
         model.reg_write_accept(wop.addr, wop.data, wop.strb);
-      if (wop != null && aw_done && w_done && s_bvalid && !hs_aw && !hs_w) model.reg_bvalid_seen();
+      if (wop != null && aw_done && w_done && s_bvalid && !hs_aw && !hs_w) begin
+        model.reg_bvalid_seen();
+        if (wop.bvalid_edge < 0) wop.bvalid_edge = model.now;
+      end
       if (hs_b) begin
         if (wop == null || !(aw_done && w_done) || ((hs_aw || hs_w) && !was_both)) begin
           if (!blocked) model.error("AXI write response without an accepted write");
@@ -635,6 +640,11 @@
         end
       end
 
+      // First cfg edge that samples rvalid high, which may come before rready
+      if (rop != null && ar_done && s_rvalid) begin
+        if (rop.rvalid_edge < 0) rop.rvalid_edge = model.now;
+      end
+
       if (hs_ar) begin
         if (rop == null || ar_done) model.error("bench fault: AR accepted with nothing offered");
         ar_done = 1;
@@ -643,7 +653,7 @@
         if (rop == null || !ar_done) begin
           if (!blocked) model.error("AXI read data without an accepted address");
         end else begin
-          model.reg_read(rop.addr, s_rdata, s_rresp, ar_edge);
+          model.reg_read(rop.addr, s_rdata, s_rresp, ar_edge, rop.rvalid_edge);
           rop.rdata     = s_rdata;
           rop.resp      = s_rresp;
           rop.done      = 1;
diff -ruN a/tb/lebrija_mcr_bench.sv b/tb/lebrija_mcr_bench.sv
--- a/tb/lebrija_mcr_bench.sv
+++ b/tb/lebrija_mcr_bench.sv
@@ -1398,6 +1398,275 @@
     for (int i = 0; i < 6; i++) axi_read(ADDR_COUNTER_BASE + 12'(4 * i), data);
     drain();
     for (int i = 0; i < 3; i++) axi_read(ADDR_COUNTER_BASE + 12'(4 * i), data);
+
+    fault_overflow();
+  endtask
+
+  // ==========================================================================
+  // Fault record overflow
+  // ==========================================================================
+
+  typedef struct {
+    bit [15:0] first;
+    bit [15:0] handle;
+    longint    taken;
+    longint    rise;
+    longint    read;
+    longint    reset;
+    bit [31:0] data;
+  } fault_trial_t;
+
+  // One unmapped beat, which leaves with copy_error 2 to destination src
+  task automatic fault_beat(int src, output bit [15:0] handle);
+    desc_t d = make_desc(G_PAIR, UNKNOWN_PASID, pool_page(src), src);
+    handle = d[HANDLE_MSB:HANDLE_LSB];
+    ingress.push(d);
+    drain();
+  endtask
+
+  task automatic fault_clear();
+    axi_write(ADDR_FAULT_INFO, 32'h8000_0000, 4'b1000);
+  endtask
+
+  // The model checks every field of the read as well
+  task automatic fault_expect(bit valid, bit overflow, bit [15:0] handle, string what);
+    bit [31:0] data;
+    axi_read(ADDR_FAULT_INFO, data);
+    if (data[31] != valid || data[30] != overflow || (valid && data[15:0] != handle))
+      model.error($sformatf("%s: FAULT_INFO %h, expected valid %0d, overflow %0d%s", what, data, valid, overflow,
+                            valid ? $sformatf(", handle %h", handle) : ""));
+  endtask
+
+  // After a clear, and a first beat if valid_before is set, an unmapped
+  // beat, a clear, a read of FAULT_INFO and core_rst_n start the given
+  // number of core cycles after cfg edge S; a negative figure leaves one
+  // out. Gives, counted from S, the edge at which the record took the beat,
+  // the cfg edge at which bvalid rose, the edge whose record the read
+  // returned and the edge before core_rst_n fell.
+  task automatic fault_trial(bit valid_before, int beat_at, int clear_at, int read_at, int reset_at,
+                             output fault_trial_t t);
+    axi_op  wop;
+    axi_op  rop;
+    desc_t  d;
+    longint start;
+    int     last = beat_at;
+    if (clear_at > last) last = clear_at;
+    if (read_at > last) last = read_at;
+    if (reset_at > last) last = reset_at;
+
+    fault_clear();
+    t.first = 0;
+    if (valid_before) fault_beat(1, t.first);
+    while (!is_cfg_edge(edge_count)) next_edge();
+    start = edge_count;
+    for (int e = 0; e <= last; e++) begin
+      if (e == beat_at) begin
+        d        = make_desc(G_PAIR, UNKNOWN_PASID, pool_page(3), 3);
+        t.handle = d[HANDLE_MSB:HANDLE_LSB];
+        ingress.push(d);
+      end
+      if (e == clear_at) begin
+        wop = axi.write(ADDR_FAULT_INFO, 32'h8000_0000, 4'b1000);
+        wop.aw_delay = 0;
+        wop.w_delay  = 0;
+      end
+      if (e == read_at) rop = axi.read(ADDR_FAULT_INFO);
+      if (e == reset_at) want_core_rst_n = 0;
+      next_edge();
+    end
+
+    t.taken = -1;
+    t.rise  = -1;
+    t.read  = -1;
+    t.reset = -1;
+    t.data  = 0;
+    if (reset_at >= 0) begin
+      t.reset = model.core_assert_edge - start;
+      while (edge_count < model.core_assert_edge + 16) next_edge();
+      want_core_rst_n = 1;
+      settle(1);
+      wait_ready();
+    end
+    if (wop != null) begin
+      wait_op(wop);
+      t.rise = wop.bvalid_edge - 2 - start;
+    end
+    if (rop != null) begin
+      wait_op(rop);
+      t.read = rop.rvalid_edge - READ_RECORD_LAG - start;
+      t.data = rop.rdata;
+    end
+    drain();
+    if (beat_at >= 0) t.taken = sink.last_beat + 1 - start;
+  endtask
+
+  // The clear's core edges are bvalid edge + 1 and + 2. The beat is taken
+  // at each edge from bvalid edge - 1 to + 4, and for each the read returns
+  // the record after the bvalid edge, + 2 and + 4. The first trial finds the
+  // offsets, and every later one must land exactly.
+  task automatic fault_clear_sweep();
+    fault_trial_t t;
+    longint       beat_offset;
+    longint       read_offset;
+    string        what;
+
+    fault_trial(0, 16, 16, 16, -1, t);
+    beat_offset = t.taken - t.rise;
+    read_offset = t.read - t.rise;
+    for (int valid_before = 0; valid_before < 2; valid_before++) begin
+      for (int at = -1; at <= 4; at++) begin
+        for (int read_at = 0; read_at <= 4; read_at += 2) begin
+          what = $sformatf("clear at bvalid edge + 1 and + 2, beat taken at + %0d, read after + %0d, %s before", at,
+                           read_at, valid_before ? "valid" : "empty");
+          fault_trial(valid_before, int'(16 + at - beat_offset), 16, int'(16 + read_at - read_offset), -1, t);
+          if (t.taken - t.rise != at || t.read - t.rise != read_at)
+            model.error($sformatf("%s: beat taken at + %0d and read after + %0d", what, t.taken - t.rise,
+                                  t.read - t.rise));
+          fault_expect(at > 2, 0, t.handle, what);
+        end
+      end
+    end
+  endtask
+
+  // A read returns the record after one edge E, so a beat taken at E shows
+  // and one taken at E + 1 does not
+  task automatic fault_read_sweep(output longint beat_delay, output longint read_delay);
+    fault_trial_t t;
+    longint       offset;
+    string        what;
+    bit           shows;
+
+    fault_trial(0, 16, -1, 16, -1, t);
+    beat_delay = t.taken - 16;
+    read_delay = t.read - 16;
+    offset     = t.taken - t.read;
+    for (int valid_before = 0; valid_before < 2; valid_before++) begin
+      for (int at = -2; at <= 2; at++) begin
+        what = $sformatf("read of the record after E, beat taken at E %s %0d, %s before", at < 0 ? "-" : "+",
+                         at < 0 ? -at : at, valid_before ? "valid" : "empty");
+        fault_trial(valid_before, int'(16 + at - offset), -1, 16, -1, t);
+        if (t.taken - t.read != at) model.error($sformatf("%s: beat taken at E + %0d", what, t.taken - t.read));
+        shows = at <= 0;
+        if (t.data[31] != (valid_before || shows) || t.data[30] != (valid_before && shows) ||
+            (t.data[31] && t.data[15:0] != (valid_before ? t.first : t.handle)))
+          model.error($sformatf("%s: FAULT_INFO %h", what, t.data));
+        fault_expect(1, valid_before, valid_before ? t.first : t.handle, what);
+      end
+    end
+  endtask
+
+  // core_rst_n falls after edge k, and the record takes the reset from edge
+  // k + 3, so a beat that leaves at k + 2 is not recorded. Beats leave at k
+  // to k + 2, and reads return the record after k + 1 and k + 3.
+  task automatic fault_core_reset_sweep(longint beat_delay, longint read_delay);
+    fault_trial_t t;
+    string        what;
+    bit           shows;
+
+    for (int valid_before = 0; valid_before < 2; valid_before++) begin
+      for (int leave = 0; leave <= 2; leave++) begin
+        for (int read_at = 1; read_at <= 3; read_at += 2) begin
+          what = $sformatf("core_rst_n after edge k, beat left at k + %0d, read after k + %0d, %s before", leave,
+                           read_at, valid_before ? "valid" : "empty");
+          fault_trial(valid_before, int'(16 + read_delay - read_at + leave + 1 - beat_delay), -1, 16,
+                      int'(16 + read_delay - read_at), t);
+          if (t.taken - 1 - t.reset != leave || t.read - t.reset != read_at)
+            model.error($sformatf("%s: beat left at k + %0d and read after k + %0d", what, t.taken - 1 - t.reset,
+                                  t.read - t.reset));
+          shows = read_at == 1 && leave == 0;
+          if (t.data[31] != (shows || (valid_before && read_at == 1)) || t.data[30] != (shows && valid_before))
+            model.error($sformatf("%s: FAULT_INFO %h", what, t.data));
+          fault_expect(0, 0, 0, what);
+        end
+      end
+    end
+  endtask
+
+  task automatic fault_overflow();
+    bit [15:0] first;
+    bit [15:0] handle;
+    bit [31:0] data;
+    axi_op     rops [4];
+    longint    beat_delay;
+    longint    read_delay;
+
+    model.phase = "fault_overflow";
+
+    // First, second and third error after a clear
+    fault_clear();
+    fault_expect(0, 0, 0, "FAULT_INFO after a clear");
+    fault_beat(5, first);
+    fault_expect(1, 0, first, "first error after a clear");
+    fault_beat(6, handle);
+    fault_expect(1, 1, first, "second error");
+    fault_beat(7, handle);
+    fault_expect(1, 1, first, "third error");
+
+    // Writes that leave the record as it is
+    axi_write(ADDR_FAULT_INFO, 32'h4000_0000);
+    fault_expect(1, 1, first, "write of 1 to overflow alone");
+    axi_write(ADDR_FAULT_INFO, 32'h7FFF_FFFF);
+    fault_expect(1, 1, first, "write of 0 to bit 31");
+    axi_write(ADDR_FAULT_INFO, 32'hFFFF_FFFF, 4'b0111);
+    fault_expect(1, 1, first, "write of bit 31 without byte 3");
+
+    // Clear with overflow set
+    fault_clear();
+    fault_expect(0, 0, 0, "clear with overflow set");
+    axi_read(ADDR_FAULT_ADDR_L, data);
+    axi_read(ADDR_FAULT_ADDR_H, data);
+    fault_beat(8, first);
+    fault_expect(1, 0, first, "first error after clearing an overflow");
+
+    fault_clear_sweep();
+    fault_read_sweep(beat_delay, read_delay);
+    fault_core_reset_sweep(beat_delay, read_delay);
+
+    // core_rst_n alone under traffic with overflow set, reads during the
+    // reset and from its release
+    fault_clear();
+    fault_beat(1, first);
+    fault_beat(2, handle);
+    fault_expect(1, 1, first, "overflow before core_rst_n");
+    push_random(60, 1, 10, 20);
+    while (!ingress.idle()) next_edge();
+    settle(4);
+    want_core_rst_n = 0;
+    settle(6);
+    axi_read(ADDR_FAULT_INFO, data);
+    if (data[31:30] != 0) model.error($sformatf("FAULT_INFO %h during core_rst_n", data));
+    while (edge_count < model.core_assert_edge + 16) next_edge();
+    want_core_rst_n = 1;
+    foreach (rops[i]) rops[i] = axi.read(ADDR_FAULT_INFO);
+    foreach (rops[i]) begin
+      wait_op(rops[i]);
+      if (rops[i].rdata[31:30] != 0)
+        model.error($sformatf("read %0d after core_rst_n: FAULT_INFO %h", i, rops[i].rdata));
+    end
+    if (rops[0].rvalid_edge - READ_RECORD_LAG > model.core_release_edge + 8)
+      model.error($sformatf("first read after core_rst_n returned the record after edge %0d, released at %0d",
+                            rops[0].rvalid_edge - READ_RECORD_LAG, model.core_release_edge));
+    wait_ready();
+    drain();
+    fault_beat(4, first);
+    fault_expect(1, 0, first, "first error after core_rst_n");
+
+    // cfg_rst_n alone keeps the record, overflow included
+    fault_beat(9, handle);
+    fault_expect(1, 1, first, "overflow before cfg_rst_n");
+    want_cfg_rst_n = 0;
+    settle(34);
+    want_cfg_rst_n = 1;
+    settle(4);
+    wait_ready();
+    fault_expect(1, 1, first, "overflow after cfg_rst_n alone");
+    axi_read(ADDR_FAULT_ADDR_L, data);
+    axi_read(ADDR_FAULT_ADDR_H, data);
+    fault_clear();
+    fault_expect(0, 0, 0, "clear after cfg_rst_n");
+    setup_tables(0);
+
+    model.phase = "";
   endtask
 
   // ==========================================================================
diff -ruN a/tb/lebrija_mcr_ref.sv b/tb/lebrija_mcr_ref.sv
--- a/tb/lebrija_mcr_ref.sv
+++ b/tb/lebrija_mcr_ref.sv
@@ -22,6 +22,15 @@
   localparam int     HISTORY      = 32768;
   localparam int     OUT_CREDITS  = 5;
 
+  // The interface specification has a FAULT_INFO read return the record
+  // after the core edge before the cfg edge at which rvalid rises. In
+  // zero-delay simulation the divided clock rises a delta after the core
+  // registers have taken the coincident edge, so the read data register
+  // takes the record after that edge, one edge later. The model follows
+  // the simulator and counts back from the first cfg edge that samples
+  // rvalid high.
+  localparam int     READ_RECORD_LAG = 2;
+
   // Ports that a reset holds low, and the resets
   localparam int     P_ING        = 0;
   localparam int     P_COPY       = 1;
@@ -57,6 +66,32 @@
     longint data_edge;
   } count_check_t;
 
+  // Fault record after one core edge, a beat that it takes, and a read of it
+  typedef struct {
+    bit        valid;
+    bit        overflow;
+    bit        unknown;
+    bit [1:0]  error;
+    bit [3:0]  dest;
+    bit [15:0] handle;
+    bit [47:0] vaddr;
+  } fault_state_t;
+
+  typedef struct {
+    longint    taken_edge;
+    bit [1:0]  error;
+    bit [3:0]  dest;
+    bit [15:0] handle;
+    bit [47:0] vaddr;
+  } fault_beat_t;
+
+  typedef struct {
+    int        word;
+    bit [31:0] value;
+    longint    record_edge;
+    string     where;
+  } fault_check_t;
+
   function automatic longint page_key(bit [19:0] pasid, bit [35:0] vpn);
     return longint'({pasid, vpn});
   endfunction
@@ -294,15 +329,17 @@
     bit          base_hi_taken;
     count_check_t count_checks[$];
 
-    // Fault record
-    bit          fault_valid;
-    bit          fault_unknown;
-    bit [1:0]    fault_error;
-    bit [3:0]    fault_dest;
-    bit [15:0]   fault_handle;
-    bit [47:0]   fault_vaddr;
-    longint      fault_edge = -1;
-    bit          fault_clearing;
+    // Fault record, one state per core edge. The register state is unknown
+    // until the first core_rst_n.
+    fault_state_t fault_now = '{unknown: 1, default: 0};
+    fault_state_t fault_hist [HISTORY];
+    longint       fault_edge = -1;
+    fault_beat_t  fault_beats[$];
+    longint       fault_clears[$];
+    longint       fault_reset_from = NEVER;
+    longint       fault_reset_to   = NEVER;
+    longint       fault_unknown_from = NEVER;
+    fault_check_t fault_checks[$];
 
     // Statistics
     bit          trace;
@@ -928,8 +965,8 @@
       foreach (inflight[s]) seqs.push_back(s);
       foreach (seqs[i]) retire(inflight[seqs[i]]);
       kill_all_for_new_copies();
-      fault_valid   = 0;
-      fault_unknown = 0;
+      fault_reset_from = now + 1;
+      fault_reset_to   = NEVER;
     endfunction
 
     function void core_reset_release();
@@ -937,6 +974,7 @@
       core_reset        = 0;
       core_release_edge = now;
       clear_hi          = now + 4;
+      if (fault_reset_to == NEVER) fault_reset_to = now + 2;
     endfunction
 
     // A descriptor with no beat yet at a cfg_rst_n may still wait at the
@@ -1054,10 +1092,7 @@
         end
         if (strb[0] && !data[0]) hold_enforced = 0;
       end else if (word == 2) begin
-        if (strb[3] && data[31]) begin
-          write_clear_fault = 1;
-          fault_clearing    = 1;
-        end
+        if (strb[3] && data[31]) write_clear_fault = 1;
       end else if (word < 'h80) begin
         write_new = {16'b0, value[15:0]};
         widen_unresolved(0);
@@ -1069,9 +1104,15 @@
       end
     endfunction
 
+    // bvalid rose at the cfg edge before this one, and a clear of the fault
+    // record takes effect at the two core edges after that
     function void reg_bvalid_seen();
       if (write_pending && write_valid_edge == NEVER) begin
         write_valid_edge = now;
+        if (write_clear_fault) begin
+          fault_clears.push_back(now - 1);
+          fault_clears.push_back(now);
+        end
         if (!write_held && now - write_edge > QUICK_WRITE)
           error($sformatf("write to %h took %0d core cycles to respond, but takes effect at once",
                           write_addr, now - write_edge));
@@ -1104,10 +1145,7 @@
         hold_enforced = write_new[0];
         if (write_clear_counters) clear_hi = now + 2;
       end else if (word == 2) begin
-        if (write_clear_fault) begin
-          fault_clearing = 0;
-          fault_valid    = 0;
-        end
+        // The clear took effect at the edges after bvalid rose
       end else if (word == 5) begin
         dest_enable = write_new[15:0];
       end else if (word < 'h80) begin
@@ -1141,13 +1179,14 @@
       if (write_pending && write_held) held_end = now;
       if (write_pending && write_addr[11:8] == 4'h2) context_write_end = now;
       if (write_pending && write_clear_counters) clear_hi = now + 4;
-      if (write_pending && write_clear_fault) fault_unknown = 1;
+      if (write_pending && write_clear_fault && write_valid_edge == NEVER) fault_unknown_from = now - 1;
       write_pending = 0;
     endfunction
 
     // Read check; counters are judged a little later, once the edges around
     // the read are known.
-    function void reg_read(bit [11:0] addr, bit [31:0] data, bit [1:0] resp, longint address_edge);
+    function void reg_read(bit [11:0] addr, bit [31:0] data, bit [1:0] resp, longint address_edge,
+                           longint rvalid_edge);
       int           word = int'(addr[11:2]);
       bit [1:0]     expected_resp = readable(addr) ? RESP_OKAY : RESP_SLVERR;
       bit [31:0]    expected;
@@ -1174,7 +1213,7 @@
 
       case (word)
         1: check_status(data, address_edge, where);
-        2, 3, 4: check_fault(word, data, address_edge, where);
+        2, 3, 4: check_fault(word, data, rvalid_edge, where);
         default: begin
           expected = register_value(addr);
           ok = (data == expected);
@@ -1204,42 +1243,87 @@
         error($sformatf("%s: STATUS invalidation clear during an invalidation", where));
     endfunction
 
-    function void check_fault(int word, bit [31:0] data, longint a, string where);
-      bit [31:0] expected;
-      if (word == 2 && (data[30:26] != 0 || data[23:20] != 0))
+    function void check_fault(int word, bit [31:0] data, longint rvalid_edge, string where);
+      fault_check_t c;
+      if (word == 2 && (data[29:26] != 0 || data[23:20] != 0))
         error($sformatf("%s: FAULT_INFO reserved bits set (%h)", where, data));
       if (word == 4 && data[31:16] != 0) error($sformatf("%s: FAULT_ADDR_HI reserved bits set (%h)", where, data));
-      if (fault_unknown || fault_clearing || fault_edge >= a - COUNT_LAG || core_reset) return;
-      if (core_release_edge >= 0 && a < core_release_edge + 8) return;
-      if (last_write_done >= a - 4 && last_write_addr == 12'h008) return;
-      case (word)
-        2: begin
-          if (data[31] != fault_valid)
-            error($sformatf("%s: FAULT_INFO valid %0d, expected %0d", where, data[31], fault_valid));
-          expected = {1'b1, 5'b0, fault_error, 4'b0, fault_dest, fault_handle};
-          if (fault_valid && data != expected)
-            error($sformatf("%s: FAULT_INFO %h, expected %h", where, data, expected));
-        end
-        3: if (fault_valid && data != fault_vaddr[31:0])
-          error($sformatf("%s: FAULT_ADDR_LO %h, expected %h", where, data, fault_vaddr[31:0]));
-        default: if (fault_valid && data != {16'b0, fault_vaddr[47:32]})
-          error($sformatf("%s: FAULT_ADDR_HI %h, expected %h", where, data, fault_vaddr[47:32]));
+      c.word        = word;
+      c.value       = data;
+      c.record_edge = rvalid_edge - READ_RECORD_LAG;
+      c.where       = where;
+      fault_checks.push_back(c);
+    endfunction
+
+    function void judge_fault(fault_check_t c);
+      fault_state_t s;
+      bit [31:0]    expected;
+      string        why = "";
+      if (c.record_edge <= fault_edge - HISTORY || c.record_edge < 0) begin
+        error($sformatf("%s: fault record after edge %0d no longer held", c.where, c.record_edge));
+        return;
+      end
+      s = fault_hist[c.record_edge % HISTORY];
+      if (s.unknown) return;
+      case (c.word)
+        2: expected = {s.valid, s.overflow, 4'b0, s.error, 4'b0, s.dest, s.handle};
+        3: expected = s.vaddr[31:0];
+        default: expected = {16'b0, s.vaddr[47:32]};
       endcase
+      if (c.value == expected) return;
+      if (c.word == 2 && c.value[31] != expected[31]) why = {why, $sformatf(" valid %0d", c.value[31])};
+      if (c.word == 2 && c.value[30] != expected[30]) why = {why, $sformatf(" overflow %0d", c.value[30])};
+      error($sformatf("%s: returned %h, expected %h, the record after edge %0d%s", c.where, c.value, expected,
+                      c.record_edge, why == "" ? "" : {", wrong:", why}));
     endfunction
 
+    // The record takes the beat at the next core edge
     function void note_fault(desc_t cd, int dest, bit [1:0] err);
+      fault_beat_t b;
       if (err == ERROR_NONE) return;
-      if (fault_clearing) begin
-        fault_unknown = 1;
-        return;
+      b.taken_edge = now + 1;
+      b.error      = err;
+      b.dest       = 4'(dest);
+      b.handle     = cd[HANDLE_MSB:HANDLE_LSB];
+      b.vaddr      = cd[47:0];
+      fault_beats.push_back(b);
+    endfunction
+
+    // A core_rst_n or a clear at an edge wins over a beat taken there. A
+    // later beat sets overflow while valid is set.
+    function void fault_advance(longint upto);
+      for (longint e = fault_edge + 1; e <= upto; e++) begin
+        fault_beat_t b;
+        bit          taken = 0;
+        bit          cleared = 0;
+        while (fault_clears.size() > 0 && fault_clears[0] <= e) begin
+          if (fault_clears[0] == e) cleared = 1;
+          void'(fault_clears.pop_front());
+        end
+        while (fault_beats.size() > 0 && fault_beats[0].taken_edge <= e) begin
+          b     = fault_beats.pop_front();
+          taken = (b.taken_edge == e);
+        end
+        if (cleared || (fault_reset_from <= e && e <= fault_reset_to)) begin
+          fault_now = '{default: 0};
+        end else if (taken && !fault_now.unknown) begin
+          if (fault_now.valid) begin
+            fault_now.overflow = 1;
+          end else begin
+            fault_now.valid  = 1;
+            fault_now.error  = b.error;
+            fault_now.dest   = b.dest;
+            fault_now.handle = b.handle;
+            fault_now.vaddr  = b.vaddr;
+          end
+        end
+        if (e >= fault_unknown_from) begin
+          fault_now.unknown  = 1;
+          fault_unknown_from = NEVER;
+        end
+        fault_hist[e % HISTORY] = fault_now;
+        fault_edge = e;
       end
-      if (fault_valid || fault_unknown) return;
-      fault_valid  = 1;
-      fault_error  = err;
-      fault_dest   = 4'(dest);
-      fault_handle = cd[HANDLE_MSB:HANDLE_LSB];
-      fault_vaddr  = cd[47:0];
-      fault_edge   = now;
     endfunction
 
     // ========================================================================
@@ -1278,6 +1362,11 @@
         else judge_count(c);
       end
       count_checks = keep;
+
+      // A clear is known at the edge of its second core edge, so the record
+      // is settled two edges back
+      fault_advance(now - 2);
+      while (fault_checks.size() > 0 && fault_checks[0].record_edge <= fault_edge) judge_fault(fault_checks.pop_front());
     endfunction
 
     function void judge_count(count_check_t c);
diff -ruN a/tb/run.sh b/tb/run.sh
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -44,15 +44,19 @@
   --top-module lebrija_mcr_tb --Mdir "$build/main" -f tb/files.f "${cell_models[@]}" \
   > "$build/log/build_main.log" 2>&1 || { echo "build of lebrija_mcr_tb failed"; tail -20 "$build/log/build_main.log"; exit 1; }
 
+# MAIN_ONLY=1 leaves out the queue depth and clock gate benches
+units=1
+[ -z "${MAIN_ONLY:-}" ] || units=
+
 grep -v '^tb/lebrija_mcr_tb.sv$' tb/files.f > "$build/queue_depth.f"
 echo tests/queue_depth_tb.sv >> "$build/queue_depth.f"
-[ -n "${NO_BUILD:-}" ] || verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
+[ -n "${NO_BUILD:-}" ] || [ -z "$units" ] || verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
   --top-module queue_depth_tb --Mdir "$build/queue_depth" -f "$build/queue_depth.f" "${cell_models[@]}" \
   > "$build/log/build_queue_depth.log" 2>&1 || { echo "build of queue_depth_tb failed"; tail -20 "$build/log/build_queue_depth.log"; exit 1; }
 
 grep -v '^tb/lebrija_mcr_tb.sv$' tb/files.f > "$build/clock_gates.f"
 echo tests/clock_gates_tb.sv >> "$build/clock_gates.f"
-[ -n "${NO_BUILD:-}" ] || verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
+[ -n "${NO_BUILD:-}" ] || [ -z "$units" ] || verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
   --top-module clock_gates_tb --Mdir "$build/clock_gates" -f "$build/clock_gates.f" "${cell_models[@]}" \
   > "$build/log/build_clock_gates.log" 2>&1 || { echo "build of clock_gates_tb failed"; tail -20 "$build/log/build_clock_gates.log"; exit 1; }
 
@@ -77,8 +81,10 @@
   name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
   run_one "$name" "$build/main/Vlebrija_mcr_tb" $plusargs +period_ns=$period
 done
-run_one queue_depth "$build/queue_depth/Vqueue_depth_tb" +period_ns=$period
-run_one clock_gates "$build/clock_gates/Vclock_gates_tb" +period_ns=$period
+if [ -n "$units" ]; then
+  run_one queue_depth "$build/queue_depth/Vqueue_depth_tb" +period_ns=$period
+  run_one clock_gates "$build/clock_gates/Vclock_gates_tb" +period_ns=$period
+fi
 
 echo "$failures failing runs"
 [ "$failures" -eq 0 ]
