--- a/tb/katun_aoe_tb.sv
+++ b/tb/katun_aoe_tb.sv
@@ -32,21 +32,33 @@
   // by the second edge. The core domain is out of reset from the fourth
   // edge at which core_rst_n is high. mbist_en must act by the sixth edge.
   // Responses are owed for events accepted from the fourth core edge after
-  // host_rst_n rises, when the host domain has left reset. March C- makes
-  // ten accesses per word over four bank pairs (10,240 cycles), so its end
-  // is expected close to 10,300 cycles.
+  // host_rst_n rises, when the host domain has left reset.
   localparam int SYNC_EDGES    = 5;
   localparam int READY_EDGES   = SYNC_EDGES - 1;
   localparam int DIRECT_EDGES  = 2;
   localparam int RELEASE_EDGES = 3;
   localparam int MBIST_EDGES   = 6;
   localparam int HOST_SETTLE   = 4;
-  localparam int MBIST_MIN     = 10000;
-  localparam int MBIST_MAX     = 10700;
   localparam int IDLE_EDGES    = 64;
   localparam int READY_SLACK   = 64;
   localparam int STALL_INTAKE  = 1024;
 
+  // Memory test. mbist_done and mbist_fail fall at the third edge of a
+  // request, and mbist_done rises 10,242 cycles after the start of the run,
+  // which is not seen at the ports. The start is placed from mbist_done.
+  // On an idle block the run starts at the sixth edge, as s_axis_tready
+  // falls. A request seen at the first edge out of a core reset, or raised
+  // during the counter sweep, finds the ingress closed and nothing in
+  // flight, so its run starts at the fourth edge.
+  // A run starts only when every earlier response is in the egress, which
+  // holds the FIFO's 16 words and the output register. The bench gives a
+  // request 6,000 cycles to drain.
+  localparam int MBIST_CLEAR   = 3;
+  localparam int MBIST_RUN     = 10242;
+  localparam int SWEEP_START   = 4;
+  localparam int EGRESS_WORDS  = 17;
+  localparam int MBIST_WAIT    = 6000;
+
   // Status codes
   localparam logic [1:0] DONE     = 2'd0;
   localparam logic [1:0] REFUSED  = 2'd1;
@@ -181,12 +193,38 @@
     endfunction
   endclass
 
+  // One memory test request, from its first edge as the core sees it
+  class mbist_run_c;
+    longint  request       = 0;
+    longint  start         = -1;
+    longint  done          = -1;
+    longint  lowered       = -1;
+    longint  ready_high    = -1;
+    longint  last_accept   = -1;
+    longint  resume        = -1;
+    bit      idle          = 1'b0;
+    bit      closed        = 1'b0;
+    bit      after_reset   = 1'b0;
+    bit      host_held     = 1'b0;
+    bit      host_reset    = 1'b0;
+    int      accepted      = 0;
+    int      owed [$];
+    realtime edge_ns [$];
+    realtime last_offer_ns = 0;
+    int      drained       = 0;
+  endclass
+
   string        test_name  = "";
   bit           checking   = 1'b0;
   bit           finished   = 1'b0;
   longint       core_cycle = 0;
   longint       host_cycle = 0;
 
+  // Case of a run that plays several in turn
+  string        case_name     = "";
+  longint       case_accepted = 0;
+  longint       case_answered = 0;
+
   // Ingress
   logic [127:0] stimulus [$];
   int           gap_percent  = 0;
@@ -218,8 +256,19 @@
   int           mbist_phase                = 0;
   longint       mbist_start                = 0;
   longint       mbist_length               = 0;
-  longint       mbist_reference            = 0;
   longint       mbist_decide               = 0;
+  bit           mbist_held_done            = 1'b0;
+  mbist_run_c   mbist_runs [$];
+  int           mbist_current              = -1;
+  bit           idle_figures_shown         = 1'b0;
+  bit           sweep_figures_shown        = 1'b0;
+  bit           drain_measured             = 1'b0;
+  real          drain_nearest_ns           = 0.0;
+  bit           counters_undefined         = 1'b0;
+  longint       last_accept_cycle          = -1;
+  longint       mbist_lowered              = -1;
+  longint       ready_after_mbist          = -1;
+  longint       first_accept_after_mbist   = -1;
   longint       ready_due                  = 0;
   int           quiet_edges                = 0;
   longint       quiet_since                = 0;
@@ -245,6 +294,8 @@
   int           host_mode      = HOST_READY;
   int           ready_percent  = 100;
   int unsigned  probe_tag      = 0;
+  realtime      host_edge_ns   = 0;
+  realtime      offer_shown_ns = 0;
   longint       probe_latency  = -1;
 
   // Directed timing and order checks on chosen tags
@@ -271,6 +322,10 @@
   function automatic void fail(string reason);
     if (finished) return;
     finished = 1'b1;
+    if (case_name != "") begin
+      $display("CASE %s FAIL", case_name);
+      reason = {case_name, ": ", reason};
+    end
     $display("BENCH FAIL %s: %s (core cycle %0d, %0.3f ns)", test_name, reason, core_cycle, $realtime);
     $finish;
   endfunction
@@ -431,9 +486,15 @@
     endcase
   endfunction
 
-  function automatic void start_generation();
+  // A passing memory test leaves every counter at zero and keeps the
+  // configuration. Beats accepted before it keep their own ledger.
+  function automatic void open_ledger();
     generation++;
     ledgers[generation] = new();
+  endfunction
+
+  function automatic void start_generation();
+    open_ledger();
     seed_now   = '0;
     enable_now = ENABLE_ALL;
     map_now    = MAP_IDENTITY;
@@ -564,7 +625,7 @@
     beat_record = outstanding[tag];
     book = ledgers[beat_record.generation];
     if (beat_record.generation < newest_answered) begin
