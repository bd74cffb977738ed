// Retire unit: reads finished contexts in turn, frees them and passes the results on

module retire_unit #(
    parameter LANES = 4
) (
    input                    clk,
    input                    rst,
    input                    scan_en,

    input  [12*LANES-1:0]    state,
    output [6*LANES-1:0]     retire_select,
    input  [127:0]           retire_data,
    output                   busy,

    output reg               ret_valid,
    output reg [5:0]         ret_slot,
    output reg [19:0]        ret_x,
    output reg [19:0]        ret_y,
    output reg [19:0]        ret_z,
    output reg [11:0]        ret_best,
    output reg               ret_match,
    output reg               ret_overflow
);

    localparam ENTRIES = 6 * LANES;

    reg  [ENTRIES-1:0] choice;
    reg  [ENTRIES-1:0] last_choice;
    wire [ENTRIES-1:0] finished;
    wire [ENTRIES-1:0] waiting;
    wire [ENTRIES-1:0] pick;

    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : done_bit
            assign finished[entry] = state[2*entry +: 2] == 2'd3;
        end
    endgenerate

    // The choice is made a cycle ahead, so the read select and the free strobe
    // come from flip-flops. The entry read now stays finished until the cycle ends.
    assign retire_select = choice;
    assign waiting = finished & ~choice;

    rotating_picker #(
        .WIDTH(ENTRIES)
    ) picker (
        .request(waiting),
        .previous(last_choice),
        .grant(pick)
    );

    always @(posedge clk) begin
        if (rst) begin
            choice <= {ENTRIES{1'b0}};
            last_choice <= {ENTRIES{1'b0}};
        end else begin
            choice <= pick;
            if (|waiting)
                last_choice <= pick;
        end
    end

    // Result
    always @(posedge clk) begin
        if (rst)
            ret_valid <= 1'b0;
        else
            ret_valid <= |choice;
    end

    // The choice flops fan out to every context's retire mux, so a flop of their OR opens the gate.
    reg chosen;

    always @(posedge clk) begin
        if (rst)
            chosen <= 1'b0;
        else
            chosen <= |pick;
    end

    wire result_clk;

    clock_gate result_gate (
        .clk(clk),
        .enable(chosen),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        ret_x <= retire_data[19:0];
        ret_y <= retire_data[39:20];
        ret_z <= retire_data[59:40];
        ret_slot <= retire_data[65:60];
        ret_best <= retire_data[87:76];
        ret_overflow <= retire_data[121];
        ret_match <= retire_data[122];
    end

    assign busy = (|choice) | ret_valid;

endmodule
