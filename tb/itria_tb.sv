// ----------------------------------------------------------------------------
// itria_tb.sv : top-level self-checking testbench
// ----------------------------------------------------------------------------
module itria_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import itria_model_pkg::*;
    import itria_tb_pkg::*;

    // A beat may still transfer on the first three clk edges after rst_n
    // falls: two synchroniser stages, then the edge at which the handshake
    // flops see the synchronised reset.
    localparam int  RESET_HANDSHAKE_EDGES = 3;
    localparam int  START_STALL_LIMIT     = 500;
    localparam int  SYMBOL_CYCLES_LIMIT   = 20000;
    localparam int  SYMBOL_CYCLES_SPEC    = 17208;
    localparam int  ACCURACY_LSB          = 48;
    localparam int  APB_MIN_WAITS         = 4;
    localparam int  MAX_ERRORS            = 30;
    localparam int  RING_GROUPS           = 5;
    localparam int  GROUP_BEATS           = 48;

    // The readers take the estimate buffer in turn, so with equal load and
    // both sinks ready neither stream gets further ahead than the few beats
    // that a reader holds.
    localparam int  BALANCE_LIMIT         = 4;

    // ========================================================================
    // Clocks
    // ========================================================================

    real     clk_period_ns  = 0.8138;
    real     pclk_period_ns = 10.0;
    logic    clk            = 1'b0;
    logic    pclk           = 1'b0;
    realtime clk_edge_time  = -1.0;
    realtime pclk_edge_time = -1.0;
    longint  cycle          = 0;
    longint  pclk_cycle     = 0;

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

    // pclk edges fall on odd picoseconds and clk edges on even ones, so the
    // two domains never share a time step at the nominal periods
    initial begin : apb_clock
        #3.101;
        forever begin
            pclk_cycle++;
            pclk_edge_time = $realtime;
            pclk = 1'b1;
            #(pclk_period_ns / 2.0);
            pclk = 1'b0;
            #(pclk_period_ns / 2.0);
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
    logic         est_srv_ready = 1'b0;

    logic [127:0] est_int_data;
    logic [6:0]   est_int_group;
    logic [1:0]   est_int_port;
    logic         est_int_last;
    logic         est_int_empty;
    logic         est_int_valid;
    logic         est_int_ready = 1'b0;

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

    string       test_name = "workload";
    int unsigned seed      = 1;
    int          error_count = 0;
    bit          finished  = 1'b0;
    tb_rng       rng;
    tb_rng       jitter;
    tb_rng       llr_rng;
    coef_table_t lsq;

    // run figures
    int          symbols_checked  = 0;
    longint      beats_checked [2] = '{0, 0};
    int          truth_estimates  = 0;
    int          truth_symbols    = 0;
    int          truth_checked_symbols = 0;
    real         truth_worst      = 0.0;
    int          apb_count        = 0;
    int          apb_error_count  = 0;
    int          start_stall_worst = 0;
    int          start_stall_seen = 0;
    longint      llr_checked      = 0;
    int          balance_worst    = -1;
    longint      sideband_checked = 0;
    longint      idle_checked     = 0;

    function automatic void fail(string text);
        error_count++;
        if (error_count <= MAX_ERRORS)
            $display("ERROR: [%t] %s: %s", $realtime, test_name, text);
        if (error_count == MAX_ERRORS) begin
            $display("BENCH FAIL: %s stopped after %0d errors", test_name, error_count);
            finished = 1'b1;
            $finish;
        end
    endfunction

    function automatic void note(string text);
        $display("[%t] %s: %s", $realtime, test_name, text);
    endfunction

    // ========================================================================
    // Register and table shadows
    // ========================================================================

    logic [31:0] reg_now   [REG_COUNT];
    bit          reg_doubt [REG_COUNT];
    logic [31:0] reg_other   [REG_COUNT];
    logic [31:0] coef_now   [256];
    bit          coef_known [256];
    bit          coef_doubt [256];
    logic [31:0] coef_other   [256];

    // busy as the block must see it
    int          open_symbols = 0;
    realtime     busy_change_time = 0.0;

    // core resets, for judging APB transfers
    realtime     reset_fall [$];
    realtime     reset_rise [$];

    function automatic void set_busy_count(int count);
        if ((count > 0) != (open_symbols > 0))
            busy_change_time = $realtime;
        open_symbols = count;
    endfunction

    function automatic void shadow_reset();
        for (int r = 0; r < REG_COUNT; r++) begin
            reg_now[r] = REG_RESET[r];
            reg_doubt[r] = 1'b0;
        end
    endfunction

    // ========================================================================
    // APB master
    // ========================================================================

    typedef struct {
        int          id;
        bit          write;
        logic [11:0] addr;
        logic [31:0] wdata;
    } apb_request_t;

    typedef struct {
        bit          done;
        bit          aborted;
        bit          error;
        logic [31:0] rdata;
    } apb_result_t;

    apb_request_t apb_queue [$];
    apb_result_t  apb_results [int];
    int           apb_next_id  = 0;
    bit           apb_active   = 1'b0;
    bit           apb_access   = 1'b0;
    apb_request_t apb_now;
    realtime      apb_start_time;
    int           apb_waits;

    function automatic int reg_index(logic [11:0] addr);
        logic [11:0] offset;

        offset = {addr[11:2], 2'b00};
        if (offset < 12'h020)
            return int'(offset[4:2]);
        return -1;
    endfunction

    function automatic int coef_index(logic [11:0] addr);
        if (addr >= COEF_BASE && addr < 12'h800)
            return int'(addr[9:2]);
        return -1;
    endfunction

    function automatic string apb_text(apb_request_t request);
        return $sformatf("%0s 0x%03h%0s", request.write ? "write" : "read", request.addr,
                         request.write ? $sformatf(" data 0x%08h", request.wdata) : "");
    endfunction

    // the access touched a core reset, so only consistency is judged
    function automatic bit reset_touched(realtime start_time, realtime end_time,
                                         output bit certain_error, output bit in_flight_at_fall);
        bit touched;

        touched = 1'b0;
        certain_error = 1'b0;
        in_flight_at_fall = 1'b0;
        for (int k = 0; k < reset_fall.size(); k++) begin
            realtime fall;
            realtime rise;

            fall = reset_fall[k];
            rise = (k < reset_rise.size()) ? reset_rise[k] : 1.0e12;
            if (end_time >= fall && start_time <= rise + 3.0 * pclk_period_ns + 1.0)
                touched = 1'b1;
            if (start_time >= fall + 3.0 * pclk_period_ns + 1.0 && end_time <= rise + pclk_period_ns)
                certain_error = 1'b1;
            if (start_time < fall && end_time > fall)
                in_flight_at_fall = 1'b1;
        end
        return touched;
    endfunction

    function automatic void apb_effect(apb_request_t request, apb_result_t result, bit busy_known);
        int r;
        int w;

        r = reg_index(request.addr);
        w = coef_index(request.addr);

        // registers
        if (r >= 0) begin
            if (request.write) begin
                if (result.error)
                    return;
                reg_now[r] = request.wdata & REG_MASK[r];
                reg_doubt[r] = 1'b0;
            end else if (!result.error) begin
                if (r == REG_STATUS) begin
                    if (busy_known && result.rdata !== {31'd0, open_symbols > 0})
                        fail($sformatf("STATUS reads 0x%08h, BUSY should be %0d", result.rdata, open_symbols > 0));
                end else if (reg_doubt[r]) begin
                    if (result.rdata !== reg_now[r] && result.rdata !== reg_other[r])
                        fail($sformatf("register 0x%03h reads 0x%08h, neither 0x%08h nor 0x%08h",
                                       request.addr, result.rdata, reg_now[r], reg_other[r]));
                    reg_now[r] = result.rdata;
                    reg_doubt[r] = 1'b0;
                end else if (result.rdata !== reg_now[r]) begin
                    fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", request.addr, result.rdata, reg_now[r]));
                end
            end
        end

        // coefficient table
        if (w >= 0 && !result.error) begin
            if (request.write) begin
                coef_now[w] = request.wdata & COEF_MASK;
                coef_known[w] = 1'b1;
                coef_doubt[w] = 1'b0;
            end else if (!coef_known[w]) begin
                coef_now[w] = result.rdata;
                coef_known[w] = 1'b1;
            end else if (coef_doubt[w]) begin
                if (result.rdata !== coef_now[w] && result.rdata !== coef_other[w])
                    fail($sformatf("COEF[%0d] reads 0x%08h, neither 0x%08h nor 0x%08h",
                                   w, result.rdata, coef_now[w], coef_other[w]));
                coef_now[w] = result.rdata;
                coef_doubt[w] = 1'b0;
            end else if (result.rdata !== coef_now[w]) begin
                fail($sformatf("COEF[%0d] reads 0x%08h, expected 0x%08h", w, result.rdata, coef_now[w]));
            end
        end
    endfunction

    // outcome of a transfer against the register table of the interface
    function automatic void apb_judge(apb_request_t request, apb_result_t result, realtime start_time, int waits);
        bit certain_error;
        bit in_flight_at_fall;
        bit expect_error;
        bit busy_known;
        bit busy_now;
        int r;
        int w;
        string what;

        what = apb_text(request);
        r = reg_index(request.addr);
        w = coef_index(request.addr);
        busy_known = busy_change_time < start_time;
        busy_now = open_symbols > 0;

        // around a core reset
        if (reset_touched(start_time, $realtime, certain_error, in_flight_at_fall)) begin
            if (certain_error && !result.error)
                fail($sformatf("%s during the core reset ended without pslverr", what));
            if (result.error && !request.write && result.rdata !== 32'd0)
                fail($sformatf("%s ended with pslverr and read 0x%08h instead of 0", what, result.rdata));
            if (in_flight_at_fall) begin
                if (w >= 0 && request.write)
                    coef_known[w] = 1'b0;
                return;
            end
            if (!result.error)
                apb_effect(request, result, busy_known);
            return;
        end

        if (waits < APB_MIN_WAITS)
            fail($sformatf("%s ended after %0d wait states, fewer than %0d", what, waits, APB_MIN_WAITS));

        // expected outcome
        expect_error = 1'b0;
        if (r >= 0) begin
            if (request.write && r == REG_STATUS)
                expect_error = 1'b1;
            if (request.write && r == REG_NPRB && ((request.wdata & REG_MASK[r]) == 0 || (request.wdata & REG_MASK[r]) > 273))
                expect_error = 1'b1;
        end else if (w >= 0) begin
            if (!busy_known) begin
                if (result.error && !request.write && result.rdata !== 32'd0)
                    fail($sformatf("%s ended with pslverr and read 0x%08h instead of 0", what, result.rdata));
                apb_effect(request, result, busy_known);
                return;
            end
            expect_error = busy_now;
        end else begin
            expect_error = 1'b1;
        end

        if (result.error != expect_error)
            fail($sformatf("%s ended %s pslverr, expected %s (busy %0d)", what, result.error ? "with" : "without",
                           expect_error ? "pslverr" : "none", busy_now));
        if (result.error && !request.write && result.rdata !== 32'd0)
            fail($sformatf("%s ended with pslverr and read 0x%08h instead of 0", what, result.rdata));
        if (result.error == expect_error)
            apb_effect(request, result, busy_known);
    endfunction

    // an APB reset leaves a write in the core, which may or may not land
    function automatic void apb_abort();
        int r;
        int w;

        r = reg_index(apb_now.addr);
        w = coef_index(apb_now.addr);
        if (apb_now.write && r >= 0 && r != REG_STATUS) begin
            reg_other[r] = apb_now.wdata & REG_MASK[r];
            reg_doubt[r] = reg_other[r] != reg_now[r];
        end
        if (apb_now.write && w >= 0) begin
            coef_other[w] = apb_now.wdata & COEF_MASK;
            coef_doubt[w] = coef_other[w] != coef_now[w];
        end
        apb_results[apb_now.id].done = 1'b1;
        apb_results[apb_now.id].aborted = 1'b1;
        note($sformatf("APB reset aborts %s", apb_text(apb_now)));
    endfunction

    always @(posedge pclk or negedge presetn) begin
        if (!presetn) begin
            if (apb_active)
                apb_abort();
            apb_active = 1'b0;
            apb_access = 1'b0;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
        end else begin
            // access phase
            if (apb_active && apb_access) begin
                if (apb_pready) begin
                    apb_result_t result;

                    result.done = 1'b1;
                    result.aborted = 1'b0;
                    result.error = apb_pslverr;
                    result.rdata = apb_prdata;
                    apb_count++;
                    if (apb_pslverr)
                        apb_error_count++;
                    apb_judge(apb_now, result, apb_start_time, apb_waits);
                    resolve_candidates(apb_now, result);
                    apb_results[apb_now.id] = result;
                    apb_active = 1'b0;
                    apb_access = 1'b0;
                end else begin
                    apb_waits++;
                    if (apb_waits > 3000) begin
                        fail($sformatf("%s has no pready after %0d wait states", apb_text(apb_now), apb_waits));
                        apb_results[apb_now.id].done = 1'b1;
                        apb_results[apb_now.id].aborted = 1'b1;
                        apb_active = 1'b0;
                        apb_access = 1'b0;
                    end
                end
            end else if (apb_active) begin
                apb_penable <= 1'b1;
                apb_access = 1'b1;
            end

            // setup phase of the next transfer
            if (!apb_active) begin
                if (apb_queue.size() > 0) begin
                    apb_now = apb_queue.pop_front();
                    apb_active = 1'b1;
                    apb_access = 1'b0;
                    apb_start_time = $realtime;
                    apb_waits = 0;
                    apb_psel <= 1'b1;
                    apb_penable <= 1'b0;
                    apb_paddr <= apb_now.addr;
                    apb_pwrite <= apb_now.write;
                    apb_pwdata <= apb_now.wdata;
                end else begin
                    apb_psel <= 1'b0;
                    apb_penable <= 1'b0;
                    apb_paddr <= 12'(jitter.word());
                    apb_pwdata <= jitter.word();
                end
            end
        end
    end

    // APB outputs between transfers. After presetn falls the bridge may
    // still end a transfer on the next two pclk edges, so they are judged
    // again only from the third edge after presetn is back high.
    localparam int APB_SETTLE_EDGES = 3;
    int          apb_settle       = APB_SETTLE_EDGES;
    bit          prdata_reset     = 1'b1;
    logic [31:0] prdata_last;
    longint      apb_idle_checked = 0;

    always @(posedge pclk) begin
        if (!presetn)
            apb_settle = APB_SETTLE_EDGES;
        else if (apb_settle > 0)
            apb_settle--;

        if (apb_settle > 0) begin
            prdata_reset = 1'b1;
        end else begin
            if (checks_on) begin
                apb_idle_checked++;
                if (apb_pslverr && !apb_pready)
                    fail("apb_pslverr is 1 without apb_pready");
                if (apb_pready && !(apb_psel && apb_penable))
                    fail($sformatf("apb_pready is 1 outside an access phase (psel %0d, penable %0d)", apb_psel, apb_penable));
                if (apb_pready && apb_pwrite && apb_prdata !== 32'd0)
                    fail($sformatf("a write ends with apb_prdata 0x%08h, not 0", apb_prdata));
                if (!apb_pready && prdata_reset && apb_prdata !== 32'd0)
                    fail($sformatf("apb_prdata reads 0x%08h after an APB reset, not 0", apb_prdata));
                if (!apb_pready && !prdata_reset && apb_prdata !== prdata_last)
                    fail($sformatf("apb_prdata changed between transfers, from 0x%08h to 0x%08h", prdata_last, apb_prdata));
            end
            prdata_reset &= !apb_pready;
            prdata_last = apb_prdata;
        end
    end

    function automatic int apb_post(bit write, logic [11:0] addr, logic [31:0] wdata);
        apb_request_t request;

        request.id = apb_next_id++;
        request.write = write;
        request.addr = addr;
        request.wdata = wdata;
        apb_results[request.id] = '{default: 0};
        apb_queue.push_back(request);
        return request.id;
    endfunction

    task automatic apb_wait(int id, output apb_result_t result);
        while (!apb_results[id].done)
            @(posedge pclk);
        result = apb_results[id];
    endtask

    task automatic apb_write(logic [11:0] addr, logic [31:0] wdata, output bit error);
        apb_result_t result;

        apb_wait(apb_post(1'b1, addr, wdata), result);
        error = result.error;
    endtask

    task automatic apb_read(logic [11:0] addr, output logic [31:0] rdata, output bit error);
        apb_result_t result;

        apb_wait(apb_post(1'b0, addr, 32'd0), result);
        rdata = result.rdata;
        error = result.error;
    endtask

    task automatic write_reg(int r, logic [31:0] value);
        bit error;

        apb_write(12'(4 * r), value, error);
    endtask

    task automatic read_all_registers();
        logic [31:0] data;
        bit error;

        for (int r = 0; r < REG_COUNT; r++)
            apb_read(12'(4 * r), data, error);
    endtask

    // ========================================================================
    // Symbol records and candidate outcomes
    // ========================================================================

    // A symbol that starts while a setting is still on its way has one
    // candidate outcome for each way the write can fall.
    class symbol_record;
        int          number;
        pilot_symbol stim;
        sym_cfg_t    cfg      [$];
        expectation  outcome  [$];
        expectation  reference [$];
        bit          alive    [$];
        int          doubt_count;
        int          doubt_apb  [2];
        bit          doubt_coef [2];
        int          pos      [2];
        bit          closed   [2];
        bit          failed   [2];
        longint      start_cycle;
        longint      close_cycle [2];
        bit          unbalanced;
    endclass

    pilot_symbol  stims [$];
    symbol_record stream_records [2][$];
    symbol_record open_records [$];
    symbol_record done_records [$];
    int           symbols_started = 0;
    string        stream_name [2] = '{"served", "interferer"};

    function automatic string beat_text(est_beat_t beat);
        return $sformatf("group %0d port %0d last %0d empty %0d data %032h",
                         beat.group, beat.port, beat.last, beat.empty, beat.data);
    endfunction

    // first differing field of two beats
    function automatic string beat_difference(est_beat_t expected, est_beat_t seen);
        for (int a = 0; a < 4; a++) begin
            for (int part = 0; part < 2; part++) begin
                logic signed [15:0] e;
                logic signed [15:0] s;

                e = expected.data[32 * a + 16 * part +: 16];
                s = seen.data[32 * a + 16 * part +: 16];
                if (e !== s)
                    return $sformatf("antenna %0d %s: expected %0d, seen %0d", a, part ? "Q" : "I", e, s);
            end
        end
        return "framing fields differ";
    endfunction

    // loaded words hold the least-squares table
    function automatic bit table_is_lsq(ref coef_table_t words);
        for (int w = 0; w < 216; w++)
            if (coef_known[w] && words[w] !== lsq[w])
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit same_cfg(sym_cfg_t x, sym_cfg_t y);
        return x.nprb == y.nprb && x.start_prb == y.start_prb && x.cinit0 == y.cinit0 && x.cinit1 == y.cinit1 &&
               x.served == y.served && x.thresh == y.thresh && x.noise == y.noise;
    endfunction

    function automatic expectation model_outcome(sym_cfg_t cfg, ref logic [95:0] samples[$], ref coef_table_t words);
        expectation result;
        est_beat_t  srv [$];
        est_beat_t  intf [$];
        logic [3:0] detected [];

        itria_model_pkg::run_symbol(cfg, samples, words, srv, intf, detected);
        result = new();
        result.beats[0] = srv;
        result.beats[1] = intf;
        result.detected = detected;
        return result;
    endfunction

    // model against the spec-side reference of the bench
    function automatic void cross_check(string name, expectation model, expectation own);
        for (int grp = 0; grp < own.detected.size(); grp++)
            if (model.detected[grp] !== own.detected[grp])
                fail($sformatf("model and reference differ on detection, %s group %0d: model %04b, reference %04b",
                               name, grp, model.detected[grp], own.detected[grp]));
        for (int s = 0; s < 2; s++) begin
            if (model.beats[s].size() != own.beats[s].size()) begin
                fail($sformatf("model and reference differ, %s %s stream: %0d against %0d beats",
                               name, stream_name[s], model.beats[s].size(), own.beats[s].size()));
                continue;
            end
            for (int k = 0; k < own.beats[s].size(); k++) begin
                if (model.beats[s][k] !== own.beats[s][k]) begin
                    fail($sformatf("model and reference differ, %s %s beat %0d: model %s, reference %s",
                                   name, stream_name[s], k, beat_text(model.beats[s][k]), beat_text(own.beats[s][k])));
                    break;
                end
            end
        end
    endfunction

    // estimates against the planted channel (spec 2.9)
    function automatic void truth_check(pilot_symbol stim, expectation own);
        if (stim.truth_detect) begin
            for (int grp = 0; grp < stim.groups; grp++) begin
                logic [3:0] wanted;

                wanted = stim.present[grp] & ~stim.cfg.served;
                if (own.detected[grp] !== wanted)
                    fail($sformatf("%s group %0d detects %04b, planted interferers %04b", stim.name, grp,
                                   own.detected[grp], wanted));
            end
        end
        for (int s = 0; s < 2; s++) begin
            for (int k = 0; k < own.beats[s].size(); k++) begin
                est_beat_t beat;

                beat = own.beats[s][k];
                if (beat.empty)
                    continue;
                for (int a = 0; a < 4; a++) begin
                    real re;
                    real im;
                    real error_re;
                    real error_im;
                    logic signed [15:0] h_re;
                    logic signed [15:0] h_im;

                    stim.true_value(int'(beat.group), own.tone[s][k], a, int'(beat.port), re, im);
                    h_re = beat.data[32 * a +: 16];
                    h_im = beat.data[32 * a + 16 +: 16];
                    error_re = real'(h_re) - re;
                    error_im = real'(h_im) - im;
                    error_re = error_re < 0.0 ? -error_re : error_re;
                    error_im = error_im < 0.0 ? -error_im : error_im;
                    if (error_re > truth_worst)
                        truth_worst = error_re;
                    if (error_im > truth_worst)
                        truth_worst = error_im;
                    if (error_re > ACCURACY_LSB || error_im > ACCURACY_LSB)
                        fail($sformatf("%s group %0d tone %0d port %0d antenna %0d: estimate (%0d, %0d), planted (%0.1f, %0.1f)",
                                       stim.name, beat.group, own.tone[s][k], beat.port, a, h_re, h_im, re, im));
                end
                truth_estimates++;
            end
        end
    endfunction

    // words that the solve of one outcome reads
    function automatic void check_words_known(string name, expectation own, sym_cfg_t cfg);
        for (int grp = 0; grp < own.detected.size(); grp++) begin
            logic [3:0] active;

            active = cfg.served | own.detected[grp];
            for (int g = 0; g < 2; g++) begin
                int set;

                set = 2 * int'(active[2 * g + 1]) + int'(active[2 * g]);
                if (set == 0)
                    continue;
                for (int w = 72 * (set - 1); w < 72 * set; w++)
                    if (!coef_known[w]) begin
                        fail($sformatf("%s reads COEF[%0d], which the bench has not loaded", name, w));
                        return;
                    end
            end
        end
    endfunction

    function automatic void register_symbol(int index);
        symbol_record record;
        pilot_symbol  stim;
        sym_cfg_t     base;
        int           doubt_reg [2];
        int           doubt_word [2];
        logic [31:0]  doubt_value [2];
        bit           held_to_truth;

        stim = stims[index];
        record = new();
        record.number = symbols_started++;
        record.stim = stim;
        record.start_cycle = cycle;
        record.unbalanced = 1'b0;

        // captured settings
        base.nprb = reg_now[REG_NPRB];
        base.start_prb = reg_now[REG_START_PRB];
        base.cinit0 = reg_now[REG_CINIT0][30:0];
        base.cinit1 = reg_now[REG_CINIT1][30:0];
        base.served = reg_now[REG_SERVED][3:0];
        base.thresh = reg_now[REG_THRESH][15:0];
        base.noise = stim.cfg.noise;
        if (base.nprb != stim.cfg.nprb)
            fail($sformatf("%s sent with NPRB %0d in the register, %0d in the stimulus", stim.name, base.nprb, stim.cfg.nprb));

        // writes that may or may not have landed
        record.doubt_count = 0;
        if (apb_active && apb_now.write) begin
            int r;
            int w;

            r = reg_index(apb_now.addr);
            w = coef_index(apb_now.addr);
            if (r == REG_START_PRB || r == REG_CINIT0 || r == REG_CINIT1 || r == REG_SERVED || r == REG_THRESH) begin
                doubt_reg[record.doubt_count] = r;
                doubt_word[record.doubt_count] = -1;
                doubt_value[record.doubt_count] = apb_now.wdata & REG_MASK[r];
                record.doubt_apb[record.doubt_count] = apb_now.id;
                record.doubt_coef[record.doubt_count] = 1'b0;
                record.doubt_count++;
            end else if (w >= 0) begin
                doubt_reg[record.doubt_count] = -1;
                doubt_word[record.doubt_count] = w;
                doubt_value[record.doubt_count] = apb_now.wdata & COEF_MASK;
                record.doubt_apb[record.doubt_count] = apb_now.id;
                record.doubt_coef[record.doubt_count] = 1'b1;
                record.doubt_count++;
            end
        end
        for (int r = REG_START_PRB; r <= REG_THRESH && record.doubt_count < 2; r++) begin
            if (reg_doubt[r]) begin
                doubt_reg[record.doubt_count] = r;
                doubt_word[record.doubt_count] = -1;
                doubt_value[record.doubt_count] = reg_other[r];
                record.doubt_apb[record.doubt_count] = -1;
                record.doubt_coef[record.doubt_count] = 1'b0;
                record.doubt_count++;
            end
        end

        // one outcome per combination
        truth_symbols += int'(stim.truth);
        held_to_truth = 1'b0;
        for (int combo = 0; combo < (1 << record.doubt_count); combo++) begin
            sym_cfg_t    cfg;
            coef_table_t words;
            expectation  model;
            expectation  own;
            string       name;
            logic [31:0] regs [REG_COUNT];

            regs = reg_now;
            words = coef_now;
            for (int k = 0; k < record.doubt_count; k++) begin
                if (combo[k]) begin
                    if (doubt_reg[k] >= 0)
                        regs[doubt_reg[k]] = doubt_value[k];
                    else
                        words[doubt_word[k]] = doubt_value[k];
                end
            end
            cfg = base;
            cfg.start_prb = regs[REG_START_PRB];
            cfg.cinit0 = regs[REG_CINIT0][30:0];
            cfg.cinit1 = regs[REG_CINIT1][30:0];
            cfg.served = regs[REG_SERVED][3:0];
            cfg.thresh = regs[REG_THRESH][15:0];

            name = $sformatf("symbol %0d (%s)", record.number, stim.name);
            own = new();
            own.compute(cfg, stim.beats, words);
            model = model_outcome(cfg, stim.beats, words);
            check_words_known(name, own, cfg);
            cross_check(name, model, own);
            if (stim.truth && same_cfg(cfg, stim.cfg) && table_is_lsq(words) && !held_to_truth) begin
                truth_check(stim, own);
                held_to_truth = 1'b1;
            end
            record.cfg.push_back(cfg);
            record.outcome.push_back(model);
            record.reference.push_back(own);
            record.alive.push_back(1'b1);
        end

        for (int s = 0; s < 2; s++) begin
            record.pos[s] = 0;
            record.closed[s] = 1'b0;
            record.failed[s] = 1'b0;
            stream_records[s].push_back(record);
        end
        truth_checked_symbols += int'(held_to_truth);
        open_records.push_back(record);
        set_busy_count(open_symbols + 1);
        if (record.doubt_count > 0)
            note($sformatf("%s starts with %0d candidate outcomes", stim.name, 1 << record.doubt_count));
    endfunction

    // the end of a write rules out the outcomes that it contradicts
    function automatic void resolve_candidates(apb_request_t request, apb_result_t result);
        foreach (open_records[n]) begin
            symbol_record record;
            bit any;

            record = open_records[n];
            for (int k = 0; k < record.doubt_count; k++) begin
                if (record.doubt_apb[k] != request.id)
                    continue;
                foreach (record.alive[c]) begin
                    if (result.error && c[k])
                        record.alive[c] = 1'b0;
                    if (!result.error && record.doubt_coef[k] && !c[k])
                        record.alive[c] = 1'b0;
                end
            end
            any = 1'b0;
            foreach (record.alive[c])
                any |= record.alive[c];
            if (!any)
                fail($sformatf("symbol %0d (%s): the streams contradict how %s ended (pslverr %0d)",
                               record.number, record.stim.name, apb_text(request), result.error));
        end
    endfunction

    function automatic void close_record(symbol_record record);
        foreach (open_records[n]) begin
            if (open_records[n] == record) begin
                open_records.delete(n);
                break;
            end
        end
        done_records.push_back(record);
        symbols_checked++;
        set_busy_count(open_symbols - 1);
    endfunction

    // detector view of one group, for a mismatch report
    function automatic string group_text(symbol_record record, int grp);
        expectation own;

        own = record.reference[0];
        if (grp < 0 || grp >= own.detected.size())
            return "";
        return $sformatf("; group %0d: P = %0d %0d %0d %0d, T = %0d, SERVED %04b, detected %04b", grp,
                         own.power[grp * 4], own.power[grp * 4 + 1], own.power[grp * 4 + 2], own.power[grp * 4 + 3],
                         own.level[grp], record.cfg[0].served, own.detected[grp]);
    endfunction

    // one beat taken by a sink
    function automatic void take_estimate(int s, est_beat_t beat);
        symbol_record record;
        int index;
        bit any;

        beats_checked[s]++;
        if (stream_records[s].size() == 0) begin
            fail($sformatf("%s stream: beat with no symbol expected: %s", stream_name[s], beat_text(beat)));
            return;
        end
        record = stream_records[s][0];
        index = record.pos[s];
        any = 1'b0;
        foreach (record.alive[c]) begin
            if (!record.alive[c])
                continue;
            if (index < record.outcome[c].beats[s].size() && record.outcome[c].beats[s][index] === beat)
                any = 1'b1;
            else if (record.outcome.size() > 1)
                record.alive[c] = 1'b0;
        end
        if (!any && !record.failed[s]) begin
            est_beat_t expected;

            record.failed[s] = 1'b1;
            if (index < record.outcome[0].beats[s].size()) begin
                expected = record.outcome[0].beats[s][index];
                fail($sformatf("symbol %0d (%s) %s beat %0d: expected %s, seen %s; %s%s", record.number, record.stim.name,
                               stream_name[s], index, beat_text(expected), beat_text(beat), beat_difference(expected, beat),
                               group_text(record, int'(expected.empty ? beat.group : expected.group))));
            end else begin
                fail($sformatf("symbol %0d (%s) %s beat %0d: no more beats expected, seen %s", record.number,
                               record.stim.name, stream_name[s], index, beat_text(beat)));
            end
        end
        record.pos[s]++;
        if (beat.last) begin
            void'(stream_records[s].pop_front());
            record.closed[s] = 1'b1;
            record.close_cycle[s] = cycle;
            if (record.closed[0] && record.closed[1])
                close_record(record);
        end
    endfunction

    // streams of a balanced symbol stay level
    function automatic void check_streams_level();
        symbol_record record;
        int lead;

        if (stream_records[0].size() == 0 || stream_records[1].size() == 0)
            return;
        record = stream_records[0][0];
        if (record != stream_records[1][0] || !record.stim.balanced || record.unbalanced)
            return;
        lead = record.pos[0] - record.pos[1];
        lead = lead < 0 ? -lead : lead;
        if (lead > balance_worst)
            balance_worst = lead;
        if (lead > BALANCE_LIMIT) begin
            record.unbalanced = 1'b1;
            fail($sformatf("symbol %0d (%s): served beat %0d against interferer beat %0d, apart by more than %0d",
                           record.number, record.stim.name, record.pos[0], record.pos[1], BALANCE_LIMIT));
        end
    endfunction

    // ========================================================================
    // Pilot source
    // ========================================================================

    typedef struct {
        logic [95:0] data;
        bit          first;
        logic [15:0] noise;
        int          gate;
        int          symbol;
        int          index;
        bit          hold;
        int          hold_cycles;
    } source_item_t;

    source_item_t source_queue [$];
    source_item_t source_item;
    bit           source_presenting = 1'b0;
    int           gate_open         = 0;
    int           source_gap_percent = 0;
    int           source_long_gap_permille = 0;
    int           source_gap_left   = 0;
    bit           source_pause      = 1'b0;

    // a held beat waits hold_cycles after the previous held beat
    longint       pace_release      = 0;

    // framing as the block must see it
    int           frame_left   = 0;
    int           frame_symbol = -1;
    int           frame_index  = 0;
    int           frames_done  = 0;
    longint       pilots_taken = 0;
    longint       pilots_dropped = 0;

    // start stall of a symbol on an idle block
    bit           stall_watch  = 1'b0;
    int           stall_count  = 0;
    int           stall_beats  = 0;

    function automatic bit settings_settling();
        if (reg_doubt[REG_NPRB] || reg_doubt[REG_CTRL])
            return 1'b1;
        if (apb_active && apb_now.write && (reg_index(apb_now.addr) == REG_NPRB || reg_index(apb_now.addr) == REG_CTRL))
            return 1'b1;
        return 1'b0;
    endfunction

    function automatic void take_pilot(source_item_t item);
        pilots_taken++;
        if (frame_left > 0) begin
            if (item.symbol != frame_symbol || item.index != frame_index)
                fail($sformatf("bench framing: beat %0d of stimulus %0d inside beat %0d of stimulus %0d",
                               item.index, item.symbol, frame_index, frame_symbol));
`ifdef ITRIA_PILOT_PORT_CHECK
            expect_pilot_word(frame_index);
`endif
            frame_left--;
            frame_index++;
            if (frame_left == 0)
                frames_done++;
            return;
        end
        if (item.first && reg_now[REG_CTRL][0]) begin
            if (item.symbol < 0 || item.index != 0) begin
                fail("bench framing: a symbol starts on a beat that the bench meant to be discarded");
                pilots_dropped++;
                return;
            end
            stall_watch = open_symbols == 0;
            stall_count = 0;
            stall_beats = 0;
            start_stall_seen += int'(stall_watch);
            register_symbol(item.symbol);
            frame_symbol = item.symbol;
            frame_index = 1;
            frame_left = 12 * int'(reg_now[REG_NPRB]) - 1;
            if (frame_left == 0)
                frames_done++;
            return;
        end
        pilots_dropped++;
    endfunction

    function automatic bit source_may_present();
        source_item_t head;

        if (source_queue.size() == 0 || source_pause)
            return 1'b0;
        head = source_queue[0];
        if (head.gate > gate_open)
            return 1'b0;
        if (head.first && settings_settling())
            return 1'b0;
        if (head.hold && cycle < pace_release + head.hold_cycles)
            return 1'b0;
        if (source_gap_left > 0) begin
            source_gap_left--;
            return 1'b0;
        end
        if (source_long_gap_permille > 0 && jitter.range(0, 999) < source_long_gap_permille) begin
            source_gap_left = jitter.range(50, 600);
            return 1'b0;
        end
        if (source_gap_percent > 0 && jitter.chance(source_gap_percent))
            return 1'b0;
        return 1'b1;
    endfunction

    // ========================================================================
    // Estimate sinks
    // ========================================================================

    int        sink_ready_percent [2] = '{100, 100};
    int        sink_long_permille [2] = '{0, 0};
    int        sink_stall_left    [2] = '{0, 0};
    int        sink_force         [2] = '{-1, -1};
    bit        held_valid         [2] = '{0, 0};
    est_beat_t held_beat          [2];

    function automatic bit sink_next(int s);
        if (sink_force[s] >= 0)
            return sink_force[s][0];
        if (sink_stall_left[s] > 0) begin
            sink_stall_left[s]--;
            return 1'b0;
        end
        if (sink_long_permille[s] > 0 && jitter.range(0, 999) < sink_long_permille[s]) begin
            sink_stall_left[s] = jitter.range(100, 1500);
            return 1'b0;
        end
        return jitter.chance(sink_ready_percent[s]);
    endfunction

    // ========================================================================
    // Core reset tracking
    // ========================================================================

    bit     core_reset_watch = 1'b0;
    bit     core_reset_clear = 1'b0;
    bit     sideband_idle [2] = '{0, 0};
    longint reset_fall_cycle = 0;
    int     reset_edges_low  = 0;
    bit     checks_on        = 1'b0;

    // The block leaves a core reset three clk edges after rst_n rises, so
    // the stream outputs are held to the cycle before from the fourth.
    localparam int STREAM_SETTLE_EDGES = 4;
    int        stream_settle  = 0;
    bit        idle_known [2] = '{0, 0};
    est_beat_t idle_beat [2];

    function automatic void drop_everything();
        for (int s = 0; s < 2; s++)
            stream_records[s].delete();
        foreach (open_records[n])
            note($sformatf("core reset drops symbol %0d (%s)", open_records[n].number, open_records[n].stim.name));
        open_records.delete();
        set_busy_count(0);
        frame_left = 0;
        frame_symbol = -1;
        stall_watch = 1'b0;
        held_valid[0] = 1'b0;
        held_valid[1] = 1'b0;
`ifdef ITRIA_PILOT_PORT_CHECK
        forget_pilot_words();
`endif
    endfunction

    // ========================================================================
    // LLR bus
    // ========================================================================

    typedef struct packed {
        logic         valid;
        logic [7:0]   tag;
        logic [255:0] data;
    } llr_word_t;

    llr_word_t llr_history [$];
    int        llr_valid_percent = 60;

    function automatic llr_word_t llr_draw(longint now);
        llr_word_t word;

        for (int k = 0; k < 4; k++)
            word.data[64 * k +: 64] = llr_rng.next();
        word.tag = 8'(llr_rng.word());
        // random start, then two cycles with valid low, then traffic
        if (now <= 6)
            word.valid = llr_rng.chance(50);
        else if (now <= 8)
            word.valid = 1'b0;
        else if ((now / 500) % 4 == 3)
            word.valid = llr_rng.chance(10);
        else
            word.valid = llr_rng.chance(llr_valid_percent);
        return word;
    endfunction

    // ========================================================================
    // Core clock process
    // ========================================================================

    always @(posedge clk) begin
        est_beat_t beat [2];
        bit        valid [2];
        bit        ready [2];
        llr_word_t llr_now;
        llr_word_t llr_next;

        beat[0] = '{data: est_srv_data, group: est_srv_group, port: est_srv_port, last: est_srv_last, empty: est_srv_empty};
        beat[1] = '{data: est_int_data, group: est_int_group, port: est_int_port, last: est_int_last, empty: est_int_empty};
        valid[0] = est_srv_valid;
        valid[1] = est_int_valid;
        ready[0] = est_srv_ready;
        ready[1] = est_int_ready;

        // handshakes around a core reset
        if (core_reset_watch) begin
            longint edges;

            edges = cycle - reset_fall_cycle;
            if (edges > RESET_HANDSHAKE_EDGES) begin
                if (pil_ready || valid[0] || valid[1])
                    fail($sformatf("%0d clk edges after rst_n fell: pil_ready %0d, est_srv_valid %0d, est_int_valid %0d",
                                   edges, pil_ready, valid[0], valid[1]));
                if (!core_reset_clear) begin
                    drop_everything();
                    core_reset_clear = 1'b1;
                end
            end
            if (rst_n)
                reset_edges_low++;
            if (rst_n && reset_edges_low > 1)
                core_reset_watch = 1'b0;
        end
        if (!rst_n)
            stream_settle = STREAM_SETTLE_EDGES;
        else if (stream_settle > 0)
            stream_settle--;

        if (checks_on) begin
            if ($isunknown({pil_ready, valid[0], valid[1]}))
                fail("a handshake output is unknown");
            for (int s = 0; s < 2; s++) begin
                if (valid[s] && stream_records[s].size() == 0 && !core_reset_watch)
                    fail($sformatf("%s stream offers a beat with no symbol expected: %s", stream_name[s], beat_text(beat[s])));
                if (held_valid[s] && !core_reset_watch && (!valid[s] || beat[s] !== held_beat[s]))
                    fail($sformatf("%s stream changed a beat before it transferred: %s became valid %0d %s",
                                   stream_name[s], beat_text(held_beat[s]), valid[s], beat_text(beat[s])));
                held_valid[s] = valid[s] && !ready[s];
                held_beat[s] = beat[s];

                // no change while not valid, once the reset has settled
                if (!valid[s] && idle_known[s] && stream_settle == 0) begin
                    idle_checked++;
                    if (beat[s] !== idle_beat[s])
                        fail($sformatf("%s stream changed while not valid: %s became %s",
                                       stream_name[s], beat_text(idle_beat[s]), beat_text(beat[s])));
                end
                idle_known[s] = stream_settle == 0;
                idle_beat[s] = beat[s];

                // sideband at 0 from the end of a core reset to the first beat
                if (valid[s])
                    sideband_idle[s] = 1'b0;
                if (sideband_idle[s] && rst_n) begin
                    sideband_checked++;
                    if ({beat[s].group, beat[s].port, beat[s].last, beat[s].empty} !== '0) begin
                        fail($sformatf("%s stream after a core reset, before its first beat: group %0d port %0d last %0d empty %0d",
                                       stream_name[s], beat[s].group, beat[s].port, beat[s].last, beat[s].empty));
                        sideband_idle[s] = 1'b0;
                    end
                end
            end
        end

        // pilot transfer, and the stall after an idle symbol start
        if (stall_watch && pil_valid && !pil_ready) begin
            stall_count++;
            if (stall_count > start_stall_worst)
                start_stall_worst = stall_count;
            if (stall_count == START_STALL_LIMIT + 1)
                fail($sformatf("pil_ready low for more than %0d cycles at a symbol start", START_STALL_LIMIT));
        end
        if (pil_valid && pil_ready) begin
            source_presenting = 1'b0;
            if (source_item.hold)
                pace_release = cycle;
            if (stall_watch) begin
                stall_beats++;
                if (stall_beats > 16 || frame_left <= 1)
                    stall_watch = 1'b0;
            end
            take_pilot(source_item);
        end

        // estimate transfers, once reset has acted
        for (int s = 0; s < 2; s++)
            if (checks_on && valid[s] && ready[s])
                take_estimate(s, beat[s]);
        if (checks_on)
            check_streams_level();

        // LLR bus, out two cycles after in
        llr_now = '{valid: llr_in_valid, tag: llr_in_tag, data: llr_in_data};
        llr_history.push_back(llr_now);
        if (llr_history.size() > 2) begin
            llr_word_t sent;

            sent = llr_history.pop_front();
            if (cycle >= 10) begin
                llr_checked++;
                if (llr_out_valid !== sent.valid || (sent.valid && (llr_out_tag !== sent.tag || llr_out_data !== sent.data)))
                    fail($sformatf("LLR out valid %0d tag %02h data %064h, sent two cycles before valid %0d tag %02h data %064h",
                                   llr_out_valid, llr_out_tag, llr_out_data, sent.valid, sent.tag, sent.data));
            end
        end
        llr_next = llr_draw(cycle);
        llr_in_valid <= llr_next.valid;
        llr_in_tag <= llr_next.tag;
        llr_in_data <= llr_next.data;

        // next pilot beat
        if (!source_presenting && source_may_present()) begin
            source_item = source_queue.pop_front();
            source_presenting = 1'b1;
            pil_valid <= 1'b1;
            pil_data <= source_item.data;
            pil_first <= source_item.first;
            pil_noise <= source_item.noise;
        end else if (!source_presenting) begin
            pil_valid <= 1'b0;
            pil_data <= {jitter.word(), jitter.word(), jitter.word()};
            pil_first <= jitter.chance(50);
            pil_noise <= 16'(jitter.word());
        end

        // sinks
        est_srv_ready <= sink_next(0);
        est_int_ready <= sink_next(1);
    end

    // ========================================================================
    // Outputs change only after their clock edges
    // ========================================================================

    always @(pil_ready or est_srv_valid or est_srv_data or est_srv_group or est_srv_port or est_srv_last or
             est_srv_empty or est_int_valid or est_int_data or est_int_group or est_int_port or est_int_last or
             est_int_empty or llr_out_valid or llr_out_tag or llr_out_data) begin
        if (checks_on && $realtime != clk_edge_time)
            fail($sformatf("a clk-domain output changed %0.3f ns after the last clk edge", $realtime - clk_edge_time));
    end

    always @(apb_prdata or apb_pready or apb_pslverr) begin
        if (checks_on && $realtime != pclk_edge_time)
            fail($sformatf("an APB output changed %0.3f ns after the last pclk edge", $realtime - pclk_edge_time));
    end

    // ========================================================================
    // Port trace
    // ========================================================================

`ifdef ITRIA_PORT_TRACE
    // Every output at every edge of its clock, for comparing two builds of
    // the block. The sign-off bench writes no files, so this stays out of it.
    int trace_clk_file  = 0;
    int trace_pclk_file = 0;

    initial begin : port_trace_open
        string name;

        if ($value$plusargs("port_trace=%s", name)) begin
            trace_clk_file = $fopen({name, ".clk"}, "w");
            trace_pclk_file = $fopen({name, ".pclk"}, "w");
        end
    end

    always @(posedge clk) begin
        if (trace_clk_file != 0)
            $fdisplay(trace_clk_file, "%0d pil_ready %b srv %b %h %h %h %b %b int %b %h %h %h %b %b llr %b %h %h scan %h",
                      cycle, pil_ready,
                      est_srv_valid, est_srv_data, est_srv_group, est_srv_port, est_srv_last, est_srv_empty,
                      est_int_valid, est_int_data, est_int_group, est_int_port, est_int_last, est_int_empty,
                      llr_out_valid, llr_out_tag, llr_out_data, scan_out);
    end

    always @(posedge pclk) begin
        if (trace_pclk_file != 0)
            $fdisplay(trace_pclk_file, "%0d prdata %h pready %b pslverr %b", pclk_cycle, apb_prdata, apb_pready, apb_pslverr);
    end

    final begin
        if (trace_clk_file != 0)
            $fclose(trace_clk_file);
        if (trace_pclk_file != 0)
            $fclose(trace_pclk_file);
    end
`endif

    // ========================================================================
    // Pilot buffer port
    // ========================================================================

`ifdef ITRIA_PILOT_PORT_CHECK
    // Ingest writes one word per pilot index in stream order, so the group of
    // each write follows from the beats taken. A solver read must find the
    // word written by the group that now holds its ring slot, and that group
    // must be the one that the solver names. The slot test also catches a
    // word left by an older group of the same index.
    typedef struct {
        int     group;
        int     tone;
        longint ordinal;
    } pilot_word_t;

    pilot_word_t pilot_words_due [$];
    pilot_word_t pilot_word      [128];
    longint      slot_ordinal    [6];
    longint      groups_taken    = 0;
    longint      port_writes     = 0;
    longint      port_reads      = 0;

    function automatic void expect_pilot_word(int beat_index);
        pilot_word_t word;
        int          i;

        if (beat_index % 2 == 0)
            return;
        i = beat_index / 2;
        if (i % 24 == 0)
            groups_taken++;
        word.group = i / 24;
        word.tone = i % 24;
        word.ordinal = groups_taken;
        pilot_words_due.push_back(word);
    endfunction

    function automatic void forget_pilot_words();
        pilot_words_due.delete();
        foreach (pilot_word[address])
            pilot_word[address] = '{group: -1, tone: -1, ordinal: -1};
        foreach (slot_ordinal[slot])
            slot_ordinal[slot] = -1;
    endfunction

    initial
        forget_pilot_words();

    always @(posedge clk) begin
        int          address;
        int          group;
        pilot_word_t word;

        address = int'(dut.pram_addr);
        group = int'(dut.sol_pram_group);
        if (checks_on && !core_reset_watch && dut.sol_pram_re) begin
            port_reads++;
            word = pilot_word[address];
            if (word.ordinal < 0)
                fail($sformatf("solver reads pilot word %0d for group %0d, not written since reset", address, group));
            else if (word.ordinal != slot_ordinal[address / 24])
                fail($sformatf("solver reads pilot word %0d for group %0d before ingest writes it: the word holds tone %0d of an older group %0d",
                               address, group, word.tone, word.group));
            else if (word.group != group)
                fail($sformatf("solver reads pilot word %0d for group %0d, but ingest last wrote it for group %0d",
                               address, group, word.group));
        end
        if (checks_on && !core_reset_watch && dut.pram_we) begin
            port_writes++;
            if (pilot_words_due.size() == 0) begin
                fail($sformatf("ingest writes pilot word %0d with no pilot index due", address));
            end else begin
                word = pilot_words_due.pop_front();
                if (address % 24 != word.tone)
                    fail($sformatf("ingest writes tone %0d of group %0d at word %0d", word.tone, word.group, address));
                pilot_word[address] = word;
                slot_ordinal[address / 24] = word.ordinal;
            end
        end
    end
`endif

    // ========================================================================
    // Script helpers
    // ========================================================================

    task automatic finish_run();
        // checks that could not run
        if (llr_checked == 0)
            fail("no LLR cycle was compared");
        if (symbols_checked == 0)
            fail("no symbol was checked");
`ifdef ITRIA_PILOT_PORT_CHECK
        if (port_reads == 0 || port_writes == 0)
            fail($sformatf("the pilot buffer port check saw %0d solver reads and %0d ingest writes", port_reads, port_writes));
        if (pilot_words_due.size() > 0)
            fail($sformatf("%0d pilot words taken but never written to the pilot buffer", pilot_words_due.size()));
        $display("%s: %0d solver reads of the pilot buffer checked against %0d ingest writes", test_name, port_reads, port_writes);
`else
        $display("%s: pilot buffer port check not compiled in", test_name);
`endif
        if (truth_symbols != truth_checked_symbols)
            fail($sformatf("%0d of %0d symbols with a planted channel could not be held to it",
                           truth_symbols - truth_checked_symbols, truth_symbols));
        if (open_symbols > 0 || stream_records[0].size() > 0 || stream_records[1].size() > 0)
            fail($sformatf("%0d symbols still open at the end", open_symbols));
        $display("%s: %0d symbols, %0d served and %0d interferer beats compared, %0d APB transfers (%0d with pslverr)",
                 test_name, symbols_checked, beats_checked[0], beats_checked[1], apb_count, apb_error_count);
        if (truth_estimates > 0)
            $display("%s: %0d estimates against the planted channel, worst error %0.2f LSB",
                     test_name, truth_estimates, truth_worst);
        if (start_stall_seen > 0)
            $display("%s: longest pil_ready stall at an idle symbol start %0d cycles", test_name, start_stall_worst);
        if (balance_worst >= 0)
            $display("%s: streams of a balanced symbol at most %0d beats apart", test_name, balance_worst);
        if (sideband_checked == 0)
            fail("no sideband was compared after a reset");
        $display("%s: %0d stream cycles compared with a zero sideband after reset", test_name, sideband_checked);
        if (idle_checked == 0)
            fail("no stream cycle without a beat was compared");
        if (apb_idle_checked == 0)
            fail("no APB output was compared between transfers");
        $display("%s: %0d stream cycles without a beat held to the cycle before", test_name, idle_checked);
        $display("%s: %0d pclk cycles of APB outputs judged, between transfers and at their ends", test_name, apb_idle_checked);
        $display("%s: %0d LLR cycles compared", test_name, llr_checked);
        finished = 1'b1;
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL: %s, %0d errors", test_name, error_count);
        $finish;
    endtask

    task automatic clk_cycles(int count);
        repeat (count)
            @(posedge clk);
    endtask

    task automatic pclk_cycles(int count);
        repeat (count)
            @(posedge pclk);
    endtask

    // both resets at power-up
    task automatic power_up();
        shadow_reset();
        for (int w = 0; w < 256; w++) begin
            coef_now[w] = '0;
            coef_known[w] = 1'b0;
            coef_doubt[w] = 1'b0;
        end
        rst_n = 1'b0;
        presetn = 1'b0;
        #40.3;
        presetn = 1'b1;
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        sideband_idle = '{1, 1};
        pclk_cycles(6);
        checks_on = 1'b1;
    endtask

    task automatic core_reset_fall();
        @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        reset_fall.push_back($realtime);
        reset_fall_cycle = cycle;
        reset_edges_low = 0;
        core_reset_watch = 1'b1;
        core_reset_clear = 1'b0;
        shadow_reset();
        note("rst_n falls");
    endtask

    task automatic core_reset_rise();
        @(posedge clk);
        #0.3;
        rst_n = 1'b1;
        reset_rise.push_back($realtime);
        sideband_idle = '{1, 1};
        note("rst_n rises");
    endtask

    task automatic configure(sym_cfg_t cfg);
        write_reg(REG_NPRB, cfg.nprb);
        write_reg(REG_START_PRB, cfg.start_prb);
        write_reg(REG_CINIT0, {1'b0, cfg.cinit0});
        write_reg(REG_CINIT1, {1'b0, cfg.cinit1});
        write_reg(REG_SERVED, {28'd0, cfg.served});
        write_reg(REG_THRESH, {16'd0, cfg.thresh});
    endtask

    task automatic load_words(coef_table_t words, int first, int count);
        bit error;

        for (int w = first; w < first + count; w++)
            apb_write(COEF_BASE + 12'(4 * w), words[w], error);
    endtask

    // the least-squares blocks of the active sets in mask
    task automatic load_lsq(logic [3:1] sets);
        for (int set = 1; set <= 3; set++)
            if (sets[set])
                load_words(lsq, 72 * (set - 1), 72);
    endtask

    function automatic sym_cfg_t make_cfg(int nprb, int start_prb, logic [30:0] cinit0, logic [30:0] cinit1,
                                          logic [3:0] served, logic [15:0] thresh, logic [15:0] noise);
        sym_cfg_t cfg;

        cfg.nprb = nprb;
        cfg.start_prb = start_prb;
        cfg.cinit0 = cinit0;
        cfg.cinit1 = cinit1;
        cfg.served = served;
        cfg.thresh = thresh;
        cfg.noise = noise;
        return cfg;
    endfunction

    // queue the beats of one stimulus, the first held until gate opens
    function automatic int send(pilot_symbol stim, int gate);
        int index;

        index = stims.size();
        stims.push_back(stim);
        foreach (stim.beats[k]) begin
            source_item_t item;

            item.data = stim.beats[k];
            item.first = k == 0;
            foreach (stim.stray_first[n])
                if (stim.stray_first[n] == k)
                    item.first = 1'b1;
            item.noise = k == 0 ? stim.cfg.noise : 16'(jitter.word());
            item.gate = k == 0 ? gate : 0;
            item.symbol = index;
            item.index = k;
            item.hold = 1'b0;
            item.hold_cycles = 0;
            source_queue.push_back(item);
        end
        return index;
    endfunction

    // beats that the block must discard
    function automatic void send_junk(int count, bit first, int gate);
        for (int k = 0; k < count; k++) begin
            source_item_t item;

            item.data = {jitter.word(), jitter.word(), jitter.word()};
            item.first = first && k == 0;
            item.noise = 16'(jitter.word());
            item.gate = k == 0 ? gate : 0;
            item.symbol = -1;
            item.index = k;
            item.hold = 1'b0;
            item.hold_cycles = 0;
            source_queue.push_back(item);
        end
    endfunction

    task automatic wait_started(int count, int limit);
        int waited;

        waited = 0;
        while (symbols_started < count && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (symbols_started < count)
            fail($sformatf("symbol %0d has not started after %0d cycles", count - 1, limit));
    endtask

    task automatic wait_frames(int count, int limit);
        int waited;

        waited = 0;
        while (frames_done < count && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (frames_done < count)
            fail($sformatf("the source has not sent symbol %0d after %0d cycles", count - 1, limit));
    endtask

    task automatic wait_idle(int limit);
        int waited;

        waited = 0;
        while ((source_queue.size() > 0 || source_presenting || open_symbols > 0 || apb_active || apb_queue.size() > 0) &&
               waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("not idle after %0d cycles: %0d beats to send, %0d symbols open (served %0d, interferer %0d records)",
                           limit, source_queue.size(), open_symbols, stream_records[0].size(), stream_records[1].size()));
    endtask

    // the block has closed every symbol; beats may still wait at a gate
    task automatic wait_quiet(int limit);
        int waited;

        waited = 0;
        while ((open_symbols > 0 || apb_active || apb_queue.size() > 0) && waited < limit) begin
            @(posedge clk);
            waited++;
        end
        if (waited >= limit)
            fail($sformatf("%0d symbols still open after %0d cycles", open_symbols, limit));
    endtask

    task automatic enable();
        write_reg(REG_CTRL, 32'd1);
    endtask

    // random channel of port p over a range of groups
    function automatic void plant_range(pilot_symbol stim, int p, int first, int last, real magnitude, real slope);
        for (int grp = first; grp <= last && grp < stim.groups; grp++)
            stim.plant(rng, grp, p, magnitude * (0.6 + 0.4 * rng.uniform()), slope);
    endfunction

    // noiseless symbol checked against its planted channel
    function automatic pilot_symbol truth_symbol(string name, sym_cfg_t cfg);
        pilot_symbol stim;

        stim = new(name, cfg);
        stim.truth = 1'b1;
        stim.truth_detect = 1'b1;
        for (int p = 0; p < 4; p++)
            if (cfg.served[p])
                plant_range(stim, p, 0, stim.groups - 1, 400.0, 0.8);
        return stim;
    endfunction

    // ========================================================================
    // Runs
    // ========================================================================

    int gate_next = 0;

    function automatic symbol_record record_of(pilot_symbol stim);
        foreach (open_records[n])
            if (open_records[n].stim == stim)
                return open_records[n];
        foreach (done_records[n])
            if (done_records[n].stim == stim)
                return done_records[n];
        return null;
    endfunction

    // wait until a stream has closed the symbol of stim
    task automatic wait_closed(pilot_symbol stim, int s, int limit, output bit closed);
        symbol_record record;
        int waited;

        closed = 1'b0;
        for (waited = 0; waited < limit; waited++) begin
            record = record_of(stim);
            if (record != null && record.closed[s]) begin
                closed = 1'b1;
                return;
            end
            @(posedge clk);
        end
    endtask

    // symbols back to back, each with its own settings written while the
    // one before it streams
    task automatic play(pilot_symbol list [$], bit paced = 1'b0);
        int base;
        int index;
        int gates [$];

        base = symbols_started;
        configure(list[0].cfg);
        enable();
        index = send(list[0], 0);
        if (paced)
            pace_groups(index);
        for (int n = 1; n < list.size(); n++) begin
            gate_next++;
            gates.push_back(gate_next);
            index = send(list[n], gate_next);
            if (paced)
                pace_groups(index);
        end
        for (int n = 1; n < list.size(); n++) begin
            wait_started(base + n, 100000);
            configure(list[n].cfg);
            gate_open = gates[n - 1];
        end
    endtask

    function automatic pilot_symbol craft_symbol(string name, sym_cfg_t cfg);
        pilot_symbol stim;

        stim = new(name, cfg);
        return stim;
    endfunction

    function automatic void finish_craft(pilot_symbol stim);
        if (!stim.craft())
            fail($sformatf("stimulus %s holds a pilot that 12-bit samples cannot carry", stim.name));
    endfunction

    // closing rule of spec 2.8 that a symbol is meant to exercise
    localparam int SHAPE_CLOSING_ONLY = 0;
    localparam int SHAPE_CLOSING_AFTER = 1;
    localparam int SHAPE_LAST_ESTIMATE = 2;

    function automatic void check_shape(pilot_symbol stim, int s, int shape);
        expectation own;
        int size;
        int seen;

        own = new();
        own.compute(stim.cfg, stim.beats, lsq);
        size = own.beats[s].size();
        if (size == 1 && own.beats[s][0].empty)
            seen = SHAPE_CLOSING_ONLY;
        else if (own.beats[s][size - 1].empty)
            seen = SHAPE_CLOSING_AFTER;
        else
            seen = SHAPE_LAST_ESTIMATE;
        if (seen != shape)
            fail($sformatf("stimulus %s closes its %s stream with shape %0d, meant %0d", stim.name, stream_name[s], seen, shape));
    endfunction

    // ------------------------------------------------------------------------
    // Three full-band symbols back to back
    // ------------------------------------------------------------------------

    task automatic run_workload();
        sym_cfg_t    cfg;
        pilot_symbol stim [3];
        symbol_record record [3];
        longint      close [3];
        longint      spacing;

        cfg = make_cfg(273, 0, 31'h01A2_B3C4, 31'h05E6_F701, 4'b0101, 16'd512, 16'd8);
        configure(cfg);
        load_lsq(3'b101);
        enable();
        for (int n = 0; n < 3; n++) begin
            stim[n] = new($sformatf("full band %0d", n), cfg);
            plant_range(stim[n], 0, 0, 68, 500.0, 0.2);
            plant_range(stim[n], 2, 0, 68, 500.0, 0.2);
            plant_range(stim[n], 1, 10 + 15 * n, 30 + 15 * n, 250.0, 0.2);
            plant_range(stim[n], 3, 5 + 20 * n, 12 + 20 * n, 250.0, 0.2);
            stim[n].synthesize(rng, 8.0);
            void'(send(stim[n], 0));
        end
        wait_idle(90000);

        // mean spacing of the last estimates
        for (int n = 0; n < 3; n++) begin
            record[n] = record_of(stim[n]);
            if (record[n] == null || !record[n].closed[0] || !record[n].closed[1]) begin
                fail($sformatf("full band %0d did not close", n));
                return;
            end
            close[n] = record[n].close_cycle[0] > record[n].close_cycle[1] ? record[n].close_cycle[0] : record[n].close_cycle[1];
            note($sformatf("full band %0d: first pilot at cycle %0d, last estimate at cycle %0d", n, record[n].start_cycle, close[n]));
        end
        spacing = (close[2] - close[0]) / 2;
        $display("FIGURE symbol_cycles %0d", spacing);
        if (spacing > SYMBOL_CYCLES_LIMIT)
            fail($sformatf("symbols are spaced by %0d cycles, over the limit of %0d", spacing, SYMBOL_CYCLES_LIMIT));
        if (spacing > SYMBOL_CYCLES_SPEC)
            fail($sformatf("symbols are spaced by %0d cycles, over the specified %0d", spacing, SYMBOL_CYCLES_SPEC));
    endtask

    // ------------------------------------------------------------------------
    // Solve schedule: one stream, one CDM group, late last beats
    // ------------------------------------------------------------------------

    // last estimate of a symbol on either stream, or -1 while open
    function automatic longint close_cycle(pilot_symbol stim);
        symbol_record record;

        record = record_of(stim);
        if (record == null || !record.closed[0] || !record.closed[1])
            return -1;
        return record.close_cycle[0] > record.close_cycle[1] ? record.close_cycle[0] : record.close_cycle[1];
    endfunction

    // Symbols of one setting back to back with the source and sinks ready.
    // The mean spacing of their last estimates is held to the solver cycles
    // that the reference gives, which must equal the stated figure. The
    // final symbol only follows: with nothing behind it, its last estimate
    // leaves up to 20 cycles early, so the spacing ends at the one before.
    task automatic back_to_back(string name, pilot_symbol list [$], int stated, int limit, output real spacing);
        expectation own;
        int         expected;
        longint     first;
        longint     last;

        own = new();
        own.compute(list[0].cfg, list[0].beats, lsq);
        expected = own.symbol_solve_cycles(list[0].cfg);
        if (expected != stated)
            fail($sformatf("%s: the stimulus needs %0d solver cycles a symbol, not %0d", name, expected, stated));

        configure(list[0].cfg);
        enable();
        foreach (list[n])
            void'(send(list[n], 0));
        wait_idle(limit);

        first = close_cycle(list[0]);
        last = close_cycle(list[list.size() - 2]);
        spacing = -1.0;
        if (first < 0 || last < 0) begin
            fail($sformatf("%s: a symbol did not close", name));
            return;
        end
        spacing = real'(last - first) / real'(list.size() - 2);
        $display("%s: %0d symbols of %0d PRBs spaced by %0.1f cycles, specified %0d", name, list.size() - 1,
                 list[0].cfg.nprb, spacing, stated);
        if (spacing > real'(stated))
            fail($sformatf("%s: symbols spaced by %0.1f cycles, over the specified %0d", name, spacing, stated));
    endtask

    // active ports of one CDM group in every group of a stimulus
    function automatic void check_cdm_active(pilot_symbol stim, int g, logic [1:0] wanted);
        expectation own;

        own = new();
        own.compute(stim.cfg, stim.beats, lsq);
        for (int grp = 0; grp < own.detected.size(); grp++)
            if ((stim.cfg.served[2 * g +: 2] | own.detected[grp][2 * g +: 2]) != wanted)
                fail($sformatf("stimulus %s group %0d: CDM group %0d has active ports %02b, not %02b", stim.name, grp, g,
                               stim.cfg.served[2 * g +: 2] | own.detected[grp][2 * g +: 2], wanted));
    endfunction

    // Hold the beat that completes each group until the solver would have
    // finished the group before it, give or take an offset from the list.
    int pace_offsets [12] = '{0, 2, -3, 5, 1, 9, -6, 3, 14, 0, 7, 20};
    int pace_count        = 0;
    int pace_carry        = 0;

    function automatic void pace_groups(int index);
        pilot_symbol stim;
        expectation  own;
        int          completing [$];
        int          wait_cycles [$];

        stim = stims[index];
        own = new();
        own.compute(stim.cfg, stim.beats, lsq);
        for (int grp = 0; grp < stim.groups; grp++) begin
            completing.push_back(48 * grp + 2 * group_tones(int'(stim.cfg.nprb), grp) - 1);
            wait_cycles.push_back(pace_count == 0 ? 0 : pace_carry + pace_offsets[pace_count % 12]);
            pace_carry = own.group_solve_cycles(stim.cfg, grp);
            pace_count++;
        end
        foreach (source_queue[n]) begin
            if (source_queue[n].symbol != index)
                continue;
            foreach (completing[k]) begin
                if (source_queue[n].index == completing[k]) begin
                    source_queue[n].hold = 1'b1;
                    source_queue[n].hold_cycles = wait_cycles[k];
                end
            end
        end
    endfunction

    task automatic run_schedule();
        pilot_symbol list [$];
        pilot_symbol stim;
        sym_cfg_t    cfg;
        real         spacing;
        longint      start;

        // all four ports on the served stream
        load_lsq(3'b100);
        cfg = make_cfg(273, 0, 31'h0246_1357, 31'h0135_7246, 4'b1111, 16'd512, 16'd8);
        for (int n = 0; n < 4; n++) begin
            stim = new($sformatf("one stream %0d", n), cfg);
            for (int p = 0; p < 4; p++)
                plant_range(stim, p, 0, 68, 500.0, 0.2);
            stim.synthesize(rng, 8.0);
            list.push_back(stim);
        end
        back_to_back("one stream", list, SYMBOL_CYCLES_SPEC, 90000, spacing);

        // CDM group 1 empty in every group
        list.delete();
        cfg = make_cfg(273, 7, 31'h0777_0001, 31'h0001_0777, 4'b0011, 16'd1024, 16'd8);
        for (int n = 0; n < 4; n++) begin
            stim = new($sformatf("CDM group 1 empty %0d", n), cfg);
            plant_range(stim, 0, 0, 68, 500.0, 0.2);
            plant_range(stim, 1, 0, 68, 500.0, 0.2);
            stim.synthesize(rng, 8.0);
            check_cdm_active(stim, 1, 2'b00);
            list.push_back(stim);
        end
        back_to_back("CDM group 1 empty", list, 68 * cdm_solve_cycles(4) + cdm_solve_cycles(1), 50000, spacing);

        // the last beat of every group as late as the solver allows
        list.delete();
        load_lsq(3'b111);
        sink_ready_percent = '{90, 90};
        stim = truth_symbol("late last beats A", make_cfg(48, 3, 31'h0123_0321, 31'h0321_0123, 4'b0101, 16'd512, 16'd16));
        plant_range(stim, 1, 2, 6, 200.0, 0.3);
        plant_range(stim, 3, 5, 11, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);
        stim = truth_symbol("late last beats B", make_cfg(41, 0, 31'h0456_0654, 31'h0654_0456, 4'b1010, 16'd512, 16'd16));
        plant_range(stim, 0, 0, 3, 200.0, 0.3);
        plant_range(stim, 2, 7, 10, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);
        stim = truth_symbol("late last beats C", make_cfg(30, 50, 31'h0789_0987, 31'h0987_0789, 4'b0001, 16'd512, 16'd16));
        plant_range(stim, 1, 0, 7, 200.0, 0.3);
        plant_range(stim, 2, 3, 7, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);
        start = cycle;
        play(list, 1'b1);
        wait_idle(40000);
        $display("late last beats: %0d groups paced over %0d cycles", pace_count, cycle - start);
    endtask

    // ------------------------------------------------------------------------
    // Gaps on the source and stalls on both sinks
    // ------------------------------------------------------------------------

    // all four ports active in every group
    function automatic void check_four_active(pilot_symbol stim);
        expectation own;

        own = new();
        own.compute(stim.cfg, stim.beats, lsq);
        for (int grp = 0; grp < own.detected.size(); grp++)
            if ((stim.cfg.served | own.detected[grp]) != 4'b1111)
                fail($sformatf("stimulus %s group %0d has active ports %04b, not all four", stim.name, grp,
                               stim.cfg.served | own.detected[grp]));
    endfunction

    // ingest has taken no beat for quiet cycles in a row
    task automatic wait_ingest_stalled(int quiet, int limit);
        longint taken;
        int     still;
        int     waited;

        taken = pilots_taken;
        still = 0;
        for (waited = 0; waited < limit && still < quiet; waited++) begin
            @(posedge clk);
            still = pilots_taken == taken ? still + 1 : 0;
            taken = pilots_taken;
        end
        if (still < quiet)
            fail($sformatf("ingest still takes beats after %0d cycles with both sinks stalled", limit));
    endtask

    task automatic run_stalls();
        pilot_symbol list [$];
        pilot_symbol stim;
        sym_cfg_t    cfg;
        bit          closed;
        logic [31:0] data;
        bit          error;

        load_lsq(3'b111);
        sink_ready_percent = '{60, 45};
        sink_long_permille = '{3, 4};
        source_gap_percent = 20;
        source_long_gap_permille = 3;

        cfg = make_cfg(37, 3, 31'h0123_4567, 31'h0765_4321, 4'b0001, 16'd512, 16'd5);
        stim = new("stalls A", cfg);
        plant_range(stim, 0, 0, 9, 500.0, 0.3);
        plant_range(stim, 1, 2, 5, 250.0, 0.3);
        plant_range(stim, 3, 0, 9, 250.0, 0.3);
        plant_range(stim, 2, 4, 6, 250.0, 0.3);
        stim.stray_first = '{7, 100, 250, 443};
        stim.synthesize(rng, 6.0);
        list.push_back(stim);

        cfg = make_cfg(21, 40, 31'h0000_0BAD, 31'h3000_0001, 4'b1100, 16'd700, 16'd5);
        stim = new("stalls B", cfg);
        plant_range(stim, 2, 0, 5, 500.0, 0.3);
        plant_range(stim, 3, 0, 5, 500.0, 0.3);
        plant_range(stim, 0, 1, 3, 250.0, 0.3);
        stim.synthesize(rng, 6.0);
        list.push_back(stim);

        cfg = make_cfg(30, 0, 31'h1111_1111, 31'h2222_2222, 4'b0110, 16'd512, 16'd5);
        stim = new("stalls C", cfg);
        plant_range(stim, 1, 0, 7, 500.0, 0.3);
        plant_range(stim, 2, 0, 7, 500.0, 0.3);
        plant_range(stim, 0, 0, 7, 250.0, 0.3);
        plant_range(stim, 3, 3, 4, 250.0, 0.3);
        stim.synthesize(rng, 6.0);
        list.push_back(stim);
        play(list);
        wait_idle(60000);

        // each stream goes on while the other sink is stalled
        source_gap_percent = 0;
        source_long_gap_permille = 0;
        for (int s = 0; s < 2; s++) begin
            cfg = make_cfg(16, 2, 31'h0ABC_DEF0, 31'h0FED_CBA0, 4'b0001, 16'd512, 16'd5);
            stim = new($sformatf("%s sink stalled", stream_name[s]), cfg);
            plant_range(stim, 0, 0, 3, 500.0, 0.3);
            plant_range(stim, 3, 0, 3, 250.0, 0.3);
            stim.synthesize(rng, 6.0);
            configure(cfg);
            sink_force[s] = 0;
            sink_force[1 - s] = 1;
            void'(send(stim, 0));
            wait_closed(stim, 1 - s, 8000, closed);
            if (!closed)
                fail($sformatf("the %s stream did not finish a 4-group symbol while the %s sink was stalled",
                               stream_name[1 - s], stream_name[s]));

            // busy until both streams have closed
            apb_read(12'(4 * REG_STATUS), data, error);
            sink_force = '{-1, -1};
            wait_idle(20000);
        end

        // Both sinks stalled: the estimate ring and then the pilot ring fill
        // before ingest stops. On release both streams drain in turn.
        cfg = make_cfg(48, 5, 31'h0314_1592, 31'h0271_8281, 4'b0101, 16'd512, 16'd5);
        stim = new("both sinks stalled", cfg);
        plant_range(stim, 0, 0, 11, 500.0, 0.3);
        plant_range(stim, 2, 0, 11, 500.0, 0.3);
        plant_range(stim, 1, 0, 11, 300.0, 0.3);
        plant_range(stim, 3, 0, 11, 300.0, 0.3);
        stim.synthesize(rng, 6.0);
        stim.balanced = 1'b1;
        check_four_active(stim);
        configure(cfg);
        sink_force = '{0, 0};
        void'(send(stim, 0));
        wait_ingest_stalled(1500, 20000);
        note($sformatf("both sinks stalled: ingest stops after %0d beats of the symbol", frame_index));
        if (frame_index < 2 * RING_GROUPS * GROUP_BEATS)
            fail($sformatf("ingest stops after %0d beats with both sinks stalled, fewer than the %0d that two rings of %0d groups hold",
                           frame_index, 2 * RING_GROUPS * GROUP_BEATS, RING_GROUPS));
        sink_force = '{1, 1};
        wait_idle(20000);
        sink_force = '{-1, -1};

        // Full-band symbols with every port active while both sinks stall at
        // random and for long spells, so that steps with two estimate writes
        // for one antenna meet stalled readers
        list.delete();
        cfg = make_cfg(273, 9, 31'h0ACE_0BDF, 31'h0BDF_0ACE, 4'b0101, 16'd512, 16'd8);
        stim = new("full band stalled", cfg);
        for (int p = 0; p < 4; p++)
            plant_range(stim, p, 0, 68, p % 2 ? 300.0 : 500.0, 0.2);
        stim.synthesize(rng, 8.0);
        check_four_active(stim);
        list.push_back(stim);
        cfg = make_cfg(273, 2, 31'h0BDF_0ACE, 31'h0ACE_0BDF, 4'b1111, 16'd512, 16'd8);
        stim = new("full band on one stream stalled", cfg);
        for (int p = 0; p < 4; p++)
            plant_range(stim, p, 0, 68, 500.0, 0.2);
        stim.synthesize(rng, 8.0);
        list.push_back(stim);
        sink_ready_percent = '{55, 40};
        sink_long_permille = '{1, 1};
        play(list);
        wait_idle(150000);
    endtask

    // ------------------------------------------------------------------------
    // Core reset alone
    // ------------------------------------------------------------------------

    task automatic run_reset_core();
        real          offset [5] = '{3.0, 12.0, 21.0, 33.0, 47.0};
        sym_cfg_t     cfg;
        pilot_symbol  first;
        pilot_symbol  interrupted;
        pilot_symbol  after;
        source_item_t rest [$];
        int           half;
        int           id;
        apb_result_t  result;
        logic [31:0]  data;
        bit           error;
        pilot_symbol  closing;

        // A symbol with no estimate leaves both streams on a closing beat,
        // whose last and empty flags the next reset must clear.
        cfg = make_cfg(4, 0, 31'h0000_1111, 31'h0000_2222, 4'b0000, 16'd512, 16'd16);
        closing = truth_symbol("closing beats only", cfg);
        closing.synthesize(rng, 0.0);
        check_shape(closing, 0, SHAPE_CLOSING_ONLY);
        check_shape(closing, 1, SHAPE_CLOSING_ONLY);
        configure(cfg);
        enable();
        void'(send(closing, 0));
        wait_idle(5000);
        if (est_srv_empty !== 1'b1 || est_int_empty !== 1'b1)
            fail("the streams do not rest on an empty closing beat before the reset");

        // short pulses while a register write is in the core
        for (int k = 0; k < 5; k++) begin
            id = apb_post(1'b1, 12'(4 * REG_THRESH), 32'h1230 + k);
            while (!(apb_active && apb_now.id == id))
                @(posedge pclk);
            #(offset[k]);
            core_reset_fall();
            clk_cycles(7);
            core_reset_rise();
            apb_wait(id, result);
            note($sformatf("THRESH write with an 8-cycle rst_n pulse %0.0f ns into it: pslverr %0d", offset[k], result.error));
            pclk_cycles(2);
            error = 1'b1;
            for (int tries = 0; tries < 8 && error; tries++)
                apb_read(12'(4 * REG_THRESH), data, error);
            if (error)
                fail("THRESH reads end with pslverr long after a short rst_n pulse");
        end

        // traffic, then rst_n in the middle of it
        cfg = make_cfg(40, 11, 31'h0246_8ACE, 31'h013579BD, 4'b0101, 16'd512, 16'd16);
        first = truth_symbol("before reset", cfg);
        plant_range(first, 1, 3, 6, 200.0, 0.3);
        plant_range(first, 3, 0, 2, 200.0, 0.3);
        first.synthesize(rng, 0.0);
        interrupted = truth_symbol("interrupted", cfg);
        plant_range(interrupted, 1, 0, 9, 200.0, 0.3);
        interrupted.synthesize(rng, 0.0);
        load_lsq(3'b101);
        configure(cfg);
        enable();
        sink_ready_percent = '{70, 70};
        void'(send(first, 0));
        void'(send(interrupted, 0));
        wait_started(2, 60000);
        while (record_of(first) != null && !record_of(first).closed[0])
            @(posedge clk);
        clk_cycles(300);
        sink_ready_percent = '{100, 100};
        core_reset_fall();

        // The rest of the interrupted symbol goes on, with a discarded
        // pil_first symbol and the settings between its two halves.
        clk_cycles(6);
        rest = source_queue;
        source_queue.delete();
        half = rest.size() / 2;
        for (int k = 0; k < half; k++)
            source_queue.push_back(rest[k]);
        send_junk(48, 1'b1, 0);
        rest[half].gate = ++gate_next;
        for (int k = half; k < rest.size(); k++)
            source_queue.push_back(rest[k]);

        // accesses while the core is in reset
        pclk_cycles(5);
        write_reg(REG_SERVED, 32'hF);
        apb_read(12'(4 * REG_CTRL), data, error);
        apb_write(COEF_BASE + 12'(4 * 5), 32'h0005_4321, error);
        apb_read(COEF_BASE + 12'(4 * 7), data, error);
        pclk_cycles(4);
        core_reset_rise();

        // an access in the first pclk cycle after the reset
        id = apb_post(1'b1, 12'(4 * REG_THRESH), 32'h0321);
        apb_wait(id, result);
        note($sformatf("THRESH write in the first pclk cycle after rst_n: pslverr %0d", result.error));
        pclk_cycles(6);
        read_all_registers();
        apb_read(COEF_BASE + 12'(4 * 5), data, error);

        // settings back, then the discarded half and a new symbol
        cfg = make_cfg(24, 30, 31'h0135_7924, 31'h0468_ACE0, 4'b0100, 16'd512, 16'd16);
        after = truth_symbol("after reset", cfg);
        plant_range(after, 3, 1, 4, 200.0, 0.3);
        after.synthesize(rng, 0.0);
        void'(send(after, ++gate_next));
        while (source_queue.size() > 0 && source_queue[0].gate == 0)
            @(posedge clk);
        configure(cfg);
        enable();
        gate_open = gate_next - 1;
        while (source_queue.size() > 0 && source_queue[0].gate != gate_next)
            @(posedge clk);
        gate_open = gate_next;
        wait_idle(30000);
        if (symbols_started != 4)
            fail($sformatf("%0d symbols started, expected 4", symbols_started));
    endtask

    // ------------------------------------------------------------------------
    // APB reset alone
    // ------------------------------------------------------------------------

    task automatic run_reset_apb();
        pilot_symbol list [$];
        pilot_symbol stim;
        sym_cfg_t    cfg [2];
        int          id;
        int          next;
        apb_result_t result;

        cfg[0] = make_cfg(32, 5, 31'h0555_0AAA, 31'h0AAA_0555, 4'b0101, 16'd512, 16'd16);
        cfg[1] = make_cfg(20, 9, 31'h0077_7000, 31'h0700_0077, 4'b0011, 16'd600, 16'd16);
        stim = truth_symbol("APB reset E", cfg[0]);
        plant_range(stim, 1, 2, 5, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);
        stim = truth_symbol("APB reset F", cfg[1]);
        plant_range(stim, 2, 0, 2, 200.0, 0.3);
        plant_range(stim, 3, 2, 4, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);
        load_lsq(3'b111);
        sink_ready_percent = '{70, 70};
        configure(cfg[0]);
        enable();
        void'(send(list[0], 0));
        void'(send(list[1], ++gate_next));
        wait_started(1, 20000);

        // in the access phase of a write
        id = apb_post(1'b1, 12'(4 * REG_THRESH), 32'h0345);
        while (!(apb_active && apb_access && apb_now.id == id))
            @(posedge pclk);
        #4.0;
        presetn = 1'b0;
        note("presetn falls in the access phase of a THRESH write");
        next = apb_post(1'b0, 12'(4 * REG_THRESH), 32'd0);
        pclk_cycles(3);
        #2.0;
        presetn = 1'b1;
        apb_wait(next, result);
        if (result.error)
            fail("read in the first pclk cycle after presetn ended with pslverr");

        // in the setup phase of a read
        id = apb_post(1'b0, 12'(4 * REG_SERVED), 32'd0);
        while (!(apb_active && !apb_access && apb_now.id == id))
            @(posedge pclk);
        #3.0;
        presetn = 1'b0;
        note("presetn falls in the setup phase of a SERVED read");
        next = apb_post(1'b1, 12'(4 * REG_CINIT1), 32'h0BEE_F000);
        pclk_cycles(2);
        #7.0;
        presetn = 1'b1;
        apb_wait(next, result);
        if (result.error)
            fail("write in the first pclk cycle after presetn ended with pslverr");

        // in the access phase of a table read while busy
        id = apb_post(1'b0, COEF_BASE + 12'(4 * 3), 32'd0);
        while (!(apb_active && apb_access && apb_now.id == id))
            @(posedge pclk);
        #6.0;
        presetn = 1'b0;
        note("presetn falls in the access phase of a COEF read");
        next = apb_post(1'b0, 12'(4 * REG_STATUS), 32'd0);
        pclk_cycles(4);
        #1.0;
        presetn = 1'b1;
        apb_wait(next, result);

        // the next symbol's settings, then it starts
        configure(cfg[1]);
        gate_open = gate_next;
        wait_idle(40000);
        read_all_registers();
    endtask

    // ------------------------------------------------------------------------
    // Every active set in each CDM group
    // ------------------------------------------------------------------------

    // each active set from served ports, detected ports and both
    function automatic void check_set_coverage(pilot_symbol list [$]);
        bit    seen [2][4][4];
        string missing;

        foreach (list[n]) begin
            expectation own;

            own = new();
            own.compute(list[n].cfg, list[n].beats, lsq);
            for (int grp = 0; grp < own.detected.size(); grp++) begin
                for (int g = 0; g < 2; g++) begin
                    logic [1:0] served;
                    logic [1:0] found;
                    int set;
                    int kind;

                    served = list[n].cfg.served[2 * g +: 2];
                    found = own.detected[grp][2 * g +: 2];
                    set = int'(served | found);
                    if (found == 2'b00)
                        kind = 0;
                    else if (served == 2'b00)
                        kind = 1;
                    else if (served[0])
                        kind = 2;
                    else
                        kind = 3;
                    seen[g][set][kind] = 1'b1;
                end
            end
        end
        missing = "";
        for (int g = 0; g < 2; g++)
            for (int set = 1; set <= 3; set++)
                for (int kind = 0; kind < (set == 3 ? 4 : 2); kind++)
                    if (!seen[g][set][kind])
                        missing = {missing, $sformatf(" (CDM %0d, S %0d, kind %0d)", g, set, kind)};
        if (missing != "")
            fail({"stimulus misses active sets:", missing});
    endfunction

    task automatic run_active_sets();
        pilot_symbol list [$];
        pilot_symbol stim;

        load_lsq(3'b111);
        sink_ready_percent = '{80, 80};

        // served port 0; CDM group 1 unserved: none, port 2, port 3, both
        stim = truth_symbol("sets A", make_cfg(16, 0, 31'h0001_0001, 31'h0002_0002, 4'b0001, 16'd512, 16'd16));
        stim.plant(rng, 1, 1, 200.0, 0.3);
        stim.plant(rng, 3, 1, 200.0, 0.3);
        stim.plant(rng, 1, 2, 200.0, 0.3);
        stim.plant(rng, 2, 3, 200.0, 0.3);
        stim.plant(rng, 3, 2, 200.0, 0.3);
        stim.plant(rng, 3, 3, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);

        // second port of group 0 and first of group 1 served
        stim = truth_symbol("sets B", make_cfg(12, 7, 31'h0003_0003, 31'h0004_0004, 4'b0110, 16'd512, 16'd16));
        stim.plant(rng, 0, 0, 200.0, 0.3);
        stim.plant(rng, 2, 0, 200.0, 0.3);
        stim.plant(rng, 0, 3, 200.0, 0.3);
        stim.plant(rng, 2, 3, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);

        // both of group 0 served, second of group 1 served
        stim = truth_symbol("sets C", make_cfg(12, 13, 31'h0005_0005, 31'h0006_0006, 4'b1011, 16'd512, 16'd16));
        stim.plant(rng, 1, 2, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);

        // nothing served in group 0, detected ports alone
        stim = truth_symbol("sets D", make_cfg(12, 2, 31'h0007_0007, 31'h0008_0008, 4'b1000, 16'd512, 16'd16));
        stim.plant(rng, 0, 0, 200.0, 0.3);
        stim.plant(rng, 1, 1, 200.0, 0.3);
        stim.plant(rng, 2, 0, 200.0, 0.3);
        stim.plant(rng, 2, 1, 200.0, 0.3);
        stim.plant(rng, 0, 2, 200.0, 0.3);
        stim.plant(rng, 1, 2, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);

        // every port served
        stim = truth_symbol("sets E", make_cfg(8, 1, 31'h0009_0009, 31'h000A_000A, 4'b1111, 16'd512, 16'd16));
        stim.synthesize(rng, 0.0);
        list.push_back(stim);
        check_set_coverage(list);

        play(list);
        wait_idle(40000);
    endtask

    // ------------------------------------------------------------------------
    // Partial last groups with interferers in them
    // ------------------------------------------------------------------------

    // a port that only the threshold scaled by n detects
    task automatic check_scaled(pilot_symbol stim, int grp, int p);
        expectation own;
        int n;
        longint unsigned power;
        longint unsigned full;

        own = new();
        own.compute(stim.cfg, stim.beats, lsq);
        n = group_tones(int'(stim.cfg.nprb), grp);
        power = own.power[grp * 4 + p];
        full = longint'(stim.cfg.thresh) * longint'(stim.cfg.noise) * 24;
        if (!(power > own.level[grp] && power < full))
            fail($sformatf("stimulus %s: P %0d of port %0d in group %0d lies outside T(%0d) %0d and T(24) %0d",
                           stim.name, power, p, grp, n, own.level[grp], full));
    endtask

    task automatic run_partial();
        pilot_symbol list [$];
        pilot_symbol stim;
        real         magnitude [4] = '{0.0, 45.0, 28.0, 20.25};
        logic [3:0]  sets [5] = '{4'b1100, 4'b1001, 4'b0110, 4'b0011, 4'b1111};
        real         spacing [4];

        load_lsq(3'b111);
        sink_ready_percent = '{80, 80};

        // last groups of 1, 2 and 3 PRBs, interferers between T(n) and T(24)
        for (int r = 1; r <= 3; r++) begin
            int nprb;
            int last;

            nprb = 4 * (r + 1) + r;
            last = nprb / 4;
            stim = truth_symbol($sformatf("partial %0d", r),
                                make_cfg(nprb, 4 * r, 31'h0100_0000 + r, 31'h0200_0000 + r, r == 2 ? 4'b0100 : 4'b0001,
                                         16'd512, 16'd100));
            for (int grp = 0; grp < last; grp++)
                stim.plant(rng, grp, r == 2 ? 1 : 3, 60.0, 0.0);
            stim.plant(rng, last, 1, magnitude[r], 0.0);
            stim.plant(rng, last, 3, magnitude[r], 0.0);
            if (r == 2)
                stim.plant(rng, last, 0, magnitude[r], 0.0);
            stim.synthesize(rng, 0.0);
            check_scaled(stim, last, 3);
            check_scaled(stim, last, 1);
            list.push_back(stim);
        end

        // one PRB alone, served ports only in CDM group 1
        stim = truth_symbol("one PRB", make_cfg(1, 272, 31'h0300_0003, 31'h0400_0004, 4'b1100, 16'd512, 16'd100));
        stim.plant(rng, 0, 0, 45.0, 0.0);
        stim.synthesize(rng, 0.0);
        check_scaled(stim, 0, 0);
        list.push_back(stim);

        play(list);
        wait_idle(40000);

        // Symbols of 1 to 3 PRBs with served and detected ports, and symbols
        // whose partial last group has detected ports only
        list.delete();
        for (int r = 1; r <= 3; r++) begin
            for (int c = 0; c < 5; c++) begin
                logic [3:0] active;
                logic [3:0] served;

                active = sets[c];
                served = active & (c % 2 ? 4'b1010 : 4'b0101);
                stim = truth_symbol($sformatf("%0d PRBs, active %04b", r, active),
                                    make_cfg(r, 50 * c + r, 31'h0110_0000 + 8 * r + c, 31'h0220_0000 + 8 * r + c, served,
                                             16'd512, 16'd16));
                for (int p = 0; p < 4; p++)
                    if (active[p] && !served[p])
                        stim.plant(rng, 0, p, 200.0, 0.3);
                stim.synthesize(rng, 0.0);
                list.push_back(stim);

                stim = truth_symbol($sformatf("%0d PRBs last, active %04b", 4 + r, active),
                                    make_cfg(4 + r, 60 * c + r, 31'h0330_0000 + 8 * r + c, 31'h0440_0000 + 8 * r + c, 4'b0000,
                                             16'd512, 16'd16));
                for (int p = 0; p < 4; p++) begin
                    if (sets[(c + 2) % 5][p])
                        stim.plant(rng, 0, p, 200.0, 0.3);
                    if (active[p])
                        stim.plant(rng, 1, p, 200.0, 0.3);
                end
                stim.synthesize(rng, 0.0);
                list.push_back(stim);
            end
        end
        check_partial_sets(list);
        play(list);
        wait_idle(40000);

        // Solver cycles of a group of 1, 2 and 3 PRBs, from the spacing of
        // symbols of two full groups with and without a partial group
        sink_ready_percent = '{100, 100};
        for (int r = 0; r <= 3; r++) begin
            sym_cfg_t cfg;
            int       stated;

            list.delete();
            cfg = make_cfg(8 + r, 20 * r, 31'h0550_0000 + r, 31'h0660_0000 + r, 4'b0101, 16'd512, 16'd16);
            for (int n = 0; n < 4; n++) begin
                stim = truth_symbol($sformatf("%0d PRBs spaced %0d", 8 + r, n), cfg);
                stim.synthesize(rng, 0.0);
                list.push_back(stim);
            end
            stated = 4 * cdm_solve_cycles(4) + (r > 0 ? 2 * cdm_solve_cycles(r) : 0);
            back_to_back($sformatf("%0d PRBs", 8 + r), list, stated, 10000, spacing[r]);
            if (r > 0)
                $display("groups of %0d PRBs: %0.1f solver cycles per CDM group, specified %0d", r,
                         (spacing[r] - spacing[0]) / 2.0, cdm_solve_cycles(r));
        end
    endtask

    // each active set in both CDM groups of a group of 1, 2 and 3 PRBs
    function automatic void check_partial_sets(pilot_symbol list [$]);
        bit    seen [3][2][4];
        string missing;

        foreach (list[n]) begin
            expectation own;

            own = new();
            own.compute(list[n].cfg, list[n].beats, lsq);
            for (int grp = 0; grp < own.detected.size(); grp++) begin
                int         prbs;
                logic [3:0] active;

                prbs = group_tones(int'(list[n].cfg.nprb), grp) / 6;
                if (prbs == 4)
                    continue;
                active = list[n].cfg.served | own.detected[grp];
                for (int g = 0; g < 2; g++)
                    seen[prbs - 1][g][int'(active[2 * g +: 2])] = 1'b1;
            end
        end
        missing = "";
        for (int r = 1; r <= 3; r++)
            for (int g = 0; g < 2; g++)
                for (int set = 0; set < 4; set++)
                    if (!seen[r - 1][g][set])
                        missing = {missing, $sformatf(" (%0d PRBs, CDM %0d, S %0d)", r, g, set)};
        if (missing != "")
            fail({"stimulus misses active sets:", missing});
    endfunction

    // ------------------------------------------------------------------------
    // Scrambling settings per CDM group, written late
    // ------------------------------------------------------------------------

    task automatic run_cinit();
        pilot_symbol stim [4];
        sym_cfg_t    cfg [4];
        int          id;

        cfg[0] = make_cfg(12, 17, 31'h02D1_B3A5, 31'h05A0_F1E3, 4'b0101, 16'd512, 16'd16);
        cfg[1] = make_cfg(16, 511, 31'h7FFF_FFFF, 31'h0000_0001, 4'b1010, 16'd512, 16'd16);
        cfg[2] = make_cfg(8, 100, 31'h0123_4567, 31'h0123_4566, 4'b0101, 16'd512, 16'd16);
        cfg[3] = make_cfg(8, 250, 31'h3C3C_3C3C, 31'h43C3_C3C3, 4'b0101, 16'd512, 16'd16);
        for (int n = 0; n < 4; n++) begin
            stim[n] = truth_symbol($sformatf("cinit %0d", n), cfg[n]);
            stim[n].plant(rng, 0, n % 2 ? 0 : 3, 200.0, 0.3);
            stim[n].plant(rng, 1, n % 2 ? 2 : 1, 200.0, 0.3);
            stim[n].synthesize(rng, 0.0);
        end
        load_lsq(3'b111);
        configure(cfg[0]);
        enable();
        void'(send(stim[0], 0));
        void'(send(stim[1], ++gate_next));

        // after the last pilot, well before the next first one; the block is
        // idle at the start so that the Gold stall for START_PRB 511 shows
        wait_frames(1, 20000);
        configure(cfg[1]);
        wait_quiet(20000);
        gate_open = gate_next;
        void'(send(stim[2], ++gate_next));

        // the next symbol's scrambling written during this one's Gold advance
        wait_started(2, 20000);
        write_reg(REG_CINIT0, {1'b0, cfg[2].cinit0});
        write_reg(REG_CINIT1, {1'b0, cfg[2].cinit1});
        write_reg(REG_START_PRB, cfg[2].start_prb);

        // close to the first pilot: written after the frame, first pilot
        // presented as soon as the write ends
        wait_frames(2, 20000);
        write_reg(REG_NPRB, cfg[2].nprb);
        write_reg(REG_SERVED, {28'd0, cfg[2].served});
        write_reg(REG_CINIT1, {1'b0, cfg[2].cinit1});
        gate_open = gate_next;
        void'(send(stim[3], ++gate_next));

        // CINIT1 still on its way when the first pilot is presented
        wait_frames(3, 20000);
        write_reg(REG_NPRB, cfg[3].nprb);
        write_reg(REG_START_PRB, cfg[3].start_prb);
        write_reg(REG_CINIT0, {1'b0, cfg[3].cinit0});
        id = apb_post(1'b1, 12'(4 * REG_CINIT1), {1'b0, cfg[3].cinit1});
        while (!(apb_active && apb_now.id == id))
            @(posedge clk);
        clk_cycles(8);
        gate_open = gate_next;
        wait_idle(20000);
    endtask

    // ------------------------------------------------------------------------
    // Interferers in scattered groups, or none
    // ------------------------------------------------------------------------

    task automatic run_scattered();
        pilot_symbol list [$];
        pilot_symbol stim;

        load_lsq(3'b111);
        sink_ready_percent = '{75, 60};

        // groups 0, 2 and the last one
        stim = truth_symbol("scattered last", make_cfg(20, 0, 31'h0000_1357, 31'h0000_2468, 4'b0001, 16'd512, 16'd16));
        stim.plant(rng, 0, 3, 200.0, 0.3);
        stim.plant(rng, 2, 3, 200.0, 0.3);
        stim.plant(rng, 1, 1, 200.0, 0.3);
        stim.plant(rng, 4, 3, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        check_shape(stim, 1, SHAPE_LAST_ESTIMATE);
        list.push_back(stim);

        // none in the last group, so a closing beat follows
        stim = truth_symbol("scattered early", make_cfg(22, 3, 31'h0000_0101, 31'h0000_0202, 4'b0100, 16'd512, 16'd16));
        stim.plant(rng, 0, 0, 200.0, 0.3);
        stim.plant(rng, 3, 1, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        check_shape(stim, 1, SHAPE_CLOSING_AFTER);
        list.push_back(stim);

        // no interferer at all
        stim = truth_symbol("no interferer", make_cfg(13, 6, 31'h0000_0303, 31'h0000_0404, 4'b1001, 16'd512, 16'd16));
        stim.synthesize(rng, 0.0);
        check_shape(stim, 1, SHAPE_CLOSING_ONLY);
        check_shape(stim, 0, SHAPE_LAST_ESTIMATE);
        list.push_back(stim);

        // nothing served, interferer in the last group
        stim = truth_symbol("nothing served", make_cfg(9, 9, 31'h0000_0505, 31'h0000_0606, 4'b0000, 16'd512, 16'd16));
        stim.plant(rng, 2, 2, 200.0, 0.3);
        stim.plant(rng, 0, 1, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        check_shape(stim, 0, SHAPE_CLOSING_ONLY);
        check_shape(stim, 1, SHAPE_LAST_ESTIMATE);
        list.push_back(stim);

        // no estimate at all
        stim = truth_symbol("empty", make_cfg(5, 12, 31'h0000_0707, 31'h0000_0808, 4'b0000, 16'd512, 16'd16));
        stim.synthesize(rng, 0.0);
        check_shape(stim, 0, SHAPE_CLOSING_ONLY);
        check_shape(stim, 1, SHAPE_CLOSING_ONLY);
        list.push_back(stim);

        // a single interferer in the middle group
        stim = truth_symbol("middle only", make_cfg(12, 0, 31'h0000_0909, 31'h0000_0A0A, 4'b0010, 16'd512, 16'd16));
        stim.plant(rng, 1, 2, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        check_shape(stim, 1, SHAPE_CLOSING_AFTER);
        list.push_back(stim);

        play(list);
        wait_idle(40000);
    endtask

    // ------------------------------------------------------------------------
    // Table and register writes while busy and near a symbol start
    // ------------------------------------------------------------------------

    task automatic run_busy_writes();
        pilot_symbol list [$];
        pilot_symbol stim;
        sym_cfg_t    cfg;
        logic [31:0] data;
        bit          error;
        int          id;
        int          word;
        int          offsets [8] = '{0, 6, 12, 16, 20, 26, 34, 50};
        apb_result_t result;

        load_lsq(3'b111);
        for (int w = 216; w < 224; w++)
            apb_write(COEF_BASE + 12'(4 * w), rng.word(), error);

        // idle accesses and every pslverr case
        read_all_registers();
        apb_read(COEF_BASE, data, error);
        apb_read(COEF_BASE + 12'(4 * 100), data, error);
        apb_read(COEF_BASE + 12'(4 * 219), data, error);
        apb_write(12'(4 * REG_STATUS), 32'h1, error);
        apb_write(12'(4 * REG_NPRB), 32'd0, error);
        apb_write(12'(4 * REG_NPRB), 32'd274, error);
        apb_write(12'(4 * REG_NPRB), 32'd511, error);
        apb_write(12'(4 * REG_NPRB), 32'd273, error);
        apb_write(12'(4 * REG_NPRB), 32'd1, error);
        apb_write(12'h020, 32'hFFFF_FFFF, error);
        apb_read(12'h020, data, error);
        apb_write(12'h3FC, 32'h1234_5678, error);
        apb_read(12'h3FC, data, error);
        apb_write(12'h800, 32'h1, error);
        apb_read(12'h800, data, error);
        apb_read(12'hFFC, data, error);
        apb_write(12'(4 * REG_CTRL), 32'hFFFF_FFFE, error);
        apb_write(12'(4 * REG_START_PRB), 32'hFFFF_FFFF, error);
        apb_write(12'(4 * REG_CINIT0), 32'hFFFF_FFFF, error);
        apb_write(12'(4 * REG_CINIT1), 32'h8000_0000, error);
        apb_write(12'(4 * REG_SERVED), 32'hFFFF_FFF5, error);
        apb_write(12'(4 * REG_THRESH), 32'hABCD_1234, error);
        apb_write(COEF_BASE + 12'(4 * 223), 32'hFFFF_FFFF, error);
        apb_write(12'h01B, 32'h3, error);
        read_all_registers();
        apb_read(12'h019, data, error);
        apb_read(COEF_BASE + 12'(4 * 223) + 12'd2, data, error);

        // back-to-back symbols with other settings, written while busy
        stim = truth_symbol("busy long", make_cfg(80, 0, 31'h0102_0304, 31'h0506_0708, 4'b0101, 16'd512, 16'd16));
        plant_range(stim, 1, 5, 9, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);
        stim = truth_symbol("busy short", make_cfg(11, 20, 31'h0A0B_0C0D, 31'h0E0F_0102, 4'b0010, 16'd600, 16'd16));
        stim.plant(rng, 1, 0, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);
        stim = truth_symbol("busy third", make_cfg(6, 3, 31'h0000_0033, 31'h0000_0044, 4'b1001, 16'd512, 16'd16));
        stim.plant(rng, 1, 2, 200.0, 0.3);
        stim.synthesize(rng, 0.0);
        list.push_back(stim);

        configure(list[0].cfg);
        enable();
        void'(send(list[0], 0));
        void'(send(list[1], ++gate_next));
        void'(send(list[2], ++gate_next));
        wait_started(1, 20000);
        configure(list[1].cfg);
        apb_write(COEF_BASE + 12'(4 * 10), 32'h0003_3CC3, error);
        apb_read(COEF_BASE + 12'(4 * 10), data, error);
        apb_read(COEF_BASE + 12'(4 * 250), data, error);
        apb_read(12'(4 * REG_STATUS), data, error);
        apb_write(12'(4 * REG_STATUS), 32'h0, error);
        write_reg(REG_NPRB, 32'd300);
        gate_open = gate_next - 1;
        wait_started(2, 40000);
        configure(list[2].cfg);
        gate_open = gate_next;
        wait_idle(40000);
        apb_read(12'(4 * REG_STATUS), data, error);
        apb_read(COEF_BASE + 12'(4 * 10), data, error);

        // a table write near the symbol start, one offset per symbol
        cfg = make_cfg(4, 0, 31'h0000_5555, 31'h0000_AAAA, 4'b0001, 16'd512, 16'd16);
        configure(cfg);
        foreach (offsets[k]) begin
            stim = new($sformatf("first pilot %0d cycles into a COEF write", offsets[k]), cfg);
            stim.plant(rng, 0, 0, 400.0, 0.5);
            stim.synthesize(rng, 0.0);
            void'(send(stim, ++gate_next));
            word = coef_word(1, 2, k % 2, k % 6);
            id = apb_post(1'b1, COEF_BASE + 12'(4 * word), lsq[word] ^ 32'h0000_03FF);
            while (!(apb_active && apb_now.id == id))
                @(posedge clk);
            clk_cycles(offsets[k]);
            gate_open = gate_next;
            apb_wait(id, result);
            note($sformatf("COEF[%0d] write with the first pilot %0d cycles into it: pslverr %0d", word, offsets[k], result.error));
            wait_idle(10000);
            apb_read(COEF_BASE + 12'(4 * word), data, error);
            apb_write(COEF_BASE + 12'(4 * word), lsq[word], error);
        end

        // a SERVED write near the symbol start
        foreach (offsets[k]) begin
            if (k % 2)
                continue;
            stim = new($sformatf("first pilot %0d cycles into a SERVED write", offsets[k]), cfg);
            stim.plant(rng, 0, 0, 400.0, 0.5);
            stim.plant(rng, 0, 1, 200.0, 0.5);
            stim.synthesize(rng, 0.0);
            void'(send(stim, ++gate_next));
            id = apb_post(1'b1, 12'(4 * REG_SERVED), 32'h3);
            while (!(apb_active && apb_now.id == id))
                @(posedge clk);
            clk_cycles(offsets[k]);
            gate_open = gate_next;
            apb_wait(id, result);
            wait_idle(10000);
            write_reg(REG_SERVED, 32'h1);
        end
    endtask

    // ------------------------------------------------------------------------
    // Rounding ties and saturation
    // ------------------------------------------------------------------------

    task automatic run_round_sat();
        coef_table_t words;
        pilot_symbol list [$];
        pilot_symbol stim;
        expectation  own;
        int          ties [14][2] = '{'{128, 0}, '{-128, 0}, '{384, -128}, '{-384, 128}, '{640, 384}, '{3968, 126},
                                      '{-3968, -126}, '{127, 129}, '{-129, -127}, '{1920, -1920}, '{-1920, 1920},
                                      '{2176, -1664}, '{0, -128}, '{-640, -896}};
        int          pattern [6];
        int          ties_up;
        int          ties_down;
        int          sat_high;
        int          sat_low;
        int          edge_high;
        int          edge_low;

        // one tap per tone in sets 1 and 2, all taps at the limits in set 3
        words = lsq;
        for (int pos = 0; pos < 6; pos++) begin
            for (int par = 0; par < 2; par++) begin
                for (int j = 0; j < 6; j++) begin
                    logic [9:0] unity;
                    logic [9:0] junk;

                    unity = j == pos ? (par ? 10'h3FF : 10'h001) : 10'h000;
                    junk = 10'(rng.word());
                    words[coef_word(1, pos, par, j)] = {12'd0, junk, unity};
                    words[coef_word(2, pos, par, j)] = {12'd0, unity, junk};
                    words[coef_word(3, pos, par, j)] = {12'd0, 10'h200, 10'h1FF};
                end
            end
        end
        load_words(words, 0, 216);

        // ties on both coefficient fields
        for (int n = 0; n < 2; n++) begin
            stim = craft_symbol($sformatf("ties %0d", n),
                                make_cfg(8, 20 * n, 31'h0F0F_0F0F + n, 31'h00F0_F0F0 + n, n ? 4'b1010 : 4'b0101,
                                         16'hFFFF, 16'hFFFF));
            for (int i = 0; i < 48; i++)
                for (int a = 0; a < 4; a++)
                    for (int g = 0; g < 2; g++) begin
                        int pick;

                        pick = (i * 7 + a * 3 + g * 5 + n) % 14;
                        stim.set_z(i, a, g, ties[pick][0], ties[pick][1]);
                    end
            finish_craft(stim);
            list.push_back(stim);
        end

        // sums at and beyond the 16-bit limits
        stim = craft_symbol("saturation", make_cfg(12, 33, 31'h0BAD_CAFE, 31'h0CAF_EBAD, 4'b1111, 16'hFFFF, 16'hFFFF));
        for (int i = 0; i < 72; i++) begin
            int grp;
            int t;

            grp = i / 24;
            t = i % 24;
            for (int g = 0; g < 2; g++) begin
                int sign;

                sign = (g == 0) == (grp != 1) ? 1 : -1;
                pattern = '{2730, 2730, 2730, 2730, 2732, 2732};
                stim.set_z(i, 0, g, sign * 2736, 0);
                stim.set_z(i, 1, g, sign * pattern[t % 6], 0);
                if (t % 6 == 5)
                    stim.set_z(i, 2, g, sign * 2730, 0);
                else
                    stim.set_z(i, 2, g, sign * 2731, 1);
                if (grp == 2)
                    stim.set_z(i, 3, g, rng.range(-1000, 1000) * 2, rng.range(-1000, 1000) * 2);
                else
                    stim.set_z(i, 3, g, grp == 1 ? 0 : sign * 4094, grp == 1 ? sign * 4094 : 0);
            end
        end
        finish_craft(stim);
        list.push_back(stim);

        // the stimulus must reach every corner
        ties_up = 0;
        ties_down = 0;
        sat_high = 0;
        sat_low = 0;
        edge_high = 0;
        edge_low = 0;
        foreach (list[n]) begin
            own = new();
            own.compute(list[n].cfg, list[n].beats, words);
            ties_up += own.ties_up;
            ties_down += own.ties_down;
            sat_high += own.sat_high;
            sat_low += own.sat_low;
            edge_high += own.edge_high;
            edge_low += own.edge_low;
        end
        note($sformatf("ties %0d up and %0d down, saturation %0d high and %0d low, exactly 32768 %0d, exactly -32768 %0d",
                       ties_up, ties_down, sat_high, sat_low, edge_high, edge_low));
        if (ties_up == 0 || ties_down == 0 || sat_high == 0 || sat_low == 0 || edge_high == 0 || edge_low == 0)
            fail("the stimulus misses a rounding or saturation corner");

        sink_ready_percent = '{85, 85};
        play(list);
        wait_idle(30000);
    endtask

    // ------------------------------------------------------------------------
    // Threshold ties
    // ------------------------------------------------------------------------

    // Pilots that give port q of CDM group g exactly the power n^2 |c|^2
    // summed over antennas; plus2 adds 2 through (1, 1) on pilot 0.
    function automatic void plant_power(pilot_symbol stim, int grp, int g, int q, int c_re [4], int c_im [4], bit plus2);
        int n;

        n = group_tones(int'(stim.cfg.nprb), grp);
        for (int t = 0; t < n; t++) begin
            for (int a = 0; a < 4; a++) begin
                int cover_sign;
                int re;
                int im;

                cover_sign = (q == 1 && t % 2 == 1) ? -1 : 1;
                re = cover_sign * c_re[a];
                im = cover_sign * c_im[a];
                if (plus2 && t == 0 && a == 3) begin
                    re += 1;
                    im += 1;
                end
                stim.set_z(24 * grp + t, a, g, re, im);
            end
        end
    endfunction

    task automatic check_power(pilot_symbol stim, int grp, int p, longint offset);
        expectation own;
        longint unsigned power;

        own = new();
        own.compute(stim.cfg, stim.beats, lsq);
        power = own.power[grp * 4 + p];
        if (power != own.level[grp] + offset)
            fail($sformatf("stimulus %s group %0d port %0d: P %0d, wanted T %0d plus %0d", stim.name, grp, p, power,
                           own.level[grp], offset));
        if (own.detected[grp][p] != (offset > 0))
            fail($sformatf("reference: %s group %0d port %0d with P = T plus %0d gives detection %0d", stim.name, grp, p,
                           offset, own.detected[grp][p]));
    endtask

    task automatic run_thresh_tie();
        pilot_symbol list [$];
        pilot_symbol stim;
        int          zero [4] = '{0, 0, 0, 0};
        int          one_re [4];
        int          one_im [4];
        int          three_re [4];
        int          three_im [4];
        int          big_re [4];
        int          big_im [4];
        int          u;
        int          v;
        int          n_last [3] = '{6, 12, 18};
        int          nprb [3] = '{9, 6, 7};

        // K = THRESH * noise = 216 (u^2 + v^2): |c|^2 is K / n over the antennas
        u = 5;
        v = 3;
        load_lsq(3'b111);
        sink_ready_percent = '{90, 90};

        for (int r = 0; r < 3; r++) begin
            int q;

            q = r == 1 ? 0 : 1;
            stim = craft_symbol($sformatf("tie n=24 and n=%0d", n_last[r]),
                                make_cfg(nprb[r], 3 * r, 31'h0600_0000 + r, 31'h0700_0000 + r, q ? 4'b0101 : 4'b1010,
                                         16'd459, 16'd16));
            for (int grp = 0; grp < stim.groups; grp++) begin
                int n;
                int c_re [4];
                int c_im [4];

                n = group_tones(nprb[r], grp);
                c_re = zero;
                c_im = zero;
                case (n)
                    24: begin
                        c_re[0] = 3 * u;
                        c_im[0] = 3 * v;
                    end
                    18: begin
                        for (int a = 0; a < 3; a++) begin
                            c_re[a] = 2 * u;
                            c_im[a] = 2 * v;
                        end
                    end
                    12: begin
                        c_re[0] = 3 * (u + v);
                        c_im[0] = 3 * (u - v);
                    end
                    default: begin
                        c_re[0] = 6 * u;
                        c_im[0] = 6 * v;
                    end
                endcase
                plant_power(stim, grp, 0, q, c_re, c_im, grp % 2 == 1);
                plant_power(stim, grp, 1, q, c_re, c_im, grp % 2 == 0);
            end
            finish_craft(stim);
            for (int grp = 0; grp < stim.groups; grp++) begin
                check_power(stim, grp, q, grp % 2 == 1 ? 2 : 0);
                check_power(stim, grp, 2 + q, grp % 2 == 0 ? 2 : 0);
            end
            list.push_back(stim);
        end

        // a tie above 32 bits: c = (x, -x) on every antenna, K = 192 x^2
        stim = craft_symbol("tie above 32 bits", make_cfg(8, 60, 31'h0800_0001, 31'h0900_0001, 4'b0101, 16'd16376, 16'd49128));
        big_re = '{2047, 2047, 2047, 2047};
        big_im = '{-2047, -2047, -2047, -2047};
        plant_power(stim, 0, 0, 1, big_re, big_im, 1'b0);
        plant_power(stim, 0, 1, 1, big_re, big_im, 1'b0);
        plant_power(stim, 1, 0, 1, big_re, big_im, 1'b0);
        plant_power(stim, 1, 1, 1, big_re, big_im, 1'b0);
        for (int t = 0; t < 24; t++) begin
            int cover_sign;

            cover_sign = t % 2 ? -1 : 1;
            stim.set_z(24 + t, 0, 0, cover_sign * 2047 + (t == 0), -cover_sign * 2047 + (t == 0));
            stim.set_z(t, 0, 1, cover_sign * 2047 + (t == 0), -cover_sign * 2047 + (t == 0));
        end
        finish_craft(stim);
        check_power(stim, 0, 1, 0);
        check_power(stim, 0, 3, 2);
        check_power(stim, 1, 1, 2);
        check_power(stim, 1, 3, 0);
        list.push_back(stim);

        // T needs 37 bits: strong ports stay below the full threshold
        for (int r = 0; r < 2; r++) begin
            stim = craft_symbol(r ? "strong, lower threshold" : "strong, threshold above 2^36",
                                make_cfg(4, 0, 31'h0A00_0000, 31'h0B00_0000, 4'b0000, r ? 16'h3FFF : 16'hFFFF, 16'hFFFF));
            one_re = '{4094, 4094, 4094, 4094};
            one_im = zero;
            plant_power(stim, 0, 0, 0, one_re, one_im, 1'b0);
            plant_power(stim, 0, 1, 1, one_re, one_im, 1'b0);
            finish_craft(stim);
            list.push_back(stim);
        end

        play(list);
        wait_idle(30000);
    endtask

    // ------------------------------------------------------------------------
    // LLR bus through both resets
    // ------------------------------------------------------------------------

    task automatic run_llr();
        clk_cycles(600);
        llr_valid_percent = 100;
        clk_cycles(300);
        core_reset_fall();
        clk_cycles(20);
        core_reset_rise();
        llr_valid_percent = 0;
        clk_cycles(100);
        llr_valid_percent = 50;
        #1.7;
        presetn = 1'b0;
        pclk_cycles(3);
        #2.2;
        presetn = 1'b1;
        clk_cycles(300);
        core_reset_fall();
        #4.1;
        presetn = 1'b0;
        clk_cycles(40);
        core_reset_rise();
        #3.3;
        presetn = 1'b1;
        clk_cycles(800);
    endtask

    function automatic real watchdog_ns(string name);
        case (name)
            "workload": return 160000.0;
            "schedule": return 200000.0;
            "stalls":   return 200000.0;
            "partial":  return 120000.0;
            default:    return 90000.0;
        endcase
    endfunction

    initial begin : main
        void'($value$plusargs("test=%s", test_name));
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
            for (int k = 0; k < test_name.len(); k++)
                seed = seed * 31 + test_name[k];
        end
        rng = new({32'h1234_5678, seed});
        llr_rng = new({32'h8765_4321, seed});
        jitter = new({32'h5A5A_A5A5, seed});
        itria_model_pkg::lsq_table(lsq);
        $timeformat(-9, 1, " ns", 0);
        note($sformatf("clk period %0.4f ns, pclk period %0.1f ns, seed %0d", clk_period_ns, pclk_period_ns, seed));

        fork
            begin : watchdog
                #(watchdog_ns(test_name));
                if (!finished) begin
                    $display("ERROR: watchdog: %s has not finished after %0t", test_name, $realtime);
                    $display("BENCH FAIL: %s watchdog", test_name);
                    $finish;
                end
            end
        join_none

        power_up();
        case (test_name)
            "workload":    run_workload();
            "schedule":    run_schedule();
            "stalls":      run_stalls();
            "reset_core":  begin
                run_reset_core();
                run_llr();
            end
            "reset_apb":   run_reset_apb();
            "active_sets": run_active_sets();
            "partial":     run_partial();
            "cinit":       run_cinit();
            "scattered":   run_scattered();
            "busy_writes": run_busy_writes();
            "round_sat":   run_round_sat();
            "thresh_tie":  run_thresh_tie();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        finish_run();
    end

endmodule
