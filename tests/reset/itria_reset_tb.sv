// ----------------------------------------------------------------------------
// itria_reset_tb.sv : four-state reset testbench of the RTL
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module itria_reset_tb;

    localparam realtime CLK_HALF     = 0.4069;
    localparam realtime PCLK_HALF    = 5.0;
    localparam int      ANTENNAS     = 4;

    // Both resets are held for 16 pclk cycles, about 196 clk cycles.
    localparam int      RESET_PCLK   = 16;

    // The core leaves reset three clk edges after rst_n rises (two
    // synchroniser stages and the held reset). The APB bridge waits two
    // synchroniser stages and three more cycles, and the pclk copy of rst_n
    // is released at most four edges after it rises.
    localparam int      CLK_LATENCY  = 4;
    localparam int      PCLK_LATENCY = 6;

    localparam int      ASSERT_DELAY = 8;
    localparam int      LLR_FLUSH    = 2;
    localparam int      CHECK_PCLK   = 40;
    localparam int      MAX_SHOWN    = 20;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk  = 1'b0;
    logic pclk = 1'b0;

    always #(CLK_HALF) clk = ~clk;

    // The clocks are unrelated, so pclk starts off the clk grid.
    initial begin
        #1.1;
        forever #(PCLK_HALF) pclk = ~pclk;
    end

    // ------------------------------------------------------------------------
    // Design with idle inputs
    // ------------------------------------------------------------------------

    logic         rst_n   = 1'b0;
    logic         presetn = 1'b0;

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
    logic [11:0]  scan_out;

    itria_ce dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .pclk          (pclk),
        .presetn       (presetn),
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
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (12'd0),
        .scan_out      (scan_out)
    );

    // ------------------------------------------------------------------------
    // Memory enables at the macro pins
    // ------------------------------------------------------------------------

    logic [ANTENNAS-1:0] pilot_ce;
    logic [ANTENNAS-1:0] pilot_we;
    logic [ANTENNAS-1:0] estimate_ce;
    logic [ANTENNAS-1:0] estimate_we;

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_probe
        assign pilot_ce[antenna]    = dut.u_pilot_ram[antenna].u_sram.u_macro.ce_in;
        assign pilot_we[antenna]    = dut.u_pilot_ram[antenna].u_sram.u_macro.we_in;
        assign estimate_ce[antenna] = dut.u_ostage.u_est_ram[antenna].u_sram.u_macro.ce_in;
        assign estimate_we[antenna] = dut.u_ostage.u_est_ram[antenna].u_sram.u_macro.we_in;
    end

    wire coefficient_ce = dut.u_coef_ram.u_macro.ce_in;
    wire coefficient_we = dut.u_coef_ram.u_macro.we_in;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int errors      = 0;
    int clk_checks  = 0;
    int pclk_checks = 0;
    int llr_checks  = 0;
    bit clk_window  = 1'b0;
    bit pclk_window = 1'b0;
    bit llr_window  = 1'b0;

    function automatic void expect_known(string name, logic [ANTENNAS-1:0] value);
        if ($isunknown(value)) begin
            errors++;
            if (errors <= MAX_SHOWN) begin
                $error("%s is unknown at %0.3f ns", name, $realtime);
            end
        end
    endfunction

    // Outputs are sampled on the falling edge of their own clock.
    always @(negedge clk) begin
        if (llr_window) begin
            expect_known("llr_out_valid", llr_out_valid);
            llr_checks++;
        end
        if (clk_window) begin
            expect_known("pil_ready", pil_ready);
            expect_known("est_srv_valid", est_srv_valid);
            expect_known("est_srv_last", est_srv_last);
            expect_known("est_srv_empty", est_srv_empty);
            expect_known("est_int_valid", est_int_valid);
            expect_known("est_int_last", est_int_last);
            expect_known("est_int_empty", est_int_empty);
            expect_known("u_pilot_ram ce_in", pilot_ce);
            expect_known("u_pilot_ram we_in", pilot_we);
            expect_known("u_est_ram ce_in", estimate_ce);
            expect_known("u_est_ram we_in", estimate_we);
            expect_known("u_coef_ram ce_in", coefficient_ce);
            expect_known("u_coef_ram we_in", coefficient_we);
            clk_checks++;
        end
    end

    always @(negedge pclk) begin
        if (pclk_window) begin
            expect_known("apb_pready", apb_pready);
            expect_known("apb_pslverr", apb_pslverr);
            pclk_checks++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // llr_in_valid is low from the start, so the LLR valids flush on their own.
    initial begin
        repeat (LLR_FLUSH) @(posedge clk);
        llr_window = 1'b1;
    end

    // The RTL's assertions are disabled by its core reset, which is unknown
    // until the synchroniser has filled, so they start once it is asserted.
    initial begin
        $assertoff(0, dut);
        repeat (ASSERT_DELAY) @(posedge clk);
        $asserton(0, dut);
    end

    initial begin
        repeat (RESET_PCLK) @(posedge pclk);
        #2.3;
        rst_n   = 1'b1;
        presetn = 1'b1;

        fork
            begin
                repeat (CLK_LATENCY) @(posedge clk);
                clk_window = 1'b1;
            end
            begin
                repeat (PCLK_LATENCY) @(posedge pclk);
                pclk_window = 1'b1;
            end
        join

        repeat (CHECK_PCLK) @(posedge pclk);
        $display("reset check: %0d clk, %0d pclk and %0d LLR samples, %0d unknown",
                 clk_checks, pclk_checks, llr_checks, errors);
        if (errors == 0 && clk_checks > 0 && pclk_checks > 0 && llr_checks > 0) begin
            $display("reset check: pass");
        end else begin
            $display("reset check: fail");
        end
        $finish;
    end

endmodule
