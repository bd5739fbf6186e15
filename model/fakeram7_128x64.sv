// ----------------------------------------------------------------------------
// fakeram7_128x64.sv : behavioural model of the 128 x 64 macro
// ----------------------------------------------------------------------------
module fakeram7_128x64 (
    output logic [63:0] rd_out,
    input  logic [6:0]  addr_in,
    input  logic        we_in,
    input  logic [63:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    logic [63:0] mem [0:127];

    // A read during a write returns the old word, as in the kit model. Unlike
    // the kit model, a write stores wd_in instead of OR-ing it into the word,
    // and rd_out holds while ce_in is low instead of going to X, so that a
    // two-state simulator sees the same read data as a four-state one.
    always_ff @(posedge clk) begin
        if (ce_in) begin
            // unknown request corrupts the array
            if ($isunknown({we_in, addr_in})) begin
                for (int word = 0; word < 128; word++) begin
                    mem[word] <= 'x;
                end
                rd_out <= 'x;
            end
            else begin
                if (we_in) begin
                    mem[addr_in] <= wd_in;
                end
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
