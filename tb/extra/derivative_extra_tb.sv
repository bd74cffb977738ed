// Extra testbench of the derivative: status flags and tags on the ring, and a map request that races a scan

`timescale 1ns/1ps

`ifndef BENCH_TOP
`define BENCH_TOP fomalhaut_icp_l5
`endif

module derivative_extra_tb;

    localparam int MAX_POINTS = 512;
    localparam int MAX_BEATS = 4608;
    localparam int MAX_SUM_WORDS = 2048;
    localparam int MAX_SCANS = 128;
    localparam int MAX_EXPECTED = 16;
    localparam int PACKET_BEATS = 28;
    localparam int STATUS_BEAT = 27;
    localparam int MAP_LAST_BEAT = 4223;
    localparam int SEGMENT_BYTES = 117;
    localparam int STALL_CYCLES = 30000;
    localparam int RESET_CYCLES = 8;
    localparam int RING_RESET_EDGES = 4;
    localparam int STATUS_ATTEMPTS = 12;

    // Ports are sampled 10 ps before the clock edge and driven 50 ps (sources) or 100 ps (scenario) after it.
    localparam real SAMPLE_SKEW = 0.01;
    localparam real DRIVE_DELAY = 0.05;
    localparam real STEP_DELAY = 0.1;
    localparam real RING_DRIVE_DELAY = 1.0;
    localparam real RING_PHASE = 3.137;

    // Status byte 114
    localparam logic [7:0] MAP_VALID = 8'h01;
    localparam logic [7:0] MAP_ERROR = 8'h02;
    localparam logic [7:0] CONFIGURED = 8'h04;
    localparam logic [7:0] COPY_BUSY = 8'h08;
    localparam logic [7:0] REFUSED = 8'h10;
    localparam logic [7:0] SHADOW_VALID = 8'h20;

    // Clocks and their sampling copies
    real period_ns = 0.709;
    real ring_period_ns = 10.0;
    real clk_high_ns;
    real clk_low_ns;
    logic clk = 1'b0;
    logic sample_clk = 1'b0;
    logic ring_clk = 1'b0;
    logic ring_sample_clk = 1'b0;

    initial begin
        int period_ps;
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 0.709;
        end
        period_ps = $rtoi(period_ns * 1000.0 + 0.5);
        clk_high_ns = (period_ps / 2) / 1000.0;
        clk_low_ns = (period_ps - period_ps / 2) / 1000.0;
        forever begin
            #(clk_low_ns - SAMPLE_SKEW) sample_clk = 1'b1;
            #(SAMPLE_SKEW) clk = 1'b1;
            #(clk_high_ns - SAMPLE_SKEW) sample_clk = 1'b0;
            #(SAMPLE_SKEW) clk = 1'b0;
        end
    end

    initial begin
        #(RING_PHASE);
        forever begin
            #(ring_period_ns / 2.0 - SAMPLE_SKEW) ring_sample_clk = 1'b1;
            #(SAMPLE_SKEW) ring_clk = 1'b1;
            #(ring_period_ns / 2.0 - SAMPLE_SKEW) ring_sample_clk = 1'b0;
            #(SAMPLE_SKEW) ring_clk = 1'b0;
        end
    end

    // Ports
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [63:0]  pt_tdata;
    logic         pt_tvalid;
    logic         pt_tlast;
    logic         pt_tready;
    logic [127:0] map_tdata;
    logic         map_tvalid;
    logic         map_tlast;
    logic         map_tready;
    logic [63:0]  sum_tdata;
    logic         sum_tvalid;
    logic         sum_tlast;
    logic         sum_tready = 1'b0;
    logic [7:0]   ring_in = 8'd0;
    logic         ring_shift = 1'b0;
    logic         ring_update = 1'b0;
    logic         ring_capture = 1'b0;
    logic [7:0]   ring_out;
    logic [15:0]  scan_out;

    `BENCH_TOP dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .pt_tdata     (pt_tdata),
        .pt_tvalid    (pt_tvalid),
        .pt_tlast     (pt_tlast),
        .pt_tready    (pt_tready),
        .map_tdata    (map_tdata),
        .map_tvalid   (map_tvalid),
        .map_tlast    (map_tlast),
        .map_tready   (map_tready),
        .sum_tdata    (sum_tdata),
        .sum_tvalid   (sum_tvalid),
        .sum_tlast    (sum_tlast),
        .sum_tready   (sum_tready),
        .ring_in      (ring_in),
        .ring_shift   (ring_shift),
        .ring_update  (ring_update),
        .ring_capture (ring_capture),
        .ring_out     (ring_out),
        .scan_en      (1'b0),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // Run state
    string test_name = "";
    string case_dir = "tests/cases/conflicts/";
    string waiting_for = "the start";
    bit failed = 1'b0;
    longint cycle = 0;
    longint watchdog_cycles = 120000;
    longint last_progress = 0;

    task automatic fail(input string reason);
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
            $error("%s", reason);
            $finish;
        end
    endtask

    // Test data
    logic [67:0]  point_words [0:MAX_POINTS-1];
    logic [131:0] map_words [0:MAX_BEATS-1];
    logic [67:0]  sum_words [0:MAX_SUM_WORDS-1];
    logic [8:0]   config_bytes [0:SEGMENT_BYTES];
    int point_count = 0;
    int scan_count = 0;
    int scan_first [0:MAX_SCANS];
    int packet_count = 0;
    int map_beats = 0;

    task automatic need_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot read %s", path));
        end else begin
            $fclose(handle);
        end
    endtask

    task automatic load_case();
        string path;
        int lines;

        path = {case_dir, "points.hex"};
        need_file(path);
        for (int i = 0; i < MAX_POINTS; i++) begin
            point_words[i] = '0;
        end
        $readmemh(path, point_words);
        point_count = -1;
        for (int i = 0; i < MAX_POINTS && point_count < 0; i++) begin
            if ($isunknown(point_words[i])) begin
                fail($sformatf("%s line %0d does not read as hex", path, i));
            end else if (point_words[i][67]) begin
                point_count = i;
            end
        end
        if (point_count < 0) begin
            fail($sformatf("%s has no end line within %0d lines", path, MAX_POINTS));
        end
        scan_count = 0;
        scan_first[0] = 0;
        for (int i = 0; i < point_count && scan_count < MAX_SCANS; i++) begin
            if (point_words[i][64]) begin
                scan_count = scan_count + 1;
                scan_first[scan_count] = i + 1;
            end
        end

        path = {case_dir, "sums.hex"};
        need_file(path);
        for (int i = 0; i < MAX_SUM_WORDS; i++) begin
            sum_words[i] = '0;
        end
        $readmemh(path, sum_words);
        lines = -1;
        for (int i = 0; i < MAX_SUM_WORDS && lines < 0; i++) begin
            if ($isunknown(sum_words[i])) begin
                fail($sformatf("%s line %0d does not read as hex", path, i));
            end else if (sum_words[i][67]) begin
                lines = i;
            end
        end
        packet_count = (lines < 0) ? 0 : lines / PACKET_BEATS;
        if (packet_count != scan_count) begin
            fail($sformatf("%s has %0d packets for %0d scans", path, packet_count, scan_count));
        end

        path = {case_dir, "cfgA.hex"};
        need_file(path);
        for (int k = 0; k <= SEGMENT_BYTES; k++) begin
            config_bytes[k] = 9'h100;
        end
        $readmemh(path, config_bytes);
        for (int k = 0; k < SEGMENT_BYTES; k++) begin
            if ($isunknown(config_bytes[k]) || config_bytes[k][8]) begin
                fail($sformatf("%s has no readable byte %0d", path, k));
            end
        end

        path = {case_dir, "mapA.hex"};
        need_file(path);
        for (int i = 0; i < MAX_BEATS; i++) begin
            map_words[i] = '0;
        end
        $readmemh(path, map_words);
        map_beats = -1;
        for (int i = 0; i < MAX_BEATS && map_beats < 0; i++) begin
            if ($isunknown(map_words[i])) begin
                fail($sformatf("%s line %0d does not read as hex", path, i));
            end else if (map_words[i][131]) begin
                map_beats = i;
            end
        end
        if (map_beats != MAP_LAST_BEAT + 1 || !map_words[MAP_LAST_BEAT][128]) begin
            fail($sformatf("%s is not a map of %0d beats with TLAST on the last", path, MAP_LAST_BEAT + 1));
        end
    endtask

    // Shadow bits of bytes 0 to 113
    function automatic logic [7:0] used_bits(input int k);
        if (k == 0) begin
            return 8'h0f;
        end else if (k >= 19 && k <= 45 && (k - 19) % 3 == 2) begin
            return 8'h0f;
        end else if (k == 49) begin
            return 8'h1f;
        end else begin
            return 8'hff;
        end
    endfunction

    // Point and map sources
    logic        point_restart = 1'b0;
    logic [31:0] point_start = 32'd0;
    logic [31:0] point_end = 32'd0;
    logic [31:0] point_index;
    logic        map_restart = 1'b0;
    logic [31:0] map_end = 32'd0;
    logic [31:0] map_index;

    stream_source #(
        .DRIVE_DELAY (DRIVE_DELAY)
    ) point_source (
        .clk         (clk),
        .sample_clk  (sample_clk),
        .restart     (point_restart),
        .start_index (point_start),
        .end_index   (point_end),
        .gap_percent (7'd0),
        .seed        (32'd1),
        .tready      (pt_tready),
        .tvalid      (pt_tvalid),
        .index       (point_index)
    );

    stream_source #(
        .DRIVE_DELAY (DRIVE_DELAY)
    ) map_source (
        .clk         (clk),
        .sample_clk  (sample_clk),
        .restart     (map_restart),
        .start_index (32'd0),
        .end_index   (map_end),
        .gap_percent (7'd0),
        .seed        (32'd1),
        .tready      (map_tready),
        .tvalid      (map_tvalid),
        .index       (map_index)
    );

    assign pt_tdata = (point_index < MAX_POINTS) ? point_words[point_index][63:0] : 64'd0;
    assign pt_tlast = (point_index < MAX_POINTS) ? point_words[point_index][64] : 1'b0;
    assign map_tdata = (map_index < MAX_BEATS) ? map_words[map_index][127:0] : 128'd0;
    assign map_tlast = (map_index < MAX_BEATS) ? map_words[map_index][128] : 1'b0;

    // Port history
    logic [2:0] reset_seen = 3'b111;
    bit x_armed = 1'b0;
    bit unconfigured = 1'b1;
    bit map_good = 1'b0;
    int map_beat = 0;
    bit in_scan = 1'b0;
    int points_taken = 0;
    int loads_done = 0;
    longint map_last_cycle = -1;
    longint point_cycle = -1;
    longint map_ready_cycle = -1;

    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // Port checks
    always @(posedge sample_clk) begin
        bit point_taken;
        bit map_taken;
        bit map_good_before;

        if (x_armed && $isunknown({pt_tready, map_tready, sum_tvalid, sum_tlast})) begin
            fail($sformatf("unknown control output: pt_tready %b map_tready %b sum_tvalid %b sum_tlast %b",
                           pt_tready, map_tready, sum_tvalid, sum_tlast));
        end

        // No transfer in reset
        if (!reset_seen[1]) begin
            if (pt_tready !== 1'b0 || map_tready !== 1'b0 || sum_tvalid !== 1'b0 || sum_tlast !== 1'b0) begin
                fail($sformatf("pt_tready %b map_tready %b sum_tvalid %b sum_tlast %b while the synchronized reset is asserted",
                               pt_tready, map_tready, sum_tvalid, sum_tlast));
            end
            x_armed = 1'b1;
            map_good = 1'b0;
            map_beat = 0;
            in_scan = 1'b0;
        end

        // A load waits for the drained boundary after the open scan's TLAST point
        if (map_tready === 1'b1 && in_scan) begin
            fail("map_tready high while a scan is open");
        end
        if (map_tready === 1'b1 && map_ready_cycle < 0) begin
            map_ready_cycle = cycle;
        end

        // Points need a valid map and a configuration
        if (x_armed && unconfigured && pt_tready === 1'b1) begin
            fail("pt_tready high while the core has no configuration");
        end

        point_taken = (pt_tvalid === 1'b1) && (pt_tready === 1'b1);
        map_taken = (map_tvalid === 1'b1) && (map_tready === 1'b1);
        map_good_before = map_good;

        if (map_taken) begin
            if (map_tlast) begin
                map_good = (map_beat == MAP_LAST_BEAT);
                map_beat = 0;
                map_last_cycle = cycle;
                loads_done = loads_done + 1;
            end else begin
                map_good = 1'b0;
                map_beat = map_beat + 1;
            end
            last_progress = cycle;
        end

        if (point_taken) begin
            if (!map_good_before || map_taken) begin
                fail($sformatf("point %0d taken while the map is not valid", point_index));
            end
            in_scan = !pt_tlast;
            points_taken = points_taken + 1;
            point_cycle = cycle;
            last_progress = cycle;
        end

        reset_seen = {reset_seen[1:0], rst_n};
    end

    always @(posedge ring_sample_clk) begin
        if (ring_rst_n === 1'b1 && $isunknown(ring_out)) begin
            fail($sformatf("unknown ring_out %b", ring_out));
        end
    end

    // Sum sink
    // A packet can carry a configuration tag other than the case's, which changes its status word alone.
    int expected_packet [0:MAX_EXPECTED-1];
    logic [3:0] expected_tag [0:MAX_EXPECTED-1];
    int expected_write = 0;
    int expected_read = 0;
    int sink_beat = 0;
    int scan_number = 0;

    task automatic expect_packet(input int packet, input logic [3:0] tag);
        if (packet >= packet_count) begin
            fail($sformatf("the run needs packet %0d, sums.hex holds %0d", packet, packet_count));
        end else if (expected_write - expected_read >= MAX_EXPECTED) begin
            fail("too many packets expected at once");
        end else begin
            expected_packet[expected_write % MAX_EXPECTED] = packet;
            expected_tag[expected_write % MAX_EXPECTED] = tag;
            expected_write = expected_write + 1;
        end
    endtask

    always @(posedge sample_clk) begin
        int packet;
        logic [63:0] wanted;

        if (rst_n !== 1'b1) begin
            sink_beat = 0;
            scan_number = 0;
            expected_read = expected_write;
        end else if (sum_tvalid === 1'b1 && sum_tready === 1'b1) begin
            if (expected_read == expected_write) begin
                fail($sformatf("sum beat %h arrived with no packet expected", sum_tdata));
            end else begin
                packet = expected_packet[expected_read % MAX_EXPECTED];
                wanted = sum_words[packet * PACKET_BEATS + sink_beat][63:0];
                if (sink_beat == STATUS_BEAT) begin
                    wanted[51:44] = 8'(scan_number + 1);
                    wanted[55:52] = expected_tag[expected_read % MAX_EXPECTED];
                end
                if (sum_tdata !== wanted) begin
                    $display("scan %0d beat %0d: got %h, expected %h", packet, sink_beat, sum_tdata, wanted);
                    fail($sformatf("sum mismatch in scan %0d beat %0d", packet, sink_beat));
                end else if (sum_tlast !== (sink_beat == STATUS_BEAT)) begin
                    fail($sformatf("sum_tlast %b on beat %0d of scan %0d", sum_tlast, sink_beat, packet));
                end
                last_progress = cycle;
                sink_beat = sink_beat + 1;
                if (sink_beat == PACKET_BEATS) begin
                    sink_beat = 0;
                    scan_number = scan_number + 1;
                    expected_read = expected_read + 1;
                end
            end
        end
    end

    always @(posedge clk) begin
        #(DRIVE_DELAY);
        sum_tready = (rst_n === 1'b1);
    end

    // Watchdogs
    always @(posedge clk) begin
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog after %0d cycles, waiting for %s", cycle, waiting_for));
        end else if (cycle - last_progress > STALL_CYCLES) begin
            fail($sformatf("no progress for %0d cycles, waiting for %s", STALL_CYCLES, waiting_for));
        end
    end

    // Scenario steps
    task automatic step();
        @(posedge clk);
        #(STEP_DELAY);
    endtask

    task automatic steps(input int count);
        repeat (count) step();
    endtask

    task automatic restart_points(input int first, input int last);
        point_start = first;
        point_end = last;
        point_restart = 1'b1;
        step();
        point_restart = 1'b0;
    endtask

    task automatic restart_map();
        map_end = map_beats;
        map_restart = 1'b1;
        step();
        map_restart = 1'b0;
    endtask

    task automatic wait_points(input int index, input string what);
        waiting_for = what;
        while (point_index < index) begin
            step();
        end
    endtask

    task automatic wait_loads(input int count, input string what);
        waiting_for = what;
        while (loads_done < count) begin
            step();
        end
    endtask

    task automatic wait_packets(input int count, input string what);
        waiting_for = what;
        while (scan_number < count) begin
            step();
        end
    endtask

    task automatic core_reset();
        rst_n = 1'b0;
        steps(RESET_CYCLES);
        rst_n = 1'b1;
        step();
    endtask

    // Ring driver
    logic [7:0] segment_read [0:SEGMENT_BYTES-1];
    logic [7:0] control_byte;

    function automatic logic [7:0] segment_byte(input int k);
        return (k == 0) ? control_byte : config_bytes[k][7:0];
    endfunction

    task automatic ring_edges(input int count);
        repeat (count) @(posedge ring_clk);
        #(RING_DRIVE_DELAY);
        last_progress = cycle;
    endtask

    task automatic ring_reset_pulse();
        ring_rst_n = 1'b0;
        ring_edges(RING_RESET_EDGES);
        ring_rst_n = 1'b1;
        ring_edges(2);
    endtask

    task automatic ring_shift_config();
        for (int k = SEGMENT_BYTES - 1; k >= 0; k--) begin
            ring_in = segment_byte(k);
            ring_shift = 1'b1;
            ring_edges(1);
        end
        ring_shift = 1'b0;
        ring_in = 8'd0;
    endtask

    task automatic ring_pulse_update();
        ring_update = 1'b1;
        ring_edges(1);
        ring_update = 1'b0;
    endtask

    // ring_out is segment byte 116, so a capture is followed by 117 shifts that recirculate the segment.
    task automatic ring_read();
        ring_capture = 1'b1;
        ring_edges(1);
        ring_capture = 1'b0;
        for (int k = SEGMENT_BYTES - 1; k >= 0; k--) begin
            segment_read[k] = ring_out;
            ring_in = ring_out;
            ring_shift = 1'b1;
            ring_edges(1);
        end
        ring_shift = 1'b0;
        ring_in = 8'd0;
    endtask

    task automatic check_status(input int index, input logic [7:0] mask, input logic [7:0] value,
                                input string what);
        if ((segment_read[index] & mask) !== value) begin
            fail($sformatf("%s: status byte %0d is %h, expected %h under mask %h", what, index,
                           segment_read[index], value, mask));
        end
    endtask

    task automatic check_shadow(input string what);
        for (int k = 0; k < 114; k++) begin
            if (segment_read[k] !== (segment_byte(k) & used_bits(k))) begin
                fail($sformatf("%s: segment byte %0d is %h, expected %h", what, k, segment_read[k],
                               segment_byte(k) & used_bits(k)));
            end
        end
    endtask

    // The status copy lags the core, so it is read until it shows the value.
    task automatic wait_status(input int index, input logic [7:0] mask, input logic [7:0] value,
                               input string what);
        bit seen;
        seen = 1'b0;
        waiting_for = what;
        for (int attempt = 0; attempt < STATUS_ATTEMPTS && !seen; attempt++) begin
            ring_read();
            seen = ((segment_read[index] & mask) === value);
        end
        if (!seen) begin
            check_status(index, mask, value, what);
        end
    endtask

    // Loads the configuration as the CPU does and waits until the core holds it
    task automatic load_config(input logic [7:0] control, input logic [7:0] flags, input string what);
        control_byte = control;
        wait_status(114, COPY_BUSY, 8'h00, {what, ": copy busy clear before the update"});
        ring_shift_config();
        ring_pulse_update();
        unconfigured = 1'b0;
        ring_read();
        check_status(114, REFUSED | SHADOW_VALID, SHADOW_VALID, {what, ": update taken"});
        check_shadow({what, ": shadow after the update"});
        wait_status(114, COPY_BUSY, 8'h00, {what, ": copy busy clear after the update"});
        check_status(114, 8'hff, flags | CONFIGURED | SHADOW_VALID, {what, ": status after the copy"});
        check_status(116, 8'hff, control & 8'h0f, {what, ": tag in force"});
        check_shadow({what, ": shadow after the copy"});
    endtask

    // Both resets from power-up, the core's released first
    task automatic power_on();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        steps(RESET_CYCLES);
        rst_n = 1'b1;
        ring_edges(RING_RESET_EDGES);
        ring_rst_n = 1'b1;
        ring_edges(2);
    endtask

    task automatic finish_run();
        waiting_for = "the end of the run";
        steps(400);
        if (expected_read != expected_write) begin
            fail($sformatf("%0d packets still expected", expected_write - expected_read));
        end else if (sink_beat != 0) begin
            fail($sformatf("a packet stopped after %0d beats", sink_beat));
        end else if (!failed) begin
            $display("BENCH PASS");
            $finish;
        end
    endtask

    // Status flags and tags
    // Tags 5 and 14 set every tag bit once and clear it once, and bits 7:4 of their control bytes are set as
    // well, which the ring ignores. The scan is lone scan 3 of the case.
    localparam logic [7:0] FIRST_CONTROL = 8'hc5;
    localparam logic [7:0] LAST_CONTROL = 8'h3e;
    localparam int TAG_SCAN = 3;
    localparam int REFUSED_POINT_CYCLES = 1000;

    task automatic run_config_status();
        if (scan_first[TAG_SCAN + 1] != scan_first[TAG_SCAN] + 1) begin
            fail($sformatf("scan %0d of the case is not a single point", TAG_SCAN));
        end
        power_on();

        // Nothing held after power-up
        wait_status(114, COPY_BUSY, 8'h00, "copy busy clear after power-up");
        check_status(114, 8'hff, 8'h00, "status after power-up");
        check_status(115, 8'hff, 8'h00, "scan number after power-up");
        check_status(116, 8'hff, 8'h00, "tag in force after power-up");

        // A valid map without a configuration takes no point
        // The ring tasks end on ring_clk's phase, and a restart must come just after a clk edge, or the source
        // sees it at two edges.
        step();
        restart_map();
        restart_points(scan_first[TAG_SCAN], scan_first[TAG_SCAN + 1]);
        wait_loads(1, "the map load without a configuration");
        steps(REFUSED_POINT_CYCLES);
        if (points_taken != 0) begin
            fail("a point was taken while the core had no configuration");
        end
        wait_status(114, MAP_VALID, MAP_VALID, "map valid without a configuration");
        check_status(114, 8'hff, MAP_VALID, "status with a map and no configuration");
        check_status(116, 8'hff, 8'h00, "tag in force with no configuration");

        // The waiting point runs once the configuration has been copied
        expect_packet(TAG_SCAN, FIRST_CONTROL[3:0]);
        load_config(FIRST_CONTROL, MAP_VALID, "first configuration");
        wait_packets(1, "the packet of the lone scan");
        wait_status(115, 8'hff, 8'h01, "scan number of the lone scan's packet");

        // After a ring reset the shadow is not valid, so a core reset leaves the core without a configuration.
        ring_reset_pulse();
        ring_read();
        check_shadow("capture right after the ring reset");
        check_status(114, REFUSED | SHADOW_VALID, 8'h00, "capture right after the ring reset");
        core_reset();
        unconfigured = 1'b1;
        wait_status(114, 8'hff, 8'h00, "status after the core reset");
        check_status(115, 8'hff, 8'h00, "scan number after the core reset");
        check_status(116, 8'hff, 8'h00, "tag in force after the core reset");

        // A shadow offered again by mistake would be in the core by the next capture.
        ring_read();
        check_status(114, 8'hff, 8'h00, "status a capture after the core reset");
        check_status(116, 8'hff, 8'h00, "tag in force a capture after the core reset");

        load_config(LAST_CONTROL, 8'h00, "configuration after both resets");
        finish_run();
    endtask

    // Map request against the first point of a scan
    // A few cycles after a load's TLAST beat the hold ends and pt_tready rises. A map request that reaches the
    // block just as the hold ends meets a point that the registered pt_tready still takes, and the load must
    // then wait for that scan's TLAST point. The request is offered at several distances from the TLAST beat,
    // so that one of them lands in that cycle. Each scan is a pair scan of the case, whose TLAST point the
    // source holds back for a while.
    localparam int RACE_FIRST_SCAN = 9;
    localparam int RACE_NEAREST = 3;
    localparam int RACE_FARTHEST = 6;
    localparam int HELD_TLAST_CYCLES = 40;

    task automatic run_map_race();
        int scan;
        int first;
        longint request_cycle;
        longint first_cycle;
        longint last_cycle;
        scan = RACE_FIRST_SCAN;
        if (scan + RACE_FARTHEST - RACE_NEAREST >= scan_count) begin
            fail("the case has too few scans for the race");
        end
        power_on();
        load_config(config_bytes[0][7:0], 8'h00, "configuration before the first load");
        step();

        restart_points(scan_first[scan], scan_first[scan] + 1);
        restart_map();
        wait_loads(1, "the first load");

        // The nearest distance comes last, because its load starts before the scan.
        for (int distance = RACE_FARTHEST; distance >= RACE_NEAREST; distance--) begin
            first = scan_first[scan];
            if (scan_first[scan + 1] != first + 2) begin
                fail($sformatf("scan %0d of the case is not a pair", scan));
            end
            expect_packet(scan, config_bytes[0][3:0]);
            waiting_for = "the cycle of the map request";
            if (cycle > map_last_cycle + distance - 1) begin
                fail($sformatf("the map request came later than %0d cycles after the TLAST beat", distance));
            end
            while (cycle < map_last_cycle + distance - 1) begin
                step();
            end
            map_ready_cycle = -1;
            request_cycle = cycle + 1;
            restart_map();

            wait_points(first + 1, "the first point of the racing scan");
            first_cycle = point_cycle;
            steps(HELD_TLAST_CYCLES);
            point_end = first + 2;
            wait_points(first + 2, "the TLAST point of the racing scan");
            last_cycle = point_cycle;
            wait_packets(scan - RACE_FIRST_SCAN + 1, $sformatf("the packet of scan %0d", scan));
            scan = scan + 1;
            if (distance > RACE_NEAREST) begin
                restart_points(scan_first[scan], scan_first[scan] + 1);
            end
            wait_loads(RACE_FARTHEST - distance + 2, "the load after the map request");
            $display("map request %0d cycles after the TLAST beat: first point at %0d, TLAST point at %0d, map_tready at %0d",
                     distance, first_cycle - request_cycle, last_cycle - request_cycle, map_ready_cycle - request_cycle);
        end
        finish_run();
    endtask

    // Run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no run named with +test=NAME");
        end
        #(STEP_DELAY);
        load_case();
        control_byte = config_bytes[0][7:0];

        case (test_name)
            "config_status": run_config_status();
            "map_race":      run_map_race();
            default:         fail($sformatf("unknown test '%s'", test_name));
        endcase
    end

endmodule
