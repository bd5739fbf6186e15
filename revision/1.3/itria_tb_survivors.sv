// ----------------------------------------------------------------------------
// itria_tb_survivors.sv : directed runs for the 1.3 mutant survivors
// ----------------------------------------------------------------------------
module itria_tb_survivors;

    timeunit 1ns;
    timeprecision 1ps;

    import itria_model_pkg::*;
    import itria_tb_pkg::*;

    localparam int MAX_ERRORS  = 20;
    localparam int IDLE_LIMIT  = 100000;
    localparam int TAKE_LIMIT  = 2000;
    localparam int QUIET_WAIT  = 60;

    // A descriptor enters the queue 22 cycles after ingest first asks to
    // write the last pilot word of its group, and the solver counts that
    // write two cycles after its grant. Only 21 solver reads in a row could
    // hold the write back until the descriptor is at the solver.
    localparam int OVERTAKE_READS = 21;

    // take delays after the generator's last step, up to a drained solver
    localparam int DELAY_LAST  = 14;
    localparam int GROUP_KINDS = 12;

    // ========================================================================
    // Clocks
    // ========================================================================

    real     clk_period_ns = 0.7398;
    logic    clk           = 1'b0;
    logic    pclk          = 1'b0;
    longint  cycle         = 0;

    initial begin : core_clock
        realtime high;
        realtime low;

        void'($value$plusargs("period_ns=%f", clk_period_ns));
        high = clk_period_ns / 2.0;
        low = clk_period_ns - high;
        #0.25;
        forever begin
            cycle++;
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
        .llr_in_data   (256'd0),
        .llr_in_tag    (8'd0),
        .llr_in_valid  (1'b0),
        .llr_out_data  (llr_out_data),
        .llr_out_tag   (llr_out_tag),
        .llr_out_valid (llr_out_valid),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (12'd0),
        .scan_out      (scan_out)
    );

    // ========================================================================
    // Solver alone
    // ========================================================================

    // A second solver, driven by the bench, takes orders of descriptor and
    // last pilot write that the block does not produce.
    localparam int SLOTS    = itria_pkg::SLOTS;
    localparam int ACC_BITS = itria_pkg::ACC_BITS;

    logic                                         alone_rst         = 1'b1;
    logic                                         alone_desc_valid  = 1'b0;
    itria_pkg::group_desc_t                       alone_desc        = '0;
    logic                                         alone_desc_pop;
    logic                                         alone_grp_written = 1'b0;
    logic                                         alone_pil_release;
    logic                                         alone_pram_re;
    logic [6:0]                                   alone_pram_addr;
    logic [6:0]                                   alone_pram_group;
    logic                                         alone_coef_re;
    logic [7:0]                                   alone_coef_addr;
    logic                                         alone_est_release = 1'b0;
    logic                                         alone_res_valid;
    logic [SLOTS-1:0]                             alone_res_slot_valid;
    logic [SLOTS-1:0][1:0]                        alone_res_antenna;
    logic [SLOTS-1:0][7:0]                        alone_res_addr;
    logic [SLOTS-1:0][1:0][1:0][ACC_BITS-1:0]     alone_res_acc;
    logic                                         alone_done_valid;
    itria_pkg::group_desc_t                       alone_done_desc;

    itria_solver u_solver_alone (
        .clk              (clk),
        .rst              (alone_rst),
        .scan_mode        (1'b0),
        .desc_valid       (alone_desc_valid),
        .desc             (alone_desc),
        .desc_pop         (alone_desc_pop),
        .grp_written      (alone_grp_written),
        .pil_slot_release (alone_pil_release),
        .sol_pram_re      (alone_pram_re),
        .sol_pram_addr    (alone_pram_addr),
        .sol_pram_group   (alone_pram_group),
        .pram_rdata       ('0),
        .sol_coef_re      (alone_coef_re),
        .sol_coef_addr    (alone_coef_addr),
        .coef_rdata       (20'd0),
        .coef_hold        (1'b0),
        .est_slot_release (alone_est_release),
        .res_valid        (alone_res_valid),
        .res_slot_valid   (alone_res_slot_valid),
        .res_antenna      (alone_res_antenna),
        .res_addr         (alone_res_addr),
        .res_acc          (alone_res_acc),
        .grp_done_valid   (alone_done_valid),
        .grp_done_desc    (alone_done_desc)
    );

    // each finished group gives its estimate slot back
    always @(posedge clk)
        alone_est_release <= !alone_rst && alone_done_valid;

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

    logic [31:0] reg_now [REG_COUNT];
    coef_table_t table_now;
    int          apb_transfers = 0;

    task automatic apb_transfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error);
        @(posedge pclk);
        apb_psel    <= 1'b1;
        apb_penable <= 1'b0;
        apb_paddr   <= addr;
        apb_pwrite  <= write;
        apb_pwdata  <= wdata;
        @(posedge pclk);
        apb_penable <= 1'b1;
        do
            @(posedge pclk);
        while (!apb_pready);
        rdata = apb_prdata;
        error = apb_pslverr;
        apb_psel    <= 1'b0;
        apb_penable <= 1'b0;
        apb_transfers++;
    endtask

    task automatic apb_expect(bit write, logic [11:0] addr, logic [31:0] wdata, bit error_wanted,
                              output logic [31:0] rdata);
        bit error;

        apb_transfer(write, addr, wdata, rdata, error);
        if (error !== error_wanted)
            fail($sformatf("%s 0x%03h ended %s pslverr, expected %s", write ? "write" : "read", addr,
                           error ? "with" : "without", error_wanted ? "pslverr" : "none"));
    endtask

    task automatic write_reg(int r, logic [31:0] value);
        logic [31:0] rdata;

        apb_expect(1'b1, 12'(4 * r), value, 1'b0, rdata);
        reg_now[r] = value & REG_MASK[r];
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

    task automatic load_table();
        for (int w = 0; w < 216; w++)
            write_word(w, lsq[w], 1'b0);
    endtask

    // BUSY can stay up for a few cycles after the closing beat
    task automatic wait_not_busy();
        logic [31:0] rdata;

        for (int poll = 0; poll < 20; poll++) begin
            apb_expect(1'b0, 12'(4 * REG_STATUS), 32'd0, 1'b0, rdata);
            if (rdata[0] === 1'b0)
                return;
        end
        fail("STATUS.BUSY still set after 20 reads");
    endtask

    // ========================================================================
    // Pilot source
    // ========================================================================

    typedef struct {
        logic [95:0] data;
        bit          first;
        logic [15:0] noise;
    } beat_item_t;

    beat_item_t  source_queue [$];
    int          source_percent = 100;

    // A beat that is offered stays on the pins until it is taken, and a new
    // one is offered in source_percent of the other cycles.
    always @(posedge clk) begin
        bit offered;

        if (pil_valid && pil_ready)
            void'(source_queue.pop_front());
        offered = pil_valid && !pil_ready;
        if (!offered) begin
            if (source_queue.size() > 0 && jitter.chance(source_percent)) begin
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
    end

    // ========================================================================
    // Estimate sinks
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
    // Coefficient table activity
    // ========================================================================

    // The macro gets a clock edge only in a cycle in which the sequencer or
    // the solver asks for an access, and then always, since its clock gate
    // is there to save the clock pin power of every other cycle. The read
    // register loads only in the cycle after a read. Requests are sampled
    // at the falling edge, where they have settled, and the edges counted
    // up to the next falling edge are held to them.
    int     macro_edges        = 0;
    int     read_loads         = 0;
    bit     known_at_edge      = 1'b0;
    bit     known_at_last_edge = 1'b0;
    bit     access_at_edge     = 1'b0;
    bit     read_at_edge       = 1'b0;
    bit     read_at_last_edge  = 1'b0;
    bit     write_at_edge      = 1'b0;
    bit     write_at_last_edge = 1'b0;

    longint sequencer_reads    = 0;
    longint sequencer_writes   = 0;
    longint solver_reads       = 0;
    longint quiet_cycles       = 0;
    longint macro_edge_total   = 0;
    longint read_load_total    = 0;

    always @(posedge dut.u_coef_ram.u_macro.clk)
        macro_edges++;

    always @(posedge dut.u_coef_ram.rdata_clk)
        read_loads++;

    always @(negedge clk) begin
        logic sequencer_access;
        logic sequencer_write;
        logic solver_read;

        if (known_at_edge) begin
            if (macro_edges != int'(access_at_edge))
                fail($sformatf("coefficient macro clock: %0d edges in a cycle with %0s", macro_edges,
                               access_at_edge ? "an access" : "no access"));
            macro_edge_total += macro_edges;
        end
        if (known_at_last_edge) begin
            if (read_loads != int'(read_at_last_edge))
                fail($sformatf("coefficient read register: %0d loads in the cycle after %0s", read_loads,
                               read_at_last_edge ? "a read" : (write_at_last_edge ? "a write" : "no access")));
            read_load_total += read_loads;
        end
        macro_edges = 0;
        read_loads = 0;

        sequencer_access = dut.seq_coef_ce;
        sequencer_write  = dut.seq_coef_we;
        solver_read      = dut.sol_coef_re;
        known_at_last_edge = known_at_edge;
        read_at_last_edge  = read_at_edge;
        write_at_last_edge = write_at_edge;
        known_at_edge  = !$isunknown({sequencer_access, sequencer_write, solver_read});
        access_at_edge = sequencer_access | solver_read;
        read_at_edge   = (sequencer_access & ~sequencer_write) | solver_read;
        write_at_edge  = sequencer_access & sequencer_write;
        if (known_at_edge) begin
            sequencer_reads  += sequencer_access & ~sequencer_write;
            sequencer_writes += sequencer_access & sequencer_write;
            solver_reads     += solver_read;
            quiet_cycles     += !access_at_edge;
        end
    end

    // ========================================================================
    // Last pilot word of each group
    // ========================================================================

    // A group may be taken only after the last pilot word of its group is
    // in the pilot buffer. The figures show how far the block stays from a
    // descriptor that overtakes that write.
    longint written_groups      = 0;
    longint taken_groups        = 0;
    longint request_cycle       = 0;
    bit     grant_open          = 1'b0;
    int     write_wait_longest  = 0;
    int     detect_cycles_least = 1 << 30;
    int     detect_groups       = 0;
    int     read_run            = 0;
    int     read_run_longest    = 0;

    always @(posedge clk) begin
        if (dut.rst !== 1'b0) begin
            written_groups = 0;
            taken_groups = 0;
            grant_open = 1'b0;
            read_run = 0;
        end else begin
            if (dut.ing_z_valid && dut.ing_z_end) begin
                request_cycle = cycle;
                grant_open = 1'b1;
            end
            if (grant_open && dut.ing_pram_we && !dut.sol_pram_re) begin
                if (cycle - request_cycle > write_wait_longest)
                    write_wait_longest = int'(cycle - request_cycle);
                grant_open = 1'b0;
            end
            if (dut.u_edet.group_done) begin
                if (cycle + 1 - request_cycle < detect_cycles_least)
                    detect_cycles_least = int'(cycle + 1 - request_cycle);
                detect_groups++;
            end
            if (dut.ing_grp_written)
                written_groups++;
            if (dut.desc_pop) begin
                if (taken_groups >= written_groups)
                    fail($sformatf("group %0d taken before its last pilot word was written", dut.desc.group));
                taken_groups++;
            end
            read_run = dut.sol_pram_re ? read_run + 1 : 0;
            if (read_run > read_run_longest)
                read_run_longest = read_run;
        end
    end

    // ========================================================================
    // Solver alone, takes and reads
    // ========================================================================

    longint alone_written     = 0;
    longint alone_taken       = 0;
    longint alone_done        = 0;
    int     alone_run         = 0;
    int     alone_run_longest = 0;

    always @(posedge clk) begin
        if (alone_rst) begin
            alone_written = 0;
            alone_taken = 0;
            alone_done = 0;
            alone_run = 0;
        end else begin
            if (alone_grp_written)
                alone_written++;
            if (alone_desc_pop) begin
                if (alone_taken >= alone_written)
                    fail($sformatf("solver alone: group %0d taken before its last pilot word was written",
                                   alone_desc.group));
                alone_taken++;
            end
            if (alone_done_valid)
                alone_done++;
            alone_run = alone_pram_re ? alone_run + 1 : 0;
            if (alone_run > alone_run_longest)
                alone_run_longest = alone_run;
        end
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

    // served port 0 in every group, port 2 as an interferer in every group
    // or in group 0 only
    function automatic pilot_symbol make_symbol(string name, sym_cfg_t cfg, bit interferer_everywhere);
        pilot_symbol stim;

        stim = new(name, cfg);
        for (int grp = 0; grp < stim.groups; grp++) begin
            stim.plant(rng, grp, 0, 400.0, 0.5);
            if (interferer_everywhere || grp == 0)
                stim.plant(rng, grp, 2, 300.0, 0.5);
        end
        stim.synthesize(rng, 6.0);
        return stim;
    endfunction

    function automatic void send(pilot_symbol stim);
        foreach (stim.beats[k]) begin
            beat_item_t item;

            item.data  = stim.beats[k];
            item.first = k == 0;
            item.noise = k == 0 ? stim.cfg.noise : 16'(jitter.word());
            source_queue.push_back(item);
        end
    endfunction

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

    task automatic run_symbol_now(string name, sym_cfg_t cfg, bit interferer_everywhere);
        pilot_symbol stim;

        stim = make_symbol(name, cfg, interferer_everywhere);
        expect_symbol(stim, cfg, table_now);
        send(stim);
    endtask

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

    // ========================================================================
    // Power-up
    // ========================================================================

    task automatic power_up();
        for (int r = 0; r < REG_COUNT; r++)
            reg_now[r] = REG_RESET[r];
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

    // ========================================================================
    // Runs on the block
    // ========================================================================

    // Idle stretches, table loads and reads, refused accesses while busy and
    // symbols, all under the macro clock check.
    task automatic run_coef_macro_clock();
        sym_cfg_t cfg;

        repeat (4 * QUIET_WAIT)
            @(posedge clk);
        load_table();
        for (int w = 0; w < 216; w += 43)
            check_word(w, 1'b0);
        check_word(215, 1'b0);

        cfg = make_cfg(8, 4'b0001);
        configure(cfg);
        run_symbol_now("eight PRBs", cfg, 1'b1);
        wait (dut.sol_coef_re === 1'b1);
        check_word(5, 1'b1);
        write_word(5, 32'h000A_5A5A, 1'b1);
        wait_idle();
        wait_not_busy();

        cfg = make_cfg(3, 4'b0101);
        configure(cfg);
        run_symbol_now("three PRBs", cfg, 1'b0);
        wait_idle();
        wait_not_busy();
        check_word(72, 1'b0);
        repeat (4 * QUIET_WAIT)
            @(posedge clk);
    endtask

    // Writes with no read, a read straight after a write of the same word
    // and of another, rewrites of an unchanged word, and solver reads.
    task automatic run_coef_read_register();
        sym_cfg_t cfg;

        load_table();
        for (int w = 0; w < 200; w += 43) begin
            write_word(w, lsq[w] ^ 32'h0005_5AA5, 1'b0);
            check_word(w, 1'b0);
            check_word(w + 1, 1'b0);
            write_word(w, lsq[w], 1'b0);
            write_word(w, lsq[w], 1'b0);
            write_word(w + 1, lsq[w + 1], 1'b0);
            check_word(w, 1'b0);
        end
        write_word(250, 32'h000F_0F0F, 1'b0);
        write_word(251, 32'h0000_F0F0, 1'b0);
        check_word(250, 1'b0);

        cfg = make_cfg(6, 4'b0001);
        configure(cfg);
        run_symbol_now("six PRBs", cfg, 1'b1);
        wait_idle();
        wait_not_busy();
        write_word(251, 32'h0001_2345, 1'b0);
        check_word(251, 1'b0);
        check_word(250, 1'b0);
    endtask

    // Symbols back to back with both CDM groups active, so that the solver
    // reads pilots while ingest writes the next groups, with a steady and a
    // gapped pilot stream and fast and slow sinks.
    task automatic run_pilots_before_solve();
        sym_cfg_t cfg;
        int       widths [4] = '{273, 7, 2, 1};

        load_table();
        for (int pass = 0; pass < 2; pass++) begin
            source_percent = pass == 0 ? 100 : 70;
            ready_percent = pass == 0 ? 100 : 50;
            foreach (widths[k]) begin
                cfg = make_cfg(widths[k], 4'b0011);
                configure(cfg);
                run_symbol_now($sformatf("pass %0d, %0d PRBs, first", pass, widths[k]), cfg, 1'b1);
                run_symbol_now($sformatf("pass %0d, %0d PRBs, second", pass, widths[k]), cfg, 1'b1);
                wait_idle();
            end
        end
        source_percent = 100;
        ready_percent = 100;

        note($sformatf("%0d groups: last pilot word waited at most %0d cycles for its write, descriptor queued %0d cycles after its request at the least",
                       detect_groups, write_wait_longest, detect_cycles_least));
        note($sformatf("longest run of solver pilot reads %0d cycles", read_run_longest));
        if (detect_groups == 0)
            fail("no group was detected");
        else if (detect_cycles_least < OVERTAKE_READS + 1)
            fail($sformatf("a descriptor was queued %0d cycles after its last pilot word was asked for, sooner than the %0d that the overtake bound assumes",
                           detect_cycles_least, OVERTAKE_READS + 1));
    endtask

    // ========================================================================
    // Runs on the solver alone
    // ========================================================================

    function automatic itria_pkg::group_desc_t group_kind(int kind, int index);
        itria_pkg::group_desc_t desc;

        desc        = '0;
        desc.group  = 7'(index);
        desc.prbs   = 3'(1 + kind % 4);
        desc.served = 4'b0001;
        case (kind / 4)
            0:       begin desc.set0 = 2'd1; desc.set1 = 2'd0; end
            1:       begin desc.set0 = 2'd0; desc.set1 = 2'd2; end
            default: begin desc.set0 = 2'd3; desc.set1 = 2'd1; end
        endcase
        return desc;
    endfunction

    task automatic alone_reset();
        @(posedge clk);
        alone_rst <= 1'b1;
        alone_desc_valid <= 1'b0;
        alone_grp_written <= 1'b0;
        repeat (4)
            @(posedge clk);
        alone_rst <= 1'b0;
        @(posedge clk);
    endtask

    task automatic alone_written_pulse();
        @(posedge clk);
        alone_grp_written <= 1'b1;
        @(posedge clk);
        alone_grp_written <= 1'b0;
    endtask

    // puts the descriptor at the head and returns the cycles until the take
    task automatic alone_offer(itria_pkg::group_desc_t desc, int limit, output int waited);
        alone_desc <= desc;
        alone_desc_valid <= 1'b1;
        waited = 0;
        do begin
            @(posedge clk);
            waited++;
        end while (!alone_desc_pop && waited < limit);
        alone_desc_valid <= 1'b0;
        if (!alone_desc_pop)
            waited = -1;
    endtask

    task automatic alone_drain();
        int waited;

        // the monitor counts a take at the edge on which the offer ends
        repeat (2)
            @(posedge clk);
        waited = 0;
        while ((alone_done < alone_taken || u_solver_alone.gen_valid) && waited < TAKE_LIMIT) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= TAKE_LIMIT)
            fail($sformatf("solver alone: %0d of %0d groups done after %0d cycles", alone_done, alone_taken, TAKE_LIMIT));
        repeat (10)
            @(posedge clk);
    endtask

    // A descriptor at the head whose last pilot word is not yet written
    // must wait for it: a group to solve and an empty group, each at an idle
    // solver and behind a group in solve.
    task automatic run_solver_waits_for_pilots();
        itria_pkg::group_desc_t desc;
        int                     waited;

        alone_reset();
        for (int behind = 0; behind < 2; behind++) begin
            for (int empty = 0; empty < 2; empty++) begin
                if (behind) begin
                    alone_written_pulse();
                    alone_offer(group_kind(4 * empty + 1, 2 * empty), 4, waited);
                    if (waited < 0)
                        fail("solver alone: a written group at an idle solver was not taken");
                end
                desc = group_kind(empty ? 0 : 7, 2 * empty + 1);
                if (empty) begin
                    desc.set0 = 2'd0;
                    desc.set1 = 2'd0;
                end
                alone_offer(desc, behind ? TAKE_LIMIT : QUIET_WAIT, waited);
                if (waited >= 0)
                    fail($sformatf("solver alone: %s group %0swhose last pilot word was not written taken after %0d cycles",
                                   empty ? "an empty" : "a", behind ? "behind a solve " : "", waited));
                else begin
                    alone_written_pulse();
                    alone_offer(desc, TAKE_LIMIT, waited);
                    if (waited < 0)
                        fail("solver alone: the group was not taken once written");
                end
                alone_drain();
            end
        end

        // the usual order, written ahead of the descriptor
        alone_written_pulse();
        alone_offer(group_kind(3, 9), 4, waited);
        if (waited < 0)
            fail("solver alone: a group written ahead of its descriptor was not taken");
        alone_drain();
        note($sformatf("solver alone: %0d groups taken, %0d done", alone_taken, alone_done));
        if (alone_taken != 7)
            fail($sformatf("solver alone: %0d groups taken, 7 expected", alone_taken));
    endtask

    // Every ordered pair of group kinds (PRBs 1 to 4, CDM group 0, 1 or
    // both), each taken at every delay from the earliest cycle to a drained
    // solver, with its last pilot word written ahead. The longest run of
    // pilot reads is held to the overtake bound of the block.
    task automatic run_solver_read_runs();
        int order [$];
        int waited;
        int index;

        for (int first = 0; first < GROUP_KINDS; first++) begin
            order.push_back(first);
            for (int second = first + 1; second < GROUP_KINDS; second++) begin
                order.push_back(first);
                order.push_back(second);
            end
        end
        order.push_back(order[0]);

        alone_reset();
        index = 0;
        for (int delay = 0; delay <= DELAY_LAST; delay++) begin
            foreach (order[k]) begin
                alone_written_pulse();
                if (k > 0 && delay > 0) begin
                    while (u_solver_alone.gen_valid)
                        @(posedge clk);
                    repeat (delay - 1)
                        @(posedge clk);
                end
                alone_offer(group_kind(order[k], index), TAKE_LIMIT, waited);
                if (waited < 0) begin
                    fail($sformatf("solver alone: group %0d of kind %0d not taken", index, order[k]));
                    return;
                end
                index++;
            end
            alone_drain();
        end

        note($sformatf("solver alone: %0d groups, %0d kind pairs at %0d take delays, longest run of pilot reads %0d cycles",
                       index, order.size() - 1, DELAY_LAST + 1, alone_run_longest));
        if (alone_done != index)
            fail($sformatf("solver alone: %0d of %0d groups done", alone_done, index));
        if (alone_run_longest >= OVERTAKE_READS)
            fail($sformatf("solver alone: %0d pilot reads in a row, enough to hold a last pilot write back past its descriptor",
                           alone_run_longest));
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task automatic finish_run(bit block_run);
        if (block_run) begin
            if (beats_compared[0] == 0)
                fail("no estimate beat was compared");
            if (expected[0].size() > 0 || expected[1].size() > 0)
                fail($sformatf("%0d served and %0d interferer beats never came", expected[0].size(), expected[1].size()));
        end
        if (macro_edge_total != sequencer_reads + sequencer_writes + solver_reads)
            fail($sformatf("coefficient macro: %0d clock edges for %0d accesses", macro_edge_total,
                           sequencer_reads + sequencer_writes + solver_reads));
        $display("%s: coefficient macro %0d edges for %0d sequencer reads, %0d sequencer writes and %0d solver reads, %0d cycles without access",
                 test_name, macro_edge_total, sequencer_reads, sequencer_writes, solver_reads, quiet_cycles);
        $display("%s: coefficient read register %0d loads", test_name, read_load_total);
        $display("%s: %0d groups taken, %0d served and %0d interferer beats compared, %0d APB transfers",
                 test_name, taken_groups, beats_compared[0], beats_compared[1], apb_transfers);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
        $finish;
    endtask

    initial begin : main
        int unsigned seed;
        bit          block_run;

        void'($value$plusargs("test=%s", test_name));
        seed = 7;
        for (int k = 0; k < test_name.len(); k++)
            seed = seed * 31 + test_name[k];
        rng = new({32'h1357_9BDF, seed});
        jitter = new({32'h2468_ACE0, seed});
        itria_model_pkg::lsq_table(lsq);
        $timeformat(-9, 1, " ns", 0);
        $display("%s: clk period %0.4f ns", test_name, clk_period_ns);

        fork
            begin : watchdog
                #2000000.0;
                $display("ERROR: watchdog: %s has not finished after %0t", test_name, $realtime);
                $display("BENCH FAIL: %s watchdog", test_name);
                $finish;
            end
        join_none

        power_up();
        block_run = 1'b1;
        case (test_name)
            "coef_macro_clock":        run_coef_macro_clock();
            "coef_read_register":      run_coef_read_register();
            "pilots_before_solve":     run_pilots_before_solve();
            "solver_waits_for_pilots": begin run_solver_waits_for_pilots(); block_run = 1'b0; end
            "solver_read_runs":        begin run_solver_read_runs(); block_run = 1'b0; end
            default:                   fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run(block_run);
    end

endmodule
