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

endmodule
