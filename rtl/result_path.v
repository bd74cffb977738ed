// Reorder buffer, normal-equation unit and sum output
module result_path (
    input clk,
    input rst,
    input port_reset,
    input scan_en,

    input alloc_valid,
    input [5:0] alloc_slot,
    input alloc_last,
    input alloc_marker,
    output alloc_ready,

    input [15:0] drop_count,
    output drop_pop,

    input ret_valid,
    input [5:0] ret_slot,
    input [19:0] ret_x,
    input [19:0] ret_y,
    input [19:0] ret_z,
    input [11:0] ret_best,
    input ret_match,
    input ret_overflow,

    output rob_req,
    output [11:0] rob_index,
    input rob_grant,
    input [127:0] rob_rdata,

    input [4:0] weight_shift,
    input [511:0] weight_table,
    input [3:0] config_tag,

    output [63:0] sum_tdata,
    output sum_tvalid,
    output sum_tlast,
    input sum_tready,

    output rob_empty,
    output neu_empty,
    output [7:0] scan_number
);

    wire result_valid;
    wire [59:0] result_point;
    wire [86:0] result_surfel;
    wire result_match;
    wire result_overflow;
    wire result_last;
    wire result_take;

    wire snapshot_free;
    wire snapshot_load;
    wire [1322:0] snapshot_sums;
    wire [55:0] snapshot_status;
    wire snapshot_clamped;

    reorder_buffer reorder (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .alloc_valid(alloc_valid),
        .alloc_slot(alloc_slot),
        .alloc_last(alloc_last),
        .alloc_marker(alloc_marker),
        .alloc_ready(alloc_ready),
        .ret_valid(ret_valid),
        .ret_slot(ret_slot),
        .ret_x(ret_x),
        .ret_y(ret_y),
        .ret_z(ret_z),
        .ret_best(ret_best),
        .ret_match(ret_match),
        .ret_overflow(ret_overflow),
        .rob_req(rob_req),
        .rob_index(rob_index),
        .rob_grant(rob_grant),
        .rob_rdata(rob_rdata),
        .result_valid(result_valid),
        .result_point(result_point),
        .result_surfel(result_surfel),
        .result_match(result_match),
        .result_overflow(result_overflow),
        .result_last(result_last),
        .result_take(result_take),
        .rob_empty(rob_empty)
    );

    normal_equation_unit normal_equations (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(result_valid),
        .in_point(result_point),
        .in_surfel(result_surfel),
        .in_match(result_match),
        .in_overflow(result_overflow),
        .in_last(result_last),
        .in_take(result_take),
        .weight_shift(weight_shift),
        .weight_table(weight_table),
        .config_tag(config_tag),
        .drop_count(drop_count),
        .drop_pop(drop_pop),
        .snapshot_free(snapshot_free),
        .snapshot_load(snapshot_load),
        .snapshot_sums(snapshot_sums),
        .snapshot_status(snapshot_status),
        .snapshot_clamped(snapshot_clamped),
        .scan_number(scan_number),
        .neu_empty(neu_empty)
    );

    sum_output output_stage (
        .clk(clk),
        .rst(rst),
        .port_reset(port_reset),
        .scan_en(scan_en),
        .snapshot_load(snapshot_load),
        .snapshot_sums(snapshot_sums),
        .snapshot_status(snapshot_status),
        .snapshot_clamped(snapshot_clamped),
        .snapshot_free(snapshot_free),
        .sum_tdata(sum_tdata),
        .sum_tvalid(sum_tvalid),
        .sum_tlast(sum_tlast),
        .sum_tready(sum_tready)
    );

endmodule
