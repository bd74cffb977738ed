// One multiply-accumulate lane of the normal-equation unit with nine saturating 48-bit sums.
// The weighted operand A is cut into eight digits of at most five bits, so each product of the
// first stage is six bits by B_WIDTH bits. The second stage adds the shifted digit products while
// the sum named by read_step is read out, the third adds the product shifted down 16 bits, and the
// saturated result goes back into that sum one cycle later, under write_step.
module accumulator_lane #(
    parameter B_WIDTH = 23
) (
    input clk,
    input scan_en,

    input [38:0] operand_a,
    input [B_WIDTH-1:0] operand_b,
    input [8:0] read_step,
    input [8:0] write_step,
    input clear,

    output [431:0] sums
);

    localparam PARTIAL = B_WIDTH + 6;
    localparam PRODUCT = B_WIDTH + 39;

    // operand registers
    reg signed [38:0] a_value;
    reg signed [B_WIDTH-1:0] b_value;

    always @(posedge clk) begin
        a_value <= operand_a;
        b_value <= operand_b;
    end

    // digit products, seven unsigned 5-bit digits of A and a signed top digit of 4 bits
    reg [8*PARTIAL-1:0] partials;
    integer part;

    always @(posedge clk) begin
        for (part = 0; part < 7; part = part + 1) begin
            partials[PARTIAL*part +: PARTIAL] <= $signed({1'b0, a_value[5*part +: 5]}) * b_value;
        end
        partials[PARTIAL*7 +: PARTIAL] <= $signed(a_value[38:35]) * b_value;
    end

    // product, kept from bit 16 up
    reg [PRODUCT-17:0] product;
    wire [PRODUCT-1:0] product_next = $signed(partials[0 +: PARTIAL]) + ($signed(partials[PARTIAL +: PARTIAL]) <<< 5) + ($signed(partials[2*PARTIAL +: PARTIAL]) <<< 10) + ($signed(partials[3*PARTIAL +: PARTIAL]) <<< 15) + ($signed(partials[4*PARTIAL +: PARTIAL]) <<< 20) + ($signed(partials[5*PARTIAL +: PARTIAL]) <<< 25) + ($signed(partials[6*PARTIAL +: PARTIAL]) <<< 30) + ($signed(partials[7*PARTIAL +: PARTIAL]) <<< 35);

    always @(posedge clk) begin
        product <= product_next[PRODUCT-1:16];
    end

    // sum read, one cycle ahead of the add
    reg [47:0] selected;
    reg [47:0] selected_next;
    integer step;

    always @* begin
        selected_next = 48'd0;
        for (step = 0; step < 9; step = step + 1) begin
            selected_next = selected_next | ({48{read_step[step]}} & sums[48*step +: 48]);
        end
    end

    always @(posedge clk) begin
        selected <= selected_next;
    end

    // add, then saturate on the way back
    reg signed [48:0] total;

    always @(posedge clk) begin
        total <= $signed(selected) + $signed(product);
    end

    wire overflow = total[48] ^ total[47];
    wire [47:0] saturated = overflow ? {total[48], {47{~total[48]}}} : total[47:0];
    wire [47:0] next_value = clear ? 48'd0 : saturated;

    // sums, each behind its own clock gate
    genvar index;

    generate
        for (index = 0; index < 9; index = index + 1) begin : sum
            wire gated_clk;
            reg [47:0] value;

            clock_gate gate (
                .clk(clk),
                .enable(write_step[index] | clear),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= next_value;
            end

            assign sums[48*index +: 48] = value;
        end
    endgenerate

endmodule
