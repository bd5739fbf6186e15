// ----------------------------------------------------------------------------
// itria_sram_256x64.sv : 256 x 64 single-port memory wrapper
// ----------------------------------------------------------------------------
module itria_sram_256x64 (
    input  logic        clk,
    input  logic        scan_mode,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic        macro_ce;
    logic        macro_we;
    logic [63:0] macro_rdata;
    logic        read_done;
    logic        rdata_clk;

    // Both enables are held low in test mode to avoid writes during scan shift.
    assign macro_ce = ce & ~scan_mode;
    assign macro_we = we & ~scan_mode;

    fakeram_256x64 u_macro (
        .rd_out  (macro_rdata),
        .addr_in (addr),
        .we_in   (macro_we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (macro_ce)
    );

    // Read register at the macro pins
    // read_done has no reset: it follows the reset request registers one cycle later.
    always_ff @(posedge clk) begin
        read_done <= macro_ce & ~macro_we;
    end

    itria_clkgate u_rdata_gate (
        .clk     (clk),
        .en      (read_done),
        .test_en (scan_mode),
        .gclk    (rdata_clk)
    );

    always_ff @(posedge rdata_clk) begin
        rdata <= macro_rdata;
    end

endmodule
