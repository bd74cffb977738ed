// Map loader. Beats are registered at the port and counted from the start
// of each load. The first 128 beats carry four split values each, written
// one value a cycle into the split banks (nodes 0 to 30 also into
// registers), and the 4,096 beats after them carry one surfel each. A TLAST
// before beat 4,223, or a beat 4,223 without one, leaves the map invalid
// with map_error set, and in the second case the beats are discarded
// through the next TLAST.

module map_loader (
    input  wire         clk,
    input  wire         rst,
    input  wire         port_reset,
    input  wire         scan_en,

    input  wire [127:0] map_tdata,
    input  wire         map_tvalid,
    input  wire         map_tlast,
    output wire         map_tready,

    input  wire         load_grant,
    output reg          map_valid,
    output reg          map_error,
    output wire         map_busy,

    output reg          ml_req,
    output reg  [4:0]   ml_bank,
    output reg  [7:0]   ml_addr,
    output reg  [127:0] ml_wdata,

    output reg  [619:0] top_splits
);

    localparam SPLIT_BEATS = 13'd128;
    localparam LAST_BEAT   = 13'd4223;
    localparam COUNT_LIMIT = 13'd4224;

    // Port side
    reg  ready;
    reg  beat_open;
    wire accept;
    reg  loading;
    reg  load_done;
    reg  [1:0]  split_wait;
    reg  [12:0] port_count;
    reg  [1:0]  split_wait_next;
    reg         load_done_next;
    wire        split_at_port;

    // The port's reset arrives a cycle before the loader's own, so the
    // registered ready is masked by it and stays low until the loader is out
    // of reset.
    assign map_tready = ready & ~port_reset;
    assign accept = map_tvalid & map_tready;
    assign split_at_port = (port_count < SPLIT_BEATS);

    // A split beat needs four write cycles, so tready stays low for the
    // three cycles after one is taken.
    always @(*) begin
        split_wait_next = split_wait;
        if (accept && split_at_port) begin
            split_wait_next = 2'd3;
        end else if (split_wait != 2'd0) begin
            split_wait_next = split_wait - 2'd1;
        end
        load_done_next = (accept & map_tlast) | (load_done & load_grant);
    end

    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            beat_open <= 1'b0;
            split_wait <= 2'd0;
            load_done <= 1'b0;
            loading <= 1'b0;
            port_count <= 13'd0;
        end else begin
            ready <= load_grant & ~load_done_next & (split_wait_next == 2'd0);
            beat_open <= load_grant & ~load_done_next & (split_wait_next == 2'd0);
            split_wait <= split_wait_next;
            load_done <= load_done_next;
            if (accept) begin
                loading <= ~map_tlast;
                if (map_tlast) begin
                    port_count <= 13'd0;
                end else if (port_count != COUNT_LIMIT) begin
                    port_count <= port_count + 13'd1;
                end
            end
        end
    end

    // Beat register
    reg         beat_valid;
    reg [127:0] beat_data;
    reg         beat_last;
    reg [12:0]  beat_index;

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= accept;
        end
    end

    // The data stays put while ready is low, which holds a split beat for
    // its four write cycles.
    // A copy of ready opens the gate, because ready drives map_tready late in the cycle and must
    // not carry the gate's pin as well.
    wire beat_clk;

    clock_gate beat_gate (
        .clk(clk),
        .enable(beat_open),
        .test_enable(scan_en),
        .gated_clk(beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= map_tdata;
        beat_last <= map_tlast;
        beat_index <= port_count;
    end

    // Split values sit in bits 32m+19:32m of a beat
    wire [79:0] beat_splits;

    assign beat_splits = {beat_data[115:96], beat_data[83:64], beat_data[51:32], beat_data[19:0]};

    // Beat checks
    reg        discarding;
    reg  [1:0] split_phase;
    wire       beat_split;
    wire       beat_on_last;
    wire       map_good;
    wire       map_short;
    wire       map_long;
    wire       take_beat;

    assign beat_split = (beat_index < SPLIT_BEATS);
    assign beat_on_last = (beat_index == LAST_BEAT);
    assign take_beat = beat_valid & ~discarding;
    assign map_good = take_beat & beat_last & beat_on_last;
    assign map_short = take_beat & beat_last & ~beat_on_last;
    assign map_long = take_beat & ~beat_last & beat_on_last;

    always @(posedge clk) begin
        if (rst) begin
            discarding <= 1'b0;
            split_phase <= 2'd0;
            map_valid <= 1'b0;
            map_error <= 1'b0;
        end else begin
            if (map_long) begin
                discarding <= 1'b1;
            end else if (beat_valid && beat_last) begin
                discarding <= 1'b0;
            end

            if (take_beat && beat_split) begin
                split_phase <= 2'd1;
            end else if (split_phase != 2'd0) begin
                split_phase <= split_phase + 2'd1;
            end

            if (map_good) begin
                map_valid <= 1'b1;
                map_error <= 1'b0;
            end else if (beat_valid) begin
                map_valid <= 1'b0;
            end

            if (map_short || map_long) begin
                map_error <= 1'b1;
            end
        end
    end

    // Write requests
    reg  [1:0]   write_phase;
    reg  [19:0]  split_value;
    wire [11:0]  surfel_index;
    wire         split_write;
    wire         surfel_write;

    assign split_write = (take_beat & beat_split) | (split_phase != 2'd0);
    assign surfel_write = take_beat & ~beat_split;
    assign surfel_index = beat_index[11:0] - 12'd128;

    always @(*) begin
        write_phase = split_phase;
        if (take_beat) begin
            write_phase = 2'd0;
        end
        case (write_phase)
            2'd0: split_value = beat_splits[19:0];
            2'd1: split_value = beat_splits[39:20];
            2'd2: split_value = beat_splits[59:40];
            default: split_value = beat_splits[79:60];
        endcase
    end

    // Node 4j+p goes to split bank p[0] at address 2j+p[1], and surfel s
    // to bank s[3:0] at address s[11:4].
    always @(posedge clk) begin
        if (rst) begin
            ml_req <= 1'b0;
        end else begin
            ml_req <= split_write | surfel_write;
        end
    end

    always @(posedge clk) begin
        if (split_write) begin
            ml_bank <= {4'b1000, write_phase[0]};
            ml_addr <= {beat_index[6:0], write_phase[1]};
            ml_wdata <= {108'd0, split_value};
        end else if (surfel_write) begin
            ml_bank <= {1'b0, surfel_index[3:0]};
            ml_addr <= surfel_index[11:4];
            ml_wdata <= beat_data;
        end
    end

    // Top-level split registers, nodes 0 to 30 from beats 0 to 7
    wire top_load;
    wire top_clk;

    assign top_load = take_beat & (beat_index < 13'd8);

    clock_gate top_gate (
        .clk(clk),
        .enable(top_load),
        .test_enable(scan_en),
        .gated_clk(top_clk)
    );

    always @(posedge top_clk) begin
        case (beat_index[2:0])
            3'd0: top_splits[79:0] <= beat_splits;
            3'd1: top_splits[159:80] <= beat_splits;
            3'd2: top_splits[239:160] <= beat_splits;
            3'd3: top_splits[319:240] <= beat_splits;
            3'd4: top_splits[399:320] <= beat_splits;
            3'd5: top_splits[479:400] <= beat_splits;
            3'd6: top_splits[559:480] <= beat_splits;
            default: top_splits[619:560] <= beat_splits[59:0];
        endcase
    end

    assign map_busy = loading | beat_valid | (split_phase != 2'd0) | ml_req;

endmodule
