// Point intake, pose transform and reorder slot allocation
module point_path (
    input clk,
    input rst,
    input port_reset,
    input scan_en,

    input [63:0] pt_tdata,
    input pt_tvalid,
    input pt_tlast,
    output pt_tready,

    input points_enabled,
    input hold,
    output at_boundary,
    output path_empty,

    input [143:0] rotation,
    input [59:0] translation,
    input [59:0] box_min,
    input [59:0] box_max,

    output entry_valid,
    output [19:0] entry_x,
    output [19:0] entry_y,
    output [19:0] entry_z,
    output [5:0] entry_slot,
    input entry_ready,

    output alloc_valid,
    output [5:0] alloc_slot,
    output alloc_last,
    output alloc_marker,
    input alloc_ready,

    output [15:0] drop_count,
    input drop_pop
);

    wire intake_valid;
    wire [59:0] intake_point;
    wire intake_last;
    wire intake_ready;

    wire transformed_valid;
    wire [59:0] transformed_point;
    wire transformed_keep;
    wire transformed_last;
    wire transformed_ready;

    wire transform_empty;
    wire allocator_empty;

    point_intake intake (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .port_reset(port_reset),
        .pt_tdata(pt_tdata),
        .pt_tvalid(pt_tvalid),
        .pt_tlast(pt_tlast),
        .pt_tready(pt_tready),
        .points_enabled(points_enabled),
        .hold(hold),
        .at_boundary(at_boundary),
        .out_valid(intake_valid),
        .out_point(intake_point),
        .out_last(intake_last),
        .out_ready(intake_ready)
    );

    pose_transform transform (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .rotation(rotation),
        .translation(translation),
        .box_min(box_min),
        .box_max(box_max),
        .in_valid(intake_valid),
        .in_point(intake_point),
        .in_last(intake_last),
        .in_ready(intake_ready),
        .out_valid(transformed_valid),
        .out_point(transformed_point),
        .out_keep(transformed_keep),
        .out_last(transformed_last),
        .out_ready(transformed_ready),
        .empty(transform_empty)
    );

    slot_allocator allocator (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .in_valid(transformed_valid),
        .in_point(transformed_point),
        .in_keep(transformed_keep),
        .in_last(transformed_last),
        .in_ready(transformed_ready),
        .entry_valid(entry_valid),
        .entry_x(entry_x),
        .entry_y(entry_y),
        .entry_z(entry_z),
        .entry_slot(entry_slot),
        .entry_ready(entry_ready),
        .alloc_valid(alloc_valid),
        .alloc_slot(alloc_slot),
        .alloc_last(alloc_last),
        .alloc_marker(alloc_marker),
        .alloc_ready(alloc_ready),
        .drop_count(drop_count),
        .drop_pop(drop_pop),
        .empty(allocator_empty)
    );

    assign path_empty = transform_empty & allocator_empty;

endmodule
