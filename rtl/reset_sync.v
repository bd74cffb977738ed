// Two-flop reset synchronizer with an active-high output

module reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    output wire rst
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= ~rst_n_in;
        stage2 <= stage1;
    end

    assign rst = stage2;

endmodule
