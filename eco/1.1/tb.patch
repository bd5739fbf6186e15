diff -ruN a/tb/itria_tb.sv b/tb/itria_tb.sv
--- a/tb/itria_tb.sv	2026-12-21 07:40:27.045806513 +0000
+++ b/tb/itria_tb.sv	2026-12-21 08:21:25.765351489 +0000
@@ -18,7 +18,6 @@
     localparam int  SYMBOL_CYCLES_SPEC    = 17208;
     localparam int  ACCURACY_LSB          = 48;
     localparam int  APB_MIN_WAITS         = 4;
-    localparam int  MAX_ERRORS            = 30;
     localparam int  RING_GROUPS           = 5;
     localparam int  GROUP_BEATS           = 48;
 
@@ -170,6 +169,7 @@
     string       test_name = "workload";
     int unsigned seed      = 1;
     int          error_count = 0;
+    int          max_errors  = 30;
     bit          finished  = 1'b0;
     tb_rng       rng;
     tb_rng       jitter;
@@ -194,9 +194,9 @@
 
     function automatic void fail(string text);
         error_count++;
-        if (error_count <= MAX_ERRORS)
+        if (error_count <= max_errors)
             $display("ERROR: [%t] %s: %s", $realtime, test_name, text);
-        if (error_count == MAX_ERRORS) begin
+        if (error_count == max_errors) begin
             $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
             finished = 1'b1;
             $finish;
@@ -241,6 +241,49 @@
     endfunction
 
     // ========================================================================
+    // Pilot peak flag shadow
+    // ========================================================================
+
+    localparam int STATUS_BUSY = 0;
+    localparam int STATUS_PEAK = 1;
+
+    // The edges e1 to e4 of an access hold only with the core idle. A
+    // transfer whose request edge P comes this soon after either reset ends
+    // is held to every value that PEAK takes while it is in flight.
+    localparam int APB_TIMED_EDGES = 6;
+
+    // PEAK after the last clk edge lies between peak_low and peak_high
+    bit      peak_low          = 1'b0;
+    bit      peak_high         = 1'b0;
+    bit      peak_pending      = 1'b0;
+    longint  peak_clear_edge   = -1;
+    longint  peak_beat_edge    = -1;
+    realtime presetn_rise_time = 0.0;
+
+    // transfer in flight: the last clk edge before P, and PEAK from e2 on
+    longint  apb_request_edge  = -1;
+    bit      apb_timed         = 1'b0;
+    bit      peak_e2_seen      = 1'b0;
+    bit      peak_e2_low;
+    bit      peak_e2_high;
+    bit      peak_may_be_one;
+    bit      peak_may_be_zero;
+
+    // case named in a PEAK mismatch, and run figures
+    string   peak_case         = "";
+    longint  peak_beats        = 0;
+    int      peak_reads        = 0;
+    int      peak_reads_set    = 0;
+    int      peak_clears       = 0;
+
+    always @(posedge presetn)
+        presetn_rise_time = $realtime;
+
+    function automatic string peak_case_text();
+        return peak_case == "" ? "" : {" (", peak_case, ")"};
+    endfunction
+
+    // ========================================================================
     // APB master
     // ========================================================================
 
@@ -256,6 +299,7 @@
         bit          aborted;
         bit          error;
         logic [31:0] rdata;
+        longint      request_edge;
     } apb_result_t;
 
     apb_request_t apb_queue [$];
@@ -311,13 +355,56 @@
         return touched;
     endfunction
 
