// Bank crossbar between the lanes, the reorder buffer, the map loader and the 18 macros.
// Every macro has its own arbiter, and all of them resolve in the request cycle.
// The winner's address goes to the macro pins in that cycle, and the winner's
// macro number is registered so that the read word is returned to it in the next cycle.
// The reorder buffer sits far from the macros, so its word is registered here once
// more and reaches it a cycle later than a lane's.

module bank_crossbar #(
    parameter LANES = 4
) (
    input                   clk,
    input                   rst,
    input                   scan_en,

    input  [18*LANES-1:0]   lane_request,
    input  [8*LANES-1:0]    lane_address,
    input  [8*LANES-1:0]    lane_split_address,
    output [LANES-1:0]      lane_grant,
    output [60*LANES-1:0]   lane_rdata,

    input                   rob_req,
    input  [11:0]           rob_index,
    output                  rob_grant,
    output [127:0]          rob_rdata,

    input                   ml_req,
    input  [4:0]            ml_bank,
    input  [7:0]            ml_addr,
    input  [127:0]          ml_wdata,

    output [15:0]           surfel_ce,
    output [15:0]           surfel_we,
    output [127:0]          surfel_addr,
    output [127:0]          surfel_wdata,
    input  [2047:0]         surfel_rdata,

    output [1:0]            split_ce,
    output [1:0]            split_we,
    output [15:0]           split_addr,
    output [31:0]           split_wdata,
    input  [63:0]           split_rdata
);

    localparam SURFEL_REQUESTERS = LANES + 1;

    wire [17:0] loader_bank;
    wire [15:0] rob_bank;
    wire [SURFEL_REQUESTERS*16-1:0] surfel_grant;
    wire [LANES*2-1:0]              split_grant;

    genvar bank;
    genvar lane;

    // Map loader and reorder buffer requests
    // The loader writes only at a drained boundary, so while it writes it holds off
    // every grant, which keeps its bank decode off the grant path.
    assign loader_bank = ml_req ? (18'd1 << ml_bank) : 18'd0;
    assign rob_bank = rob_req ? (16'd1 << rob_index[3:0]) : 16'd0;

    assign surfel_wdata = ml_wdata;
    assign split_wdata = ml_wdata[31:0];

    // Surfel macros: the lanes, then the reorder buffer
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : surfel_port
            wire [SURFEL_REQUESTERS-1:0] request;
            wire [SURFEL_REQUESTERS-1:0] grant;
            reg  [7:0]                   address;
            integer                      i;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_bit
                assign request[lane] = lane_request[18*lane+bank];
            end
            assign request[LANES] = rob_bank[bank];

            bank_arbiter #(
                .REQUESTERS(SURFEL_REQUESTERS)
            ) arbiter (
                .clk(clk),
                .rst(rst),
                .request(request),
                .loader_request(ml_req),
                .grant(grant)
            );

            always @* begin
                address = loader_bank[bank] ? ml_addr : 8'd0;
                for (i = 0; i < LANES; i = i + 1)
                    address = address | (grant[i] ? lane_address[8*i +: 8] : 8'd0);
                address = address | (grant[LANES] ? rob_index[11:4] : 8'd0);
            end

            assign surfel_ce[bank] = loader_bank[bank] | (|request);
            assign surfel_we[bank] = loader_bank[bank];
            assign surfel_addr[8*bank +: 8] = address;
            assign surfel_grant[SURFEL_REQUESTERS*bank +: SURFEL_REQUESTERS] = grant;
        end

        // Split macros: the lanes only
        for (bank = 0; bank < 2; bank = bank + 1) begin : split_port
            wire [LANES-1:0] request;
            wire [LANES-1:0] grant;
            reg  [7:0]       address;
            integer          i;

            for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_bit
                assign request[lane] = lane_request[18*lane+16+bank];
            end

            bank_arbiter #(
                .REQUESTERS(LANES)
            ) arbiter (
                .clk(clk),
                .rst(rst),
                .request(request),
                .loader_request(ml_req),
                .grant(grant)
            );

            always @* begin
                address = loader_bank[16+bank] ? ml_addr : 8'd0;
                for (i = 0; i < LANES; i = i + 1)
                    address = address | (grant[i] ? lane_split_address[8*i +: 8] : 8'd0);
            end

            assign split_ce[bank] = loader_bank[16+bank] | (|request);
            assign split_we[bank] = loader_bank[16+bank];
            assign split_addr[8*bank +: 8] = address;
            assign split_grant[LANES*bank +: LANES] = grant;
        end
    endgenerate

    // Grants and read return, lanes
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_port
            wire [17:0] won;
            reg  [17:0] return_select;
            reg  [59:0] word;
            integer     i;

            for (bank = 0; bank < 16; bank = bank + 1) begin : surfel_bit
                assign won[bank] = surfel_grant[SURFEL_REQUESTERS*bank+lane];
            end
            assign won[16] = split_grant[lane];
            assign won[17] = split_grant[LANES+lane];

            assign lane_grant[lane] = |won;

            always @(posedge clk) begin
                if (rst)
                    return_select <= 18'd0;
                else
                    return_select <= won;
            end

            always @* begin
                word = 60'd0;
                for (i = 0; i < 16; i = i + 1)
                    word = word | (return_select[i] ? surfel_rdata[128*i +: 60] : 60'd0);
                word[19:0] = word[19:0] | (return_select[16] ? split_rdata[19:0] : 20'd0);
                word[19:0] = word[19:0] | (return_select[17] ? split_rdata[51:32] : 20'd0);
            end

            assign lane_rdata[60*lane +: 60] = word;
        end
    endgenerate

    // Grant and read return, reorder buffer
    wire [15:0] rob_won;
    reg  [15:0] rob_return_select;
    reg  [127:0] rob_return;
    integer      k;

    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : rob_bit
            assign rob_won[bank] = surfel_grant[SURFEL_REQUESTERS*bank+LANES];
        end
    endgenerate

    assign rob_grant = |rob_won;

    always @(posedge clk) begin
        if (rst)
            rob_return_select <= 16'd0;
        else
            rob_return_select <= rob_won;
    end

    always @* begin
        rob_return = 128'd0;
        for (k = 0; k < 16; k = k + 1)
            rob_return = rob_return | (rob_return_select[k] ? surfel_rdata[128*k +: 128] : 128'd0);
    end

    // Reorder buffer's word register, beside the macros
    wire rob_returning = |rob_return_select;
    wire rob_clk;

    clock_gate rob_gate (
        .clk(clk),
        .enable(rob_returning),
        .test_enable(scan_en),
        .gated_clk(rob_clk)
    );

    reg [127:0] rob_word;

    always @(posedge rob_clk) begin
        rob_word <= rob_return;
    end

    assign rob_rdata = rob_word;

endmodule
