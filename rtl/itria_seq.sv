// ----------------------------------------------------------------------------
// itria_seq.sv : register file, table access and busy
// ----------------------------------------------------------------------------
module itria_seq (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_mode,

    // APB3 in pclk
    input  logic        pclk,
    input  logic        presetn,
    input  logic        rst_n,
    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    // live settings
    output logic        cfg_enable,
    output logic [8:0]  cfg_nprb,
    output logic [8:0]  cfg_start_prb,
    output logic [30:0] cfg_cinit0,
    output logic [30:0] cfg_cinit1,
    output logic [3:0]  cfg_served,
    output logic [15:0] cfg_thresh,

    // symbol tracking
    input  logic        sym_start,
    input  logic        srv_close,
    input  logic        int_close,
    output logic        coef_hold,

    // coefficient table port
    output logic        seq_coef_ce,
    output logic        seq_coef_we,
    output logic [7:0]  seq_coef_addr,
    output logic [19:0] seq_coef_wdata,
    input  logic [19:0] coef_rdata
);

    // register map, word offsets
    localparam logic [2:0] REG_CTRL      = 3'd0;
    localparam logic [2:0] REG_STATUS    = 3'd1;
    localparam logic [2:0] REG_NPRB      = 3'd2;
    localparam logic [2:0] REG_START_PRB = 3'd3;
    localparam logic [2:0] REG_CINIT0    = 3'd4;
    localparam logic [2:0] REG_CINIT1    = 3'd5;
    localparam logic [2:0] REG_SERVED    = 3'd6;
    localparam logic [2:0] REG_THRESH    = 3'd7;

    // reset values and limits
    localparam logic [8:0]  NPRB_RESET   = 9'd273;
    localparam logic [8:0]  NPRB_MAX     = 9'd273;
    localparam logic [3:0]  SERVED_RESET = 4'h1;
    localparam logic [15:0] THRESH_RESET = 16'h0200;

    logic        req;
    logic [9:0]  req_addr;
    logic        req_write;
    logic [30:0] req_wdata;
    logic        req_seen;
    logic        core_down;
    logic        apb_down;
    logic        fence;
    logic        busy;
    logic        apb_open;

    logic        ack;
    logic [30:0] ack_rdata;
    logic        ack_error;

    logic        accept;
    logic        csr_hit;
    logic        coef_hit;
    logic [2:0]  csr_index;
    logic        nprb_bad;
    logic        csr_error;
    logic        csr_write;
    logic [30:0] csr_value;
    logic        coef_start;
    logic        direct_done;
    logic        direct_error;
    logic [1:0]  coef_step;
    logic        coef_done;

    logic [7:0]  csr_load;
    logic        regs_clk;

    logic [3:0]  started;
    logic [3:0]  srv_closed;
    logic [3:0]  int_closed;
    logic [3:0]  started_next;
    logic [3:0]  srv_closed_next;
    logic [3:0]  int_closed_next;

    // ------------------------------------------------------------------------
    // APB bridge, pclk side
    // ------------------------------------------------------------------------
    itria_apb_bridge u_bridge (
        .pclk        (pclk),
        .presetn     (presetn),
        .rst_n       (rst_n),
        .scan_mode   (scan_mode),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .req         (req),
        .req_addr    (req_addr),
        .req_write   (req_write),
        .req_wdata   (req_wdata),
        .ack         (ack),
        .ack_rdata   (ack_rdata),
        .ack_error   (ack_error),
        .fence       (fence),
        .core_down   (core_down)
    );

    // ------------------------------------------------------------------------
    // Handshake, clk side
    // ------------------------------------------------------------------------
    itria_sync u_req_sync (
        .clk (clk),
        .d   (req),
        .q   (req_seen)
    );

    itria_sync u_core_down_sync (
        .clk (clk),
        .d   (core_down),
        .q   (apb_down)
    );

    // A request raised before a core reset may still be high after it. The
    // fence rises with the reset and falls once the bridge has seen the reset
    // and cleared that request. Requests are then ignored until the bridge's
    // copy of the reset is released.
    always_ff @(posedge clk) begin
        if (apb_down) begin
            fence <= 1'b0;
        end
        else if (rst) begin
            fence <= 1'b1;
        end
    end

    assign apb_open = ~fence & ~apb_down;
    assign accept   = req_seen & ~ack & (coef_step == 2'd0) & apb_open;

    // ------------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------------
    assign csr_hit   = (req_addr[9:3] == 7'd0);
    assign coef_hit  = (req_addr[9:8] == 2'b01);
    assign csr_index = req_addr[2:0];
    assign nprb_bad  = (req_wdata[8:0] == 9'd0) | (req_wdata[8:0] > NPRB_MAX);

    always_comb begin
        csr_error = 1'b0;
        if (req_write) begin
            if (csr_index == REG_STATUS) begin
                csr_error = 1'b1;
            end
            if ((csr_index == REG_NPRB) & nprb_bad) begin
                csr_error = 1'b1;
            end
        end
    end

    assign csr_write    = accept & csr_hit & req_write & ~csr_error;
    assign coef_start   = accept & coef_hit & ~busy;
    assign direct_done  = accept & ~coef_start;
    assign direct_error = (csr_hit & csr_error) | (coef_hit & busy) | (~csr_hit & ~coef_hit);

    always_comb begin
        csr_value = '0;
        case (csr_index)
            REG_CTRL:      csr_value[0]    = cfg_enable;
            REG_STATUS:    csr_value[0]    = busy;
            REG_NPRB:      csr_value[8:0]  = cfg_nprb;
            REG_START_PRB: csr_value[8:0]  = cfg_start_prb;
            REG_CINIT0:    csr_value[30:0] = cfg_cinit0;
            REG_CINIT1:    csr_value[30:0] = cfg_cinit1;
            REG_SERVED:    csr_value[3:0]  = cfg_served;
            REG_THRESH:    csr_value[15:0] = cfg_thresh;
            default:       csr_value       = '0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Register file
    // ------------------------------------------------------------------------
    // Writes land one cycle after the accept to keep the decode off the
    // register enables. The bridge still holds req_wdata then.
    always_ff @(posedge clk) begin
        if (rst) begin
            csr_load <= '0;
        end
        else if (csr_write) begin
            csr_load <= 8'd1 << csr_index;
        end
        else begin
            csr_load <= '0;
        end
    end

    itria_clkgate u_regs_gate (
        .clk     (clk),
        .en      ((|csr_load) | rst),
        .test_en (scan_mode),
        .gclk    (regs_clk)
    );

    always_ff @(posedge regs_clk) begin
        if (rst) begin
            cfg_enable    <= 1'b0;
            cfg_nprb      <= NPRB_RESET;
            cfg_start_prb <= '0;
            cfg_cinit0    <= '0;
            cfg_cinit1    <= '0;
            cfg_served    <= SERVED_RESET;
            cfg_thresh    <= THRESH_RESET;
        end
        else begin
            if (csr_load[REG_CTRL]) begin
                cfg_enable <= req_wdata[0];
            end
            if (csr_load[REG_NPRB]) begin
                cfg_nprb <= req_wdata[8:0];
            end
            if (csr_load[REG_START_PRB]) begin
                cfg_start_prb <= req_wdata[8:0];
            end
            if (csr_load[REG_CINIT0]) begin
                cfg_cinit0 <= req_wdata[30:0];
            end
            if (csr_load[REG_CINIT1]) begin
                cfg_cinit1 <= req_wdata[30:0];
            end
            if (csr_load[REG_SERVED]) begin
                cfg_served <= req_wdata[3:0];
            end
            if (csr_load[REG_THRESH]) begin
                cfg_thresh <= req_wdata[15:0];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coefficient table access
    // ------------------------------------------------------------------------
    // A write is done in the request cycle (step 1). A read returns its word
    // from the wrapper's read register in step 3.
    always_ff @(posedge clk) begin
        if (rst) begin
            coef_step <= 2'd0;
        end
        else if (coef_start) begin
            coef_step <= 2'd1;
        end
        else if (coef_done) begin
            coef_step <= 2'd0;
        end
        else if (coef_step != 2'd0) begin
            coef_step <= coef_step + 2'd1;
        end
    end

    assign coef_done = ((coef_step == 2'd1) & seq_coef_we) | (coef_step == 2'd3);

    always_ff @(posedge clk) begin
        if (rst) begin
            seq_coef_ce <= 1'b0;
            seq_coef_we <= 1'b0;
        end
        else begin
            seq_coef_ce <= coef_start;
            seq_coef_we <= coef_start & req_write;
        end
    end

    // address and data need no reset
    always_ff @(posedge clk) begin
        if (coef_start) begin
            seq_coef_addr  <= req_addr[7:0];
            seq_coef_wdata <= req_wdata[19:0];
        end
    end

    assign coef_hold = seq_coef_ce;

    // ------------------------------------------------------------------------
    // Answer to the bridge
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (rst) begin
            ack <= 1'b0;
        end
        else if (direct_done | coef_done) begin
            ack <= 1'b1;
        end
        else if (~req_seen) begin
            ack <= 1'b0;
        end
    end

    // No reset: the bridge may be sampling them when a core reset starts.
    always_ff @(posedge clk) begin
        if (direct_done) begin
            ack_error <= direct_error;
            ack_rdata <= (direct_error | req_write) ? '0 : csr_value;
        end
        else if (coef_done) begin
            ack_error <= 1'b0;
            ack_rdata <= seq_coef_we ? '0 : {11'd0, coef_rdata};
        end
    end

    // ------------------------------------------------------------------------
    // Busy
    // ------------------------------------------------------------------------
    assign started_next    = started + {3'd0, sym_start};
    assign srv_closed_next = srv_closed + {3'd0, srv_close};
    assign int_closed_next = int_closed + {3'd0, int_close};

    always_ff @(posedge clk) begin
        if (rst) begin
            started    <= '0;
            srv_closed <= '0;
            int_closed <= '0;
            busy       <= 1'b0;
        end
        else begin
            started    <= started_next;
            srv_closed <= srv_closed_next;
            int_closed <= int_closed_next;
            busy       <= (started_next != srv_closed_next) | (started_next != int_closed_next);
        end
    end

    // at most 15 symbols in flight, no close without a symbol
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (sym_start & ~srv_close) |-> (started - srv_closed) != 4'd15);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (sym_start & ~int_close) |-> (started - int_closed) != 4'd15);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (srv_close & ~sym_start) |-> started != srv_closed);
    assert property (@(posedge clk) disable iff (rst !== 1'b0)
        (int_close & ~sym_start) |-> started != int_closed);

endmodule
