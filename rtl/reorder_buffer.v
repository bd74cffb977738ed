// Reorder buffer of 64 slots between the search lanes and the normal-equation unit.
// Slots are allocated in sequence order by the point path, filled out of order by the retire
// port (or at allocation for markers) and released in order into a head register. A matched
// head reads its best surfel again through the crossbar, whose registered read word arrives two
// cycles after the grant and goes straight into the result register.
module reorder_buffer (
    input clk,
    input rst,
    input scan_en,

    input alloc_valid,
    input [5:0] alloc_slot,
    input alloc_last,
    input alloc_marker,
    output alloc_ready,

    input ret_valid,
    input [5:0] ret_slot,
    input [19:0] ret_x,
    input [19:0] ret_y,
    input [19:0] ret_z,
    input [11:0] ret_best,
    input ret_match,
    input ret_overflow,

    output reg rob_req,
    output [11:0] rob_index,
    input rob_grant,
    input [127:0] rob_rdata,

    output reg result_valid,
    output reg [59:0] result_point,
    output reg [86:0] result_surfel,
    output reg result_match,
    output reg result_overflow,
    output reg result_last,
    input result_take,

    output rob_empty
);

    // slot words, each behind its own clock gate
    // A marker never passes the retire port, so its word is stale and the marker flag masks its
    // match and overflow bits at release.
    wire [73:0] retire_word = {ret_overflow, ret_match, ret_best, ret_z, ret_y, ret_x};
    wire [4735:0] slot_words;

    genvar index;

    generate
        for (index = 0; index < 64; index = index + 1) begin : storage
            wire gated_clk;
            reg [73:0] word;

            clock_gate gate (
                .clk(clk),
                .enable(ret_valid & (ret_slot == index)),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                word <= retire_word;
            end

            assign slot_words[74*index +: 74] = word;
        end
    endgenerate

    reg [63:0] filled;
    reg [63:0] last_flag;
    reg [63:0] marker_flag;

    reg [5:0] head;
    reg [6:0] occupied;

    // head register and surfel read
    // Phase 1 is the cycle after the grant and phase 2 the one in which the crossbar presents the
    // read word. rob_req is a register of its own because the arbiters decide in the same cycle.
    reg head_valid;
    reg [1:0] head_phase;
    reg [59:0] head_point;
    reg [11:0] head_best;
    reg head_match;
    reg head_overflow;
    reg head_last;

    wire [73:0] head_word = slot_words[74*head +: 74];
    wire head_marker = marker_flag[head];

    assign rob_index = head_best;

    wire unmatched_move = ~head_match & (~result_valid | result_take);
    wire matched_move = head_match & (head_phase == 2'd2);
    wire head_move = head_valid & (unmatched_move | matched_move);
    wire head_free = ~head_valid | head_move;
    wire release_slot = filled[head] & head_free;

    wire head_valid_next = release_slot | (head_valid & ~head_move);
    wire head_match_next = release_slot ? head_word[72] & ~head_marker : head_match;
    wire [1:0] head_phase_next = (release_slot | head_move) ? 2'd0 : (rob_req & rob_grant) ? 2'd1 : (head_phase == 2'd1) ? 2'd2 : head_phase;
    wire result_valid_next = head_move | (result_valid & ~result_take);

    assign alloc_ready = ~occupied[6];

    // slot flags
    integer slot;

    always @(posedge clk) begin
        if (rst) begin
            filled <= 64'd0;
        end else begin
            for (slot = 0; slot < 64; slot = slot + 1) begin
                if (alloc_valid && alloc_slot == slot)
                    filled[slot] <= alloc_marker;
                else if (ret_valid && ret_slot == slot)
                    filled[slot] <= 1'b1;
                else if (release_slot && head == slot)
                    filled[slot] <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        for (slot = 0; slot < 64; slot = slot + 1) begin
            if (alloc_valid && alloc_slot == slot) begin
                last_flag[slot] <= alloc_last;
                marker_flag[slot] <= alloc_marker;
            end
        end
    end

    // occupancy and release order
    always @(posedge clk) begin
        if (rst) begin
            head <= 6'd0;
            occupied <= 7'd0;
        end else begin
            if (release_slot)
                head <= head + 6'd1;
            occupied <= occupied + {6'd0, alloc_valid} - {6'd0, release_slot};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            head_phase <= 2'd0;
            rob_req <= 1'b0;
        end else begin
            head_valid <= head_valid_next;
            head_phase <= head_phase_next;
            rob_req <= head_valid_next & head_match_next & (head_phase_next == 2'd0) & ~result_valid_next;
        end
    end

    wire head_clk;

    clock_gate head_gate (
        .clk(clk),
        .enable(release_slot),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        head_point <= head_word[59:0];
        head_best <= head_word[71:60];
        head_match <= head_word[72] & ~head_marker;
        head_overflow <= head_word[73] & ~head_marker;
        head_last <= last_flag[head];
    end

    // result register
    // Only the low 13 bits of each surfel coordinate are kept, because the gate keeps every
    // matched difference within 4,095 mm.
    always @(posedge clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= result_valid_next;
    end

    wire result_clk;

    clock_gate result_gate (
        .clk(clk),
        .enable(head_move),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        result_point <= head_point;
        result_surfel <= {rob_rdata[107:60], rob_rdata[52:40], rob_rdata[32:20], rob_rdata[12:0]};
        result_match <= head_match;
        result_overflow <= head_overflow;
        result_last <= head_last;
    end

    assign rob_empty = (occupied == 7'd0) & ~head_valid & ~result_valid;

endmodule
