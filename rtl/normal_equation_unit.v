// Normal-equation unit: residual, weight, Jacobian row and the 27 saturating sums.
// A matched result starts a 28-cycle schedule that a token walks through, and the next may start
// nine cycles later. A 20 x 16 multiplier forms the residual and the lever arms, a 22 x 17 one
// weights the six Jacobian terms and the residual, and three lanes add nine sums each. Unmatched
// results only count, and the TLAST result moves the sums to the snapshot.
module normal_equation_unit (
    input clk,
    input rst,
    input scan_en,

    input in_valid,
    input [59:0] in_point,
    input [86:0] in_surfel,
    input in_match,
    input in_overflow,
    input in_last,
    output in_take,

    input [4:0] weight_shift,
    input [511:0] weight_table,
    input [3:0] config_tag,

    input [15:0] drop_count,
    output drop_pop,

    input snapshot_free,
    output snapshot_load,
    output [1322:0] snapshot_sums,
    output [55:0] snapshot_status,
    output snapshot_clamped,

    output reg [7:0] scan_number,
    output neu_empty
);

    // schedule tokens, token[k] is high k cycles after the start
    reg [28:1] token;
    reg close_pending;
    reg scan_open;

    wire start_free = ~(|token[8:1]);
    assign in_take = in_valid & ~close_pending & (~in_match | start_free);
    wire start = in_take & in_match;

    assign snapshot_load = close_pending & ~(|token) & snapshot_free;
    assign drop_pop = snapshot_load;
    assign neu_empty = ~scan_open;

    always @(posedge clk) begin
        if (rst)
            token <= 28'd0;
        else
            token <= {token[27:1], start};
    end

    // stage enables of the multipliers and lanes
    // Only the operand stages decode the tokens, and each later stage is busy one cycle after the
    // stage before it, which keeps the token flops' fanout low and the later gates on flip-flops.
    wire first_operand_busy = |token[9:1];
    wire second_operand_busy = |token[15:9];
    wire lane_operand_busy = |token[26:18];
    reg first_rows_busy;
    reg first_product_busy;
    reg second_rows_busy;
    reg second_product_busy;
    reg lane_product_busy;

    always @(posedge clk) begin
        if (rst) begin
            first_rows_busy <= 1'b0;
            first_product_busy <= 1'b0;
            second_rows_busy <= 1'b0;
            second_product_busy <= 1'b0;
            lane_product_busy <= 1'b0;
        end else begin
            first_rows_busy <= first_operand_busy;
            first_product_busy <= first_rows_busy;
            second_rows_busy <= second_operand_busy;
            second_product_busy <= second_rows_busy;
            lane_product_busy <= lane_operand_busy;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            close_pending <= 1'b0;
            scan_open <= 1'b0;
        end else if (snapshot_load) begin
            close_pending <= 1'b0;
            scan_open <= 1'b0;
        end else if (in_take) begin
            close_pending <= in_last;
            scan_open <= 1'b1;
        end
    end

    // scan counters
    reg [15:0] match_count;
    reg [11:0] overflow_count;

    always @(posedge clk) begin
        if (rst | snapshot_load) begin
            match_count <= 16'd0;
            overflow_count <= 12'd0;
        end else if (in_take) begin
            if (in_match & (match_count != 16'hffff))
                match_count <= match_count + 16'd1;
            if (in_overflow & (overflow_count != 12'hfff))
                overflow_count <= overflow_count + 12'd1;
        end
    end

    always @(posedge clk) begin
        if (rst)
            scan_number <= 8'd0;
        else if (snapshot_load)
            scan_number <= scan_number + 8'd1;
    end

    assign snapshot_status = {config_tag, scan_number + 8'd1, overflow_count, drop_count, match_count};

    // correspondence registers
    // The gate keeps every matched difference within 4,095 mm, so 13 bits of p' - s are exact.
    reg signed [19:0] point_x;
    reg signed [19:0] point_y;
    reg signed [19:0] point_z;
    reg signed [15:0] normal_x;
    reg signed [15:0] normal_y;
    reg signed [15:0] normal_z;
    reg signed [12:0] error_x;
    reg signed [12:0] error_y;
    reg signed [12:0] error_z;
    wire correspondence_clk;

    clock_gate correspondence_gate (
        .clk(clk),
        .enable(start),
        .test_enable(scan_en),
        .gated_clk(correspondence_clk)
    );

    always @(posedge correspondence_clk) begin
        point_x <= in_point[19:0];
        point_y <= in_point[39:20];
        point_z <= in_point[59:40];
        normal_x <= in_surfel[54:39];
        normal_y <= in_surfel[70:55];
        normal_z <= in_surfel[86:71];
        error_x <= in_point[12:0] - in_surfel[12:0];
        error_y <= in_point[32:20] - in_surfel[25:13];
        error_z <= in_point[52:40] - in_surfel[38:26];
    end

    // residual and cross-product multiplier
    wire [19:0] first_a = ({20{token[1]}} & {{7{error_x[12]}}, error_x}) | ({20{token[2]}} & {{7{error_y[12]}}, error_y}) | ({20{token[3]}} & {{7{error_z[12]}}, error_z}) | ({20{token[4] | token[9]}} & point_y) | ({20{token[5] | token[6]}} & point_z) | ({20{token[7] | token[8]}} & point_x);
    wire [15:0] first_b = ({16{token[1] | token[6] | token[9]}} & normal_x) | ({16{token[2] | token[5] | token[8]}} & normal_y) | ({16{token[3] | token[4] | token[7]}} & normal_z);

    reg [19:0] first_a_value;
    wire [30:0] first_digits_next;
    reg [30:0] first_b_digits;
    wire [35:0] first_sum_row;
    wire [35:1] first_carry_row;
    reg [35:0] first_sum;
    reg [35:1] first_carry;
    reg signed [35:0] first_product;

    booth_digits #(
        .B_WIDTH(16)
    ) first_recode (
        .b(first_b),
        .digits(first_digits_next)
    );

    multiply_rows #(
        .A_WIDTH(20),
        .DIGITS(8)
    ) first_multiplier (
        .a(first_a_value),
        .digits(first_b_digits),
        .sum_row(first_sum_row),
        .carry_row(first_carry_row)
    );

    // first multiplier stages
    // Operands enter at tokens 1 to 9 and each stage is clocked only while one of them passes, so
    // the array is still between correspondences.
    wire first_operand_clk;
    wire first_rows_clk;
    wire first_product_clk;

    clock_gate first_operand_gate (
        .clk(clk),
        .enable(first_operand_busy),
        .test_enable(scan_en),
        .gated_clk(first_operand_clk)
    );

    clock_gate first_rows_gate (
        .clk(clk),
        .enable(first_rows_busy),
        .test_enable(scan_en),
        .gated_clk(first_rows_clk)
    );

    clock_gate first_product_gate (
        .clk(clk),
        .enable(first_product_busy),
        .test_enable(scan_en),
        .gated_clk(first_product_clk)
    );

    always @(posedge first_operand_clk) begin
        first_a_value <= first_a;
        first_b_digits <= first_digits_next;
    end

    always @(posedge first_rows_clk) begin
        first_sum <= first_sum_row;
        first_carry <= first_carry_row;
    end

    always @(posedge first_product_clk) begin
        first_product <= first_sum + {first_carry, 1'b0};
    end

    // residual and weight
    reg signed [30:0] residual_sum;
    reg signed [19:0] residual;
    reg [4:0] weight_index;
    wire [34:0] weight_digits_next;
    reg [31:0] weight_digits;

    wire signed [30:0] residual_partial = residual_sum + $signed(first_product[30:0]);
    wire signed [30:0] residual_total = residual_sum + $signed(first_product[30:0]) + 31'sd512;
    wire [19:0] magnitude = residual[19] ? -residual : residual;
    wire [19:0] scaled = magnitude >> weight_shift;

    wire residual_clk;
    wire weight_clk;

    clock_gate residual_gate (
        .clk(clk),
        .enable(token[4] | token[5] | token[6]),
        .test_enable(scan_en),
        .gated_clk(residual_clk)
    );

    clock_gate weight_gate (
        .clk(clk),
        .enable(token[8]),
        .test_enable(scan_en),
        .gated_clk(weight_clk)
    );

    always @(posedge residual_clk) begin
        if (token[4])
            residual_sum <= first_product[30:0];
        else if (token[5])
            residual_sum <= residual_partial;
        if (token[6])
            residual <= residual_total[29:10];
    end

    always @(posedge clk) begin
        if (token[7])
            weight_index <= (|scaled[19:5]) ? 5'd31 : scaled[4:0];
    end

    // lever arms p' x n
    // A lever arm is below 2^21 in magnitude for any point and normal, so 22 bits hold it.
    reg signed [35:0] cross_first;
    reg signed [21:0] lever_x;
    reg signed [21:0] lever_y;
    reg signed [21:0] lever_z;
    reg signed [15:0] copy_x;
    reg signed [15:0] copy_y;
    reg signed [15:0] copy_z;
    wire cross_clk;
    wire copy_clk;
    wire lever_y_clk;
    wire lever_z_clk;

    wire signed [36:0] cross_total = cross_first - first_product + 37'sd8192;

    clock_gate cross_gate (
        .clk(clk),
        .enable(token[7] | token[9] | token[11]),
        .test_enable(scan_en),
        .gated_clk(cross_clk)
    );

    clock_gate copy_gate (
        .clk(clk),
        .enable(token[9]),
        .test_enable(scan_en),
        .gated_clk(copy_clk)
    );

    clock_gate lever_y_gate (
        .clk(clk),
        .enable(token[10]),
        .test_enable(scan_en),
        .gated_clk(lever_y_clk)
    );

    clock_gate lever_z_gate (
        .clk(clk),
        .enable(token[12]),
        .test_enable(scan_en),
        .gated_clk(lever_z_clk)
    );

    always @(posedge cross_clk) begin
        cross_first <= first_product;
    end

    always @(posedge copy_clk) begin
        copy_x <= normal_x;
        copy_y <= normal_y;
        copy_z <= normal_z;
    end

    booth_digits #(
        .B_WIDTH(17)
    ) weight_recode (
        .b({1'b0, weight_table[16*weight_index +: 16]}),
        .digits(weight_digits_next)
    );

    // The weight is unsigned, so its top digit is 0 or +1 and only that line is kept.
    always @(posedge weight_clk) begin
        weight_digits <= weight_digits_next[31:0];
        lever_x <= cross_total[35:14];
    end

    always @(posedge lever_y_clk) begin
        lever_y <= cross_total[35:14];
    end

    always @(posedge lever_z_clk) begin
        lever_z <= cross_total[35:14];
    end

    // weighting multiplier
    wire [21:0] second_a = ({22{token[9]}} & lever_x) | ({22{token[10]}} & {{6{copy_x[15]}}, copy_x}) | ({22{token[11]}} & lever_y) | ({22{token[12]}} & {{6{copy_y[15]}}, copy_y}) | ({22{token[13]}} & lever_z) | ({22{token[14]}} & {{6{copy_z[15]}}, copy_z}) | ({22{token[15]}} & {{2{residual[19]}}, residual});

    reg [21:0] second_a_value;
    wire [38:0] second_sum_row;
    wire [38:1] second_carry_row;
    reg [38:0] second_sum;
    reg [38:1] second_carry;
    reg [37:0] second_product;

    multiply_rows #(
        .A_WIDTH(22),
        .DIGITS(9),
        .WIDTH(39)
    ) second_multiplier (
        .a(second_a_value),
        .digits({3'd0, weight_digits}),
        .sum_row(second_sum_row),
        .carry_row(second_carry_row)
    );

    // second multiplier stages, operands at tokens 9 to 15
    wire second_operand_clk;
    wire second_rows_clk;
    wire second_product_clk;

    clock_gate second_operand_gate (
        .clk(clk),
        .enable(second_operand_busy),
        .test_enable(scan_en),
        .gated_clk(second_operand_clk)
    );

    clock_gate second_rows_gate (
        .clk(clk),
        .enable(second_rows_busy),
        .test_enable(scan_en),
        .gated_clk(second_rows_clk)
    );

    clock_gate second_product_gate (
        .clk(clk),
        .enable(second_product_busy),
        .test_enable(scan_en),
        .gated_clk(second_product_clk)
    );

    always @(posedge second_operand_clk) begin
        second_a_value <= second_a;
    end

    always @(posedge second_rows_clk) begin
        second_sum <= second_sum_row;
        second_carry <= second_carry_row;
    end

    always @(posedge second_product_clk) begin
        second_product <= second_sum[37:0] + {second_carry[37:1], 1'b0};
    end

    // weighted terms w a_x, w n_x, w a_y, w n_y, w a_z, w n_z and w r, from tokens 12 to 18
    // Each is read by the lanes before the next correspondence writes it again nine cycles later,
    // so it needs no second copy.
    wire [265:0] weighted;

    genvar term;

    generate
        for (term = 0; term < 7; term = term + 1) begin : weighted_term
            wire gated_clk;
            reg [37:0] value;

            clock_gate gate (
                .clk(clk),
                .enable(token[12+term]),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= second_product;
            end

            assign weighted[38*term +: 38] = value;
        end
    endgenerate

    wire [37:0] weighted_ax = weighted[0 +: 38];
    wire [37:0] weighted_nx = weighted[38 +: 38];
    wire [37:0] weighted_ay = weighted[76 +: 38];
    wire [37:0] weighted_ny = weighted[114 +: 38];
    wire [37:0] weighted_az = weighted[152 +: 38];
    wire [37:0] weighted_nz = weighted[190 +: 38];
    wire [37:0] weighted_r = weighted[228 +: 38];

    // Jacobian bank
    // The lever arms and normals are held again for the lanes. lever_x and the normals are taken
    // at token 17, because the next correspondence writes them at tokens 17 and 18.
    reg signed [21:0] jacobian_ax;
    reg signed [21:0] jacobian_ay;
    reg signed [21:0] jacobian_az;
    reg [15:0] jacobian_nx;
    reg [15:0] jacobian_ny;
    reg [15:0] jacobian_nz;
    wire jacobian_early_clk;
    wire jacobian_late_clk;

    clock_gate jacobian_early_gate (
        .clk(clk),
        .enable(token[17]),
        .test_enable(scan_en),
        .gated_clk(jacobian_early_clk)
    );

    clock_gate jacobian_late_gate (
        .clk(clk),
        .enable(token[18]),
        .test_enable(scan_en),
        .gated_clk(jacobian_late_clk)
    );

    always @(posedge jacobian_early_clk) begin
        jacobian_ax <= lever_x;
        jacobian_nx <= copy_x;
        jacobian_ny <= copy_y;
        jacobian_nz <= copy_z;
    end

    always @(posedge jacobian_late_clk) begin
        jacobian_ay <= lever_y;
        jacobian_az <= lever_z;
    end

    // lane operands, one sum a cycle per lane from token 18 to 26
    // Every weighted term must be read before the next correspondence writes it again, which
    // fixes the order of the steps.
    // Lane 0 takes the products with a lever arm as multiplier: H00, H01, H02, H11, H12, H22, g0,
    // g1 and g2. Lane 1 takes H03, H05, H34, H13, H15, H45, H24, H55 and g4, and lane 2 takes H04,
    // H33, H35, H14, H44, H23, H25, g3 and g5, all with a normal as multiplier.
    wire [8:0] lane_step = token[26:18];
    wire [8:0] read_step = token[27:19];
    wire [8:0] write_step = token[28:20];
    wire clear = rst | snapshot_load;

    wire [37:0] lane0_a = ({38{|lane_step[2:0]}} & weighted_ax) | ({38{lane_step[3] | lane_step[4]}} & weighted_ay) | ({38{lane_step[5]}} & weighted_az) | ({38{|lane_step[8:6]}} & weighted_r);
    wire [21:0] lane0_b = ({22{lane_step[0] | lane_step[6]}} & jacobian_ax) | ({22{lane_step[1] | lane_step[3] | lane_step[7]}} & jacobian_ay) | ({22{lane_step[2] | lane_step[4] | lane_step[5] | lane_step[8]}} & jacobian_az);

    wire [37:0] lane1_a = ({38{lane_step[0] | lane_step[1]}} & weighted_ax) | ({38{lane_step[2]}} & weighted_nx) | ({38{lane_step[3] | lane_step[4]}} & weighted_ay) | ({38{lane_step[5]}} & weighted_ny) | ({38{lane_step[6]}} & weighted_az) | ({38{lane_step[7]}} & weighted_nz) | ({38{lane_step[8]}} & weighted_r);
    wire [15:0] lane1_b = ({16{lane_step[0] | lane_step[3]}} & jacobian_nx) | ({16{lane_step[2] | lane_step[6] | lane_step[8]}} & jacobian_ny) | ({16{lane_step[1] | lane_step[4] | lane_step[5] | lane_step[7]}} & jacobian_nz);

    wire [37:0] lane2_a = ({38{lane_step[0]}} & weighted_ax) | ({38{lane_step[1] | lane_step[2]}} & weighted_nx) | ({38{lane_step[3]}} & weighted_ay) | ({38{lane_step[4]}} & weighted_ny) | ({38{lane_step[5] | lane_step[6]}} & weighted_az) | ({38{lane_step[7] | lane_step[8]}} & weighted_r);
    wire [15:0] lane2_b = ({16{lane_step[1] | lane_step[5] | lane_step[7]}} & jacobian_nx) | ({16{lane_step[0] | lane_step[3] | lane_step[4]}} & jacobian_ny) | ({16{lane_step[2] | lane_step[6] | lane_step[8]}} & jacobian_nz);

    wire [440:0] lane0_sums;
    wire [440:0] lane1_sums;
    wire [440:0] lane2_sums;
    wire lane0_clamp;
    wire lane1_clamp;
    wire lane2_clamp;

    accumulator_lane #(.B_WIDTH(22)) lane0 (
        .clk(clk),
        .scan_en(scan_en),
        .operand_a(lane0_a),
        .operand_b(lane0_b),
        .operand_busy(lane_operand_busy),
        .product_busy(lane_product_busy),
        .read_step(read_step),
        .write_step(write_step),
        .clear(clear),
        .sums(lane0_sums),
        .clamp(lane0_clamp)
    );

    accumulator_lane #(.B_WIDTH(16)) lane1 (
        .clk(clk),
        .scan_en(scan_en),
        .operand_a(lane1_a),
        .operand_b(lane1_b),
        .operand_busy(lane_operand_busy),
        .product_busy(lane_product_busy),
        .read_step(read_step),
        .write_step(write_step),
        .clear(clear),
        .sums(lane1_sums),
        .clamp(lane1_clamp)
    );

    accumulator_lane #(.B_WIDTH(16)) lane2 (
        .clk(clk),
        .scan_en(scan_en),
        .operand_a(lane2_a),
        .operand_b(lane2_b),
        .operand_busy(lane_operand_busy),
        .product_busy(lane_product_busy),
        .read_step(read_step),
        .write_step(write_step),
        .clear(clear),
        .sums(lane2_sums),
        .clamp(lane2_clamp)
    );

    // clamps of the scan
    // A lane's last read comes at token 27, before the snapshot can load, so the flag is complete by then.
    reg clamp_seen;

    always @(posedge clk) begin
        clamp_seen <= ~clear & (clamp_seen | lane0_clamp | lane1_clamp | lane2_clamp);
    end

    assign snapshot_clamped = clamp_seen;

    // packet order: H00 to H05, H11 to H15, H22 to H25, H33 to H35, H44, H45, H55, g0 to g5
    // Each sum is one bit wider than the packet's 48, and the sum output saturates it.
    assign snapshot_sums = {
        lane2_sums[49*8 +: 49], lane1_sums[49*8 +: 49], lane2_sums[49*7 +: 49],
        lane0_sums[49*8 +: 49], lane0_sums[49*7 +: 49], lane0_sums[49*6 +: 49],
        lane1_sums[49*7 +: 49], lane1_sums[49*5 +: 49], lane2_sums[49*4 +: 49],
        lane2_sums[49*2 +: 49], lane1_sums[49*2 +: 49], lane2_sums[49*1 +: 49],
        lane2_sums[49*6 +: 49], lane1_sums[49*6 +: 49], lane2_sums[49*5 +: 49], lane0_sums[49*5 +: 49],
        lane1_sums[49*4 +: 49], lane2_sums[49*3 +: 49], lane1_sums[49*3 +: 49], lane0_sums[49*4 +: 49], lane0_sums[49*3 +: 49],
        lane1_sums[49*1 +: 49], lane2_sums[49*0 +: 49], lane1_sums[49*0 +: 49], lane0_sums[49*2 +: 49], lane0_sums[49*1 +: 49], lane0_sums[49*0 +: 49]
    };

endmodule
