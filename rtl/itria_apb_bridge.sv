// ----------------------------------------------------------------------------
// itria_apb_bridge.sv : APB3 slave and request handshake, pclk side
// ----------------------------------------------------------------------------
module itria_apb_bridge (
    input  logic        pclk,
    input  logic        presetn,
    input  logic        rst_n,
    input  logic        scan_mode,

    // APB3
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // request to the core, held while req is 1
    output logic        req,
    output logic [9:0]  req_addr,
    output logic        req_write,
    output logic [30:0] req_wdata,

    // answer from the core, held while ack is 1
    input  logic        ack,
    input  logic [30:0] ack_rdata,
    input  logic        ack_error,

    // core reset as seen in pclk
    input  logic        fence,
    output logic        core_down
);

    logic        presetn_sync;
    logic        rst_n_sync;
    logic        ack_sync;
    logic        fence_sync;
    logic        bridge_rst;
    logic        core_rst;
    logic [1:0]  settle;
    logic        start;
    logic        hold_clk;
    logic [30:0] prdata;
    logic        pready;
    logic        pslverr;

    // ------------------------------------------------------------------------
    // Resets and handshake synchronisers
    // ------------------------------------------------------------------------
    itria_sync u_presetn_sync (
        .clk (pclk),
        .d   (presetn),
        .q   (presetn_sync)
    );

    itria_sync u_rst_n_sync (
        .clk (pclk),
        .d   (rst_n),
        .q   (rst_n_sync)
    );

    itria_sync u_ack_sync (
        .clk (pclk),
        .d   (ack),
        .q   (ack_sync)
    );

    itria_sync u_fence_sync (
        .clk (pclk),
        .d   (fence),
        .q   (fence_sync)
    );

    assign bridge_rst = ~presetn_sync & ~scan_mode;

    // A core reset shorter than a pclk period can slip past rst_n_sync. The
    // core then holds fence until it has seen this copy asserted, so every
    // core reset reaches pclk.
    assign core_rst = (~rst_n_sync | fence_sync) & ~scan_mode;

    // Registered before it crosses back into clk. No reset: it follows core_rst.
    always_ff @(posedge pclk) begin
        core_down <= core_rst;
    end

    // ------------------------------------------------------------------------
    // Transfer control
    // ------------------------------------------------------------------------
    // The core may still raise the acknowledge of a request dropped by a
    // bridge reset up to one cycle later, and ack_sync adds two more. Starts
    // wait for settle to run out so that such an acknowledge is seen first.
    always_ff @(posedge pclk) begin
        if (bridge_rst) begin
            settle <= 2'd3;
        end
        else if (settle != 2'd0) begin
            settle <= settle - 2'd1;
        end
    end

    assign start = apb_psel & apb_penable & ~req & ~pready & ~core_rst & ~ack_sync & (settle == 2'd0);

    always_ff @(posedge pclk) begin
        if (bridge_rst) begin
            req     <= 1'b0;
            pready  <= 1'b0;
            pslverr <= 1'b0;
            prdata  <= '0;
        end
        else if (pready) begin
            pready  <= 1'b0;
            pslverr <= 1'b0;
        end
        else if (apb_psel & apb_penable & core_rst) begin
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= 1'b1;
            prdata  <= '0;
        end
        else if (req & core_rst) begin
            req <= 1'b0;
        end
        else if (req & ack_sync) begin
            req     <= 1'b0;
            pready  <= 1'b1;
            pslverr <= ack_error;
            prdata  <= ack_rdata;
        end
        else if (start) begin
            req <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Request hold registers
    // ------------------------------------------------------------------------
    // No reset: the core reads them only while req is 1.
    itria_clkgate u_hold_gate (
        .clk     (pclk),
        .en      (start),
        .test_en (scan_mode),
        .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        req_addr  <= apb_paddr[11:2];
        req_write <= apb_pwrite;
        req_wdata <= apb_pwdata[30:0];
    end

    // outputs
    assign apb_prdata  = {1'b0, prdata};
    assign apb_pready  = pready;
    assign apb_pslverr = pslverr;

endmodule
