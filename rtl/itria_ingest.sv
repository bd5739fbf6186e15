// ----------------------------------------------------------------------------
// itria_ingest.sv : pilot framing, descrambling and pilot buffer writes
// ----------------------------------------------------------------------------
module itria_ingest (
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       rst_hs,
    input  logic                       scan_mode,

    // pilot stream
    input  logic [95:0]                pil_data,
    input  logic                       pil_valid,
    output logic                       pil_ready,
    input  logic                       pil_first,
    input  logic [15:0]                pil_noise,

    // live configuration
    input  logic                       cfg_enable,
    input  logic [8:0]                 cfg_nprb,
    input  logic [8:0]                 cfg_start_prb,
    input  logic [30:0]                cfg_cinit0,
    input  logic [30:0]                cfg_cinit1,
    input  logic [3:0]                 cfg_served,
    input  logic [15:0]                cfg_thresh,

    // settings of the symbol in progress
    output logic                       sym_start,
    output logic [3:0]                 sh_served,
    output logic [15:0]                sh_thresh,
    output logic [15:0]                sh_noise,

    // descrambled pilots to the detector
    output logic                       ing_z_valid,
    output logic [3:0][1:0][1:0][13:0] ing_z,
    output logic [4:0]                 ing_z_t,
    output logic                       ing_z_end,
    output logic [6:0]                 ing_grp_index,
    output logic [2:0]                 ing_grp_prbs,
    output logic                       ing_grp_last,
    input  logic                       edet_ready,

    // pilot buffer write request
    output logic                       ing_pram_we,
    output logic [6:0]                 ing_pram_addr,
    output logic [3:0][63:0]           ing_pram_wdata,
    input  logic                       pram_wr_grant,
    output logic                       ing_grp_written,
    input  logic                       pil_slot_release
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    logic        ready_q;
    logic        input_loaded;
    logic        input_held;
    logic        input_full;
    logic        input_valid;
    logic        input_first;
    logic [15:0] input_noise;
    logic [95:0] input_data;
    logic        input_clk;

    itria_clkgate u_input_gate (
        .clk     (clk),
        .en      (ready_q | rst),
        .test_en (scan_mode),
        .gclk    (input_clk)
    );

    // Loaded from the pins on every cycle that pil_ready is high, so a beat
    // that is not transferred leaves input_valid low.
    always_ff @(posedge input_clk) begin
        input_valid <= pil_valid;
        input_first <= pil_first;
        input_noise <= pil_noise;
        input_data  <= pil_data;
    end

    assign pil_ready  = ready_q;
    assign input_full = (input_loaded & input_valid) | input_held;

    // ------------------------------------------------------------------------
    // Captured settings
    // ------------------------------------------------------------------------
    // The capture registers follow the live configuration with one cycle of
    // delay, so they hold the values of the cycle in which the beat now in
    // the input register was accepted. They stay frozen from a symbol start
    // until the head has passed them on.
    logic        capture_frozen;
    logic        capture_load;
    logic        capture_clk;
    logic        capture_enable;
    logic [8:0]  capture_nprb;
    logic [8:0]  capture_start_prb;
    logic [30:0] capture_cinit0;
    logic [30:0] capture_cinit1;
    logic [3:0]  capture_served;
    logic [15:0] capture_thresh;
    logic [15:0] capture_noise;

    // ------------------------------------------------------------------------
    // Port-side framing
    // ------------------------------------------------------------------------
    logic [8:0]  frame_prbs;
    logic [3:0]  frame_position;
    logic        in_frame;
    logic        frame_start;
    logic        frame_keep;
    logic        input_leave;
    logic        fifo_push;
    logic        start_taken;
    logic [1:0]  fifo_count;

    assign in_frame    = frame_prbs != 9'd0;
    assign frame_start = ~in_frame & input_first & capture_enable;
    assign frame_keep  = in_frame | frame_start;
    assign input_leave = input_full & (~frame_keep | (fifo_count != 2'd2));
    assign fifo_push   = input_leave & frame_keep;
    assign start_taken = input_leave & frame_start;

    always_ff @(posedge clk) begin
        if (rst) begin
            frame_prbs     <= 9'd0;
            frame_position <= 4'd0;
            input_held     <= 1'b0;
            input_loaded   <= 1'b0;
        end else begin
            input_held   <= input_full & ~input_leave;
            input_loaded <= ready_q;
            if (input_leave & in_frame) begin
                if (frame_position == 4'd11) begin
                    frame_position <= 4'd0;
                    frame_prbs     <= frame_prbs - 9'd1;
                end else begin
                    frame_position <= frame_position + 4'd1;
                end
            end else if (start_taken) begin
                frame_position <= 4'd1;
                frame_prbs     <= capture_nprb;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------
    logic symbol_fire;

    assign capture_load = ~capture_frozen & ~start_taken;

    itria_clkgate u_capture_gate (
        .clk     (clk),
        .en      (capture_load | start_taken | rst),
        .test_en (scan_mode),
        .gclk    (capture_clk)
    );

    // No reset: they follow the configuration while the core is in reset.
    always_ff @(posedge capture_clk) begin
        if (capture_load) begin
            capture_enable    <= cfg_enable;
            capture_nprb      <= cfg_nprb;
            capture_start_prb <= cfg_start_prb;
            capture_cinit0    <= cfg_cinit0;
            capture_cinit1    <= cfg_cinit1;
            capture_served    <= cfg_served;
            capture_thresh    <= cfg_thresh;
        end
        if (start_taken) begin
            capture_noise <= input_noise;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_frozen <= 1'b0;
        end else if (start_taken) begin
            capture_frozen <= 1'b1;
        end else if (symbol_fire) begin
            capture_frozen <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Skid FIFO
    // ------------------------------------------------------------------------
    logic             fifo_write_pointer;
    logic             fifo_read_pointer;
    logic [1:0]       fifo_count_next;
    logic             fifo_pop;
    logic             head_valid;
    logic [95:0]      head_data;
    logic             head_start;

    for (genvar entry = 0; entry < 2; entry++) begin : g_fifo
        logic        entry_write;
        logic        entry_clk;
        logic [95:0] data;
        logic        start;

        assign entry_write = fifo_push & (fifo_write_pointer == 1'(entry));

        itria_clkgate u_entry_gate (
            .clk     (clk),
            .en      (entry_write | rst),
            .test_en (scan_mode),
            .gclk    (entry_clk)
        );

        // No reset: an entry is read only below fifo_count.
        always_ff @(posedge entry_clk) begin
            data  <= input_data;
            start <= frame_start;
        end
    end

    assign head_valid      = fifo_count != 2'd0;
    assign head_data       = fifo_read_pointer ? g_fifo[1].data : g_fifo[0].data;
    assign head_start      = fifo_read_pointer ? g_fifo[1].start : g_fifo[0].start;
    assign fifo_count_next = fifo_count + 2'(fifo_push) - 2'(fifo_pop);

    always_ff @(posedge clk) begin
        if (rst) begin
            fifo_count         <= 2'd0;
            fifo_write_pointer <= 1'b0;
            fifo_read_pointer  <= 1'b0;
        end else begin
            fifo_count <= fifo_count_next;
            if (fifo_push) begin
                fifo_write_pointer <= ~fifo_write_pointer;
            end
            if (fifo_pop) begin
                fifo_read_pointer <= ~fifo_read_pointer;
            end
        end
    end

    // Ready falls when the input register could be holding a beat next cycle
    // while the FIFO is full. rst_hs clears it one cycle ahead of rst.
    always_ff @(posedge clk) begin
        if (rst_hs) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~((ready_q | (input_full & ~input_leave)) & (fifo_count_next == 2'd2));
        end
    end

    // ------------------------------------------------------------------------
    // Head control
    // ------------------------------------------------------------------------
    typedef enum logic [1:0] {
        HEAD_IDLE,
        HEAD_ADVANCE,
        HEAD_RUN
    } head_state_t;

    head_state_t head_state;
    logic [8:0]  advance_jumps;
    logic [2:0]  advance_steps;
    logic [10:0] start_triple;
    logic        settings_pending;
    logic        head_begin;
    logic        gold_jump;
    logic        gold_step;

    logic        parity;
    logic [4:0]  tone;
    logic [4:0]  tone_last;
    logic [6:0]  group_index;
    logic [2:0]  group_prbs;
    logic [8:0]  prbs_after;
    logic        group_last;
    logic [2:0]  first_prbs;
    logic [2:0]  next_prbs;

    logic [2:0]  free_slots;
    logic [6:0]  alloc_base;
    logic [6:0]  group_base;
    logic        slot_take;

    logic        consume;
    logic        consume_even;
    logic        consume_odd;
    logic        group_end;

    // 1600 + 12 * START_PRB = 16 * (100 + floor(3S / 4)) + 2 * (2 * (3S mod 4))
    assign start_triple = {2'b00, capture_start_prb} + {1'b0, capture_start_prb, 1'b0};
    assign first_prbs   = (capture_nprb >= 9'd4) ? 3'd4 : capture_nprb[2:0];
    assign next_prbs    = (prbs_after >= 9'd4) ? 3'd4 : prbs_after[2:0];

    always_comb begin
        case (group_prbs)
            3'd1:    tone_last = 5'd5;
            3'd2:    tone_last = 5'd11;
            3'd3:    tone_last = 5'd17;
            default: tone_last = 5'd23;
        endcase
    end

    assign head_begin   = (head_state == HEAD_IDLE) & head_valid;
    assign symbol_fire  = settings_pending & edet_ready & ~ing_z_valid;

    assign consume = (head_state == HEAD_RUN) & head_valid & edet_ready
                   & (parity ? (~ing_pram_we | pram_wr_grant)
                             : ((tone != 5'd0) | (free_slots != 3'd0)));
    assign consume_even = consume & ~parity;
    assign consume_odd  = consume & parity;
    assign group_end    = consume_odd & (tone == tone_last);
    assign slot_take    = consume_even & (tone == 5'd0);
    assign fifo_pop     = consume;

    assign gold_jump = (head_state == HEAD_ADVANCE) & (advance_jumps != 9'd0);
    assign gold_step = ((head_state == HEAD_ADVANCE) & (advance_jumps == 9'd0) & (advance_steps != 3'd0))
                     | consume_odd;

    always_ff @(posedge clk) begin
        if (rst) begin
            head_state       <= HEAD_IDLE;
            advance_jumps    <= 9'd0;
            advance_steps    <= 3'd0;
            settings_pending <= 1'b0;
            parity           <= 1'b0;
            tone             <= 5'd0;
            group_index      <= 7'd0;
            group_prbs       <= 3'd0;
            prbs_after       <= 9'd0;
            group_last       <= 1'b0;
        end else begin
            case (head_state)
                HEAD_IDLE: begin
                    if (head_begin) begin
                        head_state       <= HEAD_ADVANCE;
                        advance_jumps    <= 9'd100 + start_triple[10:2];
                        advance_steps    <= {start_triple[1:0], 1'b0};
                        settings_pending <= 1'b1;
                        parity           <= 1'b0;
                        tone             <= 5'd0;
                        group_index      <= 7'd0;
                        group_prbs       <= first_prbs;
                        prbs_after       <= capture_nprb - 9'(first_prbs);
                        group_last       <= (capture_nprb <= 9'd4);
                    end
                end
                HEAD_ADVANCE: begin
                    if (advance_jumps != 9'd0) begin
                        advance_jumps <= advance_jumps - 9'd1;
                    end else if (advance_steps != 3'd0) begin
                        advance_steps <= advance_steps - 3'd1;
                    end else if (~settings_pending) begin
                        head_state <= HEAD_RUN;
                    end
                    if (symbol_fire) begin
                        settings_pending <= 1'b0;
                    end
                end
                default: begin
                    if (consume) begin
                        parity <= ~parity;
                    end
                    if (group_end) begin
                        tone <= 5'd0;
                        if (group_last) begin
                            head_state <= HEAD_IDLE;
                        end else begin
                            group_index <= group_index + 7'd1;
                            group_prbs  <= next_prbs;
                            prbs_after  <= prbs_after - 9'(next_prbs);
                            group_last  <= (prbs_after <= 9'd4);
                        end
                    end else if (consume_odd) begin
                        tone <= tone + 5'd1;
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Pilot buffer slots
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            free_slots <= 3'd5;
            alloc_base <= 7'd0;
            group_base <= 7'd0;
        end else begin
            free_slots <= free_slots + 3'(pil_slot_release) - 3'(slot_take);
            if (slot_take) begin
                group_base <= alloc_base;
                alloc_base <= (alloc_base == 7'd96) ? 7'd0 : alloc_base + 7'd24;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Symbol settings
    // ------------------------------------------------------------------------
    // No reset: the detector reads them only after sym_start.
    always_ff @(posedge clk) begin
        if (symbol_fire) begin
            sh_served <= capture_served;
            sh_thresh <= capture_thresh;
            sh_noise  <= capture_noise;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            sym_start <= 1'b0;
        end else begin
            sym_start <= symbol_fire;
        end
    end

    // ------------------------------------------------------------------------
    // Gold generators
    // ------------------------------------------------------------------------
    logic [1:0] gold0;
    logic [1:0] gold1;
    logic [1:0] gold_bits;

    itria_gold u_gold0 (
        .clk       (clk),
        .rst       (rst),
        .scan_mode (scan_mode),
        .load      (head_begin),
        .cinit     (capture_cinit0),
        .jump      (gold_jump),
        .step      (gold_step),
        .c         (gold0)
    );

    itria_gold u_gold1 (
        .clk       (clk),
        .rst       (rst),
        .scan_mode (scan_mode),
        .load      (head_begin),
        .cinit     (capture_cinit1),
        .jump      (gold_jump),
        .step      (gold_step),
        .c         (gold1)
    );

    assign gold_bits = parity ? gold1 : gold0;

    // ------------------------------------------------------------------------
    // Descrambling
    // ------------------------------------------------------------------------
    // The result spans -4096 to +4096, so it takes 14 bits.
    logic [3:0][1:0][13:0] descrambled;

    always_comb begin
        for (int a = 0; a < 4; a++) begin
            logic signed [13:0] sample_i;
            logic signed [13:0] sample_q;
            logic signed [13:0] a_i;
            logic signed [13:0] a_q;
            logic signed [13:0] b_i;
            logic signed [13:0] b_q;
            sample_i = 14'(signed'(head_data[24*a +: 12]));
            sample_q = 14'(signed'(head_data[24*a+12 +: 12]));
            a_i = gold_bits[0] ? -sample_i : sample_i;
            a_q = gold_bits[0] ? -sample_q : sample_q;
            b_i = gold_bits[1] ? -sample_i : sample_i;
            b_q = gold_bits[1] ? -sample_q : sample_q;
            descrambled[a][0] = a_i + b_q;
            descrambled[a][1] = a_q - b_i;
        end
    end

    // ------------------------------------------------------------------------
    // Even subcarrier hold
    // ------------------------------------------------------------------------
    logic [3:0][1:0][13:0] even_hold;
    logic                  even_clk;

    itria_clkgate u_even_gate (
        .clk     (clk),
        .en      (consume_even | rst),
        .test_en (scan_mode),
        .gclk    (even_clk)
    );

    // No reset: written by every even beat before its odd partner.
    always_ff @(posedge even_clk) begin
        even_hold <= descrambled;
    end

    // ------------------------------------------------------------------------
    // Pilot word and detector transfer
    // ------------------------------------------------------------------------
    logic pilot_clk;

    itria_clkgate u_pilot_gate (
        .clk     (clk),
        .en      (consume_odd | rst),
        .test_en (scan_mode),
        .gclk    (pilot_clk)
    );

    // No reset: every field is qualified by ing_z_valid or ing_pram_we.
    always_ff @(posedge pilot_clk) begin
        for (int a = 0; a < 4; a++) begin
            ing_z[a][0] <= even_hold[a];
            ing_z[a][1] <= descrambled[a];
        end
        ing_z_t       <= tone;
        ing_z_end     <= tone == tone_last;
        ing_grp_index <= group_index;
        ing_grp_prbs  <= group_prbs;
        ing_grp_last  <= group_last;
        ing_pram_addr <= group_base + 7'(tone);
    end

    // ing_z_end holds with the word until its write is granted, so it marks
    // the write of the group's last word.
    always_ff @(posedge clk) begin
        if (rst) begin
            ing_z_valid     <= 1'b0;
            ing_pram_we     <= 1'b0;
            ing_grp_written <= 1'b0;
        end else begin
            ing_z_valid     <= consume_odd;
            ing_pram_we     <= consume_odd | (ing_pram_we & ~pram_wr_grant);
            ing_grp_written <= ing_pram_we & pram_wr_grant & ing_z_end;
        end
    end

    for (genvar a = 0; a < 4; a++) begin : g_word
        for (genvar g = 0; g < 2; g++) begin : g_cdm
            for (genvar part = 0; part < 2; part++) begin : g_part
                assign ing_pram_wdata[a][32*g+16*part +: 16] = 16'(signed'(ing_z[a][g][part]));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    // A start beat never waits in the input register, so the capture
    // registers still hold the values of its cycle when it leaves. The FIFO
    // could only be full ahead of it with the last two beats of a symbol,
    // and the even one of those never stalls.
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (input_full & frame_start) |-> input_leave);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) start_taken |-> ~capture_frozen);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) start_taken |-> (capture_nprb != 9'd0));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) head_begin |-> head_start);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) consume |-> ~head_start | (tone == 5'd0 && group_index == 7'd0 && !parity));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(slot_take & (free_slots == 3'd0)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) ~(pil_slot_release & (free_slots == 3'd5)));

endmodule
