// Signed product left as two rows whose sum, modulo 2^WIDTH, is a times the recoded multiplier.
// Each radix-4 digit from booth_digits selects one row, whose sign is handled by inverting its top
// bit and adding a constant, so no row needs sign extension. The rows are reduced three to two
// until two remain, and bit 0 of the carry row, always zero, is left out. WIDTH may exceed the
// product's width, so that the rows can be added to a wider operand without a carry chain between.
module multiply_rows #(
    parameter A_WIDTH = 38,
    parameter DIGITS = 11,
    parameter WIDTH = A_WIDTH + 2 * DIGITS
) (
    input [A_WIDTH-1:0] a,
    input [4*DIGITS-2:0] digits,
    output [WIDTH-1:0] sum_row,
    output [WIDTH-1:1] carry_row
);

    localparam ROWS = DIGITS + 1;

    // row counts
    function integer rows_at;
        input integer level;
        integer count;
        integer step;
        begin
            count = ROWS;
            for (step = 0; step < level; step = step + 1)
                count = (count / 3) * 2 + count % 3;
            rows_at = count;
        end
    endfunction

    function integer first_row;
        input integer level;
        integer total;
        integer step;
        begin
            total = 0;
            for (step = 0; step < level; step = step + 1)
                total = total + rows_at(step);
            first_row = total;
        end
    endfunction

    function integer level_count;
        input integer unused;
        integer count;
        integer levels;
        integer step;
        begin
            count = ROWS;
            levels = 0;
            for (step = 0; step < 16; step = step + 1) begin
                if (count > 2) begin
                    count = (count / 3) * 2 + count % 3;
                    levels = levels + 1;
                end
            end
            level_count = levels;
        end
    endfunction

    // The top bit of every row is inverted, which adds 2^(A_WIDTH + 2i) to row i; the constant
    // takes all of those back.
    function [WIDTH-1:0] correction;
        input integer unused;
        integer step;
        reg [WIDTH-1:0] one;
        begin
            one = 1;
            correction = 0;
            for (step = 0; step < DIGITS; step = step + 1)
                correction = correction - (one << (A_WIDTH + 2 * step));
        end
    endfunction

    localparam LEVELS = level_count(0);
    localparam TOTAL_ROWS = first_row(LEVELS) + 2;

    wire [WIDTH*TOTAL_ROWS-1:0] rows;

    wire [A_WIDTH:0] single = {a[A_WIDTH-1], a};
    wire [A_WIDTH:0] double = {a, 1'b0};
    wire [DIGITS-1:0] negative;

    genvar digit;
    genvar column;
    genvar level;
    genvar group;

    // Booth rows
    generate
        for (digit = 0; digit < DIGITS; digit = digit + 1) begin : booth
            wire plus_one;
            wire minus_one;
            wire plus_two;
            wire minus_two;

            if (digit == 0) begin : first
                assign plus_one = digits[0];
                assign minus_one = digits[1];
                assign plus_two = 1'b0;
                assign minus_two = digits[2];
            end else begin : other
                assign plus_one = digits[4*digit-1];
                assign minus_one = digits[4*digit];
                assign plus_two = digits[4*digit+1];
                assign minus_two = digits[4*digit+2];
            end

            wire [A_WIDTH:0] partial = ({(A_WIDTH + 1){plus_one}} & single) | ({(A_WIDTH + 1){minus_one}} & ~single) | ({(A_WIDTH + 1){plus_two}} & double) | ({(A_WIDTH + 1){minus_two}} & ~double);
            wire [WIDTH-1:0] row = {{(WIDTH - A_WIDTH - 1){1'b0}}, ~partial[A_WIDTH], partial[A_WIDTH-1:0]};

            assign negative[digit] = minus_one | minus_two;
            assign rows[WIDTH*digit +: WIDTH] = row << (2 * digit);
        end
    endgenerate

    // The negated rows get their +1 at bit 2i, below the constant's lowest bit.
    wire [WIDTH-1:0] increments;

    generate
        for (column = 0; column < WIDTH; column = column + 1) begin : increment
            if (column % 2 == 0 && column / 2 < DIGITS)
                assign increments[column] = negative[column/2];
            else
                assign increments[column] = 1'b0;
        end
    endgenerate

    assign rows[WIDTH*DIGITS +: WIDTH] = correction(0) | increments;

    // three rows to two, level by level
    generate
        for (level = 0; level < LEVELS; level = level + 1) begin : reduce
            localparam IN = first_row(level);
            localparam COUNT = rows_at(level);
            localparam OUT = first_row(level + 1);

            for (group = 0; group < COUNT / 3; group = group + 1) begin : adder
                wire [WIDTH-1:0] x = rows[WIDTH*(IN+3*group) +: WIDTH];
                wire [WIDTH-1:0] y = rows[WIDTH*(IN+3*group+1) +: WIDTH];
                wire [WIDTH-1:0] z = rows[WIDTH*(IN+3*group+2) +: WIDTH];

                assign rows[WIDTH*(OUT+2*group) +: WIDTH] = x ^ y ^ z;
                assign rows[WIDTH*(OUT+2*group+1) +: WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (group = 0; group < COUNT % 3; group = group + 1) begin : pass
                assign rows[WIDTH*(OUT+2*(COUNT/3)+group) +: WIDTH] = rows[WIDTH*(IN+3*(COUNT/3)+group) +: WIDTH];
            end
        end
    endgenerate

    assign sum_row = rows[WIDTH*first_row(LEVELS) +: WIDTH];
    assign carry_row = rows[WIDTH*(first_row(LEVELS)+1)+1 +: WIDTH-1];

endmodule
