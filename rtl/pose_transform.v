// Pose transform and box test, one point a cycle in five stages with a common stall.
// The point is registered first, then each coordinate is cut into four digits of 5 bits, so the
// second stage holds 36 products of 16 x 6 bits. The next two stages add them up with
// the translation and the rounding constant, and the last saturates to 20 bits and tests the box.
module pose_transform (
    input clk,
    input rst,

    input [143:0] rotation,
    input [59:0] translation,
    input [59:0] box_min,
    input [59:0] box_max,

    input in_valid,
    input [59:0] in_point,
    input in_last,
    output in_ready,

    output reg out_valid,
    output reg [59:0] out_point,
    output reg out_keep,
    output reg out_last,
    input out_ready,

    output empty
);

    wire advance = ~out_valid | out_ready;
    assign in_ready = advance;

    reg valid_operand;
    reg valid_products;
    reg valid_sums;
    reg valid_totals;
    reg last_operand;
    reg last_products;
    reg last_sums;
    reg last_totals;

    always @(posedge clk) begin
        if (rst) begin
            valid_operand <= 1'b0;
            valid_products <= 1'b0;
            valid_sums <= 1'b0;
            valid_totals <= 1'b0;
            out_valid <= 1'b0;
        end else if (advance) begin
            valid_operand <= in_valid;
            valid_products <= valid_operand;
            valid_sums <= valid_products;
            valid_totals <= valid_sums;
            out_valid <= valid_totals;
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            last_operand <= in_last;
            last_products <= last_operand;
            last_sums <= last_products;
            last_totals <= last_sums;
            out_last <= last_totals;
        end
    end

    assign empty = ~valid_operand & ~valid_products & ~valid_sums & ~valid_totals & ~out_valid;

    // operand
    reg [59:0] operand;

    always @(posedge clk) begin
        if (advance)
            operand <= in_point;
    end

    // digit products, R(i,j) at index 3i + j, each coordinate in four digits of 5 bits
    reg [755:0] products;
    integer index;
    integer digit;

    always @(posedge clk) begin
        if (advance) begin
            for (index = 0; index < 9; index = index + 1) begin
                for (digit = 0; digit < 3; digit = digit + 1) begin
                    products[84*index+21*digit +: 21] <= $signed(rotation[16*index +: 16]) * $signed({1'b0, operand[20*(index%3)+5*digit +: 5]});
                end
                products[84*index+63 +: 21] <= $signed(rotation[16*index +: 16]) * $signed(operand[20*(index%3)+15 +: 5]);
            end
        end
    end

    // digit sums of each row
    reg [275:0] digit_sums;
    integer row;
    integer position;

    always @(posedge clk) begin
        if (advance) begin
            for (row = 0; row < 3; row = row + 1) begin
                for (position = 0; position < 4; position = position + 1) begin
                    digit_sums[23*(4*row+position) +: 23] <= $signed(products[252*row+21*position +: 21]) + $signed(products[252*row+84+21*position +: 21]) + $signed(products[252*row+168+21*position +: 21]);
                end
            end
        end
    end

    // totals with translation and rounding, kept from bit 14 up
    // The rounding constant 8192 fills bits 13:0 of the shifted translation, so it costs no adder.
    reg [77:0] totals;
    reg [119:0] totals_next;
    integer axis;
    integer word;

    always @* begin
        for (axis = 0; axis < 3; axis = axis + 1) begin
            totals_next[40*axis +: 40] = $signed(digit_sums[92*axis +: 23]) + ($signed(digit_sums[92*axis+23 +: 23]) <<< 5) + ($signed(digit_sums[92*axis+46 +: 23]) <<< 10) + ($signed(digit_sums[92*axis+69 +: 23]) <<< 15) + $signed({translation[20*axis +: 20], 14'h2000});
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            for (word = 0; word < 3; word = word + 1) begin
                totals[26*word +: 26] <= totals_next[40*word+14 +: 26];
            end
        end
    end

    // saturation and box test
    reg [59:0] clamped;
    reg [2:0] in_box;
    integer coordinate;

    always @* begin
        for (coordinate = 0; coordinate < 3; coordinate = coordinate + 1) begin
            if (totals[26*coordinate+25] & ~(&totals[26*coordinate+19 +: 6]))
                clamped[20*coordinate +: 20] = 20'h80000;
            else if (~totals[26*coordinate+25] & (|totals[26*coordinate+19 +: 6]))
                clamped[20*coordinate +: 20] = 20'h7ffff;
            else
                clamped[20*coordinate +: 20] = totals[26*coordinate +: 20];
            in_box[coordinate] = ($signed(clamped[20*coordinate +: 20]) >= $signed(box_min[20*coordinate +: 20])) & ($signed(clamped[20*coordinate +: 20]) <= $signed(box_max[20*coordinate +: 20]));
        end
    end

    always @(posedge clk) begin
        if (advance) begin
            out_point <= clamped;
            out_keep <= &in_box;
        end
    end

endmodule
