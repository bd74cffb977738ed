// Context assignment: each new query goes to a free context, lanes taken in turn

module query_scheduler #(
    parameter LANES = 4
) (
    input                    clk,
    input                    rst,

    input                    entry_valid,
    input  [19:0]            entry_x,
    input  [19:0]            entry_y,
    input  [19:0]            entry_z,
    input  [5:0]             entry_slot,
    output                   entry_ready,
    input  [23:0]            gate,

    input  [12*LANES-1:0]    state,
    output [6*LANES-1:0]     entry_select,
    output [124:0]           entry_data,
    output                   entry_write
);

    localparam ENTRIES = 6 * LANES;

    reg  [ENTRIES-1:0] choice;
    reg                available;
    wire [ENTRIES-1:0] free;
    wire [ENTRIES-1:0] open;
    wire [LANES-1:0]   lane_open;
    wire [LANES-1:0]   lane_previous;
    wire [LANES-1:0]   lane_pick;
    reg  [ENTRIES-1:0] next_choice;

    genvar entry;
    genvar lane;

    assign entry_ready = available;
    assign entry_write = entry_valid & available;
    assign entry_select = entry_write ? choice : {ENTRIES{1'b0}};

    // New query: root node, best distance at the gate, empty stack, descending
    assign entry_data = {2'd1, 1'b0, 1'b0, 9'd0, gate, 12'd0, 10'd1, entry_slot, entry_z, entry_y, entry_x};

    // The choice for the next cycle is registered, so the write strobes of the
    // entry port are a flip-flop and an AND with entry_valid.

    // Free entries, less the one written now
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : free_bit
            assign free[entry] = state[2*entry +: 2] == 2'd0;
        end
    endgenerate

    assign open = free & ~entry_select;

    // Lane choice, starting after the lane of the current choice
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_bit
            assign lane_open[lane] = |open[6*lane +: 6];
            assign lane_previous[lane] = |choice[6*lane +: 6];
        end
    endgenerate

    rotating_picker #(
        .WIDTH(LANES)
    ) lane_picker (
        .request(lane_open),
        .previous(lane_previous),
        .grant(lane_pick)
    );

    // Lowest open entry of the chosen lane
    integer l;
    integer j;
    reg     seen;

    always @* begin
        next_choice = {ENTRIES{1'b0}};
        for (l = 0; l < LANES; l = l + 1) begin
            seen = 1'b0;
            for (j = 0; j < 6; j = j + 1) begin
                next_choice[6*l+j] = lane_pick[l] & open[6*l+j] & ~seen;
                seen = seen | open[6*l+j];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            choice <= {ENTRIES{1'b0}};
            available <= 1'b0;
        end else begin
            choice <= next_choice;
            available <= |open;
        end
    end

endmodule
