// Directed testbench of the clamp flag on the normal-equation unit and the sum output

`timescale 1ns/1ps

module flag_unit_tb;

    localparam int PACKET_BEATS = 28;
    localparam int STATUS_BEAT = 27;
    localparam int MAX_PACKETS = 32;
    localparam int OFFER_CYCLES = 100;
    localparam int PACKET_CYCLES = 400;
    localparam int RUN_CYCLES = 20000;
    localparam int RESET_CYCLES = 4;
    localparam int SCHEDULE_CYCLES = 40;
    localparam logic [3:0] TAG = 4'h9;
    localparam longint TOP_RAIL = 64'sd140737488355327;
    localparam longint BOTTOM_RAIL = -64'sd140737488355328;

    // Sample 10 ps before the edge, drive 100 ps after it
    localparam real HALF_PERIOD = 0.5;
    localparam real SAMPLE_SKEW = 0.01;
    localparam real DRIVE_DELAY = 0.1;

    // Packet index of the sums that the cases set
    localparam int H00 = 0;
    localparam int G2 = 23;
    localparam int G4 = 25;
    localparam int G5 = 26;

    logic clk = 1'b0;
    logic sample_clk = 1'b0;

    initial begin
        forever begin
            #(HALF_PERIOD - SAMPLE_SKEW) sample_clk = 1'b1;
            #(SAMPLE_SKEW) clk = 1'b1;
            #(HALF_PERIOD - SAMPLE_SKEW) sample_clk = 1'b0;
            #(SAMPLE_SKEW) clk = 1'b0;
        end
    end

    // Resets as the core applies them, the port's a cycle ahead of the unit's
    logic port_reset = 1'b1;
    logic rst = 1'b1;

    always @(posedge clk) begin
        rst <= port_reset;
    end

    // Units under test, wired as in result_path
    logic         in_valid = 1'b0;
    logic [59:0]  in_point = '0;
    logic [86:0]  in_surfel = '0;
    logic         in_match = 1'b0;
    logic         in_last = 1'b0;
    logic         in_take;
    logic [511:0] weight_table;
    logic         drop_pop;
    logic         snapshot_free;
    logic         snapshot_load;
    logic [1322:0] snapshot_sums;
    logic [55:0]  snapshot_status;
    logic         snapshot_clamped;
    logic [7:0]   scan_number;
    logic         neu_empty;
    logic [63:0]  sum_tdata;
    logic         sum_tvalid;
    logic         sum_tlast;
    logic         sum_tready = 1'b1;

    // Every entry holds 32,768, so the weight does not depend on the residual
    assign weight_table = {32{16'h8000}};

    normal_equation_unit neu (
        .clk              (clk),
        .rst              (rst),
        .scan_en          (1'b0),
        .in_valid         (in_valid),
        .in_point         (in_point),
        .in_surfel        (in_surfel),
        .in_match         (in_match),
        .in_overflow      (1'b0),
        .in_last          (in_last),
        .in_take          (in_take),
        .weight_shift     (5'd0),
        .weight_table     (weight_table),
        .config_tag       (TAG),
        .drop_count       (16'd0),
        .drop_pop         (drop_pop),
        .snapshot_free    (snapshot_free),
        .snapshot_load    (snapshot_load),
        .snapshot_sums    (snapshot_sums),
        .snapshot_status  (snapshot_status),
        .snapshot_clamped (snapshot_clamped),
        .scan_number      (scan_number),
        .neu_empty        (neu_empty)
    );

    sum_output output_stage (
        .clk              (clk),
        .rst              (rst),
        .port_reset       (port_reset),
        .scan_en          (1'b0),
        .snapshot_load    (snapshot_load),
        .snapshot_sums    (snapshot_sums),
        .snapshot_status  (snapshot_status),
        .snapshot_clamped (snapshot_clamped),
        .snapshot_free    (snapshot_free),
        .sum_tdata        (sum_tdata),
        .sum_tvalid       (sum_tvalid),
        .sum_tlast        (sum_tlast),
        .sum_tready       (sum_tready)
    );

    // Run state
    string test_name = "reset";
    bit failed = 1'b0;
    longint cycle = 0;

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
            $error("%s", reason);
            $finish;
        end
    endtask

    always @(posedge clk) begin
        cycle = cycle + 1;
        if (cycle > RUN_CYCLES) begin
            fail($sformatf("time-out after %0d cycles", RUN_CYCLES));
        end
    end

    // Terms of one correspondence
    // The point (400, 300, 100) mm meets a surfel at (400, 280, 80) mm with the normal (0, 8192, 8192),
    // which is not of unit length but keeps every product exact. The residual is 40 * 8192 / 1024 = 320
    // (20 mm), and the lever arms round (p x n) / 2^14 to (100, -200, 200). A lane adds w J_i J_j / 2^16 with
    // w = 32,768, so an H term is J_i J_j / 2 and a g term is 160 J_i. The mirrored surfel at
    // (400, 320, 120) mm gives the residual -320, the same H terms and the g terms negated.
    function automatic longint term(input int index);
        case (index)
            0: return 5000;
            1: return -10000;
            2: return 10000;
            3: return 0;
            4: return 409600;
            5: return 409600;
            6: return 20000;
            7: return -20000;
            8: return 0;
            9: return -819200;
            10: return -819200;
            11: return 20000;
            12: return 0;
            13: return 819200;
            14: return 819200;
            15: return 0;
            16: return 0;
            17: return 0;
            18: return 33554432;
            19: return 33554432;
            20: return 33554432;
            21: return 16000;
            22: return -32000;
            23: return 32000;
            24: return 0;
            25: return 1310720;
            26: return 1310720;
            default: return 0;
        endcase
    endfunction

    function automatic string sum_name(input int index);
        case (index)
            0: return "H00";
            1: return "H01";
            2: return "H02";
            3: return "H03";
            4: return "H04";
            5: return "H05";
            6: return "H11";
            7: return "H12";
            8: return "H13";
            9: return "H14";
            10: return "H15";
            11: return "H22";
            12: return "H23";
            13: return "H24";
            14: return "H25";
            15: return "H33";
            16: return "H34";
            17: return "H35";
            18: return "H44";
            19: return "H45";
            20: return "H55";
            default: return $sformatf("g%0d", index - 21);
        endcase
    endfunction

    // Expected packets, in order
    longint expected_sums [0:MAX_PACKETS-1][0:26];
    logic [63:0] expected_status [0:MAX_PACKETS-1];
    string expected_name [0:MAX_PACKETS-1];
    int expected_count = 0;
    int packets_since_reset = 0;

    // A scan of plus and minus results of each sign, and the final value of sum index where it is 0 or more
    task automatic expect_packet(input string name, input int plus, input int minus, input bit clamped,
                                 input int index, input longint final_value);
        if (expected_count >= MAX_PACKETS) begin
            fail($sformatf("more than %0d packets expected", MAX_PACKETS));
        end
        for (int i = 0; i < 27; i++) begin
            expected_sums[expected_count][i] = (i < 21) ? (plus + minus) * term(i) : (plus - minus) * term(i);
        end
        if (index >= 0) begin
            expected_sums[expected_count][index] = final_value;
        end
        packets_since_reset = packets_since_reset + 1;
        expected_status[expected_count] = {7'd0, clamped, TAG, 8'(packets_since_reset), 12'd0, 16'd0, 16'(plus + minus)};
        expected_name[expected_count] = name;
        expected_count = expected_count + 1;
    endtask

    // Sum sink
    logic [63:0] beats [0:PACKET_BEATS-1];
    int sink_beat = 0;
    int received = 0;
    bit held = 1'b0;
    logic [63:0] held_data;
    logic held_last;

    task automatic check_packet();
        logic [63:0] status;
        if (received >= expected_count) begin
            fail($sformatf("packet %0d arrived, but only %0d were expected", received, expected_count));
        end
        for (int i = 0; i < 27; i++) begin
            if (beats[i] !== 64'(expected_sums[received][i])) begin
                fail($sformatf("%s: %s is %0d, expected %0d", expected_name[received], sum_name(i),
                               $signed(beats[i]), expected_sums[received][i]));
            end
        end
        status = beats[STATUS_BEAT];
        if (status[56] !== expected_status[received][56]) begin
            fail($sformatf("%s: clamp flag %b, expected %b", expected_name[received], status[56],
                           expected_status[received][56]));
        end else if (status[63:57] !== 7'd0) begin
            fail($sformatf("%s: status bits 63:57 are %b, not 0", expected_name[received], status[63:57]));
        end else if (status !== expected_status[received]) begin
            fail($sformatf("%s: status word %h, expected %h", expected_name[received], status,
                           expected_status[received]));
        end
        $display("%s: clamp flag %b", expected_name[received], status[56]);
        received = received + 1;
    endtask

    always @(posedge sample_clk) begin
        if (!rst && $isunknown({sum_tvalid, sum_tlast, in_take, snapshot_load})) begin
            fail($sformatf("unknown control: sum_tvalid %b sum_tlast %b in_take %b snapshot_load %b",
                           sum_tvalid, sum_tlast, in_take, snapshot_load));
        end

        // A reset loses the packet in flight
        if (port_reset || rst) begin
            if (sum_tvalid !== 1'b0 || sum_tlast !== 1'b0) begin
                fail($sformatf("sum_tvalid %b sum_tlast %b in reset", sum_tvalid, sum_tlast));
            end
            sink_beat = 0;
            held = 1'b0;
        end else begin
            if (held && (sum_tvalid !== 1'b1 || sum_tdata !== held_data || sum_tlast !== held_last)) begin
                fail("sum beat changed before it was taken");
            end
            if (sum_tvalid === 1'b1 && sum_tready === 1'b1) begin
                if (sum_tlast !== (sink_beat == STATUS_BEAT)) begin
                    fail($sformatf("sum_tlast %b on beat %0d", sum_tlast, sink_beat));
                end
                beats[sink_beat] = sum_tdata;
                if (sink_beat == STATUS_BEAT) begin
                    check_packet();
                    sink_beat = 0;
                end else begin
                    sink_beat = sink_beat + 1;
                end
            end
            held = (sum_tvalid === 1'b1) && (sum_tready !== 1'b1);
            held_data = sum_tdata;
            held_last = sum_tlast;
        end
    end

    // Stimulus steps
    task automatic step();
        @(posedge clk);
        #(DRIVE_DELAY);
    endtask

    task automatic steps(input int count);
        repeat (count) begin
            step();
        end
    endtask

    // One result with the error +20 mm (sign 1) or -20 mm (sign -1) on y and z, and the cycles it waited
    task automatic offer(input int sign, input bit matched, input bit last, output int waited);
        logic signed [12:0] error;
        bit taken;
        error = (sign < 0) ? -13'sd20 : 13'sd20;
        in_point = {20'sd100, 20'sd300, 20'sd400};
        in_surfel = {16'sd8192, 16'sd8192, 16'sd0, 13'sd100 - error, 13'sd300 - error, 13'sd400};
        in_match = matched;
        in_last = last;
        in_valid = 1'b1;
        waited = 0;
        taken = 1'b0;
        while (!taken) begin
            @(posedge sample_clk);
            taken = (in_take === 1'b1);
            step();
            if (!taken) begin
                waited = waited + 1;
                if (waited > OFFER_CYCLES) begin
                    fail($sformatf("result not taken within %0d cycles", OFFER_CYCLES));
                end
            end
        end
        in_valid = 1'b0;
        in_match = 1'b0;
        in_last = 1'b0;
    endtask

    task automatic result(input int sign, input bit last);
        int waited;
        offer(sign, 1'b1, last, waited);
    endtask

    task automatic wait_packets();
        int waited;
        waited = 0;
        while (received < expected_count) begin
            step();
            waited = waited + 1;
            if (waited > PACKET_CYCLES) begin
                fail($sformatf("packet %0d not received within %0d cycles", received, PACKET_CYCLES));
            end
        end
        steps(2);
    endtask

    task automatic core_reset();
        port_reset = 1'b1;
        steps(RESET_CYCLES);
        port_reset = 1'b0;
        step();
        packets_since_reset = 0;
    endtask

    // A stored sum set directly, after the previous clear and before the scan writes it
    task automatic preset(input int index, input longint value);
        case (index)
            H00: neu.lane0.sum[0].value = value[48:0];
            G2: neu.lane0.sum[8].value = value[48:0];
            G4: neu.lane1.sum[8].value = value[48:0];
            G5: neu.lane2.sum[8].value = value[48:0];
            default: fail($sformatf("no preset for %s", sum_name(index)));
        endcase
    endtask

    // A clamp that only a lane reads: the first result takes the sum one past a rail, and the TLAST
    // result's read at token 27 clamps it and brings it back in range
    task automatic lane_clamp(input string name, input int index, input bit bottom);
        longint size;
        size = term(index);
        test_name = "lane clamps";
        if (bottom) begin
            preset(index, BOTTOM_RAIL + size - 1);
            expect_packet(name, 1, 1, 1'b1, index, BOTTOM_RAIL + size);
            result(-1, 1'b0);
            result(1, 1'b1);
        end else begin
            preset(index, TOP_RAIL - size + 1);
            expect_packet(name, 1, 1, 1'b1, index, TOP_RAIL - size);
            result(1, 1'b0);
            result(-1, 1'b1);
        end
        wait_packets();
    endtask

    // One result whose add takes the sum one past a rail (past 1) or exactly onto it (past 0)
    task automatic output_clamp(input string name, input int index, input bit bottom, input int past);
        longint size;
        size = term(index);
        test_name = (past != 0) ? "sum output clamps" : "rails";
        if (bottom) begin
            preset(index, BOTTOM_RAIL + size - past);
            expect_packet(name, 0, 1, past != 0, index, BOTTOM_RAIL);
            result(-1, 1'b1);
        end else begin
            preset(index, TOP_RAIL - size + past);
            expect_packet(name, 1, 0, past != 0, index, TOP_RAIL);
            result(1, 1'b1);
        end
        wait_packets();
    endtask

    initial begin
        int waited;

        steps(RESET_CYCLES);
        core_reset();

        // one correspondence, no clamp
        test_name = "terms";
        expect_packet("one correspondence", 1, 0, 1'b0, -1, 0);
        result(1, 1'b1);
        wait_packets();

        // each lane alone, at the TLAST result's read at token 27
        lane_clamp("lane 0 alone at token 27 (g2)", G2, 1'b0);
        lane_clamp("lane 1 alone at token 27 (g4)", G4, 1'b0);
        lane_clamp("lane 2 alone at token 27 (g5)", G5, 1'b0);

        // no match right after a flagged scan
        test_name = "no match";
        expect_packet("no match after a flagged scan", 0, 0, 1'b0, -1, 0);
        offer(1, 1'b0, 1'b0, waited);
        offer(1, 1'b0, 1'b0, waited);
        offer(1, 1'b0, 1'b1, waited);
        wait_packets();

        lane_clamp("lane 1 alone at token 27, bottom rail (g4)", G4, 1'b1);

        // the sum output's own read, at the load and at the last beat
        output_clamp("sum output alone at sum 0 (H00)", H00, 1'b0, 1);
        output_clamp("sum output alone at sum 26 (g5)", G5, 1'b0, 1);
        output_clamp("sum output alone at sum 23, bottom rail (g2)", G2, 1'b1, 1);

        // sums that land on a rail exactly
        output_clamp("g5 exactly on the top rail", G5, 1'b0, 0);
        output_clamp("g2 exactly on the bottom rail", G2, 1'b1, 0);

        // back to back, the flagged packet waiting while the next scan runs
        test_name = "back to back";
        sum_tready = 1'b0;
        preset(G2, TOP_RAIL - term(G2) + 1);
        expect_packet("flagged scan waiting (g2)", 1, 1, 1'b1, G2, TOP_RAIL - term(G2));
        result(1, 1'b0);
        result(-1, 1'b1);
        expect_packet("clean scan after a flagged one", 1, 0, 1'b0, -1, 0);
        result(1, 1'b1);
        steps(SCHEDULE_CYCLES);
        if (received != expected_count - 2 || neu.close_pending !== 1'b1) begin
            fail("the second scan did not wait behind the held packet");
        end
        sum_tready = 1'b1;
        wait_packets();

        // and a clean packet waiting while a flagged scan runs
        sum_tready = 1'b0;
        expect_packet("clean scan waiting", 1, 0, 1'b0, -1, 0);
        result(1, 1'b1);
        while (sum_tvalid !== 1'b1) begin
            step();
        end
        preset(G4, TOP_RAIL - term(G4) + 1);
        expect_packet("flagged scan after a clean one (g4)", 1, 1, 1'b1, G4, TOP_RAIL - term(G4));
        result(1, 1'b0);
        result(-1, 1'b1);
        steps(SCHEDULE_CYCLES);
        if (received != expected_count - 2 || neu.clamp_seen !== 1'b1) begin
            fail("the second scan's clamp was not seen while the first packet waited");
        end
        sum_tready = 1'b1;
        wait_packets();

        // core reset in mid-scan after a clamp, and a result in the first cycle after it
        test_name = "core reset";
        preset(G2, TOP_RAIL - term(G2) + 1);
        result(1, 1'b0);
        result(-1, 1'b0);
        steps(SCHEDULE_CYCLES);
        if (neu.clamp_seen !== 1'b1) begin
            fail("the clamp before the reset was not seen");
        end
        core_reset();
        expect_packet("first scan after a reset in mid-scan", 1, 0, 1'b0, -1, 0);
        offer(1, 1'b1, 1'b1, waited);
        if (waited != 0) begin
            fail($sformatf("the result offered in the first cycle after the reset waited %0d cycles", waited));
        end
        wait_packets();

        // core reset during a flagged packet
        preset(H00, TOP_RAIL - term(H00) + 1);
        result(1, 1'b1);
        while (sink_beat < 10) begin
            step();
        end
        core_reset();
        expect_packet("first scan after a reset during a packet", 1, 0, 1'b0, -1, 0);
        offer(1, 1'b1, 1'b1, waited);
        if (waited != 0) begin
            fail($sformatf("the result offered in the first cycle after the reset waited %0d cycles", waited));
        end
        wait_packets();

        steps(SCHEDULE_CYCLES);
        if (received != expected_count || sink_beat != 0) begin
            fail($sformatf("%0d packets received of %0d, %0d beats left over", received, expected_count, sink_beat));
        end else if (!failed) begin
            $display("packets %0d", received);
            $display("BENCH PASS");
            $finish;
        end
    end

endmodule