-      fail($sformatf("response to %s, accepted before a core reset, after a response to a later event",
+      fail($sformatf("response to %s, accepted before a core reset or memory test, after a response to a later event",
                      describe(beat_record.data)));
       return;
     end
@@ -674,6 +735,176 @@
   endfunction
 
   // ==========================================================================
+  // Memory test requests
+  // ==========================================================================
+
+  function automatic void open_request(bit after_reset);
+    mbist_run_c run = new();
+    run.request     = core_cycle;
+    run.after_reset = after_reset;
+    run.last_accept = last_accept_cycle;
+    run.idle = owed_count == 0 && quiet_edges >= IDLE_EDGES;
+    run.closed = sweeping && first_accept_after_release < 0;
+    mbist_runs.push_back(run);
+    mbist_current = mbist_runs.size() - 1;
+    mbist_phase = 1;
+    mbist_start = core_cycle;
+  endfunction
+
+  // mbist_en fell or a core reset came before mbist_done. mbist_done stays
+  // low, and after a fall of mbist_en the counters are undefined until a
+  // core reset.
+  function automatic void end_request(string reason, bit undefined);
+    mbist_run_c run;
+    if (mbist_phase != 1 || mbist_current < 0) return;
+    run = mbist_runs[mbist_current];
+    if (run.lowered < 0) run.lowered = core_cycle;
+    if (core_cycle - run.request >= MBIST_CLEAR) mbist_held_done = 1'b0;
+    counters_undefined = undefined;
+    mbist_current = -1;
+    mbist_phase = 0;
+    $display("memory test request of cycle %0d ended by %s %0d cycles later, with mbist_done low", run.request,
+             reason, core_cycle - run.request);
+  endfunction
+
+  function automatic void lower_request();
+    if (mbist_runs.size() > 0 && mbist_runs[$].lowered < 0) mbist_runs[$].lowered = core_cycle;
+    mbist_lowered = core_cycle;
+    ready_after_mbist = -1;
+    first_accept_after_mbist = -1;
+    end_request("the fall of mbist_en", 1'b1);
+  endfunction
+
+  function automatic void check_run_outputs();
+    mbist_run_c run = mbist_runs[mbist_current];
+    longint     edge_number = core_cycle - run.request + 1;
+
+    // mbist_done keeps the last run's result until the third edge
+    if (edge_number <= MBIST_CLEAR) begin
+      if (mbist_done != mbist_held_done)
+        fail($sformatf("mbist_done changed at edge %0d of the memory test request, before the third", edge_number - 1));
+      return;
+    end
+    if (edge_number == MBIST_CLEAR + 1 && mbist_done) begin
+      fail("mbist_done still high after the third edge of the memory test request");
+      return;
+    end
+    mbist_held_done = 1'b0;
+
+    if (mbist_done) begin
+      run.done = core_cycle - 1;
+      run.start = run.done - MBIST_RUN;
+      mbist_length = core_cycle - mbist_start;
+      mbist_phase = 2;
+      mbist_held_done = 1'b1;
+      mbist_current = -1;
+      open_ledger();
+      check_start(run);
+    end else if (edge_number > MBIST_WAIT + MBIST_RUN) begin
+      fail($sformatf("mbist_done still low %0d cycles after the memory test request", edge_number - 1));
+    end
+  endfunction
+
+  // A run starts with the ingress closed, every earlier response in the
+  // egress, and the host ready when it kept accepting. With no beat in
+  // flight it starts at the sixth edge of the request, or at the fourth
+  // when s_axis_tready was already low. After a drain it starts at the
+  // sixth edge or later.
+  function automatic void check_start(mbist_run_c run);
+    longint offset = run.start - run.request;
+    longint after  = run.done - run.request + 1;
+    string  request = "memory test request";
+    if (run.after_reset) request = "memory test request at the first edge out of a core reset";
+    else if (run.closed) request = "memory test request during the counter sweep";
+    if (run.closed) begin
+      if (offset != SWEEP_START - 1) begin
+        fail($sformatf("mbist_done rose %0d cycles after the %0s, with s_axis_tready low and no beat in flight, %0d expected",
+                       after, request, MBIST_RUN + SWEEP_START));
+        return;
+      end
+    end else if (offset < MBIST_EDGES - 1) begin
+      fail($sformatf("mbist_done rose %0d cycles after the %0s, so the run started at its edge %0d",
+                     after, request, offset + 1));
+      return;
+    end
+    if (run.idle && offset != MBIST_EDGES - 1) begin
+      fail($sformatf("mbist_done rose %0d cycles after the %0s with no beat in flight, %0d expected",
+                     after, request, MBIST_RUN + MBIST_EDGES));
+      return;
+    end
+    if (run.start <= run.ready_high) begin
+      fail($sformatf("memory test run started at cycle %0d, s_axis_tready high at cycle %0d", run.start, run.ready_high));
+      return;
+    end
+    if (run.owed[offset] > EGRESS_WORDS) begin
+      fail($sformatf("memory test run started at cycle %0d with %0d responses owed, more than the egress holds",
+                     run.start, run.owed[offset]));
+      return;
+    end
+    if (run.resume >= 0 && run.start >= run.resume) begin
+      fail($sformatf("memory test run started at cycle %0d, only after the host accepted again at cycle %0d",
+                     run.start, run.resume));
+      return;
+    end
+    if (!run.host_held && !run.idle && !run.closed && run.last_accept >= 0
+        && run.start - run.last_accept > LATENCY_BOUND) begin
+      fail($sformatf("memory test run started %0d cycles after the last beat was taken, with the host ready",
+                     run.start - run.last_accept));
+      return;
+    end
+    if (run.idle && !idle_figures_shown) begin
+      idle_figures_shown = 1'b1;
+      $display("FIGURE mbist_done_after_request %0d", after);
+      $display("FIGURE mbist_start_edge %0d", offset + 1);
+    end
+    if (run.closed && !sweep_figures_shown) begin
+      sweep_figures_shown = 1'b1;
+      $display("FIGURE mbist_done_after_request_in_sweep %0d", after);
+      $display("FIGURE mbist_start_edge_in_sweep %0d", offset + 1);
+    end
+    $display("%0s at cycle %0d: %0d beats taken after it, start at its edge %0d, mbist_done %0d cycles after it",
+             request, run.request, run.accepted, offset + 1, after);
+  endfunction
+
+  // Last response to a beat accepted before the request ended
+  function automatic void note_drained(int unsigned tag);
+    mbist_run_c run;
+    if (mbist_runs.size() == 0 || !outstanding.exists(tag)) return;
+    run = mbist_runs[$];
+    if (run.lowered >= 0 && outstanding[tag].accepted_at >= run.lowered) return;
+    run.drained++;
+    if (offer_shown_ns > run.last_offer_ns) run.last_offer_ns = offer_shown_ns;
+  endfunction
+
+  // The last response of a drain reaches m_axis only after the run has
+  // started. A host reset may discard it, so such runs are left out. The
+  // runs are then cleared for the next case.
+  function automatic void report_runs();
+    real nearest = 0.0;
+    bit  any = 1'b0;
+    foreach (mbist_runs[i]) begin
+      mbist_run_c run = mbist_runs[i];
+      real after;
+      if (finished) return;
+      if (run.start < 0 || run.drained == 0 || run.host_reset) continue;
+      after = run.last_offer_ns - run.edge_ns[run.start - run.request];
+      $display("memory test run of cycle %0d: %0d earlier responses drained, the last on m_axis %0.3f ns after the start",
+               run.request, run.drained, after);
+      if (after <= 0.0) begin
+        fail($sformatf("the last response drained by the memory test request of cycle %0d reached m_axis %0.3f ns %0s",
+                       run.request, -after, "before the run started"));
+        return;
+      end
+      if (!any || after < nearest) nearest = after;
+      any = 1'b1;
+    end
+    if (any && case_name != "") $display("FIGURE %s_start_to_last_response_ns %0.3f", case_name, nearest);
+    if (any && (!drain_measured || nearest < drain_nearest_ns)) drain_nearest_ns = nearest;
+    if (any) drain_measured = 1'b1;
+    mbist_runs.delete();
+  endfunction
+
+  // ==========================================================================
   // Core domain: ingress driver and output checks
   // ==========================================================================
 
@@ -696,31 +927,14 @@
     end
     if (quiet_edges >= IDLE_EDGES && !s_axis_tready) fail("s_axis_tready low with the block idle");
 
-    // Memory BIST outputs, low from reset and static after a run
+    // Memory BIST outputs, low after a core reset, cleared at the third edge
+    // of a request, set at the end of its run and static otherwise
     if (core_low_edges > 0 && core_low_edges < SYNC_EDGES) return;
-    case (mbist_phase)
-      0: if (mbist_done || mbist_fail) fail($sformatf("mbist_done %b mbist_fail %b without a test run", mbist_done, mbist_fail));
-      1: begin
-        since = core_cycle - mbist_start;
-        if (mbist_fail) fail("mbist_fail high during the memory test");
-        else if (since >= SYNC_EDGES && mbist_done) begin
-          if (since < MBIST_MIN || since > MBIST_MAX)
-            fail($sformatf("mbist_done rose %0d cycles after mbist_en", since));
-          else if (mbist_reference > 0 && since != mbist_reference)
-            fail($sformatf("mbist_done rose %0d cycles after the run's first edge, %0d after a rise of mbist_en",
-                           since, mbist_reference));
-          if (mbist_reference == 0) mbist_reference = since;
-          mbist_phase  = 2;
-          mbist_length = since;
-          ledgers[generation].zero();
-        end else if (since > MBIST_MAX) begin
-          fail($sformatf("mbist_done still low %0d cycles after mbist_en", since));
-        end
-      end
-      MBIST_PENDING: ;
-      default: if (!mbist_done || mbist_fail)
-        fail($sformatf("mbist_done %b mbist_fail %b after a passing test run", mbist_done, mbist_fail));
-    endcase
+    if (mbist_phase == MBIST_PENDING) return;
+    if (mbist_fail) fail("mbist_fail high with every memory good");
+    else if (mbist_phase == 1) check_run_outputs();
+    else if (mbist_done != mbist_held_done)
+      fail($sformatf("mbist_done %b with no memory test request, %b expected", mbist_done, mbist_held_done));
   endfunction
 
   always @(posedge core_clk) begin
@@ -730,10 +944,17 @@
 
     // Reset and memory test inputs as this domain sees them
     if (!core_rst_n) begin
-      if (core_low_edges == 0) mark_dropped(DROP_CORE);
+      if (core_low_edges == 0) begin
+        mark_dropped(DROP_CORE);
+        end_request("a core reset", 1'b0);
+      end
+      counters_undefined = 1'b0;
       core_low_edges++;
       sweeping = 1'b0;
-      if (core_low_edges >= SYNC_EDGES) mbist_phase = 0;
+      if (core_low_edges >= SYNC_EDGES) begin
+        mbist_phase = 0;
+        mbist_held_done = 1'b0;
+      end
     end else if (core_low_edges > 0) begin
       core_low_edges = 0;
       start_generation();
@@ -747,26 +968,25 @@
     end
 
     // After a core reset only the level of mbist_en at the first edge out
-    // of reset counts. A high level starts a run as a rise would.
+    // of reset counts. A high level requests a run as a rise would.
     if (mbist_phase == MBIST_PENDING && core_cycle == mbist_decide) begin
-      mbist_phase = mbist_en ? 1 : 0;
-      mbist_start = core_cycle;
+      mbist_phase = 0;
+      mbist_held_done = 1'b0;
+      if (mbist_en) open_request(1'b1);
     end
     if (mbist_en) begin
-      if (mbist_high_edges == 0 && mbist_phase != MBIST_PENDING) begin
-        mbist_phase = 1;
-        mbist_start = core_cycle;
-      end
+      if (mbist_high_edges == 0 && core_low_edges == 0 && mbist_phase != MBIST_PENDING) open_request(1'b0);
       mbist_high_edges++;
       if (sweeping && ready_due < core_cycle + READY_SLACK) ready_due = core_cycle + READY_SLACK;
     end else begin
+      if (mbist_high_edges > 0) lower_request();
       mbist_high_edges = 0;
     end
     if (host_resetting && host_rst_n) begin
       host_resetting  = 1'b0;
       owed_from_cycle = core_cycle + HOST_SETTLE;
     end
-    if (!core_rst_n || sweeping || mbist_en || mbist_high_edges > 0 || !host_running || host_resetting) quiet_since = core_cycle;
+    if (!core_rst_n || sweeping || !host_running || host_resetting) quiet_since = core_cycle;
     if (stimulus.size() == 0 && !s_axis_tvalid && owed_count == 0 && core_rst_n && !sweeping && !mbist_en
         && host_running && host_rst_n && !host_resetting && host_mode == HOST_READY)
       quiet_edges++;
@@ -775,11 +995,29 @@
 
     if (checking) check_core_outputs();
 
+    // Memory test request history, and the first ready cycle after it
+    if (mbist_current >= 0) begin
+      mbist_runs[mbist_current].owed.push_back(owed_count);
+      mbist_runs[mbist_current].edge_ns.push_back($realtime);
+      if (s_axis_tready) mbist_runs[mbist_current].ready_high = core_cycle;
+      if (quiet_since >= core_cycle - 1) mbist_runs[mbist_current].host_held = 1'b1;
+      if (host_resetting || !host_rst_n) mbist_runs[mbist_current].host_reset = 1'b1;
+    end
+    if (mbist_lowered >= 0 && ready_after_mbist < 0 && s_axis_tready) ready_after_mbist = core_cycle;
+
     // Handshake
     accepted = s_axis_tvalid && s_axis_tready;
     if (accepted && checking) begin
       accept(s_axis_tdata);
       void'(stimulus.pop_front());
+      if (counters_undefined) fail("beat taken after mbist_en fell before mbist_done, with no core reset since");
+      last_accept_cycle = core_cycle;
+      if (mbist_current >= 0) begin
+        mbist_runs[mbist_current].idle = 1'b0;
+        mbist_runs[mbist_current].accepted++;
+        mbist_runs[mbist_current].last_accept = core_cycle;
+      end
+      if (ready_after_mbist >= 0 && first_accept_after_mbist < 0) first_accept_after_mbist = core_cycle;
     end
     if (measure_left > 0) begin
       if (!measuring) measure_start_ns = $realtime;
@@ -819,12 +1057,14 @@
     end
 
     if (m_axis_tvalid && !offer_open) begin
-      offer_open  = 1'b1;
-      offer_cycle = core_cycle;
-      offer_quiet = quiet_since;
+      offer_open     = 1'b1;
+      offer_cycle    = core_cycle;
+      offer_quiet    = quiet_since;
+      offer_shown_ns = host_edge_ns;
     end
     if (!m_axis_tvalid) offer_open = 1'b0;
     if (m_axis_tvalid && m_axis_tready) begin
+      note_drained(m_axis_tdata[95:64]);
       check_response(m_axis_tdata, offer_cycle, offer_quiet);
       offer_open = 1'b0;
       if (measuring) measured_responses++;
@@ -843,6 +1083,7 @@
     last_ready    = m_axis_tready;
     last_data     = m_axis_tdata;
     last_host_low = !host_rst_n;
+    host_edge_ns  = $realtime;
     if (!m_axis_tready || !host_rst_n) quiet_since = core_cycle;
 
     roll = shuffle(host_state);
@@ -966,7 +1207,8 @@
     wait (!host_clk);
   endtask
 
-  task automatic finish_run();
+  // Every owed, directed, timed and ordered response has come
+  task automatic close_checks();
     idle();
     if (!finished && (outstanding.size() > 0 || owed_count > 0)) begin
       foreach (outstanding[tag]) if (outstanding[tag].owed == OWED && !finished)
@@ -975,7 +1217,13 @@
     if (!finished && case_response.size() > 0) fail($sformatf("%0d directed case responses missing", case_response.size()));
     if (!finished && (latency_floor.size() > 0 || ordered_tags.size() > 0))
       fail($sformatf("%0d timed and %0d ordered responses missing", latency_floor.size(), ordered_tags.size()));
+    if (!finished) report_runs();
+  endtask
+
+  task automatic finish_run();
+    close_checks();
     if (finished) return;
+    if (drain_measured) $display("FIGURE mbist_start_to_last_response_ns %0.3f", drain_nearest_ns);
     $display("accepted %0d beats, checked %0d responses, %0d lost to resets", accepted_total, answered_total,
              accepted_total - answered_total);
     finished = 1'b1;
@@ -983,6 +1231,30 @@
     $finish;
   endtask
 
+  // A case of a run starts from a reset of both domains, so it begins
+  // between two edges and with the host accepting
+  task automatic start_case(string name);
+    if (checking) @(negedge core_clk);
+    case_name     = name;
+    case_accepted = accepted_total;
+    case_answered = answered_total;
+    host_mode     = HOST_READY;
+    ready_percent = 100;
+    gap_percent   = 0;
+    ingress_hold  = 1'b0;
+    $display("case %s", name);
+  endtask
+
+  task automatic finish_case();
+    close_checks();
+    if (finished) return;
+    $display("case %s: accepted %0d beats, checked %0d responses, %0d lost to resets", case_name,
+             accepted_total - case_accepted, answered_total - case_answered,
+             (accepted_total - case_accepted) - (answered_total - case_answered));
+    $display("CASE %s PASS", case_name);
+    case_name = "";
+  endtask
+
   // ==========================================================================
   // Directed cases from the reference model
   // ==========================================================================
@@ -1123,7 +1395,7 @@
     core_cycles(50);
     host_mode = HOST_READY;
     probe(first);
-    $display("protocol model cases: PM-1 to PM-12 played");
+    $display("protocol model cases: PM-1 to PM-12 played, PM-13 in the mbist run");
   endtask
 
   // ==========================================================================
@@ -1760,7 +2032,10 @@
     finish_run();
   endtask
 
-  task automatic run_mbist();
+  // Requests on an idle block: a run that keeps the configuration, a run
+  // cut off by a core reset with mbist_en held, and one ended by a core
+  // reset sampled at a single edge
+  task automatic run_mbist_idle();
     logic [23:0] swapped = swap_banks(MAP_IDENTITY, 1, 6);
     power_up();
     send_virus(600);
@@ -1785,7 +2060,9 @@
     send_event(XOR, 9, 1, 64'h9);
 
     // mbist_en held high across a core reset. The run is cut off, and a new
-    // one starts as if mbist_en rose at the first edge out of reset.
+    // one is requested as if mbist_en rose at the first edge out of reset.
+    // Nothing is in flight and s_axis_tready is low, so it starts at the
+    // fourth edge of that request.
     send_packet(OPCODE_ENABLE, 64'h1F);
     idle();
     #(core_period * 0.3) mbist_en = 1'b1;
@@ -1818,6 +2095,472 @@
              ready_after_release - release_cycle);
     send_event(XOR, 9, 1, 64'h9);
     send_read_back(0, COUNTERS, 16'h0BAC);
+    finish_case();
+  endtask
+
+  // ==========================================================================
+  // Memory test requests under traffic
+  // ==========================================================================
+
+  // Raise mbist_en between two edges, and return once the core has seen it
+  task automatic raise_mbist();
+    #(core_period * (0.1 + 0.003 * below(100))) mbist_en = 1'b1;
+    core_cycles(2);
+  endtask
+
+  task automatic wait_mbist_done();
+    while (!finished && (mbist_phase == 1 || mbist_phase == MBIST_PENDING)) @(posedge core_clk);
+    if (!finished && mbist_phase != 2) fail("the memory test request ended without mbist_done");
+  endtask
+
+  task automatic check_first_access();
+    if (finished) return;
+    if (ready_after_mbist < 0 || first_accept_after_mbist != ready_after_mbist)
+      fail($sformatf("after the memory test request the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
+                     first_accept_after_mbist, ready_after_mbist));
+    else
+      $display("s_axis_tready rose %0d cycles after mbist_en fell, and the waiting beat was taken in that cycle",
+               ready_after_mbist - mbist_lowered);
+  endtask
+
+  // Lower mbist_en after a passing run. The queued beats are offered from
+  // before s_axis_tready rises, so the first is taken in the first ready
+  // cycle.
+  task automatic lower_mbist(int limit = READY_SLACK);
+    wait_mbist_done();
+    if (stimulus.size() == 0 && !s_axis_tvalid) fail("no beat waits for the end of the memory test");
+    gap_percent = 0;
+    core_cycles(8 + below(24));
+    #(core_period * 0.6) mbist_en = 1'b0;
+    wait_ready(limit);
+    drain();
+    check_first_access();
+  endtask
+
+  // A run with no beat in flight, after traffic that gave every counter a
+  // value. Every counter reads zero after it.
+  task automatic idle_run(int context_number);
+    idle();
+    raise_mbist();
+    wait_mbist_done();
+    send_event(ADD, 2, context_number, 64'h2222);
+    send_read_back(0, COUNTERS, 16'h0BAC);
+    lower_mbist();
+  endtask
+
+  // After the run the beat held at the head of the queue comes first, then
+  // a read-back of every counter
+  task automatic read_back_after_run();
+    wait_mbist_done();
+    clear_stimulus();
+    if (!s_axis_tvalid) send_event(ADD, 2, 16'h0ACC, 64'h2222);
+    send_read_back(0, COUNTERS, 16'h0BAC);
+  endtask
+
+  // Sustained traffic over every bank, with a hot counter, merging events
+  // and refused opcodes
+  function automatic void send_mix(int count);
+    for (int i = 0; i < count; i++) begin
+      case (below(8))
+        0, 1:    send_event(ADD, (i * 263) % COUNTERS, i % 8, operand());
+        2:       send_event(i % 2 ? XOR : ADD, 77, 5, operand());
+        3:       send_event(6 + below(2), below(COUNTERS), below(8), operand());
+        default: send_event(below(6), below(64), below(4), operand());
+      endcase
+    end
+  endfunction
+
+  // Short bursts of one opcode on forty context and counter pairs, five in
+  // every table set, and longer bursts on one of them, so that many entries
+  // hold merged records at any time
+  function automatic void send_bursts(int count);
+    int pair_context [40];
+    int pair_counter [40];
+    int pair_opcode [40];
+    int pick;
+    foreach (pair_context[i]) begin
+      pair_counter[i] = 700 + 3 * i;
+      pair_opcode[i]  = below(6);
+      pair_context[i] = context_in_set(pair_counter[i], i % 8, seed_now, 500);
+    end
+    for (int burst = 0; burst < count; burst++) begin
+      pick = below(5) == 0 ? 0 : below(40);
+      if (below(10) == 0) pair_opcode[pick] = below(6);
+      repeat (pick == 0 ? 8 : 1 + below(4))
+        send_event(pair_opcode[pick], pair_counter[pick], pair_context[pick], operand());
+    end
+  endfunction
+
+  // Virus traffic with the egress held, so that the queues fill and a
+  // request meets a drain that cannot end while the host waits
+  task automatic fill_egress();
+    send_virus(4000);
+    core_cycles(300);
+    host_mode = HOST_STALL;
+    core_cycles(300);
+  endtask
+
+  task automatic expect_drain(string what);
+    if (!finished && owed_count <= EGRESS_WORDS)
+      fail($sformatf("only %0d responses owed at %s, so the drain may have ended", owed_count, what));
+  endtask
+
+  task automatic run_mbist_traffic();
+    power_up();
+    send_virus(COUNTERS);
+    idle_run(16'h0A01);
+    send_mix(3000);
+    core_cycles(1200 + below(400));
+    raise_mbist();
+    read_back_after_run();
+    send_mix(1000);
+    lower_mbist();
+    finish_case();
+  endtask
+
+  task automatic run_mbist_merges();
+    power_up();
+    send_virus(COUNTERS);
+    idle_run(16'h0A02);
+    send_bursts(600);
+    core_cycles(600 + below(200));
+    raise_mbist();
+    read_back_after_run();
+    send_bursts(200);
+    lower_mbist();
+    finish_case();
+  endtask
+
+  // A request while the builder walks a long entry. 96 events to one
+  // counter merge into entries that close by age with 32 records each, and
+  // mbist_en rises when the response at the given position has left.
+  task automatic walk_request(int position, int percent);
+    int unsigned first = next_tag;
+    longint      taken = accepted_total;
+    int          answered;
+    ready_percent = percent;
+    host_mode = percent < 100 ? HOST_RANDOM : HOST_READY;
+    for (int i = 0; i < 96; i++) send_event(ADD, 1500, 16'h0A03, operand());
+    send_mix(300);
+    do @(posedge core_clk); while (!finished && !outstanding.exists(first + position));
+    do @(posedge core_clk); while (!finished && outstanding.exists(first + position));
+    raise_mbist();
+    answered = accepted_total - taken < 96 ? accepted_total - taken : 96;
+    for (int i = 0; i < 96; i++) if (outstanding.exists(first + i)) answered--;
+    $display("log walk: mbist_en rose after response %0d of 96 events to one counter, %0d answered two cycles later",
+             position + 1, answered);
+    wait_mbist_done();
+    host_mode = HOST_READY;
+    read_back_after_run();
+    lower_mbist();
+  endtask
+
+  task automatic run_mbist_walk();
+    power_up();
+    send_virus(COUNTERS);
+    drain();
+    walk_request(1, 100);
+    walk_request(20, 60);
+    finish_case();
+  endtask
+
+  task automatic run_mbist_stall();
+    mbist_run_c held;
+    power_up();
+    send_virus(COUNTERS);
+    drain();
+
+    // Six responses fit in the egress, so the run starts with the host
+    // still holding m_axis_tready low
+    host_mode = HOST_STALL;
+    for (int i = 0; i < 6; i++) send_event(i % 2 ? XOR : ADD, 300 + 9 * i, 4, operand());
+    core_cycles(150);
+    raise_mbist();
+    held = mbist_runs[$];
+    core_cycles(400);
+    held.resume = core_cycle;
+    host_mode = HOST_READY;
+    read_back_after_run();
+    lower_mbist();
+
+    // A full egress and full queues: the drain waits for the host
+    fill_egress();
+    raise_mbist();
+    core_cycles(800);
+    expect_drain("the end of the egress stall");
+    ready_percent = 40;
+    host_mode = HOST_RANDOM;
+    wait_mbist_done();
+    host_mode = HOST_READY;
+    read_back_after_run();
+    lower_mbist();
+    finish_case();
+  endtask
+
+  // Core reset during the drain of a request. With mbist_en held across the
+  // reset the request is seen again, and its run starts during the sweep.
+  // With mbist_en low at the first edge out of reset no run follows.
+  task automatic drain_reset(bit hold);
+    fill_egress();
+    raise_mbist();
+    core_cycles(30 + below(20));
+    expect_drain("the core reset");
+    #(core_period * 0.45) core_rst_n = 1'b0;
+    core_cycles(POWER_UP_CYCLES + 4);
+    host_mode = HOST_READY;
+    clear_stimulus();
+    if (!hold) #(core_period * 0.2) mbist_en = 1'b0;
+    send_event(ADD, 2, 16'h0A05, 64'h5);
+    send_read_back(0, COUNTERS, 16'h0BAC);
+    #(core_period * 0.3) core_rst_n = 1'b1;
+    core_cycles(RELEASE_EDGES + 1);
+    if (hold) begin
+      lower_mbist();
+    end else begin
+      wait_ready(SWEEP_CYCLES + 2 * READY_SLACK);
+      drain();
+    end
+    if (!finished && first_accept_after_release != ready_after_release)
+      fail($sformatf("after the core reset the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
+                     first_accept_after_release, ready_after_release));
+    $display("core reset during the drain, mbist_en %0s: s_axis_tready rose %0d cycles after release",
+             hold ? "held" : "low at release", ready_after_release - release_cycle);
+  endtask
+
+  task automatic run_mbist_core_reset();
+    power_up();
+    drain_reset(1'b0);
+    drain_reset(1'b1);
+    idle_run(16'h0A05);
+    finish_case();
+  endtask
+
+  task automatic run_mbist_host_reset();
+    int lost = 0;
+    power_up();
+    send_virus(COUNTERS);
+    idle_run(16'h0A06);
+    fill_egress();
+    raise_mbist();
+    core_cycles(30 + below(20));
+    expect_drain("the host reset");
+    #0.37 host_rst_n = 1'b0;
+    host_resetting = 1'b1;
+    mark_dropped(DROP_HOST);
+    host_mode = HOST_READY;
+    host_cycles(40);
+    #0.21 host_rst_n = 1'b1;
+    read_back_after_run();
+    lower_mbist();
+    foreach (outstanding[tag]) if (outstanding[tag].owed == DROP_HOST) lost++;
+    $display("host reset during the drain: %0d responses lost", dropped_total + lost);
+    finish_case();
+  endtask
+
+  // mbist_en falls while the held egress keeps the drain going, which the
+  // interface does not allow. No beat is offered from the request on. The
+  // responses to the beats taken before it are still delivered, and a core
+  // reset then clears the undefined counters.
+  task automatic run_mbist_cancel();
+    power_up();
+    send_virus(COUNTERS);
+    idle_run(16'h0A07);
+    host_mode = HOST_STALL;
+    send_virus(64);
+    pause(100);
+    raise_mbist();
+    core_cycles(40 + below(20));
+    expect_drain("the fall of mbist_en");
+    #(core_period * 0.6) mbist_en = 1'b0;
+    core_cycles(300);
+    host_mode = HOST_READY;
+    drain();
+    #(core_period * 0.45) core_rst_n = 1'b0;
+    core_cycles(POWER_UP_CYCLES + 4);
+    send_event(ADD, 2, 16'h0A07, 64'h7);
+    send_read_back(0, COUNTERS, 16'h0BAC);
+    #(core_period * 0.3) core_rst_n = 1'b1;
+    wait_ready(SWEEP_CYCLES + 2 * READY_SLACK);
+    drain();
+    if (!finished && first_accept_after_release != ready_after_release)
+      fail($sformatf("after the core reset the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
+                     first_accept_after_release, ready_after_release));
+    idle_run(16'h0A07);
+    finish_case();
+  endtask
+
+  // mbist_en rises during the counter sweep after a core reset in
+  // mid-traffic. s_axis_tready stays low until mbist_en falls after the run.
+  task automatic run_mbist_sweep();
+    power_up();
+    send_virus(2000);
+    send_mix(1000);
+    core_cycles(600);
+    #(core_period * 0.35) core_rst_n = 1'b0;
+    core_cycles(POWER_UP_CYCLES + 4);
+    clear_stimulus();
+    send_event(ADD, 2, 16'h0A08, 64'h8);
+    send_read_back(0, COUNTERS, 16'h0BAC);
+    #(core_period * 0.55) core_rst_n = 1'b1;
+    core_cycles(200 + below(400));
+    raise_mbist();
+    lower_mbist();
+    if (!finished && ready_after_release < mbist_lowered)
+      fail($sformatf("s_axis_tready rose at cycle %0d after the core reset, before mbist_en fell at cycle %0d",
+                     ready_after_release, mbist_lowered));
+    if (!finished && first_accept_after_release != ready_after_release)
+      fail($sformatf("after the core reset the first beat was taken at cycle %0d, s_axis_tready rose at %0d",
+                     first_accept_after_release, ready_after_release));
+    idle_run(16'h0A08);
+    finish_case();
+  endtask
+
+  // A bank map packet right behind events to the counters it moves, with
+  // mbist_en rising as the packet is offered, so that it is accepted at the
+  // first edge of the request and is still in flight when the core sees it
+  task automatic run_mbist_config();
+    logic [23:0]  swapped = swap_banks(MAP_IDENTITY, 3, 4);
+    logic [127:0] map_packet;
+    power_up();
+    send_virus(COUNTERS);
+    idle_run(16'h0A09);
+
+    for (int i = 0; i < 60; i++)
+      send_event(i % 3 == 2 ? XOR : ADD, 3 + (i % 2) + 8 * ((i / 2) % 2), 1 + i % 2, operand());
+    map_packet = packet_beat(BANK_MAP, {40'h0, swapped});
+    send(map_packet);
+    send_event(ADD, 3, 1, 64'h30);
+    send_packet(OPCODE_ENABLE, 64'h1F);
+    send_event(XOR, 4, 2, 64'hF);
+    send_event(ADD, 4, 2, 64'h40);
+    send_event(XOR, 3, 1, 64'hF0);
+    send_packet(HASH_SEED, 64'h1234);
+    send_event(ADD, 11, 1, 64'h11);
+    for (int i = 0; i < 40; i++) send_event(i % 2 ? XOR : ADD, 3 + (i % 2), 1 + i % 2, operand());
+    do @(negedge core_clk); while (!finished && !(s_axis_tvalid && s_axis_tready && s_axis_tdata == map_packet));
+    #(core_period * 0.2) mbist_en = 1'b1;
+    core_cycles(2);
+    if (!finished && !(outstanding.exists(map_packet[95:64]) && outstanding[map_packet[95:64]].accepted_at == mbist_start))
+      fail("the bank map packet was not taken at the first edge of the request");
+    wait_mbist_done();
+    lower_mbist();
+
+    // The map, enables and seed of the packets hold after the run
+    send_event(ADD, 3, 1, 64'h33);
+    send_event(ADD, 12, 1, 64'h44);
+    send_event(XOR, 5, 1, 64'h55);
+    send_packet(BANK_MAP, {40'h0, MAP_IDENTITY});
+    send_read_back(0, 16, 16'h0BAC);
+    send_packet(OPCODE_ENABLE, ENABLE_ALL);
+    send_event(XOR, 5, 1, 64'h5);
+    send_read_back(0, COUNTERS, 16'h0BAC);
+    finish_case();
+  endtask
+
+  // Protocol model case PM-13, the builder's stage at the start of a run.
+  // With m_axis_tready low, one entry of count records fills the egress and
+  // its walk stops with read data in the builder. Over counts of 16 to 20
+  // the log is empty at that moment in one of the runs. Up to 17 responses
+  // fit in the egress, so the drain is over long before mbist_en rises and
+  // the run starts at the sixth edge. With more, it waits for the host.
+  task automatic stage_request(int count);
+    logic [127:0] data;
+    int unsigned  first = next_tag;
+    longint       last;
+    longint       offset;
+    mbist_run_c   run;
+
+    host_mode = HOST_STALL;
+    core_cycles(4);
+    for (int i = 0; i < count; i++) begin
+      data = event_beat(ADD, 0, 0, 64'd1);
+      case_response[data[95:64]] = {DONE, data[125:64], 64'(i)};
+      ordered_tags.push_back(data[95:64]);
+      send(data);
+    end
+    do @(negedge core_clk); while (!finished && !outstanding.exists(first + count - 1));
+    if (finished) return;
+    last = outstanding[first + count - 1].accepted_at;
+    if (last - outstanding[first].accepted_at != count - 1) begin
+      fail($sformatf("PM-13: %0d events to counter 0 taken over %0d cycles, not in consecutive cycles", count,
+                     last - outstanding[first].accepted_at + 1));
+      return;
+    end
+
+    // mbist_en high from the 100th edge after the last beat, and the host
+    // ready 300 cycles after that
+    while (!finished && core_cycle < last + 99) @(negedge core_clk);
+    mbist_en = 1'b1;
+    @(negedge core_clk);
+    run = mbist_runs[$];
+    while (!finished && core_cycle < run.request + 300) @(negedge core_clk);
+    if (count <= EGRESS_WORDS) run.resume = core_cycle;
+    host_mode = HOST_READY;
+
+    // Probe of counter 0, which the passing run has cleared
+    wait_mbist_done();
+    if (finished) return;
+    data = event_beat(ADD, 0, 0, '0);
+    case_response[data[95:64]] = {DONE, data[125:64], 64'h0};
+    send(data);
+    offset = run.start - run.request;
+    if (count <= EGRESS_WORDS && offset != MBIST_EDGES - 1) begin
+      fail($sformatf("PM-13 with %0d events: the run started at edge %0d of the request, with every response %0s",
+                     count, offset + 1, "in the egress since before the request, the sixth expected"));
+      return;
+    end
+    $display("PM-13 with %0d events: the run started at edge %0d of the request, %0d responses owed then",
+             count, offset + 1, run.owed[offset]);
+    lower_mbist();
+  endtask
+
+  task automatic run_mbist_stage();
+    power_up();
+    for (int count = 16; count <= 20; count++) stage_request(count);
+    if (!finished) $display("protocol model case PM-13: runs of 16 to 20 events played");
+    finish_case();
+  endtask
+
+  // ==========================================================================
+  // Memory test run
+  // ==========================================================================
+
+  // Every case in turn, or only the one that +case=NAME names
+  string mbist_cases [$] = '{"mbist_idle", "mbist_traffic", "mbist_merges", "mbist_walk", "mbist_stall",
+                             "mbist_core_reset", "mbist_host_reset", "mbist_cancel", "mbist_sweep", "mbist_config",
+                             "mbist_stage"};
+
+  task automatic run_mbist();
+    logic [63:0] stimulus_start = stimulus_state;
+    logic [63:0] host_start     = host_state;
+    string       only           = "";
+    int          played         = 0;
+    void'($value$plusargs("case=%s", only));
+    foreach (mbist_cases[i]) begin
+      if (finished) return;
+      if (only != "" && only != mbist_cases[i]) continue;
+      start_case(mbist_cases[i]);
+
+      // Each case draws from streams of its own, so that +case=NAME offers
+      // the same beats
+      stimulus_state = (stimulus_start ^ (64'(i) * 64'hBF58_476D_1CE4_E5B9)) | 64'd1;
+      host_state     = (host_start ^ (64'(i) * 64'h94D0_49BB_1331_11EB)) | 64'd1;
+      case (mbist_cases[i])
+        "mbist_idle":       run_mbist_idle();
+        "mbist_traffic":    run_mbist_traffic();
+        "mbist_merges":     run_mbist_merges();
+        "mbist_walk":       run_mbist_walk();
+        "mbist_stall":      run_mbist_stall();
+        "mbist_core_reset": run_mbist_core_reset();
+        "mbist_host_reset": run_mbist_host_reset();
+        "mbist_cancel":     run_mbist_cancel();
+        "mbist_sweep":      run_mbist_sweep();
+        "mbist_config":     run_mbist_config();
+        default:            run_mbist_stage();
+      endcase
+      played++;
+    end
+    if (played == 0) fail($sformatf("unknown case %s", only));
     finish_run();
   endtask
 
@@ -1838,7 +2581,7 @@
       "smoke":                    limit_ns = 20_000;
       "config", "refuse":         limit_ns = 25_000;
       "contexts":                 limit_ns = 80_000;
-      "mbist":                    limit_ns = 60_000;
+      "mbist":                    limit_ns = 60_000 * mbist_cases.size();
       "host_reset", "core_reset": limit_ns = 100_000;
       "backpressure":             limit_ns = 120_000;
       "random":                   limit_ns = 50_000;
