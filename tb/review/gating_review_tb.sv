// Gated units against their release 1.3 copies, which load on the free-running clock

`timescale 1ns/1ps

module gating_review_tb;

    localparam int RUN_CYCLES = 40000;
    localparam int FIRST_RESET_CYCLES = 4;
    localparam int WATCHDOG_CYCLES = 50000;

    logic clk = 1'b0;

    always #0.5 clk = ~clk;

    // Core reset as the unit sees it, from a register, now and then in mid-traffic
    logic rst = 1'b1;
    int reset_left = FIRST_RESET_CYCLES;
    int cycle = 0;

    // Offers pause for 300 cycles in every 2,000, so that some resets find the units idle
    // Scans are short in the first half, without resets and long enough to saturate sums in the second
    wire long_scans = cycle >= RUN_CYCLES / 2;
    wire quiet = !long_scans && (cycle % 2000) >= 1700;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (reset_left > 0) begin
            rst <= 1'b1;
            reset_left <= reset_left - 1;
        end else if (!long_scans && $urandom_range(quiet ? 199 : 2999) == 0) begin
            rst <= 1'b1;
            reset_left <= $urandom_range(2);
        end else begin
            rst <= 1'b0;
        end
    end

    // Normal-equation unit
    logic         neu_valid = 1'b0;
    logic [59:0]  neu_point = '0;
    logic [86:0]  neu_surfel = '0;
    logic         neu_match = 1'b0;
    logic         neu_overflow = 1'b0;
    logic         neu_last = 1'b0;
    logic [4:0]   weight_shift;
    logic [511:0] weight_table;
    logic [15:0]  drop_count = 16'd0;
    logic         snapshot_free = 1'b0;

    logic          take [2];
    logic          drop_pop [2];
    logic          snapshot_load [2];
    logic [1322:0] snapshot_sums [2];
    logic [55:0]   snapshot_status [2];
    logic          snapshot_clamped [2];
    logic [7:0]    scan_number [2];
    logic          neu_empty [2];

    initial begin
        weight_shift = 5'd12;
        for (int i = 0; i < 32; i++)
            weight_table[16*i +: 16] = 16'hffff - 16'(i * 500);
    end

    normal_equation_unit neu (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .in_valid(neu_valid), .in_point(neu_point), .in_surfel(neu_surfel), .in_match(neu_match),
        .in_overflow(neu_overflow), .in_last(neu_last), .in_take(take[0]),
        .weight_shift(weight_shift), .weight_table(weight_table), .config_tag(4'h5),
        .drop_count(drop_count), .drop_pop(drop_pop[0]),
        .snapshot_free(snapshot_free), .snapshot_load(snapshot_load[0]), .snapshot_sums(snapshot_sums[0]),
        .snapshot_status(snapshot_status[0]), .snapshot_clamped(snapshot_clamped[0]),
        .scan_number(scan_number[0]), .neu_empty(neu_empty[0])
    );

    release13_normal_equation_unit reference_neu (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .in_valid(neu_valid), .in_point(neu_point), .in_surfel(neu_surfel), .in_match(neu_match),
        .in_overflow(neu_overflow), .in_last(neu_last), .in_take(take[1]),
        .weight_shift(weight_shift), .weight_table(weight_table), .config_tag(4'h5),
        .drop_count(drop_count), .drop_pop(drop_pop[1]),
        .snapshot_free(snapshot_free), .snapshot_load(snapshot_load[1]), .snapshot_sums(snapshot_sums[1]),
        .snapshot_status(snapshot_status[1]), .snapshot_clamped(snapshot_clamped[1]),
        .scan_number(scan_number[1]), .neu_empty(neu_empty[1])
    );

    // A result stays offered until it is taken, as the reorder buffer holds it. Surfels lie within 4,095 mm
    // of the point on each axis, as the gate guarantees for a match, and unmatched results carry any data.
    function automatic logic [19:0] coordinate();
        return 20'($signed($urandom_range(200000)) - 100000);
    endfunction

    function automatic logic [15:0] normal();
        logic [15:0] size = 16'($urandom_range(32767, 24000));
        return $urandom_range(1) ? size : -size;
    endfunction

    function automatic logic [12:0] near(input logic [19:0] value);
        return 13'(value[12:0] - 13'($signed($urandom_range(8190)) - 4095));
    endfunction

    always @(posedge clk) begin
        logic [59:0] next_point;

        if (!neu_valid || take[0]) begin
            next_point = {20'($urandom), 20'($urandom), 20'($urandom)};
            neu_valid <= !quiet && $urandom_range(1);
            neu_match <= $urandom_range(9) < 6;
            neu_last <= $urandom_range(long_scans ? 1499 : 39) == 0;
            neu_overflow <= $urandom_range(7) == 0;
            neu_point <= next_point;
            neu_surfel <= {normal(), normal(), normal(),
                near(next_point[59:40]), near(next_point[39:20]), near(next_point[19:0])};
        end
        snapshot_free <= $urandom_range(3) == 0;
        drop_count <= 16'($urandom);
    end

    // Pose transform
    logic [143:0] rotation;
    logic [59:0]  translation;
    logic [59:0]  box_min;
    logic [59:0]  box_max;
    logic         point_valid = 1'b0;
    logic [59:0]  point = '0;
    logic         point_last = 1'b0;
    logic         out_ready = 1'b0;

    logic         point_ready [2];
    logic         out_valid [2];
    logic [59:0]  out_point [2];
    logic         out_keep [2];
    logic         out_last [2];
    logic         transform_empty [2];

    pose_transform transform (
        .clk(clk), .rst(rst), .scan_en(1'b0),
        .rotation(rotation), .translation(translation), .box_min(box_min), .box_max(box_max),
        .in_valid(point_valid), .in_point(point), .in_last(point_last), .in_ready(point_ready[0]),
        .out_valid(out_valid[0]), .out_point(out_point[0]), .out_keep(out_keep[0]), .out_last(out_last[0]),
        .out_ready(out_ready), .empty(transform_empty[0])
    );

    release13_pose_transform reference_transform (
        .clk(clk), .rst(rst),
        .rotation(rotation), .translation(translation), .box_min(box_min), .box_max(box_max),
        .in_valid(point_valid), .in_point(point), .in_last(point_last), .in_ready(point_ready[1]),
        .out_valid(out_valid[1]), .out_point(out_point[1]), .out_keep(out_keep[1]), .out_last(out_last[1]),
        .out_ready(out_ready), .empty(transform_empty[1])
    );

    // The pose changes only while the transform is empty and nothing is offered, as a configuration copy
    // waits for a drained boundary
    task automatic new_pose();
        for (int i = 0; i < 9; i++)
            rotation[16*i +: 16] = 16'($signed($urandom_range(16384)) - 8192);
        translation = {coordinate(), coordinate(), coordinate()};
        box_min = {20'($signed(-90000)), 20'($signed(-90000)), 20'($signed(-90000))};
        box_max = {20'd90000, 20'd90000, 20'd90000};
    endtask

    initial new_pose();

    int pose_changes = 0;

    always @(posedge clk) begin
        if (!point_valid || point_ready[0]) begin
            point_valid <= !quiet && $urandom_range(3) != 0;
            point <= {coordinate(), coordinate(), coordinate()};
            point_last <= $urandom_range(15) == 0;
        end
        out_ready <= $urandom_range(4) != 0;
        if (transform_empty[0] && !point_valid && $urandom_range(3) == 0) begin
            new_pose();
            pose_changes <= pose_changes + 1;
        end
    end

    // Comparison, on the falling edge, from the end of the first reset
    int mismatches = 0;
    int starts = 0;
    int unmatched = 0;
    int snapshots = 0;
    int clamped_packets = 0;
    int resets_idle = 0;
    int resets_busy = 0;
    int transform_points = 0;
    int transform_dropped = 0;
    bit compare = 1'b0;
    bit previous_rst = 1'b1;

    task automatic miss(input string what);
        mismatches++;
        if (mismatches <= 10)
            $display("mismatch at cycle %0d: %s", cycle, what);
    endtask

    always @(negedge clk) begin
        if (cycle > FIRST_RESET_CYCLES + 2)
            compare = 1'b1;
        if (compare) begin
            if (take[0] !== take[1]) miss("in_take");
            if (drop_pop[0] !== drop_pop[1]) miss("drop_pop");
            if (snapshot_load[0] !== snapshot_load[1]) miss("snapshot_load");
            if (snapshot_sums[0] !== snapshot_sums[1]) miss("snapshot_sums");
            if (snapshot_status[0] !== snapshot_status[1]) miss("snapshot_status");
            if (snapshot_clamped[0] !== snapshot_clamped[1]) miss("snapshot_clamped");
            if (scan_number[0] !== scan_number[1]) miss("scan_number");
            if (neu_empty[0] !== neu_empty[1]) miss("neu_empty");
            if (point_ready[0] !== point_ready[1]) miss("transform in_ready");
            if (out_valid[0] !== out_valid[1]) miss("transform out_valid");
            if (transform_empty[0] !== transform_empty[1]) miss("transform empty");
            if (out_valid[0] && {out_point[0], out_keep[0], out_last[0]} !== {out_point[1], out_keep[1], out_last[1]})
                miss("transform point, keep or last");

            if (!rst && neu_valid && take[0]) begin
                if (neu_match) starts++;
                else unmatched++;
            end
            if (!rst && snapshot_load[0]) begin
                snapshots++;
                if (snapshot_clamped[0]) clamped_packets++;
            end
            if (rst && !previous_rst) begin
                if (neu.token == '0) resets_idle++;
                else resets_busy++;
            end
            if (!rst && out_valid[0] && out_ready) begin
                transform_points++;
                if (!out_keep[0]) transform_dropped++;
            end
        end
        previous_rst = rst;
    end

    initial begin
        wait (cycle == RUN_CYCLES);
        @(negedge clk);
        $display("correspondences %0d, unmatched results %0d, snapshots %0d (%0d clamped)", starts, unmatched,
            snapshots, clamped_packets);
        $display("core resets with the unit idle %0d, in mid-correspondence %0d", resets_idle, resets_busy);
        $display("transformed points %0d (%0d outside the box), pose changes %0d", transform_points,
            transform_dropped, pose_changes);
        if (mismatches == 0 && starts > 1000 && snapshots > 50 && clamped_packets > 0 && resets_idle > 0 && resets_busy > 0
                && transform_points > 1000 && transform_dropped > 0) begin
            $display("REVIEW PASS");
        end else begin
            $display("REVIEW FAIL: %0d mismatches", mismatches);
            $error("gated units differ from release 1.3 or the run was too thin");
        end
        $finish;
    end

    initial begin
        #(WATCHDOG_CYCLES * 1.0);
        $display("REVIEW FAIL: time-out");
        $error("time-out");
        $finish;
    end

endmodule
