// ----------------------------------------------------------------------------
// itria_ce.sv : DMRS port detector and channel estimator top
// ----------------------------------------------------------------------------
module itria_ce (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // APB3
    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  apb_paddr,
    input  logic         apb_psel,
    input  logic         apb_penable,
    input  logic         apb_pwrite,
    input  logic [31:0]  apb_pwdata,
    output logic [31:0]  apb_prdata,
    output logic         apb_pready,
    output logic         apb_pslverr,

    // pilots
    input  logic [95:0]  pil_data,
    input  logic         pil_valid,
    output logic         pil_ready,
    input  logic         pil_first,
    input  logic [15:0]  pil_noise,

    // served-port estimates
    output logic [127:0] est_srv_data,
    output logic [6:0]   est_srv_group,
    output logic [1:0]   est_srv_port,
    output logic         est_srv_last,
    output logic         est_srv_empty,
    output logic         est_srv_valid,
    input  logic         est_srv_ready,

    // interferer estimates
    output logic [127:0] est_int_data,
    output logic [6:0]   est_int_group,
    output logic [1:0]   est_int_port,
    output logic         est_int_last,
    output logic         est_int_empty,
    output logic         est_int_valid,
    input  logic         est_int_ready,

    // LLR bus
    input  logic [255:0] llr_in_data,
    input  logic [7:0]   llr_in_tag,
    input  logic         llr_in_valid,
    output logic [255:0] llr_out_data,
    output logic [7:0]   llr_out_tag,
    output logic         llr_out_valid,

    // scan
    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [11:0]  scan_in,
    output logic [11:0]  scan_out
);

    import itria_pkg::*;

    logic                                     rst_n_clk;
    logic                                     rst_hs;
    logic                                     rst_held;
    logic                                     rst;

    // settings and symbol tracking
    logic                                     cfg_enable;
    logic [8:0]                               cfg_nprb;
    logic [8:0]                               cfg_start_prb;
    logic [30:0]                              cfg_cinit0;
    logic [30:0]                              cfg_cinit1;
    logic [3:0]                               cfg_served;
    logic [15:0]                              cfg_thresh;
    logic                                     sym_start;
    logic                                     srv_close;
    logic                                     int_close;
    logic                                     coef_hold;

    // ingest to detector
    logic [3:0]                               sh_served;
    logic [15:0]                              sh_thresh;
    logic [15:0]                              sh_noise;
    logic                                     ing_z_valid;
    logic [3:0][1:0][1:0][PILOT_BITS-1:0]     ing_z;
    logic [4:0]                               ing_z_t;
    logic                                     ing_z_end;
    logic [6:0]                               ing_grp_index;
    logic [2:0]                               ing_grp_prbs;
    logic                                     ing_grp_last;
    logic                                     edet_ready;

    // detector to solver
    logic                                     desc_valid;
    group_desc_t                              desc;
    logic                                     desc_pop;

    // solver to output stage
    logic                                     res_valid;
    logic [SLOTS-1:0]                         res_slot_valid;
    logic [SLOTS-1:0][1:0]                    res_antenna;
    logic [SLOTS-1:0][7:0]                    res_addr;
    logic [SLOTS-1:0][1:0][1:0][ACC_BITS-1:0] res_acc;
    logic                                     grp_done_valid;
    group_desc_t                              grp_done_desc;

    // ring slots
    logic                                     pil_slot_release;
    logic                                     est_slot_release;

    // pilot buffers
    logic                                     ing_pram_we;
    logic [6:0]                               ing_pram_addr;
    logic [3:0][63:0]                         ing_pram_wdata;
    logic                                     pram_wr_grant;
    logic                                     ing_grp_written;
    logic                                     sol_pram_re;
    logic [6:0]                               sol_pram_addr;
    logic [6:0]                               sol_pram_group;
    logic                                     pram_ce;
    logic                                     pram_we;
    logic [6:0]                               pram_addr;
    logic [3:0][63:0]                         pram_rdata;

    // coefficient table
    logic                                     seq_coef_ce;
    logic                                     seq_coef_we;
    logic [7:0]                               seq_coef_addr;
    logic [19:0]                              seq_coef_wdata;
    logic                                     sol_coef_re;
    logic [7:0]                               sol_coef_addr;
    logic                                     coef_ce;
    logic                                     coef_we;
    logic [7:0]                               coef_addr;
    logic [31:0]                              coef_word;
    logic [19:0]                              coef_rdata;

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    // rst_hs clears the stream handshake flops one cycle before rst clears the
    // logic behind them.
    itria_sync u_rst_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (rst_n_clk)
    );

    assign rst_hs = ~rst_n_clk & ~scan_mode;

    always_ff @(posedge clk) begin
        rst_held <= rst_hs;
    end

    assign rst = rst_held & ~scan_mode;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    itria_seq u_seq (
        .clk            (clk),
        .rst            (rst),
        .scan_mode      (scan_mode),
        .pclk           (pclk),
        .presetn        (presetn),
        .rst_n          (rst_n),
        .apb_paddr      (apb_paddr),
        .apb_psel       (apb_psel),
        .apb_penable    (apb_penable),
        .apb_pwrite     (apb_pwrite),
        .apb_pwdata     (apb_pwdata),
        .apb_prdata     (apb_prdata),
        .apb_pready     (apb_pready),
        .apb_pslverr    (apb_pslverr),
        .cfg_enable     (cfg_enable),
        .cfg_nprb       (cfg_nprb),
        .cfg_start_prb  (cfg_start_prb),
        .cfg_cinit0     (cfg_cinit0),
        .cfg_cinit1     (cfg_cinit1),
        .cfg_served     (cfg_served),
        .cfg_thresh     (cfg_thresh),
        .sym_start      (sym_start),
        .srv_close      (srv_close),
        .int_close      (int_close),
        .coef_hold      (coef_hold),
        .seq_coef_ce    (seq_coef_ce),
        .seq_coef_we    (seq_coef_we),
        .seq_coef_addr  (seq_coef_addr),
        .seq_coef_wdata (seq_coef_wdata),
        .coef_rdata     (coef_rdata)
    );

    // ------------------------------------------------------------------------
    // Ingest
    // ------------------------------------------------------------------------
    itria_ingest u_ingest (
        .clk              (clk),
        .rst              (rst),
        .rst_hs           (rst_hs),
        .scan_mode        (scan_mode),
        .pil_data         (pil_data),
        .pil_valid        (pil_valid),
        .pil_ready        (pil_ready),
        .pil_first        (pil_first),
        .pil_noise        (pil_noise),
        .cfg_enable       (cfg_enable),
        .cfg_nprb         (cfg_nprb),
        .cfg_start_prb    (cfg_start_prb),
        .cfg_cinit0       (cfg_cinit0),
        .cfg_cinit1       (cfg_cinit1),
        .cfg_served       (cfg_served),
        .cfg_thresh       (cfg_thresh),
        .sym_start        (sym_start),
        .sh_served        (sh_served),
        .sh_thresh        (sh_thresh),
        .sh_noise         (sh_noise),
        .ing_z_valid      (ing_z_valid),
        .ing_z            (ing_z),
        .ing_z_t          (ing_z_t),
        .ing_z_end        (ing_z_end),
        .ing_grp_index    (ing_grp_index),
        .ing_grp_prbs     (ing_grp_prbs),
        .ing_grp_last     (ing_grp_last),
        .edet_ready       (edet_ready),
        .pil_slot_release (pil_slot_release),
        .ing_pram_we      (ing_pram_we),
        .ing_pram_addr    (ing_pram_addr),
        .ing_pram_wdata   (ing_pram_wdata),
        .pram_wr_grant    (pram_wr_grant),
        .ing_grp_written  (ing_grp_written)
    );

    // ------------------------------------------------------------------------
    // Energy detector
    // ------------------------------------------------------------------------
    itria_edet u_edet (
        .clk           (clk),
        .rst           (rst),
        .scan_mode     (scan_mode),
        .ing_z_valid   (ing_z_valid),
        .ing_z         (ing_z),
        .ing_z_t       (ing_z_t),
        .ing_z_end     (ing_z_end),
        .ing_grp_index (ing_grp_index),
        .ing_grp_prbs  (ing_grp_prbs),
        .ing_grp_last  (ing_grp_last),
        .sh_served     (sh_served),
        .sh_thresh     (sh_thresh),
        .sh_noise      (sh_noise),
        .sym_start     (sym_start),
        .edet_ready    (edet_ready),
        .desc_valid    (desc_valid),
        .desc          (desc),
        .desc_pop      (desc_pop)
    );

    // ------------------------------------------------------------------------
    // Solver
    // ------------------------------------------------------------------------
    itria_solver u_solver (
        .clk              (clk),
        .rst              (rst),
        .scan_mode        (scan_mode),
        .desc_valid       (desc_valid),
        .desc             (desc),
        .desc_pop         (desc_pop),
        .grp_written      (ing_grp_written),
        .pil_slot_release (pil_slot_release),
        .sol_pram_re      (sol_pram_re),
        .sol_pram_addr    (sol_pram_addr),
        .sol_pram_group   (sol_pram_group),
        .pram_rdata       (pram_rdata),
        .sol_coef_re      (sol_coef_re),
        .sol_coef_addr    (sol_coef_addr),
        .coef_rdata       (coef_rdata),
        .coef_hold        (coef_hold),
        .est_slot_release (est_slot_release),
        .res_valid        (res_valid),
        .res_slot_valid   (res_slot_valid),
        .res_antenna      (res_antenna),
        .res_addr         (res_addr),
        .res_acc          (res_acc),
        .grp_done_valid   (grp_done_valid),
        .grp_done_desc    (grp_done_desc)
    );

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------
    itria_ostage u_ostage (
        .clk              (clk),
        .rst              (rst),
        .rst_hs           (rst_hs),
        .scan_mode        (scan_mode),
        .res_valid        (res_valid),
        .res_slot_valid   (res_slot_valid),
        .res_antenna      (res_antenna),
        .res_addr         (res_addr),
        .res_acc          (res_acc),
        .grp_done_valid   (grp_done_valid),
        .grp_done_desc    (grp_done_desc),
        .est_slot_release (est_slot_release),
        .srv_close        (srv_close),
        .int_close        (int_close),
        .est_srv_data     (est_srv_data),
        .est_srv_group    (est_srv_group),
        .est_srv_port     (est_srv_port),
        .est_srv_last     (est_srv_last),
        .est_srv_empty    (est_srv_empty),
        .est_srv_valid    (est_srv_valid),
        .est_srv_ready    (est_srv_ready),
        .est_int_data     (est_int_data),
        .est_int_group    (est_int_group),
        .est_int_port     (est_int_port),
        .est_int_last     (est_int_last),
        .est_int_empty    (est_int_empty),
        .est_int_valid    (est_int_valid),
        .est_int_ready    (est_int_ready)
    );

    // ------------------------------------------------------------------------
    // Pilot buffers
    // ------------------------------------------------------------------------
    // A solver read wins the port, and ingest keeps its write until granted.
    assign pram_ce       = sol_pram_re | ing_pram_we;
    assign pram_we       = ing_pram_we & ~sol_pram_re;
    assign pram_addr     = sol_pram_re ? sol_pram_addr : ing_pram_addr;
    assign pram_wr_grant = pram_we;

    for (genvar antenna = 0; antenna < ANTENNAS; antenna++) begin : u_pilot_ram
        itria_sram_128x64 u_sram (
            .clk       (clk),
            .scan_mode (scan_mode),
            .ce        (pram_ce),
            .we        (pram_we),
            .addr      (pram_addr),
            .wdata     (ing_pram_wdata[antenna]),
            .rdata     (pram_rdata[antenna])
        );
    end

    // ------------------------------------------------------------------------
    // Coefficient table
    // ------------------------------------------------------------------------
    // The sequencer has priority. It only takes the port while idle and the
    // solver only reads while busy, so the two never meet.
    assign coef_ce    = seq_coef_ce | sol_coef_re;
    assign coef_we    = seq_coef_ce & seq_coef_we;
    assign coef_addr  = seq_coef_ce ? seq_coef_addr : sol_coef_addr;
    assign coef_rdata = coef_word[19:0];

    itria_sram_256x32 u_coef_ram (
        .clk       (clk),
        .scan_mode (scan_mode),
        .ce        (coef_ce),
        .we        (coef_we),
        .addr      (coef_addr),
        .wdata     ({12'd0, seq_coef_wdata}),
        .rdata     (coef_word)
    );

    assert property (@(posedge clk) disable iff (rst !== 1'b0) !(seq_coef_ce & sol_coef_re));

    // ------------------------------------------------------------------------
    // LLR bus
    // ------------------------------------------------------------------------
    itria_llr u_llr (
        .clk           (clk),
        .scan_mode     (scan_mode),
        .llr_in_data   (llr_in_data),
        .llr_in_tag    (llr_in_tag),
        .llr_in_valid  (llr_in_valid),
        .llr_out_data  (llr_out_data),
        .llr_out_tag   (llr_out_tag),
        .llr_out_valid (llr_out_valid)
    );

    // Scan chains are stitched in the layout.
    assign scan_out = '0;

endmodule
