// fomalhaut-icp: point-to-plane ICP correspondence and normal-equation engine.
// Points are transformed by the loaded pose, searched against the map's k-d tree
// by LANES search lanes, reordered into acceptance order and folded into the 27
// normal-equation sums, which leave as one packet a scan.

module fomalhaut_icp #(
    parameter LANES = 4
) (
    input            clk,
    input            rst_n,
    input            ring_clk,
    input            ring_rst_n,

    input  [63:0]    pt_tdata,
    input            pt_tvalid,
    input            pt_tlast,
    output           pt_tready,

    input  [127:0]   map_tdata,
    input            map_tvalid,
    input            map_tlast,
    output           map_tready,

    output [63:0]    sum_tdata,
    output           sum_tvalid,
    output           sum_tlast,
    input            sum_tready,

    input  [7:0]     ring_in,
    input            ring_shift,
    input            ring_update,
    input            ring_capture,
    output [7:0]     ring_out,

    input            scan_en,
    input  [15:0]    scan_in,
    output [15:0]    scan_out
);

    // Chains are stitched in layout
    assign scan_out = 16'd0;

    // Resets
    // The synchronizer's output masks the stream ports from the first cycle of reset, and a
    // registered copy resets the core a cycle later. The ports' paths then carry no reset tree.
    wire port_reset;
    reg  rst;
    wire ring_rst;

    reset_sync u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .rst      (port_reset)
    );

    always @(posedge clk) begin
        rst <= port_reset;
    end

    reset_sync u_ring_reset (
        .clk      (ring_clk),
        .rst_n_in (ring_rst_n),
        .rst      (ring_rst)
    );

    // Core configuration
    wire [143:0] rotation;
    wire [59:0]  translation;
    wire [59:0]  box_min;
    wire [59:0]  box_max;
    wire [23:0]  gate;
    wire [4:0]   weight_shift;
    wire [511:0] weight_table;
    wire [3:0]   config_tag;
    wire         configured;

    wire [143:0] shadow_rotation;
    wire [59:0]  shadow_translation;
    wire [59:0]  shadow_box_min;
    wire [59:0]  shadow_box_max;
    wire [23:0]  shadow_gate;
    wire [4:0]   shadow_weight_shift;
    wire [511:0] shadow_weight_table;
    wire [3:0]   shadow_tag;

    wire cfg_req;
    wire cfg_ack;
    wire copy_request;
    wire copy_now;
    wire reset_settled;

    core_config u_core_config (
        .clk                 (clk),
        .rst                 (rst),
        .scan_en             (scan_en),
        .reset_settled       (reset_settled),
        .cfg_req             (cfg_req),
        .cfg_ack             (cfg_ack),
        .copy_now            (copy_now),
        .copy_request        (copy_request),
        .shadow_rotation     (shadow_rotation),
        .shadow_translation  (shadow_translation),
        .shadow_box_min      (shadow_box_min),
        .shadow_box_max      (shadow_box_max),
        .shadow_gate         (shadow_gate),
        .shadow_weight_shift (shadow_weight_shift),
        .shadow_weight_table (shadow_weight_table),
        .shadow_tag          (shadow_tag),
        .rotation            (rotation),
        .translation         (translation),
        .box_min             (box_min),
        .box_max             (box_max),
        .gate                (gate),
        .weight_shift        (weight_shift),
        .weight_table        (weight_table),
        .config_tag          (config_tag),
        .configured          (configured)
    );

    // Status toward the ring
    wire        map_valid;
    wire        map_error;
    wire [7:0]  scan_number;
    wire        status_req;
    wire        status_ack;
    wire [15:0] status_word;

    status_sender u_status_sender (
        .clk           (clk),
        .rst           (rst),
        .map_valid     (map_valid),
        .map_error     (map_error),
        .configured    (configured),
        .copy_pending  (copy_request),
        .scan_number   (scan_number),
        .config_tag    (config_tag),
        .status_req    (status_req),
        .status_ack    (status_ack),
        .status_word   (status_word),
        .reset_settled (reset_settled)
    );

    // Configuration ring
    config_ring u_config_ring (
        .ring_clk            (ring_clk),
        .ring_rst            (ring_rst),
        .scan_en             (scan_en),
        .ring_in             (ring_in),
        .ring_shift          (ring_shift),
        .ring_update         (ring_update),
        .ring_capture        (ring_capture),
        .ring_out            (ring_out),
        .cfg_req             (cfg_req),
        .cfg_ack             (cfg_ack),
        .shadow_rotation     (shadow_rotation),
        .shadow_translation  (shadow_translation),
        .shadow_box_min      (shadow_box_min),
        .shadow_box_max      (shadow_box_max),
        .shadow_gate         (shadow_gate),
        .shadow_weight_shift (shadow_weight_shift),
        .shadow_weight_table (shadow_weight_table),
        .shadow_tag          (shadow_tag),
        .status_req          (status_req),
        .status_ack          (status_ack),
        .status_word         (status_word)
    );

    // Map loader
    wire         load_grant;
    wire         map_busy;
    wire         ml_req;
    wire [4:0]   ml_bank;
    wire [7:0]   ml_addr;
    wire [127:0] ml_wdata;
    wire [619:0] top_splits;

    map_loader u_map_loader (
        .clk        (clk),
        .rst        (rst),
        .port_reset (port_reset),
        .scan_en    (scan_en),
        .map_tdata  (map_tdata),
        .map_tvalid (map_tvalid),
        .map_tlast  (map_tlast),
        .map_tready (map_tready),
        .load_grant (load_grant),
        .map_valid  (map_valid),
        .map_error  (map_error),
        .map_busy   (map_busy),
        .ml_req     (ml_req),
        .ml_bank    (ml_bank),
        .ml_addr    (ml_addr),
        .ml_wdata   (ml_wdata),
        .top_splits (top_splits)
    );

    // Drained scan boundary
    wire hold;
    wire at_boundary;
    wire path_empty;
    wire search_empty;
    wire rob_empty;
    wire neu_empty;

    boundary_control u_boundary_control (
        .clk          (clk),
        .rst          (rst),
        .map_tvalid   (map_tvalid),
        .map_busy     (map_busy),
        .copy_request (copy_request),
        .at_boundary  (at_boundary),
        .path_empty   (path_empty),
        .search_empty (search_empty),
        .rob_empty    (rob_empty),
        .neu_empty    (neu_empty),
        .hold         (hold),
        .copy_now     (copy_now),
        .load_grant   (load_grant)
    );

    // Point path
    wire        points_enabled;
    wire        entry_valid;
    wire [19:0] entry_x;
    wire [19:0] entry_y;
    wire [19:0] entry_z;
    wire [5:0]  entry_slot;
    wire        entry_ready;
    wire        alloc_valid;
    wire [5:0]  alloc_slot;
    wire        alloc_last;
    wire        alloc_marker;
    wire        alloc_ready;
    wire [15:0] drop_count;
    wire        drop_pop;

    assign points_enabled = map_valid & configured;

    point_path u_point_path (
        .clk            (clk),
        .rst            (rst),
        .port_reset     (port_reset),
        .scan_en        (scan_en),
        .pt_tdata       (pt_tdata),
        .pt_tvalid      (pt_tvalid),
        .pt_tlast       (pt_tlast),
        .pt_tready      (pt_tready),
        .points_enabled (points_enabled),
        .hold           (hold),
        .at_boundary    (at_boundary),
        .path_empty     (path_empty),
        .rotation       (rotation),
        .translation    (translation),
        .box_min        (box_min),
        .box_max        (box_max),
        .entry_valid    (entry_valid),
        .entry_x        (entry_x),
        .entry_y        (entry_y),
        .entry_z        (entry_z),
        .entry_slot     (entry_slot),
        .entry_ready    (entry_ready),
        .alloc_valid    (alloc_valid),
        .alloc_slot     (alloc_slot),
        .alloc_last     (alloc_last),
        .alloc_marker   (alloc_marker),
        .alloc_ready    (alloc_ready),
        .drop_count     (drop_count),
        .drop_pop       (drop_pop)
    );

    // Search core
    wire         ret_valid;
    wire [5:0]   ret_slot;
    wire [19:0]  ret_x;
    wire [19:0]  ret_y;
    wire [19:0]  ret_z;
    wire [11:0]  ret_best;
    wire         ret_match;
    wire         ret_overflow;
    wire         rob_req;
    wire [11:0]  rob_index;
    wire         rob_grant;
    wire [127:0] rob_rdata;

    wire [15:0]   surfel_ce;
    wire [15:0]   surfel_we;
    wire [127:0]  surfel_addr;
    wire [127:0]  surfel_wdata;
    wire [2047:0] surfel_rdata;
    wire [1:0]    split_ce;
    wire [1:0]    split_we;
    wire [15:0]   split_addr;
    wire [31:0]   split_wdata;
    wire [63:0]   split_rdata;

    search_core #(
        .LANES (LANES)
    ) u_search_core (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (scan_en),
        .entry_valid  (entry_valid),
        .entry_x      (entry_x),
        .entry_y      (entry_y),
        .entry_z      (entry_z),
        .entry_slot   (entry_slot),
        .entry_ready  (entry_ready),
        .gate         (gate),
        .top_splits   (top_splits),
        .ret_valid    (ret_valid),
        .ret_slot     (ret_slot),
        .ret_x        (ret_x),
        .ret_y        (ret_y),
        .ret_z        (ret_z),
        .ret_best     (ret_best),
        .ret_match    (ret_match),
        .ret_overflow (ret_overflow),
        .rob_req      (rob_req),
        .rob_index    (rob_index),
        .rob_grant    (rob_grant),
        .rob_rdata    (rob_rdata),
        .ml_req       (ml_req),
        .ml_bank      (ml_bank),
        .ml_addr      (ml_addr),
        .ml_wdata     (ml_wdata),
        .search_empty (search_empty),
        .surfel_ce    (surfel_ce),
        .surfel_we    (surfel_we),
        .surfel_addr  (surfel_addr),
        .surfel_wdata (surfel_wdata),
        .surfel_rdata (surfel_rdata),
        .split_ce     (split_ce),
        .split_we     (split_we),
        .split_addr   (split_addr),
        .split_wdata  (split_wdata),
        .split_rdata  (split_rdata)
    );

    // Surfel banks
    genvar bank;
    generate
        for (bank = 0; bank < 16; bank = bank + 1) begin : gen_surfel_bank
            sram_surfel u_surfel (
                .clk   (clk),
                .ce    (surfel_ce[bank]),
                .we    (surfel_we[bank]),
                .addr  (surfel_addr[8*bank +: 8]),
                .wdata (surfel_wdata),
                .rdata (surfel_rdata[128*bank +: 128])
            );
        end

        for (bank = 0; bank < 2; bank = bank + 1) begin : gen_split_bank
            sram_split u_split (
                .clk   (clk),
                .ce    (split_ce[bank]),
                .we    (split_we[bank]),
                .addr  (split_addr[8*bank +: 8]),
                .wdata (split_wdata),
                .rdata (split_rdata[32*bank +: 32])
            );
        end
    endgenerate

    // Reorder, sums and packet
    result_path u_result_path (
        .clk          (clk),
        .rst          (rst),
        .port_reset   (port_reset),
        .scan_en      (scan_en),
        .alloc_valid  (alloc_valid),
        .alloc_slot   (alloc_slot),
        .alloc_last   (alloc_last),
        .alloc_marker (alloc_marker),
        .alloc_ready  (alloc_ready),
        .drop_count   (drop_count),
        .drop_pop     (drop_pop),
        .ret_valid    (ret_valid),
        .ret_slot     (ret_slot),
        .ret_x        (ret_x),
        .ret_y        (ret_y),
        .ret_z        (ret_z),
        .ret_best     (ret_best),
        .ret_match    (ret_match),
        .ret_overflow (ret_overflow),
        .rob_req      (rob_req),
        .rob_index    (rob_index),
        .rob_grant    (rob_grant),
        .rob_rdata    (rob_rdata),
        .weight_shift (weight_shift),
        .weight_table (weight_table),
        .config_tag   (config_tag),
        .sum_tdata    (sum_tdata),
        .sum_tvalid   (sum_tvalid),
        .sum_tlast    (sum_tlast),
        .sum_tready   (sum_tready),
        .rob_empty    (rob_empty),
        .neu_empty    (neu_empty),
        .scan_number  (scan_number)
    );

endmodule
