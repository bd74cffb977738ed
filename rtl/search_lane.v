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
    input  [59:0]  context_node,
    output [5:0]   read_select,
    input  [127:0] read_data,
    output [5:0]   write_select,
    output [58:0]  write_data,

    input  [619:0] top_splits,

    output [17:0]  bank_request,
    output [7:0]   bank_address,
    output [7:0]   split_address,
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

    // What every context reads next is decoded from its state and node beside the
    // picker, so that only a five-bit choice follows the pick: a surfel bank group,
    // a split bank or the top-level registers. Node n = lookup - 1 is in split bank
    // n mod 2, and bucket b starts at surfel bank 8 (b mod 2).
    wire [29:0] entry_kind;

    generate
        for (entry = 0; entry < 6; entry = entry + 1) begin : kind_decode
            wire       pop = context_state[2*entry+1];
            wire [9:0] node = context_node[10*entry +: 10];
            wire [8:0] lookup = pop ? node[9:1] : node[8:0];
            wire       burst = ~pop & node[9];
            wire       split = ~burst & (|lookup[8:5]);

            assign entry_kind[5*entry] = burst & ~node[0];
            assign entry_kind[5*entry+1] = burst & node[0];
            assign entry_kind[5*entry+2] = split & lookup[0];
            assign entry_kind[5*entry+3] = split & ~lookup[0];
            assign entry_kind[5*entry+4] = ~burst & ~split;
        end
    endgenerate

    reg [4:0] picked_kind;
    integer   e;

    always @* begin
        picked_kind = 5'd0;
        for (e = 0; e < 6; e = e + 1)
            picked_kind = picked_kind | (issue_pick[e] ? entry_kind[5*e +: 5] : 5'd0);
    end

    wire [17:0] read_request = {picked_kind[3:2], 7'd0, picked_kind[1], 7'd0, picked_kind[0]};
    wire        read_burst = picked_kind[0] | picked_kind[1];
    wire        read_top = picked_kind[4];

    wire       read_pop = read_data[124];
    wire [9:0] read_node = read_data[75:66];
    wire [8:0] read_lookup = read_pop ? read_node[9:1] : read_node[8:0];

    wire issue_clk;

    clock_gate issue_gate (
        .clk(clk),
        .enable(issue_load),
        .test_enable(scan_en),
        .gated_clk(issue_clk)
    );

    reg [5:0]  issue_context;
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

    // A bucket sits at b >> 1 in every bank of its group, and node n at n >> 1
    assign bank_address = issue_node[8:1];
    assign split_address = issue_lookup[8:1] - {7'd0, ~issue_lookup[0]};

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
    wire       axis_x = issue_burst | depth_bit[0] | depth_bit[3] | depth_bit[6];
    wire       axis_y = ~issue_burst & (depth_bit[1] | depth_bit[4] | depth_bit[7]);
    wire       axis_z = ~issue_burst & (depth_bit[2] | depth_bit[5] | depth_bit[8]);

    // Stack after a push or a pop
    wire [8:0] stack_top = highest_bit(issue_stack);
    wire       stack_full = bit_count(issue_stack) == 4'd4;
    wire [8:0] stack_trimmed = issue_stack & (issue_stack - 9'd1);
    wire [8:0] stack_push = (stack_full ? stack_trimmed : issue_stack) | depth_bit;
    wire [8:0] stack_next = issue_pop ? (issue_stack & ~stack_top) : issue_stack;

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

    // The fields of a step stay the same over the eight reads of a burst, so each
    // stage loads them only for a level step or the first read of a burst, while
    // the surfel data and the slot load at every read. MEM takes a step's fields
    // while it waits in REQ, which keeps the grant off this gate's enable. A lost
    // grant only loads the same values again.
    wire step_start = issue_valid & (burst_slot == 3'd0);
    wire memory_step_clk;

    clock_gate memory_step_gate (
        .clk(clk),
        .enable(step_start),
        .test_enable(scan_en),
        .gated_clk(memory_step_clk)
    );

    // y and z of the point are read only by the squares of a burst
    wire memory_upper_clk;

    clock_gate memory_upper_gate (
        .clk(clk),
        .enable(step_start & issue_burst),
        .test_enable(scan_en),
        .gated_clk(memory_upper_clk)
    );

    reg        memory_valid;
    reg        memory_start;
    reg [5:0]  memory_context;
    reg        memory_burst;
    reg        memory_pop;
    reg [2:0]  memory_slot;
    reg [19:0] memory_top_value;
    reg [19:0] memory_operand;
    reg [39:0] memory_operand_upper;
    reg [9:0]  memory_node;
    reg [3:0]  memory_depth;
    reg        memory_done;
    reg [8:0]  memory_stack_push;
    reg [8:0]  memory_stack_next;
    reg        memory_overflow_push;
    reg [23:0] memory_best_distance;
    reg [11:0] memory_best_index;
    reg        memory_matched;
    reg        memory_overflow;

    always @(posedge memory_step_clk) begin
        memory_context <= issue_context;
        memory_burst <= issue_burst;
        memory_pop <= issue_pop;
        memory_top_value <= top_value;
        memory_operand <= first_operand;
        memory_node <= issue_node;
        memory_depth <= issue_pop ? bit_position(stack_top) : 4'd8;
        memory_done <= stack_next == 9'd0;
        memory_stack_push <= stack_push;
        memory_stack_next <= stack_next;
        memory_overflow_push <= issue_overflow | stack_full;
        memory_best_distance <= issue_best_distance;
        memory_best_index <= issue_best_index;
        memory_matched <= issue_matched;
        memory_overflow <= issue_overflow;
    end

    always @(posedge memory_upper_clk) begin
        memory_operand_upper <= issue_point[59:20];
    end

    // The slot is read only with memory_valid, so it may load in every cycle
    always @(posedge clk) begin
        memory_slot <= burst_slot;
    end

    always @(posedge clk) begin
        if (rst) begin
            memory_valid <= 1'b0;
            memory_start <= 1'b0;
        end else begin
            memory_valid <= advance;
            memory_start <= advance & (burst_slot == 3'd0);
        end
    end

    // MEM: the word arrives, and the next node after a pop is formed beside it

    wire [59:0] memory_word = bank_rdata | {40'd0, memory_top_value};
    wire [3:0]  next_shift = memory_depth - bit_position(highest_bit(memory_stack_next));
    wire [9:0]  next_node = memory_node >> next_shift;

    wire execute_clk;

    clock_gate execute_gate (
        .clk(clk),
        .enable(memory_valid),
        .test_enable(scan_en),
        .gated_clk(execute_clk)
    );

    wire execute_step_clk;

    clock_gate execute_step_gate (
        .clk(clk),
        .enable(memory_start),
        .test_enable(scan_en),
        .gated_clk(execute_step_clk)
    );

    // y and z stay still through level steps, so their squarers do not toggle there
    wire execute_upper_clk;

    clock_gate execute_upper_gate (
        .clk(clk),
        .enable(memory_valid & memory_burst),
        .test_enable(scan_en),
        .gated_clk(execute_upper_clk)
    );

    wire execute_operand_clk;

    clock_gate execute_operand_gate (
        .clk(clk),
        .enable(memory_start & memory_burst),
        .test_enable(scan_en),
        .gated_clk(execute_operand_clk)
    );

    reg        execute_valid;
    reg        execute_start;
    reg [5:0]  execute_context;
    reg        execute_burst;
    reg        execute_pop;
    reg [2:0]  execute_slot;
    reg [19:0] execute_data;
    reg [39:0] execute_data_upper;
    reg [19:0] execute_operand;
    reg [39:0] execute_operand_upper;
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
        execute_slot <= memory_slot;
        execute_data <= memory_word[19:0];
    end

    always @(posedge execute_upper_clk) begin
        execute_data_upper <= memory_word[59:20];
    end

    always @(posedge execute_operand_clk) begin
        execute_operand_upper <= memory_operand_upper;
    end

    always @(posedge execute_step_clk) begin
        execute_context <= memory_context;
        execute_burst <= memory_burst;
        execute_pop <= memory_pop;
        execute_operand <= memory_operand;
        execute_node <= memory_node;
        execute_next_node <= next_node;
        execute_done <= memory_done;
        execute_stack_push <= memory_stack_push;
        execute_stack_next <= memory_stack_next;
        execute_overflow_push <= memory_overflow_push;
        execute_overflow <= memory_overflow;
        execute_best_distance <= memory_best_distance;
        execute_best_index <= memory_best_index;
        execute_matched <= memory_matched;
    end

    always @(posedge clk) begin
        if (rst) begin
            execute_valid <= 1'b0;
            execute_start <= 1'b0;
        end else begin
            execute_valid <= memory_valid;
            execute_start <= memory_start;
        end
    end

    // EXE: differences, the 4096 mm clamp and 12-bit squares

    // Each difference is split at bit 12. The low twelve bits feed the square, in
    // three nibbles of which the upper two are built for both borrows in, and the
    // upper part only tells whether the difference is far and on which side of the
    // split the point lies. The nibbles are kept as nets, because synthesis with
    // time to spare folds them back into one slow borrow chain.
    // A level step adds the inverted best to the square of x, so that UPD is left
    // with the sign of one sum.
    wire [77:0] square_sum;
    wire [77:0] square_carry;
    wire [77:0] square_third;
    wire [2:0]  far;
    wire [2:0]  right;
    wire [25:0] best_row = execute_burst ? 26'd0 : ~{2'b00, execute_best_distance};
    wire [59:0] execute_points = {execute_operand_upper, execute_operand};
    wire [59:0] execute_values = {execute_data_upper, execute_data};

    genvar axis;

    generate
        for (axis = 0; axis < 3; axis = axis + 1) begin : axis_square
            wire [19:0] point = execute_points[20*axis +: 20];
            wire [19:0] value = execute_values[20*axis +: 20];
            (* keep *) wire [4:0] low = {1'b0, point[3:0]} - {1'b0, value[3:0]};
            (* keep *) wire [4:0] middle = {1'b0, point[7:4]} - {1'b0, value[7:4]};
            (* keep *) wire [4:0] middle_borrowed = {1'b0, point[7:4]} - {1'b0, value[7:4]} - 5'd1;
            (* keep *) wire [4:0] upper = {1'b0, point[11:8]} - {1'b0, value[11:8]};
            (* keep *) wire [4:0] upper_borrowed = {1'b0, point[11:8]} - {1'b0, value[11:8]} - 5'd1;
            wire [4:0]  middle_bits = low[4] ? middle_borrowed : middle;
            wire [4:0]  upper_bits = middle_bits[4] ? upper_borrowed : upper;
            wire        borrow = upper_bits[4];
            wire [8:0]  high = {point[19], point[19:12]} - {value[19], value[19:12]};
            wire [12:0] difference = {point[12] ^ value[12] ^ borrow, upper_bits[3:0], middle_bits[3:0], low[3:0]};

            // The whole difference lies within -4096 to 4095 when its part above
            // bit 11 is 0 or -1, that is high - borrow. At -4096 the square is 2^24,
            // above every best distance, so that case needs no flag of its own.
            wire high_zero = high == 9'd0;
            wire high_one = high == 9'd1;
            wire high_minus_one = high == 9'h1ff;

            assign far[axis] = borrow ? ~(high_zero | high_one) : ~(high_zero | high_minus_one);

            // The point lies right of the split when its upper part is larger, or
            // equal with a larger low part
            wire high_positive = ~high[8] & (|high[7:0]);
            wire low_larger = ~borrow & (|(point[11:0] ^ value[11:0]));

            assign right[axis] = high_positive | (high_zero & low_larger);

            square_rows square (
                .difference(difference),
                .addend(axis == 0 ? best_row : 26'd0),
                .sum_row(square_sum[26*axis +: 26]),
                .carry_row(square_carry[26*axis +: 26]),
                .third_row(square_third[26*axis +: 26])
            );
        end
    endgenerate

    wire square_clk;

    clock_gate square_gate (
        .clk(clk),
        .enable(execute_valid),
        .test_enable(scan_en),
        .gated_clk(square_clk)
    );

    wire square_step_clk;

    clock_gate square_step_gate (
        .clk(clk),
        .enable(execute_start),
        .test_enable(scan_en),
        .gated_clk(square_step_clk)
    );

    wire square_upper_clk;

    clock_gate square_upper_gate (
        .clk(clk),
        .enable(execute_valid & execute_burst),
        .test_enable(scan_en),
        .gated_clk(square_upper_clk)
    );

    reg        square_valid;
    reg [5:0]  square_context;
    reg        square_burst;
    reg        square_pop;
    reg [2:0]  square_slot;
    reg [25:0] square_x_sum;
    reg [23:3] square_x_carry;
    reg [25:2] square_x_third;
    reg [25:0] square_y_sum;
    reg [23:3] square_y_carry;
    reg [24:13] square_y_third;
    reg [25:0] square_z_sum;
    reg [23:3] square_z_carry;
    reg [24:13] square_z_third;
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
        square_slot <= execute_slot;
        square_x_sum <= square_sum[25:0];
        square_x_carry <= square_carry[23:3];
        square_x_third <= square_third[25:2];
        square_far_x <= far[0];
        square_right <= right[0];
    end

    always @(posedge square_upper_clk) begin
        square_y_sum <= square_sum[51:26];
        square_y_carry <= square_carry[49:29];
        square_y_third <= square_third[50:39];
        square_z_sum <= square_sum[77:52];
        square_z_carry <= square_carry[75:55];
        square_z_third <= square_third[76:65];
        square_far_any <= |far;
    end

    always @(posedge square_step_clk) begin
        square_context <= execute_context;
        square_burst <= execute_burst;
        square_pop <= execute_pop;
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

    // Rows of the squares. Only these bits can be one, by the shape of the tree.
    wire [25:0] row_x0 = square_x_sum;
    wire [25:0] row_x1 = {2'b00, square_x_carry, 3'b000};
    wire [25:0] row_x2 = {square_x_third, 2'b00};
    wire [25:0] row_y0 = square_y_sum;
    wire [25:0] row_y1 = {2'b00, square_y_carry, 3'b000};
    wire [25:0] row_y2 = {1'b0, square_y_third, 13'd0};
    wire [25:0] row_z0 = square_z_sum;
    wire [25:0] row_z1 = {2'b00, square_z_carry, 3'b000};
    wire [25:0] row_z2 = {1'b0, square_z_third, 13'd0};

    // First carry-save level of each square, which UPD and SUM share
    wire [25:0] sum_1a = row_x0 ^ row_x1 ^ row_x2;
    wire [25:0] carry_1a = ((row_x0 & row_x1) | (row_x0 & row_x2) | (row_x1 & row_x2)) << 1;
    wire [25:0] sum_1b = row_y0 ^ row_y1 ^ row_y2;
    wire [25:0] carry_1b = ((row_y0 & row_y1) | (row_y0 & row_y2) | (row_y1 & row_y2)) << 1;
    wire [25:0] sum_1c = row_z0 ^ row_z1 ^ row_z2;
    wire [25:0] carry_1c = ((row_z0 & row_z1) | (row_z0 & row_z2) | (row_z1 & row_z2)) << 1;

    // Bit 25 of three sums: the level step's margin, and the burst distance held
    // against the kept best and against the last candidate. The carry into bit 25
    // comes from four short chains, the upper three built for both carries in and
    // joined as a tree. Their carries are kept as nets, because synthesis with
    // time to spare joins the chains into one.
    wire [77:0] adder_a;
    wire [77:0] adder_b;
    wire [2:0]  adder_top;

    // UPD: compare, child, push or pop, write back

    // The rows of x hold square - best - 1, so square < best when their sum plus
    // one is negative. The square is at most 2^24, so 26 bits hold the difference.
    wire update_write = square_valid & ~square_burst;

    assign adder_a[25:0] = sum_1a;
    assign adder_b[25:0] = carry_1a | 26'd1;

    wire closer = ~square_far_x & adder_top[0];

    // Fields that the compare decides, for both of its outcomes
    wire [9:0]  descend_node = {square_node[8:0], square_right};
    wire [9:0]  closer_node = square_pop ? (square_node ^ 10'd1) : descend_node;
    wire [9:0]  farther_node = square_pop ? square_next_node : descend_node;
    wire [8:0]  closer_stack = square_pop ? square_stack_next : square_stack_push;
    wire        closer_overflow = square_pop ? square_overflow : square_overflow_push;
    wire [1:0]  farther_state = ~square_pop ? STATE_DESCEND : square_done ? STATE_DONE : STATE_POP;

    // SUM: the nine rows of a burst surfel's distance, reduced to two

    wire [25:0] sum_2a = sum_1a ^ carry_1a ^ sum_1b;
    wire [25:0] carry_2a = ((sum_1a & carry_1a) | (sum_1a & sum_1b) | (carry_1a & sum_1b)) << 1;
    wire [25:0] sum_2b = carry_1b ^ sum_1c ^ carry_1c;
    wire [25:0] carry_2b = ((carry_1b & sum_1c) | (carry_1b & carry_1c) | (sum_1c & carry_1c)) << 1;
    wire [25:0] sum_3 = sum_2a ^ carry_2a ^ sum_2b;
    wire [25:0] carry_3 = ((sum_2a & carry_2a) | (sum_2a & sum_2b) | (carry_2a & sum_2b)) << 1;
    wire [25:0] distance_sum = sum_3 ^ carry_3 ^ carry_2b;
    wire [25:0] distance_carry = ((sum_3 & carry_3) | (sum_3 & carry_2b) | (carry_3 & carry_2b)) << 1;

    wire sum_load = square_valid & square_burst;
    wire sum_step_load = sum_load & (square_slot == 3'd0);
    wire sum_clk;

    clock_gate sum_gate (
        .clk(clk),
        .enable(sum_load),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    wire sum_step_clk;

    clock_gate sum_step_gate (
        .clk(clk),
        .enable(sum_step_load),
        .test_enable(scan_en),
        .gated_clk(sum_step_clk)
    );

    reg        sum_valid;
    reg        sum_start;
    reg [5:0]  sum_context;
    reg        sum_last;
    reg [25:0] sum_row;
    reg [25:1] sum_carry;
    reg        sum_far;
    reg [11:0] sum_index;
    reg [9:0]  sum_next_node;
    reg        sum_done;
    reg [8:0]  sum_stack;
    reg        sum_overflow;

    always @(posedge sum_clk) begin
        sum_last <= square_slot == 3'd7;
        sum_row <= distance_sum;
        sum_carry <= distance_carry[25:1];
        sum_far <= square_far_any;
        sum_index <= {square_node[8:0], square_slot};
    end

    always @(posedge sum_step_clk) begin
        sum_context <= square_context;
        sum_next_node <= square_next_node;
        sum_done <= square_done;
        sum_stack <= square_stack_next;
        sum_overflow <= square_overflow;
    end

    always @(posedge clk) begin
        if (rst)
            sum_valid <= 1'b0;
        else
            sum_valid <= sum_load;
    end

    always @(posedge clk) begin
        if (rst)
            sum_start <= 1'b0;
        else
            sum_start <= sum_step_load;
    end

    // ADD: the distance as one word

    // Three squares stay below 2^26, so the two rows give the distance exactly
    // modulo 2^26, and anything from 2^24 up cannot beat a best below the gate.
    wire [25:0] distance = sum_row + {sum_carry, 1'b0};
    wire        total_clk;

    clock_gate total_gate (
        .clk(clk),
        .enable(sum_valid),
        .test_enable(scan_en),
        .gated_clk(total_clk)
    );

    wire total_step_clk;

    clock_gate total_step_gate (
        .clk(clk),
        .enable(sum_start),
        .test_enable(scan_en),
        .gated_clk(total_step_clk)
    );

    reg        total_valid;
    reg [5:0]  total_context;
    reg        total_end;
    reg [23:0] total_distance;
    reg        total_far;
    reg [11:0] total_index;
    reg [9:0]  total_next_node;
    reg        total_done;
    reg [8:0]  total_stack;
    reg        total_overflow;

    always @(posedge total_clk) begin
        total_distance <= distance[23:0];
        total_far <= sum_far | (|distance[25:24]);
        total_index <= sum_index;
    end

    always @(posedge total_step_clk) begin
        total_context <= sum_context;
        total_next_node <= sum_next_node;
        total_done <= sum_done;
        total_stack <= sum_stack;
        total_overflow <= sum_overflow;
    end

    always @(posedge clk) begin
        if (rst)
            total_valid <= 1'b0;
        else
            total_valid <= sum_valid;
    end

    // The last read of a burst in CMP, which loads the held result
    always @(posedge clk) begin
        if (rst)
            total_end <= 1'b0;
        else
            total_end <= sum_valid & sum_last;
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

    // The distance is held against both the kept best and the last candidate, so
    // that the choice between them comes after the compare rather than before it.
    // best - distance - 1 is not negative exactly when the distance is below the best.
    assign adder_a[51:26] = {2'b00, kept_distance};
    assign adder_b[51:26] = ~{2'b00, total_distance};
    assign adder_a[77:52] = {2'b00, candidate_distance};
    assign adder_b[77:52] = ~{2'b00, total_distance};

    genvar adder;

    generate
        for (adder = 0; adder < 3; adder = adder + 1) begin : top_bit
            wire [25:0] a = adder_a[26*adder +: 26];
            wire [25:0] b = adder_b[26*adder +: 26];
            wire [7:0]  first = {1'b0, a[6:0]} + {1'b0, b[6:0]};
            wire [6:0]  second = {1'b0, a[12:7]} + {1'b0, b[12:7]};
            wire [6:0]  second_carried = {1'b0, a[12:7]} + {1'b0, b[12:7]} + 7'd1;
            wire [6:0]  third = {1'b0, a[18:13]} + {1'b0, b[18:13]};
            wire [6:0]  third_carried = {1'b0, a[18:13]} + {1'b0, b[18:13]} + 7'd1;
            wire [6:0]  fourth = {1'b0, a[24:19]} + {1'b0, b[24:19]};
            wire [6:0]  fourth_carried = {1'b0, a[24:19]} + {1'b0, b[24:19]} + 7'd1;

            (* keep *) wire carry_7 = first[7];
            (* keep *) wire second_out = second[6];
            (* keep *) wire second_carried_out = second_carried[6];
            (* keep *) wire third_out = third[6];
            (* keep *) wire third_carried_out = third_carried[6];
            (* keep *) wire fourth_out = fourth[6];
            (* keep *) wire fourth_carried_out = fourth_carried[6];

            wire upper_out = third_out ? fourth_carried_out : fourth_out;
            wire upper_carried_out = third_carried_out ? fourth_carried_out : fourth_out;
            wire carry_13 = carry_7 ? second_carried_out : second_out;
            wire carry_25 = carry_13 ? upper_carried_out : upper_out;

            assign adder_top[adder] = a[25] ^ b[25] ^ carry_25;
        end
    endgenerate

    wire below_running = candidate_taken ? ~adder_top[2] : ~adder_top[1];
    wire better = total_valid & ~total_far & below_running;

    // The first surfel of a burst loads the context's best while it is in ADD.
    // The square registers still hold that best then, because a burst keeps REQ
    // until its last read, so no other step can follow it into EXE before that.
    wire burst_start = sum_start;

    // The running best changes only while a burst passes ADD and CMP
    wire compare_clk;

    clock_gate compare_gate (
        .clk(clk),
        .enable(burst_start | total_valid),
        .test_enable(scan_en),
        .gated_clk(compare_clk)
    );

    always @(posedge compare_clk) begin
        if (burst_start) begin
            kept_distance <= square_best_distance;
            kept_index <= square_best_index;
            kept_matched <= square_matched;
        end else begin
            kept_distance <= running_distance;
            kept_index <= running_index;
            kept_matched <= running_matched;
        end
    end

    always @(posedge compare_clk) begin
        if (total_valid) begin
            candidate_distance <= total_distance;
            candidate_index <= total_index;
        end
    end

    always @(posedge clk) begin
        if (rst | burst_start)
            candidate_taken <= 1'b0;
        else if (total_valid)
            candidate_taken <= better;
    end

    // Burst result, held until the write port is free
    wire        burst_end = total_end;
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
    wire        pending_clk;

    clock_gate pending_gate (
        .clk(clk),
        .enable(burst_end),
        .test_enable(scan_en),
        .gated_clk(pending_clk)
    );

    always @(posedge pending_clk) begin
        pending_context <= total_context;
        pending_state <= total_done ? STATE_DONE : STATE_POP;
        pending_overflow <= total_overflow;
        pending_stack <= total_stack;
        pending_node <= total_next_node;
        pending_kept_distance <= running_distance;
        pending_kept_index <= running_index;
        pending_kept_matched <= running_matched;
        pending_candidate_distance <= total_distance;
        pending_candidate_index <= total_index;
        pending_taken <= better;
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

    // Write port: a level step first, else the held burst result. The fields that
    // the compare decides are kept as nets for both outcomes, so that closer drives
    // only the last choice.
    wire [21:0] pending_fields = {pending_state, pending_overflow, pending_stack, pending_node};
    (* keep *) wire [21:0] closer_fields = update_write ? {STATE_DESCEND, closer_overflow, closer_stack, closer_node} : pending_fields;
    (* keep *) wire [21:0] farther_fields = update_write ? {farther_state, square_overflow, square_stack_next, farther_node} : pending_fields;
    wire [21:0] fields = closer ? closer_fields : farther_fields;
    wire [36:0] result = update_write ? {square_matched, square_best_distance, square_best_index} : {pending_matched, pending_distance, pending_index};

    assign write_select = update_write ? square_context : pending_valid ? pending_context : 6'd0;
    assign write_data = {fields[21:20], result[36], fields[19:10], result[35:0], fields[9:0]};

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
