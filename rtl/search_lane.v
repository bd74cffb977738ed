// Search lane: runs the queries of its six contexts through the tree, one step a cycle.
// A level step passes CTX, REQ, MEM, EXE and UPD and writes its context back in the
// fifth cycle, so five queries in flight keep the lane busy. A leaf holds REQ for a
// burst of eight surfel reads, keeps the running best in the lane, and parks the
// result in a buffer until a cycle in which no level step writes.

module search_lane (
    input          clk,
    input          rst,
    input          scan_en,

    input  [11:0]  context_state,
    output [5:0]   read_select,
    input  [127:0] read_data,
    output [5:0]   write_select,
    output [58:0]  write_data,

    input  [619:0] top_splits,

    output [17:0]  bank_request,
    output [7:0]   bank_address,
    input          bank_grant,
    input  [59:0]  bank_rdata
);

    localparam [1:0] STATE_DESCEND = 2'd1;
    localparam [1:0] STATE_POP = 2'd2;
    localparam [1:0] STATE_DONE = 2'd3;

    // Highest set bit, one-hot
    function [8:0] highest_bit;
        input [8:0] value;
        integer i;
        reg seen;
        begin
            seen = 1'b0;
            for (i = 8; i >= 0; i = i - 1) begin
                highest_bit[i] = value[i] & ~seen;
                seen = seen | value[i];
            end
        end
    endfunction

    function [3:0] bit_position;
        input [8:0] one_hot;
        integer i;
        begin
            bit_position = 4'd0;
            for (i = 0; i < 9; i = i + 1)
                bit_position = bit_position | (one_hot[i] ? i[3:0] : 4'd0);
        end
    endfunction

    function [3:0] bit_count;
        input [8:0] value;
        integer i;
        begin
            bit_count = 4'd0;
            for (i = 0; i < 9; i = i + 1)
                bit_count = bit_count + {3'd0, value[i]};
        end
    endfunction

    // CTX: pick a ready context and read it

    reg  [5:0] inflight;
    reg  [5:0] last_issue;
    wire [5:0] ready;
    wire [5:0] issue_pick;
    wire       issue_load;
    wire       issue_release;
    reg        issue_valid;

    genvar entry;

    generate
        for (entry = 0; entry < 6; entry = entry + 1) begin : ready_bit
            assign ready[entry] = (context_state[2*entry] ^ context_state[2*entry+1]) & ~inflight[entry];
        end
    endgenerate

    rotating_picker #(
        .WIDTH(6)
    ) issue_picker (
        .request(ready),
        .previous(last_issue),
        .grant(issue_pick)
    );

    assign read_select = issue_pick;
    assign issue_load = (|ready) & (~issue_valid | issue_release);

    wire       read_pop = read_data[124];
    wire [9:0] read_node = read_data[75:66];
    wire [8:0] read_lookup = read_pop ? read_node[9:1] : read_node[8:0];
    wire       read_burst = ~read_pop & read_node[9];
    wire       read_top = ~read_burst & (read_lookup[8:5] == 4'd0);

    // Node n = lookup - 1 is in split bank n mod 2 at n >> 1, and bucket b
    // starts at surfel bank 8 (b mod 2) and sits at b >> 1 in every bank
    reg [17:0] read_request;
    reg [7:0]  read_address;

    always @* begin
        if (read_burst)
            read_request = read_node[0] ? 18'h00100 : 18'h00001;
        else if (read_top)
            read_request = 18'd0;
        else
            read_request = read_lookup[0] ? 18'h10000 : 18'h20000;
    end

    always @* begin
        if (read_burst)
            read_address = read_node[8:1];
        else
            read_address = read_lookup[8:1] - {7'd0, ~read_lookup[0]};
    end

    wire issue_clk;

    clock_gate issue_gate (
        .clk(clk),
        .enable(issue_load),
        .test_enable(scan_en),
        .gated_clk(issue_clk)
    );

    reg [5:0]  issue_context;
    reg [7:0]  issue_address;
    reg        issue_burst;
    reg        issue_pop;
    reg        issue_top;
    reg [9:0]  issue_node;
    reg [8:0]  issue_lookup;
    reg [59:0] issue_point;
    reg [23:0] issue_best_distance;
    reg [11:0] issue_best_index;
    reg        issue_matched;
    reg        issue_overflow;
    reg [8:0]  issue_stack;

    always @(posedge issue_clk) begin
        issue_context <= issue_pick;
        issue_address <= read_address;
        issue_burst <= read_burst;
        issue_pop <= read_pop;
        issue_top <= read_top;
        issue_node <= read_node;
        issue_lookup <= read_lookup;
        issue_point <= read_data[59:0];
        issue_best_index <= read_data[87:76];
        issue_best_distance <= read_data[111:88];
        issue_stack <= read_data[120:112];
        issue_overflow <= read_data[121];
        issue_matched <= read_data[122];
    end

    // REQ: bank request, or a top-level split from the registers

    assign bank_address = issue_address;

    // The request is registered one-hot, so the arbiters start from flip-flops.
    // Only the grant decides within the cycle whether the step moves on.
    reg  [17:0] request;
    reg  [2:0]  burst_slot;
    reg         final_read;
    wire        advance;
    wire        top_step = issue_valid & issue_top;

    assign bank_request = request;

    assign advance = top_step | bank_grant;
    assign issue_release = top_step | (bank_grant & final_read);

    always @(posedge clk) begin
        if (rst) begin
            request <= 18'd0;
            final_read <= 1'b0;
        end else if (issue_load) begin
            request <= read_request;
            final_read <= ~read_burst;
        end else if (issue_release) begin
            request <= 18'd0;
        end else if (advance) begin
            request <= {request[16:0], 1'b0};
            final_read <= burst_slot == 3'd6;
        end
    end

    // Depth of the split node, which gives its axis and its stack bit
    wire [8:0] depth_bit = highest_bit(issue_lookup);
    wire [8:0] stack_top = highest_bit(issue_stack);
    wire       axis_x = issue_burst | depth_bit[0] | depth_bit[3] | depth_bit[6];
    wire       axis_y = ~issue_burst & (depth_bit[1] | depth_bit[4] | depth_bit[7]);
    wire       axis_z = ~issue_burst & (depth_bit[2] | depth_bit[5] | depth_bit[8]);

    reg [19:0] first_operand;
    reg [19:0] top_value;
    integer    n;

    always @* begin
        first_operand = axis_x ? issue_point[19:0] : 20'd0;
        first_operand = first_operand | (axis_y ? issue_point[39:20] : 20'd0);
        first_operand = first_operand | (axis_z ? issue_point[59:40] : 20'd0);
    end

    always @* begin
        top_value = 20'd0;
        for (n = 1; n < 32; n = n + 1)
            top_value = top_value | ((issue_lookup[4:0] == n[4:0]) ? top_splits[20*(n-1) +: 20] : 20'd0);
        top_value = issue_top ? top_value : 20'd0;
    end

    always @(posedge clk) begin
        if (rst)
            burst_slot <= 3'd0;
        else if (advance & issue_burst)
            burst_slot <= burst_slot + 3'd1;
    end

    always @(posedge clk) begin
        if (rst)
            issue_valid <= 1'b0;
        else
            issue_valid <= issue_load | (issue_valid & ~issue_release);
    end

    wire memory_clk;

    clock_gate memory_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gated_clk(memory_clk)
    );

    reg        memory_valid;
    reg [5:0]  memory_context;
    reg        memory_burst;
    reg        memory_pop;
    reg [2:0]  memory_slot;
    reg [19:0] memory_top_value;
    reg [59:0] memory_operand;
    reg [9:0]  memory_node;
    reg [8:0]  memory_depth_bit;
    reg [8:0]  memory_stack_top;
    reg [8:0]  memory_stack;
    reg [23:0] memory_best_distance;
    reg [11:0] memory_best_index;
    reg        memory_matched;
    reg        memory_overflow;

    always @(posedge memory_clk) begin
        memory_context <= issue_context;
        memory_burst <= issue_burst;
        memory_pop <= issue_pop;
        memory_slot <= burst_slot;
        memory_top_value <= top_value;
        memory_operand <= {issue_point[59:20], first_operand};
        memory_node <= issue_node;
        memory_depth_bit <= depth_bit;
        memory_stack_top <= stack_top;
        memory_stack <= issue_stack;
        memory_best_distance <= issue_best_distance;
        memory_best_index <= issue_best_index;
        memory_matched <= issue_matched;
        memory_overflow <= issue_overflow;
    end

    always @(posedge clk) begin
        if (rst)
            memory_valid <= 1'b0;
        else
            memory_valid <= advance;
    end

    // MEM: the word arrives, and the stack and next-node candidates are formed beside it

    wire [59:0] memory_word = bank_rdata | {40'd0, memory_top_value};

    wire       stack_full = bit_count(memory_stack) == 4'd4;
    wire [8:0] stack_trimmed = memory_stack & (memory_stack - 9'd1);
    wire [8:0] stack_push = (stack_full ? stack_trimmed : memory_stack) | memory_depth_bit;
    wire [8:0] stack_next = memory_pop ? (memory_stack & ~memory_stack_top) : memory_stack;
    wire [8:0] next_top = highest_bit(stack_next);
    wire [3:0] this_depth = memory_pop ? bit_position(memory_stack_top) : 4'd8;
    wire [3:0] next_shift = this_depth - bit_position(next_top);
    wire [9:0] next_node = memory_node >> next_shift;
    wire       next_done = stack_next == 9'd0;

    wire execute_clk;

    clock_gate execute_gate (
        .clk(clk),
        .enable(memory_valid),
        .test_enable(scan_en),
        .gated_clk(execute_clk)
    );

    reg        execute_valid;
    reg [5:0]  execute_context;
    reg        execute_burst;
    reg        execute_pop;
    reg [2:0]  execute_slot;
    reg [59:0] execute_data;
    reg [59:0] execute_operand;
    reg [9:0]  execute_node;
    reg [9:0]  execute_next_node;
    reg        execute_done;
    reg [8:0]  execute_stack_push;
    reg [8:0]  execute_stack_next;
    reg        execute_overflow_push;
    reg        execute_overflow;
    reg [23:0] execute_best_distance;
    reg [11:0] execute_best_index;
    reg        execute_matched;

    always @(posedge execute_clk) begin
        execute_context <= memory_context;
        execute_burst <= memory_burst;
        execute_pop <= memory_pop;
        execute_slot <= memory_slot;
        execute_data <= memory_word;
        execute_operand <= memory_operand;
        execute_node <= memory_node;
        execute_next_node <= next_node;
        execute_done <= next_done;
        execute_stack_push <= stack_push;
        execute_stack_next <= stack_next;
        execute_overflow_push <= memory_overflow | stack_full;
        execute_overflow <= memory_overflow;
        execute_best_distance <= memory_best_distance;
        execute_best_index <= memory_best_index;
        execute_matched <= memory_matched;
    end

    always @(posedge clk) begin
        if (rst)
            execute_valid <= 1'b0;
        else
            execute_valid <= memory_valid;
    end

    // EXE: differences, the 4096 mm clamp and 12-bit squares

    wire [20:0] difference_x = {execute_operand[19], execute_operand[19:0]} - {execute_data[19], execute_data[19:0]};
    wire [20:0] difference_y = {execute_operand[39], execute_operand[39:20]} - {execute_data[39], execute_data[39:20]};
    wire [20:0] difference_z = {execute_operand[59], execute_operand[59:40]} - {execute_data[59], execute_data[59:40]};

    wire [25:0] sum_row_x;
    wire [25:0] carry_row_x;
    wire [25:0] sum_row_y;
    wire [25:0] carry_row_y;
    wire [25:0] sum_row_z;
    wire [25:0] carry_row_z;

    square_rows square_of_x (
        .difference(difference_x[12:0]),
        .sum_row(sum_row_x),
        .carry_row(carry_row_x)
    );

    square_rows square_of_y (
        .difference(difference_y[12:0]),
        .sum_row(sum_row_y),
        .carry_row(carry_row_y)
    );

    square_rows square_of_z (
        .difference(difference_z[12:0]),
        .sum_row(sum_row_z),
        .carry_row(carry_row_z)
    );

    // A difference beyond 13 bits is far. At -4096 the square is 2^24, which is
    // above every best distance, so that case needs no flag of its own.
    wire far_x = ~(&difference_x[20:12]) & (|difference_x[20:12]);
    wire far_y = ~(&difference_y[20:12]) & (|difference_y[20:12]);
    wire far_z = ~(&difference_z[20:12]) & (|difference_z[20:12]);
    wire goes_right = ~difference_x[20] & (|difference_x[19:0]);

    wire square_clk;

    clock_gate square_gate (
        .clk(clk),
        .enable(execute_valid),
        .test_enable(scan_en),
        .gated_clk(square_clk)
    );

    reg        square_valid;
    reg [5:0]  square_context;
    reg        square_burst;
    reg        square_pop;
    reg [2:0]  square_slot;
    reg [25:0] square_x;
    reg [25:0] square_x_carry;
    reg [25:0] square_y;
    reg [25:0] square_y_carry;
    reg [25:0] square_z;
    reg [25:0] square_z_carry;
    reg        square_far_x;
    reg        square_far_any;
    reg        square_right;
    reg [9:0]  square_node;
    reg [9:0]  square_next_node;
    reg        square_done;
    reg [8:0]  square_stack_push;
    reg [8:0]  square_stack_next;
    reg        square_overflow_push;
    reg        square_overflow;
    reg [23:0] square_best_distance;
    reg [11:0] square_best_index;
    reg        square_matched;

    always @(posedge square_clk) begin
        square_context <= execute_context;
        square_burst <= execute_burst;
        square_pop <= execute_pop;
        square_slot <= execute_slot;
        square_x <= sum_row_x;
        square_x_carry <= carry_row_x;
        square_y <= sum_row_y;
        square_y_carry <= carry_row_y;
        square_z <= sum_row_z;
        square_z_carry <= carry_row_z;
        square_far_x <= far_x;
        square_far_any <= far_x | far_y | far_z;
        square_right <= goes_right;
        square_node <= execute_node;
        square_next_node <= execute_next_node;
        square_done <= execute_done;
        square_stack_push <= execute_stack_push;
        square_stack_next <= execute_stack_next;
        square_overflow_push <= execute_overflow_push;
        square_overflow <= execute_overflow;
        square_best_distance <= execute_best_distance;
        square_best_index <= execute_best_index;
        square_matched <= execute_matched;
    end

    always @(posedge clk) begin
        if (rst)
            square_valid <= 1'b0;
        else
            square_valid <= execute_valid;
    end

    // UPD: compare, child, push or pop, write back

    // The square is still in two rows: square < best when square - best is negative,
    // and the square is at most 2^24, so 26 bits hold the difference.
    wire        update_write = square_valid & ~square_burst;
    wire [25:0] square_margin = square_x + square_x_carry + ~{2'b00, square_best_distance} + 26'd1;
    wire        closer = ~square_far_x & square_margin[25];
    reg  [9:0] update_node;
    reg  [8:0] update_stack;
    reg        update_overflow;
    reg  [1:0] update_state;

    always @* begin
        if (square_pop) begin
            update_node = closer ? (square_node ^ 10'd1) : square_next_node;
            update_stack = square_stack_next;
            update_overflow = square_overflow;
            update_state = closer ? STATE_DESCEND : square_done ? STATE_DONE : STATE_POP;
        end else begin
            update_node = {square_node[8:0], square_right};
            update_stack = closer ? square_stack_push : square_stack_next;
            update_overflow = closer ? square_overflow_push : square_overflow;
            update_state = STATE_DESCEND;
        end
    end

    wire [58:0] update_data = {update_state, square_matched, update_overflow, update_stack, square_best_distance, square_best_index, update_node};

    // SUM: the six rows of a burst surfel's distance, reduced to two

    wire [25:0] sum_1a = square_x ^ square_x_carry ^ square_y;
    wire [25:0] carry_1a = ((square_x & square_x_carry) | (square_x & square_y) | (square_x_carry & square_y)) << 1;
    wire [25:0] sum_1b = square_y_carry ^ square_z ^ square_z_carry;
    wire [25:0] carry_1b = ((square_y_carry & square_z) | (square_y_carry & square_z_carry) | (square_z & square_z_carry)) << 1;
    wire [25:0] sum_2 = sum_1a ^ carry_1a ^ sum_1b;
    wire [25:0] carry_2 = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
    wire [25:0] distance_sum = sum_2 ^ carry_2 ^ carry_1b;
    wire [25:0] distance_carry = ((sum_2 & carry_2) | (sum_2 & carry_1b) | (carry_2 & carry_1b)) << 1;

    wire compare_load = square_valid & square_burst;
    wire compare_clk;

    clock_gate compare_gate (
        .clk(clk),
        .enable(compare_load),
        .test_enable(scan_en),
        .gated_clk(compare_clk)
    );

    reg        compare_valid;
    reg [5:0]  compare_context;
    reg        compare_last;
    reg [25:0] compare_sum;
    reg [25:0] compare_carry;
    reg        compare_far;
    reg [11:0] compare_index;
    reg [9:0]  compare_next_node;
    reg        compare_done;
    reg [8:0]  compare_stack;
    reg        compare_overflow;

    always @(posedge compare_clk) begin
        compare_context <= square_context;
        compare_last <= square_slot == 3'd7;
        compare_sum <= distance_sum;
        compare_carry <= distance_carry;
        compare_far <= square_far_any;
        compare_index <= {square_node[8:0], square_slot};
        compare_next_node <= square_next_node;
        compare_done <= square_done;
        compare_stack <= square_stack_next;
        compare_overflow <= square_overflow;
    end

    always @(posedge clk) begin
        if (rst)
            compare_valid <= 1'b0;
        else
            compare_valid <= compare_load;
    end

    // CMP: running best of the burst, strictly closer only

    // The running best is kept as the previous best, the last candidate and
    // whether the candidate won, and is resolved from flip-flops at the next
    // compare. The late compare result so drives a single flip-flop.
    reg  [23:0] kept_distance;
    reg  [11:0] kept_index;
    reg         kept_matched;
    reg  [23:0] candidate_distance;
    reg  [11:0] candidate_index;
    reg         candidate_taken;
    wire [23:0] running_distance = candidate_taken ? candidate_distance : kept_distance;
    wire [11:0] running_index = candidate_taken ? candidate_index : kept_index;
    wire        running_matched = kept_matched | candidate_taken;

    // Three squares stay below 2^26, but the rows only hold the sum modulo 2^26,
    // so the margin is a valid sign only below 2^25. Anything above cannot win.
    wire [25:0] distance = compare_sum + compare_carry;
    wire [25:0] distance_margin = compare_sum + compare_carry + ~{2'b00, running_distance} + 26'd1;
    wire        better = compare_valid & ~compare_far & ~distance[25] & distance_margin[25];

    // The first surfel of a burst loads the context's best while it is in SUM
    wire burst_start = compare_load & (square_slot == 3'd0);

    always @(posedge clk) begin
        if (burst_start) begin
            kept_distance <= square_best_distance;
            kept_index <= square_best_index;
            kept_matched <= square_matched;
        end else if (compare_valid) begin
            kept_distance <= running_distance;
            kept_index <= running_index;
            kept_matched <= running_matched;
        end
    end

    always @(posedge clk) begin
        if (compare_valid) begin
            candidate_distance <= distance[23:0];
            candidate_index <= compare_index;
        end
    end

    always @(posedge clk) begin
        if (rst | burst_start)
            candidate_taken <= 1'b0;
        else if (compare_valid)
            candidate_taken <= better;
    end

    // Burst result, held until the write port is free
    wire        burst_end = compare_valid & compare_last;
    reg         pending_valid;
    reg  [5:0]  pending_context;
    reg  [1:0]  pending_state;
    reg         pending_overflow;
    reg  [8:0]  pending_stack;
    reg  [9:0]  pending_node;
    reg  [23:0] pending_kept_distance;
    reg  [11:0] pending_kept_index;
    reg         pending_kept_matched;
    reg  [23:0] pending_candidate_distance;
    reg  [11:0] pending_candidate_index;
    reg         pending_taken;

    always @(posedge clk) begin
        if (burst_end) begin
            pending_context <= compare_context;
            pending_state <= compare_done ? STATE_DONE : STATE_POP;
            pending_overflow <= compare_overflow;
            pending_stack <= compare_stack;
            pending_node <= compare_next_node;
            pending_kept_distance <= running_distance;
            pending_kept_index <= running_index;
            pending_kept_matched <= running_matched;
            pending_candidate_distance <= distance[23:0];
            pending_candidate_index <= compare_index;
            pending_taken <= better;
        end
    end

    always @(posedge clk) begin
        if (rst)
            pending_valid <= 1'b0;
        else
            pending_valid <= burst_end | (pending_valid & update_write);
    end

    wire [23:0] pending_distance = pending_taken ? pending_candidate_distance : pending_kept_distance;
    wire [11:0] pending_index = pending_taken ? pending_candidate_index : pending_kept_index;
    wire        pending_matched = pending_kept_matched | pending_taken;
    wire [58:0] pending_data = {pending_state, pending_matched, pending_overflow, pending_stack, pending_distance, pending_index, pending_node};

    // Write port: a level step first, else the held burst result
    assign write_select = update_write ? square_context : pending_valid ? pending_context : 6'd0;
    assign write_data = update_write ? update_data : pending_data;

    always @(posedge clk) begin
        if (rst) begin
            inflight <= 6'd0;
            last_issue <= 6'd0;
        end else begin
            inflight <= (inflight | (issue_load ? issue_pick : 6'd0)) & ~write_select;
            if (issue_load)
                last_issue <= issue_pick;
        end
    end

endmodule
