// Square of a 13-bit two's complement difference plus an addend, left as three rows
// whose sum is the result modulo 2^26

module square_rows (
    input  [12:0] difference,
    input  [25:0] addend,
    output [25:0] sum_row,
    output [25:0] carry_row,
    output [25:0] third_row
);

    // Products of the low twelve bits: d_i at column 2i, d_i*d_j at column i+j+1
    // for i < j. The products of d_i start at column 2i+2, so short rows share.
    reg [25:0] row_a;
    reg [25:0] row_b;
    reg [25:0] row_c;
    reg [25:0] row_d;
    reg [25:0] row_e;
    reg [25:0] row_f;
    reg [25:0] diagonal;
    reg [25:0] sign_row;
    reg        product;
    integer    i;
    integer    j;

    always @* begin
        row_a = 26'd0;
        row_b = 26'd0;
        row_c = 26'd0;
        row_d = 26'd0;
        row_e = 26'd0;
        row_f = 26'd0;
        diagonal = 26'd0;
        for (i = 0; i < 12; i = i + 1) begin
            diagonal[2*i] = difference[i];
            for (j = i + 1; j < 12; j = j + 1) begin
                product = difference[i] & difference[j];
                if (i == 0 || i == 6 || i == 10)
                    row_a[i+j+1] = product;
                else if (i == 1 || i == 7 || i == 9)
                    row_b[i+j+1] = product;
                else if (i == 2 || i == 8)
                    row_c[i+j+1] = product;
                else if (i == 3)
                    row_d[i+j+1] = product;
                else if (i == 4)
                    row_e[i+j+1] = product;
                else
                    row_f[i+j+1] = product;
            end
        end

        // The sign bit weighs -2^12. Its products d_i*d_12 are negative, so they
        // enter inverted, and the constant 2^25 + 2^13 restores the sum modulo 2^26.
        diagonal[24] = difference[12];
        diagonal[13] = 1'b1;
        diagonal[25] = 1'b1;
        sign_row = 26'd0;
        for (i = 0; i < 12; i = i + 1)
            sign_row[i+13] = ~(difference[i] & difference[12]);
    end

    // Carry-save tree, nine rows to three
    wire [25:0] sum_1a = row_a ^ row_b ^ row_c;
    wire [25:0] carry_1a = ((row_a & row_b) | (row_a & row_c) | (row_b & row_c)) << 1;
    wire [25:0] sum_1b = row_d ^ row_e ^ row_f;
    wire [25:0] carry_1b = ((row_d & row_e) | (row_d & row_f) | (row_e & row_f)) << 1;
    wire [25:0] sum_1c = diagonal ^ addend ^ sign_row;
    wire [25:0] carry_1c = ((diagonal & addend) | (diagonal & sign_row) | (addend & sign_row)) << 1;

    wire [25:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
    wire [25:0] carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
    wire [25:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
    wire [25:0] carry_2b = ((carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c)) << 1;

    assign sum_row = sum_2a ^ carry_2a ^ sum_2b;
    assign carry_row = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;
    assign third_row = carry_2b;

endmodule
