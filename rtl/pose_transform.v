// Pose transform and box test, one point every three cycles.
// We take one row of R a cycle through three multipliers. The row is recoded into radix-4 digits on
// its way into a register beside them, and its translation and box bounds pass registers there too,
// so the configuration buses reach only those registers. The products leave as carry-save rows, the
// next stage adds them with the translation and rounding, and the last saturates, tests the box and
// writes its coordinate of the output.
module pose_transform (
    input clk,
    input rst,
    input scan_en,

    input [143:0] rotation,
    input [59:0] translation,
    input [59:0] box_min,
    input [59:0] box_max,

    input in_valid,
    input [59:0] in_point,
    input in_last,
    output in_ready,

    output reg out_valid,
    output [59:0] out_point,
    output reg out_keep,
    output reg out_last,
    input out_ready,

    output empty
);

    // One point every three cycles is ample, because the lanes take LANES/48 queries a cycle (about
    // 0.1 points a cycle with the drops), and three multipliers cost a third of nine.
    wire advance = ~out_valid | out_ready;

    // operand and row counter
    reg point_valid;
    reg point_last;
    reg [59:0] point;
    reg [1:0] row;

    wire row_done = ~point_valid | (row == 2'd2);
    wire take = advance & row_done;
    wire [1:0] next_row = row_done ? 2'd0 : row + 2'd1;

    assign in_ready = take;

    always @(posedge clk) begin
        if (rst) begin
            point_valid <= 1'b0;
            row <= 2'd0;
        end else if (advance) begin
            row <= next_row;
            if (take)
                point_valid <= in_valid;
        end
    end

    // The gate leaves out the stall term of take, which comes late from the allocator.
    wire point_clk;

    clock_gate point_gate (
        .clk(clk),
        .enable(in_valid & row_done),
        .test_enable(scan_en),
        .gated_clk(point_clk)
    );

    always @(posedge point_clk) begin
        if (take) begin
            point <= in_point;
            point_last <= in_last;
        end
    end

    // row of R, recoded
    // The row register always loads the row that the products need in the next cycle, so it holds
    // through a stall without an enable.
    wire [1:0] weights_row = advance ? next_row : row;
    reg [47:0] row_entries;
    wire [92:0] digits_next;
    reg [92:0] digits;

    always @* begin
        case (weights_row)
            2'd1: row_entries = rotation[95:48];
            2'd2: row_entries = rotation[143:96];
            default: row_entries = rotation[47:0];
        endcase
    end

    genvar column;

    generate
        for (column = 0; column < 3; column = column + 1) begin : recode
            booth_digits #(
                .B_WIDTH(16)
            ) entry (
                .b(row_entries[16*column +: 16]),
                .digits(digits_next[31*column +: 31])
            );
        end
    endgenerate

    // The digits are read only in a cycle with a valid point, which was either here or waiting
    // at the input a cycle before.
    wire digits_clk;

    clock_gate digits_gate (
        .clk(clk),
        .enable(point_valid | in_valid),
        .test_enable(scan_en),
        .gated_clk(digits_clk)
    );

    always @(posedge digits_clk) begin
        digits <= digits_next;
    end

    // products as carry-save rows
    reg products_valid;
    reg products_last;
    reg [1:0] products_row;
    wire [218:0] rows_next;
    reg [218:0] rows;

    generate
        for (column = 0; column < 3; column = column + 1) begin : product
            multiply_rows #(
                .A_WIDTH(20),
                .DIGITS(8),
                .WIDTH(37)
            ) multiplier (
                .a(point[20*column +: 20]),
                .digits(digits[31*column +: 31]),
                .sum_row(rows_next[73*column +: 37]),
                .carry_row(rows_next[73*column+37 +: 36])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            products_valid <= 1'b0;
        else if (advance)
            products_valid <= point_valid;
    end

    always @(posedge clk) begin
        if (advance) begin
            products_last <= point_last;
            products_row <= row;
        end
    end

    // Rows behind an empty operand stage are never added, so they hold instead.
    wire rows_clk;

    clock_gate rows_gate (
        .clk(clk),
        .enable(point_valid),
        .test_enable(scan_en),
        .gated_clk(rows_clk)
    );

    always @(posedge rows_clk) begin
        if (advance)
            rows <= rows_next;
    end

    // total with translation and rounding, kept from bit 14 up
    // The rounding constant 8192 fills bits 13:0 of the shifted translation, so it costs no adder.
    reg [19:0] offset;
    reg total_valid;
    reg total_last;
    reg [1:0] total_row;
    reg [22:0] total;

    wire [1:0] offset_row = advance ? row : products_row;
    wire [36:0] offset_term = {{3{offset[19]}}, offset, 14'h2000};
    wire [36:0] total_next = rows[0 +: 37] + {rows[37 +: 36], 1'b0} + rows[73 +: 37] + {rows[110 +: 36], 1'b0} + rows[146 +: 37] + {rows[183 +: 36], 1'b0} + offset_term;

    wire offset_clk;

    clock_gate offset_gate (
        .clk(clk),
        .enable(point_valid | products_valid),
        .test_enable(scan_en),
        .gated_clk(offset_clk)
    );

    always @(posedge offset_clk) begin
        case (offset_row)
            2'd1: offset <= translation[39:20];
            2'd2: offset <= translation[59:40];
            default: offset <= translation[19:0];
        endcase
    end

    always @(posedge clk) begin
        if (rst)
            total_valid <= 1'b0;
        else if (advance)
            total_valid <= products_valid;
    end

    always @(posedge clk) begin
        if (advance) begin
            total_last <= products_last;
            total_row <= products_row;
            total <= total_next[36:14];
        end
    end

    // saturation and box bounds
    reg signed [19:0] bound_low;
    reg signed [19:0] bound_high;

    wire [1:0] bounds_row = advance ? products_row : total_row;
    wire total_fits = total[22:19] == {4{total[19]}};
    wire signed [19:0] coordinate = total_fits ? total[19:0] : {total[22], {19{~total[22]}}};

    wire bounds_clk;

    clock_gate bounds_gate (
        .clk(clk),
        .enable(products_valid | total_valid),
        .test_enable(scan_en),
        .gated_clk(bounds_clk)
    );

    always @(posedge bounds_clk) begin
        case (bounds_row)
            2'd1: begin
                bound_low <= box_min[39:20];
                bound_high <= box_max[39:20];
            end
            2'd2: begin
                bound_low <= box_min[59:40];
                bound_high <= box_max[59:40];
            end
            default: begin
                bound_low <= box_min[19:0];
                bound_high <= box_max[19:0];
            end
        endcase
    end

    // box test and output point
    wire in_bounds = (coordinate >= bound_low) & (coordinate <= bound_high);
    wire write_coordinate = advance & total_valid;
    reg inside_x;
    reg inside_y;

    always @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= total_valid & (total_row == 2'd2);
    end

    // One gate a coordinate, opened without the stall term of write_coordinate. Only row 0 can meet a
    // stall, because out_valid rises with row 2 and has cleared before the next row 1, so y and z load on
    // every edge that their gates pass.
    reg [19:0] out_x;
    reg [19:0] out_y;
    reg [19:0] out_z;
    wire x_clk;
    wire y_clk;
    wire z_clk;

    clock_gate x_gate (
        .clk(clk),
        .enable(total_valid & (total_row == 2'd0)),
        .test_enable(scan_en),
        .gated_clk(x_clk)
    );

    clock_gate y_gate (
        .clk(clk),
        .enable(total_valid & (total_row == 2'd1)),
        .test_enable(scan_en),
        .gated_clk(y_clk)
    );

    clock_gate z_gate (
        .clk(clk),
        .enable(total_valid & (total_row == 2'd2)),
        .test_enable(scan_en),
        .gated_clk(z_clk)
    );

    always @(posedge x_clk) begin
        if (write_coordinate & (total_row == 2'd0)) begin
            out_x <= coordinate;
            inside_x <= in_bounds;
        end
    end

    always @(posedge y_clk) begin
        out_y <= coordinate;
        inside_y <= in_bounds;
    end

    always @(posedge z_clk) begin
        out_z <= coordinate;
        out_keep <= inside_x & inside_y & in_bounds;
        out_last <= total_last;
    end

    assign out_point = {out_z, out_y, out_x};

    assign empty = ~point_valid & ~products_valid & ~total_valid & ~out_valid;

endmodule
