// Ring segment, shadow registers and the ring sides of both handshakes, all
// on ring_clk. Shift, update and capture act in that priority. An accepted
// update loads the shadow and requests a copy into the core, and a valid
// shadow is offered again whenever the core reports that it has no
// configuration. A ring reset clears everything here but the shadow.

module config_ring (
    input  wire         ring_clk,
    input  wire         ring_rst,
    input  wire         scan_en,

    input  wire [7:0]   ring_in,
    input  wire         ring_shift,
    input  wire         ring_update,
    input  wire         ring_capture,
    output wire [7:0]   ring_out,

    output reg          cfg_req,
    input  wire         cfg_ack,
    output reg  [143:0] shadow_rotation,
    output reg  [59:0]  shadow_translation,
    output reg  [59:0]  shadow_box_min,
    output reg  [59:0]  shadow_box_max,
    output reg  [23:0]  shadow_gate,
    output reg  [4:0]   shadow_weight_shift,
    output reg  [511:0] shadow_weight_table,
    output reg  [3:0]   shadow_tag,

    input  wire         status_req,
    output reg          status_ack,
    input  wire [15:0]  status_word
);

    // Acknowledge and request synchronizers
    wire cfg_ack_seen;
    wire status_req_seen;

    sync_2ff u_cfg_ack_sync (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   (cfg_ack),
        .q   (cfg_ack_seen)
    );

    sync_2ff u_status_req_sync (
        .clk (ring_clk),
        .rst (ring_rst),
        .d   (status_req),
        .q   (status_req_seen)
    );

    // Status copy
    reg [15:0] status_copy;
    reg [1:0]  status_fresh_count;
    wire       status_take;
    wire       status_map_valid;
    wire       status_map_error;
    wire       status_configured;
    wire       status_copy_pending;
    wire [7:0] status_scan;
    wire [3:0] status_tag;
    wire       status_fresh;

    assign status_take = status_req_seen & ~status_ack;
    assign status_map_valid = status_copy[0];
    assign status_map_error = status_copy[1];
    assign status_configured = status_copy[2];
    assign status_copy_pending = status_copy[3];
    assign status_scan = status_copy[11:4];
    assign status_tag = status_copy[15:12];
    assign status_fresh = status_fresh_count[1];

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            status_ack <= 1'b0;
            status_copy <= 16'd0;
        end else begin
            if (status_take) begin
                status_ack <= 1'b1;
                status_copy <= status_word;
            end else if (!status_req_seen) begin
                status_ack <= 1'b0;
            end
        end
    end

    // The first word taken after a copy may have been loaded before the
    // copy, so the re-offer below waits for the second.
    always @(posedge ring_clk) begin
        if (ring_rst || cfg_ack_seen) begin
            status_fresh_count <= 2'd0;
        end else if (status_take && !status_fresh) begin
            status_fresh_count <= status_fresh_count + 2'd1;
        end
    end

    // Ring commands
    reg  shadow_valid;
    reg  refused;
    wire busy;
    wire do_update;
    wire do_capture;
    wire update_taken;
    wire reoffer;

    // Busy also covers a copy that the core reports as pending, and lasts
    // until two status words have arrived since the last ring reset or
    // acknowledge. This keeps the shadow still for a copy that a ring reset
    // has orphaned before the first status word can report it.
    assign busy = cfg_req | cfg_ack_seen | status_copy_pending | ~status_fresh;
    assign do_update = ring_update & ~ring_shift;
    assign do_capture = ring_capture & ~ring_shift & ~ring_update;
    assign update_taken = do_update & ~busy;
    assign reoffer = shadow_valid & ~busy & status_fresh & ~status_configured;

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            cfg_req <= 1'b0;
            shadow_valid <= 1'b0;
            refused <= 1'b0;
        end else begin
            if (cfg_ack_seen) begin
                cfg_req <= 1'b0;
            end else if (update_taken || reoffer) begin
                cfg_req <= 1'b1;
            end

            if (update_taken) begin
                shadow_valid <= 1'b1;
            end

            if (do_update && busy) begin
                refused <= 1'b1;
            end else if (do_capture) begin
                refused <= 1'b0;
            end
        end
    end

    // Segment
    reg  [935:0] segment;
    wire [935:0] captured;

    assign captured = {
        4'd0, status_tag,
        status_scan,
        2'd0, shadow_valid, refused, busy, status_configured, status_map_error, status_map_valid,
        shadow_weight_table,
        3'd0, shadow_weight_shift,
        shadow_gate,
        4'd0, shadow_box_max[59:40],
        4'd0, shadow_box_max[39:20],
        4'd0, shadow_box_max[19:0],
        4'd0, shadow_box_min[59:40],
        4'd0, shadow_box_min[39:20],
        4'd0, shadow_box_min[19:0],
        4'd0, shadow_translation[59:40],
        4'd0, shadow_translation[39:20],
        4'd0, shadow_translation[19:0],
        shadow_rotation,
        4'd0, shadow_tag
    };

    always @(posedge ring_clk) begin
        if (ring_rst) begin
            segment <= 936'd0;
        end else if (ring_shift) begin
            segment <= {segment[927:0], ring_in};
        end else if (do_capture) begin
            segment <= captured;
        end
    end

    assign ring_out = segment[935:928];

    // Shadow registers, kept through a ring reset
    wire shadow_clk;

    clock_gate u_shadow_gate (
        .clk         (ring_clk),
        .enable      (update_taken),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    always @(posedge shadow_clk) begin
        shadow_tag <= segment[3:0];
        shadow_rotation <= segment[151:8];
        shadow_translation <= {segment[219:200], segment[195:176], segment[171:152]};
        shadow_box_min <= {segment[291:272], segment[267:248], segment[243:224]};
        shadow_box_max <= {segment[363:344], segment[339:320], segment[315:296]};
        shadow_gate <= segment[391:368];
        shadow_weight_shift <= segment[396:392];
        shadow_weight_table <= segment[911:400];
    end

endmodule
