// Reorder slot allocation, drop counting and the query entry register.
// Kept points and dropped TLAST points take the next reorder slot in sequence order, and a
// dropped TLAST point becomes a marker that is filled at once. The drop count of every scan is
// pushed into a four-entry FIFO at its TLAST, and the normal-equation unit pops it with the sums.
module slot_allocator (
    input clk,
    input rst,
    input scan_en,

    input in_valid,
    input [59:0] in_point,
    input in_keep,
    input in_last,
    output in_ready,

    output reg entry_valid,
    output reg [19:0] entry_x,
    output reg [19:0] entry_y,
    output reg [19:0] entry_z,
    output reg [5:0] entry_slot,
    input entry_ready,

    output alloc_valid,
    output [5:0] alloc_slot,
    output alloc_last,
    output alloc_marker,
    input alloc_ready,

    output [15:0] drop_count,
    input drop_pop,

    output empty
);

    reg [5:0] sequence_number;
    reg [15:0] scan_drops;

    reg [15:0] fifo_count_0;
    reg [15:0] fifo_count_1;
    reg [15:0] fifo_count_2;
    reg [15:0] fifo_count_3;
    reg [1:0] fifo_write;
    reg [1:0] fifo_read;
    reg [2:0] fifo_fill;

    wire fifo_full = fifo_fill[2];
    wire entry_free = ~entry_valid | entry_ready;

    // acceptance rules
    wire kept_ready = alloc_ready & entry_free & (~in_last | ~fifo_full);
    wire marker_ready = alloc_ready & ~fifo_full;

    assign in_ready = in_keep ? kept_ready : (~in_last | marker_ready);

    wire consume = in_valid & in_ready;
    wire load_entry = consume & in_keep;
    wire push = consume & in_last;
    wire drop = consume & ~in_keep;

    assign alloc_valid = consume & (in_keep | in_last);
    assign alloc_slot = sequence_number;
    assign alloc_last = in_last;
    assign alloc_marker = ~in_keep;

    // drop counter, saturating
    wire [15:0] drops_plus_one = (scan_drops == 16'hffff) ? scan_drops : scan_drops + 16'd1;
    wire [15:0] drops_with_point = drop ? drops_plus_one : scan_drops;

    always @(posedge clk) begin
        if (rst) begin
            scan_drops <= 16'd0;
        end else if (push) begin
            scan_drops <= 16'd0;
        end else begin
            scan_drops <= drops_with_point;
        end
    end

    // slot sequence
    always @(posedge clk) begin
        if (rst)
            sequence_number <= 6'd0;
        else if (alloc_valid)
            sequence_number <= sequence_number + 6'd1;
    end

    // drop-count FIFO
    assign drop_count = (fifo_read == 2'd0) ? fifo_count_0 :
                        (fifo_read == 2'd1) ? fifo_count_1 :
                        (fifo_read == 2'd2) ? fifo_count_2 :
                                              fifo_count_3;

    // The FIFO loads once a scan. Its gate and the entry register's leave out in_ready, which
    // comes late from the scheduler and the reorder buffer.
    wire fifo_clk;

    clock_gate fifo_gate (
        .clk(clk),
        .enable(in_valid & in_last),
        .test_enable(scan_en),
        .gated_clk(fifo_clk)
    );

    always @(posedge fifo_clk) begin
        if (push & (fifo_write == 2'd0))
            fifo_count_0 <= drops_with_point;
        if (push & (fifo_write == 2'd1))
            fifo_count_1 <= drops_with_point;
        if (push & (fifo_write == 2'd2))
            fifo_count_2 <= drops_with_point;
        if (push & (fifo_write == 2'd3))
            fifo_count_3 <= drops_with_point;
    end

    always @(posedge clk) begin
        if (rst) begin
            fifo_write <= 2'd0;
            fifo_read <= 2'd0;
            fifo_fill <= 3'd0;
        end else begin
            if (push)
                fifo_write <= fifo_write + 2'd1;
            if (drop_pop)
                fifo_read <= fifo_read + 2'd1;
            fifo_fill <= fifo_fill + {2'd0, push} - {2'd0, drop_pop};
        end
    end

    // entry register
    always @(posedge clk) begin
        if (rst)
            entry_valid <= 1'b0;
        else if (load_entry)
            entry_valid <= 1'b1;
        else if (entry_ready)
            entry_valid <= 1'b0;
    end

    wire entry_clk;

    clock_gate entry_gate (
        .clk(clk),
        .enable(in_valid & in_keep),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
    );

    always @(posedge entry_clk) begin
        if (load_entry) begin
            entry_x <= in_point[19:0];
            entry_y <= in_point[39:20];
            entry_z <= in_point[59:40];
            entry_slot <= sequence_number;
        end
    end

    assign empty = ~entry_valid & (fifo_fill == 3'd0);

endmodule
