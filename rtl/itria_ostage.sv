// ----------------------------------------------------------------------------
// itria_ostage.sv : rounding, estimate buffers and stream readers
// ----------------------------------------------------------------------------
module itria_ostage
    import itria_pkg::*;
(
    input  logic                                clk,
    input  logic                                rst,
    input  logic                                rst_hs,
    input  logic                                scan_mode,

    // solver results
    input  logic                                acc_valid,
    input  logic [3:0][1:0][1:0][24:0]          acc,
    input  logic [7:0]                          acc_addr,
    input  logic                                grp_done_valid,
    input  group_desc_t                         grp_done_desc,
    output logic                                est_slot_release,

    // symbol closing
    output logic                                srv_close,
    output logic                                int_close,

    // served-port estimates
    output logic [127:0]                        est_srv_data,
    output logic [6:0]                          est_srv_group,
    output logic [1:0]                          est_srv_port,
    output logic                                est_srv_last,
    output logic                                est_srv_empty,
    output logic                                est_srv_valid,
    input  logic                                est_srv_ready,

    // interferer estimates
    output logic [127:0]                        est_int_data,
    output logic [6:0]                          est_int_group,
    output logic [1:0]                          est_int_port,
    output logic                                est_int_last,
    output logic                                est_int_empty,
    output logic                                est_int_valid,
    input  logic                                est_int_ready
);

    // ------------------------------------------------------------------------
    // Helpers
    // ------------------------------------------------------------------------
    // round half up and saturate, (acc + 128) >>> 8 taken as acc[24:8] + acc[7]
    function automatic logic [EST_BITS-1:0] round_saturate(input logic [24:7] value);
        logic [17:0] rounded;
        rounded = {value[24], value[24:8]} + 18'(value[7]);
        if (~rounded[17] & (rounded[16:15] != 2'b00)) begin
            round_saturate = 16'h7fff;
        end else if (rounded[17] & (rounded[16:15] != 2'b11)) begin
            round_saturate = 16'h8000;
        end else begin
            round_saturate = rounded[15:0];
        end
    endfunction

    function automatic logic [RING_SLOTS-1:0] next_slot(input logic [RING_SLOTS-1:0] slot);
        next_slot = {slot[RING_SLOTS-2:0], slot[RING_SLOTS-1]};
    endfunction

    function automatic group_desc_t slot_desc(input group_desc_t descs [RING_SLOTS], input logic [RING_SLOTS-1:0] slot);
        slot_desc = '0;
        for (int entry = 0; entry < RING_SLOTS; entry++) begin
            slot_desc = slot_desc | (descs[entry] & {$bits(group_desc_t){slot[entry]}});
        end
    endfunction

    // ------------------------------------------------------------------------
    // Estimate ring, one entry per slot in solve order
    // ------------------------------------------------------------------------
    // slot pointers are one-hot
    group_desc_t           entry_desc [RING_SLOTS];
    logic [RING_SLOTS-1:0] entry_valid;
    logic [RING_SLOTS-1:0] entry_srv_done;
    logic [RING_SLOTS-1:0] entry_int_done;

    logic [RING_SLOTS-1:0] write_slot;
    logic [RING_SLOTS-1:0] release_slot;
    logic [RING_SLOTS-1:0] srv_slot;
    logic [RING_SLOTS-1:0] int_slot;

    logic                  srv_finish;
    logic                  int_finish;
    logic                  release_ready;

    assign release_ready = |(release_slot & entry_valid & entry_srv_done & entry_int_done);

    always_ff @(posedge clk) begin
        if (rst) begin
            entry_valid      <= '0;
            entry_srv_done   <= '0;
            entry_int_done   <= '0;
            write_slot       <= RING_SLOTS'(1);
            release_slot     <= RING_SLOTS'(1);
            srv_slot         <= RING_SLOTS'(1);
            int_slot         <= RING_SLOTS'(1);
            est_slot_release <= 1'b0;
        end else begin
            for (int entry = 0; entry < RING_SLOTS; entry++) begin
                if (grp_done_valid & write_slot[entry]) begin
                    entry_valid[entry]    <= 1'b1;
                    entry_srv_done[entry] <= 1'b0;
                    entry_int_done[entry] <= 1'b0;
                end else begin
                    if (release_ready & release_slot[entry]) begin
                        entry_valid[entry] <= 1'b0;
                    end
                    if (srv_finish & srv_slot[entry]) begin
                        entry_srv_done[entry] <= 1'b1;
                    end
                    if (int_finish & int_slot[entry]) begin
                        entry_int_done[entry] <= 1'b1;
                    end
                end
            end
            if (grp_done_valid) begin
                write_slot <= next_slot(write_slot);
            end
            if (srv_finish) begin
                srv_slot <= next_slot(srv_slot);
            end
            if (int_finish) begin
                int_slot <= next_slot(int_slot);
            end
            if (release_ready) begin
                release_slot <= next_slot(release_slot);
            end
            est_slot_release <= release_ready;
        end
    end

    // descriptors are read only behind entry_valid
    for (genvar entry = 0; entry < RING_SLOTS; entry++) begin : g_entry
        always_ff @(posedge clk) begin
            if (grp_done_valid & write_slot[entry]) begin
                entry_desc[entry] <= grp_done_desc;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Stream heads
    // ------------------------------------------------------------------------
    group_desc_t srv_desc;
    group_desc_t int_desc;
    logic [3:0]  srv_active;
    logic [3:0]  int_active;

    assign srv_desc   = slot_desc(entry_desc, srv_slot);
    assign int_desc   = slot_desc(entry_desc, int_slot);
    assign srv_active = {srv_desc.set1, srv_desc.set0};
    assign int_active = {int_desc.set1, int_desc.set0};

    // ------------------------------------------------------------------------
    // Estimate buffer port
    // ------------------------------------------------------------------------
    logic             srv_want;
    logic             int_want;
    logic [7:0]       srv_addr;
    logic [7:0]       int_addr;
    logic             srv_grant;
    logic             int_grant;
    logic             srv_first;

    logic             ram_ce;
    logic             ram_we;
    logic [7:0]       ram_addr;
    logic [3:0][63:0] ram_wdata;
    logic [3:0][63:0] ram_rdata;

    // a result write takes the port, then the readers alternate
    assign srv_grant = ~acc_valid & srv_want & (~int_want | srv_first);
    assign int_grant = ~acc_valid & int_want & (~srv_want | ~srv_first);

    always_ff @(posedge clk) begin
        if (rst) begin
            ram_ce    <= 1'b0;
            ram_we    <= 1'b0;
            srv_first <= 1'b1;
        end else begin
            ram_ce <= acc_valid | srv_grant | int_grant;
            ram_we <= acc_valid;
            if (srv_grant) begin
                srv_first <= 1'b0;
            end else if (int_grant) begin
                srv_first <= 1'b1;
            end
        end
    end

    // address and data are used only with ram_ce and ram_we
    always_ff @(posedge clk) begin
        if (acc_valid) begin
            ram_addr <= acc_addr;
        end else if (srv_grant) begin
            ram_addr <= srv_addr;
        end else begin
            ram_addr <= int_addr;
        end
    end

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : g_round
        logic        round_clock;
        logic [63:0] word;

        itria_clkgate u_gate (
            .clk     (clk),
            .en      (acc_valid | rst),
            .test_en (scan_mode),
            .gclk    (round_clock)
        );

        // port q = 0 in bits 31:0, q = 1 in bits 63:32, I below Q
        always_ff @(posedge round_clock) begin
            word <= {round_saturate(acc[antenna][1][1][24:7]), round_saturate(acc[antenna][1][0][24:7]),
                     round_saturate(acc[antenna][0][1][24:7]), round_saturate(acc[antenna][0][0][24:7])};
        end

        assign ram_wdata[antenna] = word;
    end

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : u_est_ram
        itria_sram_256x64 u_sram (
            .clk       (clk),
            .scan_mode (scan_mode),
            .ce        (ram_ce),
            .we        (ram_we),
            .addr      (ram_addr),
            .wdata     (ram_wdata[antenna]),
            .rdata     (ram_rdata[antenna])
        );
    end

    // ------------------------------------------------------------------------
    // Served stream
    // ------------------------------------------------------------------------
    itria_est_reader u_srv_reader (
        .clk          (clk),
        .rst          (rst),
        .rst_hs       (rst_hs),
        .scan_mode    (scan_mode),
        .group_valid  (|(srv_slot & entry_valid & ~entry_srv_done)),
        .group_index  (srv_desc.group),
        .group_prbs   (srv_desc.prbs),
        .group_ports  (srv_active & srv_desc.served),
        .group_last   (srv_desc.last),
        .group_slot   (srv_slot[4:1]),
        .group_finish (srv_finish),
        .read_want    (srv_want),
        .read_addr    (srv_addr),
        .read_grant   (srv_grant),
        .read_data    (ram_rdata),
        .est_data     (est_srv_data),
        .est_group    (est_srv_group),
        .est_port     (est_srv_port),
        .est_last     (est_srv_last),
        .est_empty    (est_srv_empty),
        .est_valid    (est_srv_valid),
        .est_ready    (est_srv_ready),
        .close        (srv_close)
    );

    // ------------------------------------------------------------------------
    // Interferer stream
    // ------------------------------------------------------------------------
    itria_est_reader u_int_reader (
        .clk          (clk),
        .rst          (rst),
        .rst_hs       (rst_hs),
        .scan_mode    (scan_mode),
        .group_valid  (|(int_slot & entry_valid & ~entry_int_done)),
        .group_index  (int_desc.group),
        .group_prbs   (int_desc.prbs),
        .group_ports  (int_active & ~int_desc.served),
        .group_last   (int_desc.last),
        .group_slot   (int_slot[4:1]),
        .group_finish (int_finish),
        .read_want    (int_want),
        .read_addr    (int_addr),
        .read_grant   (int_grant),
        .read_data    (ram_rdata),
        .est_data     (est_int_data),
        .est_group    (est_int_group),
        .est_port     (est_int_port),
        .est_last     (est_int_last),
        .est_empty    (est_int_empty),
        .est_valid    (est_int_valid),
        .est_ready    (est_int_ready),
        .close        (int_close)
    );

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(grp_done_valid & |(write_slot & entry_valid)));

endmodule
