// Reorder buffer of 64 slots between the search lanes and the normal-equation unit.
// Slots are allocated in sequence order by the point path, filled out of order by the retire
// port (or at allocation for markers) and released in order into a head register. A matched
// head reads its best surfel again through the crossbar before it moves to the result register.
module reorder_buffer (
    input clk,
    input rst,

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

    // slot storage
    reg [4607:0] slot_data;
    reg [63:0] filled;
    reg [63:0] last_flag;
    reg [63:0] match_flag;
    reg [63:0] overflow_flag;

    reg [5:0] head;
    reg [6:0] occupied;

    // head register and surfel read
    // Phase 1 is the cycle after the grant, when the crossbar drives the read word, and phase 2
    // finds that word in surfel_word. The word is captured without an enable to keep the
    // late-arriving return path down to a bare flip-flop, and only the low 13 bits of each position
    // are kept because the normal-equation unit needs no more. rob_req is a register of its own
    // because the arbiters decide in the same cycle.
    reg head_valid;
    reg [1:0] head_phase;
    reg [59:0] head_point;
    reg [11:0] head_best;
    reg head_match;
    reg head_overflow;
    reg head_last;
    reg [86:0] surfel_word;

    assign rob_index = head_best;

    wire unmatched_move = ~head_match & (~result_valid | result_take);
    wire matched_move = head_match & (head_phase == 2'd2);
    wire head_move = head_valid & (unmatched_move | matched_move);
    wire head_free = ~head_valid | head_move;
    wire release_slot = filled[head] & head_free;

    wire head_valid_next = release_slot | (head_valid & ~head_move);
    wire head_match_next = release_slot ? match_flag[head] : head_match;
    wire [1:0] head_phase_next = (release_slot | head_move) ? 2'd0 : (rob_req & rob_grant) ? 2'd1 : (head_phase == 2'd1) ? 2'd2 : head_phase;
    wire result_valid_next = head_move | (result_valid & ~result_take);

    assign alloc_ready = ~occupied[6];

    // slot flags and data
    integer slot;
    integer data_slot;
    integer flag_slot;

    always @(posedge clk) begin
        for (data_slot = 0; data_slot < 64; data_slot = data_slot + 1) begin
            if (ret_valid && ret_slot == data_slot)
                slot_data[72*data_slot +: 72] <= {ret_best, ret_z, ret_y, ret_x};
        end
    end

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
        for (flag_slot = 0; flag_slot < 64; flag_slot = flag_slot + 1) begin
            if (alloc_valid && alloc_slot == flag_slot) begin
                last_flag[flag_slot] <= alloc_last;
                match_flag[flag_slot] <= 1'b0;
                overflow_flag[flag_slot] <= 1'b0;
            end else if (ret_valid && ret_slot == flag_slot) begin
                match_flag[flag_slot] <= ret_match;
                overflow_flag[flag_slot] <= ret_overflow;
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

    always @(posedge clk) begin
        if (release_slot) begin
            head_point <= slot_data[72*head +: 60];
            head_best <= slot_data[72*head+60 +: 12];
            head_match <= head_match_next;
            head_overflow <= overflow_flag[head];
            head_last <= last_flag[head];
        end
    end

    always @(posedge clk) begin
        surfel_word <= {rob_rdata[107:60], rob_rdata[52:40], rob_rdata[32:20], rob_rdata[12:0]};
    end

    // result register
    always @(posedge clk) begin
        if (rst)
            result_valid <= 1'b0;
        else
            result_valid <= result_valid_next;
    end

    always @(posedge clk) begin
        if (head_move) begin
            result_point <= head_point;
            result_surfel <= surfel_word;
            result_match <= head_match;
            result_overflow <= head_overflow;
            result_last <= head_last;
        end
    end

    assign rob_empty = (occupied == 7'd0) & ~head_valid & ~result_valid;

endmodule
