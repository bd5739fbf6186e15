// ----------------------------------------------------------------------------
// itria_lane.sv : complex-by-real multiply-accumulate lane
// ----------------------------------------------------------------------------
module itria_lane
    import itria_pkg::*;
(
    input  logic                         clk,
    input  logic                         rst,
    input  logic                         scan_mode,

    // operands
    input  logic signed [PILOT_BITS-1:0] pilot_i,
    input  logic signed [PILOT_BITS-1:0] pilot_q,
    input  logic signed [COEF_BITS-1:0]  coef,

    // stage loads
    input  logic                         multiply_load,
    input  logic                         sum_load,
    input  logic                         acc_load,
    input  logic                         acc_first,

    // result
    output logic signed [ACC_BITS-1:0]   acc_i,
    output logic signed [ACC_BITS-1:0]   acc_q
);

    logic signed [5:0]  coef_low;
    logic signed [4:0]  coef_high;

    logic signed [17:0] low_i;
    logic signed [17:0] low_q;
    logic signed [17:0] high_i;
    logic signed [17:0] high_q;

    logic signed [22:0] product_i;
    logic signed [22:0] product_q;

    logic               multiply_clock;
    logic               sum_clock;
    logic               acc_clock;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    itria_clkgate u_multiply_gate (
        .clk     (clk),
        .en      (multiply_load | rst),
        .test_en (scan_mode),
        .gclk    (multiply_clock)
    );

    itria_clkgate u_sum_gate (
        .clk     (clk),
        .en      (sum_load | rst),
        .test_en (scan_mode),
        .gclk    (sum_clock)
    );

    itria_clkgate u_acc_gate (
        .clk     (clk),
        .en      (acc_load | rst),
        .test_en (scan_mode),
        .gclk    (acc_clock)
    );

    // ------------------------------------------------------------------------
    // Multiply, first stage
    // ------------------------------------------------------------------------
    // The coefficient is split into a signed upper half and an unsigned lower
    // half, so that each stage holds one 14 x 5 product and one add.
    assign coef_low  = {1'b0, coef[4:0]};
    assign coef_high = coef[9:5];

    // lane registers hold no state between taps, so they have no reset
    always_ff @(posedge multiply_clock) begin
        low_i  <= 18'(pilot_i) * 18'(coef_low);
        low_q  <= 18'(pilot_q) * 18'(coef_low);
        high_i <= 18'(pilot_i) * 18'(coef_high);
        high_q <= 18'(pilot_q) * 18'(coef_high);
    end

    // ------------------------------------------------------------------------
    // Multiply, second stage
    // ------------------------------------------------------------------------
    always_ff @(posedge sum_clock) begin
        product_i <= (23'(high_i) <<< 5) + 23'(low_i);
        product_q <= (23'(high_q) <<< 5) + 23'(low_q);
    end

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------
    always_ff @(posedge acc_clock) begin
        if (acc_first) begin
            acc_i <= ACC_BITS'(product_i);
            acc_q <= ACC_BITS'(product_q);
        end else begin
            acc_i <= acc_i + ACC_BITS'(product_i);
            acc_q <= acc_q + ACC_BITS'(product_q);
        end
    end

endmodule
