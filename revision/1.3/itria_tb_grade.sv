// ----------------------------------------------------------------------------
// itria_tb_grade.sv : directed runs of the 1351.68 MHz grade
// ----------------------------------------------------------------------------
module itria_tb_grade;

    timeunit 1ns;
    timeprecision 1ps;

    import itria_model_pkg::*;
    import itria_tb_pkg::*;

    localparam int MAX_ERRORS     = 20;
    localparam int IDLE_LIMIT     = 60000;
    localparam int LLR_DELAY      = 2;
    localparam int STATUS_BUSY    = 0;

    // BUSY is set at most five cycles after the first beat of a symbol
    localparam int BUSY_SET_EDGES = 5;

    // Polls of STATUS after the last closing beat before BUSY must read 0.
    // Release 1.3 may drop BUSY up to 16 clk cycles after the closing beat,
    // which is less than one poll.
    localparam int BUSY_POLLS     = 4;

    // The est valids clear on the first clk edge that sees the synchronised
    // reset, the third edge after rst_n falls, and a beat may still transfer
    // on that edge.
    localparam int RESET_EDGES    = 3;

    // sink patterns, cycles per pattern
    localparam int PATTERN_CYCLES = 192;
    localparam int PATTERNS       = 8;

    // ========================================================================
    // Clocks
    // ========================================================================

    // Phases as in the locked testbench, core period from +period_ns
    real     clk_period_ns  = 0.7398;
    logic    clk            = 1'b0;
    logic    pclk           = 1'b0;
    longint  cycle          = 0;
    realtime clk_edge_time  = 0.0;

    initial begin : core_clock
        realtime high;
        realtime low;

        void'($value$plusargs("period_ns=%f", clk_period_ns));
        high = clk_period_ns / 2.0;
        low = clk_period_ns - high;
        #0.25;
        forever begin
            cycle++;
            clk_edge_time = $realtime;
            clk = 1'b1;
            #(high);
            clk = 1'b0;
            #(low);
        end
    end

    initial begin : apb_clock
        #3.101;
        forever begin
            pclk = 1'b1;
            #5.0;
            pclk = 1'b0;
            #5.0;
        end
    end

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         rst_n   = 1'b0;
    logic         presetn = 1'b0;

    logic [11:0]  apb_paddr   = '0;
    logic         apb_psel    = 1'b0;
    logic         apb_penable = 1'b0;
    logic         apb_pwrite  = 1'b0;
    logic [31:0]  apb_pwdata  = '0;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;

    logic [95:0]  pil_data  = '0;
    logic         pil_valid = 1'b0;
    logic         pil_ready;
    logic         pil_first = 1'b0;
    logic [15:0]  pil_noise = '0;

    logic [127:0] est_srv_data;
    logic [6:0]   est_srv_group;
    logic [1:0]   est_srv_port;
    logic         est_srv_last;
    logic         est_srv_empty;
    logic         est_srv_valid;
    logic         est_srv_ready = 1'b1;

    logic [127:0] est_int_data;
    logic [6:0]   est_int_group;
    logic [1:0]   est_int_port;
    logic         est_int_last;
    logic         est_int_empty;
    logic         est_int_valid;
    logic         est_int_ready = 1'b1;

    logic [255:0] llr_in_data  = '0;
    logic [7:0]   llr_in_tag   = '0;
    logic         llr_in_valid = 1'b0;
    logic [255:0] llr_out_data;
    logic [7:0]   llr_out_tag;
    logic         llr_out_valid;

    logic [11:0]  scan_out;

    itria_ce dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
        .apb_paddr     (apb_paddr),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_pwdata    (apb_pwdata),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .pil_data      (pil_data),
        .pil_valid     (pil_valid),
        .pil_ready     (pil_ready),
        .pil_first     (pil_first),
        .pil_noise     (pil_noise),
        .est_srv_data  (est_srv_data),
        .est_srv_group (est_srv_group),
        .est_srv_port  (est_srv_port),
        .est_srv_last  (est_srv_last),
        .est_srv_empty (est_srv_empty),
        .est_srv_valid (est_srv_valid),
        .est_srv_ready (est_srv_ready),
        .est_int_data  (est_int_data),
        .est_int_group (est_int_group),
        .est_int_port  (est_int_port),
        .est_int_last  (est_int_last),
        .est_int_empty (est_int_empty),
        .est_int_valid (est_int_valid),
        .est_int_ready (est_int_ready),
        .llr_in_data   (llr_in_data),
        .llr_in_tag    (llr_in_tag),
        .llr_in_valid  (llr_in_valid),
        .llr_out_data  (llr_out_data),
        .llr_out_tag   (llr_out_tag),
        .llr_out_valid (llr_out_valid),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (12'd0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Run control
    // ========================================================================

    string       test_name   = "";
    int          error_count = 0;
    tb_rng       rng;
    tb_rng       filler;
    tb_rng       llr_rng;
    coef_table_t lsq;

    function automatic void fail(string text);
        error_count++;
        if (error_count <= MAX_ERRORS)
            $display("ERROR: [%t] %s: %s", $realtime, test_name, text);
        if (error_count == MAX_ERRORS) begin
            $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
            $finish;
        end
    endfunction

    function automatic void note(string text);
        $display("[%t] %s: %s", $realtime, test_name, text);
    endfunction

    // ========================================================================
    // Symbols in flight
    // ========================================================================

    // clk edge on which the first beat of each symbol transferred
    longint      start_edge [int];
    int          symbols_sent    = 0;
    int          symbols_started = 0;
    int          symbols_closed [2] = '{0, 0};
    longint      closing_edge [2][$];

    // The oldest symbol that still owes a closing beat has been open since
    // this edge, so BUSY reads 1 from five edges later.
    longint      owed_since = -1;

    function automatic bit owed();
        return symbols_started > symbols_closed[0] || symbols_started > symbols_closed[1];
    endfunction

    function automatic void update_owed();
        int oldest;

        oldest = symbols_closed[0] < symbols_closed[1] ? symbols_closed[0] : symbols_closed[1];
        owed_since = owed() && start_edge.exists(oldest) ? start_edge[oldest] : -1;
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    logic [31:0] reg_now [REG_COUNT];
    coef_table_t table_now;

    // clk edge e1 of the transfer in progress (ITRIA-CE interface, section 1.4)
    longint      apb_first_edge = 0;
    int          apb_transfers  = 0;
    int          busy_reads     = 0;
    int          idle_reads     = 0;

    function automatic void shadow_reset();
        for (int r = 0; r < REG_COUNT; r++)
            reg_now[r] = REG_RESET[r];
    endfunction

    // Edge P is one pclk period after penable is driven, and e1 is the
    // first clk edge after it.
    task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error);
        realtime edge_p;

        @(posedge pclk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_paddr   <= addr;
        apb_pwrite  <= write;
        apb_pwdata  <= wdata;
        @(posedge pclk);
        apb_penable <= 1'b1;
        edge_p = $realtime + 10.0;
        apb_first_edge = cycle + longint'($floor((edge_p - clk_edge_time) / clk_period_ns)) + 1;
        do
            @(posedge pclk);
        while (!apb_pready);
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_paddr   <= '0;
        apb_pwdata  <= '0;
        apb_transfers++;
    endtask

    task automatic apb_expect(bit write, logic [11:0] addr, logic [31:0] wdata, bit error_wanted,
                              output logic [31:0] rdata);
        bit error;

        apb_transfer(write, addr, wdata, rdata, error);
        if (error !== error_wanted)
            fail($sformatf("%s 0x%03h ended %s pslverr, expected %s", write ? "write" : "read", addr,
                           error ? "with" : "without", error_wanted ? "pslverr" : "none"));
        if (error && rdata !== 32'd0)
            fail($sformatf("0x%03h ended with pslverr and read 0x%08h, not 0", addr, rdata));
    endtask

    task automatic write_reg(int r, logic [31:0] value);
        logic [31:0] rdata;

        apb_expect(1'b1, 12'(4 * r), value, 1'b0, rdata);
        reg_now[r] = value & REG_MASK[r];
    endtask

    task automatic check_reg(int r);
        logic [31:0] rdata;

        apb_expect(1'b0, 12'(4 * r), 32'd0, 1'b0, rdata);
        if (rdata !== reg_now[r])
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", 4 * r, rdata, reg_now[r]));
    endtask

    task automatic write_word(int w, logic [31:0] value);
        logic [31:0] rdata;

        apb_expect(1'b1, COEF_BASE + 12'(4 * w), value, 1'b0, rdata);
        table_now[w] = value & COEF_MASK;
    endtask

    task automatic load_table();
        for (int w = 0; w < 216; w++)
            write_word(w, lsq[w]);
    endtask

    task automatic configure(sym_cfg_t cfg);
        write_reg(REG_NPRB, cfg.nprb);
        write_reg(REG_START_PRB, cfg.start_prb);
        write_reg(REG_CINIT0, {1'b0, cfg.cinit0});
        write_reg(REG_CINIT1, {1'b0, cfg.cinit1});
        write_reg(REG_SERVED, {28'd0, cfg.served});
        write_reg(REG_THRESH, {16'd0, cfg.thresh});
        write_reg(REG_CTRL, 32'd1);
    endtask

    // A read whose e2 falls while a closing beat is owed, and at least five
    // edges after that symbol's start, must return BUSY at 1.
    task automatic read_status(output bit busy);
        logic [31:0] rdata;
        bit          must_be_busy;

        apb_expect(1'b0, 12'(4 * REG_STATUS), 32'd0, 1'b0, rdata);
        must_be_busy = owed() && owed_since >= 0 && apb_first_edge + 1 > owed_since + BUSY_SET_EDGES;
        busy = rdata[STATUS_BUSY];
        if (busy)
            busy_reads++;
        else
            idle_reads++;
        if (must_be_busy && !busy)
            fail($sformatf("STATUS reads BUSY 0 with a closing beat owed since clk edge %0d (e1 on edge %0d)",
                           owed_since, apb_first_edge));
    endtask

    // ========================================================================
    // Pilot source
    // ========================================================================

    typedef struct {
        logic [95:0] data;
        bit          first;
        logic [15:0] noise;
        int          symbol;
    } beat_item_t;

    beat_item_t  source_queue [$];

    // The filler is drawn on every edge, so that the idle pins do not
    // depend on the design's timing.
    always @(posedge clk) begin
        logic [95:0] idle_data;
        logic [15:0] idle_noise;

        idle_data = {filler.word(), filler.word(), filler.word()};
        idle_noise = 16'(filler.word());
        if (pil_valid && pil_ready) begin
            if (source_queue[0].first) begin
                start_edge[source_queue[0].symbol] = cycle;
                symbols_started++;
                update_owed();
            end
            void'(source_queue.pop_front());
        end
        if (source_queue.size() > 0) begin
            pil_valid <= 1'b1;
            pil_data  <= source_queue[0].data;
            pil_first <= source_queue[0].first;
            pil_noise <= source_queue[0].noise;
        end else begin
            pil_valid <= 1'b0;
            pil_first <= 1'b0;
            pil_data  <= idle_data;
            pil_noise <= idle_noise;
        end
    end

    // ========================================================================
    // Estimate sinks
    // ========================================================================

    typedef enum int {
        SINK_READY,
        SINK_HALT,
        SINK_PATTERN,
        SINK_CLOSING
    } sink_mode_t;

    sink_mode_t  sink_mode [2] = '{SINK_READY, SINK_READY};
    longint      sink_limit [2] = '{-1, -1};
    int          sink_wait [2] = '{0, 0};
    longint      stalled_beat [2] = '{-1, -1};
    longint      pattern_start = 0;

    // Cycle-indexed ready patterns, one after another: single low cycles on
    // one stream, on both together and on both apart; runs of low cycles;
    // ready alternating in phase and in opposite phase.
    function automatic bit pattern_ready(int s, longint now);
        longint t;
        int     kind;

        t = now - pattern_start;
        kind = int'((t / PATTERN_CYCLES) % PATTERNS);
        case (kind)
            0:       return s == 1 || t % 7 != 0;
            1:       return s == 0 || t % 5 != 2;
            2:       return t % 6 != 0;
            3:       return s == 0 ? t % 13 >= 4 : (t % 11 < 5 || t % 11 > 7);
            4:       return t % 2 == 0;
            5:       return (t % 2 == 0) == (s == 0);
            6:       return s == 0 ? t % 4 != 0 : t % 4 != 2;
            default: return t % 20 >= 9;
        endcase
    endfunction

    est_beat_t   expected [2][$];
    longint      beats_compared [2] = '{0, 0};
    string       stream_name [2] = '{"served", "interferer"};

    // The sink stalls two cycles on the beat before a closing beat, so that
    // the closing beat waits behind it, and two on the closing beat itself,
    // so that the next symbol's first beat waits behind that.
    function automatic bit closing_ready(int s);
        if (sink_wait[s] > 0) begin
            sink_wait[s]--;
            return 1'b0;
        end
        if (expected[s].size() > 0 && stalled_beat[s] != beats_compared[s] &&
            (expected[s][0].last || (expected[s].size() > 1 && expected[s][1].last))) begin
            stalled_beat[s] = beats_compared[s];
            sink_wait[s] = 1;
            return 1'b0;
        end
        return 1'b1;
    endfunction

    function automatic void take_beat(int s, est_beat_t beat);
        if (expected[s].size() == 0) begin
            fail($sformatf("%s beat with no symbol due: group %0d port %0d", stream_name[s], beat.group, beat.port));
            return;
        end
        if (beat !== expected[s][0])
            fail($sformatf("%s beat %0d: group %0d port %0d last %0d empty %0d data %032h, expected group %0d port %0d last %0d empty %0d data %032h",
                           stream_name[s], beats_compared[s], beat.group, beat.port, beat.last, beat.empty, beat.data,
                           expected[s][0].group, expected[s][0].port, expected[s][0].last, expected[s][0].empty,
                           expected[s][0].data));
        void'(expected[s].pop_front());
        beats_compared[s]++;
        if (beat.last) begin
            symbols_closed[s]++;
            closing_edge[s].push_back(cycle);
            update_owed();
        end
    endfunction

    // ========================================================================
    // Stream protocol and skid coverage
    // ========================================================================

    // A valid beat is held unchanged until it transfers, and with valid low
    // the outputs keep their values, except through a core reset.
    bit          in_reset = 1'b0;
    bit          check_sideband_zero = 1'b0;
    bit          was_valid [2] = '{0, 0};
    bit          was_ready [2] = '{0, 0};
    est_beat_t   was_beat  [2];
    int          held_run  [2] = '{0, 0};
    int          burst_run [2] = '{0, 0};
    bit          after_stall [2] = '{0, 0};
    int          handshake [2][4];
    longint      closing_edge_last [2] = '{-1, -1};

    // coverage: single-cycle holds, longer holds, bursts of three after a
    // hold, transfer and hold alternating, holds on both streams together,
    // a hold on one stream while the other transfers, closing beats held,
    // a beat right behind a closing beat
    int          hold_one     [2] = '{0, 0};
    int          hold_long    [2] = '{0, 0};
    int          burst_after  [2] = '{0, 0};
    int          alternating  [2] = '{0, 0};
    int          hold_closing [2] = '{0, 0};
    int          behind_close [2] = '{0, 0};
    int          hold_both    = 0;
    int          hold_apart   = 0;

    function automatic void watch_stream(int s, bit valid, bit ready, est_beat_t beat);
        bit transfer;

        transfer = valid && ready;
        if (!in_reset) begin
            if (was_valid[s] && !was_ready[s] && (!valid || beat !== was_beat[s]))
                fail($sformatf("%s beat changed or withdrawn before it transferred", stream_name[s]));
            if (!was_valid[s] && !valid && beat !== was_beat[s])
                fail($sformatf("%s outputs changed with valid low", stream_name[s]));
            if (was_valid[s] && was_ready[s] && !valid && beat !== was_beat[s])
                fail($sformatf("%s outputs changed when valid fell", stream_name[s]));
        end
        if (check_sideband_zero && !valid && {beat.group, beat.port, beat.last, beat.empty} !== '0)
            fail($sformatf("%s sideband 0x%03h after the core reset, not 0", stream_name[s],
                           {beat.group, beat.port, beat.last, beat.empty}));

        // skid coverage
        if (valid && !ready) begin
            held_run[s]++;
            if (beat.last)
                hold_closing[s]++;
        end
        if (transfer) begin
            if (held_run[s] == 1)
                hold_one[s]++;
            else if (held_run[s] > 1)
                hold_long[s]++;
            if (held_run[s] > 0) begin
                after_stall[s] = 1'b1;
                burst_run[s] = 0;
            end
            held_run[s] = 0;
            burst_run[s]++;
            if (after_stall[s] && burst_run[s] == 3)
                burst_after[s]++;
            if (closing_edge_last[s] >= 0 && cycle == closing_edge_last[s] + 1)
                behind_close[s]++;
            if (beat.last)
                closing_edge_last[s] = cycle;
        end else if (!valid || ready) begin
            burst_run[s] = 0;
            after_stall[s] = 1'b0;
        end
        for (int k = 0; k < 3; k++)
            handshake[s][k] = handshake[s][k + 1];
        handshake[s][3] = valid ? (ready ? 1 : 2) : 0;
        if (handshake[s][0] == 1 && handshake[s][1] == 2 && handshake[s][2] == 1 && handshake[s][3] == 2)
            alternating[s]++;

        was_valid[s] = valid;
        was_ready[s] = ready;
        was_beat[s] = beat;
    endfunction

    always @(posedge clk) begin
        est_beat_t beat [2];
        bit        valid [2];
        bit        ready [2];

        beat[0] = '{est_srv_data, est_srv_group, est_srv_port, est_srv_last, est_srv_empty};
        beat[1] = '{est_int_data, est_int_group, est_int_port, est_int_last, est_int_empty};
        valid[0] = est_srv_valid;
        valid[1] = est_int_valid;
        ready[0] = est_srv_ready;
        ready[1] = est_int_ready;
        for (int s = 0; s < 2; s++) begin
            watch_stream(s, valid[s], ready[s], beat[s]);
            if (valid[s] && ready[s])
                take_beat(s, beat[s]);
        end
        if (valid[0] && !ready[0] && valid[1] && !ready[1])
            hold_both++;
        if ((valid[0] && !ready[0] && valid[1] && ready[1]) || (valid[1] && !ready[1] && valid[0] && ready[0]))
            hold_apart++;

        for (int s = 0; s < 2; s++) begin
            bit next;

            case (sink_mode[s])
                SINK_HALT:    next = 1'b0;
                SINK_PATTERN: next = pattern_ready(s, cycle + 1);
                SINK_CLOSING: next = closing_ready(s);
                default:      next = 1'b1;
            endcase
            if (sink_limit[s] >= 0 && beats_compared[s] >= sink_limit[s])
                next = 1'b0;
            if (s == 0)
                est_srv_ready <= next;
            else
                est_int_ready <= next;
        end
    end

    // ========================================================================
    // LLR bus
    // ========================================================================

    typedef struct {
        logic [255:0] data;
        logic [7:0]   tag;
        logic         valid;
    } llr_word_t;

    llr_word_t   llr_sent [$];
    longint      llr_compared = 0;

    always @(posedge clk) begin
        llr_word_t word;

        llr_sent.push_back('{llr_in_data, llr_in_tag, llr_in_valid});
        if (llr_sent.size() > LLR_DELAY) begin
            word = llr_sent.pop_front();
            if (llr_out_valid !== word.valid || (word.valid && {llr_out_data, llr_out_tag} !== {word.data, word.tag}))
                fail("llr_out is not llr_in of two cycles before");
            llr_compared++;
        end
        llr_in_data  <= {llr_rng.next(), llr_rng.next(), llr_rng.next(), llr_rng.next()};
        llr_in_tag   <= 8'(llr_rng.word());
        llr_in_valid <= llr_rng.chance(70);
    end

    // ========================================================================
    // Symbols
    // ========================================================================

    function automatic sym_cfg_t make_cfg(int nprb, logic [3:0] served);
        sym_cfg_t cfg;

        cfg.nprb      = nprb;
        cfg.start_prb = 17;
        cfg.cinit0    = 31'h0123_4567;
        cfg.cinit1    = 31'h0765_4321;
        cfg.served    = served;
        cfg.thresh    = 16'd512;
        cfg.noise     = 16'd8;
        return cfg;
    endfunction

    // Ports planted in group g are active[g], the others carry noise only.
    function automatic pilot_symbol make_symbol(string name, sym_cfg_t cfg, logic [3:0] active []);
        pilot_symbol stim;

        stim = new(name, cfg);
        for (int grp = 0; grp < stim.groups; grp++)
            for (int p = 0; p < 4; p++)
                if (active[grp][p])
                    stim.plant(rng, grp, p, 300.0 + 25.0 * p, 0.5);
        stim.synthesize(rng, 6.0);
        return stim;
    endfunction

    function automatic int send(pilot_symbol stim);
        int index;

        index = symbols_sent++;
        foreach (stim.beats[k]) begin
            beat_item_t item;

            item.data = stim.beats[k];
            item.first = k == 0;
            item.noise = k == 0 ? stim.cfg.noise : 16'(rng.word());
            item.symbol = index;
            source_queue.push_back(item);
        end
        return index;
    endfunction

    // The outcome joins the streams, and the active set of every group is
    // returned for the caller's checks.
    function automatic void expect_symbol(pilot_symbol stim, output logic [3:0] active []);
        est_beat_t  srv [$];
        est_beat_t  intf [$];
        logic [3:0] detected [];

        itria_model_pkg::run_symbol(stim.cfg, stim.beats, table_now, srv, intf, detected);
        foreach (srv[k])
            expected[0].push_back(srv[k]);
        foreach (intf[k])
            expected[1].push_back(intf[k]);
        active = new[detected.size()];
        foreach (detected[grp])
            active[grp] = detected[grp] | stim.cfg.served;
    endfunction

    // solver cycles of a symbol with these active sets (ITRIA-CE
    // specification, section 3.3)
    function automatic int solve_cycles(sym_cfg_t cfg, logic [3:0] active []);
        int cycles;

        cycles = 0;
        foreach (active[grp])
            for (int g = 0; g < 2; g++)
                if (active[grp][2 * g +: 2] != 2'b00)
                    cycles += cdm_solve_cycles(group_tones(int'(cfg.nprb), grp) / 6);
        return cycles;
    endfunction

    task automatic wait_beats(int limit);
        int waited;

        waited = 0;
        while ((source_queue.size() > 0 || expected[0].size() > 0 || expected[1].size() > 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("not idle after %0d cycles: %0d beats to send, %0d and %0d estimates due",
                           limit, source_queue.size(), expected[0].size(), expected[1].size()));
    endtask

    // every closing beat in, then BUSY must fall within a few polls
    task automatic wait_idle();
        bit busy;
        int polls;

        wait_beats(IDLE_LIMIT);
        polls = 0;
        do begin
            read_status(busy);
            polls++;
        end while (busy && polls < BUSY_POLLS);
        if (busy)
            fail($sformatf("STATUS still reads BUSY after %0d polls, with every closing beat sent", BUSY_POLLS));
        repeat (10)
            @(posedge clk);
    endtask

    // Runs that the comparison with another release must see with the same
    // inputs wait for fixed edges rather than for the design, and then check
    // that the design was done in time.
    task automatic wait_edge(longint edge_number);
        while (cycle < edge_number)
            @(posedge clk);
    endtask

    task automatic check_beats_in(string what);
        if (source_queue.size() > 0 || expected[0].size() > 0 || expected[1].size() > 0)
            fail($sformatf("bench: %s not done on clk edge %0d: %0d beats to send, %0d and %0d estimates due",
                           what, cycle, source_queue.size(), expected[0].size(), expected[1].size()));
    endtask

    task automatic wait_started(int index);
        int waited;

        waited = 0;
        while (!start_edge.exists(index) && waited < IDLE_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        if (!start_edge.exists(index))
            fail($sformatf("symbol %0d has not started", index));
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic power_up();
        shadow_reset();
        foreach (table_now[w])
            table_now[w] = 'x;
        in_reset = 1'b1;
        rst_n = 1'b0;
        presetn = 1'b0;
        #40.3;
        presetn = 1'b1;
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        repeat (6)
            @(posedge pclk);
        in_reset = 1'b0;
    endtask

    // Beats may transfer up to the first edge that sees the synchronised
    // reset, and after it the symbols in flight are gone.
    longint      reset_fall_edge = -1;

    always @(posedge clk) begin
        if (reset_fall_edge >= 0 && cycle > reset_fall_edge + RESET_EDGES && !rst_n &&
            ((est_srv_valid && est_srv_ready) || (est_int_valid && est_int_ready)))
            fail($sformatf("an estimate beat transferred %0d edges after rst_n fell", cycle - reset_fall_edge));
    end

    task automatic core_reset(int low_cycles);
        @(posedge clk);
        #0.3;
        reset_fall_edge = cycle;
        rst_n = 1'b0;
        repeat (RESET_EDGES)
            @(posedge clk);
        in_reset = 1'b1;
        repeat (low_cycles)
            @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        reset_fall_edge = -1;
        shadow_reset();
        for (int s = 0; s < 2; s++) begin
            expected[s].delete();
            symbols_closed[s] = 0;
        end
        source_queue.delete();
        symbols_started = 0;
        symbols_sent = 0;
        start_edge.delete();
        owed_since = -1;
        repeat (3)
            @(posedge clk);
        in_reset = 1'b0;
        check_sideband_zero = 1'b1;
        note("rst_n rises");

        // the bridge refuses every access until its copy of rst_n releases
        repeat (6)
            @(posedge pclk);
    endtask

    always @(posedge clk)
        if (est_srv_valid || est_int_valid)
            check_sideband_zero = 1'b0;

    // ========================================================================
    // Runs
    // ========================================================================

    typedef struct {
        int         nprb;
        logic [3:0] served;
        logic [3:0] active [5];
    } plan_t;

    // Solver passes back to back, each CDM group's active set different from
    // that of the pass before it, within a symbol, across a skipped CDM
    // group and across symbols. The source runs ahead of the solver, so each
    // pass starts in the cycle after the one before, and the window load of
    // its first tone meets its first tap. The last symbol has the layout of
    // the first, so that both close the same number of cycles after their
    // last pass, and their closing beats are at most the solver cycles of
    // the symbols after the first apart. Release 1.2 closes them 3,081
    // cycles apart, 9 fewer than those solver cycles.
    localparam int PASS_SYMBOLS = 6;

    task automatic run_passes_back_to_back();
        plan_t       plan [PASS_SYMBOLS];
        pilot_symbol stim [PASS_SYMBOLS];
        int          index [PASS_SYMBOLS];
        int          cycles;
        int          previous_set;
        int          changes;
        int          skipped;
        bit          busy;
        longint      close_first;
        longint      close_last;

        plan[0] = '{18, 4'b0100, '{4'b1101, 4'b0110, 4'b0111, 4'b1100, 4'b0110}};
        plan[1] = '{15, 4'b0001, '{4'b1011, 4'b0001, 4'b0111, 4'b1011, 4'b0000}};
        plan[2] = '{5,  4'b1000, '{4'b1101, 4'b1001, 4'b0000, 4'b0000, 4'b0000}};
        plan[3] = '{10, 4'b0010, '{4'b0011, 4'b1110, 4'b0110, 4'b0000, 4'b0000}};
        plan[4] = '{6,  4'b0001, '{4'b1011, 4'b1101, 4'b0000, 4'b0000, 4'b0000}};
        plan[5] = plan[0];

        load_table();
        configure(make_cfg(plan[0].nprb, plan[0].served));
        previous_set = -1;
        changes = 0;
        skipped = 0;
        cycles = 0;
        for (int n = 0; n < PASS_SYMBOLS; n++) begin
            sym_cfg_t   cfg;
            logic [3:0] planted [];
            logic [3:0] active [];

            cfg = make_cfg(plan[n].nprb, plan[n].served);
            if (n > 0) begin
                write_reg(REG_NPRB, cfg.nprb);
                write_reg(REG_SERVED, {28'd0, cfg.served});
            end
            planted = new[group_total(cfg.nprb)];
            foreach (planted[grp])
                planted[grp] = plan[n].active[grp];
            stim[n] = make_symbol($sformatf("symbol %0d", n), cfg, planted);
            expect_symbol(stim[n], active);
            if (n > 0)
                cycles += solve_cycles(cfg, active);
            foreach (active[grp]) begin
                if (active[grp] !== planted[grp])
                    fail($sformatf("bench: symbol %0d group %0d has active ports %04b, planned %04b",
                                   n, grp, active[grp], planted[grp]));
                for (int g = 0; g < 2; g++) begin
                    int set;

                    set = active_set(active[grp], g);
                    if (set == 0) begin
                        skipped++;
                        continue;
                    end
                    if (previous_set >= 0 && set != previous_set)
                        changes++;
                    else if (previous_set >= 0)
                        fail($sformatf("bench: symbol %0d group %0d CDM group %0d keeps active set %0d", n, grp, g, set));
                    previous_set = set;
                end
            end
            index[n] = send(stim[n]);

            // the next symbol's settings once this one has captured its own
            wait_started(index[n]);
            read_status(busy);
        end
        wait_idle();

        note($sformatf("%0d passes with a new active set, %0d CDM groups skipped", changes, skipped));
        close_first = closing_edge[0][0] > closing_edge[1][0] ? closing_edge[0][0] : closing_edge[1][0];
        close_last = closing_edge[0][PASS_SYMBOLS - 1] > closing_edge[1][PASS_SYMBOLS - 1]
                     ? closing_edge[0][PASS_SYMBOLS - 1] : closing_edge[1][PASS_SYMBOLS - 1];
        note($sformatf("the last symbol closes %0d cycles after the first, against %0d solver cycles",
                       close_last - close_first, cycles));
        if (close_last - close_first > cycles)
            fail($sformatf("the last symbol closes %0d cycles after the first, more than the %0d solver cycles of the symbols between",
                           close_last - close_first, cycles));
        check_reg(REG_SERVED);
    endtask

    // Both sinks run through the ready patterns, with a long stall of both
    // that fills the estimate ring and one of the served sink alone.
    task automatic run_sink_patterns();
        sym_cfg_t    cfg;
        pilot_symbol stim;
        logic [3:0]  planted [];
        logic [3:0]  active [];

        load_table();
        cfg = make_cfg(16, 4'b0011);
        configure(cfg);
        planted = new[group_total(cfg.nprb)];
        foreach (planted[grp])
            planted[grp] = 4'b1111;

        pattern_start = cycle;
        sink_mode = '{SINK_PATTERN, SINK_PATTERN};
        for (int n = 0; n < 3; n++) begin
            stim = make_symbol($sformatf("pattern %0d", n), cfg, planted);
            expect_symbol(stim, active);
            void'(send(stim));
        end
        wait_edge(pattern_start + 4500);
        check_beats_in("three symbols through the patterns");

        // both halted until ingest stops, then patterns again
        sink_mode = '{SINK_HALT, SINK_HALT};
        for (int n = 0; n < 3; n++) begin
            stim = make_symbol($sformatf("halted %0d", n), cfg, planted);
            expect_symbol(stim, active);
            void'(send(stim));
        end
        wait_edge(pattern_start + 6000);
        if (source_queue.size() == 0)
            fail("bench: ingest took every beat with both sinks halted");
        sink_mode = '{SINK_PATTERN, SINK_PATTERN};
        wait_edge(pattern_start + 9500);
        check_beats_in("three symbols after the halt");

        // the served sink halted alone
        sink_mode = '{SINK_HALT, SINK_PATTERN};
        stim = make_symbol("served halted", cfg, planted);
        expect_symbol(stim, active);
        void'(send(stim));
        wait_edge(pattern_start + 10100);
        sink_mode = '{SINK_PATTERN, SINK_PATTERN};
        wait_idle();
        sink_mode = '{SINK_READY, SINK_READY};

        for (int s = 0; s < 2; s++) begin
            note($sformatf("%s: %0d single holds, %0d longer holds, %0d bursts of three after a hold, %0d alternations",
                           stream_name[s], hold_one[s], hold_long[s], burst_after[s], alternating[s]));
            if (hold_one[s] == 0 || hold_long[s] == 0 || burst_after[s] == 0 || alternating[s] == 0)
                fail($sformatf("bench: the %s sink patterns did not all meet a valid beat", stream_name[s]));
        end
        note($sformatf("%0d cycles with both streams held, %0d with one held while the other transfers", hold_both, hold_apart));
        if (hold_both == 0 || hold_apart == 0)
            fail("bench: the streams were never held together and apart");
    endtask

    // Closing beats held in the output and skid registers: symbols back to
    // back whose streams close with an estimate, with an empty beat after
    // the last estimate, or with the empty beat alone.
    localparam int CLOSING_ROUND_CYCLES = 7000;

    task automatic run_skid_closing();
        plan_t       plan [6];
        pilot_symbol stim;
        logic [3:0]  active [];
        longint      round_start;

        // interferer only in the first group, no port at all, interferer in
        // the last group, one partial group, served and interferer sharing
        // CDM group 0, served stream empty
        plan[0] = '{8,  4'b0001, '{4'b1001, 4'b0001, 4'b0000, 4'b0000, 4'b0000}};
        plan[1] = '{4,  4'b0000, '{4'b0000, 4'b0000, 4'b0000, 4'b0000, 4'b0000}};
        plan[2] = '{6,  4'b0010, '{4'b0010, 4'b0110, 4'b0000, 4'b0000, 4'b0000}};
        plan[3] = '{3,  4'b1001, '{4'b1001, 4'b0000, 4'b0000, 4'b0000, 4'b0000}};
        plan[4] = '{9,  4'b0001, '{4'b0011, 4'b0011, 4'b0011, 4'b0000, 4'b0000}};
        plan[5] = '{5,  4'b0000, '{4'b1100, 4'b0100, 4'b0000, 4'b0000, 4'b0000}};

        load_table();
        configure(make_cfg(plan[0].nprb, plan[0].served));
        round_start = cycle;
        for (int round = 0; round < 2; round++) begin
            // A backlog of the first three symbols (five groups) comes first,
            // so that the next symbol's beats wait behind each closing beat.
            wait_edge(round_start + round * CLOSING_ROUND_CYCLES);
            sink_mode = round == 0 ? '{SINK_HALT, SINK_HALT} : '{SINK_CLOSING, SINK_HALT};
            for (int n = 0; n < 6; n++) begin
                sym_cfg_t   cfg;
                logic [3:0] planted [];
                int         index;

                cfg = make_cfg(plan[n].nprb, plan[n].served);
                if (n > 0 || round > 0) begin
                    write_reg(REG_NPRB, cfg.nprb);
                    write_reg(REG_SERVED, {28'd0, cfg.served});
                end
                planted = new[group_total(cfg.nprb)];
                foreach (planted[grp])
                    planted[grp] = plan[n].active[grp];
                stim = make_symbol($sformatf("round %0d symbol %0d", round, n), cfg, planted);
                expect_symbol(stim, active);
                foreach (active[grp])
                    if (active[grp] !== planted[grp])
                        fail($sformatf("bench: symbol %0d group %0d has active ports %04b, planned %04b",
                                       n, grp, active[grp], planted[grp]));
                index = send(stim);
                wait_started(index);
                if (n == 2) begin
                    repeat (1000)
                        @(posedge clk);
                    sink_mode = '{SINK_CLOSING, SINK_CLOSING};
                end
            end
            wait_edge(round_start + (round + 1) * CLOSING_ROUND_CYCLES - 100);
            check_beats_in($sformatf("round %0d", round));
        end
        wait_idle();
        sink_mode = '{SINK_READY, SINK_READY};

        for (int s = 0; s < 2; s++) begin
            note($sformatf("%s: %0d cycles with a closing beat held, %0d beats right behind a closing beat",
                           stream_name[s], hold_closing[s], behind_close[s]));
            if (hold_closing[s] == 0 || behind_close[s] == 0)
                fail($sformatf("bench: no %s closing beat was held with the next symbol behind it", stream_name[s]));
        end
    endtask

    // Core resets while the sinks hold beats in the output and skid
    // registers. The sinks take a set number of beats of each stream, with
    // both halted from the start in the first round and through the ready
    // patterns in the others, and each reset comes on a fixed edge. The
    // symbol after the resets is exact.
    localparam int RESET_ROUND_CYCLES = 1500;

    task automatic run_skid_reset();
        sym_cfg_t    cfg;
        pilot_symbol stim;
        logic [3:0]  planted [];
        logic [3:0]  active [];

        load_table();
        cfg = make_cfg(8, 4'b0011);
        planted = new[group_total(cfg.nprb)];
        foreach (planted[grp])
            planted[grp] = 4'b1111;

        for (int round = 0; round < 3; round++) begin
            longint round_start;

            configure(cfg);
            round_start = cycle;
            sink_mode = '{SINK_PATTERN, SINK_PATTERN};
            pattern_start = cycle - (round == 1 ? 4 : 3) * PATTERN_CYCLES;
            for (int s = 0; s < 2; s++)
                sink_limit[s] = beats_compared[s] + 30 * round;
            stim = make_symbol($sformatf("reset round %0d", round), cfg, planted);
            expect_symbol(stim, active);
            void'(send(stim));
            wait_edge(round_start + RESET_ROUND_CYCLES);
            if (!est_srv_valid || !est_int_valid || beats_compared[0] != sink_limit[0] || beats_compared[1] != sink_limit[1])
                fail("bench: the sinks do not hold a beat of each stream at the reset");
            note($sformatf("core reset with %0d served and %0d interferer beats of the symbol taken", 30 * round, 30 * round));
            core_reset(12);
            sink_limit = '{-1, -1};
            sink_mode = '{SINK_READY, SINK_READY};
            repeat (40)
                @(posedge clk);
            if (est_srv_valid || est_int_valid)
                fail("an estimate beat is offered after the core reset with no symbol sent");
        end

        configure(cfg);
        sink_mode = '{SINK_PATTERN, SINK_PATTERN};
        stim = make_symbol("after the resets", cfg, planted);
        expect_symbol(stim, active);
        void'(send(stim));
        wait_idle();
        sink_mode = '{SINK_READY, SINK_READY};
        check_reg(REG_THRESH);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task automatic finish_run();
        if (beats_compared[0] == 0 || beats_compared[1] == 0)
            fail("no estimate beat was compared on one of the streams");
        if (llr_compared == 0)
            fail("no LLR cycle was compared");
        if (expected[0].size() > 0 || expected[1].size() > 0)
            fail($sformatf("%0d served and %0d interferer beats never came", expected[0].size(), expected[1].size()));
        $display("%s: %0d served and %0d interferer beats compared, %0d APB transfers, STATUS read %0d times busy and %0d idle, %0d LLR cycles",
                 test_name, beats_compared[0], beats_compared[1], apb_transfers, busy_reads, idle_reads, llr_compared);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
        $finish;
    endtask

    initial begin : main
        int unsigned seed;

        void'($value$plusargs("test=%s", test_name));
        seed = 11;
        for (int k = 0; k < test_name.len(); k++)
            seed = seed * 31 + test_name[k];
        rng = new({32'h0F1E_2D3C, seed});
        filler = new({32'h4B5A_6978, seed});
        llr_rng = new({32'h8796_A5B4, seed});
        itria_model_pkg::lsq_table(lsq);
        $timeformat(-9, 1, " ns", 0);

        fork
            begin : watchdog
                #400000.0;
                $display("ERROR: watchdog: %s has not finished after %0t", test_name, $realtime);
                $display("BENCH FAIL: %s watchdog", test_name);
                $finish;
            end
        join_none

        note($sformatf("clk period %0.4f ns", clk_period_ns));
        power_up();
        case (test_name)
            "passes_back_to_back": run_passes_back_to_back();
            "sink_patterns":       run_sink_patterns();
            "skid_closing":        run_skid_closing();
            "skid_reset":          run_skid_reset();
            default:               fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
