// ----------------------------------------------------------------------------
// scan_shift_tb.sv : scan chain flush testbench
// ----------------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS     = 12;
    localparam int PCLK_CHAIN = 11;
    localparam int TAIL       = 32;

    // chain_length(), LONGEST, MACROS and the macro_ce / macro_we taps are
    // generated from the chain order file and the netlist
    `include "scan_chains.svh"

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Both clocks run at 10 ns, pclk a quarter period behind clk.
    logic clk  = 1'b0;
    logic pclk = 1'b0;

    always #5.0 clk = ~clk;

    initial begin
        #2.5;
        forever #5.0 pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic [11:0]  scan_in = '0;
    logic [11:0]  scan_out;
    logic [31:0]  apb_prdata;
    logic         apb_pready;
    logic         apb_pslverr;
    logic         pil_ready;
    logic [127:0] est_srv_data;
    logic [6:0]   est_srv_group;
    logic [1:0]   est_srv_port;
    logic         est_srv_last;
    logic         est_srv_empty;
    logic         est_srv_valid;
    logic [127:0] est_int_data;
    logic [6:0]   est_int_group;
    logic [1:0]   est_int_port;
    logic         est_int_last;
    logic         est_int_empty;
    logic         est_int_valid;
    logic [255:0] llr_out_data;
    logic [7:0]   llr_out_tag;
    logic         llr_out_valid;

    itria_ce dut (
        .clk           (clk),
        .rst_n         (1'b1),
        .pclk          (pclk),
        .presetn       (1'b1),
        .apb_paddr     (12'd0),
        .apb_psel      (1'b0),
        .apb_penable   (1'b0),
        .apb_pwrite    (1'b0),
        .apb_pwdata    (32'd0),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .pil_data      (96'd0),
        .pil_valid     (1'b0),
        .pil_ready     (pil_ready),
        .pil_first     (1'b0),
        .pil_noise     (16'd0),
        .est_srv_data  (est_srv_data),
        .est_srv_group (est_srv_group),
        .est_srv_port  (est_srv_port),
        .est_srv_last  (est_srv_last),
        .est_srv_empty (est_srv_empty),
        .est_srv_valid (est_srv_valid),
        .est_srv_ready (1'b0),
        .est_int_data  (est_int_data),
        .est_int_group (est_int_group),
        .est_int_port  (est_int_port),
        .est_int_last  (est_int_last),
        .est_int_empty (est_int_empty),
        .est_int_valid (est_int_valid),
        .est_int_ready (1'b0),
        .llr_in_data   (256'd0),
        .llr_in_tag    (8'd0),
        .llr_in_valid  (1'b0),
        .llr_out_data  (llr_out_data),
        .llr_out_tag   (llr_out_tag),
        .llr_out_valid (llr_out_valid),
        .scan_en       (1'b1),
        .scan_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Memory enables
    // ------------------------------------------------------------------------

    int enable_errors = 0;

    always @(negedge clk) begin
        for (int index = 0; index < MACROS; index++) begin
            if (macro_ce[index] !== 1'b0 || macro_we[index] !== 1'b0) begin
                if (enable_errors < 10) begin
                    $display("scan shift: macro %0d ce_in %b we_in %b at %0t", index, macro_ce[index], macro_we[index], $time);
                end
                enable_errors++;
            end
        end
    end

    always @(posedge (|macro_ce) or posedge (|macro_we)) begin
        enable_errors++;
        $display("scan shift: macro enable rose at %0t", $time);
    end

    // ------------------------------------------------------------------------
    // Pattern source and check
    // ------------------------------------------------------------------------

    // Each chain gets its own 16-bit LFSR sequence, so a swapped or merged
    // chain shows as a mismatch. Bit k enters at the k-th rising edge and
    // leaves scan_out after the edge k + length - 1, inverted when the chain
    // has an odd number of flops (every scan flop drives QN).
    localparam int CYCLES = 2 * LONGEST + TAIL;

    int          errors  [CHAINS];
    int          checked [CHAINS];
    int          pushed  [CHAINS];
    logic [15:0] state   [CHAINS];
    logic        history [CHAINS][CYCLES];

    function automatic logic [15:0] lfsr_next(input logic [15:0] value);
        return {value[14:0], value[15] ^ value[13] ^ value[12] ^ value[10]};
    endfunction

    task automatic shift_chain(input int chain);
        int   length;
        logic expected;
        length = chain_length(chain);
        if (pushed[chain] >= length) begin
            expected = history[chain][pushed[chain] - length] ^ length[0];
            checked[chain]++;
            if (scan_out[chain] !== expected) begin
                if (errors[chain] < 5) begin
                    $display("scan shift: chain %0d bit %0d out %b expected %b at %0t", chain, pushed[chain] - length, scan_out[chain], expected, $time);
                end
                errors[chain]++;
            end
        end
        state[chain]   = lfsr_next(state[chain]);
        scan_in[chain] = state[chain][0];
        history[chain][pushed[chain]] = state[chain][0];
        pushed[chain]++;
    endtask

    initial begin
        int failed;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state[chain]   = 16'hace1 ^ (16'h1111 * chain);
            errors[chain]  = 0;
            checked[chain] = 0;
            pushed[chain]  = 0;
        end

        // Clocks rise at 5 + 10k (clk) and 7.5 + 10k (pclk), so inputs are
        // driven and outputs sampled at each falling edge.
        fork
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                @(negedge clk);
                for (int chain = 0; chain < CHAINS; chain++) begin
                    if (chain != PCLK_CHAIN) begin
                        shift_chain(chain);
                    end
                end
            end
            for (int cycle = 0; cycle < CYCLES; cycle++) begin
                @(negedge pclk);
                shift_chain(PCLK_CHAIN);
            end
        join

        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] > 0 || checked[chain] < chain_length(chain)) begin
                failed++;
            end
            $display("scan shift: chain %2d length %5d inverted %0d checked %5d errors %5d %s",
                     chain, chain_length(chain), chain_length(chain) % 2, checked[chain], errors[chain],
                     (errors[chain] == 0 && checked[chain] >= chain_length(chain)) ? "pass" : "FAIL");
        end
        $display("scan shift: %0d cycles, macro enable errors %0d", CYCLES, enable_errors);
        if (enable_errors > 0) begin
            failed++;
        end
        $display("%0d passed, %0d failed", CHAINS + 1 - failed, failed);
        if (failed > 0) begin
            $fatal(1, "scan shift failed");
        end
        $finish;
    end

endmodule
