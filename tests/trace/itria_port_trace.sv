// ----------------------------------------------------------------------------
// itria_port_trace.sv : port trace of itria_ce at every clock edge
// ----------------------------------------------------------------------------
module itria_port_trace (
    input logic         clk,
    input logic         rst_n,
    input logic         pclk,
    input logic         presetn,
    input logic [11:0]  apb_paddr,
    input logic         apb_psel,
    input logic         apb_penable,
    input logic         apb_pwrite,
    input logic [31:0]  apb_pwdata,
    input logic [31:0]  apb_prdata,
    input logic         apb_pready,
    input logic         apb_pslverr,
    input logic [95:0]  pil_data,
    input logic         pil_valid,
    input logic         pil_ready,
    input logic         pil_first,
    input logic [15:0]  pil_noise,
    input logic [127:0] est_srv_data,
    input logic [6:0]   est_srv_group,
    input logic [1:0]   est_srv_port,
    input logic         est_srv_last,
    input logic         est_srv_empty,
    input logic         est_srv_valid,
    input logic         est_srv_ready,
    input logic [127:0] est_int_data,
    input logic [6:0]   est_int_group,
    input logic [1:0]   est_int_port,
    input logic         est_int_last,
    input logic         est_int_empty,
    input logic         est_int_valid,
    input logic         est_int_ready,
    input logic [255:0] llr_in_data,
    input logic [7:0]   llr_in_tag,
    input logic         llr_in_valid,
    input logic [255:0] llr_out_data,
    input logic [7:0]   llr_out_tag,
    input logic         llr_out_valid,
    input logic         scan_en,
    input logic         scan_mode,
    input logic [11:0]  scan_in,
    input logic [11:0]  scan_out
);

    timeunit 1ps;
    timeprecision 1ps;

    int     trace_file = 0;
    longint clk_edges  = 0;
    longint pclk_edges = 0;

    // ========================================================================
    // File and header
    // ========================================================================

    initial begin
        string path;

        if ($value$plusargs("trace_file=%s", path)) begin
            trace_file = $fopen(path, "w");
            if (trace_file == 0)
                $fatal(1, "port trace: cannot open %s", path);
            $fdisplay(trace_file, "ports clk rst_n pclk presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata",
                      " apb_prdata apb_pready apb_pslverr pil_data pil_valid pil_ready pil_first pil_noise",
                      " est_srv_data est_srv_group est_srv_port est_srv_last est_srv_empty est_srv_valid est_srv_ready",
                      " est_int_data est_int_group est_int_port est_int_last est_int_empty est_int_valid est_int_ready",
                      " llr_in_data llr_in_tag llr_in_valid llr_out_data llr_out_tag llr_out_valid",
                      " scan_en scan_mode scan_in scan_out");
        end
    end

    // ========================================================================
    // One line per edge
    // ========================================================================

    // Every port is taken as it stood just before the edge, which is the
    // value that the registers on either side of the port see.
    function automatic void write_line(string clock_name, longint edge_count);
        if (trace_file == 0)
            return;
        $fdisplay(trace_file, "%s %0d %0d %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                  clock_name, edge_count, $time,
                  $sampled(clk), $sampled(rst_n), $sampled(pclk), $sampled(presetn),
                  $sampled(apb_paddr), $sampled(apb_psel), $sampled(apb_penable), $sampled(apb_pwrite),
                  $sampled(apb_pwdata), $sampled(apb_prdata), $sampled(apb_pready), $sampled(apb_pslverr),
                  $sampled(pil_data), $sampled(pil_valid), $sampled(pil_ready), $sampled(pil_first),
                  $sampled(pil_noise),
                  $sampled(est_srv_data), $sampled(est_srv_group), $sampled(est_srv_port), $sampled(est_srv_last),
                  $sampled(est_srv_empty), $sampled(est_srv_valid), $sampled(est_srv_ready),
                  $sampled(est_int_data), $sampled(est_int_group), $sampled(est_int_port), $sampled(est_int_last),
                  $sampled(est_int_empty), $sampled(est_int_valid), $sampled(est_int_ready),
                  $sampled(llr_in_data), $sampled(llr_in_tag), $sampled(llr_in_valid),
                  $sampled(llr_out_data), $sampled(llr_out_tag), $sampled(llr_out_valid),
                  $sampled(scan_en), $sampled(scan_mode), $sampled(scan_in), $sampled(scan_out));
    endfunction

    always @(posedge clk) begin
        clk_edges++;
        write_line("clk", clk_edges);
    end

    always @(posedge pclk) begin
        pclk_edges++;
        write_line("pclk", pclk_edges);
    end

    // The closing line marks a run that reached $finish.
    final begin
        if (trace_file != 0) begin
            $fdisplay(trace_file, "end %0d %0d %0d", clk_edges, pclk_edges, $time);
            $fclose(trace_file);
        end
    end

endmodule

bind itria_ce itria_port_trace u_port_trace (.*);
