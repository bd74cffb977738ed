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

    // Ports are sampled 10 ps before the rising clock edge, the sources drive 50 ps after it and the scenario
    // steps at the falling edge. This keeps the bench clear of the simulators' ordering within one time step.
    // Every time step costs a pass over the design, so the sampling clocks fall with the rising edge and the
    // scenario shares the falling one.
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
            sample_clk = 1'b0;
            #(clk_high_ns) clk = 1'b0;
        end
    end

    initial begin
        #(RING_PHASE);
        forever begin
            #(ring_period_ns / 2.0 - SAMPLE_SKEW) ring_sample_clk = 1'b1;
            #(SAMPLE_SKEW) ring_clk = 1'b1;
            ring_sample_clk = 1'b0;
            #(ring_period_ns / 2.0) ring_clk = 1'b0;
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

    // Bits 127:108 of a surfel beat are stored and never read, so the sums must not change when a load fills
    // them with other values than the case's.
    bit map_filled = 1'b0;

    function automatic logic [127:0] map_filler(input logic [31:0] index);
        logic [31:0] value;
        value = next_random(index ^ 32'h7f4a_7c15);
        return (map_filled && index >= 32'd128) ? {value[19:0], 108'd0} : 128'd0;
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
    assign map_tdata = (map_index < MAX_BEATS) ? map_words[map_index][127:0] ^ map_filler(map_index) : 128'd0;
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
    bit unconfigured = 1'b1;
    int loads_done = 0;
    longint map_last_cycle = -1;
    longint map_ready_cycle = -1;
    longint point_cycle = -1;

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

        // A load waits for the drained boundary after the open scan's TLAST point
        if (map_tready === 1'b1 && in_scan) begin
            fail("map_tready high while a scan is open");
        end
        if (map_tready === 1'b1 && map_ready_cycle < 0) begin
            map_ready_cycle = cycle;
        end

        // Points need a configuration
        if (x_armed && unconfigured && pt_tready === 1'b1) begin
            fail("pt_tready high while the core has no configuration");
        end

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
                map_last_cycle = cycle;
                loads_done = loads_done + 1;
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
            point_cycle = cycle;
            last_progress = cycle;
        end

        reset_seen = {reset_seen[1:0], rst_n};
    end

    // Boundary timing
    // Each figure is the cycle count of the edge after which the output rose or fell, so a difference of two
    // is the number of clk cycles between the changes.
    longint packet_cycle = -1;
    longint map_offer_cycle = -1;
    longint point_ready_rise = -1;
    longint point_ready_fall = -1;
    bit sum_valid_sampled = 1'b0;
    bit map_valid_sampled = 1'b0;
    bit point_ready_sampled = 1'b0;

    always @(posedge sample_clk) begin
        if (sum_tvalid === 1'b1 && !sum_valid_sampled) begin
            packet_cycle = cycle;
        end
        if (map_tvalid === 1'b1 && !map_valid_sampled) begin
            map_offer_cycle = cycle;
        end
        if (pt_tready === 1'b1 && !point_ready_sampled) begin
            point_ready_rise = cycle;
        end
        if (pt_tready !== 1'b1 && point_ready_sampled) begin
            point_ready_fall = cycle;
        end
        sum_valid_sampled = (sum_tvalid === 1'b1);
        map_valid_sampled = (map_tvalid === 1'b1);
        point_ready_sampled = (pt_tready === 1'b1);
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
    // A packet can carry another configuration tag than the case's, which changes its status word alone.
    int expected_packet [0:MAX_EXPECTED-1];
    int expected_tag [0:MAX_EXPECTED-1];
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

    task automatic expect_tagged(input int packet, input int tag);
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

    task automatic expect_packet(input int packet);
        expect_tagged(packet, -1);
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
                    if (expected_tag[expected_read % MAX_EXPECTED] >= 0) begin
                        wanted[55:52] = 4'(expected_tag[expected_read % MAX_EXPECTED]);
                    end
                end
                if (sink_beat == STATUS_BEAT && sum_tdata[CLAMP_FLAG_BIT] !== wanted[CLAMP_FLAG_BIT]) begin
                    $display("scan %0d status: got %h, expected %h", packet, sum_tdata, wanted);
                    fail($sformatf("clamp flag %b in scan %0d, expected %b", sum_tdata[CLAMP_FLAG_BIT], packet,
                                   wanted[CLAMP_FLAG_BIT]));
                end else if (sum_tdata !== wanted) begin
                    $display("scan %0d beat %0d: got %h, expected %h", packet, sink_beat, sum_tdata, wanted);
                    fail($sformatf("sum mismatch in scan %0d beat %0d%s", packet, sink_beat,
                                   map_filled ? " on a map with other values in bits 127:108" : ""));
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
        #(clk_high_ns);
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

    // A configuration of the case with its own control byte
    function automatic logic [7:0] segment_byte(input bit second, input logic [7:0] control, input int k);
        return (k == 0) ? control : config_byte(second, k);
    endfunction

    task automatic ring_shift_segment(input bit second, input logic [7:0] control);
        for (int k = SEGMENT_BYTES - 1; k >= 0; k--) begin
            ring_in = segment_byte(second, control, k);
            ring_shift = 1'b1;
            ring_edges(1);
        end
        ring_shift = 1'b0;
        ring_in = 8'd0;
    endtask

    task automatic ring_shift_config(input bit second);
        ring_shift_segment(second, config_byte(second, 0));
    endtask

    // The clk cycle count at the ring_clk edge that takes the update
    longint update_cycle = -1;

    task automatic ring_pulse_update();
        ring_update = 1'b1;
        @(posedge ring_clk);
        update_cycle = cycle;
        #(RING_DRIVE_DELAY);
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
        unconfigured = 1'b0;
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

    task automatic check_segment(input bit second, input logic [7:0] control, input string what);
        for (int k = 0; k < 114; k++) begin
            if (segment_read[k] !== (segment_byte(second, control, k) & used_bits(k))) begin
                fail($sformatf("%s: segment byte %0d is %h, expected %h", what, k, segment_read[k],
                               segment_byte(second, control, k) & used_bits(k)));
            end
        end
    endtask

    task automatic check_shadow(input bit second, input string what);
        check_segment(second, config_byte(second, 0), what);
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

    // Boundary latencies
    // Counted from the rise of sum_tvalid with the first beat of the packet of the scan before the boundary, or on
    // a block that is already drained, from the rise of map_tvalid or from the ring_clk edge that takes an update.
    localparam int PACKET_MAP_CYCLES = 5;
    localparam int PACKET_COPY_CYCLES = 7;
    localparam int OFFER_MAP_CYCLES = 12;
    localparam int UPDATE_HOLD_CYCLES = 5;
    localparam int COPY_HOLD_CYCLES = 11;

    task automatic check_after_packet(input bit map_port, input int expected, input string what);
        longint start;
        bit seen_low;
        waiting_for = {"the packet before ", what};
        seen_low = (sum_tvalid !== 1'b1);
        while (!seen_low || sum_tvalid !== 1'b1) begin
            step();
            seen_low = seen_low || (sum_tvalid !== 1'b1);
        end
        start = cycle;
        waiting_for = what;
        while ((map_port ? map_tready : pt_tready) !== 1'b1) begin
            step();
        end
        $display("%s %0d cycles after the first beat of the packet", what, cycle - start);
        if (cycle - start != expected) begin
            fail($sformatf("%s %0d cycles after the first beat of the packet, not %0d", what, cycle - start,
                           expected));
        end
    endtask

    task automatic restart_map_on_drained(input string what);
        map_ready_cycle = -1;
        restart_map(0);
        waiting_for = what;
        while (map_ready_cycle < 0) begin
            step();
        end
        $display("%s: map_tready %0d cycles after map_tvalid", what, map_ready_cycle - map_offer_cycle);
        if (map_ready_cycle - map_offer_cycle != OFFER_MAP_CYCLES) begin
            fail($sformatf("%s: map_tready %0d cycles after map_tvalid on a drained block, not %0d", what,
                           map_ready_cycle - map_offer_cycle, OFFER_MAP_CYCLES));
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
        check_after_packet(1'b0, PACKET_COPY_CYCLES, "pt_tready after the copy of B");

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
        check_after_packet(1'b1, PACKET_COPY_CYCLES, "map_tready after the copy of B");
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
        restart_map_on_drained("the long map");
        wait_map("the long map");
        wait_status(114, MAP_VALID | MAP_ERROR, MAP_ERROR, "map error after the long map");

        load_map("mapLate");
        restart_map_on_drained("the map with a late TLAST");
        wait_map("the map with a late TLAST");
        wait_status(114, MAP_VALID | MAP_ERROR, MAP_ERROR, "map error after the late map");

        load_map("mapA");
        need_good_map();
        restart_map_on_drained("map A");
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
        $display("copy of B on a drained block: pt_tready low from %0d to %0d cycles after the update",
                 point_ready_fall - update_cycle, point_ready_rise - update_cycle);
        if (point_ready_fall - update_cycle != UPDATE_HOLD_CYCLES
            || point_ready_rise - point_ready_fall != COPY_HOLD_CYCLES) begin
            fail($sformatf("copy of B on a drained block: pt_tready low from %0d to %0d cycles after the update, not %0d to %0d",
                           point_ready_fall - update_cycle, point_ready_rise - update_cycle, UPDATE_HOLD_CYCLES,
                           UPDATE_HOLD_CYCLES + COPY_HOLD_CYCLES));
        end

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

        run_map_race();
        run_config_status();
        run_reset_status();
        finish_run();
    endtask

    // Map request against the first point of a scan
    // A few cycles after a load's TLAST beat the hold ends and pt_tready rises. A map request that reaches the
    // block just as the hold ends meets a point that the registered pt_tready still takes, and the load must
    // then wait for that scan's TLAST point. The request is offered at several distances from the TLAST beat,
    // so that one of them lands in that cycle. Each scan is a pair scan of the case, whose TLAST point the
    // source holds back for a while. These loads put other values than the case's into bits 127:108.
    localparam int RACE_FIRST_SCAN = 3 + LONE_SCANS;
    localparam int RACE_NEAREST = 3;
    localparam int RACE_FARTHEST = 6;
    localparam int HELD_TLAST_CYCLES = 40;

    task automatic run_map_race();
        int scan;
        int first;
        int loads;
        int packets;
        longint request_cycle;
        longint first_cycle;
        longint last_cycle;
        longint packet_start;
        scan = RACE_FIRST_SCAN;
        if (scan + RACE_FARTHEST - RACE_NEAREST >= scan_count) begin
            fail("the case has too few scans for the race");
        end

        // A load with the first point of the first racing scan waiting behind it
        map_filled = 1'b1;
        loads = loads_done;
        packets = scan_number;
        restart_map(0);
        wait_map_beat(1);
        restart_points(scan_first[scan], scan_first[scan] + 1);
        wait_loads(loads + 1, "the first load of the race");

        // The nearest distance comes last, because its load starts before the scan.
        for (int distance = RACE_FARTHEST; distance >= RACE_NEAREST; distance--) begin
            first = scan_first[scan];
            if (scan_first[scan + 1] != first + 2) begin
                fail($sformatf("scan %0d of the case is not a pair", scan));
            end
            expect_packet(scan);
            waiting_for = "the cycle of the map request";
            if (cycle > map_last_cycle + distance - 1) begin
                fail($sformatf("the map request came later than %0d cycles after the TLAST beat", distance));
            end
            while (cycle < map_last_cycle + distance - 1) begin
                step();
            end
            map_ready_cycle = -1;
            request_cycle = cycle + 1;
            restart_map(0);

            wait_points(first + 1, "the first point of the racing scan");
            first_cycle = point_cycle;
            steps(HELD_TLAST_CYCLES);
            point_end = first + 2;
            wait_points(first + 2, "the TLAST point of the racing scan");
            last_cycle = point_cycle;
            wait_packets(packets + scan - RACE_FIRST_SCAN + 1, $sformatf("the packet of scan %0d", scan));
            packet_start = packet_cycle;
            scan = scan + 1;
            if (distance > RACE_NEAREST) begin
                restart_points(scan_first[scan], scan_first[scan] + 1);
            end
            wait_loads(loads + RACE_FARTHEST - distance + 2, "the load after the map request");
            $display("map request %0d cycles after the TLAST beat: first point at %0d, TLAST point at %0d, map_tready at %0d",
                     distance, first_cycle - request_cycle, last_cycle - request_cycle, map_ready_cycle - request_cycle);

            // A load that waits for the scan starts a fixed time after the scan's packet.
            if (first_cycle < map_ready_cycle) begin
                $display("map_tready %0d cycles after the first beat of the packet", map_ready_cycle - packet_start);
                if (map_ready_cycle - packet_start != PACKET_MAP_CYCLES) begin
                    fail($sformatf("map_tready %0d cycles after the first beat of the packet before the boundary, not %0d",
                                   map_ready_cycle - packet_start, PACKET_MAP_CYCLES));
                end
            end
        end
    endtask

    // Configuration status from both resets
    // Tags 5 and 14 between them set and clear every tag bit, and bits 7:4 of their control bytes are set as
    // well, which the ring ignores. The scan is lone scan 3 of the case.
    localparam logic [7:0] FIRST_CONTROL = 8'hc5;
    localparam logic [7:0] LAST_CONTROL = 8'h3e;
    localparam int TAG_SCAN = 3;
    localparam int REFUSED_POINT_CYCLES = 1000;
    localparam int RESET_CYCLES = 8;
    localparam int RING_RESET_EDGES = 4;

    task automatic both_resets();
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        ring_resets_applied = ring_resets_applied + 1;
        steps(RESET_CYCLES);
        unconfigured = 1'b1;
        rst_n = 1'b1;
        ring_edges(RING_RESET_EDGES);
        ring_rst_n = 1'b1;
        ring_edges(2);
    endtask

    // Loads a configuration as the CPU does and waits until the core holds it
    task automatic ring_configure(input logic [7:0] control, input logic [7:0] flags, input string what);
        wait_status(114, COPY_BUSY, 8'h00, {what, ": copy busy clear before the update"});
        ring_shift_segment(1'b0, control);
        ring_pulse_update();
        unconfigured = 1'b0;
        ring_read();
        check_status(114, REFUSED | SHADOW_VALID, SHADOW_VALID, {what, ": update taken"});
        check_segment(1'b0, control, {what, ": shadow after the update"});
        wait_status(114, COPY_BUSY, 8'h00, {what, ": copy busy clear after the update"});
        check_status(114, 8'hff, flags | CONFIGURED | SHADOW_VALID, {what, ": status after the copy"});
        check_status(116, 8'hff, control & 8'h0f, {what, ": tag in force"});
        check_segment(1'b0, control, {what, ": shadow after the copy"});
        last_progress = cycle;
    endtask

    task automatic run_config_status();
        int taken;
        int loads;
        if (scan_first[TAG_SCAN + 1] != scan_first[TAG_SCAN] + 1) begin
            fail($sformatf("scan %0d of the case is not a single point", TAG_SCAN));
        end
        both_resets();

        // Nothing held after both resets
        ring_first_accesses = ring_first_accesses + 1;
        wait_status(114, COPY_BUSY, 8'h00, "copy busy clear after both resets");
        check_status(114, 8'hff, 8'h00, "status after both resets");
        check_status(115, 8'hff, 8'h00, "scan number after both resets");
        check_status(116, 8'hff, 8'h00, "tag in force after both resets");

        // A valid map without a configuration takes no point
        step();
        taken = points_taken;
        loads = loads_done;
        restart_map(0);
        restart_points(scan_first[TAG_SCAN], scan_first[TAG_SCAN + 1]);
        wait_loads(loads + 1, "the map load without a configuration");
        steps(REFUSED_POINT_CYCLES);
        if (points_taken != taken) begin
            fail("a point was taken while the core had no configuration");
        end
        wait_status(114, MAP_VALID, MAP_VALID, "map valid without a configuration");
        check_status(114, 8'hff, MAP_VALID, "status with a map and no configuration");
        check_status(116, 8'hff, 8'h00, "tag in force with no configuration");

        // The waiting point runs once the configuration has been copied
        expect_tagged(TAG_SCAN, FIRST_CONTROL[3:0]);
        ring_configure(FIRST_CONTROL, MAP_VALID, "first configuration");
        wait_packets(1, "the packet of the lone scan");
        wait_status(115, 8'hff, 8'h01, "scan number of the lone scan's packet");

        // After a ring reset the shadow is not valid, so a core reset leaves the core without a configuration.
        ring_reset_pulse(RING_RESET_EDGES);
        ring_read();
        ring_first_accesses = ring_first_accesses + 1;
        check_segment(1'b0, FIRST_CONTROL, "capture right after the ring reset");
        check_status(114, REFUSED | SHADOW_VALID, 8'h00, "capture right after the ring reset");
        rst_n = 1'b0;
        steps(RESET_CYCLES);
        unconfigured = 1'b1;
        release_core_reset(FIRST_CONTROL[3:0], "core reset after the ring reset");
        wait_status(114, 8'hff, 8'h00, "status after the core reset");
        check_status(115, 8'hff, 8'h00, "scan number after the core reset");
        check_status(116, 8'hff, 8'h00, "tag in force after the core reset");

        // A shadow offered again by mistake would be in the core by the next capture.
        ring_read();
        check_status(114, 8'hff, 8'h00, "status a capture after the core reset");
        check_status(116, 8'hff, 8'h00, "tag in force a capture after the core reset");

        ring_configure(LAST_CONTROL, 8'h00, "configuration after both resets");
    endtask

    // Status after rst_n alone
    // The ring shows the status of before the reset until the core's first status transfer after it. With
    // the shadow valid it then offers the shadow again, or it still holds the request of a copy that the reset
    // cut, and copy busy clears once the core holds the configuration and two fresh transfers have reported it.
    // Ring_clk edges are counted from the release of rst_n.
    localparam int STATUS_CURRENT_EDGES = 10;
    localparam int CONFIGURED_AGAIN_EDGES = 36;
    int release_edges = 0;

    task automatic ring_edge_counted();
        @(posedge ring_clk);
        #(RING_DRIVE_DELAY);
        release_edges = release_edges + 1;
    endtask

    // Captures on every edge until byte 116 no longer reads the tag of before the reset
    task automatic release_core_reset(input logic [3:0] old_tag, input string what);
        rst_n = 1'b1;
        release_edges = 0;
        ring_capture = 1'b1;
        ring_edge_counted();
        while (ring_out === {4'd0, old_tag} && release_edges < 4 * STATUS_CURRENT_EDGES) begin
            ring_edge_counted();
        end
        ring_capture = 1'b0;
        $display("%s: status of the reset captured from ring_clk edge %0d after rst_n rose", what, release_edges);
        if (release_edges > STATUS_CURRENT_EDGES) begin
            fail($sformatf("%s: the status of before the reset still captured at ring_clk edge %0d after rst_n rose",
                           what, release_edges - 1));
        end
    endtask

    // Reads bytes 116, 115 and 114 of a capture on every third edge, with one capture on the bound's edge
    task automatic wait_configured_again(input logic [3:0] tag, input string what);
        logic [7:0] tag_byte;
        logic [7:0] flags;
        int capture_edge;
        bit again;
        again = 1'b0;
        capture_edge = 0;
        while ((CONFIGURED_AGAIN_EDGES - release_edges - 1 + 3) % 3 != 0) begin
            ring_edge_counted();
        end
        while (!again && release_edges < 2 * CONFIGURED_AGAIN_EDGES) begin
            ring_capture = 1'b1;
            ring_edge_counted();
            ring_capture = 1'b0;
            capture_edge = release_edges;
            tag_byte = ring_out;
            ring_shift = 1'b1;
            ring_edges(2);
            release_edges = release_edges + 2;
            ring_shift = 1'b0;
            flags = ring_out;
            again = ((flags & (COPY_BUSY | CONFIGURED)) === CONFIGURED) && (tag_byte === {4'd0, tag});
        end
        $display("%s: copy busy 0 with tag %0d in force captured from ring_clk edge %0d after rst_n rose", what, tag,
                 capture_edge);
        if (!again || capture_edge > CONFIGURED_AGAIN_EDGES) begin
            fail($sformatf("%s: no capture with copy busy 0 and tag %0d in force by ring_clk edge %0d after rst_n rose",
                           what, tag, CONFIGURED_AGAIN_EDGES));
        end
        last_progress = cycle;
    endtask

    // rst_n against the acknowledge of a copy
    // While the core waits for a map after a reset, a copy is made at the fifth clk edge after the ring_clk edge
    // that takes the update. The reset acts at the fourth clk edge after rst_n falls. It clears the acknowledge
    // two cycles after it rose, before the ring can sample it, or eleven cycles after, once the next ring_clk
    // edge has sampled it but less than a ring_clk cycle later.
    localparam int LOAD_COPY_EDGES = 5;
    localparam int RESET_ACT_EDGES = 4;
    localparam int UNSEEN_ACK_CYCLES = 2;
    localparam int SEEN_ACK_CYCLES = 11;

    task automatic cut_acknowledge(input logic [7:0] control, input int ack_cycles, input string what);
        ring_shift_segment(1'b0, control);
        ring_pulse_update();
        waiting_for = what;
        while (cycle < update_cycle + LOAD_COPY_EDGES + ack_cycles - RESET_ACT_EDGES) begin
            step();
        end
        rst_n = 1'b0;
        steps(RESET_CYCLES);
        rst_n = 1'b1;
        release_edges = 0;
        wait_configured_again(control[3:0], what);
        ring_read();
        check_segment(1'b0, control, {what, ": shadow"});
        check_status(114, 8'hff, CONFIGURED | SHADOW_VALID, {what, ": status"});
    endtask

    task automatic run_reset_status();
        // Core reset alone with the shadow valid
        rst_n = 1'b0;
        steps(RESET_CYCLES);
        release_core_reset(LAST_CONTROL[3:0], "core reset with the shadow valid");
        wait_configured_again(LAST_CONTROL[3:0], "core reset with the shadow valid");

        // Copy acknowledge cut before and after the ring sampled it
        cut_acknowledge(8'h93, UNSEEN_ACK_CYCLES, "rst_n two cycles after the copy");
        cut_acknowledge(8'h6c, SEEN_ACK_CYCLES, "rst_n eleven cycles after the copy");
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
            "conflicts": begin
                watchdog_cycles = watchdog_cycles + 6 * 12000;
                run_conflicts();
            end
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
