// ----------------------------------------------------------------------------
// itria_solver.sv : window fetch, coefficient broadcast and MAC lanes
// ----------------------------------------------------------------------------
module itria_solver
    import itria_pkg::*;
(
    input  logic                                clk,
    input  logic                                rst,
    input  logic                                scan_mode,

    // descriptor queue head
    input  logic                                desc_valid,
    input  group_desc_t                         desc,
    output logic                                desc_pop,

    // pilot buffers
    output logic                                pil_slot_release,
    output logic                                sol_pram_re,
    output logic [6:0]                          sol_pram_addr,
    input  logic [3:0][63:0]                    pram_rdata,

    // coefficient table
    output logic                                sol_coef_re,
    output logic [7:0]                          sol_coef_addr,
    input  logic [19:0]                         coef_rdata,
    input  logic                                coef_hold,

    // estimate ring
    input  logic                                est_slot_release,
    output logic                                acc_valid,
    output logic [3:0][1:0][1:0][ACC_BITS-1:0]  acc,
    output logic [7:0]                          acc_addr,
    output logic                                grp_done_valid,
    output group_desc_t                         grp_done_desc
);

    localparam int TAPS = 6;

    // ------------------------------------------------------------------------
    // Address helpers
    // ------------------------------------------------------------------------
    function automatic logic [7:0] set_base(input logic [1:0] set);
        case (set)
            2'd2:    set_base = 8'd72;
            2'd3:    set_base = 8'd144;
            default: set_base = 8'd0;
        endcase
    endfunction

    // position and parity of the window, as pos * 12 + par * 6
    function automatic logic [7:0] tone_offset(input logic [4:0] tone, input logic [4:0] tone_last);
        logic [4:0] remaining;
        remaining = tone_last - tone;
        if (tone == 5'd0)
            tone_offset = 8'd0;
        else if (tone == 5'd1)
            tone_offset = 8'd12;
        else if (tone == 5'd2)
            tone_offset = 8'd24;
        else if (remaining == 5'd2)
            tone_offset = 8'd36;
        else if (remaining == 5'd1)
            tone_offset = 8'd48;
        else if (remaining == 5'd0)
            tone_offset = 8'd60;
        else if (tone[0])
            tone_offset = 8'd30;
        else
            tone_offset = 8'd24;
    endfunction

    function automatic logic [6:0] pilot_base(input logic [2:0] slot);
        case (slot)
            3'd1:    pilot_base = 7'd24;
            3'd2:    pilot_base = 7'd48;
            3'd3:    pilot_base = 7'd72;
            3'd4:    pilot_base = 7'd96;
            default: pilot_base = 7'd0;
        endcase
    endfunction

    function automatic logic [7:0] est_base(input logic [2:0] slot, input logic cdm);
        case ({slot, cdm})
            4'd1:    est_base = 8'd24;
            4'd2:    est_base = 8'd48;
            4'd3:    est_base = 8'd72;
            4'd4:    est_base = 8'd96;
            4'd5:    est_base = 8'd120;
            4'd6:    est_base = 8'd144;
            4'd7:    est_base = 8'd168;
            4'd8:    est_base = 8'd192;
            4'd9:    est_base = 8'd216;
            default: est_base = 8'd0;
        endcase
    endfunction

    function automatic logic [4:0] last_tone(input logic [2:0] prbs);
        case (prbs)
            3'd2:    last_tone = 5'd11;
            3'd3:    last_tone = 5'd17;
            3'd4:    last_tone = 5'd23;
            default: last_tone = 5'd5;
        endcase
    endfunction

    function automatic logic [2:0] next_entry(input logic [2:0] entry);
        next_entry = (entry == 3'd5) ? 3'd0 : entry + 3'd1;
    endfunction

    // ------------------------------------------------------------------------
    // Ring slot and estimate slot count
    // ------------------------------------------------------------------------
    // Every group takes one pilot slot and one estimate slot in the same
    // order, so one index serves both rings.
    logic [2:0]  ring_slot;
    logic [2:0]  est_free;

    // ------------------------------------------------------------------------
    // Pass in progress (request stage)
    // ------------------------------------------------------------------------
    logic        step_valid;
    logic [4:0]  step_tone;
    logic [2:0]  step_tap;
    logic [2:0]  step_entry;
    logic [7:0]  step_coef_addr;

    logic [2:0]  pass_prbs;
    logic [1:0]  pass_set;
    logic [2:0]  pass_slot;
    logic        pass_cdm;
    logic        pass_final;
    group_desc_t pass_desc;

    // ------------------------------------------------------------------------
    // Next pass, planned while its window loads
    // ------------------------------------------------------------------------
    logic        plan_valid;
    logic [2:0]  plan_prbs;
    logic [1:0]  plan_set;
    logic [2:0]  plan_slot;
    logic        plan_cdm;
    logic        plan_final;
    group_desc_t plan_desc;

    logic        preload_busy;
    logic [2:0]  preload_word;

    logic        inject_done;

    // ------------------------------------------------------------------------
    // Pilot read tags, request to window write
    // ------------------------------------------------------------------------
    logic [2:0]  read_entry;
    logic        read_cdm;
    logic        fetch_valid_1;
    logic [2:0]  fetch_entry_1;
    logic        fetch_cdm_1;
    logic        fetch_valid_2;
    logic [2:0]  fetch_entry_2;
    logic        fetch_cdm_2;

    // ------------------------------------------------------------------------
    // Step tags, request stage to accumulator
    // ------------------------------------------------------------------------
    logic        valid_m;
    logic        first_m;
    logic        last_m;
    logic [2:0]  entry_m;
    logic [7:0]  addr_m;
    logic        done_m;
    group_desc_t desc_m;

    logic        valid_d;
    logic        first_d;
    logic        last_d;
    logic [2:0]  entry_d;
    logic [7:0]  addr_d;
    logic        done_d;
    group_desc_t desc_d;

    logic        valid_o;
    logic        first_o;
    logic        last_o;
    logic [7:0]  addr_o;
    logic        done_o;
    group_desc_t desc_o;

    logic        valid_p1;
    logic        first_p1;
    logic        last_p1;
    logic [7:0]  addr_p1;
    logic        done_p1;
    group_desc_t desc_p1;

    logic        valid_p2;
    logic        first_p2;
    logic        last_p2;
    logic [7:0]  addr_p2;
    logic        done_p2;
    group_desc_t desc_p2;

    logic        done_a;
    group_desc_t desc_a;

    // ------------------------------------------------------------------------
    // Step position
    // ------------------------------------------------------------------------
    logic [4:0]  pass_tone_last;
    logic        tap_last;
    logic        tone_last;
    logic        tone_second_last;
    logic        pass_end;
    logic        window_moves;
    logic        window_free;
    logic [4:0]  tone_next;

    assign pass_tone_last   = last_tone(pass_prbs);
    assign tap_last         = step_tap == 3'(TAPS - 1);
    assign tone_last        = step_tone == pass_tone_last;
    assign tone_second_last = step_tone + 5'd1 == pass_tone_last;
    assign pass_end         = step_valid & tap_last & tone_last;
    assign tone_next        = step_tone + 5'd1;

    // the next tone drops the oldest pilot, t+1 in 3 .. n-4
    assign window_moves = (step_tone >= 5'd2) & (step_tone + 5'd4 <= pass_tone_last);

    // The window of the next pass may start loading from the first tap of the
    // current pass's last tone, because each entry is rewritten only after
    // that tone's own tap has taken it.
    assign window_free = ~step_valid | tone_last | (tone_second_last & tap_last);

    // ------------------------------------------------------------------------
    // Planning the next pass
    // ------------------------------------------------------------------------
    logic        plan_open;
    logic        take_second;
    logic        group_ready;
    logic        group_empty;
    logic        take_group;
    logic        take_empty;
    logic        take_solve;
    logic        start_cdm;
    logic [1:0]  start_set;

    // The descriptor queue is never popped while the core is in reset.
    assign plan_open   = ~rst & ~plan_valid & ~preload_busy & window_free;
    assign take_second = plan_open & step_valid & ~pass_final;

    assign group_ready = desc_valid & (est_free != 3'd0) & ~coef_hold;
    assign group_empty = (desc.set0 == 2'd0) & (desc.set1 == 2'd0);

    // An empty group waits until the group before it has issued its last
    // step, to keep the done flags in group order.
    assign take_group = plan_open & ~take_second & group_ready & (~group_empty | ~step_valid);
    assign take_empty = take_group & group_empty;
    assign take_solve = take_group & ~group_empty;

    assign desc_pop  = take_group;
    assign start_cdm = desc.set0 == 2'd0;
    assign start_set = start_cdm ? desc.set1 : desc.set0;

    always_ff @(posedge clk) begin
        if (rst) begin
            plan_valid <= 1'b0;
        end else if (take_second | take_solve) begin
            plan_valid <= 1'b1;
        end else if (pass_end | ~step_valid) begin
            plan_valid <= 1'b0;
        end
    end

    // plan fields are read only while plan_valid is set
    always_ff @(posedge clk) begin
        if (take_second) begin
            plan_prbs      <= pass_prbs;
            plan_set       <= pass_desc.set1;
            plan_slot      <= pass_slot;
            plan_cdm       <= 1'b1;
            plan_final     <= 1'b1;
            plan_desc      <= pass_desc;
        end else if (take_solve) begin
            plan_prbs      <= desc.prbs;
            plan_set       <= start_set;
            plan_slot      <= ring_slot;
            plan_cdm       <= start_cdm;
            plan_final     <= start_cdm | (desc.set1 == 2'd0);
            plan_desc      <= desc;
        end
    end

    // ------------------------------------------------------------------------
    // Ring slot
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            ring_slot <= 3'd0;
            est_free  <= 3'(RING_SLOTS);
        end else begin
            if (take_group) begin
                ring_slot <= (ring_slot == 3'(RING_SLOTS - 1)) ? 3'd0 : ring_slot + 3'd1;
            end
            est_free <= est_free - 3'(take_group) + 3'(est_slot_release);
        end
    end

    // ------------------------------------------------------------------------
    // Step sequence
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            step_valid <= 1'b0;
        end else if (step_valid & ~pass_end) begin
            step_valid <= 1'b1;
        end else begin
            step_valid <= plan_valid;
        end
    end

    // step fields are read only while step_valid is set
    always_ff @(posedge clk) begin
        if (step_valid & ~tap_last) begin
            step_tap       <= step_tap + 3'd1;
            step_entry     <= next_entry(step_entry);
            step_coef_addr <= step_coef_addr + 8'd1;
        end else if (step_valid & ~tone_last) begin
            step_tone      <= tone_next;
            step_tap       <= 3'd0;
            step_entry     <= window_moves ? next_entry(next_entry(step_entry)) : next_entry(step_entry);
            step_coef_addr <= set_base(pass_set) + tone_offset(tone_next, pass_tone_last);
        end else if (plan_valid) begin
            step_tone      <= 5'd0;
            step_tap       <= 3'd0;
            step_entry     <= 3'd0;
            step_coef_addr <= set_base(plan_set);
            pass_prbs      <= plan_prbs;
            pass_set       <= plan_set;
            pass_slot      <= plan_slot;
            pass_cdm       <= plan_cdm;
            pass_final     <= plan_final;
            pass_desc      <= plan_desc;
        end else if (take_empty) begin
            pass_desc      <= desc;
        end
    end

    assign sol_coef_re   = step_valid;
    assign sol_coef_addr = step_coef_addr;

    // ------------------------------------------------------------------------
    // Group bookkeeping
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            inject_done      <= 1'b0;
            pil_slot_release <= 1'b0;
        end else begin
            inject_done      <= take_empty;
            pil_slot_release <= inject_done | (step_valid & (step_tap == 3'd0) & tone_last & pass_final);
        end
    end

    // ------------------------------------------------------------------------
    // Pilot reads
    // ------------------------------------------------------------------------
    logic       read_middle;
    logic       read_start;

    // one new pilot at the first tap of each tone that moves the window
    assign read_middle = step_valid & (step_tap == 3'd0) & window_moves;
    assign read_start  = take_second | take_solve;

    always_ff @(posedge clk) begin
        if (rst) begin
            sol_pram_re  <= 1'b0;
            preload_busy <= 1'b0;
        end else begin
            sol_pram_re <= read_middle | read_start | preload_busy;
            if (read_start) begin
                preload_busy <= 1'b1;
            end else if (preload_busy & (preload_word == 3'(TAPS - 1))) begin
                preload_busy <= 1'b0;
            end
        end
    end

    // Read tags are used only with sol_pram_re or the fetch valids. The
    // preload reads the plan registers, which hold until the next plan
    // because a plan is made only after the preload has ended.
    always_ff @(posedge clk) begin
        if (read_start) begin
            sol_pram_addr <= pilot_base(take_second ? pass_slot : ring_slot);
            read_entry    <= 3'd0;
            read_cdm      <= take_second | start_cdm;
            preload_word  <= 3'd1;
        end else if (preload_busy) begin
            sol_pram_addr <= pilot_base(plan_slot) + 7'(preload_word);
            read_entry    <= preload_word;
            read_cdm      <= plan_cdm;
            preload_word  <= preload_word + 3'd1;
        end else if (read_middle) begin
            sol_pram_addr <= pilot_base(pass_slot) + 7'(step_tone) + 7'd4;
            read_entry    <= step_entry;
            read_cdm      <= pass_cdm;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid_1 <= 1'b0;
            fetch_valid_2 <= 1'b0;
        end else begin
            fetch_valid_1 <= sol_pram_re;
            fetch_valid_2 <= fetch_valid_1;
        end
    end

    always_ff @(posedge clk) begin
        fetch_entry_1 <= read_entry;
        fetch_cdm_1   <= read_cdm;
        fetch_entry_2 <= fetch_entry_1;
        fetch_cdm_2   <= fetch_cdm_1;
    end

    // ------------------------------------------------------------------------
    // Window registers
    // ------------------------------------------------------------------------
    logic [2*PILOT_BITS-1:0] window [ANTENNAS][TAPS];

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_window
        for (genvar entry = 0; entry < TAPS; entry++) begin : g_entry
            logic                    entry_clock;
            logic [2*PILOT_BITS-1:0] pilot;

            itria_clkgate u_gate (
                .clk     (clk),
                .en      ((fetch_valid_2 & (fetch_entry_2 == 3'(entry))) | rst),
                .test_en (scan_mode),
                .gclk    (entry_clock)
            );

            // read data passes only the CDM group select
            always_ff @(posedge entry_clock) begin
                if (fetch_cdm_2) begin
                    pilot <= {pram_rdata[antenna][61:48], pram_rdata[antenna][45:32]};
                end else begin
                    pilot <= {pram_rdata[antenna][29:16], pram_rdata[antenna][13:0]};
                end
            end

            assign window[antenna][entry] = pilot;
        end
    end

    // ------------------------------------------------------------------------
    // Step tags
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_m  <= 1'b0;
            done_m   <= 1'b0;
            valid_d  <= 1'b0;
            done_d   <= 1'b0;
            valid_o  <= 1'b0;
            done_o   <= 1'b0;
            valid_p1 <= 1'b0;
            done_p1  <= 1'b0;
            valid_p2 <= 1'b0;
            done_p2  <= 1'b0;
            done_a   <= 1'b0;
        end else begin
            valid_m  <= step_valid;
            done_m   <= inject_done | (pass_end & pass_final);
            valid_d  <= valid_m;
            done_d   <= done_m;
            valid_o  <= valid_d;
            done_o   <= done_d;
            valid_p1 <= valid_o;
            done_p1  <= done_o;
            valid_p2 <= valid_p1;
            done_p2  <= done_p1;
            done_a   <= done_p2;
        end
    end

    // qualified by the valid and done flags above
    always_ff @(posedge clk) begin
        first_m  <= step_tap == 3'd0;
        last_m   <= tap_last;
        entry_m  <= step_entry;
        addr_m   <= est_base(pass_slot, pass_cdm) + 8'(step_tone);
        desc_m   <= pass_desc;

        first_d  <= first_m;
        last_d   <= last_m;
        entry_d  <= entry_m;
        addr_d   <= addr_m;
        desc_d   <= desc_m;

        first_o  <= first_d;
        last_o   <= last_d;
        addr_o   <= addr_d;
        desc_o   <= desc_d;

        first_p1 <= first_o;
        last_p1  <= last_o;
        addr_p1  <= addr_o;
        desc_p1  <= desc_o;

        first_p2 <= first_p1;
        last_p2  <= last_p1;
        addr_p2  <= addr_p1;
        desc_p2  <= desc_p1;

        acc_addr <= addr_p2;
        desc_a   <= desc_p2;
    end

    // ------------------------------------------------------------------------
    // Operand and coefficient broadcast registers
    // ------------------------------------------------------------------------
    logic [2*PILOT_BITS-1:0] operand [ANTENNAS];
    logic [2*COEF_BITS-1:0]  coef_copy [ANTENNAS];

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_operand
        logic                    operand_clock;
        logic [2*PILOT_BITS-1:0] selected;
        logic [2*PILOT_BITS-1:0] pilot;
        logic [2*COEF_BITS-1:0]  coef;

        always_comb begin
            case (entry_d)
                3'd0:    selected = window[antenna][0];
                3'd1:    selected = window[antenna][1];
                3'd2:    selected = window[antenna][2];
                3'd3:    selected = window[antenna][3];
                3'd4:    selected = window[antenna][4];
                default: selected = window[antenna][5];
            endcase
        end

        itria_clkgate u_gate (
            .clk     (clk),
            .en      (valid_d | rst),
            .test_en (scan_mode),
            .gclk    (operand_clock)
        );

        always_ff @(posedge operand_clock) begin
            pilot <= selected;
            coef  <= coef_rdata;
        end

        assign operand[antenna]   = pilot;
        assign coef_copy[antenna] = coef;
    end

    // ------------------------------------------------------------------------
    // Lanes, antenna a by port q
    // ------------------------------------------------------------------------
    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_antenna
        for (genvar port = 0; port < 2; port++) begin : g_port
            itria_lane u_lane (
                .clk           (clk),
                .rst           (rst),
                .scan_mode     (scan_mode),
                .pilot_i       (operand[antenna][PILOT_BITS-1:0]),
                .pilot_q       (operand[antenna][2*PILOT_BITS-1:PILOT_BITS]),
                .coef          (coef_copy[antenna][COEF_BITS*port +: COEF_BITS]),
                .multiply_load (valid_o),
                .sum_load      (valid_p1),
                .acc_load      (valid_p2),
                .acc_first     (first_p2),
                .acc_i         (acc[antenna][port][0]),
                .acc_q         (acc[antenna][port][1])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            acc_valid      <= 1'b0;
            grp_done_valid <= 1'b0;
        end else begin
            acc_valid      <= valid_p2 & last_p2;
            grp_done_valid <= done_a;
        end
    end

    always_ff @(posedge clk) begin
        grp_done_desc <= desc_a;
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_middle & (read_start | preload_busy)));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(est_slot_release & (est_free == 3'(RING_SLOTS))));

endmodule
