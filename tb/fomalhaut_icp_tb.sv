// Self-checking top-level testbench of fomalhaut_icp

`timescale 1ns/1ps

module fomalhaut_icp_tb #(
    parameter int LANES = `BENCH_LANES
);

    localparam int MAX_POINTS = 20480;
    localparam int MAX_BEATS = 4608;
    localparam int MAX_SUM_WORDS = 2048;
    localparam int MAX_SCANS = 256;
    localparam int MAX_EXPECTED = 64;
    localparam int PACKET_BEATS = 28;
    localparam int STATUS_BEAT = 27;
    localparam int CLAMP_FLAG_BIT = 56;
    localparam int MAP_LAST_BEAT = 4223;
    localparam int SEGMENT_BYTES = 117;
    localparam int STALL_CYCLES = 30000;
    localparam int FIRST_ACCESS_CYCLES = 8;
    localparam int QUIET_CYCLES = 64;
    localparam int DRAIN_CYCLES = 1000;
    localparam int HELD_UPDATE_EDGES = 8;

    // Ports are sampled 10 ps before the clock edge and driven 50 ps (sources) or 100 ps (scenario) after it.
    // This keeps the bench clear of the simulators' ordering within one time step.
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
    string case_dir = "";
    string waiting_for = "the start";
    logic [31:0] seed = 32'd1;
    bit failed = 1'b0;
    longint cycle = 0;
    longint watchdog_cycles = 200000;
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
    logic [8:0]   config_a [0:SEGMENT_BYTES];
    logic [8:0]   config_b [0:SEGMENT_BYTES];
    int point_count = 0;
    int scan_count = 0;
    int scan_first [0:MAX_SCANS];
    int packet_count = 0;
    int map_beats = 0;
    string map_loaded = "";

    task automatic need_file(input string path);
        int handle;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            fail($sformatf("cannot read %s", path));
        end else begin
            $fclose(handle);
        end
    endtask

    task automatic load_points();
        string path;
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
            end else if (point_words[i][66:65] != 2'b00) begin
                fail($sformatf("%s line %0d has reserved bits set", path, i));
            end
        end
        if (point_count < 0) begin
            fail($sformatf("%s has no end line within %0d lines", path, MAX_POINTS));
        end

        // Scans end at TLAST
        scan_count = 0;
        scan_first[0] = 0;
        for (int i = 0; i < point_count; i++) begin
            if (point_words[i][64]) begin
                scan_count = scan_count + 1;
                if (scan_count >= MAX_SCANS) begin
                    fail($sformatf("%s holds more than %0d scans", path, MAX_SCANS - 1));
                end else begin
                    scan_first[scan_count] = i + 1;
                end
            end
        end
        if (point_count > 0 && !point_words[point_count - 1][64]) begin
            fail($sformatf("the last point of %s has no TLAST", path));
        end
    endtask

    task automatic load_sums();
        string path;
        int lines;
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
            end else if (sum_words[i][66:64] != 3'b000) begin
                fail($sformatf("%s line %0d has reserved bits set", path, i));
            end
        end
        if (lines < 0) begin
            fail($sformatf("%s has no end line within %0d lines", path, MAX_SUM_WORDS));
        end else if (lines % PACKET_BEATS != 0) begin
            fail($sformatf("%s holds %0d beats, not whole packets", path, lines));
        end
        packet_count = lines / PACKET_BEATS;
    endtask

    task automatic load_config(input string name, input bit second);
        string path;
        logic [8:0] bytes [0:SEGMENT_BYTES];
        path = {case_dir, name, ".hex"};
        need_file(path);
        for (int k = 0; k <= SEGMENT_BYTES; k++) begin
            bytes[k] = 9'h100;
        end
        $readmemh(path, bytes);
        for (int k = 0; k < SEGMENT_BYTES; k++) begin
            if ($isunknown(bytes[k]) || bytes[k][8]) begin
                fail($sformatf("%s has no readable byte %0d", path, k));
            end
        end
        if (bytes[SEGMENT_BYTES] !== 9'h100) begin
            fail($sformatf("%s holds more than %0d bytes", path, SEGMENT_BYTES));
        end
        for (int k = 0; k <= SEGMENT_BYTES; k++) begin
            if (second) begin
                config_b[k] = bytes[k];
            end else begin
                config_a[k] = bytes[k];
            end
        end
    endtask

    task automatic load_map(input string name);
        string path;
        path = {case_dir, name, ".hex"};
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
            end else if (map_words[i][130:129] != 2'b00) begin
                fail($sformatf("%s line %0d has reserved bits set", path, i));
            end
        end
        if (map_beats <= 0) begin
            fail($sformatf("%s has no beats or no end line within %0d lines", path, MAX_BEATS));
        end else if (!map_words[map_beats - 1][128]) begin
            fail($sformatf("the last beat of %s has no TLAST", path));
        end
        map_loaded = name;
    endtask

    // Good map shape
    task automatic need_good_map();
        if (map_beats != MAP_LAST_BEAT + 1) begin
            fail($sformatf("%s has %0d beats, not %0d", map_loaded, map_beats, MAP_LAST_BEAT + 1));
        end
        for (int i = 0; i < MAP_LAST_BEAT; i++) begin
            if (map_words[i][128]) begin
                fail($sformatf("%s has TLAST on beat %0d", map_loaded, i));
            end
        end
    endtask

    function automatic logic [7:0] config_byte(input bit second, input int k);
        return second ? config_b[k][7:0] : config_a[k][7:0];
    endfunction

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

    function automatic logic [31:0] next_random(input logic [31:0] value);
        logic [31:0] mixed;
        mixed = (value == 32'd0) ? 32'h2545_f491 : value;
        mixed = mixed ^ (mixed << 13);
        mixed = mixed ^ (mixed >> 17);
        mixed = mixed ^ (mixed << 5);
        return mixed;
    endfunction

    // Point and map sources
    logic        point_restart = 1'b0;
    logic [31:0] point_start = 32'd0;
    logic [31:0] point_end = 32'd0;
    logic [6:0]  point_gap = 7'd0;
    logic [31:0] point_index;
    logic        map_restart = 1'b0;
    logic [31:0] map_start = 32'd0;
    logic [31:0] map_end = 32'd0;
    logic [6:0]  map_gap = 7'd0;
    logic [31:0] map_index;

    stream_source #(
        .DRIVE_DELAY (DRIVE_DELAY)
    ) point_source (
        .clk         (clk),
        .sample_clk  (sample_clk),
        .restart     (point_restart),
        .start_index (point_start),
        .end_index   (point_end),
        .gap_percent (point_gap),
        .seed        (seed ^ 32'h5bd1_e995),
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
        .start_index (map_start),
        .end_index   (map_end),
        .gap_percent (map_gap),
        .seed        (seed ^ 32'h1b87_3593),
        .tready      (map_tready),
        .tvalid      (map_tvalid),
        .index       (map_index)
    );

    assign pt_tdata = (point_index < MAX_POINTS) ? point_words[point_index][63:0] : 64'd0;
    assign pt_tlast = (point_index < MAX_POINTS) ? point_words[point_index][64] : 1'b0;
    assign map_tdata = (map_index < MAX_BEATS) ? map_words[map_index][127:0] : 128'd0;
    assign map_tlast = (map_index < MAX_BEATS) ? map_words[map_index][128] : 1'b0;

    // Resets as the design sees them
    logic [2:0] reset_seen = 3'b111;
    logic [2:0] ring_reset_seen = 3'b111;
    bit x_armed = 1'b0;
    bit ring_x_armed = 1'b0;
    int resets_applied = 0;
    int first_accesses = 0;
    int first_access_wait = -1;

    // Port history
    bit map_good = 1'b0;
    int map_beat = 0;
    bit in_scan = 1'b0;
    int points_taken = 0;
    int ring_reset_points = 0;
    longint first_point_cycle = -1;
    longint last_sum_cycle = -1;
    bit last_sum_valid = 1'b0;
    bit last_sum_ready = 1'b0;
    logic [63:0] last_sum_data = '0;
    logic last_sum_last = 1'b0;

    // Cycle count
    // It steps at the edge itself, so every sampling block reads the same value.
    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // Port and handshake checks
    always @(posedge sample_clk) begin
        bit reset_acting;
        bit first_after;
        bit stable_exempt;
        bit point_taken;
        bit map_taken;
        bit map_good_before;

        reset_acting = !reset_seen[1];
        first_after = reset_seen[1] && !reset_seen[2];
        stable_exempt = !x_armed || !reset_seen[1] || !reset_seen[2];

        if (x_armed && $isunknown({pt_tready, map_tready, sum_tvalid, sum_tlast})) begin
            fail($sformatf("unknown control output: pt_tready %b map_tready %b sum_tvalid %b sum_tlast %b",
                           pt_tready, map_tready, sum_tvalid, sum_tlast));
        end

        // No transfer in reset
        if (reset_acting) begin
            if (pt_tready !== 1'b0 || map_tready !== 1'b0 || sum_tvalid !== 1'b0 || sum_tlast !== 1'b0) begin
                fail($sformatf("pt_tready %b map_tready %b sum_tvalid %b sum_tlast %b while the synchronized reset is asserted",
                               pt_tready, map_tready, sum_tvalid, sum_tlast));
            end
            x_armed = 1'b1;
            map_good = 1'b0;
            map_beat = 0;
            in_scan = 1'b0;
        end

        // First access after a reset
        if (first_after && map_tvalid === 1'b1) begin
            first_access_wait = 0;
        end
        if (first_access_wait >= 0) begin
            if (map_tvalid === 1'b1 && map_tready === 1'b1) begin
                $display("map beat taken %0d cycles after the reset ended", first_access_wait);
                first_accesses = first_accesses + 1;
                first_access_wait = -1;
            end else if (first_access_wait >= FIRST_ACCESS_CYCLES) begin
                fail($sformatf("map beat offered after the reset not taken within %0d cycles", FIRST_ACCESS_CYCLES));
            end else begin
                first_access_wait = first_access_wait + 1;
            end
        end

        // Sum beat held while waiting
        if (!stable_exempt && last_sum_valid && !last_sum_ready) begin
            if (sum_tvalid !== 1'b1) begin
                fail("sum_tvalid fell before its beat was taken");
            end else if (sum_tdata !== last_sum_data || sum_tlast !== last_sum_last) begin
                fail($sformatf("sum beat changed while waiting: %h last %b became %h last %b",
                               last_sum_data, last_sum_last, sum_tdata, sum_tlast));
            end
        end
        last_sum_valid = (sum_tvalid === 1'b1);
        last_sum_ready = (sum_tready === 1'b1);
        last_sum_data = sum_tdata;
        last_sum_last = sum_tlast;

        point_taken = (pt_tvalid === 1'b1) && (pt_tready === 1'b1);
        map_taken = (map_tvalid === 1'b1) && (map_tready === 1'b1);
        map_good_before = map_good;

        // Map loads at scan boundaries
        if (map_taken) begin
            if (in_scan || point_taken) begin
                fail($sformatf("map beat %0d taken in the middle of a scan", map_beat));
            end
            if (map_tlast) begin
                map_good = (map_beat == MAP_LAST_BEAT);
                map_beat = 0;
            end else begin
                map_good = 1'b0;
                map_beat = map_beat + 1;
            end
            last_progress = cycle;
        end

        // Points only on a valid map
        if (point_taken) begin
            if (!map_good_before || map_taken) begin
                fail($sformatf("point %0d taken while the map is not valid", point_index));
            end
            if (first_point_cycle < 0) begin
                first_point_cycle = cycle;
            end
            if (ring_rst_n !== 1'b1) begin
                ring_reset_points = ring_reset_points + 1;
            end
            in_scan = !pt_tlast;
            points_taken = points_taken + 1;
            last_progress = cycle;
        end

        reset_seen = {reset_seen[1:0], rst_n};
    end

    // Ring output checks
    always @(posedge ring_sample_clk) begin
        if (ring_x_armed && $isunknown(ring_out)) begin
            fail($sformatf("unknown ring_out %b", ring_out));
        end
        if (!ring_reset_seen[2] && ring_out !== 8'd0) begin
            fail($sformatf("ring_out %h while the ring segment is in reset", ring_out));
        end
        if (!ring_reset_seen[1]) begin
            ring_x_armed = 1'b1;
        end
        ring_reset_seen = {ring_reset_seen[1:0], ring_rst_n};
    end

    // Sum sink
    int expected_packet [0:MAX_EXPECTED-1];
    int expected_write = 0;
    int expected_read = 0;
    int sink_beat = 0;
    int scan_number = 0;
    int sum_ready_percent = 100;
    int flags_set = 0;
    int flags_clear = 0;
    bit sum_hold = 1'b0;
    int cut_packet = -1;
    int cut_beat = -1;
    bit cut_done = 1'b0;
    logic [31:0] sink_random = 32'd0;

    task automatic expect_packet(input int packet);
        if (packet >= packet_count) begin
            fail($sformatf("the run needs packet %0d, sums.hex holds %0d", packet, packet_count));
        end else if (expected_write - expected_read >= MAX_EXPECTED) begin
            fail("too many packets expected at once");
        end else begin
            expected_packet[expected_write % MAX_EXPECTED] = packet;
            expected_write = expected_write + 1;
        end
    endtask

    always @(posedge sample_clk) begin
        int packet;
        logic [63:0] wanted;

        // The consumer is reset with rst_n, and a packet cut short is dropped.
        if (rst_n !== 1'b1) begin
            sink_beat = 0;
            scan_number = 0;
            expected_read = expected_write;
            cut_packet = -1;
            cut_beat = -1;
        end else if (sum_tvalid === 1'b1 && sum_tready === 1'b1) begin
            if (expected_read == expected_write) begin
                fail($sformatf("sum beat %h arrived with no packet expected", sum_tdata));
            end else begin
                packet = expected_packet[expected_read % MAX_EXPECTED];
                wanted = sum_words[packet * PACKET_BEATS + sink_beat][63:0];
                if (sink_beat == STATUS_BEAT) begin
                    wanted[51:44] = 8'(scan_number + 1);
                end
                if (sink_beat == STATUS_BEAT && sum_tdata[CLAMP_FLAG_BIT] !== wanted[CLAMP_FLAG_BIT]) begin
                    $display("scan %0d status: got %h, expected %h", packet, sum_tdata, wanted);
                    fail($sformatf("clamp flag %b in scan %0d, expected %b", sum_tdata[CLAMP_FLAG_BIT], packet,
                                   wanted[CLAMP_FLAG_BIT]));
                end else if (sum_tdata !== wanted) begin
                    $display("scan %0d beat %0d: got %h, expected %h", packet, sink_beat, sum_tdata, wanted);
                    fail($sformatf("sum mismatch in scan %0d beat %0d", packet, sink_beat));
                end else if (sum_tlast !== (sink_beat == STATUS_BEAT)) begin
                    fail($sformatf("sum_tlast %b on beat %0d of scan %0d", sum_tlast, sink_beat, packet));
                end
                if (sink_beat == STATUS_BEAT) begin
                    flags_set = flags_set + int'(sum_tdata[CLAMP_FLAG_BIT] === 1'b1);
                    flags_clear = flags_clear + int'(sum_tdata[CLAMP_FLAG_BIT] === 1'b0);
                end
                last_sum_cycle = cycle;
                last_progress = cycle;
                if (scan_number == cut_packet && sink_beat == cut_beat) begin
                    cut_done = 1'b1;
                end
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
        sink_random = next_random(sink_random ^ seed);
        sum_tready = (rst_n === 1'b1) && !sum_hold && !(cut_done && scan_number == cut_packet)
                     && ((sink_random % 100) < sum_ready_percent);
    end

    // Watchdogs
    always @(posedge clk) begin
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog after %0d cycles, waiting for %s", cycle, waiting_for));
        end else if (cycle - last_progress > STALL_CYCLES) begin
            fail($sformatf("no transfer for %0d cycles, waiting for %s", STALL_CYCLES, waiting_for));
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

    task automatic restart_map(input int first);
        map_start = first;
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

    task automatic wait_map(input string what);
        waiting_for = what;
        while (map_index < map_end) begin
            step();
        end
    endtask

    task automatic wait_map_beat(input int index);
        waiting_for = $sformatf("map beat %0d", index);
        while (map_index < index) begin
            step();
        end
    endtask

    task automatic wait_packets(input int count, input string what);
        waiting_for = what;
        while (scan_number < count) begin
            step();
        end
    endtask

    task automatic begin_core_reset();
        rst_n = 1'b0;
        resets_applied = resets_applied + 1;
    endtask

    task automatic end_core_reset();
        rst_n = 1'b1;
    endtask

    // Ring driver
    logic [7:0] segment_read [0:SEGMENT_BYTES-1];
    bit ring_ready = 1'b0;
    int ring_resets_applied = 0;
    int ring_first_accesses = 0;

    task automatic ring_edges(input int count);
        repeat (count) @(posedge ring_clk);
        #(RING_DRIVE_DELAY);
    endtask

    task automatic ring_shift_config(input bit second);
        for (int k = SEGMENT_BYTES - 1; k >= 0; k--) begin
            ring_in = config_byte(second, k);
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

    // Returns one edge before the first edge that the synchronized reset no longer holds.
    task automatic ring_reset_pulse(input int edges_low);
        ring_rst_n = 1'b0;
        ring_resets_applied = ring_resets_applied + 1;
        ring_edges(edges_low);
        ring_rst_n = 1'b1;
        ring_edges(2);
    endtask

    task automatic ring_start(input bit second);
        ring_resets_applied = ring_resets_applied + 1;
        ring_edges(4);
        ring_rst_n = 1'b1;
        ring_edges(2);
        ring_shift_config(second);
        ring_first_accesses = ring_first_accesses + 1;
        ring_pulse_update();
        ring_read();
        check_status(114, REFUSED | SHADOW_VALID, SHADOW_VALID, "status after the first update");
        check_shadow(second, "shadow after the first update");
        ring_ready = 1'b1;
    endtask

    // A capture in the first cycle after a ring reset must return the kept shadow.
    task automatic ring_reset_and_read(input int edges_low, input bit second, input string what);
        ring_reset_pulse(edges_low);
        ring_read();
        ring_first_accesses = ring_first_accesses + 1;
        check_shadow(second, what);
        check_status(114, REFUSED | SHADOW_VALID, 8'h00, what);
    endtask

    task automatic wait_ring(input string what);
        waiting_for = what;
        while (!ring_ready) begin
            step();
        end
        ring_edges(1);
    endtask

    task automatic check_shadow(input bit second, input string what);
        for (int k = 0; k < 114; k++) begin
            if (segment_read[k] !== (config_byte(second, k) & used_bits(k))) begin
                fail($sformatf("%s: segment byte %0d is %h, expected %h", what, k, segment_read[k],
                               config_byte(second, k) & used_bits(k)));
            end
        end
    endtask

    task automatic check_status(input int index, input logic [7:0] mask, input logic [7:0] value,
                                input string what);
        if ((segment_read[index] & mask) !== value) begin
            fail($sformatf("%s: status byte %0d is %h, expected %h under mask %h", what, index,
                           segment_read[index], value, mask));
        end
    endtask

    // The status copy lags the core, so it is read until it shows the value.
    task automatic wait_status(input int index, input logic [7:0] mask, input logic [7:0] value,
                               input string what);
        bit seen;
        seen = 1'b0;
        waiting_for = what;
        for (int attempt = 0; attempt < 12 && !seen; attempt++) begin
            ring_read();
            seen = ((segment_read[index] & mask) === value);
        end
        if (!seen) begin
            check_status(index, mask, value, what);
        end
    endtask

    // Run skeleton
    // The map is offered only once the reset has acted, so that a random start state cannot take a beat.
    task automatic power_on(input string map_name);
        load_map(map_name);
        resets_applied = resets_applied + 1;
        steps(4);
        restart_map(0);
        steps(4);
        end_core_reset();
        fork
            ring_start(1'b0);
        join_none
    endtask

    // The held-back TLAST point goes only after every earlier result has drained, so that the point alone
    // still stands between a waiting copy and the boundary.
    task automatic release_after_drain(input int last);
        wait_points(last, "the points before the held-back TLAST point");
        steps(DRAIN_CYCLES);
        point_end = point_count;
    endtask

    task automatic expect_all();
        for (int packet = 0; packet < packet_count; packet++) begin
            expect_packet(packet);
        end
    endtask

    task automatic need_scans(input int count);
        if (scan_count != packet_count) begin
            fail($sformatf("points.hex has %0d scans but sums.hex %0d packets", scan_count, packet_count));
        end else if (scan_count < count) begin
            fail($sformatf("the run needs %0d scans, points.hex has %0d", count, scan_count));
        end
    endtask

    task automatic finish_run();
        waiting_for = "the end of the run";
        sum_hold = 1'b0;
        sum_ready_percent = 100;
        steps(400);
        if (expected_read != expected_write) begin
            fail($sformatf("%0d packets still expected", expected_write - expected_read));
        end else if (sink_beat != 0) begin
            fail($sformatf("a packet stopped after %0d beats", sink_beat));
        end else if (first_accesses < resets_applied) begin
            fail($sformatf("%0d resets but only %0d map beats offered and taken right after one",
                           resets_applied, first_accesses));
        end else if (ring_first_accesses < ring_resets_applied) begin
            fail($sformatf("%0d ring resets but only %0d accesses in the first cycle after one",
                           ring_resets_applied, ring_first_accesses));
        end else if (!failed) begin
            $display("status words with the clamp flag set %0d, clear %0d", flags_set, flags_clear);
            $display("BENCH PASS");
            $finish;
        end
    endtask

    // Streamed runs
    task automatic run_streams(input int point_gap_percent, input int map_gap_percent, input int ready_percent);
        need_scans(1);
        point_gap = 7'(point_gap_percent);
        map_gap = 7'(map_gap_percent);
        power_on("mapA");
        need_good_map();
        sum_ready_percent = ready_percent;
        expect_all();
        restart_points(0, point_count);
        wait_packets(packet_count, "every packet");
    endtask

    // Workload
    // Scans 0 to 3 run on map A (street crossing) and scans 4 to 7 on map C (plaza with a facade every 15 degrees).
    // Each scene is timed from its first accepted point to its last sum beat. The map load between them is not
    // part of the point rate, so the run's figure adds the two scenes' cycles and kept points.
    localparam int SCENE_SCANS = 4;

    function automatic int kept_points(input int first_scan, input int last_scan);
        int drops;
        drops = 0;
        for (int packet = first_scan; packet < last_scan; packet++) begin
            drops = drops + int'(sum_words[packet * PACKET_BEATS + STATUS_BEAT][31:16]);
        end
        return scan_first[last_scan] - scan_first[first_scan] - drops;
    endfunction

    task automatic run_scene(input string map_name, input int first_scan, output longint cycles,
                             output int kept);
        for (int packet = first_scan; packet < first_scan + SCENE_SCANS; packet++) begin
            expect_packet(packet);
        end
        first_point_cycle = -1;
        restart_points(scan_first[first_scan], scan_first[first_scan + SCENE_SCANS]);
        wait_packets(first_scan + SCENE_SCANS, {"the packets of ", map_name});
        cycles = last_sum_cycle - first_point_cycle;
        kept = kept_points(first_scan, first_scan + SCENE_SCANS);
        if (kept <= 0) begin
            fail($sformatf("the workload keeps no points on %s", map_name));
        end else begin
            $display("FIGURE %s_lane_cycles_per_query %0.2f", map_name, real'(cycles) * LANES / kept);
            $display("%s: %0d cycles for %0d kept points", map_name, cycles, kept);
        end
    endtask

    task automatic run_workload();
        longint street_cycles;
        longint plaza_cycles;
        int street_kept;
        int plaza_kept;
        need_scans(2 * SCENE_SCANS);
        if (scan_count != 2 * SCENE_SCANS) begin
            fail($sformatf("the workload has %0d scans, not %0d", scan_count, 2 * SCENE_SCANS));
        end
        power_on("mapA");
        need_good_map();
        run_scene("mapA", 0, street_cycles, street_kept);

        load_map("mapC");
        need_good_map();
        restart_map(0);
        wait_map("the load of map C");
        run_scene("mapC", SCENE_SCANS, plaza_cycles, plaza_kept);

        if (!failed) begin
            $display("FIGURE cycles %0d", street_cycles + plaza_cycles);
            $display("FIGURE queries %0d", street_kept + plaza_kept);
            $display("FIGURE lane_cycles_per_query %0.2f",
                     real'(street_cycles + plaza_cycles) * LANES / (street_kept + plaza_kept));
        end
        finish_run();
    endtask

    task automatic run_core_reset();
        int half;
        bit quiet_over;
        need_scans(4);
        power_on("mapA");
        need_good_map();
        expect_packet(0);

        // Reset in mid scan 1
        half = scan_first[1] + (scan_first[2] - scan_first[1]) / 2;
        restart_points(0, half);
        wait_packets(1, "the packet of scan 0");
        wait_points(half, "the first half of scan 1");
        steps(10);
        begin_core_reset();
        steps(3);
        restart_map(0);
        restart_points(scan_first[1], scan_first[3]);
        steps(5);
        end_core_reset();
        step();
        expect_packet(1);
        expect_packet(2);

        // Reset after beat 14 of a packet
        cut_packet = 1;
        cut_beat = 14;
        waiting_for = "beat 14 of the packet of scan 2";
        while (!cut_done) begin
            step();
        end
        steps(5);
        begin_core_reset();
        steps(3);
        cut_done = 1'b0;
        restart_map(0);
        restart_points(scan_first[2], scan_first[3]);
        steps(5);
        end_core_reset();
        step();
        expect_packet(2);
        wait_packets(1, "the packet of scan 2 after the second reset");

        // Reset during a map load
        // The stream carries on, so its rest arrives as a short map.
        restart_map(0);
        wait_map_beat(2000);
        begin_core_reset();
        steps(3);
        restart_points(0, scan_first[1]);
        steps(5);
        end_core_reset();
        step();
        expect_packet(0);
        wait_map("the rest of the cut map load");
        wait_ring("the configuration load");
        wait_status(114, MAP_VALID | MAP_ERROR, MAP_ERROR, "map error after the cut map load");
        restart_map(0);
        wait_packets(1, "the packet of scan 0 after the map reload");

        // Reset while a copy waits
        // The copy of B waits for a TLAST that the source holds back, so the ring keeps its request through the
        // reset and stays busy until the core has copied, acknowledged and reported twice. ring_update is held
        // until eight edges after the core's quiet time, well inside that period, and the segment has moved one
        // byte, so an update taken by mistake would change the shadow.
        load_config("cfgB", 1'b1);
        restart_points(scan_first[1], half);
        wait_points(half, "the first half of scan 1 before the update to B");
        ring_shift_config(1'b1);
        ring_pulse_update();
        ring_read();
        check_status(114, 8'hff, MAP_VALID | CONFIGURED | COPY_BUSY | SHADOW_VALID,
                     "status while the copy of B waits");
        check_shadow(1'b1, "shadow while the copy of B waits");
        ring_in = 8'h5a;
        ring_shift = 1'b1;
        ring_edges(1);
        ring_shift = 1'b0;
        ring_in = 8'd0;
        quiet_over = 1'b0;
        fork
            begin
                ring_update = 1'b1;
                wait (quiet_over);
                ring_edges(HELD_UPDATE_EDGES);
                ring_update = 1'b0;
            end
            begin
                ring_edges(1);
                begin_core_reset();
                steps(3);
                restart_map(0);
                restart_points(scan_first[3], point_count);
                steps(5);
                end_core_reset();
                step();
                expect_packet(3);
                steps(QUIET_CYCLES + 1);
                quiet_over = 1'b1;
            end
        join
        ring_read();
        check_status(114, REFUSED | SHADOW_VALID, REFUSED | SHADOW_VALID,
                     "status after the updates held through the reset");
        check_shadow(1'b1, "shadow after the updates held through the reset");
        wait_packets(1, "the packet of scan 3, with B back after the reset");
        finish_run();
    endtask

    task automatic run_ring_reset();
        int half;
        need_scans(3);
        load_config("cfgB", 1'b1);
        power_on("mapA");
        need_good_map();
        expect_all();

        // Copy of B waiting behind scan 0
        restart_points(0, scan_first[1] - 1);
        wait_points(1, "the first point of scan 0");
        wait_ring("the configuration load");
        ring_shift_config(1'b1);
        ring_pulse_update();
        ring_read();
        check_status(114, COPY_BUSY | REFUSED | SHADOW_VALID, COPY_BUSY | SHADOW_VALID, "status after the update to B");
        ring_reset_and_read(4, 1'b1, "ring reset during the copy wait");
        wait_points(scan_first[1] - 1, "scan 0 up to its TLAST point");
        point_end = point_count;

        // Ring reset in mid scan 2
        half = scan_first[2] + (scan_first[3] - scan_first[2]) / 2;
        wait_points(half, "the first half of scan 2");
        ring_edges(1);
        ring_reset_points = 0;
        ring_reset_and_read(8, 1'b1, "ring reset in the middle of scan 2");
        if (ring_reset_points == 0) begin
            fail("no point was taken while the ring was in reset");
        end

        wait_packets(3, "every packet");
        wait_status(114, 8'hff, MAP_VALID | CONFIGURED, "status after the ring resets");
        check_shadow(1'b1, "shadow after the ring resets");
        check_status(116, 8'hff, config_byte(1'b1, 0) & 8'h0f, "tag in force");
        finish_run();
    endtask

    task automatic run_ring_ops();
        int earlier;
        int half;
        need_scans(3);
        load_config("cfgB", 1'b1);
        power_on("mapA");
        need_good_map();
        expect_all();

        // Update and refused update
        restart_points(0, scan_first[1] - 1);
        wait_points(1, "the first point of scan 0");
        wait_ring("the configuration load");
        ring_shift_config(1'b1);
        ring_pulse_update();
        ring_edges(2);
        ring_pulse_update();
        ring_edges(2);
        ring_read();
        check_status(114, 8'hff, MAP_VALID | CONFIGURED | COPY_BUSY | REFUSED | SHADOW_VALID,
                     "status after a refused update");
        check_status(115, 8'hff, 8'h00, "scan number before any packet");
        check_status(116, 8'hff, config_byte(1'b0, 0) & 8'h0f, "tag in force before the copy");
        check_shadow(1'b1, "shadow after the update to B");
        ring_read();
        check_status(114, 8'hff, MAP_VALID | CONFIGURED | COPY_BUSY | SHADOW_VALID,
                     "status after the refusal was read");
        release_after_drain(scan_first[1] - 1);

        // Status in mid scan 2
        half = scan_first[2] + (scan_first[3] - scan_first[2]) / 2;
        wait_points(half, "the first half of scan 2");
        earlier = scan_number;
        wait_status(114, COPY_BUSY, 8'h00, "copy busy to clear");
        check_status(114, 8'hff, MAP_VALID | CONFIGURED | SHADOW_VALID, "status during traffic");
        check_status(116, 8'hff, config_byte(1'b1, 0) & 8'h0f, "tag in force during traffic");
        if (int'(segment_read[115]) + 1 < earlier || int'(segment_read[115]) > scan_number + 1) begin
            fail($sformatf("status shows scan %0d while packets %0d to %0d were taken",
                           segment_read[115], earlier, scan_number));
        end

        wait_packets(3, "every packet");
        wait_status(115, 8'hff, 8'(scan_count), "scan number of the last packet");
        check_status(114, 8'hff, MAP_VALID | CONFIGURED | SHADOW_VALID, "status at the end");
        check_status(116, 8'hff, config_byte(1'b1, 0) & 8'h0f, "tag in force at the end");
        finish_run();
    endtask

    task automatic run_reload();
        need_scans(3);
        load_config("cfgB", 1'b1);
        power_on("mapA");
        need_good_map();
        expect_all();

        // Sums held from the first packet
        sum_hold = 1'b1;
        restart_points(0, scan_first[2]);
        wait_map("the load of map A");
        wait_points(scan_first[1] + 1, "the first point of scan 1");
        load_map("mapB");
        need_good_map();
        restart_map(0);
        point_end = point_count;
        wait_ring("the configuration load");
        ring_shift_config(1'b1);
        ring_pulse_update();
        ring_read();
        check_status(114, COPY_BUSY | REFUSED | SHADOW_VALID, COPY_BUSY | SHADOW_VALID, "status after the update to B");

        // The intake stops once the reorder buffer is full, and nothing may load while the packet of scan 0 is unsent.
        steps(2000);
        if (map_index != 0 || scan_number != 0) begin
            fail($sformatf("map B beat %0d taken while the packet of scan 0 was unsent", map_index));
        end

        sum_hold = 1'b0;
        sum_ready_percent = 50;
        wait_map("the load of map B");
        wait_packets(3, "every packet");
        finish_run();
    endtask

    task automatic run_map_errors();
        need_scans(1);
        power_on("mapShort");
        expect_all();
        restart_points(0, point_count);
        wait_map("the short map");
        wait_ring("the configuration load");
        wait_status(114, MAP_VALID | MAP_ERROR, MAP_ERROR, "map error after the short map");

        load_map("mapLong");
        restart_map(0);
        wait_map("the long map");
        wait_status(114, MAP_VALID | MAP_ERROR, MAP_ERROR, "map error after the long map");

        load_map("mapLate");
        restart_map(0);
        wait_map("the map with a late TLAST");
        wait_status(114, MAP_VALID | MAP_ERROR, MAP_ERROR, "map error after the late map");

        load_map("mapA");
        need_good_map();
        restart_map(0);
        wait_map("map A");
        wait_status(114, MAP_VALID | MAP_ERROR, MAP_VALID, "map valid after map A");
        wait_packets(1, "the packet of the scan");
        finish_run();
    endtask

    // Drop bound
    // The last scan of the empty_scans run drops the first three points of every four, the most at which four lanes
    // still get a kept point every 12 cycles. It starts from a drained pipeline as one continuous stream. After the
    // two beats that the empty buffer takes in a row, the intake must take a beat exactly every third cycle, dropped
    // or kept, and the scan's status word must count three drops in every four points.
    localparam int BOUND_FILL_BEATS = 2;
    localparam int BOUND_BEAT_CYCLES = 3;
    int bound_first = -1;
    int bound_end = -1;
    int bound_taken = 0;
    int bound_spacings = 0;
    longint bound_last_cycle = -1;
    int status_words = 0;
    logic [63:0] last_status_word = '0;

    always @(posedge sample_clk) begin
        bit taken;
        taken = (pt_tvalid === 1'b1) && (pt_tready === 1'b1);
        if (bound_first >= 0 && point_index > bound_first && point_index < bound_end) begin
            if (pt_tvalid !== 1'b1) begin
                fail($sformatf("the drop-bound stream paused at point %0d", point_index));
            end
        end
        if (bound_first >= 0 && taken && point_index >= bound_first && point_index < bound_end) begin
            if (point_index >= bound_first + BOUND_FILL_BEATS) begin
                if (cycle - bound_last_cycle != BOUND_BEAT_CYCLES) begin
                    fail($sformatf("drop-bound point %0d taken %0d cycles after the one before, not %0d",
                                   point_index - bound_first, cycle - bound_last_cycle, BOUND_BEAT_CYCLES));
                end
                bound_spacings = bound_spacings + 1;
            end
            bound_last_cycle = cycle;
            bound_taken = bound_taken + 1;
        end
        if (sum_tvalid === 1'b1 && sum_tready === 1'b1 && sum_tlast === 1'b1) begin
            last_status_word = sum_tdata;
            status_words = status_words + 1;
        end
    end

    task automatic run_empty_scans();
        int bound_scan;
        int points;
        int drops;
        need_scans(2);
        bound_scan = scan_count - 1;
        power_on("mapA");
        need_good_map();
        expect_all();
        restart_points(0, scan_first[bound_scan]);
        wait_packets(bound_scan, "the packets before the drop-bound scan");

        bound_first = scan_first[bound_scan];
        bound_end = point_count;
        points = bound_end - bound_first;
        restart_points(bound_first, bound_end);
        wait_packets(scan_count, "the packet of the drop-bound scan");
        drops = int'(last_status_word[31:16]);
        if (points % 4 != 0 || bound_taken != points) begin
            fail($sformatf("the drop-bound scan took %0d of %0d points", bound_taken, points));
        end else if (status_words != scan_count) begin
            fail($sformatf("%0d status words for %0d scans", status_words, scan_count));
        end else if (drops != 3 * points / 4) begin
            fail($sformatf("the drop-bound scan counts %0d drops of %0d points, not %0d", drops, points,
                           3 * points / 4));
        end else begin
            $display("drop bound: %0d points, %0d taken exactly %0d cycles apart, %0d drops counted", points,
                     bound_spacings, BOUND_BEAT_CYCLES, drops);
        end
        finish_run();
    endtask

    // Saturation run and the clamp flag
    // Scans 0 and 1 take sums to both rails under A. The flag's scans follow under B, which has its own tag
    // and a box without the top of z: a clamp at the bottom rail that a lane reads and that comes back in
    // range, sums above half the rail without a clamp, a clamp at the scan's last add, a scan of dropped
    // points, a scan cut by a core reset after a lane has read a clamp, the scan after that reset, and a
    // scan with a ring reset after such a read. The points before each cut have long been added when the
    // reset comes, and the points after the ring reset's cut flow while the ring is held in reset.
    localparam int FLAG_FIRST_SCAN = 2;
    localparam int CORE_CUT_SCAN = 6;
    localparam int RING_CUT_SCAN = 8;
    localparam int CUT_POINTS = 48;
    localparam int CUT_WAIT_CYCLES = 400;
    localparam int RING_CUT_EDGES = 8;

    task automatic run_saturate();
        int cut;
        need_scans(RING_CUT_SCAN + 1);
        if (scan_count != RING_CUT_SCAN + 1) begin
            fail($sformatf("the saturation run has %0d scans, not %0d", scan_count, RING_CUT_SCAN + 1));
        end
        load_config("cfgB", 1'b1);
        power_on("mapA");
        need_good_map();

        // Saturation scans under A
        expect_packet(0);
        expect_packet(1);
        restart_points(0, scan_first[FLAG_FIRST_SCAN]);
        wait_packets(FLAG_FIRST_SCAN, "the packets of the saturation scans");

        // B is copied at the drained boundary, before the first flag scan
        wait_ring("the configuration load");
        ring_shift_config(1'b1);
        ring_pulse_update();
        wait_status(116, 8'hff, config_byte(1'b1, 0) & 8'h0f, "the tag of B in force");

        // The ring tasks end on ring_clk's phase. A restart must come just after a clk edge, or the
        // source sees it at two edges and offers its first point twice.
        step();

        // Flag scans back to back, with the consumer taking half the beats
        sum_ready_percent = 50;
        for (int packet = FLAG_FIRST_SCAN; packet < CORE_CUT_SCAN; packet++) begin
            expect_packet(packet);
        end
        restart_points(scan_first[FLAG_FIRST_SCAN], scan_first[CORE_CUT_SCAN]);
        wait_packets(CORE_CUT_SCAN, "the packets of the flag scans");

        // Core reset in a scan after a clamp
        cut = scan_first[CORE_CUT_SCAN] + CUT_POINTS;
        restart_points(scan_first[CORE_CUT_SCAN], cut);
        wait_points(cut, "the points before the core reset");
        steps(CUT_WAIT_CYCLES);
        begin_core_reset();
        steps(3);
        restart_map(0);
        restart_points(scan_first[CORE_CUT_SCAN + 1], scan_first[RING_CUT_SCAN]);
        steps(5);
        end_core_reset();
        step();
        expect_packet(CORE_CUT_SCAN + 1);
        wait_packets(1, "the packet of the scan after the core reset");

        // Ring reset in a scan after a clamp
        cut = scan_first[RING_CUT_SCAN] + CUT_POINTS;
        expect_packet(RING_CUT_SCAN);
        restart_points(scan_first[RING_CUT_SCAN], cut);
        wait_points(cut, "the points before the ring reset");
        steps(CUT_WAIT_CYCLES);
        ring_edges(1);
        point_end = point_count;
        ring_reset_points = 0;
        ring_reset_and_read(RING_CUT_EDGES, 1'b1, "ring reset in the middle of a clamped scan");
        if (ring_reset_points == 0) begin
            fail("no point was taken while the ring was in reset");
        end
        wait_packets(2, "the packet of the scan cut by the ring reset");
        finish_run();
    endtask

    // Conflicts run: points held behind busy contexts, and latency
    // Copies of a slow query hold every context for hundreds of cycles, so the points taken until the
    // intake stops are what the block can hold: one a context, one in the entry register, one each in the
    // transform's operand and output registers, and two in the intake buffer.
    localparam int HELD_QUIET_CYCLES = 200;
    localparam int HELD_OUTSIDE_CONTEXTS = 5;
    localparam int LONE_SCANS = 6;
    localparam int LONE_GAP_CYCLES = 100;
    localparam int PAIR_GAP_MAX = 19;
    localparam int PAIR_GAP_MIN = 3;
    // A point offered after one edge is taken at the next
    localparam int PAIR_OFFER_CYCLES = 1;

    longint lone_point_cycle = -1;
    longint lone_sum_cycle = -1;
    bit sum_valid_before = 1'b0;

    always @(posedge sample_clk) begin
        if (pt_tvalid === 1'b1 && pt_tready === 1'b1) begin
            lone_point_cycle = cycle;
        end
        if (sum_tvalid === 1'b1 && !sum_valid_before) begin
            lone_sum_cycle = cycle;
        end
        sum_valid_before = (sum_tvalid === 1'b1);
    end

    task automatic run_conflicts();
        int taken_first;
        int seen;
        int quiet;
        int held;
        longint latency;
        longint first_latency;
        longint unmatched_cycle;
        longint gap_latency;
        int gap;
        int first_gap;
        need_scans(3 + LONE_SCANS + LANES);
        power_on("mapA");
        need_good_map();
        expect_packet(0);
        expect_packet(1);
        restart_points(0, scan_first[2]);
        wait_packets(2, "the packets of the streamed scans");

        // Every context busy
        taken_first = points_taken;
        expect_packet(2);
        restart_points(scan_first[2], scan_first[3]);
        quiet = 0;
        waiting_for = "the intake to stop behind the held queries";
        while (quiet < HELD_QUIET_CYCLES) begin
            seen = points_taken;
            step();
            quiet = (points_taken == seen) ? quiet + 1 : 0;
        end
        held = points_taken - taken_first;
        $display("points held with every context busy: %0d", held);
        if (held != 6 * LANES + HELD_OUTSIDE_CONTEXTS) begin
            fail($sformatf("%0d points taken while every context was busy, expected %0d", held,
                           6 * LANES + HELD_OUTSIDE_CONTEXTS));
        end
        wait_packets(3, "the packet of the held scan");

        // Every lane must give a lone point the same latency. The scheduler's lane choice moves on in every
        // idle cycle, so each lone point is offered a cycle later than the last to reach another lane.
        first_latency = -1;
        for (int scan = 3; scan < 3 + LONE_SCANS; scan++) begin
            steps(LONE_GAP_CYCLES + scan);
            expect_packet(scan);
            restart_points(scan_first[scan], scan_first[scan + 1]);
            wait_packets(scan + 1, $sformatf("the packet of lone scan %0d", scan));
            latency = lone_sum_cycle - lone_point_cycle;
            $display("lone scan %0d: packet %0d cycles after its point", scan, latency);
            if (first_latency < 0) begin
                first_latency = latency;
            end else if (latency != first_latency) begin
                fail($sformatf("lone scan %0d took %0d cycles to its packet, scan 3 took %0d", scan, latency,
                               first_latency));
            end
        end

        // Pairs of an unmatched and a matched point
        // The gaps between the two run down from PAIR_GAP_MAX, LANES pairs at each gap, and skip multiples of
        // five, where the two would start level steps in the same cycle. Each pair is offered a cycle later
        // than the last, so the pairs of one gap start on every lane, and they must all give the matched
        // point the same latency. Where the gap is not a multiple of LANES the two run on different lanes
        // and meet at no bank, so the latency must then also be the same for every gap. An unmatched result
        // reads no surfel, and a read by mistake takes bank 0 from the burst of the matched point at one of
        // the gaps.
        gap = PAIR_GAP_MAX + 1;
        first_latency = -1;
        for (int scan = 3 + LONE_SCANS; scan < scan_count; scan++) begin
            if ((scan - 3 - LONE_SCANS) % LANES == 0) begin
                gap = gap - 1;
                while (gap % 5 == 0) begin
                    gap = gap - 1;
                end
                if (gap < PAIR_GAP_MIN) begin
                    gap = PAIR_GAP_MAX;
                end
                gap_latency = -1;
            end
            steps(LONE_GAP_CYCLES + scan);
            expect_packet(scan);
            restart_points(scan_first[scan], scan_first[scan] + 1);
            wait_points(scan_first[scan] + 1, $sformatf("the unmatched point of pair scan %0d", scan));
            unmatched_cycle = lone_point_cycle;
            while (cycle + PAIR_OFFER_CYCLES < unmatched_cycle + gap) begin
                step();
            end
            point_end = scan_first[scan + 1];
            wait_packets(scan + 1, $sformatf("the packet of pair scan %0d", scan));
            if (lone_point_cycle - unmatched_cycle != gap) begin
                fail($sformatf("pair scan %0d: matched point taken %0d cycles after the unmatched one, not %0d",
                               scan, lone_point_cycle - unmatched_cycle, gap));
            end
            latency = lone_sum_cycle - lone_point_cycle;
            if (gap_latency < 0) begin
                gap_latency = latency;
                $display("pair scans with a gap of %0d: packet %0d cycles after the matched point", gap, latency);
            end else if (latency != gap_latency) begin
                fail($sformatf("pair scan %0d with a gap of %0d took %0d cycles to its packet, the first at that gap %0d",
                               scan, gap, latency, gap_latency));
            end
            if (gap % LANES != 0 && first_latency < 0) begin
                first_latency = latency;
                first_gap = gap;
            end else if (gap % LANES != 0 && latency != first_latency) begin
                fail($sformatf("pair scan %0d with a gap of %0d took %0d cycles to its packet, with a gap of %0d %0d",
                               scan, gap, latency, first_gap, first_latency));
            end
        end
        finish_run();
    endtask

    // Run selection
    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            fail("no run named with +test=NAME");
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 32'd1;
        end
        case_dir = {"tests/cases/", test_name, "/"};
        sink_random = seed;

        #(STEP_DELAY);
        load_points();
        load_sums();
        load_config("cfgA", 1'b0);
        watchdog_cycles = 100000 + 100 * point_count;

        case (test_name)
            "workload":    run_workload();
            "stalls": begin
                run_streams(30, 30, 50);
                finish_run();
            end
            "core_reset": begin
                watchdog_cycles = watchdog_cycles + 6 * 12000;
                run_core_reset();
            end
            "ring_reset":  run_ring_reset();
            "empty_scans": run_empty_scans();
            "conflicts":   run_conflicts();
            "saturate":    run_saturate();
            "overflow", "clamp": begin
                run_streams(0, 0, 100);
                finish_run();
            end
            "reload": begin
                watchdog_cycles = watchdog_cycles + 12000;
                run_reload();
            end
            "ring_ops":    run_ring_ops();
            "map_errors": begin
                watchdog_cycles = watchdog_cycles + 4 * 12000;
                run_map_errors();
            end
            default:       fail($sformatf("unknown test '%s'", test_name));
        endcase
    end

endmodule
