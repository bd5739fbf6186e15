// ----------------------------------------------------------------------------
// itria_tb_gates.sv : directed runs at the clock gates of 1.2
// ----------------------------------------------------------------------------
module itria_tb_gates;

    timeunit 1ns;
    timeprecision 1ps;

    import itria_model_pkg::*;
    import itria_tb_pkg::*;

    localparam int MAX_ERRORS     = 20;
    localparam int IDLE_LIMIT     = 60000;
    localparam int LLR_DELAY      = 2;
    localparam int SWEEP_FIRST    = 1;
    localparam int SWEEP_LAST     = 6;

    // A register write reaches the settings on e4, and a symbol that starts
    // on that edge still captures the value from before the write.
    localparam int LAST_OLD_EDGE  = 4;

    // The pclk copy of rst_n is released at most four pclk edges after
    // rst_n rises, so only the transfers in that window may be refused.
    localparam int REFUSED_TRIES  = 3;

    // ========================================================================
    // Clocks
    // ========================================================================

    // Phases and periods as in the locked testbench
    logic    clk            = 1'b0;
    logic    pclk           = 1'b0;
    longint  cycle          = 0;
    realtime clk_edge_time  = 0.0;
    realtime clk_period     = 0.8138;

    initial begin : core_clock
        #0.25;
        forever begin
            cycle++;
            if (cycle > 1)
                clk_period = $realtime - clk_edge_time;
            clk_edge_time = $realtime;
            clk = 1'b1;
            #0.4069;
            clk = 1'b0;
            #0.4069;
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
    tb_rng       jitter;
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
    // APB master
    // ========================================================================

    // Settings as the core holds them, and the coefficient table
    logic [31:0] reg_now [REG_COUNT];
    coef_table_t table_now;

    // clk edge e1 of the transfer in progress (section 1.4 of the interface)
    longint      apb_first_edge = 0;
    bit          apb_edge_known = 1'b0;
    int          apb_transfers  = 0;
    bit          ignored_error;

    function automatic void shadow_reset();
        for (int r = 0; r < REG_COUNT; r++)
            reg_now[r] = REG_RESET[r];
    endfunction

    // Edge P is one pclk period after penable is driven. The clk edges after
    // it are counted from the last clk edge and the measured period.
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
        apb_first_edge = cycle + longint'($floor((edge_p - clk_edge_time) / clk_period)) + 1;
        apb_edge_known = 1'b1;
        do
            @(posedge pclk);
        while (!apb_pready);
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_edge_known = 1'b0;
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
        if (r != REG_STATUS && rdata !== reg_now[r])
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", 4 * r, rdata, reg_now[r]));
    endtask

    task automatic write_word(int w, logic [31:0] value, bit refused);
        logic [31:0] rdata;

        apb_expect(1'b1, COEF_BASE + 12'(4 * w), value, refused, rdata);
        if (!refused)
            table_now[w] = value & COEF_MASK;
    endtask

    task automatic check_word(int w, bit refused);
        logic [31:0] rdata;

        apb_expect(1'b0, COEF_BASE + 12'(4 * w), 32'd0, refused, rdata);
        if (!refused && rdata !== table_now[w])
            fail($sformatf("COEF[%0d] reads 0x%08h, expected 0x%08h", w, rdata, table_now[w]));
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

    // all three sets, so that a port detected from noise alone still has
    // its coefficients
    task automatic load_table();
        for (int w = 0; w < 216; w++)
            write_word(w, lsq[w], 1'b0);
    endtask

    // ========================================================================
    // Pilot source
    // ========================================================================

    typedef struct {
        logic [95:0] data;
        bit          first;
        logic [15:0] noise;
        longint      present_edge;
        int          symbol;
    } beat_item_t;

    beat_item_t  source_queue [$];
    // clk edge on which the first beat of each symbol transferred
    longint      start_edge [int];
    int          symbols_sent = 0;

    // A beat is put on the pins after the clk edge before its present_edge,
    // so that it can transfer on that edge at the earliest.
    always @(posedge clk) begin
        if (pil_valid && pil_ready) begin
            if (source_queue[0].first)
                start_edge[source_queue[0].symbol] = cycle;
            void'(source_queue.pop_front());
        end
        if (source_queue.size() > 0 && cycle + 1 >= source_queue[0].present_edge) begin
            pil_valid <= 1'b1;
            pil_data  <= source_queue[0].data;
            pil_first <= source_queue[0].first;
            pil_noise <= source_queue[0].noise;
        end else begin
            pil_valid <= 1'b0;
            pil_first <= 1'b0;
            pil_data  <= {jitter.word(), jitter.word(), jitter.word()};
            pil_noise <= 16'(jitter.word());
        end
    end

    // ========================================================================
    // Estimate sinks and expected beats
    // ========================================================================

    est_beat_t   expected [2][$];
    longint      beats_compared [2] = '{0, 0};
    int          ready_percent = 100;
    string       stream_name [2] = '{"served", "interferer"};

    function automatic void take_beat(int s, est_beat_t beat);
        if (expected[s].size() == 0) begin
            fail($sformatf("%s beat with no symbol due: group %0d port %0d", stream_name[s], beat.group, beat.port));
            return;
        end
        if (beat !== expected[s][0])
            fail($sformatf("%s beat %0d: group %0d port %0d last %0d data %032h, expected group %0d port %0d last %0d data %032h",
                           stream_name[s], beats_compared[s], beat.group, beat.port, beat.last, beat.data,
                           expected[s][0].group, expected[s][0].port, expected[s][0].last, expected[s][0].data));
        void'(expected[s].pop_front());
        beats_compared[s]++;
    endfunction

    always @(posedge clk) begin
        if (est_srv_valid && est_srv_ready)
            take_beat(0, '{est_srv_data, est_srv_group, est_srv_port, est_srv_last, est_srv_empty});
        if (est_int_valid && est_int_ready)
            take_beat(1, '{est_int_data, est_int_group, est_int_port, est_int_last, est_int_empty});
        est_srv_ready <= jitter.range(0, 99) < ready_percent;
        est_int_ready <= jitter.range(0, 99) < ready_percent;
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
        llr_in_data  <= {8{jitter.word()}};
        llr_in_tag   <= 8'(jitter.word());
        llr_in_valid <= jitter.chance(70);
    end

    // ========================================================================
    // Symbols
    // ========================================================================

    function automatic sym_cfg_t make_cfg(int nprb, logic [3:0] served, logic [15:0] thresh, logic [15:0] noise);
        sym_cfg_t cfg;

        cfg.nprb      = nprb;
        cfg.start_prb = 17;
        cfg.cinit0    = 31'h0123_4567;
        cfg.cinit1    = 31'h0765_4321;
        cfg.served    = served;
        cfg.thresh    = thresh;
        cfg.noise     = noise;
        return cfg;
    endfunction

    // served port 0 everywhere, port 2 strong in group 0 only
    function automatic pilot_symbol make_symbol(string name, sym_cfg_t cfg);
        pilot_symbol stim;

        stim = new(name, cfg);
        for (int grp = 0; grp < stim.groups; grp++)
            stim.plant(rng, grp, 0, 400.0, 0.5);
        stim.plant(rng, 0, 2, 300.0, 0.5);
        stim.synthesize(rng, 6.0);
        return stim;
    endfunction

    // beats of one symbol, the first held back until present_edge
    function automatic int send(pilot_symbol stim, longint present_edge);
        int index;

        index = symbols_sent++;
        foreach (stim.beats[k]) begin
            beat_item_t item;

            item.data = stim.beats[k];
            item.first = k == 0;
            item.noise = k == 0 ? stim.cfg.noise : 16'(jitter.word());
            item.present_edge = k == 0 ? present_edge : 0;
            item.symbol = index;
            source_queue.push_back(item);
        end
        return index;
    endfunction

    // the outcome of the setting that the symbol captured joins the streams
    function automatic void expect_symbol(pilot_symbol stim, sym_cfg_t cfg, coef_table_t words);
        est_beat_t  srv [$];
        est_beat_t  intf [$];
        logic [3:0] detected [];

        itria_model_pkg::run_symbol(cfg, stim.beats, words, srv, intf, detected);
        foreach (srv[k])
            expected[0].push_back(srv[k]);
        foreach (intf[k])
            expected[1].push_back(intf[k]);
    endfunction

    function automatic bit same_outcome(pilot_symbol stim, sym_cfg_t one, sym_cfg_t other,
                                        coef_table_t one_words, coef_table_t other_words);
        est_beat_t  srv [2][$];
        est_beat_t  intf [2][$];
        logic [3:0] detected [];

        itria_model_pkg::run_symbol(one, stim.beats, one_words, srv[0], intf[0], detected);
        itria_model_pkg::run_symbol(other, stim.beats, other_words, srv[1], intf[1], detected);
        return srv[0] == srv[1] && intf[0] == intf[1];
    endfunction

    task automatic wait_idle();
        int waited;

        waited = 0;
        while ((source_queue.size() > 0 || expected[0].size() > 0 || expected[1].size() > 0) && waited < IDLE_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= IDLE_LIMIT)
            fail($sformatf("not idle after %0d cycles: %0d beats to send, %0d and %0d estimates due",
                           IDLE_LIMIT, source_queue.size(), expected[0].size(), expected[1].size()));
        repeat (20)
            @(posedge clk);
    endtask

    task automatic wait_edge(longint edge_number);
        while (cycle < edge_number)
            @(posedge clk);
    endtask

    function automatic void check_start(int index, longint wanted, string what);
        if (!start_edge.exists(index))
            fail($sformatf("%s: the symbol has not started", what));
        else if (start_edge[index] != wanted)
            fail($sformatf("%s: the symbol started on clk edge %0d, not on %0d as aimed", what, start_edge[index], wanted));
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    task automatic power_up();
        shadow_reset();
        foreach (table_now[w])
            table_now[w] = 'x;
        rst_n = 1'b0;
        presetn = 1'b0;
        #40.3;
        presetn = 1'b1;
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        repeat (6)
            @(posedge pclk);
    endtask

    task automatic core_reset(int low_cycles);
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        repeat (low_cycles)
            @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        shadow_reset();
        note("rst_n rises");
    endtask

    // the bridge waits 3 pclk cycles after its own reset
    task automatic apb_reset(int low_cycles);
        @(posedge pclk);
        #1.0;
        presetn = 1'b0;
        repeat (low_cycles)
            @(posedge pclk);
        #1.0;
        presetn = 1'b1;
        note("presetn rises");
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    // A table word, then a register and a symbol, each as the first access
    // of the memory after the core reset ends.
    task automatic run_reset_core_first();
        sym_cfg_t    cfg;
        pilot_symbol stim;
        logic [31:0] rdata;
        int          index;

        cfg = make_cfg(4, 4'b0001, 16'd512, 16'd8);
        load_table();
        configure(cfg);
        stim = make_symbol("before reset", cfg);
        expect_symbol(stim, cfg, table_now);
        void'(send(stim, 0));
        wait_idle();

        // pilots offered through the reset are discarded, ENABLE being 0
        write_reg(REG_CTRL, 32'd0);
        for (int round = 0; round < 2; round++) begin
            stim = make_symbol($sformatf("offered at reset %0d", round), cfg);
            void'(send(stim, 0));
            core_reset(12 + 8 * round);
            wait_idle();
        end

        // the first accesses after the reset, back to back
        core_reset(10);
        for (int tries = 0; tries <= REFUSED_TRIES; tries++) begin
            apb_transfer(1'b1, COEF_BASE + 12'(4 * 3), lsq[3] ^ 32'h0000_0155, rdata, ignored_error);
            if (!ignored_error)
                break;
            if (tries == REFUSED_TRIES)
                fail("COEF[3] is still refused after the pclk copy of rst_n must have been released");
        end
        table_now[3] = (lsq[3] ^ 32'h0000_0155) & COEF_MASK;
        note($sformatf("first table write after the reset done, e1 on clk edge %0d", apb_first_edge));
        check_word(3, 1'b0);
        check_word(40, 1'b0);
        check_reg(REG_THRESH);
        configure(cfg);

        // symbol start in the first cycle that the core takes after ENABLE
        apb_transfer(1'b1, 12'(4 * REG_CTRL), 32'd0, rdata, ignored_error);
        reg_now[REG_CTRL] = 32'd0;
        fork
            apb_transfer(1'b1, 12'(4 * REG_CTRL), 32'd1, rdata, ignored_error);
            begin
                wait (apb_edge_known);
                stim = make_symbol("first after enable", cfg);
                index = send(stim, apb_first_edge + LAST_OLD_EDGE);
                expect_symbol(stim, cfg, table_now);
            end
        join
        reg_now[REG_CTRL] = 32'd1;
        wait_idle();
        note($sformatf("first symbol after the reset started on clk edge %0d", start_edge[index]));
        lsq_restore(3);
    endtask

    task automatic lsq_restore(int w);
        write_word(w, lsq[w], 1'b0);
    endtask

    // The first transfer after an APB reset reaches the table, once while
    // busy and once while idle.
    task automatic run_reset_apb_first();
        sym_cfg_t    cfg;
        pilot_symbol stim;

        cfg = make_cfg(16, 4'b0001, 16'd512, 16'd8);
        load_table();
        configure(cfg);

        stim = make_symbol("through APB reset", cfg);
        expect_symbol(stim, cfg, table_now);
        void'(send(stim, 0));
        wait (start_edge.exists(0));
        repeat (200)
            @(posedge clk);
        apb_reset(3);
        check_word(7, 1'b1);
        wait_idle();

        for (int round = 0; round < 2; round++) begin
            apb_reset(2 + round);
            if (round == 0) begin
                write_word(9, lsq[9] ^ 32'h0003_0F0F, 1'b0);
                check_word(9, 1'b0);
            end else begin
                check_word(9, 1'b0);
                lsq_restore(9);
            end
        end
        check_reg(REG_THRESH);
        stim = make_symbol("after APB reset", cfg);
        expect_symbol(stim, cfg, table_now);
        void'(send(stim, 0));
        wait_idle();
    endtask

    // A setting written with the symbol start on each edge from e1 to e6
    task automatic run_setting_at_start(int r, logic [15:0] old_value, logic [15:0] new_value);
        sym_cfg_t    cfg;
        sym_cfg_t    old_cfg;
        sym_cfg_t    new_cfg;
        pilot_symbol stim;
        int          index;
        bit          differs;

        old_cfg = make_cfg(4, 4'b0001, 16'd512, 16'd8);
        load_table();
        configure(old_cfg);
        for (int edge_index = SWEEP_FIRST; edge_index <= SWEEP_LAST; edge_index++) begin
            logic [31:0] rdata;

            old_cfg = make_cfg(4, 4'b0001, 16'd512, 16'd8);
            if (r == REG_THRESH)
                old_cfg.thresh = old_value;
            else
                old_cfg.served = 4'(old_value);
            new_cfg = old_cfg;
            if (r == REG_THRESH)
                new_cfg.thresh = new_value;
            else
                new_cfg.served = 4'(new_value);
            write_reg(r, old_value);
            stim = make_symbol($sformatf("start on e%0d", edge_index), old_cfg);
            differs = !same_outcome(stim, old_cfg, new_cfg, table_now, table_now);
            if (!differs)
                fail($sformatf("e%0d: the two settings give the same estimates, so the edge goes unchecked", edge_index));
            fork
                apb_expect(1'b1, 12'(4 * r), {16'd0, new_value}, 1'b0, rdata);
                begin
                    wait (apb_edge_known);
                    index = send(stim, apb_first_edge + edge_index - 1);
                    cfg = edge_index <= LAST_OLD_EDGE ? old_cfg : new_cfg;
                    expect_symbol(stim, cfg, table_now);
                    wait_edge(apb_first_edge + edge_index + 1);
                    check_start(index, apb_first_edge + edge_index - 1, $sformatf("start on e%0d", edge_index));
                end
            join
            reg_now[r] = new_value;
            wait_idle();
        end
    endtask

    // A table write with the symbol start on each edge from e1 to e6. The
    // write is done, and the first solve uses the new word.
    task automatic run_coef_at_start();
        sym_cfg_t    cfg;
        pilot_symbol stim;
        int          index;
        coef_table_t old_words;

        cfg = make_cfg(4, 4'b0001, 16'd512, 16'd8);
        load_table();
        configure(cfg);
        for (int edge_index = SWEEP_FIRST; edge_index <= SWEEP_LAST; edge_index++) begin
            logic [31:0] rdata;
            int          w;

            w = coef_word(1, 0, 0, edge_index - 1);
            old_words = table_now;
            table_now[w] = (lsq[w] ^ 32'h0000_3C3C) & COEF_MASK;
            stim = make_symbol($sformatf("start on e%0d", edge_index), cfg);
            if (same_outcome(stim, cfg, cfg, old_words, table_now))
                fail($sformatf("e%0d: COEF[%0d] does not change the estimates, so the edge goes unchecked", edge_index, w));
            fork
                apb_expect(1'b1, COEF_BASE + 12'(4 * w), table_now[w], 1'b0, rdata);
                begin
                    wait (apb_edge_known);
                    index = send(stim, apb_first_edge + edge_index - 1);
                    expect_symbol(stim, cfg, table_now);
                    wait_edge(apb_first_edge + edge_index + 1);
                    check_start(index, apb_first_edge + edge_index - 1, $sformatf("start on e%0d", edge_index));
                end
            join
            wait_idle();
            lsq_restore(w);
        end

        // while busy the write is refused and the solver keeps its word
        stim = make_symbol("refused write", cfg);
        expect_symbol(stim, cfg, table_now);
        void'(send(stim, 0));
        wait (start_edge.exists(symbols_sent - 1));
        repeat (20)
            @(posedge clk);
        write_word(coef_word(1, 2, 0, 3), 32'h000A_AAAA, 1'b1);
        check_word(coef_word(1, 2, 0, 3), 1'b1);
        wait_idle();
        check_word(coef_word(1, 2, 0, 3), 1'b0);
    endtask

    // Four symbols of one to four PRBs with no gap, first with ready sinks
    // and then with slow ones that back the descriptor queue up
    task automatic run_back_to_back();
        sym_cfg_t    cfg;
        pilot_symbol stim;

        load_table();
        for (int pass = 0; pass < 2; pass++) begin
            ready_percent = pass == 0 ? 100 : 15;
            for (int nprb = 1; nprb <= 4; nprb++) begin
                cfg = make_cfg(nprb, 4'b0001, 16'd512, 16'd8);
                configure(cfg);
                for (int n = 0; n < 4; n++) begin
                    cfg.noise = 16'(8 + 3 * n);
                    stim = make_symbol($sformatf("pass %0d, %0d PRB, symbol %0d", pass, nprb, n), cfg);
                    expect_symbol(stim, cfg, table_now);
                    void'(send(stim, 0));
                end
                wait_idle();
            end
        end

        // wider symbols with slow sinks
        ready_percent = 20;
        cfg = make_cfg(40, 4'b0001, 16'd512, 16'd8);
        configure(cfg);
        for (int n = 0; n < 2; n++) begin
            stim = make_symbol($sformatf("wide %0d", n), cfg);
            expect_symbol(stim, cfg, table_now);
            void'(send(stim, 0));
        end
        wait_idle();
        ready_percent = 100;
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task automatic finish_run();
        if (beats_compared[0] == 0)
            fail("no estimate beat was compared");
        if (llr_compared == 0)
            fail("no LLR cycle was compared");
        if (expected[0].size() > 0 || expected[1].size() > 0)
            fail($sformatf("%0d served and %0d interferer beats never came", expected[0].size(), expected[1].size()));
        $display("%s: %0d symbols, %0d served and %0d interferer beats compared, %0d APB transfers, %0d LLR cycles",
                 test_name, start_edge.size(), beats_compared[0], beats_compared[1], apb_transfers, llr_compared);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
        $finish;
    endtask

    initial begin : main
        int unsigned seed;

        void'($value$plusargs("test=%s", test_name));
        seed = 7;
        for (int k = 0; k < test_name.len(); k++)
            seed = seed * 31 + test_name[k];
        rng = new({32'h1357_9BDF, seed});
        jitter = new({32'h2468_ACE0, seed});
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

        power_up();
        case (test_name)
            "reset_core_first": run_reset_core_first();
            "reset_apb_first":  run_reset_apb_first();
            "thresh_at_start":  run_setting_at_start(REG_THRESH, 16'd512, 16'd1);
            "served_at_start":  run_setting_at_start(REG_SERVED, 16'h1, 16'h5);
            "coef_at_start":    run_coef_at_start();
            "back_to_back":     run_back_to_back();
            default:            fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
