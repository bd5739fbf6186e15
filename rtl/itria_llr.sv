// ----------------------------------------------------------------------------
// itria_llr.sv : two-stage LLR bus pipeline
// ----------------------------------------------------------------------------
module itria_llr (
    input  logic         clk,
    input  logic         scan_mode,
    input  logic [255:0] llr_in_data,
    input  logic [7:0]   llr_in_tag,
    input  logic         llr_in_valid,
    output logic [255:0] llr_out_data,
    output logic [7:0]   llr_out_tag,
    output logic         llr_out_valid
);

    // The valids have no reset to keep the LLR chain of the column running
    // through a reset of this block. They flush after two idle input cycles.

    logic         stage1_clk;
    logic         stage1_valid;
    logic [255:0] stage1_data;
    logic [7:0]   stage1_tag;

    logic         stage2_clk;
    logic         stage2_valid;
    logic [255:0] stage2_data;
    logic [7:0]   stage2_tag;

    // ------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------
    itria_clkgate u_stage1_gate (
        .clk     (clk),
        .en      (llr_in_valid),
        .test_en (scan_mode),
        .gclk    (stage1_clk)
    );

    always_ff @(posedge clk) begin
        stage1_valid <= llr_in_valid;
    end

    always_ff @(posedge stage1_clk) begin
        stage1_data <= llr_in_data;
        stage1_tag  <= llr_in_tag;
    end

    // ------------------------------------------------------------------------
    // Stage 2
    // ------------------------------------------------------------------------
    itria_clkgate u_stage2_gate (
        .clk     (clk),
        .en      (stage1_valid),
        .test_en (scan_mode),
        .gclk    (stage2_clk)
    );

    always_ff @(posedge clk) begin
        stage2_valid <= stage1_valid;
    end

    always_ff @(posedge stage2_clk) begin
        stage2_data <= stage1_data;
        stage2_tag  <= stage1_tag;
    end

    // outputs
    assign llr_out_data  = stage2_data;
    assign llr_out_tag   = stage2_tag;
    assign llr_out_valid = stage2_valid;

endmodule