-    function automatic void apb_effect(apb_request_t request, apb_result_t result, bit busy_known);
+    // BUSY as the bench sees it, PEAK as it stood after e2
+    function automatic void status_read(logic [31:0] data, bit busy_known, bit timed);
+        bit may_be_one;
+        bit may_be_zero;
+
+        if (data[31:2] !== '0)
+            fail($sformatf("STATUS reads 0x%08h, reserved bits set", data));
+        if (busy_known && data[STATUS_BUSY] !== (open_symbols > 0))
+            fail($sformatf("STATUS reads 0x%08h, BUSY should be %0d", data, open_symbols > 0));
+        if (timed && !peak_e2_seen) begin
+            fail("bench: a STATUS read ended before its edge e2");
+            return;
+        end
+
+        may_be_one = timed ? peak_e2_high : peak_may_be_one;
+        may_be_zero = timed ? !peak_e2_low : peak_may_be_zero;
+        peak_reads++;
+        if ($isunknown(data[STATUS_PEAK]) || (data[STATUS_PEAK] && !may_be_one) || (!data[STATUS_PEAK] && !may_be_zero)) begin
+            fail($sformatf("STATUS reads 0x%08h, PEAK should be %0d%s", data, may_be_one, peak_case_text()));
+            return;
+        end
+        peak_reads_set += int'(data[STATUS_PEAK]);
+
+        // a read settles what a clear of unknown timing left
+        if (timed && peak_e2_low != peak_e2_high) begin
+            if (data[STATUS_PEAK])
+                peak_low = 1'b1;
+            else
+                peak_high = peak_low;
+        end
+    endfunction
+
+    function automatic void apb_effect(apb_request_t request, apb_result_t result, bit busy_known, bit timed);
         int r;
         int w;
 
         r = reg_index(request.addr);
         w = coef_index(request.addr);
 
+        // A timed clear was applied at its edge e3. One of unknown timing has
+        // acted somewhere before its end.
+        if (r == REG_STATUS && request.write) begin
+            if (!result.error && request.wdata[STATUS_PEAK]) begin
+                peak_clears++;
+                if (!timed)
+                    peak_low = 1'b0;
+            end
+            return;
+        end
+
         // registers
         if (r >= 0) begin
             if (request.write) begin
@@ -327,8 +414,7 @@
                 reg_doubt[r] = 1'b0;
             end else if (!result.error) begin
                 if (r == REG_STATUS) begin
-                    if (busy_known && result.rdata !== {31'd0, open_symbols > 0})
-                        fail($sformatf("STATUS reads 0x%08h, BUSY should be %0d", result.rdata, open_symbols > 0));
+                    status_read(result.rdata, busy_known, timed);
                 end else if (reg_doubt[r]) begin
                     if (result.rdata !== reg_now[r] && result.rdata !== reg_other[r])
                         fail($sformatf("register 0x%03h reads 0x%08h, neither 0x%08h nor 0x%08h",
@@ -375,6 +461,8 @@
 
         what = apb_text(request);
         r = reg_index(request.addr);
+        if (r == REG_STATUS)
+            what = {what, peak_case_text()};
         w = coef_index(request.addr);
         busy_known = busy_change_time < start_time;
         busy_now = open_symbols > 0;
@@ -391,7 +479,7 @@
                 return;
             end
             if (!result.error)
-                apb_effect(request, result, busy_known);
+                apb_effect(request, result, busy_known, 1'b0);
             return;
         end
 
@@ -401,15 +489,13 @@
         // expected outcome
         expect_error = 1'b0;
         if (r >= 0) begin
-            if (request.write && r == REG_STATUS)
-                expect_error = 1'b1;
             if (request.write && r == REG_NPRB && ((request.wdata & REG_MASK[r]) == 0 || (request.wdata & REG_MASK[r]) > 273))
                 expect_error = 1'b1;
         end else if (w >= 0) begin
             if (!busy_known) begin
                 if (result.error && !request.write && result.rdata !== 32'd0)
                     fail($sformatf("%s ended with pslverr and read 0x%08h instead of 0", what, result.rdata));
-                apb_effect(request, result, busy_known);
+                apb_effect(request, result, busy_known, apb_timed);
                 return;
             end
             expect_error = busy_now;
@@ -423,7 +509,7 @@
         if (result.error && !request.write && result.rdata !== 32'd0)
             fail($sformatf("%s ended with pslverr and read 0x%08h instead of 0", what, result.rdata));
         if (result.error == expect_error)
-            apb_effect(request, result, busy_known);
+            apb_effect(request, result, busy_known, apb_timed);
     endfunction
 
     // an APB reset leaves a write in the core, which may or may not land
@@ -441,6 +527,12 @@
             coef_other[w] = apb_now.wdata & COEF_MASK;
             coef_doubt[w] = coef_other[w] != coef_now[w];
         end
+
+        // A clear past its edge P completes in the core. A timed one is
+        // already applied at e3.
+        if (apb_now.write && r == REG_STATUS && apb_now.wdata[STATUS_PEAK] && apb_request_edge >= 0 && !apb_timed)
+            peak_low = 1'b0;
+        apb_results[apb_now.id].request_edge = apb_request_edge;
         apb_results[apb_now.id].done = 1'b1;
         apb_results[apb_now.id].aborted = 1'b1;
         note($sformatf("APB reset aborts %s", apb_text(apb_now)));
@@ -457,6 +549,8 @@
         end else begin
             // access phase
             if (apb_active && apb_access) begin
+                if (apb_waits == 0)
+                    apb_request_raised();
                 if (apb_pready) begin
                     apb_result_t result;
 
@@ -464,6 +558,7 @@
                     result.aborted = 1'b0;
                     result.error = apb_pslverr;
                     result.rdata = apb_prdata;
+                    result.request_edge = apb_request_edge;
                     apb_count++;
                     if (apb_pslverr)
                         apb_error_count++;
@@ -495,6 +590,7 @@
                     apb_access = 1'b0;
                     apb_start_time = $realtime;
                     apb_waits = 0;
+                    apb_request_edge = -1;
                     apb_psel <= 1'b1;
                     apb_penable <= 1'b0;
                     apb_paddr <= apb_now.addr;
@@ -1168,6 +1264,63 @@
     endfunction
 
     // ========================================================================
+    // Pilot peak flag timing
+    // ========================================================================
+
+    // Edge P, at which the bridge first samples psel and penable both 1.
+    // A clear is applied at e3 when the timing of the access is known.
+    function automatic void apb_request_raised();
+        bit near_reset;
+
+        apb_request_edge = cycle;
+        near_reset = !rst_n || core_reset_watch ||
+                     (reset_rise.size() > 0 && $realtime < reset_rise[$] + APB_TIMED_EDGES * pclk_period_ns);
+        apb_timed = !near_reset && $realtime > presetn_rise_time + APB_TIMED_EDGES * pclk_period_ns;
+        peak_e2_seen = 1'b0;
+        peak_may_be_one = 1'b0;
+        peak_may_be_zero = 1'b0;
+        if (apb_timed && apb_now.write && reg_index(apb_now.addr) == REG_STATUS && apb_now.wdata[STATUS_PEAK])
+            peak_clear_edge = cycle + 3;
+    endfunction
+
+    // A peak beat that transfers at edge t sets PEAK at t + 1 and wins over
+    // a clear at that edge. The core reset takes a few edges to reach the
+    // register file, so PEAK may hold its old value until then.
+    function automatic void peak_edge(bit in_reset, bit taken, logic [95:0] data);
+        if (in_reset) begin
+            peak_low = 1'b0;
+            peak_high |= peak_pending;
+            if (cycle - reset_fall_cycle > RESET_HANDSHAKE_EDGES + 1)
+                peak_high = 1'b0;
+        end else begin
+            if (cycle == peak_clear_edge) begin
+                peak_low = 1'b0;
+                peak_high = 1'b0;
+            end
+            if (peak_pending) begin
+                peak_low = 1'b1;
+                peak_high = 1'b1;
+            end
+        end
+        peak_pending = taken && pilot_peak(data);
+        if (peak_pending) begin
+            peak_beats++;
+            peak_beat_edge = cycle;
+        end
+
+        // what a STATUS read in flight may return
+        if (apb_active && apb_request_edge >= 0 && cycle >= apb_request_edge + 2) begin
+            if (cycle == apb_request_edge + 2) begin
+                peak_e2_low = peak_low;
+                peak_e2_high = peak_high;
+                peak_e2_seen = 1'b1;
+            end
+            peak_may_be_one |= peak_high;
+            peak_may_be_zero |= !peak_low;
+        end
+    endfunction
+
+    // ========================================================================
     // LLR bus
     // ========================================================================
 
@@ -1216,6 +1369,8 @@
         ready[0] = est_srv_ready;
         ready[1] = est_int_ready;
 
+        peak_edge(!rst_n || core_reset_watch, pil_valid && pil_ready, pil_data);
+
         // handshakes around a core reset
         if (core_reset_watch) begin
             longint edges;
@@ -1487,6 +1642,14 @@
     // ========================================================================
 
     task automatic finish_run();
+        logic [31:0] status;
+        bit          error;
+
+        // PEAK at the end of every run
+        peak_case = "end of the run";
+        apb_read(12'(4 * REG_STATUS), status, error);
+        peak_case = "";
+
         // checks that could not run
         if (llr_checked == 0)
             fail("no LLR cycle was compared");
@@ -1525,6 +1688,8 @@
         $display("%s: %0d stream cycles without a beat held to the cycle before", test_name, idle_checked);
         $display("%s: %0d pclk cycles of APB outputs judged, between transfers and at their ends", test_name, apb_idle_checked);
         $display("%s: %0d LLR cycles compared", test_name, llr_checked);
+        $display("%s: %0d peak beats, %0d STATUS reads held to PEAK (%0d at 1), %0d clears", test_name, peak_beats,
+                 peak_reads, peak_reads_set, peak_clears);
         finished = 1'b1;
         if (error_count == 0)
             $display("BENCH PASS");
@@ -1719,6 +1884,60 @@
         write_reg(REG_CTRL, 32'd1);
     endtask
 
+    // one beat outside any symbol, held until gate opens
+    function automatic void send_beat(logic [95:0] data, int gate);
+        source_item_t item;
+
+        item.data = data;
+        item.first = 1'b0;
+        item.noise = 16'(jitter.word());
+        item.gate = gate;
+        item.symbol = -1;
+        item.index = 0;
+        item.hold = 1'b0;
+        item.hold_cycles = 0;
+        source_queue.push_back(item);
+    endfunction
+
+    task automatic wait_sent(int limit);
+        int waited;
+
+        waited = 0;
+        while ((source_queue.size() > 0 || source_presenting) && waited < limit) begin
+            @(posedge clk);
+            waited++;
+        end
+        if (waited >= limit)
+            fail($sformatf("the source still holds %0d beats after %0d cycles", source_queue.size(), limit));
+        clk_cycles(2);
+    endtask
+
+    function automatic bit peak_value(int value);
+        return value >= 1024 || value <= -1025;
+    endfunction
+
+    // The shadow must agree with the rule that a case is built on, before
+    // the read is held to the shadow.
+    function automatic void rule_check(bit expected);
+        if (!peak_e2_seen || peak_e2_low != expected || peak_e2_high != expected)
+            fail($sformatf("bench: the PEAK shadow gives %0d to %0d where the rule gives %0d (%s)", peak_e2_low,
+                           peak_e2_high, expected, peak_case));
+    endfunction
+
+    task automatic expect_peak(bit expected);
+        logic [31:0] data;
+        bit          error;
+
+        apb_read(12'(4 * REG_STATUS), data, error);
+        rule_check(expected);
+    endtask
+
+    task automatic write_status(logic [31:0] value);
+        bit error;
+
+        apb_write(12'(4 * REG_STATUS), value, error);
+    endtask
+
     // random channel of port p over a range of groups
     function automatic void plant_range(pilot_symbol stim, int p, int first, int last, real magnitude, real slope);
         for (int grp = first; grp <= last && grp < stim.groups; grp++)
@@ -2140,6 +2359,8 @@
         stim.synthesize(rng, 6.0);
         stim.balanced = 1'b1;
         check_four_active(stim);
+        for (int k = 2 * RING_GROUPS * GROUP_BEATS; k < stim.beats.size(); k++)
+            stim.beats[k][24 * 3 +: 12] = 12'd1024;
         configure(cfg);
         sink_force = '{0, 0};
         void'(send(stim, 0));
@@ -2148,9 +2369,20 @@
         if (frame_index < 2 * RING_GROUPS * GROUP_BEATS)
             fail($sformatf("ingest stops after %0d beats with both sinks stalled, fewer than the %0d that two rings of %0d groups hold",
                            frame_index, 2 * RING_GROUPS * GROUP_BEATS, RING_GROUPS));
+
+        // Every beat from there on holds a peak, so the one waiting at the
+        // port must not set PEAK before it transfers.
+        peak_case = "peak beat waiting at the port";
+        write_status(32'h2);
+        if (!(pil_valid && !pil_ready && pilot_peak(pil_data)))
+            fail("bench: no peak beat waits at the port");
+        expect_peak(1'b0);
         sink_force = '{1, 1};
         wait_idle(20000);
         sink_force = '{-1, -1};
+        peak_case = "peak beat taken after the stall";
+        expect_peak(1'b1);
+        peak_case = "";
 
         // Full-band symbols with every port active while both sinks stall at
         // random and for long spells, so that steps with two estimate writes
@@ -3139,6 +3371,255 @@
     endtask
 
     // ------------------------------------------------------------------------
+    // Pilot peak flag
+    // ------------------------------------------------------------------------
+
+    // Open gate so that its beat reaches the port for clk edge e(k) of
+    // transfer id, counted from its request edge P.
+    task automatic open_at_edge(int id, int k, int gate);
+        realtime request_time;
+        realtime previous;
+        realtime step;
+        int      index;
+
+        forever begin
+            @(posedge pclk);
+            #0.05;
+            if (apb_active && apb_access && apb_now.id == id && apb_request_edge < 0)
+                break;
+        end
+        request_time = pclk_edge_time + pclk_period_ns;
+
+        // the beat is presented at the edge after the gate opens, and taken at the next
+        @(posedge clk);
+        previous = clk_edge_time;
+        forever begin
+            @(posedge clk);
+            #0.1;
+            step = clk_edge_time - previous;
+            previous = clk_edge_time;
+            index = 1 - int'($ceil((request_time - clk_edge_time) / step));
+            if (index >= k - 2)
+                break;
+        end
+        if (index != k - 2)
+            fail($sformatf("bench: gate for e%0d opened after e%0d", k, index));
+        gate_open = gate;
+    endtask
+
+    function automatic void check_beat_edge(apb_result_t result, int k);
+        if (peak_beat_edge - result.request_edge != k)
+            fail($sformatf("bench: the peak beat transferred at e%0d, meant e%0d (%s)",
+                           peak_beat_edge - result.request_edge, k, peak_case));
+    endfunction
+
+    task automatic run_peak();
+        int           values [4] = '{1023, 1024, -1024, -1025};
+        logic [95:0]  peak_data;
+        logic [95:0]  quiet_data;
+        logic [31:0]  data;
+        bit           error;
+        int           id;
+        int           gate;
+        int           base;
+        int           polls_clear;
+        int           polls_set;
+        int           polls_after;
+        bit           cleared;
+        apb_result_t  result;
+        sym_cfg_t     cfg;
+        pilot_symbol  stim;
+        int           peaks;
+
+        peak_data = '0;
+        peak_data[24 +: 12] = 12'd1500;
+        quiet_data = '0;
+        for (int lane = 0; lane < 8; lane++)
+            quiet_data[12 * lane +: 12] = lane % 2 ? 12'h3FF : 12'hC00;
+
+        // each value at and around the limits, on I and Q of every
+        // antenna, the other seven at 1023 or -1024
+        for (int lane = 0; lane < 8; lane++) begin
+            foreach (values[v]) begin
+                logic [95:0] beat;
+
+                beat = quiet_data;
+                beat[12 * lane +: 12] = values[v][11:0];
+                peak_case = $sformatf("antenna %0d %s at %0d", lane / 2, lane % 2 ? "Q" : "I", values[v]);
+                if (pilot_peak(beat) != peak_value(values[v]))
+                    fail($sformatf("model: pilot_peak gives %0d for %s", pilot_peak(beat), peak_case));
+                write_status(32'h2);
+                send_beat(beat, 0);
+                wait_sent(200);
+                expect_peak(peak_value(values[v]));
+            end
+        end
+
+        // a read returns PEAK as it stands after e2
+        for (int k = 0; k <= 3; k++) begin
+            peak_case = $sformatf("read with a peak beat at e%0d", k);
+            write_status(32'h2);
+            gate = ++gate_next;
+            send_beat(peak_data, gate);
+            id = apb_post(1'b0, 12'(4 * REG_STATUS), 32'd0);
+            open_at_edge(id, k, gate);
+            apb_wait(id, result);
+            check_beat_edge(result, k);
+            rule_check(k <= 1);
+            wait_sent(200);
+            expect_peak(1'b1);
+        end
+
+        // a clear acts at e3, and a set at that edge wins
+        for (int k = 0; k <= 4; k++) begin
+            for (int prior = 1; prior >= (k == 2 ? 0 : 1); prior--) begin
+                peak_case = $sformatf("clear with PEAK at %0d and a peak beat at e%0d", prior, k);
+                write_status(32'h2);
+                if (prior) begin
+                    send_beat(peak_data, 0);
+                    wait_sent(200);
+                end
+                gate = ++gate_next;
+                send_beat(peak_data, gate);
+                id = apb_post(1'b1, 12'(4 * REG_STATUS), 32'h2);
+                open_at_edge(id, k, gate);
+                apb_wait(id, result);
+                check_beat_edge(result, k);
+                wait_sent(200);
+                expect_peak(k >= 2);
+            end
+        end
+
+        // only bit 1 of a STATUS write acts, and no write ends with pslverr
+        send_beat(peak_data, 0);
+        wait_sent(200);
+        peak_case = "STATUS write of 0x00000000";
+        write_status(32'h0);
+        expect_peak(1'b1);
+        peak_case = "STATUS write of 0x00000001";
+        write_status(32'h1);
+        expect_peak(1'b1);
+        peak_case = "STATUS write of 0xFFFFFFFD";
+        write_status(32'hFFFF_FFFD);
+        expect_peak(1'b1);
+        peak_case = "STATUS write of 0x00000002";
+        write_status(32'h2);
+        expect_peak(1'b0);
+        send_beat(peak_data, 0);
+        wait_sent(200);
+        peak_case = "STATUS write of 0xFFFFFFFF";
+        write_status(32'hFFFF_FFFF);
+        expect_peak(1'b0);
+        peak_case = "STATUS write of 0x00000002 with PEAK at 0";
+        write_status(32'h2);
+        expect_peak(1'b0);
+
+        // BUSY polled through a symbol with one peak beat, cleared while busy
+        cfg = make_cfg(40, 8, 31'h0515_1515, 31'h0A2A_2A2A, 4'b0101, 16'hFFFF, 16'd16);
+        stim = truth_symbol("peak while busy", cfg);
+        stim.synthesize(rng, 0.0);
+        stim.truth = 1'b0;
+        stim.truth_detect = 1'b0;
+        stim.beats[400][24 * 2 + 12 +: 12] = 12'(-1500);
+        peaks = 0;
+        foreach (stim.beats[k])
+            peaks += int'(pilot_peak(stim.beats[k]));
+        if (peaks != 1)
+            fail($sformatf("stimulus %s holds %0d peak beats, not one", stim.name, peaks));
+        load_lsq(3'b001);
+        configure(cfg);
+        enable();
+        base = symbols_started;
+        polls_clear = 0;
+        polls_set = 0;
+        polls_after = 0;
+        cleared = 1'b0;
+        void'(send(stim, 0));
+        for (int n = 0; n < 300 && (symbols_started == base || open_symbols > 0); n++) begin
+            peak_case = $sformatf("BUSY poll %0d", n);
+            apb_read(12'(4 * REG_STATUS), data, error);
+            if (open_symbols == 0 || !peak_e2_seen)
+                continue;
+            if (cleared)
+                polls_after++;
+            else if (peak_e2_low)
+                polls_set++;
+            else
+                polls_clear++;
+            if (polls_set == 4 && !cleared) begin
+                peak_case = "clear while busy";
+                write_status(32'h2);
+                cleared = 1'b1;
+            end
+        end
+        note($sformatf("BUSY polls with PEAK at 0 before the peak beat %0d, at 1 %0d, after the clear %0d",
+                       polls_clear, polls_set, polls_after));
+        if (polls_clear < 1 || polls_set < 4 || polls_after < 2)
+            fail("bench: the BUSY polls do not span the peak beat and the clear");
+        wait_idle(20000);
+        peak_case = "after the symbol";
+        expect_peak(1'b0);
+
+        // the APB reset keeps PEAK, and a clear past P completes in the core
+        send_beat(peak_data, 0);
+        wait_sent(200);
+        pclk_cycles(2);
+        #2.5;
+        presetn = 1'b0;
+        peak_case = "after presetn";
+        pclk_cycles(3);
+        #1.5;
+        presetn = 1'b1;
+        apb_read(12'(4 * REG_STATUS), data, error);
+        pclk_cycles(APB_TIMED_EDGES);
+        expect_peak(1'b1);
+        peak_case = "clear cut by presetn after P";
+        id = apb_post(1'b1, 12'(4 * REG_STATUS), 32'h2);
+        forever begin
+            @(posedge pclk);
+            #0.05;
+            if (apb_now.id == id && apb_request_edge >= 0)
+                break;
+        end
+        #1.0;
+        presetn = 1'b0;
+        pclk_cycles(3);
+        #2.0;
+        presetn = 1'b1;
+        apb_wait(id, result);
+        if (!result.aborted)
+            fail("bench: the clear was not cut by presetn");
+        pclk_cycles(APB_TIMED_EDGES);
+        expect_peak(1'b0);
+
+        // the core reset clears PEAK, and a clear during it ends with pslverr
+        send_beat(peak_data, 0);
+        wait_sent(200);
+        peak_case = "before rst_n";
+        expect_peak(1'b1);
+        peak_case = "clear while rst_n is asserted";
+        core_reset_fall();
+        pclk_cycles(4);
+        write_status(32'h2);
+        pclk_cycles(1);
+        core_reset_rise();
+        peak_case = "first pclk cycle after rst_n";
+        apb_read(12'(4 * REG_STATUS), data, error);
+        pclk_cycles(APB_TIMED_EDGES);
+        peak_case = "after rst_n";
+        expect_peak(1'b0);
+        send_beat(quiet_data, 0);
+        wait_sent(200);
+        peak_case = "after rst_n and a beat without a peak";
+        expect_peak(1'b0);
+        send_beat(peak_data, 0);
+        wait_sent(200);
+        peak_case = "after rst_n and a peak beat";
+        expect_peak(1'b1);
+        peak_case = "";
+    endtask
+
+    // ------------------------------------------------------------------------
     // LLR bus through both resets
     // ------------------------------------------------------------------------
 
@@ -3180,6 +3661,7 @@
 
     initial begin : main
         void'($value$plusargs("test=%s", test_name));
+        void'($value$plusargs("max_errors=%d", max_errors));
         if (!$value$plusargs("seed=%d", seed)) begin
             seed = 1;
             for (int k = 0; k < test_name.len(); k++)
@@ -3213,10 +3695,13 @@
                 run_llr();
             end
             "reset_apb":   run_reset_apb();
-            "active_sets": run_active_sets();
+            "active_sets": begin
+                run_active_sets();
+                run_scattered();
+            end
             "partial":     run_partial();
             "cinit":       run_cinit();
-            "scattered":   run_scattered();
+            "peak":        run_peak();
             "busy_writes": run_busy_writes();
             "round_sat":   run_round_sat();
             "thresh_tie":  run_thresh_tie();
