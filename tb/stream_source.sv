// AXI4-Stream source that offers numbered beats, with optional random gaps

`timescale 1ns/1ps

module stream_source #(
    parameter real DRIVE_DELAY = 0.05
) (
    input  logic        clk,
    input  logic        sample_clk,
    input  logic        restart,
    input  logic [31:0] start_index,
    input  logic [31:0] end_index,
    input  logic [6:0]  gap_percent,
    input  logic [31:0] seed,
    input  logic        tready,
    output logic        tvalid,
    output logic [31:0] index
);

    logic [31:0] state;
    logic        accepted;

    initial begin
        tvalid = 1'b0;
        index = 32'd0;
        state = 32'd0;
        accepted = 1'b0;
    end

    function automatic logic [31:0] next_random(input logic [31:0] value);
        logic [31:0] mixed;
        mixed = (value == 32'd0) ? 32'h2545_f491 : value;
        mixed = mixed ^ (mixed << 13);
        mixed = mixed ^ (mixed >> 17);
        mixed = mixed ^ (mixed << 5);
        return mixed;
    endfunction

    // The handshake is read just ahead of the edge, where the design reads it too.
    always @(posedge sample_clk) begin
        accepted = (tvalid === 1'b1) && (tready === 1'b1);
    end

    always @(posedge clk) begin
        #(DRIVE_DELAY);

        // A restart drops the beat on offer, so the caller restarts only an idle source or one in reset.
        if (restart) begin
            index = start_index;
            tvalid = 1'b0;
            state = seed;
        end else if (accepted) begin
            index = index + 32'd1;
        end

        // Valid held until taken
        if (!tvalid || accepted || restart) begin
            state = next_random(state);
            tvalid = (index < end_index) && ((state % 100) >= gap_percent);
        end
    end

endmodule
