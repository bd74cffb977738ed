// Core side of the status handshake. After a reset the request stays low
// for 64 cycles, so that the ring sees it fall and drops its acknowledge,
// and a new transfer starts only while the synchronized acknowledge is low.
// The status word is loaded as the request rises and held until the next.

module status_sender (
    input  wire        clk,
    input  wire        rst,

    input  wire        map_valid,
    input  wire        map_error,
    input  wire        configured,
    input  wire        copy_pending,
    input  wire [7:0]  scan_number,
    input  wire [3:0]  config_tag,

    output reg         status_req,
    input  wire        status_ack,
    output reg  [15:0] status_word,
    output wire        reset_settled
);

    // Acknowledge synchronizer
    wire ack_seen;

    sync_2ff u_ack_sync (
        .clk (clk),
        .rst (rst),
        .d   (status_ack),
        .q   (ack_seen)
    );

    // Quiet period after reset
    reg [6:0] settle_count;

    always @(posedge clk) begin
        if (rst) begin
            settle_count <= 7'd0;
        end else if (!settle_count[6]) begin
            settle_count <= settle_count + 7'd1;
        end
    end

    assign reset_settled = settle_count[6];

    // Four-phase transfer
    wire [3:0] tag_in_force;

    assign tag_in_force = config_tag & {4{configured}};

    wire start_transfer;

    assign start_transfer = ~status_req & ~ack_seen & reset_settled;

    always @(posedge clk) begin
        if (rst) begin
            status_req <= 1'b0;
        end else if (start_transfer) begin
            status_req <= 1'b1;
        end else if (status_req && ack_seen) begin
            status_req <= 1'b0;
        end
    end

    // The word has no reset, because the ring may still be sampling it
    // when a core reset drops the request.
    always @(posedge clk) begin
        if (start_transfer && !rst) begin
            status_word <= {tag_in_force, scan_number, copy_pending, configured, map_error, map_valid};
        end
    end

endmodule
