// Scan shift through every chain of the laid-out netlist
//
// With scan_en high, each chain gets its own pseudo-random bit stream at scan_in and must return it at
// scan_out after exactly its length in clock edges. Every stage reads SI from the previous flop's QN, so
// the stream comes back inverted when the chain is odd in length. Chain lengths come as plusargs
// (+length0=N to +length15=N) from the placement's chain report. Chains 0 to 13 shift on clk and
// chains 14 and 15 on ring_clk.

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 16;
    localparam int CLOCK_CHAINS = 14;
    localparam int EXTRA_BITS = 200;
    localparam real PERIOD_NS = 10.0;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire pt_tready;
    wire map_tready;
    wire [63:0] sum_tdata;
    wire sum_tvalid;
    wire sum_tlast;
    wire [7:0] ring_out;

    `BENCH_TOP dut (
        .clk(clk),
        .rst_n(1'b1),
        .ring_clk(ring_clk),
        .ring_rst_n(1'b1),
        .pt_tdata(64'd0),
        .pt_tvalid(1'b0),
        .pt_tlast(1'b0),
        .pt_tready(pt_tready),
        .map_tdata(128'd0),
        .map_tvalid(1'b0),
        .map_tlast(1'b0),
        .map_tready(map_tready),
        .sum_tdata(sum_tdata),
        .sum_tvalid(sum_tvalid),
        .sum_tlast(sum_tlast),
        .sum_tready(1'b0),
        .ring_in(8'd0),
        .ring_shift(1'b0),
        .ring_update(1'b0),
        .ring_capture(1'b0),
        .ring_out(ring_out),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Both clocks at 100 MHz. The ring clock runs a quarter period behind, since the two are
    // asynchronous and no chain crosses between them.
    always #(PERIOD_NS / 2) clk = ~clk;
    initial begin
        #(PERIOD_NS / 4);
        forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
    end

    int length [CHAINS];
    int cycles;
    logic captured [CHAINS][$];
    int checked [CHAINS];
    int errors [CHAINS];
    logic [31:0] lfsr [CHAINS];

    // One 32-bit LFSR a chain, seeded apart
    function automatic logic [31:0] next_lfsr(logic [31:0] value);
        return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    endfunction

    // What each rising edge takes in at scan_in
    always @(posedge clk) begin
        for (int chain = 0; chain < CLOCK_CHAINS; chain++) begin
            captured[chain].push_back(scan_in[chain]);
        end
    end
    always @(posedge ring_clk) begin
        for (int chain = CLOCK_CHAINS; chain < CHAINS; chain++) begin
            captured[chain].push_back(scan_in[chain]);
        end
    end

    // New scan data half a period before each rising edge of the chain's clock
    task automatic drive(int first, int last);
        for (int chain = first; chain <= last; chain++) begin
            lfsr[chain] = next_lfsr(lfsr[chain]);
            scan_in[chain] = lfsr[chain][0];
        end
    endtask

    // After n rising edges the output is the bit that edge n - length + 1 took in
    task automatic check(int first, int last);
        for (int chain = first; chain <= last; chain++) begin
            int edges = captured[chain].size();
            if (edges >= length[chain]) begin
                logic expected = captured[chain][edges - length[chain]] ^ length[chain][0];
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < 5) begin
                        $display("chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
                    end
                    errors[chain]++;
                end
            end
        end
    endtask

    initial begin
        int longest = 0;
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "no length for chain %0d (+length%0d=N)", chain, chain);
            end
            longest = (length[chain] > longest) ? length[chain] : longest;
            lfsr[chain] = 32'h1234_5678 + 32'h9e37_79b9 * (chain + 1);
            checked[chain] = 0;
            errors[chain] = 0;
        end
        cycles = longest + EXTRA_BITS;

        fork
            begin
                for (int cycle = 0; cycle < cycles; cycle++) begin
                    @(negedge clk);
                    check(0, CLOCK_CHAINS - 1);
                    drive(0, CLOCK_CHAINS - 1);
                end
            end
            begin
                for (int cycle = 0; cycle < cycles; cycle++) begin
                    @(negedge ring_clk);
                    check(CLOCK_CHAINS, CHAINS - 1);
                    drive(CLOCK_CHAINS, CHAINS - 1);
                end
            end
        join

        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %2d: length %4d, %4d bits checked, %4d wrong", chain, length[chain], checked[chain],
                errors[chain]);
            if (errors[chain] != 0 || checked[chain] < EXTRA_BITS) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SCAN FAIL: %0d chains", failed);
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
