// ----------------------------------------------------------------------------
// itria_edet.sv : port energy detector and group descriptor queue
// ----------------------------------------------------------------------------
module itria_edet
    import itria_pkg::*;
(
    input  logic                       clk,
    input  logic                       rst,
    input  logic                       scan_mode,

    // descrambled pilots from ingest
    input  logic                       ing_z_valid,
    input  logic [3:0][1:0][1:0][13:0] ing_z,
    input  logic [4:0]                 ing_z_t,
    input  logic                       ing_z_end,
    input  logic [6:0]                 ing_grp_index,
    input  logic [2:0]                 ing_grp_prbs,
    input  logic                       ing_grp_last,
    output logic                       edet_ready,

    // settings of the symbol in progress
    input  logic                       sym_start,
    input  logic [3:0]                 sh_served,
    input  logic [15:0]                sh_thresh,
    input  logic [15:0]                sh_noise,

    // descriptor queue to the solver
    output logic                       desc_valid,
    output group_desc_t                desc,
    input  logic                       desc_pop
);

    // ------------------------------------------------------------------------
    // Despreading sums
    // ------------------------------------------------------------------------
    // Port 0 sums every pilot and port 1 alternates the sign, which gives
    // E + O and E - O directly.
    logic [3:0][1:0][1:0][1:0][17:0] sums;
    logic                            sums_load;
    logic                            sums_clk;

    assign sums_load = ing_z_valid;

    itria_clkgate u_sums_gate (
        .clk     (clk),
        .en      (sums_load | rst),
        .test_en (scan_mode),
        .gclk    (sums_clk)
    );

    // No reset: the first pilot of each group overwrites the sums.
    always_ff @(posedge sums_clk) begin
        for (int a = 0; a < 4; a++) begin
            for (int g = 0; g < 2; g++) begin
                for (int part = 0; part < 2; part++) begin
                    logic signed [17:0] sample;
                    logic signed [17:0] plain;
                    logic signed [17:0] alternate;
                    sample    = 18'(signed'(ing_z[a][g][part]));
                    plain     = (ing_z_t == 5'd0) ? 18'sd0 : signed'(sums[a][g][0][part]);
                    alternate = (ing_z_t == 5'd0) ? 18'sd0 : signed'(sums[a][g][1][part]);
                    sums[a][g][0][part] <= plain + sample;
                    sums[a][g][1][part] <= ing_z_t[0] ? alternate - sample : alternate + sample;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Threshold unit
    // ------------------------------------------------------------------------
    // 6 * THRESH * noise by shift and add, 16 cycles after sym_start.
    logic [4:0]  thresh_count;
    logic [18:0] noise_six;
    logic [34:0] thresh_product;
    logic [19:0] thresh_partial;

    assign thresh_partial = {1'b0, thresh_product[34:16]}
                          + (thresh_product[0] ? {1'b0, noise_six} : 20'd0);

    always_ff @(posedge clk) begin
        if (rst) begin
            thresh_count <= 5'd0;
        end else if (sym_start) begin
            thresh_count <= 5'd16;
        end else if (thresh_count != 5'd0) begin
            thresh_count <= thresh_count - 5'd1;
        end
    end

    // No reset: computed at every symbol start.
    always_ff @(posedge clk) begin
        if (sym_start) begin
            noise_six      <= {1'b0, sh_noise, 2'b00} + {2'b00, sh_noise, 1'b0};
            thresh_product <= {19'd0, sh_thresh};
        end else if (thresh_count != 5'd0) begin
            thresh_product <= {thresh_partial, thresh_product[15:1]};
        end
    end

    // ------------------------------------------------------------------------
    // Group capture
    // ------------------------------------------------------------------------
    logic        group_done;
    logic        group_busy;
    logic        issue_active;
    logic [3:0]  issue_index;
    logic [6:0]  group_index;
    logic [2:0]  group_prbs;
    logic        group_last;
    logic [36:0] group_threshold;
    logic [36:0] threshold_next;
    logic        group_end;

    assign group_end = ing_z_valid & ing_z_end;

    always_comb begin
        case (ing_grp_prbs)
            3'd1:    threshold_next = {2'b00, thresh_product};
            3'd2:    threshold_next = {1'b0, thresh_product, 1'b0};
            3'd3:    threshold_next = {2'b00, thresh_product} + {1'b0, thresh_product, 1'b0};
            default: threshold_next = {thresh_product, 2'b00};
        endcase
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            group_busy   <= 1'b0;
            issue_active <= 1'b0;
            issue_index  <= 4'd0;
        end else begin
            if (group_end) begin
                group_busy   <= 1'b1;
                issue_active <= 1'b1;
                issue_index  <= 4'd0;
            end else if (group_done) begin
                group_busy <= 1'b0;
            end
            if (issue_active) begin
                issue_index <= issue_index + 4'd1;
                if (issue_index == 4'd15) begin
                    issue_active <= 1'b0;
                end
            end
        end
    end

    // No reset: loaded at every group end before use.
    always_ff @(posedge clk) begin
        if (group_end) begin
            group_index     <= ing_grp_index;
            group_prbs      <= ing_grp_prbs;
            group_last      <= ing_grp_last;
            group_threshold <= threshold_next;
        end
    end

    assign edet_ready = ~group_busy & (thresh_count == 5'd0);

    // ------------------------------------------------------------------------
    // Power pipeline
    // ------------------------------------------------------------------------
    // Issue order is port 0 to 3, antenna 0 to 3 within each port. A sum d
    // is split as 512 * high + low with a signed high part, so that
    // d^2 = high^2 * 2^18 + high * low * 2^10 + low^2.
    logic [17:0] operand_i;
    logic [17:0] operand_q;
    logic        operand_valid;
    logic [1:0]  operand_port;
    logic        operand_first;
    logic        operand_last;

    logic [15:0] high_high_i;
    logic [18:0] high_low_i;
    logic [17:0] low_low_i;
    logic [15:0] high_high_q;
    logic [18:0] high_low_q;
    logic [17:0] low_low_q;
    logic        partial_valid;
    logic [1:0]  partial_port;
    logic        partial_first;
    logic        partial_last;

    logic [33:0] square_i;
    logic [33:0] square_q;
    logic        square_valid;
    logic [1:0]  square_port;
    logic        square_first;
    logic        square_last;

    logic [36:0] power;
    logic        power_valid;
    logic [1:0]  power_port;
    logic        power_last;

    logic [3:0]  above;

    // The square is formed modulo 2^34, which is exact because it is below
    // 2^34, so the high square keeps only 16 bits.
    function automatic logic [15:0] high_square(input logic [8:0] high_bits);
        logic signed [8:0]  high;
        logic signed [15:0] product;
        high    = signed'(high_bits);
        product = high * high;
        return product;
    endfunction

    function automatic logic [18:0] high_low(input logic [17:0] value);
        logic signed [8:0]  high;
        logic signed [9:0]  low;
        logic signed [18:0] product;
        high    = signed'(value[17:9]);
        low     = signed'({1'b0, value[8:0]});
        product = high * low;
        return product;
    endfunction

    function automatic logic [17:0] low_square(input logic [8:0] low);
        logic [17:0] product;
        product = low * low;
        return product;
    endfunction

    function automatic logic [33:0] join_square(input logic [15:0] high_part,
                                                input logic [18:0] mixed_part,
                                                input logic [17:0] low_part);
        return {high_part, 18'd0}
             + {{5{mixed_part[18]}}, mixed_part, 10'd0}
             + {16'd0, low_part};
    endfunction

    always_ff @(posedge clk) begin
        if (rst) begin
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            square_valid  <= 1'b0;
            power_valid   <= 1'b0;
            group_done    <= 1'b0;
        end else begin
            operand_valid <= issue_active;
            partial_valid <= operand_valid;
            square_valid  <= partial_valid;
            power_valid   <= square_valid;
            group_done    <= power_valid & power_last & (power_port == 2'd3);
        end
    end

    // No reset: every stage is qualified by its valid flag.
    always_ff @(posedge clk) begin
        operand_i     <= sums[issue_index[1:0]][issue_index[3]][issue_index[2]][0];
        operand_q     <= sums[issue_index[1:0]][issue_index[3]][issue_index[2]][1];
        operand_port  <= issue_index[3:2];
        operand_first <= issue_index[1:0] == 2'd0;
        operand_last  <= issue_index[1:0] == 2'd3;

        high_high_i   <= high_square(operand_i[17:9]);
        high_low_i    <= high_low(operand_i);
        low_low_i     <= low_square(operand_i[8:0]);
        high_high_q   <= high_square(operand_q[17:9]);
        high_low_q    <= high_low(operand_q);
        low_low_q     <= low_square(operand_q[8:0]);
        partial_port  <= operand_port;
        partial_first <= operand_first;
        partial_last  <= operand_last;

        square_i      <= join_square(high_high_i, high_low_i, low_low_i);
        square_q      <= join_square(high_high_q, high_low_q, low_low_q);
        square_port   <= partial_port;
        square_first  <= partial_first;
        square_last   <= partial_last;

        if (square_valid) begin
            power <= (square_first ? 37'd0 : power) + {3'd0, square_i} + {3'd0, square_q};
        end
        power_port    <= square_port;
        power_last    <= square_last;

        if (power_valid & power_last) begin
            above[power_port] <= power > group_threshold;
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor queue
    // ------------------------------------------------------------------------
    group_desc_t       descriptor;
    group_desc_t [4:0] queue;
    logic [2:0]        queue_count;
    logic [3:0]        active;

    assign active = sh_served | above;

    always_comb begin
        descriptor        = '0;
        descriptor.group  = group_index;
        descriptor.prbs   = group_prbs;
        descriptor.set0   = active[1:0];
        descriptor.set1   = active[3:2];
        descriptor.served = sh_served;
        descriptor.last   = group_last;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            queue_count <= 3'd0;
        end else begin
            queue_count <= queue_count + 3'(group_done) - 3'(desc_pop);
        end
    end

    // Entries shift towards the head on a pop. The new descriptor goes in
    // just above the last valid entry after the shift.
    group_desc_t [4:0] queue_shifted;
    logic [2:0]        queue_target;

    assign queue_shifted = {queue[4], queue[4:1]};
    assign queue_target  = queue_count - 3'(desc_pop);

    // No reset: entries at or above queue_count are never read.
    always_ff @(posedge clk) begin
        for (int entry = 0; entry < 5; entry++) begin
            if (group_done && queue_target == 3'(entry)) begin
                queue[entry] <= descriptor;
            end else if (desc_pop) begin
                queue[entry] <= queue_shifted[entry];
            end
        end
    end

    assign desc_valid = queue_count != 3'd0;
    assign desc       = queue[0];

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst !== 1'b0) ing_z_valid |-> edet_ready);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) group_done |-> (queue_count != 3'd5) || desc_pop);
    assert property (@(posedge clk) disable iff (rst !== 1'b0) desc_pop |-> desc_valid);

endmodule
