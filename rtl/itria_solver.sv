// ----------------------------------------------------------------------------
// itria_solver.sv : step schedule, pilot windows and five MAC slots
// ----------------------------------------------------------------------------
module itria_solver
    import itria_pkg::*;
(
    input  logic                                     clk,
    input  logic                                     rst,
    input  logic                                     scan_mode,

    // descriptor queue head
    input  logic                                     desc_valid,
    input  group_desc_t                              desc,
    output logic                                     desc_pop,

    // pilot buffers
    input  logic                                     grp_written,
    output logic                                     pil_slot_release,
    output logic                                     sol_pram_re,
    output logic [6:0]                               sol_pram_addr,
    output logic [6:0]                               sol_pram_group,
    input  logic [3:0][63:0]                         pram_rdata,

    // coefficient table
    output logic                                     sol_coef_re,
    output logic [7:0]                               sol_coef_addr,
    input  logic [19:0]                              coef_rdata,
    input  logic                                     coef_hold,

    // results to the output stage
    input  logic                                     est_slot_release,
    output logic                                     res_valid,
    output logic [SLOTS-1:0]                         res_slot_valid,
    output logic [SLOTS-1:0][1:0]                    res_antenna,
    output logic [SLOTS-1:0][7:0]                    res_addr,
    output logic [SLOTS-1:0][1:0][1:0][ACC_BITS-1:0] res_acc,
    output logic                                     grp_done_valid,
    output group_desc_t                              grp_done_desc
);

    localparam int TAPS = 6;

    // tone classes in visiting order
    localparam logic [2:0] CLASS_LEFT0  = 3'd0;
    localparam logic [2:0] CLASS_LEFT1  = 3'd1;
    localparam logic [2:0] CLASS_EVEN   = 3'd2;
    localparam logic [2:0] CLASS_RIGHT3 = 3'd3;
    localparam logic [2:0] CLASS_RIGHT2 = 3'd4;
    localparam logic [2:0] CLASS_RIGHT1 = 3'd5;
    localparam logic [2:0] CLASS_ODD    = 3'd6;

    // one step: up to five (antenna, tone) pairs of one class
    typedef struct packed {
        logic        pass_tag;
        logic [3:0]  pilot_row;
        logic [2:0]  ring;
        logic        cdm;
        logic        pass_end;
        logic        group_end;
        group_desc_t desc;
        logic [7:0]  coef_base;
        logic [4:0]  window_start;
        logic [4:0]  tone;
        logic [1:0]  antenna;
        logic [2:0]  count;
        logic        two_tones;
    } step_t;

    // one window load candidate
    typedef struct packed {
        logic       found;
        logic       next;
        logic [2:0] entry;
    } load_choice_t;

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

    // pos * 12 + par * 6 of a class
    function automatic logic [7:0] class_offset(input logic [2:0] tone_class);
        case (tone_class)
            CLASS_LEFT1:  class_offset = 8'd12;
            CLASS_EVEN:   class_offset = 8'd24;
            CLASS_RIGHT3: class_offset = 8'd36;
            CLASS_RIGHT2: class_offset = 8'd48;
            CLASS_RIGHT1: class_offset = 8'd60;
            CLASS_ODD:    class_offset = 8'd30;
            default:      class_offset = 8'd0;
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

    // entries read by the taps of a step from first_tap on
    function automatic logic [WINDOW-1:0] step_reads(input logic [2:0] start, input logic two_tones,
                                                     input logic [2:0] first_tap);
        for (int entry = 0; entry < WINDOW; entry++) begin
            logic [2:0] offset;
            logic [2:0] last_tap;
            offset            = 3'(entry) - start;
            last_tap          = (offset <= 3'd5) ? offset : offset - 3'd2;
            step_reads[entry] = (two_tones | (offset <= 3'd5)) & (last_tap >= first_tap) & (first_tap <= 3'd5);
        end
    endfunction

    // first missing entry in pilot order, the current step ahead of the next
    function automatic load_choice_t load_pick(input logic [WINDOW-1:0] missing_active, input logic [2:0] start_active,
                                               input logic [WINDOW-1:0] missing_next, input logic [2:0] start_next);
        load_pick = '0;
        for (int offset = WINDOW - 1; offset >= 0; offset--) begin
            if (missing_next[start_next + 3'(offset)]) begin
                load_pick = {1'b1, 1'b1, start_next + 3'(offset)};
            end
        end
        for (int offset = WINDOW - 1; offset >= 0; offset--) begin
            if (missing_active[start_active + 3'(offset)]) begin
                load_pick = {1'b1, 1'b0, start_active + 3'(offset)};
            end
        end
    endfunction

    // pilot held by a window entry while a step starting at start is in use
    function automatic logic [4:0] entry_pilot(input logic [4:0] start, input logic [2:0] entry);
        entry_pilot = {start[4:3] + 2'(entry < start[2:0]), entry};
    endfunction

    // ------------------------------------------------------------------------
    // Ring slot, estimate slots and written groups
    // ------------------------------------------------------------------------
    // Every group takes one pilot slot and one estimate slot in the same
    // order, so one index serves both rings.
    logic [2:0]  ring_slot;
    logic [2:0]  est_free;
    logic [2:0]  written;

    // ------------------------------------------------------------------------
    // Step generator
    // ------------------------------------------------------------------------
    logic        gen_valid;
    logic [2:0]  gen_class;
    logic [3:0]  gen_index;
    logic [1:0]  gen_antenna;
    logic [2:0]  gen_prbs;
    logic [1:0]  gen_set;
    logic        gen_cdm;
    logic [2:0]  gen_ring;
    logic        gen_second;
    logic        gen_tag;
    group_desc_t gen_desc;

    logic [3:0]  class_tones;
    logic [4:0]  class_tone;
    logic [4:0]  class_start;
    logic [5:0]  class_remaining;
    logic [2:0]  step_count;
    logic        class_end;
    logic        pass_end;
    logic        gen_emit;
    step_t       gen_step;

    // steps in flight, the active one issuing taps
    step_t       active_step;
    step_t       next_step;
    logic        active_valid;
    logic        next_valid;
    logic [2:0]  active_tap;
    logic        step_advance;
    logic        issue_go;

    // tone count, first tone and window start of the generator's class
    always_comb begin
        case (gen_class)
            CLASS_EVEN: begin
                class_tones = 4'(3 * gen_prbs) - 4'd2;
                class_tone  = 5'd2 + {gen_index, 1'b0};
                class_start = {gen_index, 1'b0};
            end
            CLASS_ODD: begin
                class_tones = 4'(3 * gen_prbs) - 4'd3;
                class_tone  = 5'd3 + {gen_index, 1'b0};
                class_start = {gen_index, 1'b1};
            end
            CLASS_RIGHT3: begin
                class_tones = 4'd1;
                class_tone  = last_tone(gen_prbs) - 5'd2;
                class_start = last_tone(gen_prbs) - 5'd5;
            end
            CLASS_RIGHT2: begin
                class_tones = 4'd1;
                class_tone  = last_tone(gen_prbs) - 5'd1;
                class_start = last_tone(gen_prbs) - 5'd5;
            end
            CLASS_RIGHT1: begin
                class_tones = 4'd1;
                class_tone  = last_tone(gen_prbs);
                class_start = last_tone(gen_prbs) - 5'd5;
            end
            CLASS_LEFT1: begin
                class_tones = 4'd1;
                class_tone  = 5'd1;
                class_start = 5'd0;
            end
            default: begin
                class_tones = 4'd1;
                class_tone  = 5'd0;
                class_start = 5'd0;
            end
        endcase
    end

    // pairs left in the class from this step on, four per tone
    assign class_remaining = {class_tones, 2'b00} - {gen_index, gen_antenna};
    assign step_count      = (class_remaining >= 6'd5) ? 3'd5 : class_remaining[2:0];
    assign class_end       = class_remaining <= 6'd5;

    // a one-PRB pass has no odd interior class
    assign pass_end = class_end & ((gen_class == CLASS_ODD) | ((gen_class == CLASS_RIGHT1) & (gen_prbs == 3'd1)));

    always_comb begin
        gen_step              = '0;
        gen_step.pass_tag     = gen_tag;
        gen_step.pilot_row    = 4'(3 * gen_ring) + 4'(class_start[4:3]);
        gen_step.ring         = gen_ring;
        gen_step.cdm          = gen_cdm;
        gen_step.pass_end     = pass_end;
        gen_step.group_end    = pass_end & ~gen_second;
        gen_step.desc         = gen_desc;
        gen_step.coef_base    = set_base(gen_set) + class_offset(gen_class);
        gen_step.window_start = class_start;
        gen_step.tone         = class_tone;
        gen_step.antenna      = gen_antenna;
        gen_step.count        = step_count;
        gen_step.two_tones    = 4'(gen_antenna) + 4'(step_count) >= 4'd5;
    end

    assign gen_emit = gen_valid & (~next_valid | step_advance);

    // ------------------------------------------------------------------------
    // Taking a group
    // ------------------------------------------------------------------------
    // A group is taken only once its detection has ended (its descriptor is
    // at the head) and ingest has written its last pilot word, because the
    // classes read the window out of tone order.
    logic        group_ready;
    logic        group_empty;
    logic        take_solve;
    logic        take_empty;
    logic        take_group;
    logic        start_cdm;
    logic [1:0]  start_set;

    // The descriptor queue is never popped while the core is in reset.
    assign group_ready = ~rst & desc_valid & (written != 3'd0) & (est_free != 3'd0) & ~coef_hold;
    assign group_empty = (desc.set0 == 2'd0) & (desc.set1 == 2'd0);

    // An empty group waits until every step before it has issued, to keep
    // the done flags in group order.
    assign take_solve = group_ready & ~group_empty & ~gen_valid;
    assign take_empty = group_ready & group_empty & ~gen_valid & ~next_valid & ~active_valid;
    assign take_group = take_solve | take_empty;

    assign desc_pop  = take_group;
    assign start_cdm = desc.set0 == 2'd0;
    assign start_set = start_cdm ? desc.set1 : desc.set0;

    always_ff @(posedge clk) begin
        if (rst) begin
            gen_valid <= 1'b0;
            gen_tag   <= 1'b0;
        end else begin
            if (take_solve) begin
                gen_valid <= 1'b1;
            end else if (gen_emit & pass_end & ~gen_second) begin
                gen_valid <= 1'b0;
            end
            if (take_solve | (gen_emit & pass_end & gen_second)) begin
                gen_tag <= ~gen_tag;
            end
        end
    end

    // generator fields are read only while gen_valid is set
    always_ff @(posedge clk) begin
        if (take_solve) begin
            gen_class   <= CLASS_LEFT0;
            gen_index   <= 4'd0;
            gen_antenna <= 2'd0;
            gen_prbs    <= desc.prbs;
            gen_set     <= start_set;
            gen_cdm     <= start_cdm;
            gen_ring    <= ring_slot;
            gen_second  <= ~start_cdm & (desc.set1 != 2'd0);
            gen_desc    <= desc;
        end else if (gen_emit & pass_end) begin
            gen_class   <= CLASS_LEFT0;
            gen_index   <= 4'd0;
            gen_antenna <= 2'd0;
            gen_set     <= gen_desc.set1;
            gen_cdm     <= 1'b1;
            gen_second  <= 1'b0;
        end else if (gen_emit & class_end) begin
            gen_class   <= gen_class + 3'd1;
            gen_index   <= 4'd0;
            gen_antenna <= 2'd0;
        end else if (gen_emit) begin
            gen_index   <= gen_index + ((gen_antenna == 2'd3) ? 4'd2 : 4'd1);
            gen_antenna <= gen_antenna + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Ring slot and group counts
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            ring_slot <= 3'd0;
            est_free  <= 3'(RING_SLOTS);
            written   <= 3'd0;
        end else begin
            if (take_group) begin
                ring_slot <= (ring_slot == 3'(RING_SLOTS - 1)) ? 3'd0 : ring_slot + 3'd1;
            end
            est_free <= est_free - 3'(take_group) + 3'(est_slot_release);
            written  <= written - 3'(take_group) + 3'(grp_written);
        end
    end

    // ------------------------------------------------------------------------
    // Window tags
    // ------------------------------------------------------------------------
    // One tag per entry serves all four antennas, because one address reads
    // the four pilot buffers together. A tag holds the pass parity and the
    // pilot index.
    logic [WINDOW-1:0]       tag_valid;
    logic [5:0]              tag [WINDOW];
    logic [WINDOW-1:0]       present_active;
    logic [WINDOW-1:0]       present_next;

    for (genvar entry = 0; entry < WINDOW; entry++) begin : g_present
        assign present_active[entry] = tag_valid[entry]
                                     & (tag[entry] == {active_step.pass_tag, entry_pilot(active_step.window_start, 3'(entry))});
        assign present_next[entry]   = tag_valid[entry]
                                     & (tag[entry] == {next_step.pass_tag, entry_pilot(next_step.window_start, 3'(entry))});
    end

    // ------------------------------------------------------------------------
    // Tap issue
    // ------------------------------------------------------------------------
    logic [2:0]  need_first;
    logic [2:0]  need_second;
    logic        tap_last;
    logic        pass_retire;
    logic        group_retire;

    // tap j reads pilot w0 + j of the step's first tone and w0 + 2 + j of
    // its second
    assign need_first  = active_step.window_start[2:0] + active_tap;
    assign need_second = need_first + 3'd2;
    assign tap_last    = active_tap == 3'(TAPS - 1);

    assign issue_go     = active_valid & present_active[need_first]
                        & (~active_step.two_tones | present_active[need_second]);
    assign step_advance = ~active_valid | (issue_go & tap_last);
    assign pass_retire  = issue_go & tap_last & active_step.pass_end;
    assign group_retire = issue_go & tap_last & active_step.group_end;

    always_ff @(posedge clk) begin
        if (rst) begin
            active_valid <= 1'b0;
            next_valid   <= 1'b0;
        end else begin
            if (step_advance) begin
                active_valid <= next_valid;
            end
            if (step_advance | ~next_valid) begin
                next_valid   <= gen_valid;
            end
        end
    end

    // step fields are read only while their valid flag is set
    always_ff @(posedge clk) begin
        if (step_advance) begin
            active_step <= next_step;
            active_tap  <= 3'd0;
        end else if (issue_go) begin
            active_tap  <= active_tap + 3'd1;
        end
        if (step_advance | ~next_valid) begin
            next_step <= gen_step;
        end
    end

    // ------------------------------------------------------------------------
    // Window loads
    // ------------------------------------------------------------------------
    // Loads serve the step in issue and then the next one, nearest pilot
    // first. An entry is loaded for the next step only once the step in
    // issue has no tap left that reads it, counting the tap issued at this
    // edge. That tap still reads the old word, because the load reaches the
    // window and the tap reaches the operand registers both three edges on.
    logic [WINDOW-1:0] read_if_issue;
    logic [WINDOW-1:0] read_if_wait;
    logic [WINDOW-1:0] read_next;
    load_choice_t      pick_advance;
    load_choice_t      pick_issue;
    load_choice_t      pick_wait;
    load_choice_t      pick;
    logic              load_go;
    logic              load_from_next;
    logic [2:0]        load_entry;
    logic              load_carry;
    step_t             load_step;

    assign read_if_issue = active_valid ? step_reads(active_step.window_start[2:0], active_step.two_tones, active_tap + 3'd1)
                                        : '0;
    assign read_if_wait  = active_valid ? step_reads(active_step.window_start[2:0], active_step.two_tones, active_tap)
                                        : '0;
    assign read_next     = next_valid ? step_reads(next_step.window_start[2:0], next_step.two_tones, 3'd0) : '0;

    // One choice for each outcome of this edge's issue, so that the issue
    // decision only selects among them late in the cycle.
    assign pick_advance = load_pick(read_next & ~present_next, next_step.window_start[2:0],
                                    '0, next_step.window_start[2:0]);
    assign pick_issue   = load_pick(read_if_issue & ~present_active, active_step.window_start[2:0],
                                    read_next & ~read_if_issue & ~present_next, next_step.window_start[2:0]);
    assign pick_wait    = load_pick(read_if_wait & ~present_active, active_step.window_start[2:0],
                                    read_next & ~read_if_wait & ~present_next, next_step.window_start[2:0]);
    assign pick         = step_advance ? pick_advance : (issue_go ? pick_issue : pick_wait);

    assign load_go        = pick.found;
    assign load_from_next = pick.next | step_advance;
    assign load_entry     = pick.entry;
    assign load_step      = load_from_next ? next_step : active_step;
    assign load_carry     = load_entry < load_step.window_start[2:0];

    // A retiring pass drops its tags, so that a later pass of the same
    // parity never finds a stale word. The next pass has the other parity.
    always_ff @(posedge clk) begin
        if (rst) begin
            tag_valid <= '0;
        end else begin
            for (int entry = 0; entry < WINDOW; entry++) begin
                if (load_go & (load_entry == 3'(entry))) begin
                    tag_valid[entry] <= 1'b1;
                end else if (pass_retire & (tag[entry][5] == active_step.pass_tag)) begin
                    tag_valid[entry] <= 1'b0;
                end
            end
        end
    end

    // tags are read only with tag_valid
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < WINDOW; entry++) begin
            if (load_go & (load_entry == 3'(entry))) begin
                tag[entry] <= {load_step.pass_tag, load_step.window_start[4:3] + 2'(load_carry), load_entry};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pilot reads
    // ------------------------------------------------------------------------
    logic [2:0]  read_entry;
    logic        read_cdm;
    logic        fetch_valid_1;
    logic [2:0]  fetch_entry_1;
    logic        fetch_cdm_1;
    logic        fetch_valid_2;
    logic [2:0]  fetch_entry_2;
    logic        fetch_cdm_2;

    always_ff @(posedge clk) begin
        if (rst) begin
            sol_pram_re   <= 1'b0;
            fetch_valid_1 <= 1'b0;
            fetch_valid_2 <= 1'b0;
        end else begin
            sol_pram_re   <= load_go;
            fetch_valid_1 <= sol_pram_re;
            fetch_valid_2 <= fetch_valid_1;
        end
    end

    // read tags are used only with sol_pram_re or the fetch valids
    always_ff @(posedge clk) begin
        if (load_go) begin
            sol_pram_addr  <= {load_step.pilot_row + 4'(load_carry), load_entry};
            sol_pram_group <= load_step.desc.group;
            read_entry     <= load_entry;
            read_cdm       <= load_step.cdm;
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
    logic [2*PILOT_BITS-1:0] window [ANTENNAS][WINDOW];

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_window
        for (genvar entry = 0; entry < WINDOW; entry++) begin : g_entry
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
    // Step tags, issue to accumulator
    // ------------------------------------------------------------------------
    logic        valid_i;
    logic        first_i;
    logic        last_i;
    logic [2:0]  start_i;
    logic [2:0]  tap_i;
    logic [4:0]  tone_i;
    logic [1:0]  antenna_i;
    logic [2:0]  count_i;
    logic [2:0]  ring_i;
    logic        cdm_i;
    logic        done_i;
    group_desc_t desc_i;

    logic        valid_m;
    logic        first_m;
    logic        last_m;
    logic [2:0]  start_m;
    logic [2:0]  tap_m;
    logic [4:0]  tone_m;
    logic [1:0]  antenna_m;
    logic [2:0]  count_m;
    logic [2:0]  ring_m;
    logic        cdm_m;
    logic        done_m;
    group_desc_t desc_m;

    logic        valid_d;
    logic        first_d;
    logic        last_d;
    logic [4:0]  tone_d;
    logic [1:0]  antenna_d;
    logic [2:0]  count_d;
    logic [2:0]  ring_d;
    logic        cdm_d;
    logic        done_d;
    group_desc_t desc_d;

    logic        valid_o;
    logic        first_o;
    logic        last_o;
    logic [4:0]  tone_o;
    logic [1:0]  antenna_o;
    logic [2:0]  count_o;
    logic [2:0]  ring_o;
    logic        cdm_o;
    logic        done_o;
    group_desc_t desc_o;

    logic        valid_p1;
    logic        first_p1;
    logic        last_p1;
    logic [4:0]  tone_p1;
    logic [1:0]  antenna_p1;
    logic [2:0]  count_p1;
    logic [2:0]  ring_p1;
    logic        cdm_p1;
    logic        done_p1;
    group_desc_t desc_p1;

    logic        valid_p2;
    logic        first_p2;
    logic        last_p2;
    logic [4:0]  tone_p2;
    logic [1:0]  antenna_p2;
    logic [2:0]  count_p2;
    logic [2:0]  ring_p2;
    logic        cdm_p2;
    logic        done_p2;
    group_desc_t desc_p2;

    logic        done_a;
    group_desc_t desc_a;

    // The issue register is the coefficient address register.
    always_ff @(posedge clk) begin
        if (rst) begin
            valid_i  <= 1'b0;
            done_i   <= 1'b0;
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
            valid_i  <= issue_go;
            done_i   <= group_retire | take_empty;
            valid_m  <= valid_i;
            done_m   <= done_i;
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
        sol_coef_addr <= active_step.coef_base + 8'(active_tap);
        first_i       <= active_tap == 3'd0;
        last_i        <= tap_last;
        start_i       <= active_step.window_start[2:0];
        tap_i         <= active_tap;
        tone_i        <= active_step.tone;
        antenna_i     <= active_step.antenna;
        count_i       <= active_step.count;
        ring_i        <= active_step.ring;
        cdm_i         <= active_step.cdm;
        desc_i        <= take_empty ? desc : active_step.desc;

        first_m       <= first_i;
        last_m        <= last_i;
        start_m       <= start_i;
        tap_m         <= tap_i;
        tone_m        <= tone_i;
        antenna_m     <= antenna_i;
        count_m       <= count_i;
        ring_m        <= ring_i;
        cdm_m         <= cdm_i;
        desc_m        <= desc_i;

        first_d       <= first_m;
        last_d        <= last_m;
        tone_d        <= tone_m;
        antenna_d     <= antenna_m;
        count_d       <= count_m;
        ring_d        <= ring_m;
        cdm_d         <= cdm_m;
        desc_d        <= desc_m;

        first_o       <= first_d;
        last_o        <= last_d;
        tone_o        <= tone_d;
        antenna_o     <= antenna_d;
        count_o       <= count_d;
        ring_o        <= ring_d;
        cdm_o         <= cdm_d;
        desc_o        <= desc_d;

        first_p1      <= first_o;
        last_p1       <= last_o;
        tone_p1       <= tone_o;
        antenna_p1    <= antenna_o;
        count_p1      <= count_o;
        ring_p1       <= ring_o;
        cdm_p1        <= cdm_o;
        desc_p1       <= desc_o;

        first_p2      <= first_p1;
        last_p2       <= last_p1;
        tone_p2       <= tone_p1;
        antenna_p2    <= antenna_p1;
        count_p2      <= count_p1;
        ring_p2       <= ring_p1;
        cdm_p2        <= cdm_p1;
        desc_p2       <= desc_p1;

        desc_a        <= desc_p2;
    end

    assign sol_coef_re = valid_i;

    // ------------------------------------------------------------------------
    // Slots
    // ------------------------------------------------------------------------
    // Slot s takes pair s of the step: antenna (a0 + s) mod 4, and the
    // step's second tone once a0 + s passes antenna 3.
    logic [SLOTS-1:0] second_tone_m;
    logic [SLOTS-1:0] slot_valid_d;
    logic [SLOTS-1:0] slot_valid_o;
    logic [SLOTS-1:0] slot_valid_p1;
    logic [SLOTS-1:0] slot_valid_p2;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic [1:0]              select_antenna;
        logic [2:0]              select_entry;
        logic                    operand_clock;
        logic [2*PILOT_BITS-1:0] pilot;
        logic [2*COEF_BITS-1:0]  coef;

        assign second_tone_m[slot] = 3'(antenna_m) + 3'(slot) >= 3'd4;
        assign slot_valid_d[slot]  = 3'(slot) < count_d;
        assign slot_valid_o[slot]  = 3'(slot) < count_o;
        assign slot_valid_p1[slot] = 3'(slot) < count_p1;
        assign slot_valid_p2[slot] = 3'(slot) < count_p2;

        // operand select, registered ahead of the window read
        always_ff @(posedge clk) begin
            select_antenna <= antenna_m + 2'(slot);
            select_entry   <= start_m + tap_m + {second_tone_m[slot], 1'b0};
        end

        itria_clkgate u_gate (
            .clk     (clk),
            .en      ((valid_d & slot_valid_d[slot]) | rst),
            .test_en (scan_mode),
            .gclk    (operand_clock)
        );

        // operand and coefficient broadcast registers
        always_ff @(posedge operand_clock) begin
            pilot <= window[select_antenna][select_entry];
            coef  <= coef_rdata;
        end

        for (genvar port = 0; port < 2; port++) begin : g_port
            itria_lane u_lane (
                .clk           (clk),
                .rst           (rst),
                .scan_mode     (scan_mode),
                .pilot_i       (pilot[PILOT_BITS-1:0]),
                .pilot_q       (pilot[2*PILOT_BITS-1:PILOT_BITS]),
                .coef          (coef[COEF_BITS*port +: COEF_BITS]),
                .multiply_load (valid_o & slot_valid_o[slot]),
                .sum_load      (valid_p1 & slot_valid_p1[slot]),
                .acc_load      (valid_p2 & slot_valid_p2[slot]),
                .acc_first     (first_p2),
                .acc_i         (res_acc[slot][port][0]),
                .acc_q         (res_acc[slot][port][1])
            );
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    logic res_load;

    assign res_load = valid_p2 & last_p2;

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid      <= 1'b0;
            grp_done_valid <= 1'b0;
        end else begin
            res_valid      <= res_load;
            grp_done_valid <= done_a;
        end
    end

    // held from one step's result to the next
    always_ff @(posedge clk) begin
        if (res_load) begin
            for (int slot = 0; slot < SLOTS; slot++) begin
                res_slot_valid[slot] <= slot_valid_p2[slot];
                res_antenna[slot]    <= antenna_p2 + 2'(slot);
                res_addr[slot]       <= est_base(ring_p2, cdm_p2) + 8'(tone_p2)
                                      + ((3'(antenna_p2) + 3'(slot) >= 3'd4) ? 8'd2 : 8'd0);
            end
        end
    end

    always_ff @(posedge clk) begin
        grp_done_desc <= desc_a;
    end

    // ------------------------------------------------------------------------
    // Group bookkeeping
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            pil_slot_release <= 1'b0;
        end else begin
            pil_slot_release <= take_empty | group_retire;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    function automatic logic [2:0] antenna_results(input logic [SLOTS-1:0] slot_valid,
                                                   input logic [SLOTS-1:0][1:0] antenna_of, input logic [1:0] antenna);
        antenna_results = 3'd0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            antenna_results = antenna_results + 3'(slot_valid[slot] & (antenna_of[slot] == antenna));
        end
    endfunction

    // some tap from first_tap on reads pilot
    function automatic logic pilot_used(input logic [4:0] pilot, input logic [4:0] start, input logic two_tones,
                                        input logic [2:0] first_tap);
        logic [5:0] from_a;
        logic [5:0] from_b;
        from_a = 6'(start) + 6'(first_tap);
        from_b = from_a + 6'd2;
        pilot_used = ((6'(pilot) >= from_a) & (6'(pilot) <= 6'(start) + 6'd5))
                   | (two_tones & (6'(pilot) >= from_b) & (6'(pilot) <= 6'(start) + 6'd7));
    endfunction

    step_t      issue_step;
    logic       issue_valid;
    logic [2:0] issue_tap;
    logic       following_valid;
    logic [5:0] occupant;
    logic       occupant_read;

    // the step in issue after this edge, its next tap, and the step after it
    assign issue_step      = step_advance ? next_step : active_step;
    assign issue_valid     = step_advance ? next_valid : active_valid;
    assign issue_tap       = step_advance ? 3'd0 : active_tap + 3'(issue_go);
    assign following_valid = ~step_advance & next_valid;

    assign occupant      = tag[load_entry];
    assign occupant_read = (issue_valid & (occupant[5] == issue_step.pass_tag)
                            & pilot_used(occupant[4:0], issue_step.window_start, issue_step.two_tones, issue_tap))
                         | (following_valid & (occupant[5] == next_step.pass_tag)
                            & pilot_used(occupant[4:0], next_step.window_start, next_step.two_tones, 3'd0));

    // a tap issues only with both of its pilots in the window
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        issue_go |-> tag_valid[need_first]
                     && (tag[need_first] == {active_step.pass_tag, active_step.window_start + 5'(active_tap)})
                     && (!active_step.two_tones
                         || (tag_valid[need_second]
                             && (tag[need_second] == {active_step.pass_tag, active_step.window_start + 5'(active_tap) + 5'd2}))));

    // no load replaces a word that a tap still to issue reads
    assert property (@(posedge clk) disable iff (rst !== 1'b0) (load_go & tag_valid[load_entry]) |-> !occupant_read);

    // at most two results for one antenna in a step, steps six cycles apart
    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_check
        assert property (@(posedge clk) disable iff (rst !== 1'b0)
            res_valid |-> antenna_results(res_slot_valid, res_antenna, 2'(antenna)) <= 3'd2);
    end
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        res_valid |-> !($past(res_valid, 1) | $past(res_valid, 2) | $past(res_valid, 3) | $past(res_valid, 4) | $past(res_valid, 5)));

    // group counts
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(est_slot_release & (est_free == 3'(RING_SLOTS))));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(grp_written & (written == 3'(RING_SLOTS))));

endmodule
