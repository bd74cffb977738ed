// Five-lane derivative of fomalhaut-icp: the same block at LANES = 5, with the part's ports

module fomalhaut_icp_l5 (
    input            clk,
    input            rst_n,
    input            ring_clk,
    input            ring_rst_n,

    input  [63:0]    pt_tdata,
    input            pt_tvalid,
    input            pt_tlast,
    output           pt_tready,

    input  [127:0]   map_tdata,
    input            map_tvalid,
    input            map_tlast,
    output           map_tready,

    output [63:0]    sum_tdata,
    output           sum_tvalid,
    output           sum_tlast,
    input            sum_tready,

    input  [7:0]     ring_in,
    input            ring_shift,
    input            ring_update,
    input            ring_capture,
    output [7:0]     ring_out,

    input            scan_en,
    input  [15:0]    scan_in,
    output [15:0]    scan_out
);

    fomalhaut_icp #(
        .LANES (5)
    ) u_icp (
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .pt_tdata     (pt_tdata),
        .pt_tvalid    (pt_tvalid),
        .pt_tlast     (pt_tlast),
        .pt_tready    (pt_tready),
        .map_tdata    (map_tdata),
        .map_tvalid   (map_tvalid),
        .map_tlast    (map_tlast),
        .map_tready   (map_tready),
        .sum_tdata    (sum_tdata),
        .sum_tvalid   (sum_tvalid),
        .sum_tlast    (sum_tlast),
        .sum_tready   (sum_tready),
        .ring_in      (ring_in),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_capture (ring_capture),
        .ring_out     (ring_out),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

endmodule
