// Point stream intake with a registered ready and the scan-boundary hold.
// The port is sampled into plain registers and a two-entry buffer absorbs the beats that arrive
// after pt_tready falls. Under hold, pt_tready rises for one cycle at a time inside a scan, because
// a TLAST accepted in that cycle is only seen a cycle later, and stays low outside a scan.
module point_intake (
    input clk,
    input rst,
    input port_reset,
    input scan_en,

    input [63:0] pt_tdata,
    input pt_tvalid,
    input pt_tlast,
    output pt_tready,

    input points_enabled,
    input hold,
    output at_boundary,

    output out_valid,
    output [59:0] out_point,
    output out_last,
    input out_ready
);

    // port registers
    reg [59:0] port_point;
    reg port_last;
    reg port_valid;
    reg ready_delayed;

    always @(posedge clk) begin
        port_point <= pt_tdata[59:0];
        port_last <= pt_tlast;
    end

    always @(posedge clk) begin
        if (rst) begin
            port_valid <= 1'b0;
            ready_delayed <= 1'b0;
        end else begin
            port_valid <= pt_tvalid;
            ready_delayed <= pt_tready;
        end
    end

    wire beat = port_valid & ready_delayed;

    // beat buffer, one clock gate an entry
    reg write_pointer;
    reg read_pointer;
    reg [1:0] count;
    wire [119:0] buffer_points;
    wire [1:0] buffer_lasts;

    genvar index;

    generate
        for (index = 0; index < 2; index = index + 1) begin : buffer
            wire load;
            wire gated_clk;
            reg [59:0] point;
            reg last;

            assign load = beat & (write_pointer == index);

            clock_gate gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                point <= port_point;
                last <= port_last;
            end

            assign buffer_points[60*index +: 60] = point;
            assign buffer_lasts[index] = last;
        end
    endgenerate

    assign out_valid = count != 2'd0;
    assign out_point = buffer_points[60*read_pointer +: 60];
    assign out_last = buffer_lasts[read_pointer];

    wire pop = out_valid & out_ready;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            count <= 2'd0;
        end else begin
            if (beat)
                write_pointer <= ~write_pointer;
            if (pop)
                read_pointer <= ~read_pointer;
            count <= count + {1'b0, beat} - {1'b0, pop};
        end
    end

    // ready and scan tracking
    // A beat may still arrive in this cycle and sit in the port register in the next, so the
    // buffer must keep room for both before ready is raised again.
    reg inside_scan;
    reg ready_register;

    // The port's reset arrives a cycle before the intake's own and masks ready from its first cycle.
    assign pt_tready = ready_register & ~port_reset;

    wire [2:0] committed = {1'b0, count} + {2'd0, beat} + {2'd0, pt_tready};
    wire room = committed <= 3'd1;
    wire scan_open_next = beat ? ~port_last : inside_scan;
    wire hold_allows = ~hold | (scan_open_next & ~pt_tready);

    always @(posedge clk) begin
        if (rst) begin
            ready_register <= 1'b0;
            inside_scan <= 1'b0;
        end else begin
            ready_register <= points_enabled & room & hold_allows;
            inside_scan <= scan_open_next;
        end
    end

    assign at_boundary = hold & ~pt_tready & ~beat & ~out_valid & ~inside_scan;

endmodule
