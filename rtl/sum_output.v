// Sum snapshot and the 28-beat packet on the sum stream.
// Beat 0 goes to the output register as the snapshot loads, and the snapshot, a shift register,
// moves one sum toward it per beat, so no wide output multiplexer is needed. The sums come one bit
// wider than 48 and are saturated on the way out. sum_tready drives the beat counter, the valid flag
// and both clock gates, because a stream master must know in the same cycle whether its beat was taken.
module sum_output (
    input clk,
    input rst,
    input port_reset,
    input scan_en,

    input snapshot_load,
    input [1322:0] snapshot_sums,
    input [55:0] snapshot_status,
    input snapshot_clamped,
    output snapshot_free,

    output reg [63:0] sum_tdata,
    output sum_tvalid,
    output sum_tlast,
    input sum_tready
);

    reg busy;
    reg [4:0] beat;
    reg valid_register;
    reg last_register;

    // The port's reset arrives a cycle before the unit's own and masks valid and last from its first cycle.
    assign sum_tvalid = valid_register & ~port_reset;
    assign sum_tlast = last_register & ~port_reset;

    wire advance = busy & (~valid_register | sum_tready);
    wire final_beat = beat == 5'd27;

    // The output register must be empty too, because the load puts beat 0 into it.
    assign snapshot_free = ~busy & ~valid_register;

    // snapshot of sums 1 to 26
    reg [1273:0] sums;
    reg [55:0] status;
    wire snapshot_clk;
    wire status_clk;

    clock_gate snapshot_gate (
        .clk(clk),
        .enable(snapshot_load | advance),
        .test_enable(scan_en),
        .gated_clk(snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        if (snapshot_load)
            sums <= snapshot_sums[1322:49];
        else
            sums <= {49'd0, sums[1273:49]};
    end

    clock_gate status_gate (
        .clk(clk),
        .enable(snapshot_load),
        .test_enable(scan_en),
        .gated_clk(status_clk)
    );

    always @(posedge status_clk) begin
        status <= snapshot_status;
    end

    // beat sequence
    always @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
            beat <= 5'd0;
        end else if (snapshot_load) begin
            busy <= 1'b1;
            beat <= 5'd1;
        end else if (advance) begin
            busy <= ~final_beat;
            beat <= final_beat ? 5'd0 : beat + 5'd1;
        end
    end

    // output register
    wire [48:0] beat_sum = snapshot_load ? snapshot_sums[48:0] : sums[48:0];
    wire [47:0] saturated = (beat_sum[48] ^ beat_sum[47]) ? {beat_sum[48], {47{~beat_sum[48]}}} : beat_sum[47:0];

    always @(posedge clk) begin
        if (rst) begin
            valid_register <= 1'b0;
            last_register <= 1'b0;
        end else if (snapshot_load | advance) begin
            valid_register <= 1'b1;
            last_register <= final_beat;
        end else if (sum_tready) begin
            valid_register <= 1'b0;
        end
    end

    // clamp flag of the packet
    // Status bit 56 lets the solver tell a clamped sum from an exact one. It takes the lanes' clamps
    // from the snapshot and adds the clamps of the sums read here, which the lanes never read again.
    wire beat_clamped = beat_sum[48] ^ beat_sum[47];
    reg packet_clamped;

    wire output_clk;

    clock_gate output_gate (
        .clk(clk),
        .enable(snapshot_load | advance),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    always @(posedge output_clk) begin
        packet_clamped <= beat_clamped | (snapshot_load ? snapshot_clamped : packet_clamped);
        sum_tdata <= final_beat ? {7'd0, packet_clamped, status} : {{16{saturated[47]}}, saturated};
    end

endmodule
