// Four-state check that the control outputs are known after reset

`timescale 1ns/1ps

module reset_x_tb;

    localparam real CLK_PERIOD = 0.709;
    localparam real RING_PERIOD = 10.0;
    localparam real RING_PHASE = 3.137;
    localparam real DRIVE_DELAY = 0.05;
    localparam int RESET_RING_CYCLES = 6;
    localparam int CHECK_CYCLES = 200;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(RING_PHASE);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // Inputs defined from time zero
    logic         rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic [63:0]  pt_tdata = 64'd0;
    logic         pt_tvalid = 1'b0;
    logic         pt_tlast = 1'b0;
    logic [127:0] map_tdata = 128'd0;
    logic         map_tvalid = 1'b0;
    logic         map_tlast = 1'b0;
    logic         sum_tready = 1'b0;
    logic [7:0]   ring_in = 8'd0;
    logic         ring_shift = 1'b0;
    logic         ring_update = 1'b0;
    logic         ring_capture = 1'b0;

    logic         pt_tready;
    logic         map_tready;
    logic [63:0]  sum_tdata;
    logic         sum_tvalid;
    logic         sum_tlast;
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

    int errors = 0;

    task automatic check_known(input string when);
        if ($isunknown({pt_tready, map_tready, sum_tvalid, sum_tlast})) begin
            errors = errors + 1;
            $error("%s: pt_tready %b map_tready %b sum_tvalid %b sum_tlast %b", when,
                   pt_tready, map_tready, sum_tvalid, sum_tlast);
        end
        if ($isunknown(ring_out)) begin
            errors = errors + 1;
            $error("%s: ring_out %b", when, ring_out);
        end
    endtask

    initial begin
        // Both resets held until their synchronizers act
        repeat (RESET_RING_CYCLES) @(posedge ring_clk);
        #(DRIVE_DELAY);
        check_known("in reset");
        if (pt_tready !== 1'b0 || map_tready !== 1'b0 || sum_tvalid !== 1'b0 || sum_tlast !== 1'b0) begin
            errors = errors + 1;
            $error("in reset: pt_tready %b map_tready %b sum_tvalid %b sum_tlast %b", pt_tready, map_tready,
                   sum_tvalid, sum_tlast);
        end

        @(posedge clk);
        #(DRIVE_DELAY);
        rst_n = 1'b1;
        @(posedge ring_clk);
        #(DRIVE_DELAY);
        ring_rst_n = 1'b1;

        for (int cycle = 0; cycle < CHECK_CYCLES && errors == 0; cycle++) begin
            @(posedge clk);
            #(DRIVE_DELAY);
            check_known("after reset");
        end

        if (errors == 0) begin
            $display("RESET-X PASS");
        end else begin
            $display("RESET-X FAIL: %0d unknown control outputs", errors);
        end
        $finish;
    end

endmodule
