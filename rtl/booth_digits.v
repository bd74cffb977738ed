// Radix-4 recoding of a signed multiplier, one-hot per digit: {minus two, plus two, minus one, plus one}

module booth_digits #(
    parameter B_WIDTH = 22,
    parameter DIGITS = (B_WIDTH + 1) / 2
) (
    input [B_WIDTH-1:0] b,
    output [4*DIGITS-2:0] digits
);

    // multiplier bits, with a zero below and the sign repeated above
    wire [2*DIGITS:0] recoded;

    genvar index;

    assign recoded[0] = 1'b0;

    generate
        for (index = 0; index < 2 * DIGITS; index = index + 1) begin : extend
            if (index < B_WIDTH)
                assign recoded[index+1] = b[index];
            else
                assign recoded[index+1] = b[B_WIDTH-1];
        end

        for (index = 0; index < DIGITS; index = index + 1) begin : digit
            wire high = recoded[2*index+2];
            wire middle = recoded[2*index+1];
            wire low = recoded[2*index];

            // Digit 0 is never +2, because the bit below it is zero, so it takes three lines.
            if (index == 0) begin : first
                assign digits[0] = ~high & middle;
                assign digits[1] = high & middle;
                assign digits[2] = high & ~middle;
            end else begin : other
                assign digits[4*index-1] = ~high & (middle ^ low);
                assign digits[4*index] = high & (middle ^ low);
                assign digits[4*index+1] = ~high & middle & low;
                assign digits[4*index+2] = high & ~middle & ~low;
            end
        end
    endgenerate

endmodule
