// Query context file: six 128-bit entries a lane, in flip-flops.
// Each lane reads and writes only its own six entries. The entry port writes a
// new query into any free entry, and the retire port reads any finished one,
// which the free strobe then returns to the free state. The state and node of
// every entry are also wired out, so that a lane can decode them before its pick.

module context_file #(
    parameter LANES = 4
) (
    input                    clk,
    input                    rst,
    input                    scan_en,

    input  [6*LANES-1:0]     read_select,
    output [128*LANES-1:0]   read_data,

    input  [6*LANES-1:0]     write_select,
    input  [59*LANES-1:0]    write_data,

    input  [6*LANES-1:0]     entry_select,
    input  [124:0]           entry_data,

    input  [6*LANES-1:0]     free_select,
    input  [6*LANES-1:0]     retire_select,
    output [127:0]           retire_data,

    output [12*LANES-1:0]    state,
    output [60*LANES-1:0]    node
);

    localparam ENTRIES = 6 * LANES;

    // Entry layout
    //   59:0    point x, y, z          static
    //   65:60   reorder slot           static
    //   75:66   heap position of the node (node index + 1)
    //   87:76   best surfel index
    //   111:88  best squared distance
    //   120:112 stack, one bit a depth
    //   121     overflow
    //   122     matched
    //   124:123 state: 0 free, 1 descend, 2 pop, 3 done
    //   127:125 spare, not stored, read as zero
    // A lane write carries bits 124:66.

    localparam [124:0] RETIRE_FIELDS = {2'b00, 2'b11, 33'd0, {12{1'b1}}, 10'd0, {66{1'b1}}};
    localparam [124:0] LANE_FIELDS = {{59{1'b1}}, 6'd0, {60{1'b1}}};

    wire [125*ENTRIES-1:0] words;

    genvar entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : slot
            wire        enable;
            wire        gated_clk;
            wire [58:0] lane_word;
            reg  [124:0] word;

            assign lane_word = write_data[59*(entry/6) +: 59];
            assign enable = rst | entry_select[entry] | write_select[entry] | free_select[entry];

            clock_gate entry_gate (
                .clk(clk),
                .enable(enable),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                if (entry_select[entry])
                    word[65:0] <= entry_data[65:0];

                if (entry_select[entry])
                    word[122:66] <= entry_data[122:66];
                else
                    word[122:66] <= lane_word[56:0];

                if (rst)
                    word[124:123] <= 2'd0;
                else if (entry_select[entry])
                    word[124:123] <= entry_data[124:123];
                else if (free_select[entry])
                    word[124:123] <= 2'd0;
                else
                    word[124:123] <= lane_word[58:57];
            end

            assign words[125*entry +: 125] = word;
            assign state[2*entry +: 2] = word[124:123];
            assign node[10*entry +: 10] = word[75:66];
        end
    endgenerate

    // Lane read ports
    genvar lane;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_port
            reg [124:0] word;
            integer     i;

            always @* begin
                word = 125'd0;
                for (i = 0; i < 6; i = i + 1)
                    word = word | (read_select[6*lane+i] ? words[125*(6*lane+i) +: 125] : 125'd0);
                word = word & LANE_FIELDS;
            end

            assign read_data[128*lane +: 128] = {3'd0, word};
        end
    endgenerate

    // Retire port
    reg [124:0] retire_word;
    integer     k;

    always @* begin
        retire_word = 125'd0;
        for (k = 0; k < ENTRIES; k = k + 1)
            retire_word = retire_word | (retire_select[k] ? words[125*k +: 125] : 125'd0);
        retire_word = retire_word & RETIRE_FIELDS;
    end

    assign retire_data = {3'd0, retire_word};

endmodule
