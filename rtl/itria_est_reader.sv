// ----------------------------------------------------------------------------
// itria_est_reader.sv : estimate stream reader
// ----------------------------------------------------------------------------
module itria_est_reader (
    input  logic             clk,
    input  logic             rst,
    input  logic             rst_hs,
    input  logic             scan_mode,

    // group at the head of this stream
    input  logic             group_valid,
    input  logic [6:0]       group_index,
    input  logic [2:0]       group_prbs,
    input  logic [3:0]       group_ports,
    input  logic             group_last,
    input  logic [4:1]       group_slot,
    output logic             group_finish,

    // estimate buffer port
    output logic             read_want,
    output logic [7:0]       read_addr,
    input  logic             read_grant,
    input  logic [3:0][63:0] read_data,

    // stream
    output logic [127:0]     est_data,
    output logic [6:0]       est_group,
    output logic [1:0]       est_port,
    output logic             est_last,
    output logic             est_empty,
    output logic             est_valid,
    input  logic             est_ready,
    output logic             close
);

    // Beats in flight or landed. A credit returns five cycles after its
    // grant, and a pair of beats can wait one more cycle for a write turn to
    // pass, so seven keep a stream of pairs at one beat per cycle.
    localparam int                   DEPTH     = 7;
    localparam int                   HELD_BITS = $clog2(DEPTH + 1);
    localparam logic [HELD_BITS-1:0] ROOM_ONE  = HELD_BITS'(DEPTH - 1);
    localparam logic [HELD_BITS-1:0] ROOM_TWO  = HELD_BITS'(DEPTH - 2);

    // 48 * slot from the one-hot slot, whose bit 0 adds nothing
    function automatic logic [7:0] slot_base(input logic [4:1] slot);
        slot_base = (8'd48 & {8{slot[1]}}) | (8'd96 & {8{slot[2]}}) | (8'd144 & {8{slot[3]}}) | (8'd192 & {8{slot[4]}});
    endfunction

    function automatic logic [4:0] last_tone(input logic [2:0] prbs);
        case (prbs)
            3'd2:    last_tone = 5'd11;
            3'd3:    last_tone = 5'd17;
            3'd4:    last_tone = 5'd23;
            default: last_tone = 5'd5;
        endcase
    endfunction

    function automatic logic [DEPTH-1:0] next_entry(input logic [DEPTH-1:0] entry);
        next_entry = {entry[DEPTH-2:0], entry[DEPTH-1]};
    endfunction

    typedef struct packed {
        logic [6:0] group;
        logic [1:0] port;
        logic       last;
        logic       empty;
    } beat_tag_t;

    typedef struct packed {
        logic [6:0] group;
        logic       cdm;
        logic [1:0] ports;
        logic       last;
        logic       empty;
    } word_tag_t;

    // ------------------------------------------------------------------------
    // Group registers
    // ------------------------------------------------------------------------
    logic       busy;
    logic [2:0] prbs;
    logic [3:0] ports;
    logic [6:0] group;
    logic       symbol_end;
    logic [4:1] slot;

    // ------------------------------------------------------------------------
    // Next word to fetch
    // ------------------------------------------------------------------------
    logic       item_cdm;
    logic [4:0] item_tone;
    logic       item_empty;

    logic [1:0] item_ports;
    logic       item_pair;
    logic       more_tones;
    logic       more_groups;
    logic       item_final;

    assign item_ports  = item_cdm ? ports[3:2] : ports[1:0];
    assign item_pair   = ~item_empty & (item_ports == 2'b11);
    assign more_tones  = item_tone != last_tone(prbs);
    assign more_groups = ~item_cdm & (ports[3:2] != 2'd0);
    assign item_final  = item_empty | ~(more_tones | more_groups);

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------
    logic [HELD_BITS-1:0] held;
    logic                 credit;
    logic                 issue;
    logic                 load;
    logic                 load_none;
    logic                 pop;
    logic                 transfer;

    assign credit    = held <= (item_pair ? ROOM_TWO : ROOM_ONE);
    assign read_want = busy & ~item_empty & credit;
    assign issue     = busy & credit & (item_empty | read_grant);
    assign load      = ~busy & group_valid;
    assign load_none = load & (group_ports == 4'd0) & ~group_last;
    assign transfer  = est_valid & est_ready;

    assign group_finish = load_none | (issue & item_final);

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (load) begin
            busy <= ~load_none;
        end else if (issue & item_final) begin
            busy <= 1'b0;
        end
    end

    // item and group fields are read only while busy
    always_ff @(posedge clk) begin
        if (load) begin
            prbs       <= group_prbs;
            ports      <= group_ports;
            group      <= group_index;
            symbol_end <= group_last;
            slot       <= group_slot;
            item_empty <= group_ports == 4'd0;
            item_tone  <= 5'd0;
            if (group_ports[1:0] != 2'd0) begin
                item_cdm  <= 1'b0;
                read_addr <= slot_base(group_slot);
            end else begin
                item_cdm  <= 1'b1;
                read_addr <= slot_base(group_slot) + 8'd24;
            end
        end else if (issue) begin
            if (more_tones) begin
                item_tone <= item_tone + 5'd1;
                read_addr <= read_addr + 8'd1;
            end else begin
                item_cdm  <= 1'b1;
                item_tone <= 5'd0;
                read_addr <= slot_base(slot) + 8'd24;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read in flight, grant to read data
    // ------------------------------------------------------------------------
    logic      fetch_valid_1;
    logic      fetch_valid_2;
    logic      fetch_valid_3;
    word_tag_t fetch_tag_1;
    word_tag_t fetch_tag_2;
    word_tag_t fetch_tag_3;

    always_ff @(posedge clk) begin
        if (rst) begin
            fetch_valid_1 <= 1'b0;
            fetch_valid_2 <= 1'b0;
            fetch_valid_3 <= 1'b0;
        end else begin
            fetch_valid_1 <= issue;
            fetch_valid_2 <= fetch_valid_1;
            fetch_valid_3 <= fetch_valid_2;
        end
    end

    // qualified by the fetch valids
    always_ff @(posedge clk) begin
        fetch_tag_1.group <= item_empty ? 7'd0 : group;
        fetch_tag_1.cdm   <= item_cdm & ~item_empty;
        fetch_tag_1.ports <= item_empty ? 2'b01 : item_ports;
        fetch_tag_1.last  <= item_final & symbol_end;
        fetch_tag_1.empty <= item_empty;
        fetch_tag_2       <= fetch_tag_1;
        fetch_tag_3       <= fetch_tag_2;
    end

    // ------------------------------------------------------------------------
    // Landing buffer, one entry a beat
    // ------------------------------------------------------------------------
    logic [DEPTH-1:0] hold_valid;
    logic [DEPTH-1:0] hold_write;
    logic [DEPTH-1:0] hold_read;
    logic [DEPTH-1:0] write_first;
    logic [DEPTH-1:0] write_second;
    logic [127:0]     hold_data [DEPTH];
    beat_tag_t        hold_tag [DEPTH];

    logic             landing_pair;
    logic [127:0]     first_data;
    logic [127:0]     second_data;
    beat_tag_t        first_tag;
    beat_tag_t        second_tag;
    logic [127:0]     head_data;
    beat_tag_t        head_tag;

    // A word with both ports of the stream lands as two beats, q = 0 first.
    assign landing_pair = fetch_tag_3.ports == 2'b11;
    assign write_first  = fetch_valid_3 ? hold_write : '0;
    assign write_second = landing_pair ? next_entry(write_first) : '0;

    // port q of the word, antenna a in bits 32a+31:32a
    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_landing
        assign first_data[32*antenna +: 32]  = fetch_tag_3.ports[0] ? read_data[antenna][31:0] : read_data[antenna][63:32];
        assign second_data[32*antenna +: 32] = read_data[antenna][63:32];
    end

    assign first_tag.group  = fetch_tag_3.group;
    assign first_tag.port   = {fetch_tag_3.cdm, ~fetch_tag_3.ports[0]};
    assign first_tag.last   = fetch_tag_3.last & ~landing_pair;
    assign first_tag.empty  = fetch_tag_3.empty;
    assign second_tag.group = fetch_tag_3.group;
    assign second_tag.port  = {fetch_tag_3.cdm, 1'b1};
    assign second_tag.last  = fetch_tag_3.last;
    assign second_tag.empty = 1'b0;

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_hold
        logic         hold_clock;
        logic [127:0] data;

        itria_clkgate u_gate (
            .clk     (clk),
            .en      (write_first[entry] | write_second[entry] | rst),
            .test_en (scan_mode),
            .gclk    (hold_clock)
        );

        // read data goes through the port select only
        always_ff @(posedge hold_clock) begin
            data <= write_first[entry] ? first_data : second_data;
        end

        always_ff @(posedge clk) begin
            if (write_first[entry]) begin
                hold_tag[entry] <= first_tag;
            end else if (write_second[entry]) begin
                hold_tag[entry] <= second_tag;
            end
        end

        assign hold_data[entry] = data;
    end

    always_comb begin
        head_data = '0;
        head_tag  = '0;
        for (int entry = 0; entry < DEPTH; entry++) begin
            head_data = head_data | (hold_data[entry] & {128{hold_read[entry]}});
            head_tag  = head_tag | (hold_tag[entry] & {$bits(beat_tag_t){hold_read[entry]}});
        end
    end

    assign pop = |(hold_valid & hold_read) & (~est_valid | est_ready);

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= '0;
            hold_write <= DEPTH'(1);
            hold_read  <= DEPTH'(1);
        end else begin
            if (fetch_valid_3) begin
                hold_write <= landing_pair ? next_entry(next_entry(hold_write)) : next_entry(hold_write);
            end
            if (pop) begin
                hold_read <= next_entry(hold_read);
            end
            hold_valid <= (hold_valid & ~(pop ? hold_read : '0)) | write_first | write_second;
        end
    end

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------
    logic output_clock;

    itria_clkgate u_output_gate (
        .clk     (clk),
        .en      (pop | rst),
        .test_en (scan_mode),
        .gclk    (output_clock)
    );

    // a closing beat sends zero data
    always_ff @(posedge output_clock) begin
        est_data <= head_tag.empty ? 128'd0 : head_data;
    end

    always_ff @(posedge clk) begin
        if (rst_hs | rst) begin
            est_valid <= 1'b0;
        end else if (pop) begin
            est_valid <= 1'b1;
        end else if (transfer) begin
            est_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            est_group <= 7'd0;
            est_port  <= 2'd0;
            est_last  <= 1'b0;
            est_empty <= 1'b0;
        end else if (pop) begin
            est_group <= head_tag.group;
            est_port  <= head_tag.port;
            est_last  <= head_tag.last;
            est_empty <= head_tag.empty;
        end
    end

    // ------------------------------------------------------------------------
    // Beat count and closing pulse
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            held  <= '0;
            close <= 1'b0;
        end else begin
            held  <= held + (issue ? (item_pair ? HELD_BITS'(2) : HELD_BITS'(1)) : '0) - HELD_BITS'(pop);
            close <= transfer & est_last;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(|((write_first | write_second) & hold_valid & ~(pop ? hold_read : '0))));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_grant & ~read_want));

endmodule
