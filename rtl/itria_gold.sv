// ----------------------------------------------------------------------------
// itria_gold.sv : Gold sequence generator with 16-step jump
// ----------------------------------------------------------------------------
module itria_gold (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_mode,

    input  logic        load,
    input  logic [30:0] cinit,
    input  logic        jump,
    input  logic        step,

    output logic [1:0]  c
);

    // ------------------------------------------------------------------------
    // Shift registers
    // ------------------------------------------------------------------------
    // Bit j of each register holds x(n + j). Every new bit of a jump of up to
    // 28 steps depends on stored bits only, so the jump is one level of XOR.
    function automatic logic [30:0] advance_x1(input logic [30:0] state, input int steps);
        logic [30:0] next;
        next = state;
        for (int s = 0; s < steps; s++) begin
            next = {next[3] ^ next[0], next[30:1]};
        end
        return next;
    endfunction

    function automatic logic [30:0] advance_x2(input logic [30:0] state, input int steps);
        logic [30:0] next;
        next = state;
        for (int s = 0; s < steps; s++) begin
            next = {next[3] ^ next[2] ^ next[1] ^ next[0], next[30:1]};
        end
        return next;
    endfunction

    logic [30:0] x1;
    logic [30:0] x2;
    logic        gold_clk;

    itria_clkgate u_gate (
        .clk     (clk),
        .en      (load | jump | step | rst),
        .test_en (scan_mode),
        .gclk    (gold_clk)
    );

    // No reset: the registers are loaded at every symbol start before use.
    always_ff @(posedge gold_clk) begin
        if (load) begin
            x1 <= 31'd1;
            x2 <= cinit;
        end else if (jump) begin
            x1 <= advance_x1(x1, 16);
            x2 <= advance_x2(x2, 16);
        end else if (step) begin
            x1 <= advance_x1(x1, 2);
            x2 <= advance_x2(x2, 2);
        end
    end

    // ------------------------------------------------------------------------
    // Output pair c(n), c(n + 1)
    // ------------------------------------------------------------------------
    assign c = x1[1:0] ^ x2[1:0];

endmodule
