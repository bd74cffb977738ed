// One multiply-accumulate lane of the normal-equation unit with nine saturating 48-bit sums.
// The first stage multiplies the registered operands into two rows, while the sum named by
// read_step is read out and saturated. The second adds both rows to that sum shifted up 16 bits
// and writes the result from bit 16 up back under write_step. A sum is thus held with one bit
// more than 48 and saturated when it is next read, which gives the same value as saturating each add.
module accumulator_lane #(
    parameter B_WIDTH = 22
) (
    input clk,
    input scan_en,

    input [37:0] operand_a,
    input [B_WIDTH-1:0] operand_b,
    input operand_busy,
    input product_busy,
    input [8:0] read_step,
    input [8:0] write_step,
    input clear,

    output [440:0] sums,
    output clamp
);

    // operand registers, the multiplier already recoded
    localparam DIGITS = (B_WIDTH + 1) / 2;

    wire [4*DIGITS-2:0] digits_next;
    reg [37:0] a_value;
    reg [4*DIGITS-2:0] b_digits;

    booth_digits #(
        .B_WIDTH(B_WIDTH)
    ) recode (
        .b(operand_b),
        .digits(digits_next)
    );

    // Both stages hold between correspondences. The rows and the sum read follow the operands
    // by a cycle.
    wire operand_clk;
    wire product_clk;

    clock_gate operand_gate (
        .clk(clk),
        .enable(operand_busy),
        .test_enable(scan_en),
        .gated_clk(operand_clk)
    );

    clock_gate product_gate (
        .clk(clk),
        .enable(product_busy),
        .test_enable(scan_en),
        .gated_clk(product_clk)
    );

    always @(posedge operand_clk) begin
        a_value <= operand_a;
        b_digits <= digits_next;
    end

    // product rows
    // The rows are formed modulo 2^65, the width of the sum below, so that their sum is the
    // product already sign-extended.
    wire [64:0] sum_row;
    wire [64:1] carry_row;
    reg [64:0] product_sum;
    reg [64:1] product_carry;

    multiply_rows #(
        .A_WIDTH(38),
        .DIGITS(DIGITS),
        .WIDTH(65)
    ) multiplier (
        .a(a_value),
        .digits(b_digits),
        .sum_row(sum_row),
        .carry_row(carry_row)
    );

    always @(posedge product_clk) begin
        product_sum <= sum_row;
        product_carry <= carry_row;
    end

    // sum read and saturation, in the cycle of the multiply
    reg [48:0] stored;
    reg [47:0] selected;
    integer step;

    always @* begin
        stored = 49'd0;
        for (step = 0; step < 9; step = step + 1) begin
            stored = stored | ({49{read_step[step]}} & sums[49*step +: 49]);
        end
    end

    assign clamp = stored[48] ^ stored[47];

    always @(posedge product_clk) begin
        selected <= (stored[48] ^ stored[47]) ? {stored[48], {47{~stored[48]}}} : stored[47:0];
    end

    // add
    wire [64:0] total = {selected[47], selected, 16'd0} + product_sum + {product_carry, 1'b0};
    wire [48:0] next_value = clear ? 49'd0 : total[64:16];

    // sums, each behind its own clock gate
    genvar index;

    generate
        for (index = 0; index < 9; index = index + 1) begin : sum
            wire gated_clk;
            reg [48:0] value;

            clock_gate gate (
                .clk(clk),
                .enable(write_step[index] | clear),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= next_value;
            end

            assign sums[49*index +: 49] = value;
        end
    endgenerate

endmodule
