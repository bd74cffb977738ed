// Core copy of the configuration. A request from the ring is noted as
// pending and passed on to boundary control. On copy_now the whole shadow is
// taken in one cycle, the core becomes configured and the request is
// acknowledged. The acknowledge falls once the request has fallen.

module core_config (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         reset_settled,

    input  wire         cfg_req,
    output reg          cfg_ack,
    input  wire         copy_now,
    output wire         copy_request,

    input  wire [143:0] shadow_rotation,
    input  wire [59:0]  shadow_translation,
    input  wire [59:0]  shadow_box_min,
    input  wire [59:0]  shadow_box_max,
    input  wire [23:0]  shadow_gate,
    input  wire [4:0]   shadow_weight_shift,
    input  wire [511:0] shadow_weight_table,
    input  wire [3:0]   shadow_tag,

    output reg  [143:0] rotation,
    output reg  [59:0]  translation,
    output reg  [59:0]  box_min,
    output reg  [59:0]  box_max,
    output reg  [23:0]  gate,
    output reg  [4:0]   weight_shift,
    output reg  [511:0] weight_table,
    output reg  [3:0]   config_tag,
    output reg          configured
);

    // Request synchronizer
    wire req_seen;

    sync_2ff u_req_sync (
        .clk (clk),
        .rst (rst),
        .d   (cfg_req),
        .q   (req_seen)
    );

    // Handshake. A pending copy is kept when the request falls without an
    // acknowledge, which only a ring reset does, so that the copy still
    // lands at the boundary from the unchanged shadow.
    reg pending;

    always @(posedge clk) begin
        if (rst) begin
            pending <= 1'b0;
            cfg_ack <= 1'b0;
            configured <= 1'b0;
        end else begin
            if (copy_now) begin
                pending <= 1'b0;
            end else if (req_seen && !cfg_ack && reset_settled) begin
                pending <= 1'b1;
            end

            if (copy_now) begin
                cfg_ack <= req_seen;
            end else if (!req_seen) begin
                cfg_ack <= 1'b0;
            end

            if (copy_now) begin
                configured <= 1'b1;
            end
        end
    end

    assign copy_request = pending;

    // Configuration groups, each behind its own clock gate
    wire pose_clk;
    wire search_clk;
    wire weight_clk;

    clock_gate u_pose_gate (
        .clk         (clk),
        .enable      (copy_now),
        .test_enable (scan_en),
        .gated_clk   (pose_clk)
    );

    clock_gate u_search_gate (
        .clk         (clk),
        .enable      (copy_now),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    clock_gate u_weight_gate (
        .clk         (clk),
        .enable      (copy_now),
        .test_enable (scan_en),
        .gated_clk   (weight_clk)
    );

    always @(posedge pose_clk) begin
        rotation <= shadow_rotation;
        translation <= shadow_translation;
        box_min <= shadow_box_min;
        box_max <= shadow_box_max;
    end

    always @(posedge search_clk) begin
        gate <= shadow_gate;
    end

    always @(posedge weight_clk) begin
        weight_shift <= shadow_weight_shift;
        weight_table <= shadow_weight_table;
        config_tag <= shadow_tag;
    end

endmodule
