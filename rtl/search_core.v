// Search core: context assignment, the context file, the lanes, the bank
// crossbar and the retire unit. Every query runs on one lane from entry to
// retire, and results leave in the order the queries finish.

module search_core #(
    parameter LANES = 4
) (
    input           clk,
    input           rst,
    input           scan_en,

    input           entry_valid,
    input  [19:0]   entry_x,
    input  [19:0]   entry_y,
    input  [19:0]   entry_z,
    input  [5:0]    entry_slot,
    output          entry_ready,

    input  [23:0]   gate,
    input  [619:0]  top_splits,

    output          ret_valid,
    output [5:0]    ret_slot,
    output [19:0]   ret_x,
    output [19:0]   ret_y,
    output [19:0]   ret_z,
    output [11:0]   ret_best,
    output          ret_match,
    output          ret_overflow,

    input           rob_req,
    input  [11:0]   rob_index,
    output          rob_grant,
    output [127:0]  rob_rdata,

    input           ml_req,
    input  [4:0]    ml_bank,
    input  [7:0]    ml_addr,
    input  [127:0]  ml_wdata,

    output          search_empty,

    output [15:0]   surfel_ce,
    output [15:0]   surfel_we,
    output [127:0]  surfel_addr,
    output [127:0]  surfel_wdata,
    input  [2047:0] surfel_rdata,

    output [1:0]    split_ce,
    output [1:0]    split_we,
    output [15:0]   split_addr,
    output [31:0]   split_wdata,
    input  [63:0]   split_rdata
);

    localparam ENTRIES = 6 * LANES;

    wire [2*ENTRIES-1:0]  state;
    wire [10*ENTRIES-1:0] node;
    wire [ENTRIES-1:0]    read_select;
    wire [128*LANES-1:0]  read_data;
    wire [ENTRIES-1:0]    write_select;
    wire [59*LANES-1:0]   write_data;
    wire [ENTRIES-1:0]    entry_select;
    wire [124:0]          entry_data;
    wire                  entry_write;
    wire [ENTRIES-1:0]    retire_select;
    wire [127:0]          retire_data;
    wire                  retire_busy;
    wire [18*LANES-1:0]   lane_request;
    wire [8*LANES-1:0]    lane_address;
    wire [8*LANES-1:0]    lane_split_address;
    wire [LANES-1:0]      lane_grant;
    wire [60*LANES-1:0]   lane_rdata;

    query_scheduler #(
        .LANES(LANES)
    ) scheduler (
        .clk(clk),
        .rst(rst),
        .entry_valid(entry_valid),
        .entry_x(entry_x),
        .entry_y(entry_y),
        .entry_z(entry_z),
        .entry_slot(entry_slot),
        .entry_ready(entry_ready),
        .gate(gate),
        .state(state),
        .entry_select(entry_select),
        .entry_data(entry_data),
        .entry_write(entry_write)
    );

    context_file #(
        .LANES(LANES)
    ) contexts (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .read_select(read_select),
        .read_data(read_data),
        .write_select(write_select),
        .write_data(write_data),
        .entry_select(entry_select),
        .entry_data(entry_data),
        .free_select(retire_select),
        .retire_select(retire_select),
        .retire_data(retire_data),
        .state(state),
        .node(node)
    );

    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_unit
            search_lane search (
                .clk(clk),
                .rst(rst),
                .scan_en(scan_en),
                .context_state(state[12*lane +: 12]),
                .context_node(node[60*lane +: 60]),
                .read_select(read_select[6*lane +: 6]),
                .read_data(read_data[128*lane +: 128]),
                .write_select(write_select[6*lane +: 6]),
                .write_data(write_data[59*lane +: 59]),
                .top_splits(top_splits),
                .bank_request(lane_request[18*lane +: 18]),
                .bank_address(lane_address[8*lane +: 8]),
                .split_address(lane_split_address[8*lane +: 8]),
                .bank_grant(lane_grant[lane]),
                .bank_rdata(lane_rdata[60*lane +: 60])
            );
        end
    endgenerate

    bank_crossbar #(
        .LANES(LANES)
    ) crossbar (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .lane_request(lane_request),
        .lane_address(lane_address),
        .lane_split_address(lane_split_address),
        .lane_grant(lane_grant),
        .lane_rdata(lane_rdata),
        .rob_req(rob_req),
        .rob_index(rob_index),
        .rob_grant(rob_grant),
        .rob_rdata(rob_rdata),
        .ml_req(ml_req),
        .ml_bank(ml_bank),
        .ml_addr(ml_addr),
        .ml_wdata(ml_wdata),
        .surfel_ce(surfel_ce),
        .surfel_we(surfel_we),
        .surfel_addr(surfel_addr),
        .surfel_wdata(surfel_wdata),
        .surfel_rdata(surfel_rdata),
        .split_ce(split_ce),
        .split_we(split_we),
        .split_addr(split_addr),
        .split_wdata(split_wdata),
        .split_rdata(split_rdata)
    );

    retire_unit #(
        .LANES(LANES)
    ) retire (
        .clk(clk),
        .rst(rst),
        .scan_en(scan_en),
        .state(state),
        .retire_select(retire_select),
        .retire_data(retire_data),
        .busy(retire_busy),
        .ret_valid(ret_valid),
        .ret_slot(ret_slot),
        .ret_x(ret_x),
        .ret_y(ret_y),
        .ret_z(ret_z),
        .ret_best(ret_best),
        .ret_match(ret_match),
        .ret_overflow(ret_overflow)
    );

    // Empty when every context is free, nothing enters and no result is on its way out
    reg          empty;
    wire [ENTRIES-1:0] used;

    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : used_bit
            assign used[entry] = |state[2*entry +: 2];
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            empty <= 1'b1;
        else
            empty <= ~(|used) & ~entry_write & ~retire_busy;
    end

    assign search_empty = empty;

endmodule
