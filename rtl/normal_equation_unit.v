// Normal-equation unit: residual, weight, Jacobian row and the 27 saturating sums.
// A matched result starts a 30-cycle schedule that a token walks through, and the next may start
// nine cycles later. A 20 x 16 and a 23 x 16 multiplier, each cut into digit products, form the
// residual, the lever arms and the six weighted Jacobian terms, and three lanes add nine sums each.
// Unmatched results only count, and the TLAST result moves the sums to the snapshot.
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
    output [1295:0] snapshot_sums,
    output [55:0] snapshot_status,

    output reg [7:0] scan_number,
    output neu_empty
);

    // schedule tokens, token[k] is high k cycles after the start
    reg [30:1] token;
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
            token <= 30'd0;
        else
            token <= {token[29:1], start};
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

    always @(posedge clk) begin
        if (start) begin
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
    end

    // residual and cross-product multiplier
    wire [19:0] first_a = ({20{token[1]}} & {{7{error_x[12]}}, error_x}) | ({20{token[2]}} & {{7{error_y[12]}}, error_y}) | ({20{token[3]}} & {{7{error_z[12]}}, error_z}) | ({20{token[4] | token[9]}} & point_y) | ({20{token[5] | token[6]}} & point_z) | ({20{token[7] | token[8]}} & point_x);
    wire [15:0] first_b = ({16{token[1] | token[6] | token[9]}} & normal_x) | ({16{token[2] | token[5] | token[8]}} & normal_y) | ({16{token[3] | token[4] | token[7]}} & normal_z);

    reg signed [19:0] first_a_value;
    reg signed [15:0] first_b_value;
    reg signed [22:0] first_low;
    reg signed [22:0] first_middle;
    reg signed [22:0] first_high;
    reg signed [35:0] first_product;

    always @(posedge clk) begin
        first_a_value <= first_a;
        first_b_value <= first_b;
        first_low <= first_b_value * $signed({1'b0, first_a_value[6:0]});
        first_middle <= first_b_value * $signed({1'b0, first_a_value[13:7]});
        first_high <= first_b_value * $signed(first_a_value[19:14]);
        first_product <= first_low + (first_middle <<< 7) + (first_high <<< 14);
    end

    // residual and weight
    reg signed [30:0] residual_sum;
    reg signed [19:0] residual;
    reg signed [19:0] residual_copy;
    reg [4:0] weight_index;
    reg [15:0] weight;

    wire signed [30:0] residual_partial = residual_sum + $signed(first_product[30:0]);
    wire signed [30:0] residual_total = residual_sum + $signed(first_product[30:0]) + 31'sd512;
    wire [19:0] magnitude = residual[19] ? -residual : residual;
    wire [19:0] scaled = magnitude >> weight_shift;

    always @(posedge clk) begin
        if (token[4])
            residual_sum <= first_product[30:0];
        if (token[5])
            residual_sum <= residual_partial;
        if (token[6])
            residual <= residual_total[29:10];
        if (token[7])
            weight_index <= (|scaled[19:5]) ? 5'd31 : scaled[4:0];
        if (token[8]) begin
            weight <= weight_table[16*weight_index +: 16];
            residual_copy <= residual;
        end
    end

    // lever arms p' x n
    reg signed [35:0] cross_first;
    reg signed [22:0] lever_x;
    reg signed [22:0] lever_y;
    reg signed [22:0] lever_z;
    reg signed [15:0] copy_x;
    reg signed [15:0] copy_y;
    reg signed [15:0] copy_z;

    wire signed [36:0] cross_total = cross_first - first_product + 37'sd8192;

    always @(posedge clk) begin
        if (token[7] | token[9] | token[11])
            cross_first <= first_product;
        if (token[8])
            lever_x <= cross_total[36:14];
        if (token[10])
            lever_y <= cross_total[36:14];
        if (token[12])
            lever_z <= cross_total[36:14];
        if (token[9]) begin
            copy_x <= normal_x;
            copy_y <= normal_y;
            copy_z <= normal_z;
        end
    end

    // weighting multiplier
    wire [22:0] second_a = ({23{token[9]}} & lever_x) | ({23{token[10]}} & {{7{copy_x[15]}}, copy_x}) | ({23{token[11]}} & lever_y) | ({23{token[12]}} & {{7{copy_y[15]}}, copy_y}) | ({23{token[13]}} & lever_z) | ({23{token[14]}} & {{7{copy_z[15]}}, copy_z});

    reg signed [22:0] second_a_value;
    reg [15:0] second_b_value;
    reg [107:0] second_parts;
    reg signed [38:0] second_product;
    integer nibble;

    always @(posedge clk) begin
        second_a_value <= second_a;
        second_b_value <= weight;
        for (nibble = 0; nibble < 4; nibble = nibble + 1) begin
            second_parts[27*nibble +: 27] <= second_a_value * $signed({1'b0, second_b_value[4*nibble +: 4]});
        end
        second_product <= $signed(second_parts[0 +: 27]) + ($signed(second_parts[27 +: 27]) <<< 4) + ($signed(second_parts[54 +: 27]) <<< 8) + ($signed(second_parts[81 +: 27]) <<< 12);
    end

    reg [38:0] weighted_0;
    reg [38:0] weighted_1;
    reg [38:0] weighted_2;
    reg [38:0] weighted_3;
    reg [38:0] weighted_4;

    always @(posedge clk) begin
        if (token[12])
            weighted_0 <= second_product;
        if (token[13])
            weighted_3 <= second_product;
        if (token[14])
            weighted_1 <= second_product;
        if (token[15])
            weighted_4 <= second_product;
        if (token[16])
            weighted_2 <= second_product;
    end

    // operand bank for the lanes
    // The bank holds one correspondence for the nine lane cycles while the front end already
    // overwrites its own registers with the next one.
    reg [233:0] bank_weighted;
    reg [137:0] bank_jacobian;
    reg [19:0] bank_residual;

    always @(posedge clk) begin
        if (token[17]) begin
            bank_weighted[0 +: 39] <= weighted_0;
            bank_weighted[39 +: 39] <= weighted_1;
            bank_weighted[78 +: 39] <= weighted_2;
            bank_weighted[117 +: 39] <= weighted_3;
            bank_weighted[156 +: 39] <= weighted_4;
            bank_weighted[195 +: 39] <= second_product;
            bank_jacobian[0 +: 23] <= lever_x;
            bank_jacobian[23 +: 23] <= lever_y;
            bank_jacobian[46 +: 23] <= lever_z;
            bank_jacobian[69 +: 23] <= {{7{copy_x[15]}}, copy_x};
            bank_jacobian[92 +: 23] <= {{7{copy_y[15]}}, copy_y};
            bank_jacobian[115 +: 23] <= {{7{copy_z[15]}}, copy_z};
            bank_residual <= residual_copy;
        end
    end

    // lane operands, one sum a cycle per lane from token 18 to 26
    // Lane 0 holds H00 to H05, H11, H12 and H22, lane 1 holds H13 to H15 and g0 to g5, and lane 2
    // holds H23 to H25, H33 to H35, H44, H45 and H55, each in that order of steps.
    wire [8:0] lane_step = token[26:18];
    wire [8:0] read_step = token[28:20];
    wire [8:0] write_step = token[30:22];
    wire clear = rst | snapshot_load;

    wire [38:0] lane0_a = ({39{|lane_step[5:0]}} & bank_weighted[0 +: 39]) | ({39{lane_step[6] | lane_step[7]}} & bank_weighted[39 +: 39]) | ({39{lane_step[8]}} & bank_weighted[78 +: 39]);
    wire [22:0] lane0_b = ({23{lane_step[0]}} & bank_jacobian[0 +: 23]) | ({23{lane_step[1] | lane_step[6]}} & bank_jacobian[23 +: 23]) | ({23{lane_step[2] | lane_step[7] | lane_step[8]}} & bank_jacobian[46 +: 23]) | ({23{lane_step[3]}} & bank_jacobian[69 +: 23]) | ({23{lane_step[4]}} & bank_jacobian[92 +: 23]) | ({23{lane_step[5]}} & bank_jacobian[115 +: 23]);

    wire [38:0] lane1_a = ({39{lane_step[0] | lane_step[1] | lane_step[2] | lane_step[4]}} & bank_weighted[39 +: 39]) | ({39{lane_step[3]}} & bank_weighted[0 +: 39]) | ({39{lane_step[5]}} & bank_weighted[78 +: 39]) | ({39{lane_step[6]}} & bank_weighted[117 +: 39]) | ({39{lane_step[7]}} & bank_weighted[156 +: 39]) | ({39{lane_step[8]}} & bank_weighted[195 +: 39]);
    wire [19:0] lane1_b = ({20{lane_step[0]}} & bank_jacobian[69 +: 20]) | ({20{lane_step[1]}} & bank_jacobian[92 +: 20]) | ({20{lane_step[2]}} & bank_jacobian[115 +: 20]) | ({20{|lane_step[8:3]}} & bank_residual);

    wire [38:0] lane2_a = ({39{|lane_step[2:0]}} & bank_weighted[78 +: 39]) | ({39{|lane_step[5:3]}} & bank_weighted[117 +: 39]) | ({39{lane_step[6] | lane_step[7]}} & bank_weighted[156 +: 39]) | ({39{lane_step[8]}} & bank_weighted[195 +: 39]);
    wire [15:0] lane2_b = ({16{lane_step[0] | lane_step[3]}} & bank_jacobian[69 +: 16]) | ({16{lane_step[1] | lane_step[4] | lane_step[6]}} & bank_jacobian[92 +: 16]) | ({16{lane_step[2] | lane_step[5] | lane_step[7] | lane_step[8]}} & bank_jacobian[115 +: 16]);

    wire [431:0] lane0_sums;
    wire [431:0] lane1_sums;
    wire [431:0] lane2_sums;

    accumulator_lane #(.B_WIDTH(23)) lane0 (
        .clk(clk),
        .scan_en(scan_en),
        .operand_a(lane0_a),
        .operand_b(lane0_b),
        .read_step(read_step),
        .write_step(write_step),
        .clear(clear),
        .sums(lane0_sums)
    );

    accumulator_lane #(.B_WIDTH(20)) lane1 (
        .clk(clk),
        .scan_en(scan_en),
        .operand_a(lane1_a),
        .operand_b(lane1_b),
        .read_step(read_step),
        .write_step(write_step),
        .clear(clear),
        .sums(lane1_sums)
    );

    accumulator_lane #(.B_WIDTH(16)) lane2 (
        .clk(clk),
        .scan_en(scan_en),
        .operand_a(lane2_a),
        .operand_b(lane2_b),
        .read_step(read_step),
        .write_step(write_step),
        .clear(clear),
        .sums(lane2_sums)
    );

    // packet order: H00 to H05, H11 to H15, H22 to H25, H33 to H35, H44, H45, H55, g0 to g5
    assign snapshot_sums = {lane1_sums[431:144], lane2_sums, lane0_sums[431:384], lane1_sums[143:0], lane0_sums[383:0]};

endmodule
