// Sum snapshot and the 28-beat packet on the sum stream.
// The snapshot is a shift register that moves one sum toward the output register per beat, so
// no wide output multiplexer is needed. sum_tready drives the output register, the beat counter
// and the snapshot's clock gate through one gate, because a stream master must know in the same
// cycle whether its beat was taken.
module sum_output (
    input clk,
    input rst,
    input scan_en,

    input snapshot_load,
    input [1295:0] snapshot_sums,
    input [55:0] snapshot_status,
    output snapshot_free,

    output reg [63:0] sum_tdata,
    output sum_tvalid,
    output sum_tlast,
    input sum_tready
);

    reg busy;
    reg [4:0] beat;
    reg [1295:0] sums;
    reg [55:0] status;
    reg valid_register;
    reg last_register;

    // Valid and last are masked in the first cycle of the synchronized reset, before the registers clear.
    assign sum_tvalid = valid_register & ~rst;
    assign sum_tlast = last_register & ~rst;

    wire advance = busy & (~valid_register | sum_tready);
    wire final_beat = beat == 5'd27;

    assign snapshot_free = ~busy;

    // snapshot
    wire snapshot_clk;

    clock_gate gate (
        .clk(clk),
        .enable(snapshot_load | advance),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (snapshot_load)
            sums <= snapshot_sums;
        else
            sums <= {48'd0, sums[1295:48]};
    end

    always @(posedge clk) begin
        if (snapshot_load)
            status <= snapshot_status;
    end

    // beat sequence
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            beat <= 5'd0;
        end else if (snapshot_load) begin
            busy <= 1'b1;
            beat <= 5'd0;
        end else if (advance) begin
            busy <= ~final_beat;
            beat <= final_beat ? 5'd0 : beat + 5'd1;
        end
    end

    // output register
    always @(posedge clk) begin
        if (rst) begin
            valid_register <= 1'b0;
            last_register <= 1'b0;
            sum_tdata <= 64'd0;
        end else if (advance) begin
            valid_register <= 1'b1;
            last_register <= final_beat;
            sum_tdata <= final_beat ? {8'd0, status} : {{16{sums[47]}}, sums[47:0]};
        end else if (sum_tready) begin
            valid_register <= 1'b0;
        end
    end

endmodule
