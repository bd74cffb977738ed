// Two copies of the search lane on the same inputs, the second with a changed
// compare gate. Their kept best may differ, but only while the last candidate
// won or while no burst read can reach the compare ahead of a first read that
// reloads it. We assert that beside equal ports, which makes the claim
// inductive. scripts/mutant_proof.tcl exposes the registers read here.

module kept_best_proof (
    input          clk,
    input          rst,
    input  [11:0]  context_state,
    input  [59:0]  context_node,
    input  [127:0] read_data,
    input  [619:0] top_splits,
    input          bank_grant,
    input  [59:0]  bank_rdata
);

    // Outputs of both copies
    wire [5:0]  read_select [0:1];
    wire [5:0]  write_select [0:1];
    wire [58:0] write_data [0:1];
    wire [17:0] bank_request [0:1];
    wire [7:0]  bank_address [0:1];
    wire [7:0]  split_address [0:1];

    // Exposed registers of both copies
    wire [23:0] kept_distance [0:1];
    wire [11:0] kept_index [0:1];
    wire        kept_matched [0:1];
    wire        candidate_taken [0:1];
    wire [23:0] pending_kept_distance [0:1];
    wire [11:0] pending_kept_index [0:1];
    wire        pending_kept_matched [0:1];
    wire        pending_taken [0:1];

    // Pipeline registers of the original, which the copy shares
    wire        total_valid;
    wire        sum_valid;
    wire        sum_start;
    wire        square_valid;
    wire        square_burst;
    wire [2:0]  square_slot;
    wire        execute_valid;
    wire        execute_start;
    wire [2:0]  execute_slot;
    wire        memory_valid;
    wire        memory_start;
    wire [2:0]  burst_slot;

    // The scan enable opens every clock gate without shifting anything, so it is held low
    original first (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .context_state(context_state),
        .context_node(context_node),
        .read_select(read_select[0]),
        .read_data(read_data),
        .write_select(write_select[0]),
        .write_data(write_data[0]),
        .top_splits(top_splits),
        .bank_request(bank_request[0]),
        .bank_address(bank_address[0]),
        .split_address(split_address[0]),
        .bank_grant(bank_grant),
        .bank_rdata(bank_rdata),
        .kept_distance(kept_distance[0]),
        .kept_index(kept_index[0]),
        .kept_matched(kept_matched[0]),
        .candidate_taken(candidate_taken[0]),
        .pending_kept_distance(pending_kept_distance[0]),
        .pending_kept_index(pending_kept_index[0]),
        .pending_kept_matched(pending_kept_matched[0]),
        .pending_taken(pending_taken[0]),
        .total_valid(total_valid),
        .sum_valid(sum_valid),
        .sum_start(sum_start),
        .square_valid(square_valid),
        .square_burst(square_burst),
        .square_slot(square_slot),
        .execute_valid(execute_valid),
        .execute_start(execute_start),
        .execute_slot(execute_slot),
        .memory_valid(memory_valid),
        .memory_start(memory_start),
        .burst_slot(burst_slot)
    );

    changed second (
        .clk(clk),
        .rst(rst),
        .scan_en(1'b0),
        .context_state(context_state),
        .context_node(context_node),
        .read_select(read_select[1]),
        .read_data(read_data),
        .write_select(write_select[1]),
        .write_data(write_data[1]),
        .top_splits(top_splits),
        .bank_request(bank_request[1]),
        .bank_address(bank_address[1]),
        .split_address(split_address[1]),
        .bank_grant(bank_grant),
        .bank_rdata(bank_rdata),
        .kept_distance(kept_distance[1]),
        .kept_index(kept_index[1]),
        .kept_matched(kept_matched[1]),
        .candidate_taken(candidate_taken[1]),
        .pending_kept_distance(pending_kept_distance[1]),
        .pending_kept_index(pending_kept_index[1]),
        .pending_kept_matched(pending_kept_matched[1]),
        .pending_taken(pending_taken[1])
    );

    // A burst read after the first reaches the compare only behind a first read
    // that is still on its way, which reloads the kept best one cycle ahead of it.
    // A first read of a level step leaves square_burst low, so the reads behind it
    // never reach the compare.
    wire start_in_sum = sum_valid & sum_start;
    wire start_in_square = square_valid & (square_slot == 3'd0);
    wire start_in_execute = execute_valid & execute_start;
    wire start_in_memory = memory_valid & memory_start;
    wire start_ahead = start_in_sum | start_in_square;

    wire late_in_sum = sum_valid & ~sum_start;
    wire late_in_square = square_valid & square_burst & (square_slot != 3'd0) & ~start_in_sum;
    wire late_in_execute = execute_valid & (execute_slot != 3'd0) & square_burst & ~start_ahead;
    wire late_in_memory = memory_valid & ~memory_start & square_burst & ~start_in_execute & ~start_ahead;
    wire late_in_request = (burst_slot != 3'd0) & square_burst & ~start_in_memory & ~start_in_execute & ~start_ahead;
    wire compare_reachable = total_valid | late_in_sum | late_in_square | late_in_execute | late_in_memory | late_in_request;

    wire kept_differs = {kept_distance[0], kept_index[0], kept_matched[0]} != {kept_distance[1], kept_index[1], kept_matched[1]};

    // Ports, then the registers behind the difference
    always @* begin
        assert (read_select[0] == read_select[1]);
        assert (write_select[0] == write_select[1]);
        assert (write_data[0] == write_data[1]);
        assert (bank_request[0] == bank_request[1]);
        assert (bank_address[0] == bank_address[1]);
        assert (split_address[0] == split_address[1]);
`ifndef PORTS_ONLY
        assert (candidate_taken[0] == candidate_taken[1]);
        assert ({pending_kept_distance[0], pending_kept_index[0], pending_kept_matched[0], pending_taken[0]} ==
                {pending_kept_distance[1], pending_kept_index[1], pending_kept_matched[1], pending_taken[1]});
        assert (~kept_differs | candidate_taken[0] | ~compare_reachable);
`endif
    end

endmodule
