// Scan shift through every clock gate of the top, idle, in four states

`timescale 1ns/1ps

package scan_gates_pkg;

    localparam int SHIFT_CYCLES = 100;
    localparam int NAMES_SHOWN = 10;

    // Window flags change only between clock edges
    bit   idle_window = 1'b0;
    bit   shift_window = 1'b0;
    bit   enables_forced = 1'b0;
    event evaluate;

    int instances = 0;
    int shift_passed [2] = '{0, 0};
    int shift_missed = 0;
    int shift_enable_high = 0;
    int shift_enable_unknown = 0;
    int idle_closed = 0;
    int idle_open = 0;
    int idle_unknown = 0;

endpackage

module scan_gate_monitor (
    input clk,
    input enable,
    input gated_clk
);

    import scan_gates_pkg::*;

    // Index 0 counts the shift with the enables as the design drives them, 1 with them forced low
    int shift_edges [2] = '{0, 0};
    int shift_high [2] = '{0, 0};
    int shift_rises [2] = '{0, 0};
    int enable_high_edges = 0;
    int enable_unknown_edges = 0;
    int idle_rises = 0;
    int idle_unknown_rises = 0;

    initial instances++;

    // The cell's own enable pin is forced, so only the test enable can open the gate
    always @(posedge enables_forced) force clock_gate.u_icg.ENA = 1'b0;
    always @(negedge enables_forced) release clock_gate.u_icg.ENA;

    // The gated clock is sampled 1 ns after each edge, well inside the 5 ns high phase
    always @(posedge clk) begin
        if (shift_window) begin
            automatic int forced = enables_forced;

            shift_edges[forced]++;
            if (!forced && enable === 1'b1)
                enable_high_edges++;
            else if (!forced && enable !== 1'b0)
                enable_unknown_edges++;
            #1;
            if (gated_clk === 1'b1)
                shift_high[forced]++;
        end
    end

    always @(posedge gated_clk) begin
        if (shift_window && gated_clk === 1'b1)
            shift_rises[enables_forced]++;
        if (idle_window) begin
            if (gated_clk === 1'b1)
                idle_rises++;
            else
                idle_unknown_rises++;
        end
    end

    function automatic bit passed(input int forced);
        return shift_edges[forced] == SHIFT_CYCLES && shift_high[forced] == SHIFT_CYCLES
            && shift_rises[forced] == SHIFT_CYCLES;
    endfunction

    initial begin
        @(evaluate);

        for (int forced = 0; forced < 2; forced++)
            if (passed(forced))
                shift_passed[forced]++;
        if (!passed(0) || !passed(1)) begin
            shift_missed++;
            if (shift_missed <= NAMES_SHOWN)
                $display("clock miss: %m, of %0d and %0d edges (enables free, forced low) high on %0d and %0d, rising %0d and %0d times",
                    shift_edges[0], shift_edges[1], shift_high[0], shift_high[1], shift_rises[0], shift_rises[1]);
        end
        if (enable_high_edges > 0)
            shift_enable_high++;
        else if (enable_unknown_edges > 0)
            shift_enable_unknown++;

        if (idle_rises > 0) begin
            idle_open++;
            if (idle_open <= NAMES_SHOWN)
                $display("open while idle: %m, %0d rises", idle_rises);
        end else if (idle_unknown_rises > 0) begin
            idle_unknown++;
        end else begin
            idle_closed++;
        end
    end

endmodule

bind clock_gate scan_gate_monitor monitor (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk)
);

module scan_gates_tb;

    import scan_gates_pkg::*;

    parameter int LANES = 4;

    // As synthesis counts them, 232 at four lanes
    localparam int EXPECTED_GATES = 22 * LANES + 144;

    localparam real PERIOD = 10.0;
    localparam real RING_PHASE = 2.5;
    localparam int RESET_CYCLES = 8;
    localparam int SETTLE_CYCLES = 64;
    localparam int IDLE_CYCLES = 100;
    localparam int WATCHDOG_CYCLES = 2000;

    // Both clocks at the shift rate, a quarter period apart
    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(PERIOD / 2.0) clk = ~clk;

    initial begin
        #(RING_PHASE);
        forever #(PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // Ports held idle
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;
    logic scan_en = 1'b0;

    logic         pt_tready;
    logic         map_tready;
    logic [63:0]  sum_tdata;
    logic         sum_tvalid;
    logic         sum_tlast;
    logic [7:0]   ring_out;
    logic [15:0]  scan_out;

    fomalhaut_icp #(.LANES(LANES)) dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .ring_clk     (ring_clk),
        .ring_rst_n   (ring_rst_n),
        .pt_tdata     (64'd0),
        .pt_tvalid    (1'b0),
        .pt_tlast     (1'b0),
        .pt_tready    (pt_tready),
        .map_tdata    (128'd0),
        .map_tvalid   (1'b0),
        .map_tlast    (1'b0),
        .map_tready   (map_tready),
        .sum_tdata    (sum_tdata),
        .sum_tvalid   (sum_tvalid),
        .sum_tlast    (sum_tlast),
        .sum_tready   (1'b1),
        .ring_in      (8'd0),
        .ring_shift   (1'b0),
        .ring_update  (1'b0),
        .ring_capture (1'b0),
        .ring_out     (ring_out),
        .scan_en      (scan_en),
        .scan_in      (16'd0),
        .scan_out     (scan_out)
    );

    // Steps start 1 ns after a falling edge of clk, where neither clock has an edge
    task automatic wait_cycles(input int cycles);
        #(cycles * PERIOD);
    endtask

    initial begin
        #(PERIOD + 1.0);

        // Both resets, then idle
        wait_cycles(RESET_CYCLES);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        wait_cycles(SETTLE_CYCLES);

        // Idle with scan_en low
        idle_window = 1'b1;
        wait_cycles(IDLE_CYCLES);
        idle_window = 1'b0;

        // Shift with scan_en high, first as the design drives the enables, then with every enable forced low
        scan_en = 1'b1;
        shift_window = 1'b1;
        wait_cycles(SHIFT_CYCLES);
        enables_forced = 1'b1;
        wait_cycles(SHIFT_CYCLES);
        shift_window = 1'b0;
        enables_forced = 1'b0;

        -> evaluate;
        #1;

        $display("clock gates %0d, expected %0d at LANES = %0d", instances, EXPECTED_GATES, LANES);
        $display("shift: %0d cycles of clk and ring_clk with scan_en high, %0d of %0d gates passed every cycle",
            SHIFT_CYCLES, shift_passed[0], instances);
        $display("shift: functional enable high on %0d of %0d gates and unknown on %0d more", shift_enable_high,
            instances, shift_enable_unknown);
        $display("shift with every enable forced low: %0d cycles, %0d of %0d gates passed every cycle",
            SHIFT_CYCLES, shift_passed[1], instances);
        $display("idle: %0d cycles with scan_en low, %0d gates stayed closed, %0d opened, %0d went unknown",
            IDLE_CYCLES, idle_closed, idle_open, idle_unknown);

        if (instances != EXPECTED_GATES)
            $display("instance count: saw %0d clock gates, expected %0d", instances, EXPECTED_GATES);

        if (instances == EXPECTED_GATES && shift_missed == 0 && shift_passed[0] == instances
                && shift_passed[1] == instances) begin
            $display("REVIEW PASS");
        end else begin
            $error("a clock gate is missing or held its clock in scan shift");
            $display("REVIEW FAIL");
        end
        $finish;
    end

    initial begin
        #(WATCHDOG_CYCLES * PERIOD);
        $error("time-out");
        $display("REVIEW FAIL: time-out");
        $finish;
    end

endmodule
