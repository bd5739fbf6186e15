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

    // beats held, in flight or on the port
    localparam logic [1:0] CAPACITY = 2'd3;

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

    typedef struct packed {
        logic [6:0] group;
        logic [1:0] port;
        logic       last;
        logic       empty;
    } beat_tag_t;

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
    // Next beat to fetch
    // ------------------------------------------------------------------------
    logic       item_cdm;
    logic       item_port;
    logic [4:0] item_tone;
    logic       item_empty;

    logic       more_ports;
    logic       more_tones;
    logic       more_groups;
    logic       item_final;

    assign more_ports  = ~item_port & ports[{item_cdm, 1'b1}];
    assign more_tones  = item_tone != last_tone(prbs);
    assign more_groups = ~item_cdm & (ports[3:2] != 2'd0);
    assign item_final  = item_empty | ~(more_ports | more_tones | more_groups);

    // ------------------------------------------------------------------------
    // Issue
    // ------------------------------------------------------------------------
    logic [1:0] held;
    logic       credit;
    logic       issue;
    logic       load;
    logic       load_none;
    logic       transfer;

    assign credit    = held < CAPACITY;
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
                item_port <= ~group_ports[0];
                read_addr <= slot_base(group_slot);
            end else begin
                item_cdm  <= 1'b1;
                item_port <= ~group_ports[2];
                read_addr <= slot_base(group_slot) + 8'd24;
            end
        end else if (issue) begin
            if (more_ports) begin
                item_port <= 1'b1;
            end else if (more_tones) begin
                item_tone <= item_tone + 5'd1;
                item_port <= ~ports[{item_cdm, 1'b0}];
                read_addr <= read_addr + 8'd1;
            end else begin
                item_cdm  <= 1'b1;
                item_tone <= 5'd0;
                item_port <= ~ports[2];
                read_addr <= slot_base(slot) + 8'd24;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read in flight, grant to read data
    // ------------------------------------------------------------------------
    logic       fetch_valid_1;
    logic       fetch_valid_2;
    logic       fetch_valid_3;
    logic       fetch_port_1;
    logic       fetch_port_2;
    logic       fetch_port_3;
    beat_tag_t  fetch_tag_1;
    beat_tag_t  fetch_tag_2;
    beat_tag_t  fetch_tag_3;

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
        fetch_port_1      <= item_port;
        fetch_tag_1.group <= item_empty ? 7'd0 : group;
        fetch_tag_1.port  <= item_empty ? 2'd0 : {item_cdm, item_port};
        fetch_tag_1.last  <= item_final & symbol_end;
        fetch_tag_1.empty <= item_empty;
        fetch_port_2      <= fetch_port_1;
        fetch_tag_2       <= fetch_tag_1;
        fetch_port_3      <= fetch_port_2;
        fetch_tag_3       <= fetch_tag_2;
    end

    // ------------------------------------------------------------------------
    // Landing buffer, two beats
    // ------------------------------------------------------------------------
    logic [1:0]   hold_valid;
    logic         hold_write;
    logic         hold_read;
    logic         pop;
    logic [127:0] hold_data [2];
    beat_tag_t    hold_tag [2];
    logic [127:0] landing;

    assign pop = hold_valid[hold_read] & (~est_valid | est_ready);

    // port q of the word, antenna a in bits 32a+31:32a
    for (genvar antenna = 0; antenna < 4; antenna++) begin : g_landing
        assign landing[32*antenna +: 32] = fetch_port_3 ? read_data[antenna][63:32] : read_data[antenna][31:0];
    end

    for (genvar entry = 0; entry < 2; entry++) begin : g_hold
        logic         hold_clock;
        logic [127:0] data;

        itria_clkgate u_gate (
            .clk     (clk),
            .en      ((fetch_valid_3 & (hold_write == 1'(entry))) | rst),
            .test_en (scan_mode),
            .gclk    (hold_clock)
        );

        // read data goes through the port select only
        always_ff @(posedge hold_clock) begin
            data <= landing;
        end

        assign hold_data[entry] = data;
    end

    always_ff @(posedge clk) begin
        if (fetch_valid_3) begin
            hold_tag[hold_write] <= fetch_tag_3;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            hold_valid <= 2'b00;
            hold_write <= 1'b0;
            hold_read  <= 1'b0;
        end else begin
            if (fetch_valid_3) begin
                hold_write <= ~hold_write;
            end
            if (pop) begin
                hold_read <= ~hold_read;
            end
            for (int entry = 0; entry < 2; entry++) begin
                if (fetch_valid_3 & (hold_write == 1'(entry))) begin
                    hold_valid[entry] <= 1'b1;
                end else if (pop & (hold_read == 1'(entry))) begin
                    hold_valid[entry] <= 1'b0;
                end
            end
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
        est_data <= hold_tag[hold_read].empty ? 128'd0 : hold_data[hold_read];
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
            est_group <= hold_tag[hold_read].group;
            est_port  <= hold_tag[hold_read].port;
            est_last  <= hold_tag[hold_read].last;
            est_empty <= hold_tag[hold_read].empty;
        end
    end

    // ------------------------------------------------------------------------
    // Beat count and closing pulse
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            held  <= 2'd0;
            close <= 1'b0;
        end else begin
            held  <= held + 2'(issue) - 2'(transfer);
            close <= transfer & est_last;
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(fetch_valid_3 & hold_valid[hold_write] & ~(pop & (hold_read == hold_write))));
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_grant & ~read_want));

endmodule
