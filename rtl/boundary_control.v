// Drained scan boundary. A pending configuration copy or an offered map
// raises hold, which stops the point intake at the end of its scan. Once
// every unit reports empty, the copy is made first and then the map load is
// granted; hold falls again when nothing is left pending. The block leaves
// reset already drained with the load granted, because a reset empties
// every unit and leaves the map invalid.

module boundary_control (
    input  wire clk,
    input  wire rst,

    input  wire map_tvalid,
    input  wire map_busy,
    input  wire copy_request,

    input  wire at_boundary,
    input  wire path_empty,
    input  wire search_empty,
    input  wire rob_empty,
    input  wire neu_empty,

    output reg  hold,
    output reg  copy_now,
    output reg  load_grant
);

    localparam IDLE    = 2'd0;
    localparam HOLD    = 2'd1;
    localparam DRAINED = 2'd2;
    localparam LOAD    = 2'd3;

    // Registered inputs
    reg map_offered;
    reg drained;
    reg drained_before;

    always @(posedge clk) begin
        if (rst) begin
            map_offered <= 1'b0;
            drained <= 1'b0;
            drained_before <= 1'b0;
        end else begin
            map_offered <= map_tvalid;
            drained <= at_boundary & path_empty & search_empty & rob_empty & neu_empty;
            drained_before <= drained;
        end
    end

    // The empty flags are trusted only after hold has stood for seven
    // cycles, so that a point taken as hold rose has reached them, and only
    // when two samples in a row agree.
    reg  [1:0] state;
    reg  [2:0] hold_age;
    reg        load_seen;
    wire       map_pending;
    wire       settled;

    assign map_pending = map_offered & ~map_busy;
    assign settled = (hold_age == 3'd7) & drained & drained_before;

    always @(posedge clk) begin
        if (rst) begin
            state <= LOAD;
            hold <= 1'b1;
            load_grant <= 1'b1;
            hold_age <= 3'd0;
            load_seen <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    hold_age <= 3'd0;
                    if (copy_request || map_pending) begin
                        state <= HOLD;
                        hold <= 1'b1;
                    end
                end

                HOLD: begin
                    if (hold_age != 3'd7) begin
                        hold_age <= hold_age + 3'd1;
                    end
                    if (settled) begin
                        state <= DRAINED;
                    end
                end

                DRAINED: begin
                    if (copy_request || copy_now) begin
                        state <= DRAINED;
                    end else if (map_pending) begin
                        state <= LOAD;
                        load_grant <= 1'b1;
                        load_seen <= 1'b0;
                    end else begin
                        state <= IDLE;
                        hold <= 1'b0;
                    end
                end

                default: begin
                    load_seen <= load_seen | map_busy;
                    if (load_seen && !map_busy) begin
                        state <= DRAINED;
                        load_grant <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Copies are made at once whenever the boundary is known to be drained,
    // also in the middle of a load.
    always @(posedge clk) begin
        if (rst) begin
            copy_now <= 1'b0;
        end else begin
            copy_now <= copy_request & ~copy_now & ((state == DRAINED) | (state == LOAD));
        end
    end

endmodule
